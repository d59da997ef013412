// Scan shift testbench for a netlist

`timescale 1ns/1ps

module scan_tb;

`include "harness.svh"
`include "chains.svh"
`include "macros.svh"
`include "scan_options.svh"

    localparam real SHIFT_PERIOD_NS = 10.0;
    localparam int RESET_CYCLES = 16;
    localparam int MARGIN = 64;

    int longest;
    int shift_count;
    int faults;
    logic [CHAIN_COUNT-1:0] applied [$];
    int checked [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    bit unknown_seen [OUTPUT_COUNT];
    bit clocks_running = 1'b1;
    realtime last_edge = -1000.0;
    realtime last_change = -1000.0;
    int protocol_faults;

    // Shift clocks, which stop low
    initial begin
        core_clk = 1'b0;
        forever begin
            #(SHIFT_PERIOD_NS / 2);
            if (clocks_running || core_clk)
                core_clk = ~core_clk;
        end
    end

`ifdef NETSIM_FABRIC
    // Run the fabric clock in phase with the core clock, since no chain crosses
    initial begin
        fabric_clk = 1'b0;
        forever begin
            #(SHIFT_PERIOD_NS / 2);
            if (clocks_running || fabric_clk)
                fabric_clk = ~fabric_clk;
        end
    end
`endif

    // Check that scan_en changes only while the clocks are stopped
    // The constraints time no hold from scan_en, so no clock edge may come
    // within one shift period of a change, on either side.
    function automatic void clock_edge(string name);
        if ($realtime - last_change < SHIFT_PERIOD_NS) begin
            protocol_faults++;
            $display("scan: MISS %s rises %0.2f ns after scan_en changed", name, $realtime - last_change);
        end
        last_edge = $realtime;
    endfunction

    always @(posedge core_clk)
        clock_edge("core_clk");

`ifdef NETSIM_FABRIC
    always @(posedge fabric_clk)
        clock_edge("fabric_clk");
`endif

    always @(scan_en) begin
        if ($realtime > 0) begin
            if ($realtime - last_edge < SHIFT_PERIOD_NS) begin
                protocol_faults++;
                $display("scan: MISS scan_en changes %0.2f ns after a clock edge", $realtime - last_edge);
            end
            last_change = $realtime;
        end
    end

    // Check every memory's enables at each core_clk edge in shift mode
    // An unknown enable fails as well, since it does not hold the macro off.
    longint core_cycle = 0;
    int enable_checks = 0;
    int macro_misses [MACRO_COUNT];
    int macro_reads [MACRO_COUNT];
    int macro_writes [MACRO_COUNT];
    int macro_unknown [MACRO_COUNT];
    longint macro_first [MACRO_COUNT];

    always @(posedge core_clk) begin
        core_cycle++;
        if (scan_en === 1'b1) begin
            enable_checks++;
            for (int index = 0; index < MACRO_COUNT; index++) begin
                if (macro_ce[index] === 1'b0 && macro_we[index] === 1'b0)
                    continue;
                if (macro_misses[index] == 0)
                    macro_first[index] = core_cycle;
                macro_misses[index]++;
                if ($isunknown({macro_ce[index], macro_we[index]}))
                    macro_unknown[index]++;
                else if (macro_we[index])
                    macro_writes[index]++;
                else
                    macro_reads[index]++;

                // Name the first cycles, and the first with a known enable high
                if (macro_misses[index] <= 2 || (!$isunknown({macro_ce[index], macro_we[index]})
                        && macro_reads[index] + macro_writes[index] == 1))
                    $display("scan: MISS macro %s ce_in %b we_in %b with scan_en high in core_clk cycle %0d (shift %0d)",
                             MACRO_NAME[index], macro_ce[index], macro_we[index], core_cycle, shift_count);
            end
        end
    end

    // Switch scan_en with the clocks stopped, as the chip's clock controller does
    task automatic switch_scan_enable(logic value);
`ifndef NETSIM_SCAN_EN_RACE
        @(negedge core_clk);
        clocks_running = 1'b0;
        #(2 * SHIFT_PERIOD_NS);
`endif
        scan_en = value;
        $display("scan: scan_en set to %b", value);
`ifndef NETSIM_SCAN_EN_RACE
        #(2 * SHIFT_PERIOD_NS);
        clocks_running = 1'b1;
