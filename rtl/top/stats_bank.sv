// Statistics bank

module stats_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         issue_valid,
    input  logic [1:0]   issue_kind,
    input  logic [7:0]   issue_addr,
    input  logic [15:0]  issue_bytes,
    output logic         issue_ready,

    output logic         read_valid,
    output logic [127:0] read_data,
    output logic         zero_done
);

    localparam logic [1:0] KIND_UPDATE = 2'd0;
    localparam logic [1:0] KIND_ZERO   = 2'd1;
    localparam logic [1:0] KIND_READ   = 2'd2;

    logic         first_valid;
    logic [1:0]   first_kind;
    logic [7:0]   first_addr;
    logic [15:0]  first_bytes;
    logic         second_valid;
    logic [7:0]   second_addr;
    logic [15:0]  second_bytes;

    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wdata;
    logic [127:0] ram_rdata;
    logic [63:0]  frames_next;
    logic [63:0]  octets_next;

    // First cycle: read, or write zeros
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            first_kind <= issue_kind;
            first_addr <= issue_addr;
            first_bytes <= issue_bytes;
        end
    end

    // Second cycle of an update: write the sum back
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid && first_kind == KIND_UPDATE;
        end
    end

    always_ff @(posedge clk) begin
        if (first_valid && first_kind == KIND_UPDATE) begin
            second_addr <= first_addr;
            second_bytes <= first_bytes;
        end
    end

    // An update blocks the next issue, so its write never meets a read
    assign issue_ready = !(first_valid && first_kind == KIND_UPDATE);

    assign frames_next = ram_rdata[127:64] + 64'd1;
    assign octets_next = ram_rdata[63:0] + {48'd0, second_bytes};

    assign ram_ce = first_valid || second_valid;
    assign ram_we = second_valid || (first_valid && first_kind == KIND_ZERO);
    assign ram_addr = second_valid ? second_addr : first_addr;
    assign ram_wdata = second_valid ? {frames_next, octets_next} : 128'd0;

    // Keep the bank's clock free, since the virus accesses it on every cycle
    sram_256x128 #(
        .GATED (1'b0)
    ) u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata)
    );

    // Read data is valid in the cycle after its read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            zero_done <= 1'b0;
        end else begin
            read_valid <= first_valid && first_kind == KIND_READ;
            zero_done <= first_valid && first_kind == KIND_ZERO;
        end
    end

    assign read_data = ram_rdata;

endmodule
