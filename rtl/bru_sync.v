// Two-flop synchronizer for level and toggle signals.
module bru_sync #(
    parameter WIDTH = 1
) (
    input clk,
    input [WIDTH-1:0] data_in,
    output [WIDTH-1:0] data_out
);

// Each bit is synchronized on its own. A bus here may carry only independent level or toggle bits, not a multi-bit value.
reg [WIDTH-1:0] stage_1;
reg [WIDTH-1:0] stage_2;

always @(posedge clk) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
end

assign data_out = stage_2;

endmodule
