// Statistics arbiter and bank unit testbench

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

module top_stats_tb;

    // Clock and reset
    real  period_ns = 0.888;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   errors = 0;
    int   seed = 1;
    string test = "random";
    longint cycle = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = !clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Arbiter and banks under test
    logic [3:0]        event_valid = '0;
    logic [3:0]        event_zero = '0;
    logic [3:0][7:0]   event_assoc = '0;
    logic [3:0][15:0]  event_bytes = '0;
    logic [3:0]        credit;
    logic              read_start = 1'b0;
    logic [1:0]        read_port = '0;
    logic [7:0]        read_index = '0;
    logic              read_done;
    logic [127:0]      read_data;
    logic              zero_applied;
    logic [3:0]        bank_issue_valid;
    logic [3:0][1:0]   bank_issue_kind;
    logic [3:0][7:0]   bank_issue_addr;
    logic [3:0][15:0]  bank_issue_bytes;
    logic [3:0]        bank_issue_ready;
    logic [3:0]        bank_read_valid;
    logic [3:0][127:0] bank_read_data;
    logic [3:0]        bank_zero_done;

    stats_arbiter u_stats_arbiter (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .event_valid      (event_valid),
        .event_zero       (event_zero),
        .event_assoc      (event_assoc),
        .event_bytes      (event_bytes),
        .credit           (credit),
        .read_start       (read_start),
        .read_port        (read_port),
        .read_index       (read_index),
        .read_done        (read_done),
        .read_data        (read_data),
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
            .clk         (clk),
            .rst_n       (rst_n),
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

    task automatic fail(input string text);
        $display("top_stats_tb: ERROR at %0t: %s", $time, text);
        errors++;
    endtask

    // Reference entries, updated when the arbiter takes an event from its queue
    logic [127:0] reference [1024];
    logic [127:0] history [1024][$];
    longint       changed [1024][$];

    typedef struct packed {
        logic        zero;
        logic [7:0]  assoc;
        logic [15:0] bytes;
    } event_t;

    event_t sent [4][$];
    int     credits [4];
    int     zeros_taken;
    int     zeros_applied;
    int     updates;

    function automatic int entry_of(input int port, input logic [7:0] assoc);
        return 256 * port + assoc;
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            for (int p = 0; p < 4; p++) begin
                if (credit[p]) begin
                    event_t taken;
                    int     entry;
                    if (sent[p].size() == 0) begin
                        fail($sformatf("credit of port %0d with its queue empty", p));
                    end else begin
                        taken = sent[p].pop_front();
                        entry = entry_of(p, taken.assoc);
                        if (taken.zero) begin
                            reference[entry] = '0;
                            zeros_taken++;
                        end else begin
                            reference[entry] = {reference[entry][127:64] + 64'd1, reference[entry][63:0] + 64'(taken.bytes)};
                            updates++;
                        end
                        history[entry].push_back(reference[entry]);
                        changed[entry].push_back(cycle);
                    end
                    credits[p]++;
                end
            end
            // The engine has one clear outstanding at most, so one pulse for any bank serves it
            if (zero_applied != |bank_zero_done) begin
                fail("zero write of a bank not reported");
            end
            zeros_applied += $countones(bank_zero_done);
            if (zeros_applied > zeros_taken) begin
                fail("zero write reported before its event left the queue");
            end
        end
    end

    // Event sources: one event a cycle at most per port, each spending a credit
    int  event_gap = 0;
    int  assoc_span = 256;
    bit  zero_events = 1'b1;
    bit  in_step = 1'b0;
    bit  same_bank = 1'b0;
    bit  sending = 1'b0;
    int  step_index [4];
    int  port_wait [4];

    always @(posedge clk) begin
        event_valid <= '0;
        if (rst_n && sending) begin
            for (int p = 0; p < 4; p++) begin
                if (port_wait[p] > 0) begin
                    port_wait[p]--;
                end else if (credits[p] > 0) begin
                    event_t next;
                    next.zero = zero_events && $urandom_range(0, 19) == 0;
                    next.bytes = 16'($urandom);
                    if (in_step) begin
                        next.assoc = 8'(step_index[p]);
                        step_index[p]++;
                    end else if (same_bank) begin
                        next.assoc = {6'($urandom), 2'(4 - p)};
                    end else begin
                        next.assoc = 8'($urandom_range(0, assoc_span - 1));
                    end
                    credits[p]--;
                    sent[p].push_back(next);
                    event_valid[p] <= 1'b1;
                    event_zero[p] <= next.zero;
                    event_assoc[p] <= next.assoc;
                    event_bytes[p] <= next.bytes;
                    port_wait[p] = event_gap > 0 ? event_gap - 1 : $urandom_range(0, 3);
                end
            end
        end
    end

    // AHB reads: one at a time, each must see one whole value of the entry and wait at most one update
    int     reads_checked;
    int     longest_read;

    task automatic read_entry(input int port, input logic [7:0] index);
        int     entry;
        longint started;
        bit     matched;
        entry = entry_of(port, index);
        @(negedge clk);
        read_start = 1'b1;
        read_port = 2'(port);
        read_index = index;
        started = cycle;
        @(negedge clk);
        read_start = 1'b0;
        while (!read_done && cycle - started < 100) begin
            @(negedge clk);
        end
        if (!read_done) begin
            fail("AHB read never answered");
            return;
        end
        if (cycle - started > longest_read) begin
            longest_read = int'(cycle - started);
        end
        matched = read_data == reference[entry];
        for (int h = history[entry].size() - 1; h >= 0 && !matched; h--) begin
            if (changed[entry][h] + 8 < started) begin
                break;
            end
            if (h > 0 && read_data == history[entry][h-1]) begin
                matched = 1'b1;
            end
            if (h == 0 && read_data == 128'd0) begin
                matched = 1'b1;
            end
        end
        if (!matched) begin
            fail($sformatf("read of %0d/%0d gave %h, expected %h", port, index, read_data, reference[entry]));
        end
        reads_checked++;
    endtask

    // Count bank enables over a window
    int enabled_cycles [4];
    int counted_cycles;
    bit counting = 1'b0;

    always @(posedge clk) begin
        if (counting) begin
            counted_cycles++;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_count
        always @(posedge clk) begin
            if (counting && u_stats_bank[b].u_bank.ram_ce) begin
                enabled_cycles[b]++;
            end
        end
    end

    task automatic drain();
        int cycles;
        sending = 1'b0;
        cycles = 0;
        while ((sent[0].size() + sent[1].size() + sent[2].size() + sent[3].size()) != 0 && cycles < 2000) begin
            @(negedge clk);
            cycles++;
        end
        repeat (4) @(negedge clk);
        if (cycles >= 2000) begin
            fail("queues never drained");
        end
    endtask

    task automatic check_all(input int span);
        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < span; i++) begin
                read_entry(p, 8'(i));
            end
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("test=%s", test));
        void'($urandom(seed));
        for (int e = 0; e < 1024; e++) begin
            reference[e] = '0;
        end
        for (int p = 0; p < 4; p++) begin
            credits[p] = 8;
            step_index[p] = 0;
            port_wait[p] = 0;
        end
        zeros_taken = 0;
        zeros_applied = 0;
        updates = 0;
        reads_checked = 0;
        longest_read = 0;
        $display("top_stats_tb: test %s, seed %0d", test, seed);

        // A bank may write before its reset acts, so zero the macros afterwards
        repeat (4) @(negedge clk);
        u_stats_bank[0].u_bank.u_sram.u_macro.clear();
        u_stats_bank[1].u_bank.u_sram.u_macro.clear();
        u_stats_bank[2].u_bank.u_sram.u_macro.clear();
        u_stats_bank[3].u_bank.u_sram.u_macro.clear();
        rst_n = 1'b1;

        case (test)
            "random": begin
                // Few associations, so one entry is updated back to back
                assoc_span = 8;
                sending = 1'b1;
                repeat (100) read_entry($urandom_range(0, 3), 8'($urandom_range(0, 7)));
                drain();
                check_all(8);
                assoc_span = 256;
                sending = 1'b1;
                repeat (200) read_entry($urandom_range(0, 3), 8'($urandom));
                drain();
                check_all(256);
            end
            "same_bank": begin
                // Ports 0 to 3 on indexes 0, 3, 2 and 1 modulo 4 all target bank 0
                zero_events = 1'b0;
                same_bank = 1'b1;
                event_gap = 1;
                sending = 1'b1;
                repeat (50) @(negedge clk);
                counting = 1'b1;
                repeat (400) @(negedge clk);
                counting = 1'b0;
                $display("top_stats_tb: one bank under four ports: %0d updates, bank 0 enabled in %0d of %0d cycles",
                         updates, enabled_cycles[0], counted_cycles);
                if (enabled_cycles[0] < counted_cycles - 2) begin
                    fail("bank 0 not busy every cycle under four ports");
                end
                repeat (30) read_entry($urandom_range(0, 3), 8'($urandom));
                $display("top_stats_tb: longest AHB read under a full bank: %0d cycles", longest_read);
                if (longest_read > 5) begin
                    fail("an AHB read waited for more than one update");
                end
                drain();
                check_all(256);
            end
            "virus": begin
                // Four ports, one event every 8 cycles each, associations in step
                zero_events = 1'b0;
                in_step = 1'b1;
                event_gap = 8;
                sending = 1'b1;
                repeat (40) @(negedge clk);
                counting = 1'b1;
                repeat (800) @(negedge clk);
                counting = 1'b0;
                for (int b = 0; b < 4; b++) begin
                    $display("top_stats_tb: power-virus pattern: bank %0d enabled in %0d of %0d cycles", b, enabled_cycles[b], counted_cycles);
                    if (enabled_cycles[b] * 4 > counted_cycles + 8 || enabled_cycles[b] * 4 < counted_cycles - 8) begin
                        fail("bank rate of the power-virus pattern is not a quarter");
                    end
                end
                drain();
                check_all(256);
            end
            default: fail($sformatf("unknown test %s", test));
        endcase

        $display("top_stats_tb: %0d updates, %0d zeroings, %0d reads checked, longest read %0d cycles",
                 updates, zeros_taken, reads_checked, longest_read);
        if (zeros_applied != zeros_taken) begin
            fail($sformatf("%0d zero events left the queues but %0d were written", zeros_taken, zeros_applied));
        end
        if (longest_read > 5) begin
            fail("an AHB read waited for more than one update");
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
