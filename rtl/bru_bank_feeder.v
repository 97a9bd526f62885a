// Read and write crossbar between the spectrum banks, twiddle tables, key ring and the two row buses.
module bru_bank_feeder (
  clk,
  reset,
  test_enable,
  job_valid,
  job_mac,
  job_info,
  step_kilo,
  fwd_south,
  fwd_north,
  ret_south,
  ret_north,
  bank_enable,
  bank_write,
  bank_addr,
  slice_wdata,
  bank_rdata,
  pass_enable,
  pass_write,
  pass_row,
  pass_lane,
  table_enable,
  table_addr,
  table_rdata,
  register_request,
  register_table,
  register_word,
  register_taken,
  key_read_valid,
  key_read_beat,
  key_read_data
);

  /* verilator lint_off UNUSEDPARAM */
  `include "bru_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam SLOT_WIDTH   = `SLOT_WIDTH;
  localparam RETURN_WIDTH = `RETURN_WIDTH;
  localparam DESC_WIDTH   = 34;

  input  wire                       clk;
  input  wire                       reset;
  input  wire                       test_enable;
  input  wire [1:0]                 job_valid;         // per row, 19 cycles before the job's lockstep time
  input  wire [1:0]                 job_mac;
  input  wire [19:0]                job_info;
  input  wire [10:0]                step_kilo;
  output wire [4*SLOT_WIDTH-1:0]    fwd_south;
  output wire [4*SLOT_WIDTH-1:0]    fwd_north;
  input  wire [4*RETURN_WIDTH-1:0]  ret_south;
  input  wire [4*RETURN_WIDTH-1:0]  ret_north;
  output wire [15:0]                bank_enable;
  output wire [15:0]                bank_write;
  output wire [16*8-1:0]            bank_addr;
  output wire [8*128-1:0]           slice_wdata;       // slice 4 * row + t, banks A of tile t and B of tile t ^ 2
  input  wire [16*128-1:0]          bank_rdata;
  input  wire [15:0]                pass_enable;
  input  wire [15:0]                pass_write;
  input  wire [16*8-1:0]            pass_row;
  input  wire [8*128-1:0]           pass_lane;         // decomposer words, 0 on a lane it does not write
  output wire [7:0]                 table_enable;
  output wire [8*8-1:0]             table_addr;
  input  wire [8*64-1:0]            table_rdata;
  input  wire                       register_request;  // a register read of one table word
  input  wire [2:0]                 register_table;
  input  wire [7:0]                 register_word;
  output wire                       register_taken;
  output wire [1:0]                 key_read_valid;
  output wire [2*21-1:0]            key_read_beat;
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2*128-1:0]           key_read_data;     // bits 63:60 of each half are spare
  /* verilator lint_on UNUSEDSIGNAL */

  // The unit registers the synchronized reset once more, so that its fanout and the clock-gate
  // enables that it opens start from a register inside the unit (design review D6). Every unit
  // and the first tile leave reset in the same cycle.
  reg unit_reset;

  always @(posedge clk) begin
    unit_reset <= reset;
  end

  // ROW TRACKERS
  wire [2*4*DESC_WIDTH-1:0] read_taps;         // tile 4 * row + q
  wire [2*4*DESC_WIDTH-1:0] field_taps;

  feeder_row_tracker u_tracker_south (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .job_valid   (job_valid[0]),
    .job_mac     (job_mac[0]),
    .job_info    (job_info[9:0]),
    .read_taps   (read_taps[4*DESC_WIDTH-1:0]),
    .field_taps  (field_taps[4*DESC_WIDTH-1:0])
  );

  feeder_row_tracker u_tracker_north (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .job_valid   (job_valid[1]),
    .job_mac     (job_mac[1]),
    .job_info    (job_info[19:10]),
    .read_taps   (read_taps[8*DESC_WIDTH-1:4*DESC_WIDTH]),
    .field_taps  (field_taps[8*DESC_WIDTH-1:4*DESC_WIDTH])
  );

  // RETURN PATH
  wire [7:0]       return_valid;               // lane 4 * row + slot
  wire [8*11-1:0]  return_addr;
  wire [8*124-1:0] return_word;

  feeder_return u_return_south (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .ret_in      (ret_south),
    .lane_valid  (return_valid[3:0]),
    .lane_addr   (return_addr[4*11-1:0]),
    .lane_word   (return_word[4*124-1:0])
  );

  feeder_return u_return_north (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .ret_in      (ret_north),
    .lane_valid  (return_valid[7:4]),
    .lane_addr   (return_addr[8*11-1:4*11]),
    .lane_word   (return_word[8*124-1:4*124])
  );

  // WRITE LANES
  // The decomposer's words for the banks of tile t of a row come on lane t of that row. The tiles
  // are idle during its passes, so a lane never carries both.
  wire [8*128-1:0] lane_word;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
      assign lane_word[128*lane +: 128] = ({128{return_valid[lane]}} & {4'd0, return_word[124*lane +: 124]}) | pass_lane[128*lane +: 128];
    end
  endgenerate

  // TILE PATHS
  wire [7:0]              bank_a_read;
  wire [8*8-1:0]          bank_a_row;
  wire [7:0]              bank_b_read;
  wire [8*8-1:0]          bank_b_row;
  wire [7:0]              table_read;
  wire [8*8-1:0]          table_read_addr;
  wire [7:0]              key_read;
  wire [8*21-1:0]         key_beat;
  wire [7:0]              key_active;
  wire [4*60-1:0]         key_held;
  wire [8*SLOT_WIDTH-1:0] slots;

  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : tiles
      localparam ROW      = tile / 4;
      localparam POSITION = tile % 4;

      wire [1:0]            word_source;
      wire [1:0]            coef_source;
      wire [2:0]            twiddle_flags;
      wire [`SLOT_COEF_LSB-1:0] fields;
      wire [1:0]            lane_part;

      feeder_read_request #(
        .ROW  (ROW),
        .TILE (POSITION)
      ) u_read (
        .descriptor    (read_taps[DESC_WIDTH*tile +: DESC_WIDTH]),
        .step_kilo     (step_kilo),
        .bank_a_read   (bank_a_read[tile]),
        .bank_a_row    (bank_a_row[8*tile +: 8]),
        .bank_b_read   (bank_b_read[tile]),
        .bank_b_row    (bank_b_row[8*tile +: 8]),
        .table_read    (table_read[tile]),
        .table_addr    (table_read_addr[8*tile +: 8]),
        .twiddle_flags (twiddle_flags),
        .key_read      (key_read[tile]),
        .key_beat      (key_beat[21*tile +: 21]),
        .word_source   (word_source),
        .coef_source   (coef_source)
      );

      feeder_slot_fields #(
        .ROW  (ROW),
        .TILE (POSITION)
      ) u_fields (
        .descriptor (field_taps[DESC_WIDTH*tile +: DESC_WIDTH]),
        .fields     (fields),
        .lane_part  (lane_part)
      );

      feeder_tile_path u_path (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (test_enable),
        .word_source   (word_source),
        .coef_source   (coef_source),
        .twiddle_flags (twiddle_flags),
        .bank_a_rdata  (bank_rdata[128*(2*tile) +: 128]),
        .bank_b_rdata  (bank_rdata[128*(2*tile+1) +: 128]),
        .table_rdata   (table_rdata[64*tile +: 64]),
        .key_rdata     (key_read_data[128*(POSITION/2) +: 60]),
        .key_held      (key_held[60*POSITION +: 60]),
        .key_active    (key_active[tile]),
        .fields        (fields),
        .lane_part     (lane_part),
        .slot          (slots[SLOT_WIDTH*tile +: SLOT_WIDTH])
      );
    end
  endgenerate

  // KEY HOLDS
  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : holds
      feeder_key_hold u_hold (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .shift       (key_active[position] | key_active[position+4]),
        .upper       (key_read_data[128*(position/2) + 64 +: 60]),
        .held        (key_held[60*position +: 60])
      );
    end
  endgenerate

  assign fwd_south = slots[4*SLOT_WIDTH-1:0];
  assign fwd_north = slots[8*SLOT_WIDTH-1:4*SLOT_WIDTH];

  // BANK SLICES
  // Slice 4 * row + g serves bank A of tile g and bank B of tile g ^ 2 of that row, which share a
  // write select.
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : slices
      localparam ROW    = slice / 4;
      localparam GROUP  = slice % 4;
      localparam PATH_A = 4 * ROW + GROUP;
      localparam PATH_B = 4 * ROW + (GROUP ^ 2);
      localparam BANK_A = 2 * PATH_A;
      localparam BANK_B = 2 * PATH_B + 1;

      wire [1:0]     sram_enable;
      wire [1:0]     sram_write;
      wire [2*8-1:0] sram_addr;
      wire [127:0]   sram_wdata;

      feeder_bank_slice #(
        .GROUP (GROUP)
      ) u_slice (
        .clk         (clk),
        .reset       (reset),
        .read        ({bank_b_read[PATH_B], bank_a_read[PATH_A]}),
        .read_row    ({bank_b_row[8*PATH_B +: 8], bank_a_row[8*PATH_A +: 8]}),
        .lane_valid  (return_valid[4*ROW +: 4]),
        .lane_addr   (return_addr[4*11*ROW +: 4*11]),
        .lane_word   (lane_word[4*128*ROW +: 4*128]),
        .pass_enable ({pass_enable[BANK_B], pass_enable[BANK_A]}),
        .pass_write  ({pass_write[BANK_B], pass_write[BANK_A]}),
        .pass_row    ({pass_row[8*BANK_B +: 8], pass_row[8*BANK_A +: 8]}),
        .sram_enable (sram_enable),
        .sram_write  (sram_write),
        .sram_addr   (sram_addr),
        .sram_wdata  (sram_wdata)
      );

      assign bank_enable[BANK_A]            = sram_enable[0];
      assign bank_enable[BANK_B]            = sram_enable[1];
      assign bank_write[BANK_A]             = sram_write[0];
      assign bank_write[BANK_B]             = sram_write[1];
      assign bank_addr[8*BANK_A +: 8]       = sram_addr[7:0];
      assign bank_addr[8*BANK_B +: 8]       = sram_addr[15:8];
      assign slice_wdata[128*slice +: 128]  = sram_wdata;
    end
  endgenerate

  // TWIDDLE TABLE PORTS
  // A register read of a table takes a cycle in which the table's own tile reads nothing.
  reg [7:0]     table_enable_q;
  reg [8*8-1:0] table_addr_q;
  wire [7:0]    register_grant;

  genvar table_index;
  generate
    for (table_index = 0; table_index < 8; table_index = table_index + 1) begin : tables
      assign register_grant[table_index] = register_request & (register_table == table_index) & ~table_read[table_index];

      always @(posedge clk) begin
        if (unit_reset)
          table_enable_q[table_index] <= 1'b0;
        else
          table_enable_q[table_index] <= table_read[table_index] | register_grant[table_index];
      end

      always @(posedge clk) begin
        table_addr_q[8*table_index +: 8] <= table_read[table_index] ? table_read_addr[8*table_index +: 8] : register_word;
      end
    end
  endgenerate

  assign table_enable   = table_enable_q;
  assign table_addr     = table_addr_q;
  assign register_taken = |register_grant;

  // KEY RING PORTS
  // Tiles 0 and 1 of either row use port 0, tiles 2 and 3 port 1. Only one row multiplies at a
  // time, and the two tiles of a port read in different cycles.
  reg [1:0]      key_valid_q;
  reg [2*21-1:0] key_beat_q;
  reg [1:0]      key_request;
  reg [2*21-1:0] key_number;
  integer        requester;

  always @(*) begin
    key_request = 2'b00;
    key_number  = {2*21{1'b0}};
    for (requester = 0; requester < 8; requester = requester + 1) begin
      if (key_read[requester]) begin
        key_request[(requester % 4) / 2]           = 1'b1;
        key_number[21*((requester % 4) / 2) +: 21] = key_number[21*((requester % 4) / 2) +: 21] | key_beat[21*requester +: 21];
      end
    end
  end

  always @(posedge clk) begin
    if (unit_reset)
      key_valid_q <= 2'b00;
    else
      key_valid_q <= key_request;
  end

  always @(posedge clk) begin
    key_beat_q <= key_number;
  end

  assign key_read_valid = key_valid_q;
  assign key_read_beat  = key_beat_q;

endmodule
