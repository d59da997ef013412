// Partition control unit bench

`timescale 1ns/1ps

module port_ctrl_tb;

    localparam int MAX_FRAMES = 400;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;

    logic         rx_valid = 1'b0;
    logic         rx_ready;
    logic [127:0] rx_data = '0;
    logic         rx_sop = 1'b0;
    logic         rx_eop = 1'b0;
    logic [3:0]   rx_bytes = '0;
    logic [7:0]   rx_assoc = '0;
    logic         mask_valid = 1'b0;
    logic         mask_ready;
    logic [127:0] mask_data = '0;
    logic         tx_valid;
    logic [127:0] tx_data;
    logic         tx_sop;
    logic         tx_eop;
    logic [3:0]   tx_bytes;
    logic         verdict_valid;
    logic         verdict_pass;
    logic [1:0]   verdict_code;
    logic [7:0]   verdict_assoc;
    logic         verdict_flush;
    logic         inst_valid = 1'b0;
    logic [1:0]   inst_op = '0;
    logic [7:0]   inst_assoc = '0;
    logic [1:0]   inst_index = '0;
    logic [31:0]  inst_data = '0;
    logic         rsp_valid;
    logic [15:0]  rsp_data;
    logic         stat_valid;
    logic         stat_zero;
    logic [7:0]   stat_assoc;
    logic [15:0]  stat_bytes;
    logic         stat_credit = 1'b0;
    logic [11:0]  scan_out;

    auth_port dut (
        .core_clk      (clk),
        .core_rst_n    (rst_n),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (12'd0),
        .scan_out      (scan_out),
        .rx_valid      (rx_valid),
        .rx_ready      (rx_ready),
        .rx_data       (rx_data),
        .rx_sop        (rx_sop),
        .rx_eop        (rx_eop),
        .rx_bytes      (rx_bytes),
        .rx_assoc      (rx_assoc),
        .mask_valid    (mask_valid),
        .mask_ready    (mask_ready),
        .mask_data     (mask_data),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data),
        .tx_sop        (tx_sop),
        .tx_eop        (tx_eop),
        .tx_bytes      (tx_bytes),
        .verdict_valid (verdict_valid),
        .verdict_pass  (verdict_pass),
        .verdict_code  (verdict_code),
        .verdict_assoc (verdict_assoc),
        .verdict_flush (verdict_flush),
        .inst_valid    (inst_valid),
        .inst_op       (inst_op),
        .inst_assoc    (inst_assoc),
        .inst_index    (inst_index),
        .inst_data     (inst_data),
        .rsp_valid     (rsp_valid),
        .rsp_data      (rsp_data),
        .stat_valid    (stat_valid),
        .stat_zero     (stat_zero),
        .stat_assoc    (stat_assoc),
        .stat_bytes    (stat_bytes),
        .stat_credit   (stat_credit)
    );

    always #0.444 clk = ~clk;

    // GHASH reference, bit 0 of a block is its most significant bit
    function automatic logic [127:0] gf_mul(input logic [127:0] x, input logic [127:0] y);
        logic [127:0] z;
        logic [127:0] v;
        z = '0;
        v = y;
        for (int i = 0; i < 128; i++) begin
            if (x[127-i]) begin
                z = z ^ v;
            end
            if (v[0]) begin
                v = (v >> 1) ^ {8'he1, 120'd0};
            end else begin
                v = v >> 1;
            end
        end
        return z;
    endfunction

    // Frames as offered
    typedef struct {
        logic [7:0]   assoc;
        logic [31:0]  seq;
        bit           genuine;
        int           ncipher;
        logic [3:0]   last_bytes;
        logic [127:0] beat [0:15];
        int           nbeats;
        logic [127:0] mask;
    } frame_t;

    frame_t       frames [MAX_FRAMES];
    int           frame_count = 0;
    logic [127:0] subkey [256];

    // Reference window and counts
    logic [31:0]  ref_top [256];
    logic [127:0] ref_seen [256];
    logic [15:0]  ref_fails [256];
    logic [15:0]  ref_drops [256];

    int           cycle = 0;
    int           errors = 0;
    int           verdicts_seen = 0;
    int           beat1_cycle [MAX_FRAMES];
    int           text_cycle [MAX_FRAMES];
    int           worst_latency = 0;
    int           clear_cycle [$];
    logic [7:0]   clear_assoc [$];
    int           outstanding_credits = 0;
    int           stat_expect_pass [$];
    logic [7:0]   stat_expect_assoc [$];
    logic [15:0]  stat_expect_bytes [$];
    logic [63:0]  rsp_expect [$];
    int           codes_seen [4];
    int           passes = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic int frame_bytes(input int index);
        return 16 * (frames[index].ncipher - 1) + ((frames[index].last_bytes == 0) ? 16 : int'(frames[index].last_bytes));
    endfunction

    // Build a frame with its ICV
    task automatic make_frame(input logic [7:0] assoc, input logic [31:0] seq, input bit genuine,
                              input int ncipher, input logic [3:0] last_bytes);
        frame_t f;
        logic [127:0] hash;
        logic [127:0] block;
        int bytes;
        f.assoc = assoc;
        f.seq = seq;
        f.genuine = genuine;
        f.ncipher = ncipher;
        f.last_bytes = last_bytes;
        f.nbeats = ncipher + 3;
        f.beat[0] = {$urandom, $urandom, $urandom, $urandom};
        f.beat[1] = {$urandom, $urandom, $urandom, seq};
        for (int i = 0; i < ncipher; i++) begin
            f.beat[2+i] = {$urandom, $urandom, $urandom, $urandom};
        end
        f.mask = {$urandom, $urandom, $urandom, $urandom};
        hash = '0;
        bytes = 0;
        for (int i = 0; i < ncipher + 2; i++) begin
            block = f.beat[i];
            if (i == ncipher + 1 && last_bytes != 0) begin
                block = block & ~(128'hffff_ffff_ffff_ffff_ffff_ffff_ffff_ffff >> (8 * last_bytes));
            end
            hash = gf_mul(hash ^ block, subkey[assoc]);
        end
        bytes = 16 * (ncipher - 1) + ((last_bytes == 0) ? 16 : int'(last_bytes));
        hash = gf_mul(hash ^ {64'd256, 64'(8 * bytes)}, subkey[assoc]);
        f.beat[ncipher + 2] = hash ^ f.mask;
        if (!genuine) begin
            f.beat[ncipher + 2][5] = ~f.beat[ncipher + 2][5];
        end
        frames[frame_count] = f;
        frame_count++;
    endtask

    // Install command and its response, a power word as four beats of 32 bits
    int           response_lengths [$];
    logic [63:0]  response_word;

    task automatic command(input logic [1:0] op, input logic [7:0] assoc, input logic [1:0] index,
                           input logic [127:0] data);
        int wait_cycles;
        int beats;
        response_lengths.push_back(op[1] ? 4 : 1);
        beats = (op == 2'd0) ? 4 : 1;
        for (int b = 0; b < beats; b++) begin
            @(negedge clk);
            inst_valid = 1'b1;
            inst_op = op;
            inst_assoc = assoc;
            inst_index = index;
            // Drive noise with a clear or count read, whose data is ignored
            inst_data = (op == 2'd0) ? data[127 - 32 * b -: 32] : $urandom;
        end
        @(negedge clk);
        inst_valid = 1'b0;
        inst_data = $urandom;
        wait_cycles = 0;
        while (!rsp_valid) begin
            @(negedge clk);
            wait_cycles++;
            if (wait_cycles > 200) begin
                $error("install command %0d on %0d got no response", op, assoc);
                errors++;
                break;
            end
        end

        // Collect the four beats of a count word
        response_word = {48'd0, rsp_data};
        if (rsp_valid && op[1]) begin
            for (int b = 1; b < 4; b++) begin
                @(negedge clk);
                if (!rsp_valid) begin
                    $error("count response on %0d cut after %0d beats", assoc, b);
                    errors++;
                end
                response_word = {response_word[47:0], rsp_data};
            end
        end else if (rsp_valid && rsp_data !== 16'd0) begin
            $error("response to command %0d on %0d carries %h", op, assoc, rsp_data);
            errors++;
        end
    endtask

    // Check the length of each response and rsp_data between responses
    int response_run = 0;

    always @(negedge clk) begin
        if (rst_n && rsp_valid) begin
            response_run++;
        end else begin
            if (response_run != 0) begin
                if (response_lengths.size() == 0) begin
                    $error("response of %0d cycles without a command", response_run);
                    errors++;
                end else if (response_run != response_lengths.pop_front()) begin
                    $error("response lasted %0d cycles", response_run);
                    errors++;
                end
            end
            response_run = 0;
            if (rst_n && rsp_data !== 16'd0) begin
                $error("rsp_data %h without rsp_valid", rsp_data);
                errors++;
            end
        end
    end

    // Install H to H^4 and clear the association
    task automatic install(input logic [7:0] assoc, input bit new_key);
        logic [127:0] power;
        if (new_key) begin
            subkey[assoc] = {$urandom, $urandom, $urandom, $urandom};
        end
        power = subkey[assoc];
        for (int n = 0; n < 4; n++) begin
            command(2'd0, assoc, 2'(n), power);
            power = gf_mul(power, subkey[assoc]);
        end
        command(2'd1, assoc, 2'd0, '0);
    endtask

    // Drive rx, one beat a cycle when the partition takes it
    int next_frame = 0;
    int stall_percent = 0;

    task automatic send_frames(input int upto);
        while (next_frame < upto) begin
            for (int b = 0; b < frames[next_frame].nbeats; b++) begin
                @(negedge clk);
                while ($urandom_range(99) < stall_percent && b != frames[next_frame].nbeats - 1) begin
                    rx_valid = 1'b0;
                    @(negedge clk);
                end
                rx_valid = 1'b1;
                rx_data = frames[next_frame].beat[b];
                rx_sop = b == 0;
                rx_eop = b == frames[next_frame].nbeats - 1;
                rx_assoc = (b == 0) ? frames[next_frame].assoc : 8'hxx;
                rx_bytes = (b == frames[next_frame].nbeats - 2) ? frames[next_frame].last_bytes : 4'd0;
                while (!rx_ready) begin
                    @(negedge clk);
                end
            end
            next_frame++;
        end
        @(negedge clk);
        rx_valid = 1'b0;
    endtask

    // Masks in frame order, always ahead of their frames
    int next_mask = 0;

    always @(negedge clk) begin
        if (rst_n && next_mask < frame_count && next_mask <= next_frame + 2) begin
            mask_valid <= 1'b1;
            mask_data <= frames[next_mask].mask;
        end else begin
            mask_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (mask_valid && mask_ready) begin
            next_mask <= next_mask + 1;
        end
    end

    // Record beat times for the latency and stale rules
    int taken_frame = 0;
    int taken_beat = 0;
    logic [127:0] tx_expect_data [$];
    logic [5:0]   tx_expect_ctrl [$];
    int           tx_expect_cycle [$];

    always @(posedge clk) begin
        if (rx_valid && rx_ready) begin
            tx_expect_data.push_back(rx_data);
            tx_expect_ctrl.push_back({rx_sop, rx_eop, rx_bytes});
            tx_expect_cycle.push_back(cycle + 2);
            if (taken_beat == 1) begin
                beat1_cycle[taken_frame] = cycle;
            end
            if (taken_beat == frames[taken_frame].nbeats - 2) begin
                text_cycle[taken_frame] = cycle;
            end
            if (rx_eop) begin
                taken_frame <= taken_frame + 1;
                taken_beat <= 0;
            end else begin
                taken_beat <= taken_beat + 1;
            end
        end
    end

    // Check tx against rx, two cycles later
    always @(posedge clk) begin
        if (rst_n && tx_valid) begin
            if (tx_expect_data.size() == 0) begin
                $error("tx beat without an rx beat");
                errors++;
            end else begin
                if (tx_data !== tx_expect_data[0] || {tx_sop, tx_eop, tx_bytes} !== tx_expect_ctrl[0]
                    || cycle != tx_expect_cycle[0]) begin
                    $error("tx beat differs from rx or is not 2 cycles late");
                    errors++;
                end
                void'(tx_expect_data.pop_front());
                void'(tx_expect_ctrl.pop_front());
                void'(tx_expect_cycle.pop_front());
            end
        end
    end

    // Watch clears as the store grants them, to place the stale boundary
    always @(posedge clk) begin
        if (dut.u_replay.clear_grant) begin
            clear_cycle.push_back(cycle);
            clear_assoc.push_back(dut.u_replay.clear_assoc);
        end
    end

    // Expected verdict of the next frame from the reference window
    function automatic bit is_stale(input int index);
        for (int i = 0; i < clear_cycle.size(); i++) begin
            if (clear_assoc[i] == frames[index].assoc && clear_cycle[i] > beat1_cycle[index]
                && clear_cycle[i] <= cycle - 4) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    always @(posedge clk) begin
        int index;
        int expect_code;
        bit expect_pass;
        logic [7:0] a;
        logic [31:0] s;
        logic [31:0] t;
        if (rst_n && verdict_valid) begin
            index = verdicts_seen;
            a = frames[index].assoc;
            s = frames[index].seq;
            t = ref_top[a];
            expect_pass = 1'b0;
            if (is_stale(index)) begin
                expect_code = 0;
            end else if (!frames[index].genuine) begin
                expect_code = 1;
                ref_fails[a] = (ref_fails[a] == 16'hffff) ? ref_fails[a] : ref_fails[a] + 1'b1;
            end else if (s > t) begin
                expect_code = 0;
                expect_pass = 1'b1;
                ref_seen[a] = (s - t >= 128) ? 128'd1 : ((ref_seen[a] << (s - t)) | 128'd1);
                ref_top[a] = s;
            end else if (t - s >= 128) begin
                expect_code = 3;
            end else if (ref_seen[a][t - s]) begin
                expect_code = 2;
            end else begin
                expect_code = 0;
                expect_pass = 1'b1;
                ref_seen[a][t - s] = 1'b1;
            end
            if (!expect_pass && expect_code >= 2) begin
                ref_drops[a] = (ref_drops[a] == 16'hffff) ? ref_drops[a] : ref_drops[a] + 1'b1;
            end
            if (verdict_pass !== expect_pass || verdict_code !== 2'(expect_code) || verdict_assoc !== a) begin
                $error("frame %0d (assoc %0d seq %0d genuine %0d): verdict pass %0d code %0d, expected pass %0d code %0d",
                       index, a, s, frames[index].genuine, verdict_pass, verdict_code, expect_pass, expect_code);
                errors++;
            end
            if (expect_pass) begin
                passes++;
            end else begin
                codes_seen[expect_code]++;
            end
            if (expect_pass) begin
                stat_expect_assoc.push_back(a);
                stat_expect_bytes.push_back(16'(frame_bytes(index)));
            end
            if (cycle - text_cycle[index] > worst_latency) begin
                worst_latency = cycle - text_cycle[index];
            end
            if (cycle - text_cycle[index] > 28) begin
                $error("frame %0d: verdict %0d cycles after its last ciphertext beat", index, cycle - text_cycle[index]);
                errors++;
            end
            verdicts_seen++;
        end
    end

    // Clears land in the reference after the verdicts of their cycle
    always @(posedge clk) begin
        if (dut.u_replay.clear_grant) begin
            #0.1;
            ref_top[dut.u_replay.clear_assoc] = '0;
            ref_seen[dut.u_replay.clear_assoc] = 128'd1;
            ref_fails[dut.u_replay.clear_assoc] = '0;
            ref_drops[dut.u_replay.clear_assoc] = '0;
        end
    end

    // Statistics events, with credits returned after a short random delay
    int credit_delay = 0;

    always @(posedge clk) begin
        logic event_valid;
        logic event_zero;
        logic [7:0] event_assoc;
        logic [15:0] event_bytes;
        event_valid = rst_n && stat_valid;
        event_zero = stat_zero;
        event_assoc = stat_assoc;
        event_bytes = stat_bytes;
        #0.05;
        if (event_valid) begin
            outstanding_credits++;
            if (outstanding_credits > 8) begin
                $error("statistics event beyond the 8 credits");
                errors++;
            end
            if (!event_zero) begin
                if (stat_expect_assoc.size() == 0 || event_assoc !== stat_expect_assoc[0]
                    || event_bytes !== stat_expect_bytes[0]) begin
                    $error("unexpected statistics event for association %0d", event_assoc);
                    errors++;
                end
                if (stat_expect_assoc.size() != 0) begin
                    void'(stat_expect_assoc.pop_front());
                    void'(stat_expect_bytes.pop_front());
                end
            end
        end
    end

    always @(negedge clk) begin
        stat_credit <= 1'b0;
        if (outstanding_credits > 0) begin
            if (credit_delay == 0) begin
                stat_credit <= 1'b1;
                outstanding_credits--;
                credit_delay = $urandom_range(6);
            end else begin
                credit_delay--;
            end
        end
    end

    // Count word against every reference state seen while the command waits
    task automatic read_counts(input logic [7:0] assoc);
        logic [63:0] seen_words [$];
        bit waiting;
        bit matched;
        waiting = 1'b1;
        fork
            begin
                command(2'd2, assoc, 2'd0, '0);
                waiting = 1'b0;
            end
            while (waiting) begin
                seen_words.push_back({ref_top[assoc], ref_fails[assoc], ref_drops[assoc]});
                @(negedge clk);
            end
        join
        matched = 1'b0;
        foreach (seen_words[i]) begin
            if (response_word === seen_words[i]) begin
                matched = 1'b1;
            end
        end
        if (!matched) begin
            $error("count word of %0d is %h, expected %h", assoc, response_word, seen_words[0]);
            errors++;
        end else begin
            $display("count word of association %0d: %h", assoc, response_word);
        end
    endtask

    task automatic drain();
        int idle;
        idle = 0;
        while (verdicts_seen < next_frame && idle < 2000) begin
            @(negedge clk);
            idle++;
        end
        if (verdicts_seen != next_frame) begin
            $error("%0d frames without a verdict", next_frame - verdicts_seen);
            errors++;
        end
    endtask

    // Watchdog
    initial begin
        #200000;
        $error("watchdog: the bench did not finish");
        $display("BENCH FAIL");
        $finish;
    end

    // Reset checks: closed ports and the flush flag
    logic reset_before = 1'b0;

    always @(posedge clk) begin
        reset_before <= !rst_n;
        if (cycle > 2 && !rst_n) begin
            if (rx_ready !== 1'b0 || mask_ready !== 1'b0 || tx_valid !== 1'b0 || verdict_valid !== 1'b0) begin
                $error("a port is open while the partition is in reset");
                errors++;
            end
        end
        if (cycle > 2 && verdict_flush !== reset_before) begin
            $error("verdict_flush does not follow the reset a cycle later");
            errors++;
        end
    end

    initial begin
        logic [7:0] a;
        logic [31:0] base;

        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Install four associations
        $display("install: associations 1 to 4");
        for (int i = 1; i <= 4; i++) begin
            install(8'(i), 1'b1);
        end
        read_counts(8'd1);

        // Basic window: new, replayed, back-to-back minimum frames of one association
        $display("frames: new, replayed and back to back on one association");
        make_frame(8'd1, 32'd1, 1'b1, 1, 4'd0);
        make_frame(8'd1, 32'd2, 1'b1, 1, 4'd5);
        make_frame(8'd1, 32'd2, 1'b1, 1, 4'd0);
        make_frame(8'd1, 32'd0, 1'b1, 1, 4'd0);
        make_frame(8'd2, 32'd7, 1'b1, 3, 4'd9);
        make_frame(8'd1, 32'd3, 1'b1, 1, 4'd0);
        make_frame(8'd1, 32'd3, 1'b1, 1, 4'd0);
        send_frames(frame_count);
        drain();
        read_counts(8'd1);

        // Forged frame far ahead must not push a genuine one out
        $display("frames: forged ahead of genuine, distances 0, 1, 127, 128, 129 and 2^31");
        make_frame(8'd3, 32'd1000, 1'b1, 1, 4'd0);
        make_frame(8'd3, 32'd1000, 1'b0, 1, 4'd0);
        make_frame(8'd3, 32'd1001, 1'b1, 1, 4'd0);
        make_frame(8'd3, 32'd1129, 1'b0, 1, 4'd0);
        make_frame(8'd3, 32'd1002, 1'b1, 1, 4'd0);
        make_frame(8'd3, 32'd1130, 1'b0, 1, 4'd0);
        make_frame(8'd3, 32'd1003, 1'b1, 2, 4'd1);
        make_frame(8'd3, 32'd1131, 1'b0, 1, 4'd0);
        make_frame(8'd3, 32'd1004, 1'b1, 1, 4'd0);
        make_frame(8'd3, 32'h8000_0000 + 32'd1004, 1'b0, 1, 4'd0);
        make_frame(8'd3, 32'd1005, 1'b1, 1, 4'd0);
        send_frames(frame_count);
        drain();

        // Too old and the window edge
        $display("frames: window edge and too old");
        make_frame(8'd4, 32'd300, 1'b1, 1, 4'd0);
        make_frame(8'd4, 32'd173, 1'b1, 1, 4'd0);
        make_frame(8'd4, 32'd172, 1'b1, 1, 4'd0);
        make_frame(8'd4, 32'd173, 1'b1, 1, 4'd0);
        make_frame(8'd4, 32'd428, 1'b1, 1, 4'd0);
        make_frame(8'd4, 32'd300, 1'b1, 1, 4'd0);
        make_frame(8'd4, 32'd301, 1'b1, 6, 4'd0);
        send_frames(frame_count);
        drain();
        read_counts(8'd4);

        // Clear while frames of the association are in flight
        $display("install: clear with frames in flight");
        for (int i = 0; i < 6; i++) begin
            make_frame(8'd2, 32'd20 + 32'(i), 1'b1, 1 + (i % 3), 4'd0);
        end
        fork
            send_frames(frame_count);
            begin
                repeat (9) @(negedge clk);
                command(2'd1, 8'd2, 2'd0, '0);
            end
        join
        drain();
        read_counts(8'd2);

        // Clear at every offset around one frame's commit
        $display("install: clear at each cycle offset around a commit");
        for (int offset = 0; offset < 40; offset += 1) begin
            make_frame(8'd2, 32'd100 + 32'(offset), 1'b1, 1, 4'd0);
            make_frame(8'd2, 32'd100 + 32'(offset), 1'b1, 1, 4'd0);
            fork
                send_frames(frame_count);
                begin
                    repeat (offset) @(negedge clk);
                    command(2'd1, 8'd2, 2'd0, '0);
                end
            join
            drain();
        end

        // Random stream with stalls
        $display("frames: random stream over four associations");
        stall_percent = 20;
        base = 32'd5000;
        for (int i = 0; i < 150; i++) begin
            a = 8'(1 + $urandom_range(3));
            make_frame(a, base + 32'($urandom_range(200)), $urandom_range(9) != 0,
                       1 + $urandom_range(6), 4'($urandom_range(15)));
        end
        fork
            send_frames(frame_count);
            begin
                repeat (400) @(negedge clk);
                read_counts(8'd3);
                repeat (300) @(negedge clk);
                install(8'd4, 1'b0);
            end
        join
        drain();
        for (int i = 1; i <= 4; i++) begin
            read_counts(8'(i));
        end

        $display("verdicts %0d: pass %0d, stale %0d, tag %0d, replayed %0d, too old %0d", verdicts_seen,
                 passes, codes_seen[0], codes_seen[1], codes_seen[2], codes_seen[3]);
        $display("FIGURE verdict_cycles %0d", worst_latency);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
