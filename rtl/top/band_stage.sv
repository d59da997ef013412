// Bus band pipeline

module band_stage #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 1,
    parameter bit RESET  = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage [STAGES];
    logic [WIDTH-1:0] feed [STAGES];

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
        if (k == 0) begin : g_first
            assign feed[k] = data_in;
        end else begin : g_next
            assign feed[k] = stage[k-1];
        end

        // Clear the stages in reset only when they carry valid bits or credits
        if (RESET) begin : g_reset
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    stage[k] <= '0;
                end else begin
                    stage[k] <= feed[k];
                end
            end
        end else begin : g_plain
            always_ff @(posedge clk) begin
                stage[k] <= feed[k];
            end
        end
    end

    assign data_out = stage[STAGES-1];

endmodule
