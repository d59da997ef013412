// Port partition

module auth_port #(
    parameter int LANES = 4
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out,

    input  logic         rx_valid,
    output logic         rx_ready,
    input  logic [127:0] rx_data,
    input  logic         rx_sop,
    input  logic         rx_eop,
    input  logic [3:0]   rx_bytes,
    input  logic [7:0]   rx_assoc,

    input  logic         mask_valid,
    output logic         mask_ready,
    input  logic [127:0] mask_data,

    output logic         tx_valid,
    output logic [127:0] tx_data,
    output logic         tx_sop,
    output logic         tx_eop,
    output logic [3:0]   tx_bytes,

    output logic         verdict_valid,
    output logic         verdict_pass,
    output logic [1:0]   verdict_code,
    output logic [7:0]   verdict_assoc,
    output logic         verdict_flush,

    input  logic         inst_valid,
    input  logic [1:0]   inst_op,
    input  logic [7:0]   inst_assoc,
    input  logic [1:0]   inst_index,
    input  logic [127:0] inst_data,

    output logic         rsp_valid,
    output logic [63:0]  rsp_data,

    output logic         stat_valid,
    output logic         stat_zero,
    output logic [7:0]   stat_assoc,
    output logic [15:0]  stat_bytes,
    input  logic         stat_credit
);

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Power store
    logic [LANES-1:0]       power_ce;
    logic [LANES-1:0]       power_we;
    logic [LANES*8-1:0]     power_addr;
    logic [127:0]           power_wdata;
    logic [LANES*128-1:0]   power_rdata;

    for (genvar k = 0; k < LANES; k++) begin : u_power
        sram_256x128 u_sram (
            .clk   (core_clk),
            .ce    (power_ce[k]),
            .we    (power_we[k]),
            .addr  (power_addr[8*k+7:8*k]),
            .wdata (power_wdata),
            .rdata (power_rdata[128*k+127:128*k])
        );
    end

    // Replay bitmaps
    logic         window_ce;
    logic         window_we;
    logic [7:0]   window_addr;
    logic [127:0] window_wdata;
    logic [127:0] window_rdata;

    sram_256x128 u_window (
        .clk   (core_clk),
        .ce    (window_ce),
        .we    (window_we),
        .addr  (window_addr),
        .wdata (window_wdata),
        .rdata (window_rdata)
    );

    // Highest sequence number and counts
    logic         seqcnt_ce;
    logic         seqcnt_we;
    logic [7:0]   seqcnt_addr;
    logic [63:0]  seqcnt_wdata;
    logic [63:0]  seqcnt_rdata;

    sram_256x64 u_seqcnt (
        .clk   (core_clk),
        .ce    (seqcnt_ce),
        .we    (seqcnt_we),
        .addr  (seqcnt_addr),
        .wdata (seqcnt_wdata),
        .rdata (seqcnt_rdata)
    );

    // GHASH block stream
    logic         blk_valid;
    logic         blk_ready;
    logic [127:0] blk_data;
    logic         blk_first;
    logic         blk_last;
    logic [7:0]   blk_assoc;
    logic         pwr_rd_en;
    logic [7:0]   pwr_rd_assoc;
    logic         res_valid;
    logic [127:0] res_hash;

    ghash_collect #(
        .LANES (LANES)
    ) u_collect (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .blk_valid    (blk_valid),
        .blk_ready    (blk_ready),
        .blk_data     (blk_data),
        .blk_first    (blk_first),
        .blk_last     (blk_last),
        .blk_assoc    (blk_assoc),
        .pwr_rd_en    (pwr_rd_en),
        .pwr_rd_assoc (pwr_rd_assoc),
        .pwr_rd_data  (power_rdata),
        .res_valid    (res_valid),
        .res_hash     (res_hash)
    );

    // Tag compare
    logic         icv_valid;
    logic         icv_ready;
    logic [127:0] icv_data;
    logic         tag_valid;
    logic         tag_ok;

    tag_check u_tag (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .mask_valid (mask_valid),
        .mask_ready (mask_ready),
        .mask_data  (mask_data),
        .icv_valid  (icv_valid),
        .icv_ready  (icv_ready),
        .icv_data   (icv_data),
        .res_valid  (res_valid),
        .res_hash   (res_hash),
        .tag_valid  (tag_valid),
        .tag_ok     (tag_ok)
    );

    // Power reads from the collector
    for (genvar k = 0; k < LANES; k++) begin : g_power_port
        assign power_ce[k] = pwr_rd_en;
        assign power_we[k] = 1'b0;
        assign power_addr[8*k+7:8*k] = pwr_rd_assoc;
    end
    assign power_wdata = '0;

    // Replay store idle until the commit pipeline is in
    assign window_ce = 1'b0;
    assign window_we = 1'b0;
    assign window_addr = '0;
    assign window_wdata = '0;
    assign seqcnt_ce = 1'b0;
    assign seqcnt_we = 1'b0;
    assign seqcnt_addr = '0;
    assign seqcnt_wdata = '0;

    // Ingress held off
    assign rx_ready = 1'b0;
    assign blk_valid = 1'b0;
    assign blk_data = '0;
    assign blk_first = 1'b0;
    assign blk_last = 1'b0;
    assign blk_assoc = '0;
    assign icv_valid = 1'b0;
    assign icv_data = '0;

    // Egress and responses
    assign tx_valid = 1'b0;
    assign tx_data = '0;
    assign tx_sop = 1'b0;
    assign tx_eop = 1'b0;
    assign tx_bytes = '0;
    assign verdict_valid = 1'b0;
    assign verdict_pass = 1'b0;
    assign verdict_code = '0;
    assign verdict_assoc = '0;
    assign rsp_valid = 1'b0;
    assign rsp_data = '0;
    assign stat_valid = 1'b0;
    assign stat_zero = 1'b0;
    assign stat_assoc = '0;
    assign stat_bytes = '0;

    always_ff @(posedge core_clk) begin
        verdict_flush <= ~core_rst_n;
    end

endmodule
