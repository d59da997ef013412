// AHB-Lite register slave

module ahb_slave (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rst_early_n,
    input  logic         scan_en,

    input  logic         ahb_sel,
    input  logic [15:0]  ahb_addr,
    input  logic [1:0]   ahb_trans,
    input  logic         ahb_write,
    input  logic [2:0]   ahb_size,
    input  logic [31:0]  ahb_wdata,
    input  logic         ahb_ready,
    output logic         ahb_readyout,
    output logic         ahb_resp,
    output logic [31:0]  ahb_rdata,

    output logic         xfer_start,
    output logic         xfer_abort,
    output logic [1:0]   xfer_kind,
    output logic [1:0]   xfer_port,
    output logic [7:0]   xfer_index,
    output logic [127:0] xfer_key,
    input  logic         xfer_idle,
    input  logic         xfer_done,
    input  logic [127:0] xfer_response,
    input  logic         core_in_reset,
    input  logic         install_running
);

    localparam logic [31:0] ID_VALUE = 32'h4752_4542;

    localparam logic [1:0] KIND_INSTALL = 2'd0;
    localparam logic [1:0] KIND_COUNTS  = 2'd1;
    localparam logic [1:0] KIND_STATS   = 2'd2;

    typedef enum logic [1:0] {
        IDLE,
        ERROR_FIRST,
        ERROR_LAST,
        CORE
    } state_t;

    state_t       state;
    logic         started;
    logic [1:0]   install_hold;
    logic [1:0]   access_kind;
    logic [1:0]   access_port;
    logic [7:0]   access_index;
    logic         key_write;
    logic [1:0]   key_select;
    logic [1:0]   key_held_valid;
    logic [1:0]   key_held_select [2];
    logic [31:0]  key_held_data [2];
    logic [31:0]  key [4];
    logic [9:0]   install_value;
    logic         install_flag;
    logic         install_error;
    logic [1:0]   install_running_last;
    logic [31:0]  counts_snapshot;
    logic [95:0]  stats_snapshot;

    // Decode the address phase
    logic        address_phase;
    logic        transfer;
    logic        aligned;
    logic        hit_id;
    logic        hit_status;
    logic        hit_key;
    logic        hit_install;
    logic        hit_counts;
    logic        hit_stats;
    logic        hit_any;
    logic        writable;
    logic        core_access;
    logic        install_busy;
    logic        access_error;
    logic [31:0] status_value;
    logic [31:0] key_value;
    logic [31:0] read_value;

    assign address_phase = state == IDLE || state == ERROR_LAST;
    assign transfer = address_phase && ahb_sel && ahb_ready && ahb_trans[1];
    assign aligned = ahb_size == 3'd2 && ahb_addr[1:0] == 2'b00;

    assign hit_id = ahb_addr == 16'h0000;
    assign hit_status = ahb_addr == 16'h0004;
    assign hit_key = ahb_addr[15:4] == 12'h001;
    assign hit_install = ahb_addr == 16'h0020;
    assign hit_counts = ahb_addr[15:13] == 3'b001;
    assign hit_stats = ahb_addr[15:14] == 2'b01;
    assign hit_any = hit_id || hit_status || hit_key || hit_install || hit_counts || hit_stats;
    assign writable = hit_key || hit_install;

    assign core_access = (hit_install && ahb_write)
                      || (hit_counts && !ahb_write && ahb_addr[2] == 1'b0)
                      || (hit_stats && !ahb_write && ahb_addr[3:2] == 2'b00);

    // Hold busy two more cycles, because the busy and reset synchronizers may resolve a cycle apart
    assign install_busy = install_flag || install_running || |install_running_last;

    assign access_error = !aligned
                       || !hit_any
                       || (ahb_write && !writable)
                       || (core_access && core_in_reset)
                       || (hit_install && ahb_write && install_busy);

    assign status_value = {29'd0, install_error, install_busy, core_in_reset};

    // Forward a key write that has not reached its register, the youngest first
    always_comb begin
        key_value = key[ahb_addr[3:2]];
        if (key_held_valid[1] && key_held_select[1] == ahb_addr[3:2]) begin
            key_value = key_held_data[1];
        end
        if (key_held_valid[0] && key_held_select[0] == ahb_addr[3:2]) begin
            key_value = key_held_data[0];
        end
        if (key_write && key_select == ahb_addr[3:2]) begin
            key_value = ahb_wdata;
        end
    end

    always_comb begin
        read_value = 32'd0;
        if (hit_id) begin
            read_value = ID_VALUE;
        end else if (hit_status) begin
            read_value = status_value;
        end else if (hit_key) begin
            read_value = key_value;
        end else if (hit_install) begin
            read_value = {22'd0, install_value};
        end else if (hit_counts) begin
            read_value = counts_snapshot;
        end else if (hit_stats) begin
            case (ahb_addr[3:2])
                2'd1: read_value = stats_snapshot[95:64];
                2'd2: read_value = stats_snapshot[31:0];
                default: read_value = stats_snapshot[63:32];
            endcase
        end
    end

    // Hand a core-side access to the crossing. An install's request waits two cycles after its
    // write data is sampled: a fabric reset that the master saw before the data phase reaches this
    // slave through the synchronizer within those cycles, so the data of an abandoned write never
    // starts an install. The first retimed reset stage gates the request too, because that stage
    // may take the assertion one edge late, and the second stage is then too late for the request.
    assign xfer_start = state == CORE && !started && !core_in_reset && install_hold == 2'd0 && rst_early_n;
    assign xfer_abort = state == CORE && core_in_reset;
    assign xfer_kind = access_kind;
    assign xfer_port = access_port;
    assign xfer_index = access_index;
    assign xfer_key = {key[0], key[1], key[2], key[3]};

    // Bus state and registered response
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            started <= 1'b0;
            install_hold <= 2'd0;
            ahb_readyout <= 1'b1;
            ahb_resp <= 1'b0;
            ahb_rdata <= 32'd0;
        end else begin
            case (state)
                IDLE, ERROR_LAST: begin
                    ahb_readyout <= 1'b1;
                    ahb_resp <= 1'b0;
                    state <= IDLE;
                    if (transfer && access_error) begin
                        state <= ERROR_FIRST;
                        ahb_readyout <= 1'b0;
                        ahb_resp <= 1'b1;
                    end else if (transfer && core_access) begin
                        state <= CORE;
                        started <= 1'b0;
                        install_hold <= hit_install ? 2'd2 : 2'd0;
                        ahb_readyout <= 1'b0;
                    end else if (transfer && !ahb_write) begin
                        ahb_rdata <= read_value;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_LAST;
                    ahb_readyout <= 1'b1;
                end
                CORE: begin
                    if (install_hold != 2'd0) begin
                        install_hold <= install_hold - 2'd1;
                    end
                    if (core_in_reset) begin
                        state <= ERROR_FIRST;
                        ahb_resp <= 1'b1;
                    end else if (xfer_start && xfer_idle) begin
                        started <= 1'b1;
                    end else if (started && xfer_done) begin
                        state <= IDLE;
                        ahb_readyout <= 1'b1;
                        if (access_kind == KIND_COUNTS) begin
                            ahb_rdata <= xfer_response[63:32];
                        end else if (access_kind == KIND_STATS) begin
                            ahb_rdata <= xfer_response[95:64];
                        end
                    end
                end
            endcase
        end
    end

    // Latch the access, taking an install's port and index at the end of its first data cycle
    always_ff @(posedge clk) begin
        if (transfer && core_access) begin
            access_kind <= hit_install ? KIND_INSTALL : (hit_counts ? KIND_COUNTS : KIND_STATS);
            access_port <= hit_counts ? ahb_addr[12:11] : ahb_addr[13:12];
            access_index <= hit_counts ? ahb_addr[10:3] : ahb_addr[11:4];
        end else if (state == CORE && install_hold == 2'd2) begin
            access_port <= ahb_wdata[9:8];
            access_index <= ahb_wdata[7:0];
        end
    end

    // Key writes, held two cycles after their data phase before they reach the register. A
    // fabric reset that the master saw before the end of the data phase reaches this slave within
    // those cycles and drops the write, so an abandoned write's data is never stored. The store
    // is gated by the first retimed reset stage as well, for the case where it takes the
    // assertion one edge late.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            key_write <= 1'b0;
            key_held_valid <= 2'b00;
        end else begin
            key_write <= transfer && !access_error && ahb_write && hit_key;
            key_held_valid <= {key_held_valid[0], key_write};
        end
    end

    always_ff @(posedge clk) begin
        if (transfer) begin
            key_select <= ahb_addr[3:2];
        end
    end

    always_ff @(posedge clk) begin
        if (key_write) begin
            key_held_select[0] <= key_select;
            key_held_data[0] <= ahb_wdata;
        end
        if (key_held_valid[0]) begin
            key_held_select[1] <= key_held_select[0];
            key_held_data[1] <= key_held_data[0];
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_key
        logic        key_clk;

        clock_gate u_key_gate (
            .clk         (clk),
            .enable      (rst_n && rst_early_n && key_held_valid[1] && key_held_select[1] == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (key_clk)
        );

        logic [31:0] key_stored;

        always_ff @(posedge key_clk) begin
            key_stored <= key_held_data[1];
        end

        assign key[k] = key_stored;
    end

    // Install register and status flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            install_value <= 10'd0;
        end else if (xfer_start && xfer_idle && access_kind == KIND_INSTALL) begin
            install_value <= {access_port, access_index};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            install_flag <= 1'b0;
        end else if (transfer && core_access && !access_error && hit_install) begin
            install_flag <= 1'b1;
        end else if (xfer_idle && !(state == CORE && access_kind == KIND_INSTALL)) begin
            install_flag <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            install_error <= 1'b0;
        end else if (core_in_reset && install_busy) begin
            install_error <= 1'b1;
        end else if (transfer && core_access && !access_error && hit_install) begin
            install_error <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            install_running_last <= 2'b00;
        end else begin
            install_running_last <= {install_running_last[0], install_running};
        end
    end

    // Snapshots of the last word-0 read of each region, less the word already returned
    logic counts_load;
    logic stats_load;
    logic counts_clk;
    logic stats_clk;

    assign counts_load = state == CORE && started && xfer_done && !core_in_reset && access_kind == KIND_COUNTS;
    assign stats_load = state == CORE && started && xfer_done && !core_in_reset && access_kind == KIND_STATS;

    // The gates open in reset too, so that the synchronous reset reaches the snapshots
    clock_gate u_counts_gate (
        .clk         (clk),
        .enable      (counts_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (counts_clk)
    );

    clock_gate u_stats_gate (
        .clk         (clk),
        .enable      (stats_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (stats_clk)
    );

    always_ff @(posedge counts_clk) begin
        if (!rst_n) begin
            counts_snapshot <= 32'd0;
        end else begin
            counts_snapshot <= xfer_response[31:0];
        end
    end

    always_ff @(posedge stats_clk) begin
        if (!rst_n) begin
            stats_snapshot <= 96'd0;
        end else begin
            stats_snapshot <= {xfer_response[127:96], xfer_response[63:0]};
        end
    end

endmodule
