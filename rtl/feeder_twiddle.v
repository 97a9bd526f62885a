// Twiddle of one op from its quarter-wave table word, by swap and sign.
module feeder_twiddle (
  input  wire [29:0] low,                      // T[w], bits 29:0 of the table word
  input  wire [29:0] high,                     // T[512 - w], bits 61:32
  input  wire [2:0]  flags,                    // {imag negated, real negated, halves swapped}
  output wire [59:0] coef
);

  wire [29:0] real_value = flags[0] ? high : low;
  wire [29:0] imag_value = flags[0] ? low : high;
  wire [29:0] real_part  = flags[1] ? 30'd0 - real_value : real_value;
  wire [29:0] imag_part  = flags[2] ? 30'd0 - imag_value : imag_value;

  assign coef = {imag_part, real_part};

endmodule