`endif
    endtask

    // Compare one chain's output after a shift
    function automatic void check_chain(int chain);
        int position;
        logic expected;
        logic observed;
        position = shift_count - CHAIN_LENGTH[chain];
        if (position < 0)
            return;
        expected = applied[position][chain] ^ CHAIN_INVERTS[chain];
        observed = scan_out[chain];
        checked[chain]++;
        if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
                $display("scan: MISS chain %0d shift %0d scan_out %b expected %b (bit applied at shift %0d)",
                         chain, shift_count, observed, expected, position + 1);
        end
        if (position == 0)
            $display("scan: chain %0d flushed after %0d shifts", chain, shift_count);
    endfunction

    initial begin
        logic [CHAIN_COUNT-1:0] pattern;

        longest = 0;
        foreach (CHAIN_LENGTH[chain])
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
        $display("scan: %0d chains, longest %0d flops, %0d shifts", CHAIN_COUNT, longest, longest + MARGIN);

        // Hold the shift mode
        idle_inputs(1'b0);
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_in = '0;

        // Reset the synchronizers, which are not on the chains
        core_rst_n = 1'b0;
`ifdef NETSIM_FABRIC
        fabric_rst_n = 1'b0;
`endif
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
`ifdef NETSIM_FABRIC
        fabric_rst_n = 1'b1;
`endif

        // Shift a random pattern through every chain at once
        shift_count = 0;
        foreach (pattern[chain])
            pattern[chain] = 1'($urandom());
        applied.push_back(pattern);
        scan_in = pattern;
        $display("scan: first bits %h", pattern);
        while (shift_count < longest + MARGIN) begin
            @(negedge core_clk);
            shift_count++;
            for (int chain = 0; chain < CHAIN_COUNT; chain++)
                check_chain(chain);

            // Check every output once all chains are flushed
            if (shift_count >= longest) begin
                for (int index = 0; index < OUTPUT_COUNT; index++)
                    if ($isunknown(output_value(index)) && !unknown_seen[index]) begin
                        unknown_seen[index] = 1'b1;
                        $display("scan: MISS output %s is unknown at shift %0d (%h)", OUTPUT_NAME[index], shift_count,
                                 output_value(index));
                    end
            end
            if (shift_count % 100 == 0)
                $display("scan: %0d shifts", shift_count);

            foreach (pattern[chain])
                pattern[chain] = 1'($urandom());
            applied.push_back(pattern);
            scan_in = pattern;
        end

        // Capture once and return to shift
        // The captured state is not judged; the step shows the scan_en protocol.
        switch_scan_enable(1'b0);
        @(negedge core_clk);
        switch_scan_enable(1'b1);
        repeat (4) @(negedge core_clk);

        // Report each chain
        faults = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("scan: chain %2d  %4d flops  %s  clock %s  %0d bits checked  %0d mismatches  %s", chain,
                     CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "in phase ", CHAIN_CLOCK[chain],
                     checked[chain], mismatches[chain],
                     (mismatches[chain] == 0 && checked[chain] >= MARGIN) ? "PASS" : "FAIL");
            if (mismatches[chain] != 0 || checked[chain] < MARGIN)
                faults++;
        end
        foreach (unknown_seen[index])
            if (unknown_seen[index])
                faults++;

        // Report each memory
        for (int index = 0; index < MACRO_COUNT; index++) begin
            if (macro_misses[index] == 0)
                $display("scan: macro %s held off in %0d shift-mode cycles  PASS", MACRO_NAME[index], enable_checks);
            else
                $display("scan: macro %s not held off in %0d of %0d shift-mode cycles (%0d with we_in high, %0d with ce_in high alone, %0d unknown), first in cycle %0d  FAIL",
                         MACRO_NAME[index], macro_misses[index], enable_checks, macro_writes[index], macro_reads[index],
                         macro_unknown[index], macro_first[index]);
            if (macro_misses[index] != 0)
                faults++;
        end
        if (enable_checks < longest) begin
            $display("scan: MISS memory enables checked in only %0d shift-mode cycles", enable_checks);
            faults++;
        end
        $display("scan: %0d scan_en protocol faults", protocol_faults);
        faults += protocol_faults;
        if (faults != 0) begin
            $display("SCAN FAIL: %0d faults", faults);
            $error("scan shift failed");
        end else begin
            $display("SCAN PASS: %0d chains", CHAIN_COUNT);
        end
        $finish;
    end

endmodule
