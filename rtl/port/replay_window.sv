// Replay window store, commit and verdict

module replay_window #(
    parameter int ENTRIES = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    // Bitmap and sequence/count macros
    output logic         window_ce,
    output logic         window_we,
    output logic [7:0]   window_addr,
    output logic [127:0] window_wdata,
    input  logic [127:0] window_rdata,
    output logic         seqcnt_ce,
    output logic         seqcnt_we,
    output logic [7:0]   seqcnt_addr,
    output logic [63:0]  seqcnt_wdata,
    input  logic [63:0]  seqcnt_rdata,

    // Pending table
    input  logic         frame_open,
    input  logic         table_full,
    input  logic         read_request,
    input  logic [$clog2(ENTRIES)-1:0] read_index,
    input  logic [7:0]   read_assoc,
    output logic         read_grant,
    output logic [$clog2(ENTRIES)-1:0] class_index,
    input  logic [31:0]  class_seq,
    output logic         class_valid,
    output logic         class_decisive,
    input  logic         head_ready,
    input  logic [7:0]   head_assoc,
    input  logic [31:0]  head_seq,
    input  logic [15:0]  head_bytes,
    input  logic         head_stale,
    input  logic         head_decisive,
    input  logic         head_tag_ok,
    output logic         commit_grant,
    output logic         clear_grant,
    output logic [7:0]   clear_assoc,

    // Install commands that use the store
    input  logic         clear_request,
    input  logic         count_request,
    input  logic [7:0]   command_assoc,
    output logic         clear_done,
    output logic         count_done,
    output logic [63:0]  count_word,

    // Ingress admission
    output logic         admit_ok,

    // Verdict and statistics
    output logic         verdict_valid,
    output logic         verdict_pass,
    output logic [1:0]   verdict_code,
    output logic [7:0]   verdict_assoc,
    output logic         stat_valid,
    output logic         stat_zero,
    output logic [7:0]   stat_assoc,
    output logic [15:0]  stat_bytes,
    input  logic         stat_credit
);

    localparam int INDEX_BITS = $clog2(ENTRIES);

    localparam logic [1:0] CODE_STALE = 2'd0;
    localparam logic [1:0] CODE_TAG = 2'd1;
    localparam logic [1:0] CODE_REPLAY = 2'd2;
    localparam logic [1:0] CODE_OLD = 2'd3;

    typedef enum logic [2:0] {
        SLOT_IDLE,
        SLOT_HEADER,
        SLOT_COMMIT,
        SLOT_CLEAR,
        SLOT_COUNT
    } slot_kind_t;

    // Arbiter
    logic                  commit_busy;
    logic                  write_next;
    logic                  header_grant;
    logic                  count_grant;
    logic                  command_granted;
    logic                  spare_credit;
    slot_kind_t            grant_kind;

    // Slot pipeline: memory slot, read data, compute
    slot_kind_t            slot_kind;
    slot_kind_t            data_kind;
    slot_kind_t            compute_kind;
    logic [INDEX_BITS-1:0] slot_index;
    logic [INDEX_BITS-1:0] data_index;

    // Frame in the commit stages
    logic [7:0]            commit_assoc;
    logic [31:0]           commit_seq;
    logic [15:0]           commit_bytes;
    logic                  commit_stale;
    logic                  commit_decisive;
    logic                  commit_tag_ok;

    // Read data and compute
    logic [127:0]          seen;
    logic [31:0]           top;
    logic [15:0]           fails;
    logic [15:0]           drops;
    logic [31:0]           number;
    logic [31:0]           number_next;
    logic [6:0]            ahead_low;
    logic [6:0]            behind_low;
    logic [32:0]           ahead;
    logic [24:0]           behind_high;
    logic                  newer;
    logic                  too_old;
    logic                  bit_seen;
    logic                  is_new;
    logic [127:0]          seen_shifted;
    logic [127:0]          seen_marked;
    logic [15:0]           fails_next;
    logic [15:0]           drops_next;

    // Commit outcome
    logic                  outcome_pass;
    logic [1:0]            outcome_code;
    logic                  outcome_window;
    logic                  outcome_seqcnt;
    logic [127:0]          outcome_seen;
    logic [63:0]           outcome_word;

    // Credits not yet promised to a frame or a zeroing order
    logic [3:0]            spare;

    // Commit stages in flight, from the memory slot to the verdict
    assign commit_busy = slot_kind == SLOT_COMMIT || data_kind == SLOT_COMMIT || compute_kind == SLOT_COMMIT;
    assign write_next = compute_kind == SLOT_COMMIT;
    assign spare_credit = spare != 4'd0;

    // Beat 0 waits behind a clear that has not started, so the clear can take a credit
    assign admit_ok = !table_full && spare_credit && !(clear_request && !command_granted);

    // Grant one memory slot a cycle: commit, header read, clear, count read
    always_comb begin
        grant_kind = SLOT_IDLE;
        if (head_ready && !commit_busy) begin
            grant_kind = SLOT_COMMIT;
        end else if (write_next) begin
            grant_kind = SLOT_IDLE;
        end else if (read_request) begin
            grant_kind = SLOT_HEADER;
        end else if (clear_request && !command_granted && spare_credit && !commit_busy) begin
            grant_kind = SLOT_CLEAR;
        end else if (count_request && !command_granted) begin
            grant_kind = SLOT_COUNT;
        end
    end

    assign commit_grant = grant_kind == SLOT_COMMIT;
    assign header_grant = grant_kind == SLOT_HEADER;
    assign clear_grant = grant_kind == SLOT_CLEAR;
    assign count_grant = grant_kind == SLOT_COUNT;
    assign read_grant = header_grant;
    assign clear_assoc = command_assoc;

    // Advance the slot pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_kind <= SLOT_IDLE;
            data_kind <= SLOT_IDLE;
            compute_kind <= SLOT_IDLE;
            command_granted <= 1'b0;
        end else begin
            slot_kind <= grant_kind;
            data_kind <= slot_kind;
            compute_kind <= data_kind;
            if (clear_grant || count_grant) begin
                command_granted <= 1'b1;
            end else if (clear_done || count_done) begin
                command_granted <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (header_grant) begin
            slot_index <= read_index;
        end
        data_index <= slot_index;
    end

    // Latch the head frame at its grant; it leaves the table in the same cycle
    always_ff @(posedge clk) begin
        if (commit_grant) begin
            commit_assoc <= head_assoc;
            commit_seq <= head_seq;
            commit_bytes <= head_bytes;
            commit_stale <= head_stale;
            commit_decisive <= head_decisive;
            commit_tag_ok <= head_tag_ok;
        end
    end

    // Drive the memory pins from registers, the commit write one cycle after compute
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_ce <= 1'b0;
            window_we <= 1'b0;
            seqcnt_ce <= 1'b0;
            seqcnt_we <= 1'b0;
        end else begin
            window_ce <= 1'b0;
            window_we <= 1'b0;
            seqcnt_ce <= 1'b0;
            seqcnt_we <= 1'b0;
            if (write_next) begin
                window_ce <= outcome_window;
                window_we <= outcome_window;
                seqcnt_ce <= outcome_seqcnt;
                seqcnt_we <= outcome_seqcnt;
            end else begin
                case (grant_kind)
                    SLOT_HEADER: begin
                        window_ce <= 1'b1;
                        seqcnt_ce <= 1'b1;
                    end
                    SLOT_COMMIT: begin
                        // Read the bitmap only for a good tag with an open early class
                        window_ce <= !head_stale && head_tag_ok && !head_decisive;
                        seqcnt_ce <= !head_stale;
                    end
                    SLOT_CLEAR: begin
                        window_ce <= 1'b1;
                        window_we <= 1'b1;
                        seqcnt_ce <= 1'b1;
                        seqcnt_we <= 1'b1;
                    end
                    SLOT_COUNT: begin
                        seqcnt_ce <= 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_next) begin
            window_addr <= commit_assoc;
            seqcnt_addr <= commit_assoc;
            window_wdata <= outcome_seen;
            seqcnt_wdata <= outcome_word;
        end else begin
            case (grant_kind)
                SLOT_HEADER: begin
                    window_addr <= read_assoc;
                    seqcnt_addr <= read_assoc;
                end
                SLOT_COMMIT: begin
                    window_addr <= head_assoc;
                    seqcnt_addr <= head_assoc;
                end
                default: begin
                    window_addr <= command_assoc;
                    seqcnt_addr <= command_assoc;
                end
            endcase
            window_wdata <= 128'd1;
            seqcnt_wdata <= 64'd0;
        end
    end

    // Register the read data before any logic, it arrives late in the cycle
    assign number_next = (data_kind == SLOT_COMMIT) ? commit_seq : class_seq;

    always_ff @(posedge clk) begin
        if (data_kind == SLOT_HEADER || data_kind == SLOT_COMMIT) begin
            seen <= window_rdata;
            top <= seqcnt_rdata[63:32];
            fails <= seqcnt_rdata[31:16];
            drops <= seqcnt_rdata[15:0];
            number <= number_next;

            // Take the 7-bit shift and bit index here, so the 128-bit shifter starts from registers
            ahead_low <= number_next[6:0] - seqcnt_rdata[38:32];
            behind_low <= seqcnt_rdata[38:32] - number_next[6:0];
        end
    end

    assign class_index = data_index;

    // Place the sequence number against the window
    assign ahead = {1'b0, number} - {1'b0, top};
    assign behind_high = 25'((top - number) >> 7);
    assign newer = !ahead[32] && ahead[31:0] != 32'd0;
    assign too_old = !newer && behind_high != 25'd0;
    assign bit_seen = seen[behind_low];
    assign is_new = newer || (!too_old && !bit_seen);

    // Window after a pass
    assign seen_shifted = (ahead[31:7] != 25'd0) ? 128'd1 : ((seen << ahead_low) | 128'd1);
    assign seen_marked = seen | (128'd1 << behind_low);

    // Saturating counts
    assign fails_next = (fails == 16'hffff) ? fails : fails + 16'd1;
    assign drops_next = (drops == 16'hffff) ? drops : drops + 16'd1;

    // Decide the commit; the tag comes first, then the early class, then the window
    always_comb begin
        outcome_pass = 1'b0;
        outcome_code = CODE_STALE;
        outcome_window = 1'b0;
        outcome_seqcnt = 1'b0;
        outcome_seen = seen;
        outcome_word = {top, fails, drops};
        if (commit_stale) begin
            outcome_code = CODE_STALE;
        end else if (!commit_tag_ok) begin
            outcome_code = CODE_TAG;
            outcome_seqcnt = 1'b1;
            outcome_word = {top, fails_next, drops};
        end else if (too_old) begin
            outcome_code = CODE_OLD;
            outcome_seqcnt = 1'b1;
            outcome_word = {top, fails, drops_next};
        end else if (commit_decisive || !is_new) begin
            outcome_code = CODE_REPLAY;
            outcome_seqcnt = 1'b1;
            outcome_word = {top, fails, drops_next};
        end else begin
            outcome_pass = 1'b1;
            outcome_window = 1'b1;
            outcome_seqcnt = 1'b1;
            outcome_seen = newer ? seen_shifted : seen_marked;
            outcome_word = {newer ? number : top, fails, drops};
        end
    end

    // Early class of a header read: replayed or too old against committed state
    assign class_valid = compute_kind == SLOT_HEADER;
    assign class_decisive = !is_new;

    // Verdict leaves in the cycle of its write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            verdict_valid <= 1'b0;
            verdict_pass <= 1'b0;
            verdict_code <= '0;
            verdict_assoc <= '0;
        end else begin
            verdict_valid <= write_next;
            if (write_next) begin
                verdict_pass <= outcome_pass;
                verdict_code <= outcome_code;
                verdict_assoc <= commit_assoc;
            end
        end
    end

    // Statistics events: a pass with its verdict, a zeroing order two cycles after a clear
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stat_valid <= 1'b0;
            stat_zero <= 1'b0;
            stat_assoc <= '0;
            stat_bytes <= '0;
        end else begin
            stat_valid <= 1'b0;
            stat_zero <= 1'b0;
            if (write_next && outcome_pass) begin
                stat_valid <= 1'b1;
                stat_assoc <= commit_assoc;
                stat_bytes <= commit_bytes;
            end else if (slot_kind == SLOT_CLEAR) begin
                stat_valid <= 1'b1;
                stat_zero <= 1'b1;
                stat_assoc <= command_assoc;
                stat_bytes <= '0;
            end
        end
    end

    // Beat 0 and a clear's grant each promise a credit; a verdict without an
    // event gives its promise back, and an event spends the credit it was promised
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spare <= 4'd8;
        end else begin
            spare <= spare + 4'(stat_credit) + 4'(verdict_valid && !verdict_pass)
                   - 4'(frame_open) - 4'(clear_grant);
        end
    end

    // Command completions
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_done <= 1'b0;
            count_done <= 1'b0;
            count_word <= '0;
        end else begin
            clear_done <= slot_kind == SLOT_CLEAR;
            count_done <= data_kind == SLOT_COUNT;
            count_word <= (data_kind == SLOT_COUNT) ? seqcnt_rdata : 64'd0;
        end
    end

endmodule
