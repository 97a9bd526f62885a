// Slot decode, digit lane and butterfly datapath of the tile around its one complex multiplier.
module tile_butterfly (
  clk,
  reset,
  test_enable,
  work_slot,
  read_index_a,
  read_index_b,
  stored_a,
  stored_b,
  write_valid,
  write_index0,
  write_index1,
  write_value0,
  write_value1,
  mac_valid,
  mac_acc,
  mac_chain,
  mac_round,
  mac_half,
  mac_term,
  mac_base,
  hold_valid,
  hold_acc,
  emit_valid,
  emit_kind,
  emit_index_low,
  emit_index_high,
  emit_pack,
  emit_addr
);

  `include "bru_params.vh"

  localparam SLOT_WIDTH    = `SLOT_WIDTH;
  localparam ADDR_WIDTH    = `SLOT_ADDR_WIDTH;
  localparam LANE_WIDTH    = `SLOT_LANE_WIDTH;
  localparam DIGIT_WIDTH   = 8 * LANE_WIDTH;     // two digit words
  localparam DATA_WIDTH    = VALUE_WIDTH + 1;    // a - b needs one bit more than a value
  localparam ADDEND_WIDTH  = DATA_WIDTH + 1;
  localparam PRODUCT_WIDTH = 59;
  localparam PRODUCT_SHIFT = 16;                 // key products are rounded by 2^16
  localparam TIE_SHIFT     = 28;                 // butterfly products are rounded by 2^28 or more
  localparam CONTROL_WIDTH = 3 + 2 * INDEX_WIDTH + 4;
  localparam TAG_WIDTH     = PARTIAL_WIDTH + CONTROL_WIDTH;
  localparam EMIT_WIDTH    = 2 + INDEX_WIDTH + `SLOT_ENTRY_WIDTH + 2 + ADDR_WIDTH;
  localparam EMIT_STAGES   = 7;                  // slot cycle to the cycle of the emit read

  input  wire                     clk;
  input  wire                     reset;
  input  wire                     test_enable;
  input  wire [SLOT_WIDTH-1:0]    work_slot;
  output wire [INDEX_WIDTH-1:0]   read_index_a;
  output wire [INDEX_WIDTH-1:0]   read_index_b;
  input  wire [COMPLEX_WIDTH-1:0] stored_a;
  input  wire [COMPLEX_WIDTH-1:0] stored_b;
  output wire                     write_valid;
  output wire [INDEX_WIDTH-1:0]   write_index0;
  output wire [INDEX_WIDTH-1:0]   write_index1;
  output wire [COMPLEX_WIDTH-1:0] write_value0;
  output wire [COMPLEX_WIDTH-1:0] write_value1;
  output wire                     mac_valid;
  output wire                     mac_acc;
  output wire                     mac_chain;
  output wire                     mac_round;
  output wire                     mac_half;
  output wire [PARTIAL_WIDTH-1:0] mac_term;
  output wire [PARTIAL_WIDTH-1:0] mac_base;
  output wire                     hold_valid;
  output wire                     hold_acc;
  output wire                     emit_valid;
  output wire [1:0]               emit_kind;
  output wire [INDEX_WIDTH-1:0]   emit_index_low;
  output wire [INDEX_WIDTH-1:0]   emit_index_high;
  output wire                     emit_pack;
  output wire [ADDR_WIDTH-1:0]    emit_addr;

  // SLOT FIELDS
  wire                         slot_valid      = work_slot[`SLOT_VALID];
  wire [1:0]                   slot_op         = work_slot[`SLOT_OP_LSB +: `SLOT_OP_WIDTH];
  wire                         slot_inverse    = work_slot[`SLOT_INVERSE];
  wire                         slot_halve      = work_slot[`SLOT_HALVE];
  wire [`SLOT_SET_WIDTH-1:0]   slot_set        = work_slot[`SLOT_SET_LSB +: `SLOT_SET_WIDTH];
  wire [`SLOT_ENTRY_WIDTH-1:0] slot_entry0     = work_slot[`SLOT_ENTRY0_LSB +: `SLOT_ENTRY_WIDTH];
  wire [`SLOT_ENTRY_WIDTH-1:0] slot_entry1     = work_slot[`SLOT_ENTRY1_LSB +: `SLOT_ENTRY_WIDTH];
  wire                         slot_acc        = work_slot[`SLOT_MAC_ACC];
  wire                         slot_chain      = work_slot[`SLOT_MAC_CHAIN];
  wire [1:0]                   slot_digit      = work_slot[`SLOT_MAC_DIGIT_LSB +: `SLOT_MAC_DIGIT_WIDTH];
  wire                         slot_round      = work_slot[`SLOT_MAC_ROUND];
  wire [1:0]                   slot_emit       = work_slot[`SLOT_EMIT_LSB +: `SLOT_EMIT_WIDTH];
  wire [`SLOT_SET_WIDTH-1:0]   slot_emit_set   = work_slot[`SLOT_EMIT_SET_LSB +: `SLOT_SET_WIDTH];
  wire [`SLOT_ENTRY_WIDTH-1:0] slot_emit_low   = work_slot[`SLOT_EMIT_LOW_LSB +: `SLOT_ENTRY_WIDTH];
  wire [`SLOT_ENTRY_WIDTH-1:0] slot_emit_high  = work_slot[`SLOT_EMIT_HIGH_LSB +: `SLOT_ENTRY_WIDTH];
  wire                         slot_emit_pack  = work_slot[`SLOT_EMIT_PACK];
  wire                         slot_lane_shift = work_slot[`SLOT_LANE_SHIFT];
  wire                         slot_digit_swap = work_slot[`SLOT_DIGIT_SWAP];
  wire [ADDR_WIDTH-1:0]        slot_addr       = work_slot[`SLOT_ADDR_LSB +: ADDR_WIDTH];
  wire [COMPLEX_WIDTH-1:0]     slot_coef       = work_slot[`SLOT_COEF_LSB +: COMPLEX_WIDTH];
  wire [LANE_WIDTH-1:0]        slot_lane       = work_slot[`SLOT_LANE_LSB +: LANE_WIDTH];
  wire [`SLOT_WORD_WIDTH-1:0]  slot_word       = work_slot[`SLOT_WORD_LSB +: `SLOT_WORD_WIDTH];

  wire [INDEX_WIDTH-1:0] slot_index0 = {slot_set, slot_entry0};
  wire [INDEX_WIDTH-1:0] slot_index1 = {slot_set, slot_entry1};
  wire                   slot_issue  = slot_valid & (slot_op != `OP_NONE);
  wire                   slot_mac    = slot_op == `OP_MAC;
  wire                   slot_stored = slot_op == `OP_BUFFER;

  // DIGIT LANE
  wire                   shift_enable = slot_valid & slot_lane_shift;
  wire                   swap_enable  = slot_valid & slot_digit_swap;
  wire                   lane_clk;
  wire                   digit_clk;
  reg  [DIGIT_WIDTH-1:0] lane_words;
  reg  [DIGIT_WIDTH-1:0] digit_words;

  bru_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (shift_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always @(posedge lane_clk) begin
    lane_words <= {slot_lane, lane_words[DIGIT_WIDTH-1:LANE_WIDTH]};
  end

  // A swap copies the lane as it stood before this slot's own shift, because the next group's
  // lane may start in the slot of the swap.
  bru_clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (swap_enable | reset),
    .test_enable (test_enable),
    .gated_clk   (digit_clk)
  );

  always @(posedge digit_clk) begin
    digit_words <= lane_words;
  end

  wire [DIGIT_WIDTH-1:0]   current_digits = slot_digit_swap ? lane_words : digit_words;
  wire [COMPLEX_WIDTH-1:0] digit_word0    = slot_digit[0] ? current_digits[64 +: COMPLEX_WIDTH] : current_digits[0 +: COMPLEX_WIDTH];
  wire [COMPLEX_WIDTH-1:0] digit_word1    = slot_digit[0] ? current_digits[192 +: COMPLEX_WIDTH] : current_digits[128 +: COMPLEX_WIDTH];
  wire [COMPLEX_WIDTH-1:0] digit_value    = slot_digit[1] ? digit_word1 : digit_word0;

  // OPERANDS
  wire [COMPLEX_WIDTH-1:0] slot_a      = slot_stored ? stored_a : slot_word[0 +: COMPLEX_WIDTH];
  wire [COMPLEX_WIDTH-1:0] slot_b      = slot_stored ? stored_b : slot_word[64 +: COMPLEX_WIDTH];
  wire [PARTIAL_WIDTH-1:0] slot_first  = slot_mac ? slot_word[0 +: PARTIAL_WIDTH] : {{(PARTIAL_WIDTH-COMPLEX_WIDTH){1'b0}}, slot_a};
  wire [COMPLEX_WIDTH-1:0] slot_second = slot_mac ? digit_value : slot_b;

  assign read_index_a = slot_index0;
  assign read_index_b = slot_index1;

  // OPERAND REGISTER
  wire                     operand_clk;
  reg                      operand_valid;
  reg  [PARTIAL_WIDTH-1:0] operand_first;      // a, or the partial sum of a MAC op
  reg  [COMPLEX_WIDTH-1:0] operand_second;     // b, or the digit value
  reg  [COMPLEX_WIDTH-1:0] operand_coef;
  reg                      operand_mac;
  reg                      operand_inverse;
  reg                      operand_halve;
  reg  [INDEX_WIDTH-1:0]   operand_index0;
  reg  [INDEX_WIDTH-1:0]   operand_index1;
  reg                      operand_acc;
  reg                      operand_chain;
  reg                      operand_round;
  reg                      operand_half;

  bru_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (slot_issue | reset),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= slot_issue;
  end

  always @(posedge operand_clk) begin
    operand_first   <= slot_first;
    operand_second  <= slot_second;
    operand_coef    <= slot_coef;
    operand_mac     <= slot_mac;
    operand_inverse <= slot_inverse;
    operand_halve   <= slot_halve;
    operand_index0  <= slot_index0;
    operand_index1  <= slot_index1;
    operand_acc     <= slot_acc;
    operand_chain   <= slot_chain;
    operand_round   <= slot_round;
    operand_half    <= slot_digit[0];
  end

  // MULTIPLICAND AND SIDE VALUE
  // The inverse butterfly multiplies a - b and finishes out0 = a + b here. The forward butterfly and
  // the MAC op pass a or the partial sum beside the product.
  wire                     use_difference = operand_inverse & ~operand_mac;
  wire [2*DATA_WIDTH-1:0]  issue_data;
  wire [COMPLEX_WIDTH-1:0] side_value;

  genvar part;
  generate
    for (part = 0; part < 2; part = part + 1) begin : operand
      wire [VALUE_WIDTH-1:0] a          = operand_first[VALUE_WIDTH*part +: VALUE_WIDTH];
      wire [VALUE_WIDTH-1:0] b          = operand_second[VALUE_WIDTH*part +: VALUE_WIDTH];
      wire [DATA_WIDTH-1:0]  a_wide     = {a[VALUE_WIDTH-1], a};
      wire [DATA_WIDTH-1:0]  b_wide     = {b[VALUE_WIDTH-1], b};
      wire [DATA_WIDTH-1:0]  difference = a_wide - b_wide;
      wire [DATA_WIDTH-1:0]  total      = a_wide + b_wide + {{VALUE_WIDTH{1'b0}}, operand_halve};
      wire [VALUE_WIDTH-1:0] halved     = operand_halve ? {total[VALUE_WIDTH:2], total[1] & total[0]} : total[VALUE_WIDTH-1:0];

      assign issue_data[DATA_WIDTH*part +: DATA_WIDTH]  = use_difference ? difference : b_wide;
      assign side_value[VALUE_WIDTH*part +: VALUE_WIDTH] = use_difference ? halved : a;
    end
  endgenerate

  // Half of the rounding step is added inside the multiplier.
  wire                    round_upper  = ~operand_mac & (~operand_inverse | operand_halve);
  wire                    round_lower  = ~operand_mac & operand_inverse & ~operand_halve;
  wire [ADDEND_WIDTH-1:0] issue_addend = {3'b000, round_upper, round_lower, 11'd0, operand_mac, 15'd0};
  wire [PARTIAL_WIDTH-1:0] issue_side  = {operand_first[PARTIAL_WIDTH-1:COMPLEX_WIDTH], side_value};
  wire [CONTROL_WIDTH-1:0] issue_control = {operand_mac, operand_inverse, operand_halve, operand_index0, operand_index1, operand_acc, operand_chain, operand_round, operand_half};
  wire [TAG_WIDTH-1:0]     issue_tag   = {issue_side, issue_control};

  // MULTIPLIER
  wire                     product_valid;
  wire [PRODUCT_WIDTH-1:0] product_real;
  wire [PRODUCT_WIDTH-1:0] product_imag;
  wire [3:0]               product_zero;
  wire [TAG_WIDTH-1:0]     product_tag;

  tile_multiplier #(.TAG_WIDTH(TAG_WIDTH), .ZERO_LOW(PRODUCT_SHIFT), .ZERO_HIGH(TIE_SHIFT)) u_multiplier (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .issue_valid   (operand_valid),
    .issue_data    (issue_data),
    .issue_coef    (operand_coef),
    .issue_addend  (issue_addend),
    .issue_tag     (issue_tag),
    .product_valid (product_valid),
    .product_real  (product_real),
    .product_imag  (product_imag),
    .product_zero  (product_zero),
    .product_tag   (product_tag)
  );

  // PRODUCT FIELDS
  wire [PARTIAL_WIDTH-1:0] product_side    = product_tag[TAG_WIDTH-1 -: PARTIAL_WIDTH];
  wire                     product_mac     = product_tag[CONTROL_WIDTH-1];
  wire                     product_inverse = product_tag[CONTROL_WIDTH-2];
  wire                     product_halve   = product_tag[CONTROL_WIDTH-3];
  wire [INDEX_WIDTH-1:0]   product_index0  = product_tag[4 + INDEX_WIDTH +: INDEX_WIDTH];
  wire [INDEX_WIDTH-1:0]   product_index1  = product_tag[4 +: INDEX_WIDTH];
  wire                     product_acc     = product_tag[3];
  wire                     product_chain   = product_tag[2];
  wire                     product_round   = product_tag[1];
  wire                     product_half    = product_tag[0];

  // BUTTERFLY OUTPUTS
  wire [2*PRODUCT_WIDTH-1:0] product_both = {product_imag, product_real};
  wire [COMPLEX_WIDTH-1:0]   result_low;
  wire [COMPLEX_WIDTH-1:0]   result_high;
  wire [PARTIAL_WIDTH-1:0]   result_term;

  generate
    for (part = 0; part < 2; part = part + 1) begin : result
      wire [PRODUCT_WIDTH-1:0] product   = product_both[PRODUCT_WIDTH*part +: PRODUCT_WIDTH];
      wire [VALUE_WIDTH-1:0]   side      = product_side[VALUE_WIDTH*part +: VALUE_WIDTH];
      wire                     low_zero  = product_zero[2*part];
      wire                     tie_zero  = product_zero[2*part + 1];
      wire [DATA_WIDTH-1:0]    side_wide = {side[VALUE_WIDTH-1], side};
      wire [DATA_WIDTH-1:0]    upper     = product[PRODUCT_WIDTH-1:TIE_SHIFT];

      // a*2^28 + w*b, with the half already in the product
      wire [DATA_WIDTH-1:0]    plus        = side_wide + upper;
      wire [VALUE_WIDTH-1:0]   forward_low = {plus[VALUE_WIDTH:2], plus[1] & ~(tie_zero & ~plus[0])};

      // a*2^28 - w*b is a*2^28 - p + 2^29 with the half in p. The high bits of -p are ~p plus the tie
      // flag, and 2^29 adds 2 to them.
      wire [DATA_WIDTH-1:0]    negated      = ~upper;
      wire [DATA_WIDTH-1:0]    constant     = {{(DATA_WIDTH-2){1'b0}}, 1'b1, tie_zero};
      wire [DATA_WIDTH-1:0]    spread       = side_wide ^ negated ^ constant;
      wire [DATA_WIDTH-1:0]    carries      = (side_wide & negated) | (side_wide & constant) | (negated & constant);
      wire [DATA_WIDTH-1:0]    minus        = spread + {carries[DATA_WIDTH-2:0], 1'b0};
      wire [VALUE_WIDTH-1:0]   forward_high = {minus[VALUE_WIDTH:2], minus[1] & ~(tie_zero & ~minus[0])};

      // (a - b)*w rounded by 2^28 or 2^29
      wire [VALUE_WIDTH-1:0]   inverse_full = {product[57:29], product[28] & ~tie_zero};
      wire [VALUE_WIDTH-1:0]   inverse_half = {product[58:30], product[29] & ~(tie_zero & ~product[28])};
      wire [VALUE_WIDTH-1:0]   inverse_high = product_halve ? inverse_half : inverse_full;

      assign result_low[VALUE_WIDTH*part +: VALUE_WIDTH]  = product_inverse ? side : forward_low;
      assign result_high[VALUE_WIDTH*part +: VALUE_WIDTH] = product_inverse ? inverse_high : forward_high;
      assign result_term[SUM_WIDTH*part +: SUM_WIDTH]     = {product[PRODUCT_SHIFT+SUM_WIDTH-1:PRODUCT_SHIFT+1], product[PRODUCT_SHIFT] & ~low_zero};
    end
  endgenerate

  // RESULT REGISTER
  // The butterfly adders end a stage of their own, and the buffer write follows a cycle later, in
  // time for reads from T + 7.
  wire                     product_butterfly = product_valid & ~product_mac;
  wire                     result_clk;
  reg                      result_valid;
  reg  [INDEX_WIDTH-1:0]   result_index0;
  reg  [INDEX_WIDTH-1:0]   result_index1;
  reg  [COMPLEX_WIDTH-1:0] result_value0;
  reg  [COMPLEX_WIDTH-1:0] result_value1;

  bru_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_butterfly | reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always @(posedge clk) begin
    if (reset)
      result_valid <= 1'b0;
    else
      result_valid <= product_butterfly;
  end

  always @(posedge result_clk) begin
    result_index0 <= product_index0;
    result_index1 <= product_index1;
    result_value0 <= result_low;
    result_value1 <= result_high;
  end

  assign write_valid  = result_valid;
  assign write_index0 = result_index0;
  assign write_index1 = result_index1;
  assign write_value0 = result_value0;
  assign write_value1 = result_value1;

  // ACCUMULATE
  assign mac_valid = product_valid & product_mac;
  assign mac_acc   = product_acc;
  assign mac_chain = product_chain;
  assign mac_round = product_round;
  assign mac_half  = product_half;
  assign mac_term  = result_term;
  assign mac_base  = product_side;

  // EMIT DELAY
  wire                   slot_emit_valid = slot_valid & (slot_emit != `EMIT_NONE);
  wire [EMIT_WIDTH-1:0]  slot_emit_line  = {slot_emit, slot_emit_set, slot_emit_low, slot_emit_high, slot_emit_pack, slot_acc, slot_addr};
  wire [EMIT_STAGES:0]   line_valid;
  wire [EMIT_WIDTH*(EMIT_STAGES+1)-1:0] line_data;

  assign line_valid[0]             = slot_emit_valid;
  assign line_data[EMIT_WIDTH-1:0] = slot_emit_line;

  genvar stage;
  generate
    for (stage = 1; stage <= EMIT_STAGES; stage = stage + 1) begin : emit_line
      wire                  stage_clk;
      reg                   valid;
      reg  [EMIT_WIDTH-1:0] data;

      bru_clock_gate u_gate (
        .clk         (clk),
        .enable      (line_valid[stage-1] | reset),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
      );

      always @(posedge clk) begin
        if (reset)
          valid <= 1'b0;
        else
          valid <= line_valid[stage-1];
      end

      always @(posedge stage_clk) begin
        data <= line_data[EMIT_WIDTH*(stage-1) +: EMIT_WIDTH];
      end

      assign line_valid[stage]                         = valid;
      assign line_data[EMIT_WIDTH*stage +: EMIT_WIDTH] = data;
    end
  endgenerate

  // The sum of an emit 2 is held in cycle T + 6, before a chained op of the next slot replaces it.
  wire [EMIT_WIDTH-1:0] hold_line = line_data[EMIT_WIDTH*(EMIT_STAGES-1) +: EMIT_WIDTH];
  wire [EMIT_WIDTH-1:0] last_line = line_data[EMIT_WIDTH*EMIT_STAGES +: EMIT_WIDTH];

  assign hold_valid      = line_valid[EMIT_STAGES-1] & (hold_line[EMIT_WIDTH-1 -: 2] == `EMIT_SUM);
  assign hold_acc        = hold_line[ADDR_WIDTH];
  assign emit_valid      = line_valid[EMIT_STAGES];
  assign emit_kind       = last_line[EMIT_WIDTH-1 -: 2];
  assign emit_index_low  = last_line[ADDR_WIDTH + 2 + `SLOT_ENTRY_WIDTH +: INDEX_WIDTH];
  assign emit_index_high = {last_line[EMIT_WIDTH-3 -: `SLOT_SET_WIDTH], last_line[ADDR_WIDTH + 2 +: `SLOT_ENTRY_WIDTH]};
  assign emit_pack       = last_line[ADDR_WIDTH + 1];
  assign emit_addr       = last_line[ADDR_WIDTH-1:0];

endmodule
