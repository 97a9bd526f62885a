// Upper halves of the key beats read for one tile position, kept two slots for the ops of value 1.
module feeder_key_hold (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        shift,                    // a MAC op of this position is in its data cycle
  input  wire [59:0] upper,                    // bits 123:64 of the key port's read data
  output wire [59:0] held
);

  // The unit registers the synchronized reset once more, so that its fanout and the clock-gate
  // enables that it opens start from a register inside the unit (design review D6). Every unit
  // and the first tile leave reset in the same cycle.
  reg unit_reset;

  always @(posedge clk) begin
    unit_reset <= reset;
  end

  // Only one row multiplies at a time, so the two rows' tiles of one position share the hold.
  wire hold_clk;

  bru_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift | unit_reset),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  // The second stage stores the complement, so the inverted flop outputs need no inverters.
  reg [59:0] first;
  reg [59:0] second_inverted;

  always @(posedge hold_clk) begin
    first           <= upper;
    second_inverted <= ~first;
  end

  assign held = ~second_inverted;

endmodule
