// Command and response crossing

module cdc_handshake #(
    parameter int COMMAND_WIDTH  = 140,
    parameter int RESPONSE_WIDTH = 128,
    parameter int STATUS_WIDTH   = 1
) (
    input  logic                      fabric_clk,
    input  logic                      fabric_rst_n,
    input  logic                      fabric_start,
    input  logic                      fabric_abort,
    input  logic [COMMAND_WIDTH-1:0]  fabric_command,
    output logic                      fabric_idle,
    output logic                      fabric_done,
    output logic [RESPONSE_WIDTH-1:0] fabric_response,
    output logic                      fabric_core_in_reset,
    output logic [STATUS_WIDTH-1:0]   fabric_status,

    input  logic                      core_clk,
    input  logic                      core_rst_n,
    input  logic                      scan_en,
    input  logic                      core_ready,
    output logic                      core_command_valid,
    output logic [COMMAND_WIDTH-1:0]  core_command,
    input  logic                      core_response_valid,
    input  logic [RESPONSE_WIDTH-1:0] core_response,
    input  logic [STATUS_WIDTH-1:0]   core_status
);

    logic                      request;
    logic                      request_sync;
    logic                      acknowledge;
    logic                      acknowledge_sync;
    logic                      armed;
    logic                      active;
    logic                      core_in_reset;
    logic [RESPONSE_WIDTH-1:0] response_hold;

    // Fabric side
    sync_2ff u_acknowledge_sync (
        .clk      (fabric_clk),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    // Start only with the acknowledge seen low, also after a fabric reset
    assign fabric_idle = !request && !acknowledge_sync;
    assign fabric_done = request && acknowledge_sync;

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            request <= 1'b0;
        end else if (fabric_abort) begin
            request <= 1'b0;
        end else if (fabric_start && fabric_idle) begin
            request <= 1'b1;
        end else if (fabric_done) begin
            request <= 1'b0;
        end
    end

    // Response words held by the core side until the request falls
    assign fabric_response = response_hold;

    // Core reset and status seen from the fabric side
    always_ff @(posedge core_clk) begin
        core_in_reset <= !core_rst_n;
    end

    sync_2ff u_reset_status_sync (
        .clk      (fabric_clk),
        .async_in (core_in_reset),
        .sync_out (fabric_core_in_reset)
    );

    sync_2ff #(
        .WIDTH (STATUS_WIDTH)
    ) u_status_sync (
        .clk      (fabric_clk),
        .async_in (core_status),
        .sync_out (fabric_status)
    );

    // Core side
    sync_2ff u_request_sync (
        .clk      (core_clk),
        .async_in (request),
        .sync_out (request_sync)
    );

    // The command words are held by the fabric side while the request is high
    assign core_command = fabric_command;
    assign core_command_valid = request_sync && armed && !active && core_ready;

    // Arm on a low request, so a request left high across a core reset is never taken
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            armed <= 1'b0;
        end else if (!request_sync) begin
            armed <= 1'b1;
        end else if (core_command_valid) begin
            armed <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            active <= 1'b0;
        end else if (core_command_valid) begin
            active <= 1'b1;
        end else if (core_response_valid) begin
            active <= 1'b0;
        end
    end

    // Drop the result of a command whose request fell while it ran
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            acknowledge <= 1'b0;
        end else if (core_response_valid && active && !armed && request_sync) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // Hold the response through a core reset, so a fabric capture never tears
    logic response_clk;

    clock_gate u_response_gate (
        .clk         (core_clk),
        .enable      (core_response_valid && active),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_hold <= core_response;
    end

endmodule
