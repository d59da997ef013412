// STATUS flags unit testbench

`timescale 1ns/1ps

module ahb_status_tb;

    localparam logic [15:0] STATUS = 16'h0004;
    localparam logic [15:0] INSTALL = 16'h0020;
    localparam logic [1:0]  KIND_INSTALL = 2'd0;
    localparam int ACK_EDGES = 5;
    localparam int HOLD_CYCLES = 2;
    localparam int RESET_CYCLES = 12;
    localparam int SHOWN_ERRORS = 20;

    int    seed = 1;
    int    skew = 0;
    bit    all_skews = 1'b1;
    int    errors = 0;
    int    reads = 0;
    string case_name = "start";

    // Fabric clock, 2.0 ns
    logic clk = 1'b0;

    initial begin
        forever #1.0 clk = !clk;
    end

    // Design under test, with the bus and the crossing's outputs driven by the bench
    logic         rst_n = 1'b0;
    logic         rst_early_n = 1'b0;
    logic         ahb_sel = 1'b0;
    logic [15:0]  ahb_addr = '0;
    logic [1:0]   ahb_trans = 2'd0;
    logic         ahb_write = 1'b0;
    logic [2:0]   ahb_size = 3'd2;
    logic [31:0]  ahb_wdata = '0;
    logic         ahb_readyout;
    logic         ahb_resp;
    logic [31:0]  ahb_rdata;

    logic         xfer_start;
    logic         xfer_abort;
    logic [1:0]   xfer_kind;
    logic [1:0]   xfer_port;
    logic [7:0]   xfer_index;
    logic [127:0] xfer_key;
    logic         xfer_idle;
    logic         xfer_done;
    logic         core_in_reset = 1'b0;
    logic         install_running = 1'b0;

    ahb_slave u_ahb_slave (
        .clk             (clk),
        .rst_n           (rst_n),
        .rst_early_n     (rst_early_n),
        .scan_en         (1'b0),
        .ahb_sel         (ahb_sel),
        .ahb_addr        (ahb_addr),
        .ahb_trans       (ahb_trans),
        .ahb_write       (ahb_write),
        .ahb_size        (ahb_size),
        .ahb_wdata       (ahb_wdata),
        .ahb_ready       (ahb_readyout),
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
        .xfer_response   (128'd0),
        .core_in_reset   (core_in_reset),
        .install_running (install_running)
    );

    task automatic fail(input string kind, input string text);
        errors++;
        if (errors <= SHOWN_ERRORS) begin
            $display("ahb_status_tb: ERROR %s: %s, %s, at %0t", kind, text, case_name, $realtime);
        end
    endtask

    // Plan of the core side, in fabric cycles. Cycle n starts at the nth rising edge, and a
    // synchronized input planned for cycle n changes at that edge, as a sync_2ff output does.
    int cycle = 0;
    int busy_end = -1;
    int reset_start = -1;
    int reset_end = -1;
    bit reset_log [int];

    // Crossing model: the handshake's request register, and an acknowledge that follows the
    // request through the synchronizers and the core side by ACK_EDGES edges. The engine's
    // busy flag is seen one edge before the acknowledge, and falls when the plan says.
    logic                 request = 1'b0;
    logic [ACK_EDGES-1:0] request_seen = '0;
    logic                 acknowledge_sync = 1'b0;
    logic [9:0]           install_written;
    logic                 reset_next;

    assign xfer_idle = !request && !acknowledge_sync;
    assign xfer_done = request && acknowledge_sync;

    always @(posedge clk) begin
        cycle++;

        if (!rst_n) begin
            request <= 1'b0;
        end else if (xfer_abort) begin
            request <= 1'b0;
        end else if (xfer_start && xfer_idle) begin
            request <= 1'b1;
            if (xfer_kind != KIND_INSTALL || {xfer_port, xfer_index} != install_written) begin
                fail("crossing", $sformatf("request of kind %0d for %h, expected an install of %h",
                                           xfer_kind, {xfer_port, xfer_index}, install_written));
            end
        end else if (xfer_done) begin
            request <= 1'b0;
        end

        request_seen <= {request_seen[ACK_EDGES-2:0], request};
        acknowledge_sync <= request_seen[ACK_EDGES-1];

        if (cycle == busy_end) begin
            install_running <= 1'b0;
        end else if (request_seen[ACK_EDGES-2] && !request_seen[ACK_EDGES-1]) begin
            install_running <= 1'b1;
        end

        reset_next = reset_start >= 0 && cycle >= reset_start && cycle < reset_end;
        core_in_reset <= reset_next;
        reset_log[cycle] = reset_next;
    end

    // Expected STATUS. Bit 0 follows the synchronized core reset. Bit 1 is set from the
    // INSTALL write's response to the busy fall, may stay set HOLD_CYCLES cycles longer, and
    // is clear after that. Bit 2 is set from the cycle after bit 0 rises on an install that
    // the core reset ended, until the next INSTALL write is taken.
    int open_from = -1;
    int error_from = -1;
    bit hold_closed = 1'b0;

    function automatic string offset_text(input int offset);
        return offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
    endfunction

    task automatic check_status(input int read_cycle, input logic resp, input logic [31:0] data);
        logic  bit0;
        logic  bit2;
        bit    in_hold;
        string where;

        reads++;
        where = busy_end >= 0 ? $sformatf("cycle %0d (busy fall %s)", read_cycle, offset_text(read_cycle - busy_end))
                              : $sformatf("cycle %0d", read_cycle);
        if (resp !== 1'b0) begin
            fail("bus", $sformatf("STATUS read in %s answered ERROR", where));
            return;
        end
        if (data[31:3] !== 29'd0) begin
            fail("upper", $sformatf("STATUS read in %s gave %h", where, data));
        end

        bit0 = reset_log.exists(read_cycle) ? reset_log[read_cycle] : 1'b0;
        if (data[0] !== bit0) begin
            fail("bit0", $sformatf("STATUS in %s reads %03b, bit 0 expected %0d", where, data[2:0], bit0));
        end

        in_hold = busy_end >= 0 && read_cycle >= busy_end && read_cycle < busy_end + HOLD_CYCLES;
        if (open_from >= 0 && read_cycle >= open_from && (busy_end < 0 || read_cycle < busy_end)) begin
            if (data[1] !== 1'b1) begin
                fail("bit1", $sformatf("STATUS in %s reads %03b, bit 1 expected set while the install runs", where, data[2:0]));
            end
        end else if (in_hold) begin
            if (data[1] === 1'b0) begin
                hold_closed = 1'b1;
            end else if (hold_closed) begin
                fail("bit1", $sformatf("STATUS in %s reads %03b, bit 1 set again after it cleared", where, data[2:0]));
            end
        end else if (data[1] !== 1'b0) begin
            fail("bit1", $sformatf("STATUS in %s reads %03b, bit 1 expected clear", where, data[2:0]));
        end

        bit2 = error_from >= 0 && read_cycle >= error_from;
        if (data[2] !== bit2) begin
            fail("bit2", $sformatf("STATUS in %s reads %03b, bit 2 expected %0d", where, data[2:0], bit2));
        end
    endtask

    // Bus master: every task starts and ends at a falling edge with the bus idle
    task automatic bus_idle();
        ahb_sel = 1'b0;
        ahb_trans = 2'd0;
        ahb_addr = 16'hdead;
    endtask

    task automatic address_phase(input logic write, input logic [15:0] addr);
        ahb_sel = 1'b1;
        ahb_trans = 2'd2;
        ahb_write = write;
        ahb_size = 3'd2;
        ahb_addr = addr;
    endtask

    // Read STATUS in every cycle up to last_cycle, back to back, and print the flags of
    // the cycles from trace_from on, numbered from origin
    task automatic stream_status(input int last_cycle, input int trace_from, input int origin, input string origin_name);
        int    pending;
        string trace;

        pending = -1;
        trace = "";
        forever begin
            if (pending >= 0) begin
                if (ahb_readyout !== 1'b1) begin
                    fail("bus", $sformatf("STATUS read in cycle %0d held a wait state", pending));
                end
                check_status(pending, ahb_resp, ahb_rdata);
                if (pending >= trace_from) begin
                    trace = {trace, $sformatf(" %s:%03b", offset_text(pending - origin), ahb_rdata[2:0])};
                end
            end
            if (cycle > last_cycle) begin
                break;
            end
            address_phase(1'b0, STATUS);
            pending = cycle;
            @(negedge clk);
        end
        bus_idle();
        if (trace != "") begin
            $display("ahb_status_tb: %s, STATUS by cycle from %s:%s", case_name, origin_name, trace);
        end
    endtask

    // Write INSTALL and return the response; the data is held through the whole data phase
    task automatic write_install(input logic [9:0] value, output logic resp);
        int waits;

        address_phase(1'b1, INSTALL);
        @(negedge clk);
        bus_idle();
        ahb_wdata = {22'd0, value};
        waits = 0;
        while (ahb_readyout !== 1'b1 && waits < 200) begin
            @(negedge clk);
            waits++;
        end
        if (waits >= 200) begin
            fail("bus", "INSTALL write hung");
        end
        resp = ahb_resp;
        ahb_wdata = 32'hxxxx_xxxx;
    endtask

    // Reset the slave and release the early stage a cycle first, as reset_sync does
    task automatic fabric_reset();
        @(negedge clk);
        rst_n = 1'b0;
        rst_early_n = 1'b0;
        bus_idle();
        repeat (8) @(negedge clk);
        rst_early_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
    endtask

    // Start an install, let it run, and end it normally or with a core reset whose
    // synchronized bit rises end_skew cycles after the busy fall
    task automatic install(input string name, input bit by_reset, input int end_skew);
        logic       resp;
        logic [9:0] value;
        int         run_cycles;

        case_name = name;
        $display("ahb_status_tb: %s", name);

        value = 10'($urandom);
        install_written = value;
        write_install(value, resp);
        if (resp !== 1'b0) begin
            fail("bus", "INSTALL write answered ERROR");
            return;
        end
        if (install_running !== 1'b1) begin
            fail("crossing", "engine busy not seen by the end of the handover");
        end

        // The write was taken, so bit 2 is clear from here on
        error_from = -1;
        open_from = cycle;
        hold_closed = 1'b0;
        run_cycles = $urandom_range(8, 16);
        busy_end = cycle + run_cycles;
        if (by_reset) begin
            reset_start = busy_end + end_skew;
            reset_end = reset_start + RESET_CYCLES;
            if (end_skew <= 1) begin
                error_from = reset_start + 1;
            end
        end
        stream_status(busy_end + 6, busy_end - 3, busy_end, "the busy fall");

        // A write while the core is in reset is refused and leaves the flags
        if (by_reset) begin
            case_name = {name, ", refused INSTALL write"};
            write_install(~value, resp);
            if (resp !== 1'b1) begin
                fail("bus", "INSTALL write in a core reset answered OKAY");
            end
            stream_status(reset_end + 4, reset_end - 2, reset_end, "the reset's end");
        end
    endtask

    // A core reset while no install runs must leave bit 2 clear
    task automatic idle_reset();
        case_name = "core reset with no install";
        $display("ahb_status_tb: %s", case_name);
        reset_start = cycle + 4;
        reset_end = reset_start + RESET_CYCLES;
        stream_status(reset_end + 4, reset_start - 2, reset_start, "the reset");
    endtask

    initial begin
        int    skews [$];
        string skew_list;

        void'($value$plusargs("seed=%d", seed));
        if ($value$plusargs("skew=%d", skew)) begin
            all_skews = 1'b0;
        end
        void'($urandom(seed));
        $timeformat(-9, 3, " ns", 0);
        if (all_skews) begin
            for (int s = -1; s <= 2; s++) begin
                skews.push_back(s);
            end
        end else begin
            skews.push_back(skew);
        end
        skew_list = "";
        foreach (skews[i]) begin
            skew_list = {skew_list, $sformatf(" %0d", skews[i])};
        end
        $display("ahb_status_tb: seed %0d, reset skews%s", seed, skew_list);

        fabric_reset();
        case_name = "after reset";
        stream_status(cycle + 4, cycle + 5, 0, "");

        install("install that ends normally", 1'b0, 0);
        idle_reset();

        foreach (skews[i]) begin
            install($sformatf("install with a core reset at skew %0d to its busy fall", skews[i]), 1'b1, skews[i]);
            install($sformatf("next install after skew %0d", skews[i]), 1'b0, 0);
        end

        $display("ahb_status_tb: %0d STATUS reads checked", reads);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #20us;
        $display("ahb_status_tb: ERROR watchdog");
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
