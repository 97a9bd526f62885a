// Accumulators of the two output polynomials, their pack registers and the hold register of a sum emit.
module tile_accumulator (
  clk,
  reset,
  test_enable,
  mac_valid,
  mac_acc,
  mac_chain,
  mac_round,
  mac_half,
  mac_term,
  mac_base,
  hold_valid,
  hold_acc,
  emit_pack,
  hold_word,
  pack_word
);

  `include "bru_params.vh"

  localparam ROUND_SPAN  = INVERSE_SHIFT + VALUE_WIDTH;
  localparam ROUND_WIDTH = ((ROUND_SPAN > SUM_WIDTH) ? ROUND_SPAN : SUM_WIDTH) + 1;

  input  wire                       clk;
  input  wire                       reset;
  input  wire                       test_enable;
  input  wire                       mac_valid;   // in cycle T + 5
  input  wire                       mac_acc;
  input  wire                       mac_chain;
  input  wire                       mac_round;
  input  wire                       mac_half;
  input  wire [PARTIAL_WIDTH-1:0]   mac_term;
  input  wire [PARTIAL_WIDTH-1:0]   mac_base;
  input  wire                       hold_valid;  // in cycle T + 6
  input  wire                       hold_acc;
  input  wire                       emit_pack;   // in cycle T + 7
  output wire [PARTIAL_WIDTH-1:0]   hold_word;
  output wire [2*COMPLEX_WIDTH-1:0] pack_word;

  // ACCUMULATE
  // The add and the accumulator register close in one cycle, so a chained op in the next slot adds
  // to this slot's result.
  wire [2*PARTIAL_WIDTH-1:0] sums;
  wire [PARTIAL_WIDTH-1:0]   chained = mac_acc ? sums[PARTIAL_WIDTH +: PARTIAL_WIDTH] : sums[0 +: PARTIAL_WIDTH];
  wire [PARTIAL_WIDTH-1:0]   base    = mac_chain ? chained : mac_base;
  wire [PARTIAL_WIDTH-1:0]   total;

  genvar part;
  generate
    for (part = 0; part < 2; part = part + 1) begin : add
      assign total[SUM_WIDTH*part +: SUM_WIDTH] = base[SUM_WIDTH*part +: SUM_WIDTH] + mac_term[SUM_WIDTH*part +: SUM_WIDTH];
    end
  endgenerate

  genvar acc;
  generate
    for (acc = 0; acc < 2; acc = acc + 1) begin : accumulator
      wire                     sum_clk;
      reg  [PARTIAL_WIDTH-1:0] sum;

      bru_clock_gate u_gate (
        .clk         (clk),
        .enable      ((mac_valid & (mac_acc == acc)) | reset),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
      );

      always @(posedge sum_clk) begin
        sum <= total;
      end

      assign sums[PARTIAL_WIDTH*acc +: PARTIAL_WIDTH] = sum;
    end
  endgenerate

  // ROUND INTO THE PACK REGISTERS
  // The rounding reads the accumulator one cycle after its add, so a pack register holds this slot's
  // rounding from T + 7 and the next slot's only from T + 8.
  wire round_take = mac_valid & mac_round;
  wire round_clk;
  reg  round_valid;
  reg  round_acc;
  reg  round_half;

  bru_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_take | reset),
    .test_enable (test_enable),
    .gated_clk   (round_clk)
  );

  always @(posedge clk) begin
    if (reset)
      round_valid <= 1'b0;
    else
      round_valid <= round_take;
  end

  always @(posedge round_clk) begin
    round_acc  <= mac_acc;
    round_half <= mac_half;
  end

  wire [PARTIAL_WIDTH-1:0] round_sum = round_acc ? sums[PARTIAL_WIDTH +: PARTIAL_WIDTH] : sums[0 +: PARTIAL_WIDTH];
  wire [COMPLEX_WIDTH-1:0] rounded;

  generate
    for (part = 0; part < 2; part = part + 1) begin : round
      wire [SUM_WIDTH-1:0]   value = round_sum[SUM_WIDTH*part +: SUM_WIDTH];
      wire [ROUND_WIDTH-1:0] wide  = {{(ROUND_WIDTH-SUM_WIDTH){value[SUM_WIDTH-1]}}, value};
      wire [ROUND_WIDTH-1:0] half  = wide + ({{(ROUND_WIDTH-1){1'b0}}, 1'b1} << (INVERSE_SHIFT - 1));
      wire                   tie   = ~|half[INVERSE_SHIFT-1:0];

      assign rounded[VALUE_WIDTH*part +: VALUE_WIDTH] = {half[ROUND_SPAN-1:INVERSE_SHIFT+1], half[INVERSE_SHIFT] & ~tie};
    end
  endgenerate

  wire [4*COMPLEX_WIDTH-1:0] packs;              // pack register 2*acc + half

  genvar pack;
  generate
    for (pack = 0; pack < 4; pack = pack + 1) begin : pack_register
      wire                     pack_clk;
      reg  [COMPLEX_WIDTH-1:0] value;

      bru_clock_gate u_gate (
        .clk         (clk),
        .enable      ((round_valid & ({round_acc, round_half} == pack)) | reset),
        .test_enable (test_enable),
        .gated_clk   (pack_clk)
      );

      always @(posedge pack_clk) begin
        value <= rounded;
      end

      assign packs[COMPLEX_WIDTH*pack +: COMPLEX_WIDTH] = value;
    end
  endgenerate

  assign pack_word = emit_pack ? packs[2*COMPLEX_WIDTH +: 2*COMPLEX_WIDTH] : packs[0 +: 2*COMPLEX_WIDTH];

  // HOLD FOR A SUM EMIT
  wire                     hold_clk;
  reg  [PARTIAL_WIDTH-1:0] hold;

  bru_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold <= hold_acc ? sums[PARTIAL_WIDTH +: PARTIAL_WIDTH] : sums[0 +: PARTIAL_WIDTH];
  end

  assign hold_word = hold;

endmodule
