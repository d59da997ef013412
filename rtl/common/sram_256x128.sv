// Single-port 256x128 SRAM wrapper

module sram_256x128 (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] wdata,
    output logic [127:0] rdata
);

    // Hold the macro off during scan shift, when its inputs follow the chains
    logic enable;
    logic write;

    assign enable = ce && !scan_en;
    assign write = we && !scan_en;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
