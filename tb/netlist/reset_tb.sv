// Four-state reset testbench for a netlist

`timescale 1ns/1ps

module reset_tb;

`include "harness.svh"

    localparam real CORE_PERIOD_NS = 0.888;
    localparam real FABRIC_PERIOD_NS = 2.0;
    localparam real FABRIC_START_NS = 0.37;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int FABRIC_RESET_CYCLES = 8;
    localparam int FABRIC_QUIET_EDGE = 4;
    localparam int WINDOW_CYCLES = 64;

    typedef enum {CONTROL, DATA} kind_t;

    kind_t kind [OUTPUT_COUNT];
    bit fabric_side [OUTPUT_COUNT];
    int index_of [string];
    int faults;
    int core_cycle;
    int fabric_cycle;
    int core_released_at;
    int fabric_released_at;
    int reported [OUTPUT_COUNT];
    bit core_done;
    bit fabric_done;

    // Sort the outputs into control outputs and data under a valid
    function automatic bit ends_with(string text, string tail);
        if (text.len() < tail.len())
            return 1'b0;
        return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
    endfunction

    function automatic bit starts_with(string text, string head);
        if (text.len() < head.len())
            return 1'b0;
        return text.substr(0, head.len() - 1) == head;
    endfunction

    function automatic void classify();
        for (int index = 0; index < OUTPUT_COUNT; index++) begin
            string name;
            name = OUTPUT_NAME[index];
            index_of[name] = index;
            fabric_side[index] = starts_with(name, "ahb_");
            if (ends_with(name, "_ready") || ends_with(name, "_valid") || ends_with(name, "_flush") ||
                name == "ahb_readyout" || name == "ahb_resp" || name == "rsp_data")
                kind[index] = CONTROL;
            else if (starts_with(name, "tx") || starts_with(name, "verdict") || starts_with(name, "stat_") ||
                     name == "ahb_rdata" || name == "scan_out")
                kind[index] = DATA;
            else begin
                $display("xsim: FAIL output %s is neither a control output nor known data", name);
                faults++;
                kind[index] = CONTROL;
            end
            $display("xsim: %s %s", name, kind[index] == CONTROL ? "control" : "data, not judged");
        end
    endfunction

    function automatic logic [127:0] value(string name);
        return output_value(index_of[name]);
    endfunction

    function automatic void miss(int index, string text);
        faults++;
        if (reported[index] < 3)
            $display("xsim: MISS core cycle %0d fabric cycle %0d: %s %s (%h)", core_cycle, fabric_cycle,
                     OUTPUT_NAME[index], text, output_value(index));
        reported[index]++;
    endfunction

    // Check one side's outputs in a cycle
    // A flush holds its port's ready and valid outputs low, and rsp_data is 0
    // without rsp_valid, once the core side has been reset.
    function automatic void check_side(bit fabric, bit after_release, bit core_was_flushed);
        for (int index = 0; index < OUTPUT_COUNT; index++) begin
            string name;
            if (fabric_side[index] != fabric)
                continue;
            name = OUTPUT_NAME[index];
            if (after_release && kind[index] == CONTROL && $isunknown(output_value(index)))
                miss(index, "is unknown after reset");
            if (ends_with(name, "_flush") && output_value(index) === 128'd1) begin
                string port;
                port = name.substr(7, name.len() - 7);
                check_low({"rx", port, "_ready"}, name);
                check_low({"mask", port, "_ready"}, name);
                check_low({"tx", port, "_valid"}, name);
                check_low({"verdict", port, "_valid"}, name);
            end
            if (name == "rsp_data" && core_was_flushed && value("rsp_valid") === 128'd0 &&
                output_value(index) !== 128'd0)
                miss(index, "is not 0 without rsp_valid");
        end
    endfunction

    function automatic void check_low(string name, string flush);
        if (!index_of.exists(name)) begin
            $display("xsim: FAIL no output %s beside %s", name, flush);
            faults++;
            return;
        end
        if (value(name) !== 128'd0)
            miss(index_of[name], {"is not low while ", flush, " is high"});
    endfunction

    // Clocks
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
    end

`ifdef NETSIM_FABRIC
    initial begin
        fabric_clk = 1'b0;
        #(FABRIC_START_NS);
        forever #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
    end
`endif

    // Apply the resets from time 0 with the inputs idle
    initial begin
        faults = 0;
        core_cycle = 0;
        fabric_cycle = 0;
        core_released_at = -1;
        fabric_released_at = -1;
        classify();
        idle_inputs(1'b1);
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        core_rst_n = 1'b0;
`ifdef NETSIM_FABRIC
        fabric_rst_n = 1'b0;
        ahb_ready = 1'b1;
`endif
        $display("xsim: both resets asserted at time 0, core for %0d cycles, fabric for %0d", CORE_RESET_CYCLES,
                 FABRIC_RESET_CYCLES);

        // Show that the run starts from unknown values
        #0.1;
        begin
            int unknown;
            int control;
            unknown = 0;
            control = 0;
            for (int index = 0; index < OUTPUT_COUNT; index++)
                if (kind[index] == CONTROL) begin
                    control++;
                    if ($isunknown(output_value(index)))
                        unknown++;
                end
            $display("xsim: %0d of %0d control outputs unknown before the first clock edge", unknown, control);
        end
    end

    // Judge the core side at each falling edge
    initial begin
        bit flushed;
        bit fallen;
        flushed = 1'b0;
        fallen = 1'b0;
        core_done = 1'b0;
        forever begin
            @(negedge core_clk);
            core_cycle++;
            for (int index = 0; index < OUTPUT_COUNT; index++)
                if (ends_with(OUTPUT_NAME[index], "_flush") && output_value(index) === 128'd1)
                    flushed = 1'b1;
            check_side(1'b0, core_released_at >= 0, flushed);
            if (core_cycle == CORE_RESET_CYCLES) begin
                for (int index = 0; index < OUTPUT_COUNT; index++)
                    if (ends_with(OUTPUT_NAME[index], "_flush") && output_value(index) !== 128'd1)
                        miss(index, "is not high at the end of the minimum core reset");
                core_rst_n = 1'b1;
                core_released_at = core_cycle;
                $display("xsim: core reset released after cycle %0d", core_cycle);
            end
            if (core_released_at >= 0 && !fallen) begin
                fallen = 1'b1;
                for (int index = 0; index < OUTPUT_COUNT; index++)
                    if (ends_with(OUTPUT_NAME[index], "_flush") && output_value(index) !== 128'd0)
                        fallen = 1'b0;
                if (fallen)
                    $display("xsim: every flush low at core cycle %0d", core_cycle);
            end
            if (core_released_at >= 0 && (core_cycle - core_released_at) % 16 == 0)
                $display("xsim: core cycle %0d, %0d faults so far", core_cycle, faults);
            if (core_released_at >= 0 && core_cycle - core_released_at == WINDOW_CYCLES) begin
                if (!fallen) begin
                    $display("xsim: MISS a flush is still not low %0d cycles after the core reset", WINDOW_CYCLES);
                    faults++;
                end
                core_done = 1'b1;
            end
        end
    end

    // Judge the fabric side at each falling edge
`ifdef NETSIM_FABRIC
    initial begin
        fabric_done = 1'b0;
        forever begin
            @(negedge fabric_clk);
            fabric_cycle++;
            check_side(1'b1, fabric_released_at >= 0, 1'b0);
            if (fabric_released_at < 0 && fabric_cycle >= FABRIC_QUIET_EDGE) begin
                if (value("ahb_readyout") !== 128'd1)
                    miss(index_of["ahb_readyout"], "is not high in the fabric reset");
                if (value("ahb_resp") !== 128'd0)
                    miss(index_of["ahb_resp"], "is not OKAY in the fabric reset");
            end
            if (fabric_cycle == FABRIC_RESET_CYCLES) begin
                fabric_rst_n = 1'b1;
                fabric_released_at = fabric_cycle;
                $display("xsim: fabric reset released after cycle %0d", fabric_cycle);
            end
            if (fabric_released_at >= 0 && fabric_cycle - fabric_released_at == WINDOW_CYCLES)
                fabric_done = 1'b1;
        end
    end
`else
    initial fabric_done = 1'b1;
`endif

    // End once both sides have had their window
    initial begin
        wait (core_done && fabric_done);
        for (int index = 0; index < OUTPUT_COUNT; index++)
            if (kind[index] == DATA && $isunknown(output_value(index)))
                $display("xsim: data output %s is unknown at the end (not judged)", OUTPUT_NAME[index]);
        if (faults != 0) begin
            $display("XSIM FAIL: %0d faults", faults);
            $error("four-state reset run failed");
        end else begin
            $display("XSIM PASS: control outputs known for %0d cycles of each clock after reset", WINDOW_CYCLES);
        end
        $finish;
    end

endmodule
