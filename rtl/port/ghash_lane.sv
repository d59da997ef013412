// GHASH multiplier lane

module ghash_lane (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         power_load,
    input  logic [127:0] power_data,
    input  logic         operand_take,
    input  logic         operand_load,
    input  logic [127:0] operand_data,
    input  logic [15:0]  carry_top,
    input  logic [127:0] carry_rest,
    input  logic         step,
    input  logic         step_first,
    output logic [127:0] product,
    output logic [15:0]  product_top_next
);

    // Every vector here is in polynomial order: bit i is the coefficient of x^i.

    logic         power_clk;
    logic         operand_clk;
    logic         product_clk;
    logic [127:0] power;
    logic [127:0] operand;
    logic [127:0] operand_next;
    logic [127:0] operand_base;
    logic [127:0] product_held;
    logic [127:0] product_next;
    logic [15:0]  digit;
    logic [143:0] wide;
    logic [15:0]  overflow;

    // Gate each register group
    clock_gate u_power_gate (
        .clk         (clk),
        .enable      (power_load),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_load | step),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (step),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    // Hold the power for the frame
    always_ff @(posedge power_clk) begin
        power <= power_data;
    end

    // Load or shift the operand, highest digit first. The load data is selected
    // whenever a load can happen and the gate decides, which keeps the input
    // handshake off the select.
    assign operand_base = operand_take ? operand_data : {operand[111:0], 16'b0};

    // Add the carry last so that the loop from the other lanes sees one XOR here
    assign operand_next = operand_base ^ carry_rest ^ {carry_top, 112'b0};

    always_ff @(posedge operand_clk) begin
        operand <= operand_next;
    end

    // Form the unreduced digit step (product * x^16 + digit * power)
    assign digit = operand[127:112];
    assign product_held = step_first ? 128'b0 : product;

    for (genvar column = 0; column < 144; column++) begin : g_column
        logic [16:0] terms;

        for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_term
            if (column - bit_index >= 0 && column - bit_index < 128) begin : g_used
                assign terms[bit_index] = digit[bit_index] & power[column-bit_index];
            end else begin : g_empty
                assign terms[bit_index] = 1'b0;
            end
        end

        if (column >= 16) begin : g_shifted
            assign terms[16] = product_held[column-16];
        end else begin : g_unshifted
            assign terms[16] = 1'b0;
        end

        assign wide[column] = ^terms;
    end

    // Reduce by x^128 + x^7 + x^2 + x + 1
    assign overflow = wide[143:128];
    assign product_next = wide[127:0]
                        ^ {112'b0, overflow}
                        ^ {111'b0, overflow, 1'b0}
                        ^ {110'b0, overflow, 2'b0}
                        ^ {105'b0, overflow, 7'b0};

    always_ff @(posedge product_clk) begin
        product <= product_next;
    end

    // The top digit needs no reduction, so the carry loop takes it straight from the columns
    assign product_top_next = wide[127:112];

endmodule
