// Reset synchronizer with retiming stages

module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n,
    output logic rst_early_n
);

    logic stage1;
    logic stage2;
    logic retime1;
    logic retime2;

    // Assert asynchronously, release after two edges
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Retime both edges so that synchronous-reset logic never sees an asynchronous assertion
    always_ff @(posedge clk) begin
        retime1 <= stage2;
        retime2 <= retime1;
    end

    assign rst_out_n = retime2 | test_mode;

    // Give the first retimed stage too. It can take an assertion one edge late, and
    // gating a write with both stages drops it all the same. It only gates enables,
    // so test mode leaves it alone.
    assign rst_early_n = retime1;

endmodule
