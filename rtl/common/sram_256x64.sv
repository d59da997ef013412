// Single-port 256x64 SRAM wrapper

module sram_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // Hold the macro off during scan shift, when its inputs follow the chains
    logic enable;
    logic write;

    assign enable = ce && !scan_en;
    assign write = we && !scan_en;

    // Clock the macro only in cycles with an access
    // The gate takes ce alone and never scan_en, so that the scan enable does
    // not time against the gate's early clock. The macro's own enable is held
    // off in shift instead.
    logic macro_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (1'b0),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
