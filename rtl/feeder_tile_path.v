// Operand path of one tile from the SRAM outputs to its forward slot register.
module feeder_tile_path (
  clk,
  reset,
  test_enable,
  word_source,
  coef_source,
  twiddle_flags,
  bank_a_rdata,
  bank_b_rdata,
  table_rdata,
  key_rdata,
  key_held,
  key_active,
  fields,
  lane_part,
  slot
);

  /* verilator lint_off UNUSEDPARAM */
  `include "bru_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam SLOT_WIDTH    = `SLOT_WIDTH;
  localparam CONTROL_WIDTH = `SLOT_COEF_LSB;   // op, entries, emit and address
  localparam KEY_WIDTH     = 60;                // a complex key value, bits 63:60 of a half are spare

  input  wire                  clk;
  input  wire                  reset;
  input  wire                  test_enable;
  input  wire [1:0]            word_source;    // cycle i - 3, as the reads are requested
  input  wire [1:0]            coef_source;
  input  wire [2:0]            twiddle_flags;
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0]          bank_a_rdata;   // cycle i - 1
  input  wire [127:0]          bank_b_rdata;
  input  wire [63:0]           table_rdata;    // bits 63:62 and 31:30 are 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [KEY_WIDTH-1:0]  key_rdata;      // low half of the key port's beat
  input  wire [KEY_WIDTH-1:0]  key_held;       // high half of the beat read two slots earlier
  output wire                  key_active;
  input  wire [CONTROL_WIDTH-1:0] fields;      // cycle i - 1
  input  wire [1:0]            lane_part;      // which 32 bits of the lane word this slot carries
  output reg  [SLOT_WIDTH-1:0] slot;           // cycle i

  // The unit registers the synchronized reset once more, so that its fanout and the clock-gate
  // enables that it opens start from a register inside the unit (design review D6). Every unit
  // and the first tile leave reset in the same cycle.
  reg unit_reset;

  always @(posedge clk) begin
    unit_reset <= reset;
  end

  // SRAM CYCLE
  reg [1:0] word_source_read;
  reg [1:0] coef_source_read;
  reg [2:0] flags_read;

  always @(posedge clk) begin
    if (unit_reset) begin
      word_source_read <= 2'd0;
      coef_source_read <= 2'd0;
    end else begin
      word_source_read <= word_source;
      coef_source_read <= coef_source;
    end
  end

  always @(posedge clk) begin
    flags_read <= twiddle_flags;
  end

  // DATA CYCLE
  // The SRAM outputs go straight into the slot register, through the selects below.
  reg [1:0] word_source_data;
  reg [1:0] coef_source_data;
  reg [2:0] flags_data;

  always @(posedge clk) begin
    if (unit_reset) begin
      word_source_data <= 2'd0;
      coef_source_data <= 2'd0;
    end else begin
      word_source_data <= word_source_read;
      coef_source_data <= coef_source_read;
    end
  end

  always @(posedge clk) begin
    flags_data <= flags_read;
  end

  // WORD
  // Bits 127:124 of a bank word are 0 in every word that a slot carries.
  wire         from_bank_a = word_source_data == 2'd1;
  wire         from_bank_b = word_source_data == 2'd2;
  wire [123:0] word        = ({124{from_bank_a}} & bank_a_rdata[123:0]) | ({124{from_bank_b}} & bank_b_rdata[123:0]);

  // COEFFICIENT
  wire [KEY_WIDTH-1:0] twiddle;

  feeder_twiddle u_twiddle (
    .low   (table_rdata[29:0]),
    .high  (table_rdata[61:32]),
    .flags (flags_data),
    .coef  (twiddle)
  );

  wire                 from_table = coef_source_data == 2'd1;
  wire                 from_key   = coef_source_data == 2'd2;
  wire                 from_hold  = coef_source_data == 2'd3;
  wire [KEY_WIDTH-1:0] coef       = ({KEY_WIDTH{from_table}} & twiddle) | ({KEY_WIDTH{from_key}} & key_rdata) | ({KEY_WIDTH{from_hold}} & key_held);

  assign key_active = fields[`SLOT_OP_LSB +: `SLOT_OP_WIDTH] == `OP_MAC;

  // LANE HOLD
  // A lane word is read once and goes out 32 bits a slot, lowest first, over four slots. Part 0
  // comes straight from the SRAM, and the hold keeps the other three. Bits 63:60 and 127:124 of
  // the word are 0.
  wire lane_slot  = fields[`SLOT_LANE_SHIFT];
  wire lane_first = lane_slot & (lane_part == 2'd0);
  wire lane_clk;

  bru_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_first | unit_reset),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  reg [27:0] lane_second;                      // word bits 59:32
  reg [31:0] lane_third;
  reg [27:0] lane_fourth;                      // word bits 123:96

  always @(posedge lane_clk) begin
    lane_second <= bank_a_rdata[59:32];
    lane_third  <= bank_a_rdata[95:64];
    lane_fourth <= bank_a_rdata[123:96];
  end

  reg [31:0] lane;

  always @(*) begin
    case (lane_part)
      2'd0:    lane = bank_a_rdata[31:0];
      2'd1:    lane = {4'd0, lane_second};
      2'd2:    lane = lane_third;
      default: lane = {4'd0, lane_fourth};
    endcase
  end

  // SLOT REGISTER
  reg [SLOT_WIDTH-1:0] slot_next;

  always @(*) begin
    slot_next = {SLOT_WIDTH{1'b0}};
    slot_next[CONTROL_WIDTH-1:0] = fields;
    slot_next[`SLOT_COEF_LSB +: `SLOT_COEF_WIDTH] = {{(`SLOT_COEF_WIDTH - KEY_WIDTH){1'b0}}, coef};
    slot_next[`SLOT_LANE_LSB +: `SLOT_LANE_WIDTH] = lane;
    slot_next[`SLOT_WORD_LSB +: `SLOT_WORD_WIDTH] = {4'd0, word};
  end

  wire slot_clk;

  bru_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (fields[`SLOT_VALID] | unit_reset),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  // The register holds the complement of the slot. The library's flops have only an inverted
  // output, so this saves an inverter on every slot bit that leaves the module.
  reg                  slot_valid;
  reg [SLOT_WIDTH-1:0] slot_inverted;

  always @(posedge clk) begin
    if (unit_reset)
      slot_valid <= 1'b0;
    else
      slot_valid <= fields[`SLOT_VALID];
  end

  always @(posedge slot_clk) begin
    slot_inverted <= ~slot_next;
  end

  always @(*) begin
    slot = ~slot_inverted;
    slot[`SLOT_VALID] = slot_valid;
  end

endmodule
