// Gated SRAM wrapper unit bench

`timescale 1ns/1ps

module sram_gate_lane #(
    parameter string NAME = "gated128",
    parameter int    WIDTH = 128,
    parameter bit    GATED = 1'b1
) (
    input  logic clk,
    output int   errors,
    output bit   done
);

    localparam int WORDS = 256;
    localparam int SHOWN_ERRORS = 10;
    localparam int LONG_IDLE = 20;

    logic             scan_en = 1'b0;
    logic             ce = 1'b0;
    logic             we = 1'b0;
    logic [7:0]       addr = '0;
    logic [WIDTH-1:0] wdata = '0;
    logic [WIDTH-1:0] rdata;

    // Wrapper under test
    if (WIDTH == 128) begin : g_dut
        sram_256x128 #(
            .GATED (GATED)
        ) u_sram (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (ce),
            .we      (we),
            .addr    (addr),
            .wdata   (wdata),
            .rdata   (rdata)
        );
    end else begin : g_dut
        sram_256x64 u_sram (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (ce),
            .we      (we),
            .addr    (addr),
            .wdata   (wdata),
            .rdata   (rdata)
        );
    end

    // Macro pins and contents
    logic macro_clk;
    logic macro_ce;
    logic macro_we;

    assign macro_clk = g_dut.u_sram.u_macro.clk;
    assign macro_ce = g_dut.u_sram.u_macro.ce_in;
    assign macro_we = g_dut.u_sram.u_macro.we_in;

    function automatic logic [WIDTH-1:0] stored(input logic [7:0] address);
        return g_dut.u_sram.u_macro.mem[address];
    endfunction

    // Settings
    real period_ns = 0.888;
    int  cycles = 20000;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("cycles=%d", cycles));
        if (WIDTH == 64 && !GATED) begin
            $fatal(1, "sram_gate_tb: %s: sram_256x64 has no free-running build", NAME);
        end
    end

    // Error counts by check
    int read_errors = 0;
    int write_errors = 0;
    int edge_errors = 0;
    int scan_errors = 0;
    int coverage_errors = 0;

    assign errors = read_errors + write_errors + edge_errors + scan_errors + coverage_errors;

    int shown = 0;

    function automatic void report(input string kind, input string text);
        shown++;
        if (shown <= SHOWN_ERRORS) begin
            $display("sram_gate_tb: ERROR %s %s: %s at %0t", NAME, kind, text, $realtime);
        end
        case (kind)
            "read":  read_errors++;
            "write": write_errors++;
            "edge":  edge_errors++;
            "scan":  scan_errors++;
            default: coverage_errors++;
        endcase
    endfunction

    function automatic logic [WIDTH-1:0] random_word();
        logic [WIDTH-1:0] word;
        for (int i = 0; i < WIDTH; i += 32) begin
            word[i+:32] = $urandom();
        end
        return word;
    endfunction

    // Reference array and the checks of each edge
    // Every check samples the pins as the edge sees them, before the
    // driver's assignments of that edge.
    logic [WIDTH-1:0] reference [WORDS];
    bit               known [WORDS];
    bit               read_due = 1'b0;
    bit               write_due = 1'b0;
    bit               shift_due = 1'b0;
    logic [7:0]       due_address;
    logic [WIDTH-1:0] word_before;
    bit               ce_sampled = 1'b0;
    int               reads_checked = 0;
    int               writes_checked = 0;
    int               shift_accesses = 0;
    int               shift_cycles = 0;
    int               enabled_cycles = 0;
    int               edge_cycles = 0;

    always @(posedge clk) begin
        edge_cycles++;

        // Check last cycle's read, write or held-off access
        if (read_due && known[due_address]) begin
            reads_checked++;
            if (rdata !== reference[due_address]) begin
                report("read", $sformatf("word %0d reads %h, expected %h", due_address, rdata, reference[due_address]));
            end
        end
        if (write_due) begin
            writes_checked++;
            if (stored(due_address) !== reference[due_address]) begin
                report("write", $sformatf("word %0d holds %h after its write of %h", due_address, stored(due_address), reference[due_address]));
            end
        end
        if (shift_due && stored(due_address) !== word_before) begin
            report("scan", $sformatf("word %0d changed from %h to %h by an access in shift", due_address, word_before, stored(due_address)));
        end

        // Record this edge's access
        read_due = ce && !we && !scan_en;
        write_due = ce && we && !scan_en;
        shift_due = ce && scan_en;
        due_address = addr;
        word_before = stored(addr);
        ce_sampled = ce;
        if (write_due) begin
            reference[addr] = wdata;
            known[addr] = 1'b1;
        end
        if (ce) begin
            enabled_cycles++;
        end
        if (scan_en) begin
            shift_cycles++;
        end
        if (shift_due) begin
            shift_accesses++;
        end
    end

    // Count the macro's clock edges in each cycle
    // A gated macro takes exactly one edge in a cycle whose edge sees ce and
    // none otherwise; the free-running control takes one in every cycle.
    int edges_in_cycle = 0;
    int macro_edges = 0;

    always @(posedge macro_clk) begin
        edges_in_cycle++;
        macro_edges++;
        if (scan_en && (macro_ce !== 1'b0 || macro_we !== 1'b0)) begin
            report("scan", $sformatf("macro ce_in %b we_in %b at an edge in shift", macro_ce, macro_we));
        end
    end

    always @(negedge clk) begin
        if (edges_in_cycle != (GATED ? int'(ce_sampled) : 1)) begin
            report("edge", $sformatf("%0d macro clock edges in a cycle with ce %b", edges_in_cycle, ce_sampled));
        end
        edges_in_cycle = 0;
    end

    // Driver
    // Half of the cycles change the pins 1% of a period after the edge, as a
    // register would, and the rest at a random point of the high or low
    // phase, so that an enable moving while the clock is high must not reach
    // the macro clock. No pin changes at the edge itself, where the order in
    // which the simulator runs the driver and the macro would decide the result.
    // scan_en moves between edges too, which in this zero-delay bench stands
    // for the stopped clock that the interface requires around its change.
    int driven = 0;
    int lone_accesses = 0;

    task automatic drive(input bit access, input bit write, input bit shift, input logic [7:0] address, input logic [WIDTH-1:0] data);
        int pick;
        @(posedge clk);
        pick = $urandom_range(99);
        if (pick >= 75) begin
            #(period_ns * (0.55 + 0.003 * $urandom_range(100)));
        end else if (pick >= 50) begin
            #(period_ns * (0.05 + 0.004 * $urandom_range(100)));
        end else begin
            #(period_ns * 0.01);
        end
        ce = access;
        we = write;
        scan_en = shift;
        addr = address;
        wdata = data;
        driven++;
        if (driven % 5000 == 0) begin
            $display("sram_gate_tb: %s %0d cycles, %0d reads and %0d writes checked", NAME, driven, reads_checked, writes_checked);
        end
    endtask

    // Idle pins carry noise on we, addr and wdata
    task automatic idle(input int count);
        repeat (count) begin
            drive(1'b0, 1'($urandom()), 1'b0, 8'($urandom()), random_word());
        end
    endtask

    // Half the accesses go to eight words, so that reads follow writes of the same word
    function automatic logic [7:0] pick_address();
        return $urandom_range(1) ? 8'($urandom_range(7)) : 8'($urandom());
    endfunction

    task automatic access(input bit write, input logic [7:0] address);
        drive(1'b1, write, 1'b0, address, random_word());
    endtask

    task automatic random_access();
        access(1'($urandom()), pick_address());
    endtask

    // Random mix of reads, writes and idle cycles
    task automatic mixed(input int count);
        repeat (count) begin
            if ($urandom_range(99) < 30) begin
                idle(1);
            end else begin
                random_access();
            end
        end
    endtask

    // Back-to-back accesses, some reading the word written just before
    task automatic burst(input int count);
        logic [7:0] address;
        repeat (count) begin
            address = pick_address();
            if ($urandom_range(99) < 30) begin
                access(1'b1, address);
                access(1'b0, address);
            end else begin
                random_access();
            end
        end
    endtask

    // One access after a long idle, then a read of the same word
    task automatic lone(input int gap);
        logic [7:0] address;
        address = pick_address();
        idle(gap);
        access(1'($urandom()), address);
        lone_accesses += gap >= LONG_IDLE;
        if ($urandom_range(1)) begin
            idle(gap);
            lone_accesses += gap >= LONG_IDLE;
        end else begin
            idle($urandom_range(4));
        end
        access(1'b0, address);
    endtask

    // A scan_en pulse with random enables, between accesses
    task automatic shift_pulse(input int length);
        burst($urandom_range(2));
        repeat (length) begin
            drive($urandom_range(99) < 70, 1'($urandom()), 1'b1, pick_address(), random_word());
        end
        burst($urandom_range(1, 4));
    endtask

    // Read every word back to back
    task automatic sweep();
        for (int address = 0; address < WORDS; address++) begin
            access(1'b0, 8'(address));
        end
    endtask

    // Main sequence
    initial begin
        done = 1'b0;
        repeat (4) @(posedge clk);

        $display("sram_gate_tb: %s filling %0d words", NAME, WORDS);
        for (int address = 0; address < WORDS; address++) begin
            access(1'b1, 8'(address));
        end
        idle(3);

        while (driven < cycles) begin
            case ($urandom_range(9))
                0, 1, 2: mixed($urandom_range(8, 40));
                3, 4:    burst($urandom_range(4, 32));
                5:       lone($urandom_range(LONG_IDLE, 300));
                6:       lone($urandom_range(2, LONG_IDLE - 1));
                7, 8:    shift_pulse($urandom_range(1, 16));
                default: shift_pulse(1);
            endcase
        end

        $display("sram_gate_tb: %s reading every word back", NAME);
        sweep();
        idle(4);

        // Every kind of stimulus must have run
        if (reads_checked < WORDS || writes_checked < WORDS || shift_accesses == 0 || lone_accesses == 0) begin
            report("coverage", $sformatf("%0d reads, %0d writes, %0d accesses in shift, %0d lone accesses",
                                         reads_checked, writes_checked, shift_accesses, lone_accesses));
        end

        $display("sram_gate_tb: %s %0d cycles, %0d with ce, %0d macro clock edges, %0d reads and %0d writes checked",
                 NAME, edge_cycles, enabled_cycles, macro_edges, reads_checked, writes_checked);
        $display("sram_gate_tb: %s %0d cycles in shift with %0d accesses held off, %0d lone accesses after %0d or more idle cycles",
                 NAME, shift_cycles, shift_accesses, lone_accesses, LONG_IDLE);
        $display("sram_gate_tb: %s errors: read %0d, write %0d, edge %0d, scan %0d, coverage %0d",
                 NAME, read_errors, write_errors, edge_errors, scan_errors, coverage_errors);
        $display("FIGURE sram_gate_%s_edges %0d of %0d cycles", NAME, macro_edges, edge_cycles);
        done = 1'b1;
    end

endmodule

module sram_gate_tb;

    real  period_ns = 0.888;
    int   seed = 1;
    int   cycles = 20000;
    logic clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(seed));
        $timeformat(-9, 3, " ns", 0);
        $display("sram_gate_tb: seed %0d, %0d cycles a memory, clock period %0.3f ns", seed, cycles, period_ns);
        forever #(period_ns / 2.0) clk = !clk;
    end

    // Gated 256x128, gated 256x64 and a free-running 256x128 as control
    int errors_128;
    int errors_64;
    int errors_free;
    bit done_128;
    bit done_64;
    bit done_free;

    sram_gate_lane #(
        .NAME  ("gated128"),
        .WIDTH (128),
        .GATED (1'b1)
    ) u_gated128 (
        .clk    (clk),
        .errors (errors_128),
        .done   (done_128)
    );

    sram_gate_lane #(
        .NAME  ("gated64"),
        .WIDTH (64),
        .GATED (1'b1)
    ) u_gated64 (
        .clk    (clk),
        .errors (errors_64),
        .done   (done_64)
    );

    sram_gate_lane #(
        .NAME  ("free128"),
        .WIDTH (128),
        .GATED (1'b0)
    ) u_free128 (
        .clk    (clk),
        .errors (errors_free),
        .done   (done_free)
    );

    // Wait for every memory, with a watchdog
    initial begin
        int errors;
        fork
            wait (done_128 && done_64 && done_free);
            begin
                repeat (cycles * 3 + 10000) @(posedge clk);
                $display("sram_gate_tb: ERROR watchdog, done %b %b %b", done_128, done_64, done_free);
            end
        join_any
        repeat (2) @(posedge clk);

        errors = errors_128 + errors_64 + errors_free;
        if (errors == 0 && done_128 && done_64 && done_free) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
