// AHB-Lite slave and crossing unit testbench

`timescale 1ns/1ps

module top_ahb_tb;

    localparam logic [1:0] KIND_INSTALL = 2'd0;
    localparam logic [1:0] KIND_COUNTS  = 2'd1;
    localparam logic [1:0] KIND_STATS   = 2'd2;

    // Clocks and raw resets
    real  core_period_ns = 0.888;
    real  fabric_period_ns = 2.0;
    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;
    logic test_mode = 1'b0;
    int   errors = 0;
    int   seed = 1;
    string test = "registers";

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever #(core_period_ns / 2.0) core_clk = !core_clk;
    end

    initial begin
        #0.37;
        forever #(fabric_period_ns / 2.0) fabric_clk = !fabric_clk;
    end

    // Design under test: reset synchronizers, slave and crossing
    logic core_reset_n;
    logic fabric_reset_n;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_fabric_reset_sync (
        .clk       (fabric_clk),
        .rst_in_n  (fabric_rst_n),
        .test_mode (test_mode),
        .rst_out_n (fabric_reset_n)
    );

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
    logic [127:0] xfer_response;
    logic         fabric_core_in_reset;
    logic         fabric_install_busy;

    ahb_slave u_ahb_slave (
        .clk             (fabric_clk),
        .rst_n           (fabric_reset_n),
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
        .xfer_response   (xfer_response),
        .core_in_reset   (fabric_core_in_reset),
        .install_running (fabric_install_busy)
    );

    logic         command_valid;
    logic [139:0] command;
    logic         command_ready;
    logic         response_valid = 1'b0;
    logic [127:0] response = '0;
    logic         model_busy = 1'b0;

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
        .scan_en              (1'b0),
        .core_ready           (command_ready),
        .core_command_valid   (command_valid),
        .core_command         (command),
        .core_response_valid  (response_valid),
        .core_response        (response),
        .core_status          (model_busy)
    );

    task automatic fail(input string text);
        $display("top_ahb_tb: ERROR at %0t: %s", $time, text);
        errors++;
    endtask

    // Entry contents; the serial number shows which core read made a snapshot
    function automatic logic [63:0] counts_entry(input logic [1:0] port, input logic [7:0] index, input logic [7:0] serial);
        return {8'hc7, 6'd0, port, index, serial, 8'h5e, index, serial, ~index};
    endfunction

    function automatic logic [127:0] stats_entry(input logic [1:0] port, input logic [7:0] index, input logic [7:0] serial);
        return {8'h57, 6'd0, port, index, serial, 8'h91, index, serial, ~index,
                8'h0c, serial, index, 6'd0, port, 8'h3a, ~serial, index, serial};
    endfunction

    // Core-side model: installs answer at once and stay busy, reads answer after a random delay
    int           model_delay;
    int           model_busy_cycles;
    logic         model_pending;
    logic [139:0] model_command;
    logic [7:0]   model_serial;
    int           model_commands;
    logic [127:0] last_install_key;
    logic [9:0]   last_install_target;
    logic [9:0]   install_targets [$];
    int           max_read_delay = 40;

    logic [1:0] model_kind;
    assign model_kind = command[139:138];
    assign command_ready = !(model_kind == KIND_INSTALL && model_busy);

    always @(posedge core_clk) begin
        response_valid <= 1'b0;
        if (!core_reset_n) begin
            model_pending = 1'b0;
            model_busy <= 1'b0;
            model_busy_cycles = 0;
        end else begin
            if (model_busy_cycles > 0) begin
                model_busy_cycles--;
                if (model_busy_cycles == 0) begin
                    model_busy <= 1'b0;
                end
            end
            if (command_valid) begin
                if (model_pending) begin
                    fail("command accepted while one is still running");
                end
                model_pending = 1'b1;
                model_command = command;
                model_serial = model_serial + 8'd1;
                model_commands++;
                model_delay = $urandom_range(0, max_read_delay);
                if (model_kind == KIND_INSTALL) begin
                    model_delay = 0;
                    model_busy <= 1'b1;
                    model_busy_cycles = $urandom_range(20, 300);
                    last_install_key = command[127:0];
                    last_install_target = command[137:128];
                    install_targets.push_back(command[137:128]);
                end
            end else if (model_pending) begin
                if (model_delay == 0) begin
                    model_pending = 1'b0;
                    response_valid <= 1'b1;
                    case (model_command[139:138])
                        KIND_COUNTS: response <= {64'd0, counts_entry(model_command[137:136], model_command[135:128], model_serial)};
                        KIND_STATS: response <= stats_entry(model_command[137:136], model_command[135:128], model_serial);
                        default: response <= '0;
                    endcase
                end else begin
                    model_delay--;
                end
            end
        end
    end

    // Accesses that overlap a fabric reset may end OKAY with no transfer taken
    logic lenient = 1'b0;

    // One AHB-Lite transfer; inputs change and outputs are read at the falling edge
    task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                          output logic resp, output logic [31:0] rdata);
        int cycles;
        @(negedge fabric_clk);
        ahb_sel = 1'b1;
        ahb_trans = 2'd2;
        ahb_addr = addr;
        ahb_write = write;
        ahb_size = size;
        ahb_wdata = 32'hxxxx_xxxx;
        while (!ahb_readyout) begin
            @(negedge fabric_clk);
        end
        @(negedge fabric_clk);
        ahb_sel = 1'b0;
        ahb_trans = 2'd0;
        ahb_addr = 16'hdead;
        ahb_wdata = wdata;
        cycles = 0;
        while (!ahb_readyout && cycles < 4000) begin
            if (ahb_resp) begin
                @(negedge fabric_clk);
                // A fabric reset may cut the response short
                if ((!ahb_readyout || !ahb_resp) && !lenient) begin
                    fail("ERROR response not in its two-cycle form");
                end
                break;
            end
            @(negedge fabric_clk);
            cycles++;
        end
        if (cycles >= 4000) begin
            fail($sformatf("access to %h hung", addr));
        end
        resp = ahb_resp;
        rdata = ahb_rdata;
        if (!write && !resp && $isunknown(rdata)) begin
            fail($sformatf("read of %h returned unknown bits", addr));
        end
    endtask

    // Four-state check: the bus handshake outputs are never unknown once the slave is out of reset
    always @(negedge fabric_clk) begin
        if (fabric_reset_n === 1'b1 && $isunknown({ahb_readyout, ahb_resp})) begin
            fail("ahb_readyout or ahb_resp unknown");
        end
    end

    task automatic read_expect(input logic [15:0] addr, input logic expect_resp, input logic [31:0] expect_data);
        logic        resp;
        logic [31:0] rdata;
        access(1'b0, addr, '0, 3'd2, resp, rdata);
        if (resp != expect_resp) begin
            fail($sformatf("read of %h answered %s", addr, resp ? "ERROR" : "OKAY"));
        end else if (!resp && rdata !== expect_data) begin
            fail($sformatf("read of %h gave %h, expected %h", addr, rdata, expect_data));
        end
    endtask

    task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic expect_resp);
        logic        resp;
        logic [31:0] rdata;
        access(1'b1, addr, data, 3'd2, resp, rdata);
        if (resp != expect_resp) begin
            fail($sformatf("write of %h answered %s", addr, resp ? "ERROR" : "OKAY"));
        end
    endtask

    task automatic read_status(output logic [31:0] status);
        logic resp;
        access(1'b0, 16'h0004, '0, 3'd2, resp, status);
        if (resp) begin
            fail("STATUS read answered ERROR");
        end
    endtask

    // Word-0 reads back to back, each address phase in the data phase of the one before
    task automatic pipelined_counts(input int count);
        logic [1:0]  ports [$];
        logic [7:0]  indexes [$];
        int          next;
        int          in_data;
        int          done;
        int          cycles;
        logic [63:0] entry;
        for (int i = 0; i < count; i++) begin
            ports.push_back(2'($urandom));
            indexes.push_back(8'($urandom));
        end
        next = 0;
        in_data = -1;
        done = 0;
        cycles = 0;
        @(negedge fabric_clk);
        while (done < count && cycles < 20000) begin
            if (ahb_readyout) begin
                if (in_data >= 0) begin
                    entry = counts_entry(ports[in_data], indexes[in_data], ahb_rdata[7:0]);
                    if (ahb_resp || ahb_rdata != entry[63:32]) begin
                        fail($sformatf("back-to-back COUNTS read %0d gave %h, expected %h", in_data, ahb_rdata, entry[63:32]));
                    end
                    done++;
                end
                in_data = next < count ? next : -1;
                if (next < count) begin
                    ahb_sel = 1'b1;
                    ahb_trans = 2'd2;
                    ahb_write = 1'b0;
                    ahb_size = 3'd2;
                    ahb_addr = counts_address(ports[next], indexes[next], 1'b0);
                    next++;
                end else begin
                    ahb_sel = 1'b0;
                    ahb_trans = 2'd0;
                end
            end
            @(negedge fabric_clk);
            cycles++;
        end
        ahb_sel = 1'b0;
        ahb_trans = 2'd0;
        if (done < count) begin
            fail("back-to-back reads hung");
        end
    endtask

    function automatic logic [15:0] counts_address(input logic [1:0] port, input logic [7:0] index, input logic word);
        return 16'h2000 + 16'(8 * (256 * port + index)) + 16'(4 * word);
    endfunction

    function automatic logic [15:0] stats_address(input logic [1:0] port, input logic [7:0] index, input logic [1:0] word);
        return 16'h4000 + 16'(16 * (256 * port + index)) + 16'(4 * word);
    endfunction

    // Read one whole COUNTS entry and check that its words come from one snapshot
    task automatic check_counts(input logic [1:0] port, input logic [7:0] index, output logic resp);
        logic [31:0] word0;
        logic [31:0] word1;
        logic [63:0] entry;
        logic        resp1;
        access(1'b0, counts_address(port, index, 1'b0), '0, 3'd2, resp, word0);
        if (resp) begin
            return;
        end
        access(1'b0, counts_address(2'($urandom), 8'($urandom), 1'b1), '0, 3'd2, resp1, word1);
        entry = counts_entry(port, index, word0[7:0]);
        if (!lenient && (resp1 || {word0, word1} != entry)) begin
            fail($sformatf("COUNTS of %0d/%0d read %h %h, expected %h", port, index, word0, word1, entry));
        end
    endtask

    task automatic check_stats(input logic [1:0] port, input logic [7:0] index, output logic resp);
        logic [31:0]  words [4];
        logic [127:0] entry;
        logic         resp_other;
        access(1'b0, stats_address(port, index, 2'd0), '0, 3'd2, resp, words[0]);
        if (resp) begin
            return;
        end
        for (int w = 1; w < 4; w++) begin
            access(1'b0, stats_address(2'($urandom), 8'($urandom), 2'(w)), '0, 3'd2, resp_other, words[w]);
            if (resp_other && !lenient) begin
                fail("STATS word answered ERROR");
            end
        end
        entry = stats_entry(port, index, words[0][15:8]);
        if (!lenient && {words[1], words[0], words[3], words[2]} != entry) begin
            fail($sformatf("STATS of %0d/%0d read %h %h %h %h, expected %h", port, index, words[0], words[1], words[2], words[3], entry));
        end
    endtask

    // Wait until the synchronized core-reset status and install busy have cleared
    task automatic wait_quiet();
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            read_status(status);
            polls++;
        end while (status[1:0] != 2'b00 && polls < 1000);
        if (polls >= 1000) begin
            fail("STATUS never cleared");
        end
    endtask

    task automatic core_reset(input int cycles);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic fabric_reset(input int cycles);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (cycles) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
    endtask

    // Register file, errors, snapshots and installs
    task automatic test_registers();
        logic [31:0] status;
        logic        resp;
        logic [31:0] rdata;
        logic [31:0] key_words [4];

        read_expect(16'h0000, 1'b0, 32'h4752_4542);
        read_expect(16'h0004, 1'b0, 32'h0000_0000);
        read_expect(16'h0020, 1'b0, 32'h0000_0000);
        $display("top_ahb_tb: ID, STATUS and INSTALL read after reset");

        // Key registers, then a write and a read of one key back to back
        for (int k = 0; k < 4; k++) begin
            key_words[k] = $urandom;
            write_expect(16'h0010 + 16'(4 * k), key_words[k], 1'b0);
        end
        for (int k = 0; k < 4; k++) begin
            read_expect(16'h0010 + 16'(4 * k), 1'b0, key_words[k]);
        end
        for (int k = 0; k < 4; k++) begin
            key_words[k] = $urandom;
            @(negedge fabric_clk);
            ahb_sel = 1'b1;
            ahb_trans = 2'd2;
            ahb_addr = 16'h0010 + 16'(4 * k);
            ahb_write = 1'b1;
            @(negedge fabric_clk);
            ahb_wdata = key_words[k];
            ahb_write = 1'b0;
            @(negedge fabric_clk);
            ahb_sel = 1'b0;
            ahb_trans = 2'd0;
            if (!ahb_readyout || ahb_resp || ahb_rdata != key_words[k]) begin
                fail($sformatf("KEY%0d read right after its write gave %h, expected %h", k, ahb_rdata, key_words[k]));
            end
        end
        $display("top_ahb_tb: key registers written and read, also back to back");

        // Accesses that must get ERROR
        access(1'b0, 16'h0000, '0, 3'd1, resp, rdata);
        if (!resp) fail("halfword read not refused");
        access(1'b0, 16'h0002, '0, 3'd2, resp, rdata);
        if (!resp) fail("misaligned read not refused");
        read_expect(16'h0008, 1'b1, '0);
        read_expect(16'h0024, 1'b1, '0);
        read_expect(16'h1ffc, 1'b1, '0);
        read_expect(16'h8000, 1'b1, '0);
        read_expect(16'hfffc, 1'b1, '0);
        write_expect(16'h0000, 32'h1, 1'b1);
        write_expect(16'h0004, 32'h1, 1'b1);
        write_expect(counts_address(2'd1, 8'd7, 1'b0), 32'h1, 1'b1);
        write_expect(stats_address(2'd2, 8'd9, 2'd3), 32'h1, 1'b1);
        access(1'b1, 16'h0020, 32'h155, 3'd0, resp, rdata);
        if (!resp) fail("byte write of INSTALL not refused");
        read_expect(16'h0000, 1'b0, 32'h4752_4542);
        $display("top_ahb_tb: size, alignment, unlisted and read-only errors checked");

        // Count and statistics entries through the crossing
        for (int i = 0; i < 40; i++) begin
            check_counts(2'($urandom), 8'($urandom), resp);
            if (resp) fail("COUNTS word 0 answered ERROR");
            check_stats(2'($urandom), 8'($urandom), resp);
            if (resp) fail("STATS word 0 answered ERROR");
        end
        $display("top_ahb_tb: %0d COUNTS and STATS entries read through the crossing", 40);
        max_read_delay = 3;
        pipelined_counts(200);
        max_read_delay = 40;
        $display("top_ahb_tb: 200 back-to-back COUNTS word-0 reads");

        // Installs: handover, busy, refusal while busy
        for (int i = 0; i < 6; i++) begin
            logic [9:0] target;
            target = 10'($urandom);
            for (int k = 0; k < 4; k++) begin
                key_words[k] = $urandom;
                write_expect(16'h0010 + 16'(4 * k), key_words[k], 1'b0);
            end
            write_expect(16'h0020, {22'd0, target}, 1'b0);
            read_status(status);
            if (!status[1]) fail("STATUS bit 1 clear right after an install was taken");
            if (last_install_key != {key_words[0], key_words[1], key_words[2], key_words[3]} || last_install_target != target) begin
                fail("install handed over with the wrong key or target");
            end
            write_expect(16'h0020, 32'h3ff, 1'b1);
            read_expect(16'h0020, 1'b0, {22'd0, target});
            check_counts(2'($urandom), 8'($urandom), resp);
            if (resp) fail("COUNTS read during an install answered ERROR");
            wait_quiet();
            read_status(status);
            if (status != 32'd0) fail($sformatf("STATUS %h after an install", status));
        end
        $display("top_ahb_tb: installs handed over, refused while busy, and ended");
    endtask

    // Core reset at every offset of a count read, then an access straight after it
    task automatic test_core_reset();
        logic        resp;
        logic [31:0] status;
        int          okay;
        int          refused;
        okay = 0;
        refused = 0;
        for (int offset = 0; offset < 80; offset++) begin
            fork
                begin
                    check_counts(2'($urandom), 8'($urandom), resp);
                    if (resp) refused++; else okay++;
                end
                begin
                    repeat (offset) @(negedge core_clk);
                    core_reset(16);
                end
            join
            // First access after the reset ends: refused while the status is still set, else correct
            check_stats(2'($urandom), 8'($urandom), resp);
            wait_quiet();
            check_counts(2'($urandom), 8'($urandom), resp);
            if (resp) fail("COUNTS read after a core reset answered ERROR");
        end
        $display("top_ahb_tb: core reset at 80 offsets of a read: %0d answered, %0d refused", okay, refused);
        if (refused == 0 || okay == 0) fail("core reset offsets never hit both outcomes");

        // Core reset during an install sets the error bit; hold it long enough to look inside
        write_expect(16'h0020, 32'h2a5, 1'b0);
        fork
            core_reset(120);
            begin
                repeat (6) @(negedge fabric_clk);
                read_status(status);
                if (!status[0]) fail("STATUS bit 0 not set in a core reset");
                check_counts(2'd0, 8'd1, resp);
                if (!resp) fail("COUNTS read in a core reset not refused");
                write_expect(16'h0020, 32'h1, 1'b1);
                read_expect(16'h0000, 1'b0, 32'h4752_4542);
            end
        join
        wait_quiet();
        read_status(status);
        if (status != 32'd4) fail($sformatf("STATUS %h after an install cut by a core reset", status));
        write_expect(16'h0020, 32'h001, 1'b0);
        read_status(status);
        if (status[2]) fail("STATUS bit 2 not cleared by the next install");
        wait_quiet();
        $display("top_ahb_tb: install cut by a core reset reported in STATUS");
    endtask

    // Fabric reset at every offset of a read or install, then an access straight after it
    task automatic test_fabric_reset();
        logic        resp;
        logic [31:0] rdata;
        int          commands_before;
        // Slow core answers, so an abandoned read is still running after the reset
        max_read_delay = 120;
        for (int offset = 0; offset < 40; offset++) begin
            commands_before = model_commands;
            lenient = 1'b1;
            fork
                begin
                    if (offset % 2 == 0) begin
                        check_counts(2'($urandom), 8'($urandom), resp);
                    end else begin
                        access(1'b1, 16'h0020, $urandom, 3'd2, resp, rdata);
                    end
                end
                begin
                    repeat (offset) @(negedge fabric_clk);
                    fabric_reset(8);
                end
            join
            // Access in the first cycle after the raw reset rises, then ones that must succeed
            access(1'b0, 16'h0000, '0, 3'd2, resp, rdata);
            if (resp) fail("ID read after a fabric reset answered ERROR");
            lenient = 1'b0;
            repeat (4) @(negedge fabric_clk);
            check_counts(2'($urandom), 8'($urandom), resp);
            if (resp) fail("COUNTS read after a fabric reset answered ERROR");
            check_stats(2'($urandom), 8'($urandom), resp);
            if (resp) fail("STATS read after a fabric reset answered ERROR");
        end
        $display("top_ahb_tb: fabric reset at 40 offsets of a core-side access, each followed by good reads");
    endtask

    // Fabric reset falling at 40 points from the address phase of an INSTALL write into its data phase.
    // The master here drives stale write data from the clock edge at which it sees the reset, as a
    // master in reset may, so an install may take only the value written before the reset.
    task automatic test_install_reset();
        logic [9:0] target;
        logic [9:0] stale;
        logic       seen;
        int         installed;
        int         dropped;
        installed = 0;
        dropped = 0;
        for (int step = 0; step < 160; step++) begin
            target = 10'($urandom);
            stale = ~target;
            install_targets.delete();
            @(negedge fabric_clk);
            ahb_sel = 1'b1;
            ahb_trans = 2'd2;
            ahb_addr = 16'h0020;
            ahb_write = 1'b1;
            ahb_size = 3'd2;
            ahb_wdata = {22'd0, stale};
            seen = 1'b0;
            fork
                begin
                    #(0.05 + 0.1 * real'(step % 40));
                    fabric_rst_n = 1'b0;
                    repeat (8) @(negedge fabric_clk);
                    fabric_rst_n = 1'b1;
                end
                begin
                    // Address phase, then the data phase until it ends or the master sees the reset
                    @(posedge fabric_clk);
                    seen = !fabric_rst_n;
                    @(negedge fabric_clk);
                    ahb_sel = 1'b0;
                    ahb_trans = 2'd0;
                    ahb_addr = 16'hdead;
                    ahb_wdata = seen ? {22'd0, stale} : {22'd0, target};
                    while (!seen) begin
                        @(posedge fabric_clk);
                        seen = !fabric_rst_n;
                        if (ahb_readyout) begin
                            break;
                        end
                    end
                    @(negedge fabric_clk);
                    ahb_wdata = {22'd0, stale};
                end
            join
            repeat (8) @(negedge fabric_clk);
            wait_quiet();
            if (install_targets.size() > 1) begin
                fail($sformatf("step %0d: %0d installs from one INSTALL write", step, install_targets.size()));
            end
            foreach (install_targets[i]) begin
                if (install_targets[i] != target) begin
                    fail($sformatf("step %0d: install of %h started from write data of an abandoned transfer, %h was written",
                                   step, install_targets[i], target));
                end
            end
            if (install_targets.size() == 0) dropped++; else installed++;
        end
        $display("top_ahb_tb: fabric reset at 40 points of an INSTALL write: %0d installs ran, %0d never started", installed, dropped);

        // An ordinary install still hands over its own target
        write_expect(16'h0020, 32'h1c5, 1'b0);
        if (last_install_target != 10'h1c5) fail("install after the reset sweep handed over the wrong target");
        wait_quiet();
    endtask

    // Both resets, alone and together, at random points of random traffic
    task automatic test_random_resets();
        logic        resp;
        logic [31:0] rdata;
        for (int i = 0; i < 60; i++) begin
            lenient = 1'b1;
            fork
                begin
                    repeat (3) begin
                        case ($urandom_range(0, 2))
                            0: check_counts(2'($urandom), 8'($urandom), resp);
                            1: check_stats(2'($urandom), 8'($urandom), resp);
                            default: access(1'b1, 16'h0020, $urandom, 3'd2, resp, rdata);
                        endcase
                    end
                end
                begin
                    repeat ($urandom_range(0, 60)) @(negedge core_clk);
                    case ($urandom_range(0, 2))
                        0: core_reset(16);
                        1: fabric_reset(8);
                        default: begin
                            fork
                                core_reset(16);
                                fabric_reset(8);
                            join
                        end
                    endcase
                end
            join
            lenient = 1'b0;
            repeat (6) @(negedge fabric_clk);
            wait_quiet();
            check_counts(2'($urandom), 8'($urandom), resp);
            if (resp) fail("COUNTS read after random resets answered ERROR");
        end
        $display("top_ahb_tb: 60 rounds of random resets, each followed by a good read");
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("test=%s", test));
        void'($urandom(seed));
        model_serial = 8'd0;
        model_commands = 0;
        model_pending = 1'b0;
        model_busy_cycles = 0;
        $display("top_ahb_tb: test %s, seed %0d", test, seed);

        // Both resets at their minimum length, from whatever state the flops start in
        fork
            begin
                repeat (16) @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (8) @(negedge fabric_clk);
                fabric_rst_n = 1'b1;
            end
        join
        repeat (8) @(negedge fabric_clk);
        wait_quiet();

        case (test)
            "registers": test_registers();
            "core_reset": test_core_reset();
            "fabric_reset": test_fabric_reset();
            "resets": test_random_resets();
            "install_reset": test_install_reset();
            default: fail($sformatf("unknown test %s", test));
        endcase

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(5_000_000);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
