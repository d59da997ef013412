// Top level testbench with partition stand-ins

`timescale 1ns/1ps

// Macro model with plain writes, in place of the kit model that ORs them
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] mem [256];

    // Zero every entry, as installs would; the testbench calls this once reset has acted
    task automatic clear();
        for (int i = 0; i < 256; i++) begin
            mem[i] = '0;
        end
    endtask

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule

// Partition stand-in: install target, count words and statistics events, as the interface states them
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

    assign scan_out = '0;
    assign rx_ready = 1'b0;
    assign mask_ready = 1'b0;
    assign tx_valid = 1'b0;
    assign tx_data = '0;
    assign tx_sop = 1'b0;
    assign tx_eop = 1'b0;
    assign tx_bytes = '0;
    assign verdict_valid = 1'b0;
    assign verdict_pass = 1'b0;
    assign verdict_code = '0;
    assign verdict_assoc = '0;

    int           port_number = -1;
    int           errors = 0;
    int           credits;
    int           event_percent = 0;
    int           assoc_span = 16;
    logic [127:0] power [256][4];
    int           written [256];
    logic         cleared [256];
    int           clears [256];
    logic         command_pending;
    logic [1:0]   command_op;
    logic [7:0]   command_assoc;
    logic [1:0]   command_index;
    int           command_wait;
    int           beats_in;
    logic [127:0] beat_word;
    int           beats_out;
    logic [63:0]  response_word;
    logic         broken;
    int           broken_wait;
    logic         zero_pending;
    logic         zero_ordered;
    logic [7:0]   zero_assoc;
    longint       cycle = 0;
    longint       last_command_cycle;
    longint       reset_release_cycle = -1;
    bit           seen_reset = 1'b0;
    int           reset_cycles = 0;

    // Events sent, for the testbench's reference, in the order they left
    logic [24:0]  sent [$];

    function automatic logic [63:0] count_word(input logic [7:0] assoc);
        return {8'h7c, 6'(port_number), 2'(port_number), assoc, 8'h11, 8'(assoc ^ 8'h5a), assoc, 8'h3e};
    endfunction

    task automatic fail(input string text);
        $display("auth_port stand-in %0d: ERROR at %0t: %s", port_number, $time, text);
        errors++;
    endtask

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        rsp_valid <= 1'b0;
        rsp_data <= 16'd0;
        stat_valid <= 1'b0;
        if (core_rst_n !== 1'b1) begin
            // Judge only after a real reset, not the random first cycles of the reset pipeline
            reset_cycles = core_rst_n === 1'b0 ? reset_cycles + 1 : 0;
            seen_reset = reset_cycles > 8;
            verdict_flush <= 1'b1;
            credits = 8;
            command_pending = 1'b0;
            beats_in = 0;
            beats_out = 0;
            broken = 1'b0;
            zero_pending = 1'b0;
            reset_release_cycle = -1;
            // The install bus is cleared one edge after the reset reaches the first tap. From a random
            // start state the bus and reset pipelines hold random bits until the raw reset has passed
            // the top's synchronizer, so the first 8 cycles are not judged.
            if (inst_valid && reset_cycles > 2 && cycle > 8) begin
                fail("command while in reset");
            end
        end else if (seen_reset) begin
            verdict_flush <= 1'b0;
            if (reset_release_cycle < 0) begin
                reset_release_cycle = cycle;
            end
            if (stat_credit) begin
                credits++;
                if (credits > 8) begin
                    fail("more credits returned than spent");
                end
            end

            // A core reset clears the bus at once and reaches port p p cycles later, so it may break off a power word
            if (broken) begin
                if (broken_wait == 0) begin
                    fail($sformatf("power word of association %0d broken off with no reset after it", command_assoc));
                    broken = 1'b0;
                end else begin
                    broken_wait--;
                end
            end

            // Collect the beats of a power word, which come in consecutive cycles with steady fields
            if (beats_in > 0) begin
                if (!inst_valid) begin
                    beats_in = 0;
                    broken = 1'b1;
                    broken_wait = port_number;
                end else begin
                    if (inst_op != 2'd0 || inst_assoc != command_assoc || inst_index != command_index) begin
                        fail($sformatf("power word of association %0d changed its fields at beat %0d", command_assoc, beats_in));
                    end
                    beat_word = {beat_word[95:0], inst_data};
                    beats_in++;
                    if (beats_in == 4) begin
                        beats_in = 0;
                        power[command_assoc][command_index] = beat_word;
                        written[command_assoc]++;
                        command_pending = 1'b1;
                        command_wait = $urandom_range(0, 6);
                    end
                end

            // Take one command, and check that only one is ever outstanding
            end else if (inst_valid) begin
                if (command_pending || zero_pending || beats_out > 0) begin
                    fail("command while another is outstanding");
                end
                command_op = inst_op;
                command_assoc = inst_assoc;
                command_index = inst_index;
                command_wait = $urandom_range(0, 6);
                zero_ordered = 1'b0;
                last_command_cycle = cycle;
                if (inst_op == 2'd0) begin
                    if (cleared[inst_assoc] || written[inst_assoc] != int'(inst_index)) begin
                        fail($sformatf("power %0d of association %0d out of order", inst_index, inst_assoc));
                    end
                    beat_word = {96'd0, inst_data};
                    beats_in = 1;
                end else begin
                    command_pending = 1'b1;
                    if (inst_op == 2'd1) begin
                        if (written[inst_assoc] != 4) begin
                            fail($sformatf("clear of association %0d after %0d power words", inst_assoc, written[inst_assoc]));
                        end
                        cleared[inst_assoc] = 1'b1;
                        clears[inst_assoc]++;
                    end
                end
            end

            // Answer the command; a clear first sends its zeroing order, which waits for a credit,
            // and a count read answers in four beats
            if (beats_out > 0) begin
                rsp_valid <= 1'b1;
                rsp_data <= response_word[63:48];
                response_word = response_word << 16;
                beats_out--;
            end else if (command_pending) begin
                if (command_wait > 0) begin
                    command_wait--;
                end else if (command_op == 2'd1 && !zero_ordered) begin
                    zero_pending = 1'b1;
                    zero_ordered = 1'b1;
                    zero_assoc = command_assoc;
                end else if (!zero_pending) begin
                    command_pending = 1'b0;
                    rsp_valid <= 1'b1;
                    if (command_op[1]) begin
                        response_word = cleared[command_assoc] ? 64'd0 : count_word(command_assoc);
                        rsp_data <= response_word[63:48];
                        response_word = response_word << 16;
                        beats_out = 3;
                    end
                end
            end

            if (zero_pending && credits > 0) begin
                zero_pending = 1'b0;
                credits--;
                stat_valid <= 1'b1;
                stat_zero <= 1'b1;
                stat_assoc <= zero_assoc;
                stat_bytes <= 16'd0;
                sent.push_back({1'b1, zero_assoc, 16'd0});
            end else if (credits > 0 && $urandom_range(0, 99) < event_percent) begin
                logic [7:0]  assoc;
                logic [15:0] bytes;
                assoc = 8'($urandom_range(0, assoc_span - 1));
                bytes = 16'($urandom_range(1, 4095));
                credits--;
                stat_valid <= 1'b1;
                stat_zero <= 1'b0;
                stat_assoc <= assoc;
                stat_bytes <= bytes;
                sent.push_back({1'b0, assoc, bytes});
            end
        end
    end

    initial begin
        for (int a = 0; a < 256; a++) begin
            written[a] = 0;
            cleared[a] = 1'b0;
            clears[a] = 0;
        end
    end

endmodule

module top_grebe_tb;

    localparam logic [127:0] REDUCTION = {8'he1, 120'b0};

    // Clocks and raw resets
    real  core_period_ns = 0.888;
    real  fabric_period_ns = 2.0;
    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;
    int   errors = 0;
    int   seed = 1;
    string test = "traffic";

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever #(core_period_ns / 2.0) core_clk = !core_clk;
    end

    initial begin
        #0.29;
        forever #(fabric_period_ns / 2.0) fabric_clk = !fabric_clk;
    end

    // Design under test, with ingress held idle
    logic         ahb_sel = 1'b0;
    logic [15:0]  ahb_addr = '0;
    logic [1:0]   ahb_trans = 2'd0;
    logic         ahb_write = 1'b0;
    logic [2:0]   ahb_size = 3'd2;
    logic [31:0]  ahb_wdata = '0;
    logic         ahb_readyout;
    logic         ahb_resp;
    logic [31:0]  ahb_rdata;
    logic [59:0]  scan_out;

    grebe_auth dut (
        .core_clk (core_clk), .fabric_clk (fabric_clk), .core_rst_n (core_rst_n), .fabric_rst_n (fabric_rst_n),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out),
        .ahb_sel (ahb_sel), .ahb_addr (ahb_addr), .ahb_trans (ahb_trans), .ahb_write (ahb_write),
        .ahb_size (ahb_size), .ahb_burst (3'd0), .ahb_prot (4'd0), .ahb_mastlock (1'b0),
        .ahb_wdata (ahb_wdata), .ahb_ready (ahb_readyout), .ahb_readyout (ahb_readyout),
        .ahb_resp (ahb_resp), .ahb_rdata (ahb_rdata),
        .rx0_valid (1'b0), .rx0_ready (), .rx0_data ('0), .rx0_sop (1'b0), .rx0_eop (1'b0), .rx0_bytes ('0), .rx0_assoc ('0),
        .mask0_valid (1'b0), .mask0_ready (), .mask0_data ('0),
        .tx0_valid (), .tx0_data (), .tx0_sop (), .tx0_eop (), .tx0_bytes (),
        .verdict0_valid (), .verdict0_pass (), .verdict0_code (), .verdict0_assoc (), .verdict0_flush (),
        .rx1_valid (1'b0), .rx1_ready (), .rx1_data ('0), .rx1_sop (1'b0), .rx1_eop (1'b0), .rx1_bytes ('0), .rx1_assoc ('0),
        .mask1_valid (1'b0), .mask1_ready (), .mask1_data ('0),
        .tx1_valid (), .tx1_data (), .tx1_sop (), .tx1_eop (), .tx1_bytes (),
        .verdict1_valid (), .verdict1_pass (), .verdict1_code (), .verdict1_assoc (), .verdict1_flush (),
        .rx2_valid (1'b0), .rx2_ready (), .rx2_data ('0), .rx2_sop (1'b0), .rx2_eop (1'b0), .rx2_bytes ('0), .rx2_assoc ('0),
        .mask2_valid (1'b0), .mask2_ready (), .mask2_data ('0),
        .tx2_valid (), .tx2_data (), .tx2_sop (), .tx2_eop (), .tx2_bytes (),
        .verdict2_valid (), .verdict2_pass (), .verdict2_code (), .verdict2_assoc (), .verdict2_flush (),
        .rx3_valid (1'b0), .rx3_ready (), .rx3_data ('0), .rx3_sop (1'b0), .rx3_eop (1'b0), .rx3_bytes ('0), .rx3_assoc ('0),
        .mask3_valid (1'b0), .mask3_ready (), .mask3_data ('0),
        .tx3_valid (), .tx3_data (), .tx3_sop (), .tx3_eop (), .tx3_bytes (),
        .verdict3_valid (), .verdict3_pass (), .verdict3_code (), .verdict3_assoc (), .verdict3_flush ()
    );

    task automatic fail(input string text);
        $display("top_grebe_tb: ERROR at %0t: %s", $time, text);
        errors++;
    endtask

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

    // Stand-in controls, one per port
    task automatic set_traffic(input int percent, input int span);
        dut.u_port0.event_percent = percent;
        dut.u_port1.event_percent = percent;
        dut.u_port2.event_percent = percent;
        dut.u_port3.event_percent = percent;
        dut.u_port0.assoc_span = span;
        dut.u_port1.assoc_span = span;
        dut.u_port2.assoc_span = span;
        dut.u_port3.assoc_span = span;
    endtask

    function automatic int stand_in_errors();
        return dut.u_port0.errors + dut.u_port1.errors + dut.u_port2.errors + dut.u_port3.errors;
    endfunction

    // One AHB-Lite transfer; inputs change and outputs are read at the falling edge
    task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic resp, output logic [31:0] rdata);
        int cycles;
        @(negedge fabric_clk);
        ahb_sel = 1'b1;
        ahb_trans = 2'd2;
        ahb_addr = addr;
        ahb_write = write;
        ahb_size = 3'd2;
        ahb_wdata = 32'hxxxx_xxxx;
        while (!ahb_readyout) begin
            @(negedge fabric_clk);
        end
        @(negedge fabric_clk);
        ahb_sel = 1'b0;
        ahb_trans = 2'd0;
        ahb_wdata = wdata;
        cycles = 0;
        while (!ahb_readyout && cycles < 4000) begin
            if (ahb_resp) begin
                @(negedge fabric_clk);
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
    endtask

    task automatic read_okay(input logic [15:0] addr, output logic [31:0] rdata);
        logic resp;
        access(1'b0, addr, '0, resp, rdata);
        if (resp) begin
            fail($sformatf("read of %h answered ERROR", addr));
        end
    endtask

    task automatic write_okay(input logic [15:0] addr, input logic [31:0] data);
        logic        resp;
        logic [31:0] rdata;
        access(1'b1, addr, data, resp, rdata);
        if (resp) begin
            fail($sformatf("write of %h answered ERROR", addr));
        end
    endtask

    task automatic wait_quiet();
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            read_okay(16'h0004, status);
            polls++;
        end while (status[1:0] != 2'b00 && polls < 4000);
        if (polls >= 4000) begin
            fail("STATUS never cleared");
        end
    endtask

    // Install through the registers and check what the partition received
    int installs_checked = 0;
    int reads_during_install = 0;

    task automatic install(input int port, input logic [7:0] assoc, input bit check = 1'b1);
        logic [127:0] key;
        logic [127:0] expected;
        logic [127:0] received [4];
        int           clears_before;
        key = {$urandom, $urandom, $urandom, $urandom};
        case (port)
            0: begin clears_before = dut.u_port0.clears[assoc]; dut.u_port0.written[assoc] = 0; dut.u_port0.cleared[assoc] = 1'b0; end
            1: begin clears_before = dut.u_port1.clears[assoc]; dut.u_port1.written[assoc] = 0; dut.u_port1.cleared[assoc] = 1'b0; end
            2: begin clears_before = dut.u_port2.clears[assoc]; dut.u_port2.written[assoc] = 0; dut.u_port2.cleared[assoc] = 1'b0; end
            default: begin clears_before = dut.u_port3.clears[assoc]; dut.u_port3.written[assoc] = 0; dut.u_port3.cleared[assoc] = 1'b0; end
        endcase
        for (int k = 0; k < 4; k++) begin
            write_okay(16'h0010 + 16'(4 * k), key[127-32*k -: 32]);
        end
        if (!check) begin
            logic        resp;
            logic [31:0] rdata;
            // A core reset may refuse the install or cut it short
            access(1'b1, 16'h0020, {22'd0, 2'(port), assoc}, resp, rdata);
            wait_quiet();
            return;
        end
        write_okay(16'h0020, {22'd0, 2'(port), assoc});

        // Count reads of other associations share the install bus with the power words
        for (int i = 0; i < reads_during_install; i++) begin
            check_counts($urandom_range(0, 3), 8'($urandom_range(16, 255)), 1'b0);
        end
        wait_quiet();
        for (int k = 0; k < 4; k++) begin
            case (port)
                0: received[k] = dut.u_port0.power[assoc][k];
                1: received[k] = dut.u_port1.power[assoc][k];
                2: received[k] = dut.u_port2.power[assoc][k];
                default: received[k] = dut.u_port3.power[assoc][k];
            endcase
        end
        expected = key;
        for (int k = 0; k < 4; k++) begin
            if (received[k] != expected) begin
                fail($sformatf("port %0d association %0d: H^%0d is %h, expected %h", port, assoc, k + 1, received[k], expected));
            end
            expected = gf_multiply(expected, key);
        end
        case (port)
            0: if (dut.u_port0.clears[assoc] != clears_before + 1) fail("install ended without its clear");
            1: if (dut.u_port1.clears[assoc] != clears_before + 1) fail("install ended without its clear");
            2: if (dut.u_port2.clears[assoc] != clears_before + 1) fail("install ended without its clear");
            default: if (dut.u_port3.clears[assoc] != clears_before + 1) fail("install ended without its clear");
        endcase
        installs_checked++;
    endtask

    // Statistics reference, built from the events in the order each stand-in sent them
    logic [127:0] reference [4][256];
    int           applied [4];

    task automatic apply_sent();
        logic [24:0] entry;
        for (int p = 0; p < 4; p++) begin
            forever begin
                case (p)
                    0: if (dut.u_port0.sent.size() == 0) break; else entry = dut.u_port0.sent.pop_front();
                    1: if (dut.u_port1.sent.size() == 0) break; else entry = dut.u_port1.sent.pop_front();
                    2: if (dut.u_port2.sent.size() == 0) break; else entry = dut.u_port2.sent.pop_front();
                    default: if (dut.u_port3.sent.size() == 0) break; else entry = dut.u_port3.sent.pop_front();
                endcase
                if (entry[24]) begin
                    reference[p][entry[23:16]] = '0;
                end else begin
                    reference[p][entry[23:16]] = {reference[p][entry[23:16]][127:64] + 64'd1,
                                                  reference[p][entry[23:16]][63:0] + 64'(entry[15:0])};
                end
                applied[p]++;
            end
        end
    endtask

    task automatic check_stats(input int port, input logic [7:0] assoc);
        logic [31:0] words [4];
        logic [15:0] base;
        base = 16'h4000 + 16'(16 * (256 * port + assoc));
        read_okay(base, words[0]);
        for (int w = 1; w < 4; w++) begin
            read_okay(base + 16'(4 * w), words[w]);
        end
        if ({words[1], words[0], words[3], words[2]} != reference[port][assoc]) begin
            fail($sformatf("STATS of %0d/%0d read %h%h %h%h, expected %h", port, assoc, words[1], words[0], words[3], words[2], reference[port][assoc]));
        end
    endtask

    task automatic check_counts(input int port, input logic [7:0] assoc, input logic cleared);
        logic [31:0] word0;
        logic [31:0] word1;
        logic [63:0] expected;
        logic [15:0] base;
        base = 16'h2000 + 16'(8 * (256 * port + assoc));
        read_okay(base, word0);
        read_okay(base + 16'd4, word1);
        expected = cleared ? 64'd0 : {8'h7c, 6'(port), 2'(port), assoc, 8'h11, 8'(assoc ^ 8'h5a), assoc, 8'h3e};
        if ({word0, word1} != expected) begin
            fail($sformatf("COUNTS of %0d/%0d read %h%h, expected %h", port, assoc, word0, word1, expected));
        end
    endtask

    task automatic drain();
        set_traffic(0, 16);
        repeat (200) @(negedge core_clk);
        apply_sent();
    endtask

    // Partition p leaves reset p + 1 cycles after the top's own logic
    task automatic check_reset_pipeline();
        longint top_release;
        top_release = -1;
        core_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        while (dut.core_reset_n !== 1'b1) begin
            @(posedge core_clk);
        end
        top_release = dut.u_port0.cycle;
        repeat (10) @(negedge core_clk);
        if (dut.u_port0.reset_release_cycle - top_release != 1 || dut.u_port1.reset_release_cycle - top_release != 2
            || dut.u_port2.reset_release_cycle - top_release != 3 || dut.u_port3.reset_release_cycle - top_release != 4) begin
            fail($sformatf("partition resets released %0d %0d %0d %0d cycles after the top's",
                           dut.u_port0.reset_release_cycle - top_release, dut.u_port1.reset_release_cycle - top_release,
                           dut.u_port2.reset_release_cycle - top_release, dut.u_port3.reset_release_cycle - top_release));
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("test=%s", test));
        void'($urandom(seed));
        dut.u_port0.port_number = 0;
        dut.u_port1.port_number = 1;
        dut.u_port2.port_number = 2;
        dut.u_port3.port_number = 3;
        for (int p = 0; p < 4; p++) begin
            applied[p] = 0;
            for (int a = 0; a < 256; a++) begin
                reference[p][a] = '0;
            end
        end
        $display("top_grebe_tb: test %s, seed %0d", test, seed);

        // Both resets at their minimum length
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

        // A bank may write before its reset acts at power-up, so zero the macros now
        dut.u_stats_bank[0].u_bank.u_sram.u_macro.clear();
        dut.u_stats_bank[1].u_bank.u_sram.u_macro.clear();
        dut.u_stats_bank[2].u_bank.u_sram.u_macro.clear();
        dut.u_stats_bank[3].u_bank.u_sram.u_macro.clear();

        case (test)
            "traffic": begin
                check_reset_pipeline();
                $display("top_grebe_tb: partition resets released 1 to 4 cycles after the top");
                set_traffic(30, 16);
                reads_during_install = 6;
                for (int i = 0; i < 16; i++) begin
                    install($urandom_range(0, 3), 8'($urandom_range(0, 15)));
                    check_counts($urandom_range(0, 3), 8'($urandom_range(16, 255)), 1'b0);
                end
                $display("top_grebe_tb: %0d installs under statistics traffic, with count reads beside them", installs_checked);
                drain();
                for (int p = 0; p < 4; p++) begin
                    for (int a = 0; a < 16; a++) begin
                        check_stats(p, 8'(a));
                    end
                end
                $display("top_grebe_tb: statistics of 64 entries checked after %0d events", applied[0] + applied[1] + applied[2] + applied[3]);
                for (int p = 0; p < 4; p++) begin
                    check_counts(p, 8'd200, 1'b0);
                end
            end
            "core_reset": begin
                set_traffic(40, 16);
                for (int i = 0; i < 10; i++) begin
                    fork
                        install($urandom_range(0, 3), 8'($urandom_range(16, 31)), 1'b0);
                        begin
                            repeat ($urandom_range(0, 300)) @(negedge core_clk);
                            core_rst_n = 1'b0;
                            repeat (16) @(negedge core_clk);
                            core_rst_n = 1'b1;
                        end
                    join_any
                    wait fork;
                    wait_quiet();
                end
                // Clear the bench's view: events lost in the resets leave the reference behind
                drain();
                $display("top_grebe_tb: 10 core resets during installs and traffic");
                installs_checked = 0;
                for (int i = 0; i < 4; i++) begin
                    install(i, 8'd40 + 8'(i));
                end
                for (int p = 0; p < 4; p++) begin
                    reference[p][40 + p] = '0;
                    check_stats(p, 8'd40 + 8'(p));
                    check_counts(p, 8'd40 + 8'(p), 1'b1);
                    check_counts(p, 8'd100, 1'b0);
                end
                $display("top_grebe_tb: installs, counts and statistics correct after the resets");
            end
            default: fail($sformatf("unknown test %s", test));
        endcase

        errors += stand_in_errors();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(20_000_000);
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
