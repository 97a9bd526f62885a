// Reset synchronizer from an active-low pin to an active-high synchronous reset.
module bru_reset_sync (
    input clk,
    input reset_n_pin,
    input test_mode,
    output reset
);

wire reset_n_synced;

// Assertion is synchronized as well as release. No ASAP7 scan flop has an asynchronous reset, and an asynchronous assertion would reach outputs such as key_ready inside the setup window of the receiving flops.
bru_sync #(
    .WIDTH(1)
) u_sync (
    .clk(clk),
    .data_in(reset_n_pin),
    .data_out(reset_n_synced)
);

// Scan tests drive the reset straight from the pin.
assign reset = test_mode ? ~reset_n_pin : ~reset_n_synced;

endmodule
