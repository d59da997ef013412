// Install engine unit testbench

`timescale 1ns/1ps

module top_install_tb;

    localparam logic [127:0] REDUCTION = {8'he1, 120'b0};

    // Known answer from "The Galois/Counter Mode of Operation (GCM)", test case 2
    localparam logic [127:0] CASE2_H = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
    localparam logic [127:0] CASE2_C = 128'h0388dace60b6a392f328c2b971b2fe78;
    localparam logic [127:0] CASE2_LEN = 128'h00000000000000000000000000000080;
    localparam logic [127:0] CASE2_GHASH = 128'hf38cbb1ad69223dcc3457ae5b6b0f885;

    localparam int INSTALLS = 60;

    // Bit-serial multiply, one bit of X a step, as the GCM specification writes it
    function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
        logic [127:0] z;
        logic [127:0] v;
        z = '0;
        v = y;
        for (int i = 0; i < 128; i++) begin
            if (x[127-i]) begin
                z = z ^ v;
            end
            v = v[0] ? ((v >> 1) ^ REDUCTION) : (v >> 1);
        end
        return z;
    endfunction

    function automatic logic [63:0] count_word(input int port, input logic [7:0] assoc);
        return {8'(port), assoc, 16'hc0de, 8'(port) ^ assoc, 8'h5a, assoc, 8'(port)};
    endfunction

    // Clock and reset
    real  period_ns = 0.888;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   errors = 0;
    int   seed = 1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = !clk;
    end

    // Engine under test
    logic             start = 1'b0;
    logic [1:0]       start_port = '0;
    logic [7:0]       start_index = '0;
    logic [127:0]     start_key = '0;
    logic             start_taken;
    logic             busy;
    logic             count_start = 1'b0;
    logic [1:0]       count_port = '0;
    logic [7:0]       count_index = '0;
    logic             count_done;
    logic [63:0]      count_data;
    logic             zero_applied = 1'b0;
    logic             inst_valid;
    logic [1:0]       inst_port;
    logic [1:0]       inst_op;
    logic [7:0]       inst_assoc;
    logic [1:0]       inst_index;
    logic [31:0]      inst_data;
    logic [3:0]       rsp_valid = '0;
    logic [3:0][15:0] rsp_data = '0;

    install_engine u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .start_port   (start_port),
        .start_index  (start_index),
        .start_key    (start_key),
        .start_taken  (start_taken),
        .busy         (busy),
        .count_start  (count_start),
        .count_port   (count_port),
        .count_index  (count_index),
        .count_done   (count_done),
        .count_data   (count_data),
        .zero_applied (zero_applied),
        .inst_valid   (inst_valid),
        .inst_port    (inst_port),
        .inst_op      (inst_op),
        .inst_assoc   (inst_assoc),
        .inst_index   (inst_index),
        .inst_data    (inst_data),
        .rsp_valid    (rsp_valid),
        .rsp_data     (rsp_data)
    );

    task automatic fail(input string text);
        $display("top_install_tb: ERROR at %0t: %s", $time, text);
        errors++;
    endtask

    // Partition models: one command at a time, answered after a random delay
    int           busy_cycles [4];
    logic [1:0]   pending_op [4];
    logic [7:0]   pending_assoc [4];
    logic [1:0]   pending_index [4];
    logic         port_pending [4];
    int           write_beats [4];
    logic [127:0] write_word [4];
    int           response_beats_left [4];
    logic [63:0]  response_word [4];
    logic [3:0]   response_last = '0;
    logic [127:0] expected_power [4];
    int           expected_number;
    logic [1:0]   expected_port;
    logic [7:0]   expected_assoc;
    logic         clear_seen;
    int           zero_delay;
    int           zero_lead;
    int           writes_checked;
    int           counts_checked;

    // Check one whole power word against the expected power
    task automatic check_power(input int port);
        if (port != expected_port || pending_assoc[port] != expected_assoc) begin
            fail("power write to the wrong association");
        end else if (clear_seen || pending_index[port] != 2'(expected_number)) begin
            fail($sformatf("power write %0d out of order, expected %0d", pending_index[port], expected_number));
        end else if (write_word[port] != expected_power[pending_index[port]]) begin
            fail($sformatf("H^%0d is %h, expected %h", pending_index[port] + 1, write_word[port], expected_power[pending_index[port]]));
        end else begin
            writes_checked++;
        end
        expected_number++;
    endtask

    always @(posedge clk) begin
        rsp_valid <= '0;
        rsp_data <= '0;
        response_last <= '0;
        zero_applied <= rst_n && zero_delay == 1;
        if (zero_delay > 0) begin
            zero_delay--;
        end

        // Require the four beats of a power word in consecutive cycles
        for (int p = 0; p < 4; p++) begin
            if (rst_n && write_beats[p] > 0 && !(inst_valid && inst_port == 2'(p))) begin
                fail($sformatf("power word to port %0d cut after %0d beats", p, write_beats[p]));
                write_beats[p] = 0;
                port_pending[p] = 1'b0;
            end
        end

        // Take a beat of a power word, or a new command
        if (rst_n && inst_valid) begin
            if (write_beats[inst_port] > 0) begin
                if (inst_op != 2'd0 || inst_assoc != pending_assoc[inst_port] || inst_index != pending_index[inst_port]) begin
                    fail($sformatf("command fields changed within the power word to port %0d", inst_port));
                end
                write_word[inst_port] = {write_word[inst_port][95:0], inst_data};
                write_beats[inst_port]++;
                if (write_beats[inst_port] == 4) begin
                    write_beats[inst_port] = 0;
                    check_power(inst_port);
                    busy_cycles[inst_port] = 1 + $urandom_range(0, 24);
                end
            end else begin
                if (port_pending[inst_port]) begin
                    fail($sformatf("second command to port %0d while one is outstanding", inst_port));
                end
                port_pending[inst_port] = 1'b1;
                pending_op[inst_port] = inst_op;
                pending_assoc[inst_port] = inst_assoc;
                pending_index[inst_port] = inst_index;
                if (inst_op == 2'd0) begin
                    write_word[inst_port] = {96'd0, inst_data};
                    write_beats[inst_port] = 1;
                    busy_cycles[inst_port] = 0;
                end else begin
                    busy_cycles[inst_port] = 1 + $urandom_range(0, 24);
                    if (inst_op == 2'd1) begin
                        if (inst_port != expected_port || inst_assoc != expected_assoc || expected_number != 4) begin
                            fail("clear before the last power word or to the wrong association");
                        end
                        clear_seen = 1'b1;
                    end
                end
            end
        end

        // Answer with one beat, or the count word as four beats
        for (int p = 0; p < 4; p++) begin
            if (rst_n && port_pending[p] && response_beats_left[p] > 0) begin
                rsp_valid[p] <= 1'b1;
                rsp_data[p] <= response_word[p][63:48];
                response_word[p] = response_word[p] << 16;
                response_beats_left[p]--;
                if (response_beats_left[p] == 0) begin
                    response_last[p] <= 1'b1;
                    port_pending[p] = 1'b0;
                end
            end else if (rst_n && port_pending[p] && busy_cycles[p] > 0) begin
                busy_cycles[p]--;
                if (busy_cycles[p] == 0) begin
                    rsp_valid[p] <= 1'b1;
                    if (pending_op[p][1]) begin
                        response_word[p] = count_word(p, pending_assoc[p]);
                        rsp_data[p] <= response_word[p][63:48];
                        response_word[p] = response_word[p] << 16;
                        response_beats_left[p] = 3;
                    end else begin
                        rsp_data[p] <= 16'd0;
                        response_last[p] <= 1'b1;
                        port_pending[p] = 1'b0;
                    end
                    // The zeroing lands in the bank before or after the clear's response
                    if (pending_op[p] == 2'd1) begin
                        zero_delay = 1 + $urandom_range(0, 12);
                    end
                end
            end
        end
    end

    // Count reads issued beside the installs
    logic       count_wanted = 1'b0;
    logic       count_waiting = 1'b0;
    int         count_requested_port;
    logic [7:0] count_requested_assoc;

    always @(posedge clk) begin
        count_start <= 1'b0;
        if (rst_n && count_wanted && !count_waiting && $urandom_range(0, 3) == 0) begin
            count_waiting <= 1'b1;
            count_start <= 1'b1;
            count_requested_port = $urandom_range(0, 3);
            count_requested_assoc = 8'($urandom);
            count_port <= 2'(count_requested_port);
            count_index <= count_requested_assoc;
        end
        if (rst_n && count_done) begin
            if (!count_waiting) begin
                fail("count response without a request");
            end else if (!(|(rsp_valid & response_last))) begin
                fail("count word taken before its last beat");
            end else if (count_data != count_word(count_requested_port, count_requested_assoc)) begin
                fail($sformatf("count word %h, expected %h", count_data, count_word(count_requested_port, count_requested_assoc)));
            end else begin
                counts_checked++;
            end
            count_waiting <= 1'b0;
        end
    end

    // Run one install and check its sequence and busy flag
    task automatic install(input logic [1:0] port, input logic [7:0] assoc, input logic [127:0] key);
        int cycles;
        expected_power[0] = key;
        for (int n = 1; n < 4; n++) begin
            expected_power[n] = gf_multiply(expected_power[n-1], key);
        end
        expected_port = port;
        expected_assoc = assoc;
        expected_number = 0;
        clear_seen = 1'b0;
        @(negedge clk);
        start = 1'b1;
        start_port = port;
        start_index = assoc;
        start_key = key;
        @(negedge clk);
        start = 1'b0;
        start_key = '1;
        if (!start_taken || !busy) begin
            fail("start not taken in the next cycle");
        end
        cycles = 0;
        while (busy && cycles < 2000) begin
            @(negedge clk);
            cycles++;
            if (start_taken) begin
                fail("start taken twice");
            end
        end
        if (busy) begin
            fail($sformatf("install never ended: state %0d, outstanding %b, count owner %b, power %0d, multiplier %b",
                           u_dut.state, u_dut.outstanding, u_dut.count_owner, u_dut.power_number, u_dut.multiplier_running));
        end
        if (!clear_seen || expected_number != 4) begin
            fail("install ended before its clear");
        end
        if (zero_delay != 0) begin
            fail("install ended before its zeroing reached the bank");
        end
    endtask

    initial begin
        logic [127:0] key;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int p = 0; p < 4; p++) begin
            port_pending[p] = 1'b0;
            busy_cycles[p] = 0;
            write_beats[p] = 0;
            response_beats_left[p] = 0;
        end
        zero_delay = 0;
        writes_checked = 0;
        counts_checked = 0;

        // Check the reference multiply against the known answer
        if (gf_multiply(gf_multiply(CASE2_C, CASE2_H) ^ CASE2_LEN, CASE2_H) != CASE2_GHASH) begin
            fail("reference multiply misses the known answer");
        end
        $display("top_install_tb: reference multiply checked against the known answer");

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Known key, the identity, zero and all ones
        install(2'd1, 8'hc2, CASE2_H);
        install(2'd0, 8'h00, {1'b1, 127'd0});
        install(2'd3, 8'hff, 128'd0);
        install(2'd2, 8'h5a, '1);
        $display("top_install_tb: directed installs done, %0d power words checked", writes_checked);

        // Random keys with count reads in between
        count_wanted = 1'b1;
        for (int i = 0; i < INSTALLS; i++) begin
            key = {$urandom, $urandom, $urandom, $urandom};
            install(2'($urandom_range(0, 3)), 8'($urandom), key);
        end
        count_wanted = 1'b0;
        repeat (60) @(negedge clk);
        $display("top_install_tb: %0d installs, %0d power words and %0d count reads checked", INSTALLS + 4, writes_checked, counts_checked);

        if (writes_checked != 4 * (INSTALLS + 4) || counts_checked < INSTALLS) begin
            fail("too few checked transfers");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(2_000_000);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
