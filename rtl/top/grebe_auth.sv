// Grebe-AUTH top level

module grebe_auth (
    input  logic         core_clk,
    input  logic         fabric_clk,
    input  logic         core_rst_n,
    input  logic         fabric_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [59:0]  scan_in,
    output logic [59:0]  scan_out,

    input  logic         ahb_sel,
    input  logic [15:0]  ahb_addr,
    input  logic [1:0]   ahb_trans,
    input  logic         ahb_write,
    input  logic [2:0]   ahb_size,
    input  logic [2:0]   ahb_burst,
    input  logic [3:0]   ahb_prot,
    input  logic         ahb_mastlock,
    input  logic [31:0]  ahb_wdata,
    input  logic         ahb_ready,
    output logic         ahb_readyout,
    output logic         ahb_resp,
    output logic [31:0]  ahb_rdata,

    input  logic         rx0_valid,
    output logic         rx0_ready,
    input  logic [127:0] rx0_data,
    input  logic         rx0_sop,
    input  logic         rx0_eop,
    input  logic [3:0]   rx0_bytes,
    input  logic [7:0]   rx0_assoc,
    input  logic         mask0_valid,
    output logic         mask0_ready,
    input  logic [127:0] mask0_data,
    output logic         tx0_valid,
    output logic [127:0] tx0_data,
    output logic         tx0_sop,
    output logic         tx0_eop,
    output logic [3:0]   tx0_bytes,
    output logic         verdict0_valid,
    output logic         verdict0_pass,
    output logic [1:0]   verdict0_code,
    output logic [7:0]   verdict0_assoc,
    output logic         verdict0_flush,

    input  logic         rx1_valid,
    output logic         rx1_ready,
    input  logic [127:0] rx1_data,
    input  logic         rx1_sop,
    input  logic         rx1_eop,
    input  logic [3:0]   rx1_bytes,
    input  logic [7:0]   rx1_assoc,
    input  logic         mask1_valid,
    output logic         mask1_ready,
    input  logic [127:0] mask1_data,
    output logic         tx1_valid,
    output logic [127:0] tx1_data,
    output logic         tx1_sop,
    output logic         tx1_eop,
    output logic [3:0]   tx1_bytes,
    output logic         verdict1_valid,
    output logic         verdict1_pass,
    output logic [1:0]   verdict1_code,
    output logic [7:0]   verdict1_assoc,
    output logic         verdict1_flush,

    input  logic         rx2_valid,
    output logic         rx2_ready,
    input  logic [127:0] rx2_data,
    input  logic         rx2_sop,
    input  logic         rx2_eop,
    input  logic [3:0]   rx2_bytes,
    input  logic [7:0]   rx2_assoc,
    input  logic         mask2_valid,
    output logic         mask2_ready,
    input  logic [127:0] mask2_data,
    output logic         tx2_valid,
    output logic [127:0] tx2_data,
    output logic         tx2_sop,
    output logic         tx2_eop,
    output logic [3:0]   tx2_bytes,
    output logic         verdict2_valid,
    output logic         verdict2_pass,
    output logic [1:0]   verdict2_code,
    output logic [7:0]   verdict2_assoc,
    output logic         verdict2_flush,

    input  logic         rx3_valid,
    output logic         rx3_ready,
    input  logic [127:0] rx3_data,
    input  logic         rx3_sop,
    input  logic         rx3_eop,
    input  logic [3:0]   rx3_bytes,
    input  logic [7:0]   rx3_assoc,
    input  logic         mask3_valid,
    output logic         mask3_ready,
    input  logic [127:0] mask3_data,
    output logic         tx3_valid,
    output logic [127:0] tx3_data,
    output logic         tx3_sop,
    output logic         tx3_eop,
    output logic [3:0]   tx3_bytes,
    output logic         verdict3_valid,
    output logic         verdict3_pass,
    output logic [1:0]   verdict3_code,
    output logic [7:0]   verdict3_assoc,
    output logic         verdict3_flush
);

    // Pipeline stages between neighbouring taps of the bus band
    localparam int HOP_STAGES = 1;

    localparam logic [1:0] KIND_INSTALL = 2'd0;
    localparam logic [1:0] KIND_COUNTS  = 2'd1;
    localparam logic [1:0] KIND_STATS   = 2'd2;

    // Reset synchronizers
    logic core_reset_n;
    logic fabric_reset_n;
    logic fabric_reset_early_n;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n    (core_rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (core_reset_n),
        .rst_early_n ()
    );

    reset_sync u_fabric_reset_sync (
        .clk       (fabric_clk),
        .rst_in_n    (fabric_rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (fabric_reset_n),
        .rst_early_n (fabric_reset_early_n)
    );

    // Top chains are stitched after placement
    assign scan_out[59:48] = 12'd0;

    // AHB-Lite slave
    logic         xfer_start;
    logic         xfer_abort;
    logic [1:0]   xfer_kind;
    logic [1:0]   xfer_port;
    logic [7:0]   xfer_index;
    logic [127:0] xfer_key;
    logic         xfer_idle;
    logic         xfer_done;
    logic [127:0] xfer_response;
    logic         fabric_core_in_reset;
    logic         fabric_install_busy;

    ahb_slave u_ahb_slave (
        .clk             (fabric_clk),
        .rst_n           (fabric_reset_n),
        .rst_early_n     (fabric_reset_early_n),
        .scan_en         (scan_en),
        .ahb_sel         (ahb_sel),
        .ahb_addr        (ahb_addr),
        .ahb_trans       (ahb_trans),
        .ahb_write       (ahb_write),
        .ahb_size        (ahb_size),
        .ahb_wdata       (ahb_wdata),
        .ahb_ready       (ahb_ready),
        .ahb_readyout    (ahb_readyout),
        .ahb_resp        (ahb_resp),
        .ahb_rdata       (ahb_rdata),
        .xfer_start      (xfer_start),
        .xfer_abort      (xfer_abort),
        .xfer_kind       (xfer_kind),
        .xfer_port       (xfer_port),
        .xfer_index      (xfer_index),
        .xfer_key        (xfer_key),
        .xfer_idle       (xfer_idle),
        .xfer_done       (xfer_done),
        .xfer_response   (xfer_response),
        .core_in_reset   (fabric_core_in_reset),
        .install_running (fabric_install_busy)
    );

    // Crossing to the core domain
    logic         command_valid;
    logic [139:0] command;
    logic         command_ready;
    logic         response_valid;
    logic [127:0] response;
    logic         install_busy;

    cdc_handshake #(
        .COMMAND_WIDTH  (140),
        .RESPONSE_WIDTH (128),
        .STATUS_WIDTH   (1)
    ) u_cdc_handshake (
        .fabric_clk           (fabric_clk),
        .fabric_rst_n         (fabric_reset_n),
        .fabric_start         (xfer_start),
        .fabric_abort         (xfer_abort),
        .fabric_command       ({xfer_kind, xfer_port, xfer_index, xfer_key}),
        .fabric_idle          (xfer_idle),
        .fabric_done          (xfer_done),
        .fabric_response      (xfer_response),
        .fabric_core_in_reset (fabric_core_in_reset),
        .fabric_status        (fabric_install_busy),
        .core_clk             (core_clk),
        .core_rst_n           (core_reset_n),
        .scan_en              (scan_en),
        .core_ready           (command_ready),
        .core_command_valid   (command_valid),
        .core_command         (command),
        .core_response_valid  (response_valid),
        .core_response        (response),
        .core_status          (install_busy)
    );

    // Dispatch core-side commands
    logic [1:0]   command_kind;
    logic [1:0]   command_port;
    logic [7:0]   command_index;
    logic [127:0] command_key;
    logic         install_start;
    logic         install_taken;
    logic         count_start;
    logic         count_done;
    logic [63:0]  count_data;
    logic         stats_read_start;
    logic         stats_read_done;
    logic [127:0] stats_read_data;

    assign command_kind = command[139:138];
    assign command_port = command[137:136];
    assign command_index = command[135:128];
    assign command_key = command[127:0];

    // An install waits for the engine, although the fabric side never sends one while it is busy
    assign command_ready = !(command_kind == KIND_INSTALL && install_busy);
    assign install_start = command_valid && command_kind == KIND_INSTALL;
    assign count_start = command_valid && command_kind == KIND_COUNTS;
    assign stats_read_start = command_valid && command_kind == KIND_STATS;

    assign response_valid = install_taken || count_done || stats_read_done;
    assign response = count_done ? {64'd0, count_data} : (stats_read_done ? stats_read_data : 128'd0);

    // Install engine
    logic         inst_valid;
    logic [1:0]   inst_port;
    logic [1:0]   inst_op;
    logic [7:0]   inst_assoc;
    logic [1:0]   inst_index;
    logic [31:0]  inst_data;
    logic [3:0]       west_rsp_valid;
    logic [3:0][15:0] west_rsp_data;
    logic             zero_applied;

    install_engine u_install_engine (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .start        (install_start),
        .start_port   (command_port),
        .start_index  (command_index),
        .start_key    (command_key),
        .start_taken  (install_taken),
        .busy         (install_busy),
        .count_start  (count_start),
        .count_port   (command_port),
        .count_index  (command_index),
        .count_done   (count_done),
        .count_data   (count_data),
        .zero_applied (zero_applied),
        .inst_valid   (inst_valid),
        .inst_port    (inst_port),
        .inst_op      (inst_op),
        .inst_assoc   (inst_assoc),
        .inst_index   (inst_index),
        .inst_data    (inst_data),
        .rsp_valid    (west_rsp_valid),
        .rsp_data     (west_rsp_data)
    );

    // Statistics queues, arbiter and banks
    logic [3:0]        west_stat_valid;
    logic [3:0]        west_stat_zero;
    logic [3:0][7:0]   west_stat_assoc;
    logic [3:0][15:0]  west_stat_bytes;
    logic [3:0]        credit;
    logic [3:0]        bank_issue_valid;
    logic [3:0][1:0]   bank_issue_kind;
    logic [3:0][7:0]   bank_issue_addr;
    logic [3:0][15:0]  bank_issue_bytes;
    logic [3:0]        bank_issue_ready;
    logic [3:0]        bank_read_valid;
    logic [3:0][127:0] bank_read_data;
    logic [3:0]        bank_zero_done;

    stats_arbiter u_stats_arbiter (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .event_valid      (west_stat_valid),
        .event_zero       (west_stat_zero),
        .event_assoc      (west_stat_assoc),
        .event_bytes      (west_stat_bytes),
        .credit           (credit),
        .read_start       (stats_read_start),
        .read_port        (command_port),
        .read_index       (command_index),
        .read_done        (stats_read_done),
        .read_data        (stats_read_data),
        .zero_applied     (zero_applied),
        .bank_issue_valid (bank_issue_valid),
        .bank_issue_kind  (bank_issue_kind),
        .bank_issue_addr  (bank_issue_addr),
        .bank_issue_bytes (bank_issue_bytes),
        .bank_issue_ready (bank_issue_ready),
        .bank_read_valid  (bank_read_valid),
        .bank_read_data   (bank_read_data),
        .bank_zero_done   (bank_zero_done)
    );

    for (genvar b = 0; b < 4; b++) begin : u_stats_bank
        stats_bank u_bank (
            .clk         (core_clk),
            .rst_n       (core_reset_n),
            .scan_en     (scan_en),
            .issue_valid (bank_issue_valid[b]),
            .issue_kind  (bank_issue_kind[b]),
            .issue_addr  (bank_issue_addr[b]),
            .issue_bytes (bank_issue_bytes[b]),
            .issue_ready (bank_issue_ready[b]),
            .read_valid  (bank_read_valid[b]),
            .read_data   (bank_read_data[b]),
            .zero_done   (bank_zero_done[b])
        );
    end

    // Install bus and partition resets, eastward with a tap at each port
    logic [4:0][46:0]   east;
    logic [4:0]         east_reset_n;
    logic [3:0]         port_reset_n;
    logic [3:0]         port_inst_valid;
    logic [3:0][1:0]    port_inst_op;
    logic [3:0][7:0]    port_inst_assoc;
    logic [3:0][1:0]    port_inst_index;
    logic [3:0][31:0]   port_inst_data;

    assign east[0] = {inst_port, inst_op, inst_assoc, inst_index, inst_data, inst_valid};
    assign east_reset_n[0] = core_reset_n;

    for (genvar p = 0; p < 4; p++) begin : g_east
        band_stage #(
            .WIDTH      (47),
            .STAGES     (HOP_STAGES),
            .VALID_BITS (1)
        ) u_inst_band (
            .clk         (core_clk),
            .rst_n       (core_reset_n),
            .scan_en     (scan_en),
            .data_in     (east[p]),
            .data_out    (east[p+1])
        );

        band_stage #(
            .WIDTH      (1),
            .STAGES     (HOP_STAGES),
            .VALID_BITS (0)
        ) u_reset_band (
            .clk         (core_clk),
            .rst_n       (core_reset_n),
            .scan_en     (scan_en),
            .data_in     (east_reset_n[p]),
            .data_out    (east_reset_n[p+1])
        );

        // Hold the partition out of reset in test mode, as the synchronizer does
        assign port_reset_n[p] = east_reset_n[p+1] | test_mode;

        assign port_inst_valid[p] = east[p+1][0] && east[p+1][46:45] == 2'(p);
        assign port_inst_op[p] = east[p+1][44:43];
        assign port_inst_assoc[p] = east[p+1][42:35];
        assign port_inst_index[p] = east[p+1][34:33];
        assign port_inst_data[p] = east[p+1][32:1];
    end

    // Statistics channels, count responses and credits of each port
    logic [3:0]        port_rsp_valid;
    logic [3:0][15:0]  port_rsp_data;
    logic [3:0]        port_stat_valid;
    logic [3:0]        port_stat_zero;
    logic [3:0][7:0]   port_stat_assoc;
    logic [3:0][15:0]  port_stat_bytes;
    logic [3:0]        port_stat_credit;

    for (genvar p = 0; p < 4; p++) begin : g_west
        band_stage #(
            .WIDTH      (43),
            .STAGES     ((p + 1) * HOP_STAGES),
            .VALID_BITS (2)
        ) u_event_band (
            .clk         (core_clk),
            .rst_n       (core_reset_n),
            .scan_en     (scan_en),
            .data_in     ({port_stat_zero[p], port_stat_assoc[p], port_stat_bytes[p], port_rsp_data[p], port_stat_valid[p], port_rsp_valid[p]}),
            .data_out    ({west_stat_zero[p], west_stat_assoc[p], west_stat_bytes[p], west_rsp_data[p], west_stat_valid[p], west_rsp_valid[p]})
        );

        band_stage #(
            .WIDTH      (1),
            .STAGES     ((p + 1) * HOP_STAGES),
            .VALID_BITS (1)
        ) u_credit_band (
            .clk         (core_clk),
            .rst_n       (core_reset_n),
            .scan_en     (scan_en),
            .data_in     (credit[p]),
            .data_out    (port_stat_credit[p])
        );
    end

    // Port 0
    auth_port u_port0 (
        .core_clk      (core_clk),
        .core_rst_n    (port_reset_n[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[11:0]),
        .scan_out      (scan_out[11:0]),
        .rx_valid      (rx0_valid),
        .rx_ready      (rx0_ready),
        .rx_data       (rx0_data),
        .rx_sop        (rx0_sop),
        .rx_eop        (rx0_eop),
        .rx_bytes      (rx0_bytes),
        .rx_assoc      (rx0_assoc),
        .mask_valid    (mask0_valid),
        .mask_ready    (mask0_ready),
        .mask_data     (mask0_data),
        .tx_valid      (tx0_valid),
        .tx_data       (tx0_data),
        .tx_sop        (tx0_sop),
        .tx_eop        (tx0_eop),
        .tx_bytes      (tx0_bytes),
        .verdict_valid (verdict0_valid),
        .verdict_pass  (verdict0_pass),
        .verdict_code  (verdict0_code),
        .verdict_assoc (verdict0_assoc),
        .verdict_flush (verdict0_flush),
        .inst_valid    (port_inst_valid[0]),
        .inst_op       (port_inst_op[0]),
        .inst_assoc    (port_inst_assoc[0]),
        .inst_index    (port_inst_index[0]),
        .inst_data     (port_inst_data[0]),
        .rsp_valid     (port_rsp_valid[0]),
        .rsp_data      (port_rsp_data[0]),
        .stat_valid    (port_stat_valid[0]),
        .stat_zero     (port_stat_zero[0]),
        .stat_assoc    (port_stat_assoc[0]),
        .stat_bytes    (port_stat_bytes[0]),
        .stat_credit   (port_stat_credit[0])
    );

    // Port 1
    auth_port u_port1 (
        .core_clk      (core_clk),
        .core_rst_n    (port_reset_n[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[23:12]),
        .scan_out      (scan_out[23:12]),
        .rx_valid      (rx1_valid),
        .rx_ready      (rx1_ready),
        .rx_data       (rx1_data),
        .rx_sop        (rx1_sop),
        .rx_eop        (rx1_eop),
        .rx_bytes      (rx1_bytes),
        .rx_assoc      (rx1_assoc),
        .mask_valid    (mask1_valid),
        .mask_ready    (mask1_ready),
        .mask_data     (mask1_data),
        .tx_valid      (tx1_valid),
        .tx_data       (tx1_data),
        .tx_sop        (tx1_sop),
        .tx_eop        (tx1_eop),
        .tx_bytes      (tx1_bytes),
        .verdict_valid (verdict1_valid),
        .verdict_pass  (verdict1_pass),
        .verdict_code  (verdict1_code),
        .verdict_assoc (verdict1_assoc),
        .verdict_flush (verdict1_flush),
        .inst_valid    (port_inst_valid[1]),
        .inst_op       (port_inst_op[1]),
        .inst_assoc    (port_inst_assoc[1]),
        .inst_index    (port_inst_index[1]),
        .inst_data     (port_inst_data[1]),
        .rsp_valid     (port_rsp_valid[1]),
        .rsp_data      (port_rsp_data[1]),
        .stat_valid    (port_stat_valid[1]),
        .stat_zero     (port_stat_zero[1]),
        .stat_assoc    (port_stat_assoc[1]),
        .stat_bytes    (port_stat_bytes[1]),
        .stat_credit   (port_stat_credit[1])
    );

    // Port 2
    auth_port u_port2 (
        .core_clk      (core_clk),
        .core_rst_n    (port_reset_n[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[35:24]),
        .scan_out      (scan_out[35:24]),
        .rx_valid      (rx2_valid),
        .rx_ready      (rx2_ready),
        .rx_data       (rx2_data),
        .rx_sop        (rx2_sop),
        .rx_eop        (rx2_eop),
        .rx_bytes      (rx2_bytes),
        .rx_assoc      (rx2_assoc),
        .mask_valid    (mask2_valid),
        .mask_ready    (mask2_ready),
        .mask_data     (mask2_data),
        .tx_valid      (tx2_valid),
        .tx_data       (tx2_data),
        .tx_sop        (tx2_sop),
        .tx_eop        (tx2_eop),
        .tx_bytes      (tx2_bytes),
        .verdict_valid (verdict2_valid),
        .verdict_pass  (verdict2_pass),
        .verdict_code  (verdict2_code),
        .verdict_assoc (verdict2_assoc),
        .verdict_flush (verdict2_flush),
        .inst_valid    (port_inst_valid[2]),
        .inst_op       (port_inst_op[2]),
        .inst_assoc    (port_inst_assoc[2]),
        .inst_index    (port_inst_index[2]),
        .inst_data     (port_inst_data[2]),
        .rsp_valid     (port_rsp_valid[2]),
        .rsp_data      (port_rsp_data[2]),
        .stat_valid    (port_stat_valid[2]),
        .stat_zero     (port_stat_zero[2]),
        .stat_assoc    (port_stat_assoc[2]),
        .stat_bytes    (port_stat_bytes[2]),
        .stat_credit   (port_stat_credit[2])
    );

    // Port 3
    auth_port u_port3 (
        .core_clk      (core_clk),
        .core_rst_n    (port_reset_n[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in[47:36]),
        .scan_out      (scan_out[47:36]),
        .rx_valid      (rx3_valid),
        .rx_ready      (rx3_ready),
        .rx_data       (rx3_data),
        .rx_sop        (rx3_sop),
        .rx_eop        (rx3_eop),
        .rx_bytes      (rx3_bytes),
        .rx_assoc      (rx3_assoc),
        .mask_valid    (mask3_valid),
        .mask_ready    (mask3_ready),
        .mask_data     (mask3_data),
        .tx_valid      (tx3_valid),
        .tx_data       (tx3_data),
        .tx_sop        (tx3_sop),
        .tx_eop        (tx3_eop),
        .tx_bytes      (tx3_bytes),
        .verdict_valid (verdict3_valid),
        .verdict_pass  (verdict3_pass),
        .verdict_code  (verdict3_code),
        .verdict_assoc (verdict3_assoc),
        .verdict_flush (verdict3_flush),
        .inst_valid    (port_inst_valid[3]),
        .inst_op       (port_inst_op[3]),
        .inst_assoc    (port_inst_assoc[3]),
        .inst_index    (port_inst_index[3]),
        .inst_data     (port_inst_data[3]),
        .rsp_valid     (port_rsp_valid[3]),
        .rsp_data      (port_rsp_data[3]),
        .stat_valid    (port_stat_valid[3]),
        .stat_zero     (port_stat_zero[3]),
        .stat_assoc    (port_stat_assoc[3]),
        .stat_bytes    (port_stat_bytes[3]),
        .stat_credit   (port_stat_credit[3])
    );

endmodule
