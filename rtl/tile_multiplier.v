// Complex multiplier of the butterfly, radix-4 Booth rows reduced in carry-save form over three stages.
module tile_multiplier (
  clk,
  reset,
  test_enable,
  issue_valid,
  issue_data,
  issue_coef,
  issue_addend,
  issue_tag,
  product_valid,
  product_real,
  product_imag,
  product_zero,
  product_tag
);

  `include "bru_params.vh"

  parameter TAG_WIDTH = 1;
  parameter ZERO_LOW  = 16;                      // low product bits whose zero flags travel with the product
  parameter ZERO_HIGH = 28;

  localparam DATA_WIDTH    = VALUE_WIDTH + 1;    // a - b needs one bit more than a value
  localparam ROW_WIDTH     = DATA_WIDTH + 1;
  localparam DIGITS        = VALUE_WIDTH / 2;
  localparam PRODUCT_WIDTH = 59;                 // highest rounded result bit is 58
  localparam ROWS          = 2 * DIGITS + 2;
  localparam MIDDLE_ROWS   = 7;

  // Each Booth row is offset by its inverted sign bit, and the offsets of all rows are summed here.
  localparam [63:0] SPREAD = ((64'd1 << (2 * DIGITS)) - 64'd1) / 64'd3;
  localparam [63:0] OFFSET = 64'd0 - (SPREAD << ROW_WIDTH);
  localparam [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = OFFSET[PRODUCT_WIDTH-1:0];

  input  wire                     clk;
  input  wire                     reset;
  input  wire                     test_enable;
  input  wire                     issue_valid;
  input  wire [2*DATA_WIDTH-1:0]  issue_data;    // multiplicand, {imag, real}
  input  wire [2*VALUE_WIDTH-1:0] issue_coef;    // coefficient, {imag, real}
  input  wire [ROW_WIDTH-1:0]     issue_addend;  // added to both components
  input  wire [TAG_WIDTH-1:0]     issue_tag;
  output wire                     product_valid;
  output wire [PRODUCT_WIDTH-1:0] product_real;
  output wire [PRODUCT_WIDTH-1:0] product_imag;
  output wire [3:0]               product_zero;  // {imag high, imag low, real high, real low}
  output wire [TAG_WIDTH-1:0]     product_tag;

  function [2:0] booth_digit;                    // {two, one, negative}
    input [2:0] bits;
    begin
      booth_digit[0] = bits[2];
      booth_digit[1] = bits[1] ^ bits[0];
      booth_digit[2] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    end
  endfunction

  function [ROW_WIDTH-1:0] booth_row;
    input [2:0]            digit;
    input [DATA_WIDTH-1:0] data;
    begin
      booth_row = (({ROW_WIDTH{digit[1]}} & {data[DATA_WIDTH-1], data}) | ({ROW_WIDTH{digit[2]}} & {data, 1'b0})) ^ {ROW_WIDTH{digit[0]}};
    end
  endfunction

  // BOOTH ENCODING
  wire [VALUE_WIDTH:0] coef_real = {issue_coef[VALUE_WIDTH-1:0], 1'b0};
  wire [VALUE_WIDTH:0] coef_imag = {issue_coef[2*VALUE_WIDTH-1:VALUE_WIDTH], 1'b0};
  wire [3*DIGITS-1:0]  digits_real;
  wire [3*DIGITS-1:0]  digits_imag;

  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : encode
      assign digits_real[3*digit +: 3] = booth_digit(coef_real[2*digit +: 3]);
      assign digits_imag[3*digit +: 3] = booth_digit(coef_imag[2*digit +: 3]);
    end
  endgenerate

  // ISSUE REGISTER
  wire                    issue_clk;
  reg                     operand_valid;
  reg  [DATA_WIDTH-1:0]   data_real;
  reg  [DATA_WIDTH-1:0]   data_imag;
  reg  [3*DIGITS-1:0]     booth_real;
  reg  [3*DIGITS-1:0]     booth_imag;
  reg  [ROW_WIDTH-1:0]    addend;
  reg  [TAG_WIDTH-1:0]    operand_tag;

  bru_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue_valid;
  end

  always @(posedge issue_clk) begin
    data_real   <= issue_data[DATA_WIDTH-1:0];
    data_imag   <= issue_data[2*DATA_WIDTH-1:DATA_WIDTH];
    booth_real  <= digits_real;
    booth_imag  <= digits_imag;
    addend      <= issue_addend;
    operand_tag <= issue_tag;
  end

  // PARTIAL PRODUCT ROWS
  // The real part takes w_r times x_r and -w_i times x_i, the imaginary part w_i times x_r and w_r
  // times x_i. The +1 that completes a negated row sits in the free low bits of the next row.
  wire [6*DIGITS-1:0]             first_both  = {booth_imag, booth_real};
  wire [6*DIGITS-1:0]             second_both = {booth_real, booth_imag ^ {DIGITS{3'b001}}};
  wire [2*PRODUCT_WIDTH*ROWS-1:0] rows_both;

  genvar part;
  generate
    for (part = 0; part < 2; part = part + 1) begin : component
      localparam BASE = PRODUCT_WIDTH * ROWS * part;

      wire [3*DIGITS-1:0] first_digits  = first_both[3*DIGITS*part +: 3*DIGITS];
      wire [3*DIGITS-1:0] second_digits = second_both[3*DIGITS*part +: 3*DIGITS];
      wire [DIGITS-1:0]   first_negative;
      wire [DIGITS-1:0]   second_negative;

      for (digit = 0; digit < DIGITS; digit = digit + 1) begin : row
        wire [2:0]               first_digit  = first_digits[3*digit +: 3];
        wire [2:0]               second_digit = second_digits[3*digit +: 3];
        wire [ROW_WIDTH-1:0]     first_value  = booth_row(first_digit, data_real);
        wire [ROW_WIDTH-1:0]     second_value = booth_row(second_digit, data_imag);
        wire [PRODUCT_WIDTH-1:0] first_placed;
        wire [PRODUCT_WIDTH-1:0] second_placed;

        assign first_negative[digit]  = first_digit[0];
        assign second_negative[digit] = second_digit[0];
        assign first_placed  = {{(PRODUCT_WIDTH-ROW_WIDTH){1'b0}}, ~first_value[ROW_WIDTH-1], first_value[ROW_WIDTH-2:0]} << (2*digit);
        assign second_placed = {{(PRODUCT_WIDTH-ROW_WIDTH){1'b0}}, ~second_value[ROW_WIDTH-1], second_value[ROW_WIDTH-2:0]} << (2*digit);

        if (digit == 0) begin : lowest
          assign rows_both[BASE + PRODUCT_WIDTH*(2*digit) +: PRODUCT_WIDTH]     = first_placed;
          assign rows_both[BASE + PRODUCT_WIDTH*(2*digit + 1) +: PRODUCT_WIDTH] = second_placed;
        end else begin : higher
          wire [PRODUCT_WIDTH-1:0] first_carry  = {{(PRODUCT_WIDTH-1){1'b0}}, first_negative[digit-1]} << (2*digit - 2);
          wire [PRODUCT_WIDTH-1:0] second_carry = {{(PRODUCT_WIDTH-1){1'b0}}, second_negative[digit-1]} << (2*digit - 2);

          assign rows_both[BASE + PRODUCT_WIDTH*(2*digit) +: PRODUCT_WIDTH]     = first_placed | first_carry;
          assign rows_both[BASE + PRODUCT_WIDTH*(2*digit + 1) +: PRODUCT_WIDTH] = second_placed | second_carry;
        end
      end

      // Both top rows leave their +1 at the same bit, summed here by a half adder.
      wire                     top_first  = first_negative[DIGITS-1];
      wire                     top_second = second_negative[DIGITS-1];
      wire [PRODUCT_WIDTH-1:0] top_row    = {{(PRODUCT_WIDTH-2){1'b0}}, top_first & top_second, top_first ^ top_second} << (2*DIGITS - 2);

      assign rows_both[BASE + PRODUCT_WIDTH*(2*DIGITS) +: PRODUCT_WIDTH]     = top_row;
      assign rows_both[BASE + PRODUCT_WIDTH*(2*DIGITS + 1) +: PRODUCT_WIDTH] = {SIGN_CONSTANT[PRODUCT_WIDTH-1:ROW_WIDTH], addend};
    end
  endgenerate

  wire [PRODUCT_WIDTH*ROWS-1:0] rows_real = rows_both[PRODUCT_WIDTH*ROWS-1:0];
  wire [PRODUCT_WIDTH*ROWS-1:0] rows_imag = rows_both[2*PRODUCT_WIDTH*ROWS-1:PRODUCT_WIDTH*ROWS];

  // FIRST STAGE
  wire [PRODUCT_WIDTH*MIDDLE_ROWS-1:0] middle_real;
  wire [PRODUCT_WIDTH*MIDDLE_ROWS-1:0] middle_imag;

  tile_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS_IN(ROWS), .ROWS_OUT(MIDDLE_ROWS)) u_first_real (
    .rows_in  (rows_real),
    .rows_out (middle_real)
  );

  tile_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS_IN(ROWS), .ROWS_OUT(MIDDLE_ROWS)) u_first_imag (
    .rows_in  (rows_imag),
    .rows_out (middle_imag)
  );

  wire                               middle_clk;
  reg                                middle_valid;
  reg  [PRODUCT_WIDTH*MIDDLE_ROWS-1:0] middle_real_q;
  reg  [PRODUCT_WIDTH*MIDDLE_ROWS-1:0] middle_imag_q;
  reg  [TAG_WIDTH-1:0]               middle_tag;

  bru_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (operand_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (middle_clk)
  );

  always @(posedge clk) begin
    if (reset)
      middle_valid <= 1'b0;
    else
      middle_valid <= operand_valid;
  end

  always @(posedge middle_clk) begin
    middle_real_q <= middle_real;
    middle_imag_q <= middle_imag;
    middle_tag    <= operand_tag;
  end

  // SECOND STAGE
  wire [2*PRODUCT_WIDTH-1:0] pair_real;
  wire [2*PRODUCT_WIDTH-1:0] pair_imag;

  tile_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS_IN(MIDDLE_ROWS), .ROWS_OUT(2)) u_second_real (
    .rows_in  (middle_real_q),
    .rows_out (pair_real)
  );

  tile_compressor #(.WIDTH(PRODUCT_WIDTH), .ROWS_IN(MIDDLE_ROWS), .ROWS_OUT(2)) u_second_imag (
    .rows_in  (middle_imag_q),
    .rows_out (pair_imag)
  );

  wire                       pair_clk;
  reg                        pair_valid;
  reg  [2*PRODUCT_WIDTH-1:0] pair_real_q;
  reg  [2*PRODUCT_WIDTH-1:0] pair_imag_q;
  reg  [TAG_WIDTH-1:0]       pair_tag;

  bru_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (middle_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always @(posedge clk) begin
    if (reset)
      pair_valid <= 1'b0;
    else
      pair_valid <= middle_valid;
  end

  always @(posedge pair_clk) begin
    pair_real_q <= pair_real;
    pair_imag_q <= pair_imag;
    pair_tag    <= middle_tag;
  end

  // THIRD STAGE
  // The zero flags of the low bits decide the ties of the rounding. They are taken here, from the low
  // end of the sum, to keep them off the adders that follow.
  wire [PRODUCT_WIDTH-1:0] total_real = pair_real_q[PRODUCT_WIDTH-1:0] + pair_real_q[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
  wire [PRODUCT_WIDTH-1:0] total_imag = pair_imag_q[PRODUCT_WIDTH-1:0] + pair_imag_q[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
  wire [3:0]               total_zero = {~|total_imag[ZERO_HIGH-1:0], ~|total_imag[ZERO_LOW-1:0], ~|total_real[ZERO_HIGH-1:0], ~|total_real[ZERO_LOW-1:0]};
  wire                     sum_clk;
  reg                      sum_valid;
  reg  [PRODUCT_WIDTH-1:0] sum_real;
  reg  [PRODUCT_WIDTH-1:0] sum_imag;
  reg  [3:0]               sum_zero;
  reg  [TAG_WIDTH-1:0]     sum_tag;

  bru_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pair_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always @(posedge clk) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= pair_valid;
  end

  always @(posedge sum_clk) begin
    sum_real <= total_real;
    sum_imag <= total_imag;
    sum_zero <= total_zero;
    sum_tag  <= pair_tag;
  end

  assign product_valid = sum_valid;
  assign product_real  = sum_real;
  assign product_imag  = sum_imag;
  assign product_zero  = sum_zero;
  assign product_tag   = sum_tag;

endmodule
