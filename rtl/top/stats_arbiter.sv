// Statistics queues and bank arbiter

module stats_arbiter #(
    parameter int DEPTH = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic [3:0]        event_valid,
    input  logic [3:0]        event_zero,
    input  logic [3:0][7:0]   event_assoc,
    input  logic [3:0][15:0]  event_bytes,
    output logic [3:0]        credit,

    input  logic              read_start,
    input  logic [1:0]        read_port,
    input  logic [7:0]        read_index,
    output logic              read_done,
    output logic [127:0]      read_data,
    output logic              zero_applied,

    output logic [3:0]        bank_issue_valid,
    output logic [3:0][1:0]   bank_issue_kind,
    output logic [3:0][7:0]   bank_issue_addr,
    output logic [3:0][15:0]  bank_issue_bytes,
    input  logic [3:0]        bank_issue_ready,
    input  logic [3:0]        bank_read_valid,
    input  logic [3:0][127:0] bank_read_data,
    input  logic [3:0]        bank_zero_done
);

    localparam int POINTER = $clog2(DEPTH);

    localparam logic [1:0] KIND_UPDATE = 2'd0;
    localparam logic [1:0] KIND_ZERO   = 2'd1;
    localparam logic [1:0] KIND_READ   = 2'd2;

    logic [3:0]       head_valid;
    logic [3:0]       head_zero;
    logic [3:0][7:0]  head_assoc;
    logic [3:0][15:0] head_bytes;
    logic [3:0][1:0]  head_bank;
    logic [3:0]       dequeue;
    logic [3:0]       grant [4];

    // Event queue of each port
    for (genvar p = 0; p < 4; p++) begin : g_queue
        logic                 entry_zero [DEPTH];
        logic [7:0]           entry_assoc [DEPTH];
        logic [15:0]          entry_bytes [DEPTH];
        logic [POINTER-1:0]   write_pointer;
        logic [POINTER-1:0]   read_pointer;
        logic [POINTER:0]     fill;
        logic [POINTER-1:0]   next_pointer;
        logic [POINTER:0]     next_fill;
        logic [1:0]           next_low_index;
        logic                 head_valid_held;
        logic [1:0]           head_bank_held;

        // Clock each entry only when it is written
        for (genvar e = 0; e < DEPTH; e++) begin : g_entry
            logic        entry_clk;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (event_valid[p] && write_pointer == POINTER'(e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            logic        zero_held;
            logic [7:0]  assoc_held;
            logic [15:0] bytes_held;

            always_ff @(posedge entry_clk) begin
                zero_held <= event_zero[p];
                assoc_held <= event_assoc[p];
                bytes_held <= event_bytes[p];
            end

            assign entry_zero[e] = zero_held;
            assign entry_assoc[e] = assoc_held;
            assign entry_bytes[e] = bytes_held;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_pointer <= '0;
                read_pointer <= '0;
                fill <= '0;
            end else begin
                if (event_valid[p]) begin
                    write_pointer <= write_pointer + 1'b1;
                end
                read_pointer <= next_pointer;
                fill <= next_fill;
            end
        end

        // Keep the head's valid flag and bank in registers, so the arbiter does not wait for the queue read
        assign next_pointer = read_pointer + POINTER'(dequeue[p]);
        assign next_fill = fill + (POINTER+1)'(event_valid[p]) - (POINTER+1)'(dequeue[p]);
        assign next_low_index = fill == (POINTER+1)'(dequeue[p]) ? event_assoc[p][1:0] : entry_assoc[next_pointer][1:0];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_valid_held <= 1'b0;
            end else begin
                head_valid_held <= next_fill != '0;
            end
        end

        // Bank of the head entry: (index[1:0] + port) mod 4
        always_ff @(posedge clk) begin
            head_bank_held <= next_low_index + 2'(p);
        end

        assign head_valid[p] = head_valid_held;
        assign head_bank[p] = head_bank_held;
        assign head_zero[p] = entry_zero[read_pointer];
        assign head_assoc[p] = entry_assoc[read_pointer];
        assign head_bytes[p] = entry_bytes[read_pointer];

        // Return a credit for every entry that leaves
        assign dequeue[p] = grant[0][p] || grant[1][p] || grant[2][p] || grant[3][p];
    end

    assign credit = dequeue;

    // Pending AHB read, served ahead of the next update of its bank
    logic       read_pending;
    logic       read_issue;
    logic [1:0] read_bank;
    logic [7:0] read_addr;
    logic [1:0] read_select;

    assign read_issue = read_pending && bank_issue_ready[read_bank];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else if (read_start) begin
            read_pending <= 1'b1;
        end else if (read_issue) begin
            read_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (read_start) begin
            read_bank <= read_index[1:0] + read_port;
            read_addr <= {read_port, read_index[7:2]};
        end
    end

    always_ff @(posedge clk) begin
        if (read_issue) begin
            read_select <= read_bank;
        end
    end

    assign read_done = |bank_read_valid;
    assign read_data = bank_read_data[read_select];
    assign zero_applied = |bank_zero_done;

    // Round-robin over the ports for each bank
    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [3:0]  request;
        logic [3:0]  pick;
        logic [1:0]  next_port;
        logic        read_here;
        logic        issue_valid;
        logic [1:0]  issue_kind;
        logic [7:0]  issue_addr;
        logic [15:0] issue_bytes;

        assign read_here = read_pending && read_bank == 2'(b);

        for (genvar p = 0; p < 4; p++) begin : g_request
            assign request[p] = head_valid[p] && head_bank[p] == 2'(b);
        end

        // Scan from the port after the last grant
        always_comb begin
            pick = 4'd0;
            if (bank_issue_ready[b] && !read_here) begin
                for (int k = 3; k >= 0; k--) begin
                    if (request[2'(next_port + 2'(k))]) begin
                        pick = 4'd0;
                        pick[2'(next_port + 2'(k))] = 1'b1;
                    end
                end
            end
        end

        assign grant[b] = pick;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                next_port <= 2'd0;
            end else begin
                for (int p = 0; p < 4; p++) begin
                    if (pick[p]) begin
                        next_port <= 2'(p + 1);
                    end
                end
            end
        end

        // Issue the read first, else the granted head
        always_comb begin
            issue_valid = 1'b0;
            issue_kind = KIND_UPDATE;
            issue_addr = read_addr;
            issue_bytes = 16'd0;
            if (read_here && bank_issue_ready[b]) begin
                issue_valid = 1'b1;
                issue_kind = KIND_READ;
            end else begin
                for (int p = 0; p < 4; p++) begin
                    if (pick[p]) begin
                        issue_valid = 1'b1;
                        issue_kind = head_zero[p] ? KIND_ZERO : KIND_UPDATE;
                        issue_addr = {2'(p), head_assoc[p][7:2]};
                        issue_bytes = head_bytes[p];
                    end
                end
            end
        end

        assign bank_issue_valid[b] = issue_valid;
        assign bank_issue_kind[b] = issue_kind;
        assign bank_issue_addr[b] = issue_addr;
        assign bank_issue_bytes[b] = issue_bytes;
    end

endmodule
