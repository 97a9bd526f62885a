// Behavioural clock gate with the pins of ICGx1_ASAP7_75t_R, for the project's own simulations.
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input ENA,
    input SE,
    input CLK
);

reg enable_latched;

always @(*) begin
    if (!CLK) begin
        enable_latched = ENA | SE;
    end
end

assign GCLK = CLK & enable_latched;

endmodule
