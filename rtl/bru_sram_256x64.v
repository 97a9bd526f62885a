// Wrapper for one 256 x 64 single-port SRAM macro.
module bru_sram_256x64 (
    input clk,
    input enable,
    input write,
    input [7:0] addr,
    input [63:0] wdata,
    output [63:0] rdata
);

fakeram_256x64 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(write),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(enable)
);

endmodule
