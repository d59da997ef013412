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
    input  logic [31:0]  inst_data,

    output logic         rsp_valid,
    output logic [15:0]  rsp_data,

    output logic         stat_valid,
    output logic         stat_zero,
    output logic [7:0]   stat_assoc,
    output logic [15:0]  stat_bytes,
    input  logic         stat_credit
);

    // Scan chains are stitched after placement
    assign scan_out = '0;

    localparam int ENTRIES = 8;
    localparam int INDEX_BITS = $clog2(ENTRIES);

    // Power store
    logic [LANES-1:0]       power_ce;
    logic [LANES-1:0]       power_we;
    logic [LANES*8-1:0]     power_addr;
    logic [127:0]           power_wdata;
    logic [LANES*128-1:0]   power_rdata;

    for (genvar k = 0; k < LANES; k++) begin : u_power
        sram_256x128 u_sram (
            .clk     (core_clk),
            .scan_en (scan_en),
            .ce      (power_ce[k]),
            .we      (power_we[k]),
            .addr    (power_addr[8*k+7:8*k]),
            .wdata   (power_wdata),
            .rdata   (power_rdata[128*k+127:128*k])
        );
    end

    // Replay bitmaps
    logic         window_ce;
    logic         window_we;
    logic [7:0]   window_addr;
    logic [127:0] window_wdata;
    logic [127:0] window_rdata;

    sram_256x128 u_window (
        .clk     (core_clk),
        .scan_en (scan_en),
        .ce      (window_ce),
        .we      (window_we),
        .addr    (window_addr),
        .wdata   (window_wdata),
        .rdata   (window_rdata)
    );

    // Highest sequence number and counts
    logic         seqcnt_ce;
    logic         seqcnt_we;
    logic [7:0]   seqcnt_addr;
    logic [63:0]  seqcnt_wdata;
    logic [63:0]  seqcnt_rdata;

    sram_256x64 u_seqcnt (
        .clk     (core_clk),
        .scan_en (scan_en),
        .ce      (seqcnt_ce),
        .we      (seqcnt_we),
        .addr    (seqcnt_addr),
        .wdata   (seqcnt_wdata),
        .rdata   (seqcnt_rdata)
    );

    // Ingress
    logic         running;
    logic         admit_ok;
    logic         frame_open;
    logic [7:0]   frame_assoc;
    logic         frame_seq_valid;
    logic [31:0]  frame_seq;
    logic         frame_close;
    logic [15:0]  frame_bytes;
    logic         blk_valid;
    logic         blk_ready;
    logic [127:0] blk_data;
    logic         blk_first;
    logic         blk_last;
    logic [7:0]   blk_assoc;
    logic         icv_valid;
    logic         icv_ready;
    logic [127:0] icv_data;

    hdr_fetch u_fetch (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .rx_valid        (rx_valid),
        .rx_ready        (rx_ready),
        .rx_data         (rx_data),
        .rx_eop          (rx_eop),
        .rx_bytes        (rx_bytes),
        .rx_assoc        (rx_assoc),
        .admit_ok        (admit_ok),
        .running         (running),
        .frame_open      (frame_open),
        .frame_assoc     (frame_assoc),
        .frame_seq_valid (frame_seq_valid),
        .frame_seq       (frame_seq),
        .frame_close     (frame_close),
        .frame_bytes     (frame_bytes),
        .blk_valid       (blk_valid),
        .blk_ready       (blk_ready),
        .blk_data        (blk_data),
        .blk_first       (blk_first),
        .blk_last        (blk_last),
        .blk_assoc       (blk_assoc),
        .icv_valid       (icv_valid),
        .icv_ready       (icv_ready),
        .icv_data        (icv_data)
    );

    // GHASH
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

    // Tag compare, closed to masks while the partition is in reset
    logic         tag_mask_valid;
    logic         tag_mask_ready;
    logic         tag_valid;
    logic         tag_ok;

    assign tag_mask_valid = mask_valid && running;
    assign mask_ready = tag_mask_ready && running;

    tag_check u_tag (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .mask_valid (tag_mask_valid),
        .mask_ready (tag_mask_ready),
        .mask_data  (mask_data),
        .icv_valid  (icv_valid),
        .icv_ready  (icv_ready),
        .icv_data   (icv_data),
        .res_valid  (res_valid),
        .res_hash   (res_hash),
        .tag_valid  (tag_valid),
        .tag_ok     (tag_ok)
    );

    // Pending-update table
    logic                  table_full;
    logic                  read_request;
    logic [INDEX_BITS-1:0] read_index;
    logic [7:0]            read_assoc;
    logic                  read_grant;
    logic [INDEX_BITS-1:0] class_index;
    logic [31:0]           class_seq;
    logic                  class_valid;
    logic                  class_decisive;
    logic                  head_ready;
    logic [7:0]            head_assoc;
    logic [31:0]           head_seq;
    logic [15:0]           head_bytes;
    logic                  head_stale;
    logic                  head_decisive;
    logic                  head_tag_ok;
    logic                  commit_grant;
    logic                  clear_grant;
    logic [7:0]            clear_assoc;

    pending_table #(
        .ENTRIES (ENTRIES)
    ) u_table (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .frame_open      (frame_open),
        .frame_assoc     (frame_assoc),
        .frame_seq_valid (frame_seq_valid),
        .frame_seq       (frame_seq),
        .frame_close     (frame_close),
        .frame_bytes     (frame_bytes),
        .full            (table_full),
        .read_request    (read_request),
        .read_index      (read_index),
        .read_assoc      (read_assoc),
        .read_grant      (read_grant),
        .class_index     (class_index),
        .class_seq       (class_seq),
        .class_valid     (class_valid),
        .class_decisive  (class_decisive),
        .tag_valid       (tag_valid),
        .tag_ok          (tag_ok),
        .head_ready      (head_ready),
        .head_assoc      (head_assoc),
        .head_seq        (head_seq),
        .head_bytes      (head_bytes),
        .head_stale      (head_stale),
        .head_decisive   (head_decisive),
        .head_tag_ok     (head_tag_ok),
        .commit_grant    (commit_grant),
        .clear_grant     (clear_grant),
        .clear_assoc     (clear_assoc)
    );

    // Install commands
    logic         clear_request;
    logic         count_request;
    logic [7:0]   command_assoc;
    logic         clear_done;
    logic         count_done;
    logic [63:0]  count_word;

    install_target #(
        .LANES (LANES)
    ) u_install (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .inst_valid    (inst_valid),
        .inst_op       (inst_op),
        .inst_assoc    (inst_assoc),
        .inst_index    (inst_index),
        .inst_data     (inst_data),
        .pwr_rd_en     (pwr_rd_en),
        .pwr_rd_assoc  (pwr_rd_assoc),
        .power_ce      (power_ce),
        .power_we      (power_we),
        .power_addr    (power_addr),
        .power_wdata   (power_wdata),
        .clear_request (clear_request),
        .count_request (count_request),
        .command_assoc (command_assoc),
        .clear_done    (clear_done),
        .count_done    (count_done),
        .count_word    (count_word),
        .rsp_valid     (rsp_valid),
        .rsp_data      (rsp_data)
    );

    // Replay window, commit and verdict
    replay_window #(
        .ENTRIES (ENTRIES)
    ) u_replay (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .window_ce      (window_ce),
        .window_we      (window_we),
        .window_addr    (window_addr),
        .window_wdata   (window_wdata),
        .window_rdata   (window_rdata),
        .seqcnt_ce      (seqcnt_ce),
        .seqcnt_we      (seqcnt_we),
        .seqcnt_addr    (seqcnt_addr),
        .seqcnt_wdata   (seqcnt_wdata),
        .seqcnt_rdata   (seqcnt_rdata),
        .frame_open     (frame_open),
        .table_full     (table_full),
        .read_request   (read_request),
        .read_index     (read_index),
        .read_assoc     (read_assoc),
        .read_grant     (read_grant),
        .class_index    (class_index),
        .class_seq      (class_seq),
        .class_valid    (class_valid),
        .class_decisive (class_decisive),
        .head_ready     (head_ready),
        .head_assoc     (head_assoc),
        .head_seq       (head_seq),
        .head_bytes     (head_bytes),
        .head_stale     (head_stale),
        .head_decisive  (head_decisive),
        .head_tag_ok    (head_tag_ok),
        .commit_grant   (commit_grant),
        .clear_grant    (clear_grant),
        .clear_assoc    (clear_assoc),
        .clear_request  (clear_request),
        .count_request  (count_request),
        .command_assoc  (command_assoc),
        .clear_done     (clear_done),
        .count_done     (count_done),
        .count_word     (count_word),
        .admit_ok       (admit_ok),
        .verdict_valid  (verdict_valid),
        .verdict_pass   (verdict_pass),
        .verdict_code   (verdict_code),
        .verdict_assoc  (verdict_assoc),
        .stat_valid     (stat_valid),
        .stat_zero      (stat_zero),
        .stat_assoc     (stat_assoc),
        .stat_bytes     (stat_bytes),
        .stat_credit    (stat_credit)
    );

    // Egress
    port_egress u_egress (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .rx_take       (rx_valid && rx_ready),
        .rx_data       (rx_data),
        .rx_sop        (rx_sop),
        .rx_eop        (rx_eop),
        .rx_bytes      (rx_bytes),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data),
        .tx_sop        (tx_sop),
        .tx_eop        (tx_eop),
        .tx_bytes      (tx_bytes),
        .verdict_flush (verdict_flush)
    );

endmodule
