// Pending-update table

module pending_table #(
    parameter int ENTRIES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        frame_open,
    input  logic [7:0]  frame_assoc,
    input  logic        frame_seq_valid,
    input  logic [31:0] frame_seq,
    input  logic        frame_close,
    input  logic [15:0] frame_bytes,

    output logic        full,

    output logic        read_request,
    output logic [$clog2(ENTRIES)-1:0] read_index,
    output logic [7:0]  read_assoc,
    input  logic        read_grant,

    input  logic [$clog2(ENTRIES)-1:0] class_index,
    output logic [31:0] class_seq,
    input  logic        class_valid,
    input  logic        class_decisive,

    input  logic        tag_valid,
    input  logic        tag_ok,

    output logic        head_ready,
    output logic [7:0]  head_assoc,
    output logic [31:0] head_seq,
    output logic [15:0] head_bytes,
    output logic        head_stale,
    output logic        head_decisive,
    output logic        head_tag_ok,
    input  logic        commit_grant,

    input  logic        clear_grant,
    input  logic [7:0]  clear_assoc
);

    localparam int INDEX_BITS = $clog2(ENTRIES);
    localparam int COUNT_BITS = $clog2(ENTRIES + 1);
    localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);

    // Entry fields
    logic [ENTRIES-1:0] valid;
    logic [ENTRIES-1:0] beat1;
    logic [ENTRIES-1:0] classed;
    logic [ENTRIES-1:0] decisive;
    logic [ENTRIES-1:0] stale;
    logic [ENTRIES-1:0] tag_seen;
    logic [ENTRIES-1:0] tag_good;
    logic [7:0]         assoc [ENTRIES];
    logic [31:0]        seq [ENTRIES];
    logic [15:0]        bytes [ENTRIES];

    logic [COUNT_BITS-1:0] occupancy;

    // Ring pointers, all in frame order
    logic [INDEX_BITS-1:0] tail;
    logic [INDEX_BITS-1:0] receive;
    logic [INDEX_BITS-1:0] read_next;
    logic [INDEX_BITS-1:0] tag_next;
    logic [INDEX_BITS-1:0] head;
    logic [ENTRIES-1:0]    head_select;
    logic                  tag_at_head;

    function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index);
        return (index == LAST_INDEX) ? '0 : index + 1'b1;
    endfunction

    // Occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= '0;
        end else if (frame_open && !commit_grant) begin
            occupancy <= occupancy + 1'b1;
        end else if (commit_grant && !frame_open) begin
            occupancy <= occupancy - 1'b1;
        end
    end

    assign full = occupancy == COUNT_BITS'(ENTRIES);

    // Pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail <= '0;
            receive <= '0;
            read_next <= '0;
            tag_next <= '0;
            head <= '0;
        end else begin
            if (frame_open) begin
                tail <= step(tail);
                receive <= tail;
            end
            if (read_grant) begin
                read_next <= step(read_next);
            end
            if (tag_valid) begin
                tag_next <= step(tag_next);
            end
            if (commit_grant) begin
                head <= step(head);
            end
        end
    end

    // Keep the head also one-hot, so the commit grant sees its flags without a decoder
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_select <= ENTRIES'(1);
        end else if (commit_grant) begin
            head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
        end
    end

    // Header reads go out in frame order once beat 1 is in
    assign read_request = valid[read_next] && beat1[read_next];
    assign read_index = read_next;
    assign read_assoc = assoc[read_next];
    assign class_seq = seq[class_index];

    // Entry flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
            beat1 <= '0;
            classed <= '0;
            stale <= '0;
            tag_seen <= '0;
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (frame_open && tail == INDEX_BITS'(i)) begin
                    valid[i] <= 1'b1;
                    beat1[i] <= 1'b0;
                    classed[i] <= 1'b0;
                    stale[i] <= 1'b0;
                    tag_seen[i] <= 1'b0;
                end else begin
                    if (commit_grant && head == INDEX_BITS'(i)) begin
                        valid[i] <= 1'b0;
                    end
                    if (frame_seq_valid && receive == INDEX_BITS'(i)) begin
                        beat1[i] <= 1'b1;
                    end
                    if (class_valid && class_index == INDEX_BITS'(i)) begin
                        classed[i] <= 1'b1;
                    end
                    if (tag_valid && tag_next == INDEX_BITS'(i)) begin
                        tag_seen[i] <= 1'b1;
                    end

                    // Mark frames past beat 1 stale when their association is cleared
                    if (clear_grant && valid[i] && beat1[i] && assoc[i] == clear_assoc) begin
                        stale[i] <= 1'b1;
                    end
                end
            end
        end
    end

    // Entry contents
    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (frame_open && tail == INDEX_BITS'(i)) begin
                assoc[i] <= frame_assoc;
            end
            if (frame_seq_valid && receive == INDEX_BITS'(i)) begin
                seq[i] <= frame_seq;
            end
            if (frame_close && receive == INDEX_BITS'(i)) begin
                bytes[i] <= frame_bytes;
            end
            if (class_valid && class_index == INDEX_BITS'(i)) begin
                decisive[i] <= class_decisive;
            end
            if (tag_valid && tag_next == INDEX_BITS'(i)) begin
                tag_good[i] <= tag_ok;
            end
        end
    end

    // Head of the commit order, with the tag result taken in the cycle it arrives
    assign tag_at_head = tag_valid && tag_next == head;
    assign head_ready = |(head_select & valid & classed & (tag_seen | {ENTRIES{tag_at_head}}));
    assign head_assoc = assoc[head];
    assign head_seq = seq[head];
    assign head_bytes = bytes[head];
    assign head_stale = |(head_select & stale);
    assign head_decisive = |(head_select & decisive);
    assign head_tag_ok = |(head_select & tag_seen) ? |(head_select & tag_good) : tag_ok;

endmodule
