// Egress pipeline and flush flag

module port_egress (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         rx_take,
    input  logic [127:0] rx_data,
    input  logic         rx_sop,
    input  logic         rx_eop,
    input  logic [3:0]   rx_bytes,

    output logic         tx_valid,
    output logic [127:0] tx_data,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic [3:0]   tx_bytes,
    output logic         verdict_flush
);

    logic         stage_valid;
    logic [127:0] stage_data;
    logic         stage_sop;
    logic         stage_eop;
    logic [3:0]   stage_bytes;

    // Two register stages from rx to tx
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            tx_valid <= 1'b0;
        end else begin
            stage_valid <= rx_take;
            tx_valid <= stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_data <= rx_data;
        stage_sop <= rx_sop;
        stage_eop <= rx_eop;
        stage_bytes <= rx_bytes;
        tx_data <= stage_data;
        tx_sop <= stage_sop;
        tx_eop <= stage_eop;
        tx_bytes <= stage_bytes;
    end

    // Tell the fabric buffer to drop frames without a verdict while in reset
    always_ff @(posedge clk) begin
        verdict_flush <= !rst_n;
    end

endmodule
