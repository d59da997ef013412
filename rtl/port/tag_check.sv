// Tag compare

module tag_check (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         mask_valid,
    output logic         mask_ready,
    input  logic [127:0] mask_data,
    input  logic         icv_valid,
    output logic         icv_ready,
    input  logic [127:0] icv_data,
    input  logic         res_valid,
    input  logic [127:0] res_hash,
    output logic         tag_valid,
    output logic         tag_ok
);

    logic         mask_empty;
    logic         mask_full;
    logic [127:0] mask_head;
    logic         icv_empty;
    logic         icv_full;
    logic [127:0] icv_head;
    logic         result_empty;
    logic         result_full;
    logic [127:0] result_head;
    logic         result_here;
    logic [127:0] expected;
    logic         match_now;
    logic         match_queued;
    logic         judge;
    logic         mask_push;
    logic         icv_push;
    logic         result_push;

    assign mask_ready = !mask_full;
    assign icv_ready = !icv_full;
    assign mask_push = mask_valid && mask_ready;
    assign icv_push = icv_valid && icv_ready;

    // Take a new result straight from the lanes when none is waiting
    assign result_here = !result_empty || res_valid;
    assign judge = result_here && !mask_empty && !icv_empty;
    assign result_push = res_valid && !(result_empty && judge);

    ghash_queue #(
        .DEPTH (4),
        .WIDTH (128)
    ) u_mask_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (mask_push),
        .push_data (mask_data),
        .pop       (judge),
        .empty     (mask_empty),
        .full      (mask_full),
        .head      (mask_head)
    );

    ghash_queue #(
        .DEPTH (4),
        .WIDTH (128)
    ) u_icv_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (icv_push),
        .push_data (icv_data),
        .pop       (judge),
        .empty     (icv_empty),
        .full      (icv_full),
        .head      (icv_head)
    );

    // Hold one result more than ICVs, for a frame whose ICV beat is still refused
    ghash_queue #(
        .DEPTH (5),
        .WIDTH (128)
    ) u_result_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (result_push),
        .push_data (res_hash),
        .pop       (judge && !result_empty),
        .empty     (result_empty),
        .full      (result_full),
        .head      (result_head)
    );

    // Compare both candidates and select late, to keep the queue state off the wide compare
    assign expected = mask_head ^ icv_head;
    assign match_now = res_hash == expected;
    assign match_queued = result_head == expected;

    // Judge in frame order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
            tag_ok <= 1'b0;
        end else begin
            tag_valid <= judge;
            if (judge) begin
                tag_ok <= result_empty ? match_now : match_queued;
            end
        end
    end

`ifndef SYNTHESIS
    // Check that a result never finds the queue full. The check waits for a first reset and is
    // off until the reset is known high, because a run may start from a random or unknown state.
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b0)
            reset_seen <= 1'b1;
    end

    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(result_push && result_full && !judge))
        else $error("tag_check: result queue overflow");
`endif

endmodule
