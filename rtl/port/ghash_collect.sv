// GHASH block collector and lane control

module ghash_collect #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 blk_valid,
    output logic                 blk_ready,
    input  logic [127:0]         blk_data,
    input  logic                 blk_first,
    input  logic                 blk_last,
    input  logic [7:0]           blk_assoc,
    output logic                 pwr_rd_en,
    output logic [7:0]           pwr_rd_assoc,
    input  logic [LANES*128-1:0] pwr_rd_data,
    output logic                 res_valid,
    output logic [127:0]         res_hash
);

    localparam int COUNT_BITS = $clog2(LANES + 1);
    localparam logic [COUNT_BITS-1:0] LAST_SLOT = COUNT_BITS'(LANES - 1);

    // Swap between GCM bit order and polynomial order
    function automatic logic [127:0] reflect(input logic [127:0] value);
        return {<<{value}};
    endfunction

    // Buffer state
    logic [127:0]          slot [LANES];
    logic [COUNT_BITS-1:0] count;
    logic                  group_done;
    logic                  group_first;
    logic                  group_last;
    logic                  buffer_clk;

    // Pass state
    logic                  running;
    logic [2:0]            step;
    logic                  pass_last;
    logic                  carry_pending;
    logic [LANES-1:0]      lane_active;
    logic [LANES-1:0]      carry_lane;
    logic [LANES-1:0]      sum_mask;

    // Power state
    logic                  power_requested;
    logic                  power_capture;
    logic                  power_ready;

    // Handshake and load decisions
    logic                  lanes_free;
    logic                  power_ok;
    logic                  accept;
    logic                  completes;
    logic                  load_buffered;
    logic                  load_bypass;
    logic                  load;
    logic                  load_last;
    logic                  step_first;
    logic [COUNT_BITS-1:0] group_size;
    logic [LANES-1:0]      next_active;
    logic [LANES-1:0]      next_carry;
    logic [LANES-1:0]      carry_now;
    logic [LANES-1:0]      carry_later;
    logic [LANES-1:0]      carry_inject;

    // Lane connections
    logic [127:0]          lane_block [LANES];
    logic [127:0]          lane_product [LANES];
    logic [15:0]           lane_top_next [LANES];
    logic [127:0]          product_sum;
    logic [15:0]           carry_top_sum;

    assign lanes_free = !running || step == 3'd7;
    assign power_ok = !group_first || power_ready || power_capture;

    // Refuse blocks while a complete group waits, also in the cycle it starts, to bound the verdict latency
    assign blk_ready = !group_done;
    assign accept = blk_valid && blk_ready;

    // Decide whether the block completes its group
    assign load_buffered = group_done && lanes_free && power_ok;
    assign completes = blk_last || count == LAST_SLOT;

    // Start the group at once when its last block meets free lanes
    assign load_bypass = accept && completes && lanes_free && power_ok;
    assign load = load_buffered || load_bypass;

    // Select the group from registers alone, because a load while no group waits can only be a bypass
    assign load_last = group_done ? group_last : blk_last;
    assign group_size = group_done ? count : count + 1'b1;

    // Right-align the group and pick its carry lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_align
        if (lane == LANES - 1) begin : g_end
            assign lane_block[lane] = group_done ? slot[lane] : blk_data;
        end else begin : g_inner
            assign lane_block[lane] = group_done ? slot[lane] : slot[lane+1];
        end

        assign next_active[lane] = lane >= LANES - int'(group_size);
        assign next_carry[lane] = carry_pending && lane == LANES - int'(group_size);
        assign carry_now[lane] = running && lanes_free && next_carry[lane];
        assign carry_later[lane] = !running && next_carry[lane];
        assign carry_inject[lane] = step_first && carry_lane[lane];
    end

    // Shift blocks in from the top slot, so that a short last group ends right-aligned
    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (accept && !load_bypass),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        for (int index = 0; index < LANES - 1; index++) begin
            slot[index] <= slot[index+1];
        end
        slot[LANES-1] <= blk_data;
    end

    // Track the buffered group
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
            group_done <= 1'b0;
            group_first <= 1'b0;
            group_last <= 1'b0;
        end else if (load_bypass) begin
            count <= '0;
            group_done <= 1'b0;
            group_first <= 1'b0;
            group_last <= 1'b0;
        end else if (accept) begin
            count <= count + 1'b1;
            group_done <= completes;
            group_first <= count == '0 ? blk_first : group_first;
            group_last <= blk_last;
        end else if (load_buffered) begin
            count <= '0;
            group_done <= 1'b0;
            group_first <= 1'b0;
            group_last <= 1'b0;
        end
    end

    // Latch the association of the frame being collected
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pwr_rd_assoc <= '0;
        end else if (accept && blk_first) begin
            pwr_rd_assoc <= blk_assoc;
        end
    end

    // Read the powers once the running pass no longer needs the old ones
    // The read also waits for the frame's second block (beat 1), so that a frame
    // which a clear leaves fresh reads only powers written before that clear.
    assign pwr_rd_en = group_first && count >= COUNT_BITS'(2) && !power_requested && (!running || step >= 3'd6);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            power_requested <= 1'b0;
            power_capture <= 1'b0;
            power_ready <= 1'b0;
        end else begin
            power_capture <= pwr_rd_en;
            if (load) begin
                power_requested <= 1'b0;
                power_ready <= 1'b0;
            end else begin
                power_requested <= power_requested || pwr_rd_en;
                power_ready <= power_ready || power_capture;
            end
        end
    end

    // Run eight digit steps a pass
    assign step_first = running && step == 3'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 3'd0;
            pass_last <= 1'b0;
            carry_pending <= 1'b0;
            lane_active <= '0;
            carry_lane <= '0;
            sum_mask <= '0;
            res_valid <= 1'b0;
        end else begin
            res_valid <= running && step == 3'd7 && pass_last;
            if (running && step == 3'd7) begin
                sum_mask <= lane_active;
            end
            if (load) begin
                running <= 1'b1;
                step <= 3'd0;
                pass_last <= load_last;
                carry_pending <= !load_last;
                lane_active <= next_active;
                carry_lane <= next_carry;
            end else if (running) begin
                running <= step != 3'd7;
                step <= step + 3'd1;
            end
        end
    end

    // Sum the finished lanes for the result and for a carry that waited
    always_comb begin
        product_sum = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            product_sum = product_sum ^ (lane_product[lane] & {128{sum_mask[lane]}});
        end
    end

    assign res_hash = reflect(product_sum);

    // Sum the top digits of the last step for a carry that goes on at once
    always_comb begin
        carry_top_sum = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            carry_top_sum = carry_top_sum ^ lane_top_next[lane];
        end
    end

    // Lanes, lane k multiplying by H^(LANES-k)
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [127:0] carry_rest;

        // Add a waiting carry's top digit at the load and every carry's low digits in step 0
        assign carry_rest = {product_sum[127:112] & {16{carry_later[lane]}}, 112'b0}
                          | {product_sum[111:0] & {112{carry_inject[lane]}}, 16'b0};

        ghash_lane u_lane (
            .clk              (clk),
            .scan_en          (scan_en),
            .power_load       (power_capture),
            .power_data       (reflect(pwr_rd_data[128*lane+:128])),
            .operand_take     (lanes_free),
            .operand_load     (load && next_active[lane]),
            .operand_data     (reflect(lane_block[lane])),
            .carry_top        (carry_top_sum & {16{carry_now[lane]}}),
            .carry_rest       (carry_rest),
            .step             (running && lane_active[lane]),
            .step_first       (step_first),
            .product          (lane_product[lane]),
            .product_top_next (lane_top_next[lane])
        );
    end

endmodule
