// Subkey power install and count reads

module install_engine #(
    parameter int DIGIT = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             start,
    input  logic [1:0]       start_port,
    input  logic [7:0]       start_index,
    input  logic [127:0]     start_key,
    output logic             start_taken,
    output logic             busy,

    input  logic             count_start,
    input  logic [1:0]       count_port,
    input  logic [7:0]       count_index,
    output logic             count_done,
    output logic [63:0]      count_data,

    input  logic             zero_applied,

    output logic             inst_valid,
    output logic [1:0]       inst_port,
    output logic [1:0]       inst_op,
    output logic [7:0]       inst_assoc,
    output logic [1:0]       inst_index,
    output logic [31:0]      inst_data,
    input  logic [3:0]       rsp_valid,
    input  logic [3:0][15:0] rsp_data
);

    localparam int STEPS = 128 / DIGIT;
    localparam int COUNT = $clog2(STEPS);
    localparam logic [COUNT-1:0] LAST_STEP = COUNT'(STEPS - 1);

    localparam logic [1:0] OP_WRITE = 2'd0;
    localparam logic [1:0] OP_CLEAR = 2'd1;
    localparam logic [1:0] OP_COUNT = 2'd2;

    // Reduction polynomial in GCM bit order
    localparam logic [127:0] POLY = {8'hE1, 120'd0};

    typedef enum logic [2:0] {
        IDLE,
        WRITE,
        WAIT,
        CLEAR,
        CLEAR_WAIT
    } state_t;

    function automatic logic [127:0] times_x(input logic [127:0] value);
        times_x = (value >> 1) ^ (value[0] ? POLY : 128'd0);
    endfunction

    state_t                     state;
    logic [1:0]                 target_port;
    logic [7:0]                 target_index;
    logic [1:0]                 power_number;
    logic                       reply_seen;
    logic                       zero_seen;
    logic [127:0]               hash_key;
    logic [127:0]               multiplier_v;
    logic [127:0]               multiplier_x;
    logic [127:0]               multiplier_z;
    logic [COUNT-1:0]           multiplier_count;
    logic                       multiplier_running;
    logic [3:0]                 outstanding;
    logic [3:0]                 count_owner;
    logic                       count_pending;
    logic [1:0]                 count_port_held;
    logic [7:0]                 count_index_held;

    // One digit of the multiply: Z ^= sum of X bits times V x^j, then V x^DIGIT
    logic [127:0] v_shifted [DIGIT+1];
    logic [127:0] product;

    always_comb begin
        v_shifted[0] = multiplier_v;
        for (int j = 1; j <= DIGIT; j++) begin
            v_shifted[j] = times_x(v_shifted[j-1]);
        end
        product = multiplier_z;
        for (int j = 0; j < DIGIT; j++) begin
            if (multiplier_x[127-j]) begin
                product = product ^ v_shifted[j];
            end
        end
    end

    // Pick one command a cycle for the install bus, once the last power word is out
    logic [1:0] write_beats_left;
    logic       bus_free;
    logic       count_request;
    logic       engine_request;
    logic       issue_count;
    logic       issue_engine;
    logic       engine_reply;

    assign bus_free = write_beats_left == 2'd0;
    assign count_request = count_pending && !outstanding[count_port_held];
    assign engine_request = (state == WRITE || state == CLEAR) && !outstanding[target_port];
    assign issue_count = count_request && bus_free;
    assign issue_engine = engine_request && !count_request && bus_free;
    assign engine_reply = rsp_valid[target_port] && !count_owner[target_port];

    // Collect the four beats of a count response
    logic        count_beat_valid;
    logic [1:0]  count_beat;
    logic [47:0] count_head;
    logic        count_clk;
    logic [3:0]  response_end;

    assign count_beat_valid = |(rsp_valid & count_owner);
    assign count_done = count_beat_valid && count_beat == 2'd3;
    assign count_data = {count_head, rsp_data[count_port_held]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_beat <= 2'd0;
        end else if (count_beat_valid) begin
            count_beat <= count_beat + 2'd1;
        end
    end

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_beat_valid),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        count_head <= {count_head[31:0], rsp_data[count_port_held]};
    end

    // End a command with its only response beat, or a count read with its last
    assign response_end = rsp_valid & (~count_owner | {4{count_beat == 2'd3}});

    // Install sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            busy <= 1'b0;
            start_taken <= 1'b0;
            reply_seen <= 1'b0;
            zero_seen <= 1'b0;
            multiplier_running <= 1'b0;
        end else begin
            start_taken <= start && state == IDLE;
            unique case (state)
                IDLE: begin
                    if (start) begin
                        state <= WRITE;
                        busy <= 1'b1;
                    end
                end
                WRITE: begin
                    reply_seen <= 1'b0;
                    if (issue_engine) begin
                        state <= WAIT;
                        multiplier_running <= power_number != 2'd3;
                    end
                end
                WAIT: begin
                    if (engine_reply) begin
                        reply_seen <= 1'b1;
                    end
                    if ((reply_seen || engine_reply) && !multiplier_running) begin
                        state <= power_number == 2'd3 ? CLEAR : WRITE;
                    end
                end
                CLEAR: begin
                    reply_seen <= 1'b0;
                    zero_seen <= 1'b0;
                    if (issue_engine) begin
                        state <= CLEAR_WAIT;
                    end
                end
                CLEAR_WAIT: begin
                    if (engine_reply) begin
                        reply_seen <= 1'b1;
                    end
                    if (zero_applied) begin
                        zero_seen <= 1'b1;
                    end
                    if ((reply_seen || engine_reply) && (zero_seen || zero_applied)) begin
                        state <= IDLE;
                        busy <= 1'b0;
                    end
                end
            endcase
            if (multiplier_running && multiplier_count == 0) begin
                multiplier_running <= 1'b0;
            end
        end
    end

    // Install target and power number
    logic start_load;
    logic key_clk;

    assign start_load = start && state == IDLE;

    always_ff @(posedge clk) begin
        if (start_load) begin
            target_port <= start_port;
            target_index <= start_index;
            power_number <= 2'd0;
        end else if (state == WAIT && (reply_seen || engine_reply) && !multiplier_running) begin
            power_number <= power_number + 2'd1;
        end
    end

    clock_gate u_key_gate (
        .clk         (clk),
        .enable      (start_load),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
        hash_key <= start_key;
    end

    // Multiplier datapath, with Z holding the power to write between products
    logic multiply_start;
    logic product_clk;
    logic operand_clk;

    assign multiply_start = state == WRITE && issue_engine && power_number != 2'd3;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (start_load || multiply_start || multiplier_running),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (multiply_start || multiplier_running),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge product_clk) begin
        if (start_load) begin
            multiplier_z <= start_key;
        end else if (multiply_start) begin
            multiplier_z <= 128'd0;
        end else begin
            multiplier_z <= product;
        end
    end

    always_ff @(posedge operand_clk) begin
        if (multiply_start) begin
            multiplier_x <= multiplier_z;
            multiplier_v <= hash_key;
            multiplier_count <= LAST_STEP;
        end else begin
            multiplier_x <= multiplier_x << DIGIT;
            multiplier_v <= v_shifted[DIGIT];
            multiplier_count <= multiplier_count - 1;
        end
    end

    // Outstanding command per port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 4'd0;
            count_owner <= 4'd0;
            count_pending <= 1'b0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                if (response_end[p]) begin
                    outstanding[p] <= 1'b0;
                    count_owner[p] <= 1'b0;
                end
            end
            if (issue_count) begin
                outstanding[count_port_held] <= 1'b1;
                count_owner[count_port_held] <= 1'b1;
                count_pending <= 1'b0;
            end else if (issue_engine) begin
                outstanding[target_port] <= 1'b1;
            end
            if (count_start) begin
                count_pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (count_start) begin
            count_port_held <= count_port;
            count_index_held <= count_index;
        end
    end

    // Install bus register, held for the four beats of a power word
    logic write_issue;

    assign write_issue = issue_engine && state == WRITE;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inst_valid <= 1'b0;
            write_beats_left <= 2'd0;
        end else begin
            inst_valid <= issue_count || issue_engine || !bus_free;
            if (write_issue) begin
                write_beats_left <= 2'd3;
            end else if (!bus_free) begin
                write_beats_left <= write_beats_left - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (issue_count) begin
            inst_port <= count_port_held;
            inst_op <= OP_COUNT;
            inst_assoc <= count_index_held;
            inst_index <= 2'd0;
        end else if (issue_engine) begin
            inst_port <= target_port;
            inst_op <= state == CLEAR ? OP_CLEAR : OP_WRITE;
            inst_assoc <= target_index;
            inst_index <= power_number;
        end
    end

    // Shift the power word out 32 bits a beat, high bits first
    logic         data_clk;
    logic [127:0] write_word;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_issue || !bus_free),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (write_issue) begin
            write_word <= multiplier_z;
        end else begin
            write_word <= write_word << 32;
        end
    end

    assign inst_data = write_word[127:96];

endmodule
