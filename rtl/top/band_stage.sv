// Bus band pipeline

module band_stage #(
    parameter int WIDTH      = 1,
    parameter int STAGES     = 1,
    parameter int VALID_BITS = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    localparam int DATA_BITS = WIDTH - VALID_BITS;

    if (VALID_BITS == 0) begin : g_plain
        logic [WIDTH-1:0] stage [STAGES];

        // Pass the reset pipeline itself without a reset
        for (genvar k = 0; k < STAGES; k++) begin : g_stage
            if (k == 0) begin : g_first
                always_ff @(posedge clk) begin
                    stage[k] <= data_in;
                end
            end else begin : g_next
                always_ff @(posedge clk) begin
                    stage[k] <= stage[k-1];
                end
            end
        end

        assign data_out = stage[STAGES-1];
    end else begin : g_valid
        logic [VALID_BITS-1:0] valid_stage [STAGES];
        logic [VALID_BITS-1:0] valid_feed [STAGES];

        // Clear the valid bits in reset
        for (genvar k = 0; k < STAGES; k++) begin : g_stage
            if (k == 0) begin : g_first
                assign valid_feed[k] = data_in[VALID_BITS-1:0];
            end else begin : g_next
                assign valid_feed[k] = valid_stage[k-1];
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    valid_stage[k] <= '0;
                end else begin
                    valid_stage[k] <= valid_feed[k];
                end
            end
        end

        assign data_out[VALID_BITS-1:0] = valid_stage[STAGES-1];

        // Clock the data bits only with a valid bit, to save clock power
        if (DATA_BITS > 0) begin : g_data
            logic [DATA_BITS-1:0] data_stage [STAGES];

            for (genvar k = 0; k < STAGES; k++) begin : g_stage
                logic                 data_clk;
                logic [DATA_BITS-1:0] data_held;

                clock_gate u_data_gate (
                    .clk         (clk),
                    .enable      (|valid_feed[k]),
                    .test_enable (scan_en),
                    .gated_clk   (data_clk)
                );

                if (k == 0) begin : g_first
                    always_ff @(posedge data_clk) begin
                        data_held <= data_in[WIDTH-1:VALID_BITS];
                    end
                end else begin : g_next
                    always_ff @(posedge data_clk) begin
                        data_held <= data_stage[k-1];
                    end
                end

                assign data_stage[k] = data_held;
            end

            assign data_out[WIDTH-1:VALID_BITS] = data_stage[STAGES-1];
        end
    end

endmodule
