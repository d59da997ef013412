// Ingress framing and GHASH block stream

module hdr_fetch (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [127:0] rx_data,
    input  logic         rx_eop,
    input  logic [3:0]   rx_bytes,
    input  logic [7:0]   rx_assoc,

    input  logic         admit_ok,
    output logic         running,

    output logic         frame_open,
    output logic [7:0]   frame_assoc,
    output logic         frame_seq_valid,
    output logic [31:0]  frame_seq,
    output logic         frame_close,
    output logic [15:0]  frame_bytes,

    output logic         blk_valid,
    input  logic         blk_ready,
    output logic [127:0] blk_data,
    output logic         blk_first,
    output logic         blk_last,
    output logic [7:0]   blk_assoc,

    output logic         icv_valid,
    input  logic         icv_ready,
    output logic [127:0] icv_data
);

    typedef enum logic [1:0] {
        BEAT_AAD0,
        BEAT_AAD1,
        BEAT_TEXT,
        BEAT_ICV
    } beat_kind_t;

    // Position of the next beat on rx
    logic       expect_sop;
    logic       expect_aad1;
    beat_kind_t rx_kind;
    logic       rx_take;
    logic [4:0] rx_count;
    logic [15:0] byte_count;

    // Beat register ahead of the collector
    logic         beat_valid;
    beat_kind_t   beat_kind;
    logic [127:0] beat_data;
    logic [7:0]   beat_assoc;
    logic [15:0]  beat_length;
    logic         length_sent;
    logic         icv_sent;
    logic         beat_pop;
    logic [127:0] keep_mask;

    // Hold every port closed in the first cycle after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // Classify the offered beat
    always_comb begin
        if (expect_sop) begin
            rx_kind = BEAT_AAD0;
        end else if (expect_aad1) begin
            rx_kind = BEAT_AAD1;
        end else if (rx_eop) begin
            rx_kind = BEAT_ICV;
        end else begin
            rx_kind = BEAT_TEXT;
        end
    end

    // Pop the beat register once its block and ICV are handed on
    always_comb begin
        if (!beat_valid) begin
            beat_pop = 1'b0;
        end else if (beat_kind == BEAT_ICV) begin
            beat_pop = (length_sent || blk_ready) && (icv_sent || icv_ready);
        end else begin
            beat_pop = blk_ready;
        end
    end

    // Refuse every beat while the collector refuses, and beat 0 without room
    assign rx_ready = running
                    && blk_ready
                    && (!beat_valid || beat_pop)
                    && (!expect_sop || admit_ok);
    assign rx_take = rx_valid && rx_ready;

    // Count valid bytes of a ciphertext beat, 0 meaning 16
    assign rx_count = (rx_bytes == 4'd0) ? 5'd16 : {1'b0, rx_bytes};

    // Keep the valid bytes, which start at the top of the beat
    always_comb begin
        keep_mask = '1;
        if (rx_kind == BEAT_TEXT) begin
            keep_mask = ~(128'hffff_ffff_ffff_ffff_ffff_ffff_ffff_ffff >> (8 * rx_count));
        end
    end

    // Track the frame position
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_sop <= 1'b1;
            expect_aad1 <= 1'b0;
            byte_count <= '0;
        end else if (rx_take) begin
            expect_sop <= (rx_kind == BEAT_ICV);
            expect_aad1 <= (rx_kind == BEAT_AAD0);
            if (rx_kind == BEAT_AAD0) begin
                byte_count <= '0;
            end else if (rx_kind == BEAT_TEXT) begin
                byte_count <= byte_count + 16'(rx_count);
            end
        end
    end

    // Tell the table about each frame as its beats are taken
    assign frame_open = rx_take && rx_kind == BEAT_AAD0;
    assign frame_assoc = rx_assoc;
    assign frame_seq_valid = rx_take && rx_kind == BEAT_AAD1;
    assign frame_seq = rx_data[31:0];
    assign frame_close = rx_take && rx_kind == BEAT_ICV;
    assign frame_bytes = byte_count;

    // Load the beat register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            length_sent <= 1'b0;
            icv_sent <= 1'b0;
        end else begin
            if (rx_take) begin
                beat_valid <= 1'b1;
            end else if (beat_pop) begin
                beat_valid <= 1'b0;
            end
            if (rx_take || beat_pop) begin
                length_sent <= 1'b0;
                icv_sent <= 1'b0;
            end else if (beat_valid && beat_kind == BEAT_ICV) begin
                length_sent <= length_sent || blk_ready;
                icv_sent <= icv_sent || icv_ready;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rx_take) begin
            beat_kind <= rx_kind;
            beat_data <= rx_data & keep_mask;
            if (rx_kind == BEAT_AAD0) begin
                beat_assoc <= rx_assoc;
            end
            if (rx_kind == BEAT_ICV) begin
                beat_length <= byte_count;
            end
        end
    end

    // Blocks to the collector, the length block on the ICV beat
    assign blk_valid = beat_valid && !(beat_kind == BEAT_ICV && length_sent);
    assign blk_first = beat_kind == BEAT_AAD0;
    assign blk_last = beat_kind == BEAT_ICV;
    assign blk_assoc = beat_assoc;
    assign blk_data = (beat_kind == BEAT_ICV) ? {64'd256, 45'd0, beat_length, 3'd0} : beat_data;

    // ICV to the tag compare
    assign icv_valid = beat_valid && beat_kind == BEAT_ICV && !icv_sent;
    assign icv_data = beat_data;

endmodule
