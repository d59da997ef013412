// Single-port 256x128 SRAM wrapper

module sram_256x128 #(
    parameter bit GATED = 1'b1
) (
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

    // Clock the macro only in cycles with an access
    // The gate takes ce alone and never scan_en, so that the scan enable does
    // not time against the gate's early clock. The macro's own enable is held
    // off in shift instead.
    logic macro_clk;

    if (GATED) begin : g_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (ce),
            .test_enable (1'b0),
            .gated_clk   (macro_clk)
        );
    end else begin : g_free
        assign macro_clk = clk;
    end

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
