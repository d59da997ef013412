// Install command target

module install_target #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  inst_valid,
    input  logic [1:0]            inst_op,
    input  logic [7:0]            inst_assoc,
    input  logic [1:0]            inst_index,
    input  logic [31:0]           inst_data,

    // Power macros, shared with the collector's power read
    input  logic                  pwr_rd_en,
    input  logic [7:0]            pwr_rd_assoc,
    output logic [LANES-1:0]      power_ce,
    output logic [LANES-1:0]      power_we,
    output logic [LANES*8-1:0]    power_addr,
    output logic [127:0]          power_wdata,

    // Commands served by the replay store
    output logic                  clear_request,
    output logic                  count_request,
    output logic [7:0]            command_assoc,
    input  logic                  clear_done,
    input  logic                  count_done,
    input  logic [63:0]           count_word,

    output logic                  rsp_valid,
    output logic [15:0]           rsp_data
);

    localparam logic [1:0] OP_POWER = 2'd0;
    localparam logic [1:0] OP_CLEAR = 2'd1;

    logic       write_pending;
    logic [1:0] command_beat;
    logic [1:0] write_index;
    logic       write_now;
    logic       write_done;
    logic [LANES-1:0] write_lane;

    // Count the beats of a command, which the top separates by idle cycles
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_beat <= 2'd0;
        end else begin
            command_beat <= inst_valid ? command_beat + 2'd1 : 2'd0;
        end
    end

    // Latch one command, a power write only with its fourth beat
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            clear_request <= 1'b0;
            count_request <= 1'b0;
        end else begin
            if (inst_valid) begin
                write_pending <= inst_op == OP_POWER && command_beat == 2'd3;
                clear_request <= inst_op == OP_CLEAR;
                count_request <= inst_op[1];
            end else begin
                if (write_now) begin
                    write_pending <= 1'b0;
                end
                if (clear_done) begin
                    clear_request <= 1'b0;
                end
                if (count_done) begin
                    count_request <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (inst_valid) begin
            command_assoc <= inst_assoc;
            write_index <= inst_index;
            power_wdata <= {power_wdata[95:0], inst_data};
        end
    end

    // Write a power only in a cycle without the collector's read, which has priority
    assign write_now = write_pending && !pwr_rd_en;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
        // Macro k holds H^(LANES-k), and power number n is H^(n+1)
        assign write_lane[k] = write_index == 2'(LANES - 1 - k);
        assign power_ce[k] = pwr_rd_en || (write_now && write_lane[k]);
        assign power_we[k] = write_now && write_lane[k];
        assign power_addr[8*k+7:8*k] = pwr_rd_en ? pwr_rd_assoc : command_assoc;
    end

    // End every command with one response pulse
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_done <= 1'b0;
        end else begin
            write_done <= write_now;
        end
    end

    // Send the count word as four beats, high bits first
    logic [1:0]  count_beats_left;
    logic [47:0] count_rest;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_beats_left <= 2'd0;
            count_rest <= 48'd0;
        end else if (count_done) begin
            count_beats_left <= 2'd3;
            count_rest <= count_word[47:0];
        end else if (count_beats_left != 2'd0) begin
            count_beats_left <= count_beats_left - 2'd1;
            count_rest <= count_rest << 16;
        end
    end

    assign rsp_valid = write_done || clear_done || count_done || count_beats_left != 2'd0;

    // Merge the beats without a select, because the replay store's count word
    // is 0 outside its count_done cycle and count_rest is 0 after its last beat
    assign rsp_data = count_word[63:48] | count_rest[47:32];

endmodule
