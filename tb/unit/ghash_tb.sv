// GHASH collector and tag compare unit testbench

`timescale 1ns/1ps

module ghash_tb #(
    parameter int LANES = 4
);

    localparam int MAX_FRAMES = 400;
    localparam int MAX_BLOCKS = MAX_FRAMES * 44;
    localparam logic [127:0] REDUCTION = {8'he1, 120'b0};

    // Known answers from "The Galois/Counter Mode of Operation (GCM)", test cases 2 and 4
    localparam logic [127:0] CASE2_H = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
    localparam logic [127:0] CASE2_C = 128'h0388dace60b6a392f328c2b971b2fe78;
    localparam logic [127:0] CASE2_LEN = 128'h00000000000000000000000000000080;
    localparam logic [127:0] CASE2_GHASH = 128'hf38cbb1ad69223dcc3457ae5b6b0f885;
    localparam logic [127:0] CASE4_H = 128'hb83b533708bf535d0aa6e52980d53b78;
    localparam logic [127:0] CASE4_GHASH = 128'h698e57f70e6ecc7fd9463b7260a9ae5f;
    localparam logic [127:0] CASE4_BLOCK [7] = '{
        128'hfeedfacedeadbeeffeedfacedeadbeef,
        128'habaddad2000000000000000000000000,
        128'h42831ec2217774244b7221b784d0d49c,
        128'he3aa212f2c02a4e035c17e2329aca12e,
        128'h21d514b25466931c7d8f6a5aac84aa05,
        128'h1ba30b396a0aac973d58e09100000000,
        128'h00000000000000a000000000000001e0
    };
    localparam logic [7:0] CASE2_ASSOC = 8'hc2;
    localparam logic [7:0] CASE4_ASSOC = 8'hc4;

    // Clock and reset
    real  period_ns = 0.888;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            $display("ghash_tb: clock period %0.3f ns", period_ns);
        end
        forever #(period_ns / 2.0) clk = !clk;
    end

    // Collector and tag compare
    logic                  blk_valid;
    logic                  blk_ready;
    logic [127:0]          blk_data;
    logic                  blk_first;
    logic                  blk_last;
    logic [7:0]            blk_assoc;
    logic                  pwr_rd_en;
    logic [7:0]            pwr_rd_assoc;
    logic [LANES*128-1:0]  pwr_rd_data;
    logic                  res_valid;
    logic [127:0]          res_hash;
    logic                  mask_valid;
    logic                  mask_ready;
    logic [127:0]          mask_data;
    logic                  icv_valid;
    logic                  icv_ready;
    logic [127:0]          icv_data;
    logic                  tag_valid;
    logic                  tag_ok;

    ghash_collect #(
        .LANES (LANES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .blk_valid    (blk_valid),
        .blk_ready    (blk_ready),
        .blk_data     (blk_data),
        .blk_first    (blk_first),
        .blk_last     (blk_last),
        .blk_assoc    (blk_assoc),
        .pwr_rd_en    (pwr_rd_en),
        .pwr_rd_assoc (pwr_rd_assoc),
        .pwr_rd_data  (pwr_rd_data),
        .res_valid    (res_valid),
        .res_hash     (res_hash)
    );

    tag_check u_tag (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .mask_valid (mask_valid),
        .mask_ready (mask_ready),
        .mask_data  (mask_data),
        .icv_valid  (icv_valid),
        .icv_ready  (icv_ready),
        .icv_data   (icv_data),
        .res_valid  (res_valid),
        .res_hash   (res_hash),
        .tag_valid  (tag_valid),
        .tag_ok     (tag_ok)
    );

    // Multiply bit by bit, GCM Algorithm 1
    function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
        logic [127:0] z;
        logic [127:0] v;
        z = '0;
        v = y;
        for (int i = 0; i < 128; i++) begin
            if (x[127-i]) begin
                z = z ^ v;
            end
            v = v[0] ? (v >> 1) ^ REDUCTION : v >> 1;
        end
        return z;
    endfunction

    function automatic logic [127:0] random_block();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    // Test settings
    string test_name = "random";
    int    seed = 1;
    int    stall_percent = 30;
    int    mask_late_percent = 20;
    bit    installs = 1'b0;
    int    errors = 0;
    longint cycle = 0;

    // Frames, block stream and hash subkeys
    int           frame_count = 0;
    int           frame_start [MAX_FRAMES];
    int           frame_length [MAX_FRAMES];
    logic [7:0]   frame_assoc [MAX_FRAMES];
    logic [127:0] frame_mask [MAX_FRAMES];
    logic [127:0] frame_icv [MAX_FRAMES];
    logic [127:0] frame_hash [MAX_FRAMES];
    bit           frame_good [MAX_FRAMES];
    bit           frame_known [MAX_FRAMES];
    bit           frame_read [MAX_FRAMES];
    longint       frame_cipher_taken [MAX_FRAMES];
    longint       frame_len_taken [MAX_FRAMES];
    int           block_count = 0;
    logic [127:0] block_data [MAX_BLOCKS];
    bit           block_first [MAX_BLOCKS];
    bit           block_last [MAX_BLOCKS];
    bit           block_cipher_last [MAX_BLOCKS];
    int           block_frame [MAX_BLOCKS];
    logic [127:0] subkey [256];

    // Reference GHASH of a stored frame
    function automatic logic [127:0] reference_hash(input int frame, input logic [127:0] h);
        logic [127:0] y;
        y = '0;
        for (int i = 0; i < frame_length[frame]; i++) begin
            y = gf_multiply(y ^ block_data[frame_start[frame] + i], h);
        end
        return y;
    endfunction

    // Append one frame of blocks to the stream
    function automatic void add_frame(input logic [7:0] assoc, input int blocks, input bit known, input logic [127:0] known_hash);
        int frame;
        frame = frame_count;
        frame_count++;
        frame_start[frame] = block_count;
        frame_length[frame] = blocks;
        frame_assoc[frame] = assoc;
        frame_mask[frame] = random_block();
        frame_good[frame] = known || $urandom_range(99) < 80;
        frame_known[frame] = known;
        frame_hash[frame] = known_hash;
        frame_read[frame] = 1'b0;
        for (int i = 0; i < blocks; i++) begin
            block_data[block_count] = random_block();
            block_first[block_count] = i == 0;
            block_last[block_count] = i == blocks - 1;
            block_cipher_last[block_count] = i == blocks - 2;
            block_frame[block_count] = frame;
            block_count++;
        end
    endfunction

    // Set the tag check value once the frame's subkey is fixed
    function automatic void settle_frame(input int frame, input logic [127:0] h);
        logic [127:0] expected;
        expected = reference_hash(frame, h);
        if (frame_known[frame] && expected != frame_hash[frame]) begin
            $display("ghash_tb: ERROR reference model gives %h for known frame %0d, expected %h", expected, frame, frame_hash[frame]);
            errors++;
        end
        frame_hash[frame] = expected;
        frame_icv[frame] = expected ^ frame_mask[frame] ^ (frame_good[frame] ? 128'b0 : (128'b1 << $urandom_range(127)));
        frame_read[frame] = 1'b1;
    endfunction

    // Add the two known-answer frames
    task automatic add_known_frames();
        int first;
        subkey[CASE2_ASSOC] = CASE2_H;
        subkey[CASE4_ASSOC] = CASE4_H;
        add_frame(CASE2_ASSOC, 2, 1'b1, CASE2_GHASH);
        block_data[frame_start[frame_count-1]] = CASE2_C;
        block_data[frame_start[frame_count-1] + 1] = CASE2_LEN;
        add_frame(CASE4_ASSOC, 7, 1'b1, CASE4_GHASH);
        first = frame_start[frame_count-1];
        for (int i = 0; i < 7; i++) begin
            block_data[first + i] = CASE4_BLOCK[i];
        end
    endtask

    // Block driver: holds a block until taken, and starts a frame only after the previous ICV
    int  next_block = 0;
    int  icv_taken = 0;
    int  blocks_taken = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            blk_valid <= 1'b0;
        end else begin
            if (blk_valid && blk_ready) begin
                if (block_cipher_last[blocks_taken]) begin
                    frame_cipher_taken[block_frame[blocks_taken]] = cycle;
                end
                if (block_last[blocks_taken]) begin
                    frame_len_taken[block_frame[blocks_taken]] = cycle;
                end
                blocks_taken++;
            end
            if (blk_valid && !blk_ready) begin
                blk_valid <= 1'b1;
            end else if (next_block < block_count
                         && (!block_first[next_block] || icv_taken >= block_frame[next_block])
                         && $urandom_range(99) >= stall_percent) begin
                blk_valid <= 1'b1;
                blk_data <= block_data[next_block];
                blk_first <= block_first[next_block];
                blk_last <= block_last[next_block];
                blk_assoc <= block_first[next_block] ? frame_assoc[block_frame[next_block]] : $urandom();
                next_block++;
            end else begin
                blk_valid <= 1'b0;
                blk_data <= random_block();
            end
        end
    end

    // ICV driver: the ICV follows the last ciphertext block, and waits for the subkey when installs run
    int next_icv = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            icv_valid <= 1'b0;
        end else begin
            if (icv_valid && icv_ready) begin
                icv_taken++;
            end
            if (icv_valid && !icv_ready) begin
                icv_valid <= 1'b1;
            end else if (next_icv < frame_count
                         && blocks_taken > frame_start[next_icv] + frame_length[next_icv] - 2
                         && frame_read[next_icv]
                         && $urandom_range(99) >= stall_percent / 2) begin
                icv_valid <= 1'b1;
                icv_data <= frame_icv[next_icv];
                next_icv++;
            end else begin
                icv_valid <= 1'b0;
            end
        end
    end

    // Mask driver: masks run ahead of their frames or come late
    int next_mask = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            mask_valid <= 1'b0;
        end else begin
            if (mask_valid && !mask_ready) begin
                mask_valid <= 1'b1;
            end else if (next_mask < frame_count && $urandom_range(99) >= mask_late_percent) begin
                mask_valid <= 1'b1;
                mask_data <= frame_mask[next_mask];
                next_mask++;
            end else begin
                mask_valid <= 1'b0;
            end
        end
    end

    // Power macros: data only in the cycle after a read, and installs that land between reads
    int next_read = 0;

    function automatic logic [LANES*128-1:0] powers_of(input logic [127:0] h);
        logic [127:0] power;
        logic [LANES*128-1:0] word;
        power = h;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            word[128*lane+:128] = power;
            power = gf_multiply(power, h);
        end
        return word;
    endfunction

    always @(posedge clk) begin
        if (rst_n && pwr_rd_en) begin
            if (next_read >= frame_count) begin
                $display("ghash_tb: ERROR power read with no frame waiting");
                errors++;
            end else begin
                if (pwr_rd_assoc != frame_assoc[next_read]) begin
                    $display("ghash_tb: ERROR frame %0d reads association %h, expected %h", next_read, pwr_rd_assoc, frame_assoc[next_read]);
                    errors++;
                end
                if (installs) begin
                    settle_frame(next_read, subkey[pwr_rd_assoc]);
                end
                next_read++;
            end
            pwr_rd_data <= powers_of(subkey[pwr_rd_assoc]);
        end else begin
            pwr_rd_data <= {random_block(), random_block(), random_block(), random_block()};
        end
        if (installs && $urandom_range(99) < 5) begin
            subkey[$urandom_range(3)] = random_block();
        end
    end

    // Result and tag monitors
    int     next_result = 0;
    int     next_tag = 0;
    int     max_len_to_result = 0;
    int     max_cipher_to_tag = 0;
    longint last_result_cycle = 0;
    int     result_interval_min = 1000;
    int     result_interval_max = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && res_valid) begin
            if (next_result >= next_read) begin
                $display("ghash_tb: ERROR result %0d before its power read", next_result);
                errors++;
            end else if (res_hash !== frame_hash[next_result]) begin
                $display("ghash_tb: ERROR frame %0d hash %h, expected %h", next_result, res_hash, frame_hash[next_result]);
                errors++;
            end
            if (int'(cycle - frame_len_taken[next_result]) > max_len_to_result) begin
                max_len_to_result = int'(cycle - frame_len_taken[next_result]);
            end
            // Time only the stream after the two known-answer frames and the first frame
            if (next_result > 2) begin
                if (int'(cycle - last_result_cycle) < result_interval_min) begin
                    result_interval_min = int'(cycle - last_result_cycle);
                end
                if (int'(cycle - last_result_cycle) > result_interval_max) begin
                    result_interval_max = int'(cycle - last_result_cycle);
                end
            end
            last_result_cycle = cycle;
            next_result++;
        end
        if (rst_n && tag_valid) begin
            if (next_tag >= next_result) begin
                $display("ghash_tb: ERROR tag %0d before its result", next_tag);
                errors++;
            end else if (tag_ok !== frame_good[next_tag]) begin
                $display("ghash_tb: ERROR frame %0d tag_ok %b, expected %b", next_tag, tag_ok, frame_good[next_tag]);
                errors++;
            end
            if (int'(cycle - frame_cipher_taken[next_tag]) > max_cipher_to_tag) begin
                max_cipher_to_tag = int'(cycle - frame_cipher_taken[next_tag]);
            end
            next_tag++;
        end
    end

    // Build the frames of each test
    task automatic build_frames();
        add_known_frames();
        for (int assoc = 0; assoc < 256; assoc++) begin
            if (assoc != CASE2_ASSOC && assoc != CASE4_ASSOC) begin
                subkey[assoc] = random_block();
            end
        end
        if (test_name == "throughput") begin
            for (int frame = 0; frame < 64; frame++) begin
                add_frame(8'(frame), 4, 1'b0, '0);
            end
        end else if (test_name == "latency") begin
            for (int frame = 0; frame < 40; frame++) begin
                add_frame(8'($urandom_range(255)), frame % 3 == 0 ? 9 : 3 + $urandom_range(1, 12), 1'b0, '0);
            end
        end else begin
            for (int frame = 0; frame < 300; frame++) begin
                add_frame(8'($urandom_range(3)), 3 + $urandom_range(1, 40), 1'b0, '0);
            end
        end
        if (!installs) begin
            for (int frame = 0; frame < frame_count; frame++) begin
                settle_frame(frame, subkey[frame_assoc[frame]]);
            end
        end
    endtask

    // Main sequence
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        if (test_name == "throughput" || test_name == "latency") begin
            stall_percent = 0;
            mask_late_percent = 0;
        end else begin
            void'($value$plusargs("stall=%d", stall_percent));
            installs = 1'b1;
        end
        $display("ghash_tb: test %s, seed %0d, stalls %0d%%, installs %0d, %0d lanes", test_name, seed, stall_percent, installs, LANES);

        if (gf_multiply(gf_multiply(CASE2_C, CASE2_H) ^ CASE2_LEN, CASE2_H) != CASE2_GHASH) begin
            $display("ghash_tb: ERROR reference multiply fails test case 2");
            errors++;
        end

        build_frames();
        $display("ghash_tb: %0d frames, %0d blocks", frame_count, block_count);

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        fork
            begin
                while (next_tag < frame_count) begin
                    @(posedge clk);
                    if (next_tag > 0 && next_tag % 50 == 0 && tag_valid) begin
                        $display("ghash_tb: %0d frames checked", next_tag);
                    end
                end
            end
            begin
                repeat (frame_count * 200 + 1000) @(posedge clk);
                $display("ghash_tb: ERROR watchdog, %0d results and %0d tags of %0d frames", next_result, next_tag, frame_count);
                errors++;
            end
        join_any
        repeat (20) @(posedge clk);

        if (next_result != frame_count || next_tag != frame_count) begin
            $display("ghash_tb: ERROR %0d results and %0d tags for %0d frames", next_result, next_tag, frame_count);
            errors++;
        end
        if (LANES >= 4 && test_name == "throughput" && result_interval_max != 8) begin
            $display("ghash_tb: ERROR minimum frames every %0d to %0d cycles, expected 8", result_interval_min, result_interval_max);
            errors++;
        end

        if (LANES == 4 && test_name == "latency" && (max_len_to_result > 16 || max_cipher_to_tag > 22)) begin
            $display("ghash_tb: ERROR latency over the budget of 16 cycles from the length block and 22 from the last ciphertext block");
            errors++;
        end

        $display("FIGURE ghash_len_to_result_cycles %0d", max_len_to_result);
        $display("FIGURE ghash_cipher_to_tag_cycles %0d", max_cipher_to_tag);
        $display("FIGURE ghash_result_interval_cycles %0d %0d", result_interval_min, result_interval_max);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule

// Behavioral stand-in for the kit's clock gate cell, for this bench only
module ICGx2_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
