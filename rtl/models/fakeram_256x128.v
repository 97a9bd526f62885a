// Simulation model of the fakeram_256x128 macro.
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input [7:0] addr_in,
    input we_in,
    input [127:0] wd_in,
    input clk,
    input ce_in
);

reg [127:0] memory [0:255];

// A write replaces the word, where the kit model ORs it into the old one. A read in a write cycle returns the old word, and rd_out holds while ce_in is low.
always @(posedge clk) begin
    if (ce_in) begin
        if (we_in) begin
            memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
    end
end

endmodule
