// Wrapper for one 256 x 34 single-port SRAM macro.
module bru_sram_256x34 (
    input clk,
    input enable,
    input write,
    input [7:0] addr,
    input [33:0] wdata,
    output [33:0] rdata
);

fakeram7_256x34 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(write),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(enable)
);

endmodule
