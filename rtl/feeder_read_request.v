// Operand reads of one tile for the slot that the feeder issues three cycles later.
module feeder_read_request (
  descriptor,
  step_kilo,
  bank_a_read,
  bank_a_row,
  bank_b_read,
  bank_b_row,
  table_read,
  table_addr,
  twiddle_flags,
  key_read,
  key_beat,
  word_source,
  coef_source
);

  parameter ROW  = 0;
  parameter TILE = 0;

  `include "feeder_functions.vh"

  localparam [1:0] TILE_INDEX = TILE[1:0];
  localparam [0:0] ROW_INDEX  = ROW[0:0];

  input  wire [33:0] descriptor;               // two job entries, {y, x}
  input  wire [10:0] step_kilo;                // 3 * step, beat numbers in units of 1,024
  output wire        bank_a_read;
  output wire [7:0]  bank_a_row;
  output wire        bank_b_read;
  output wire [7:0]  bank_b_row;
  output wire        table_read;
  output wire [7:0]  table_addr;
  output wire [2:0]  twiddle_flags;            // {imag negated, real negated, halves swapped}
  output wire        key_read;
  output wire [20:0] key_beat;
  output reg  [1:0]  word_source;              // 0 none, 1 bank A, 2 bank B, 3 zero
  output reg  [1:0]  coef_source;              // 0 none, 1 twiddle, 2 key low half, 3 key high half

  wire [16:0] entry_x = descriptor[16:0];
  wire [16:0] entry_y = descriptor[33:17];

  // ENTRY KINDS
  wire [1:0] first_stage  = {first_stage_at(entry_y[16], entry_y[10], entry_y[15:11]), first_stage_at(entry_x[16], entry_x[10], entry_x[15:11])};
  wire [1:0] second_stage = {second_stage_at(entry_y[16], entry_y[10], entry_y[15:11]), second_stage_at(entry_x[16], entry_x[10], entry_x[15:11])};
  wire [1:0] lane_slot    = {lane_at(entry_y[16], entry_y[10], entry_y[14]), lane_at(entry_x[16], entry_x[10], entry_x[14])};
  wire [1:0] mac_op       = {mac_op_at(entry_y[16], entry_y[10], entry_y[14]), mac_op_at(entry_x[16], entry_x[10], entry_x[14])};

  // OP ENTRY
  // At most one entry holds an op in any slot, and at most one a lane slot.
  wire       x_has_op = first_stage[0] | second_stage[0] | mac_op[0];
  wire [3:0] offset   = x_has_op ? entry_x[14:11] : entry_y[14:11];
  wire [9:0] info     = x_has_op ? entry_x[9:0] : entry_y[9:0];
  wire       first    = |first_stage;
  wire       second   = |second_stage;
  wire       mac      = |mac_op;
  wire       inverse  = info[9];
  wire [1:0] pass     = info[8:7];
  wire [2:0] digit    = info[6:4];
  wire [1:0] round    = info[3:2];
  wire [1:0] pair     = info[6:5];
  wire [4:0] window   = info[4:0];

  // TWIDDLE
  // Stage-1 ops take word v of group (pair, gh), stage-2 ops entry u of it.
  wire [2:0] group_step = second ? offset[3:1] - 3'd4 : offset[3:1];
  wire       entry_u    = second & group_step[0];
  wire       entry_v    = ~second & group_step[0];
  wire [3:0] stage      = inverse ? 4'd9 - {1'b0, pass, 1'b0} - {3'b000, second} : 4'd2 + {1'b0, pass, 1'b0} + {3'b000, second};
  wire [7:0] position   = block_position(inverse, pass, digit_offset(digit), TILE_INDEX, round, group_step[2], group_step[1], entry_u, entry_v);
  wire [9:0] exponent   = stage_exponent(stage, {ROW_INDEX, position});

  assign table_read    = first | second;
  assign table_addr    = table_address(stage, exponent[8:0]);
  assign twiddle_flags = {inverse, exponent[9], exponent[9] ^ exponent[8]};

  // BANK READS
  wire [2:0] region       = inverse ? {1'b1, pass[0], digit[0]} : pass[0] ? {2'b11, digit[0]} : digit;
  wire [7:0] first_row    = {region, round, offset[3:1]};
  wire       upper        = offset[0];
  wire       polynomial   = offset[1];
  wire       second_value = offset[2];
  wire       partial      = mac & ~upper & (pair != 2'd0);
  wire       zero         = mac & ~upper & (pair == 2'd0);

  wire       lane       = |lane_slot;
  wire [2:0] lane_step  = lane_slot[0] ? entry_x[13:11] : entry_y[13:11];
  wire [6:0] lane_info  = lane_slot[0] ? entry_x[6:0] : entry_y[6:0];
  wire       lane_first = lane & (lane_step[1:0] == 2'd0);
  wire [7:0] lane_row   = {lane_info[6:5], lane_step[2], lane_info[4:0]};

  assign bank_a_read = (first & ~inverse) | lane_first;
  assign bank_a_row  = lane_first ? lane_row : first_row;
  assign bank_b_read = (first & inverse) | partial;
  assign bank_b_row  = partial ? {1'b0, window, second_value, polynomial} : first_row;

  // KEY READS
  // A beat serves the op that reads it (value 0) and the op two slots later (value 1).
  assign key_read  = mac & ~polynomial;
  assign key_beat  = {step_kilo + {9'd0, pair}, upper, ROW_INDEX, window, TILE_INDEX, second_value};

  // DATA SOURCES
  always @(*) begin
    if (first)
      word_source = inverse ? 2'd2 : 2'd1;
    else if (partial)
      word_source = 2'd2;
    else if (zero)
      word_source = 2'd3;
    else
      word_source = 2'd0;
  end

  always @(*) begin
    if (first | second)
      coef_source = 2'd1;
    else if (mac)
      coef_source = polynomial ? 2'd3 : 2'd2;
    else
      coef_source = 2'd0;
  end

endmodule
