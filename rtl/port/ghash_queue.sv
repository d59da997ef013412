// Clock-gated register queue

module ghash_queue #(
    parameter int DEPTH = 4,
    parameter int WIDTH = 128
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             empty,
    output logic             full,
    output logic [WIDTH-1:0] head
);

    localparam int INDEX_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
    localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

    logic [WIDTH-1:0]      entry [DEPTH];
    logic [INDEX_BITS-1:0] write_index;
    logic [DEPTH-1:0]      read_select;
    logic [COUNT_BITS-1:0] count;

    assign empty = count == '0;
    assign full = count == FULL_COUNT;

    // Read through a one-hot pointer, so each select bit drives one entry only
    always_comb begin
        head = '0;
        for (int index = 0; index < DEPTH; index++) begin
            head = head | (entry[index] & {WIDTH{read_select[index]}});
        end
    end

    // Write each entry on its own gated clock
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_index == INDEX_BITS'(index)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= push_data;
        end

        assign entry[index] = value;
    end

    // Move the pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_select <= DEPTH'(1);
            count <= '0;
        end else begin
            if (push) begin
                write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
        end
    end

endmodule
