// Butterfly tile of the blind-rotation unit, one of eight on the two row buses.
module bru_tile (
  clk,
  rst_in,
  rst_out,
  scan_en_in,
  scan_en_out,
  test_mode_in,
  test_mode_out,
  fwd_in,
  fwd_out,
  ret_in,
  ret_out,
  scan_east_in,
  scan_east_out,
  scan_west_in,
  scan_west_out
);

  `include "bru_params.vh"

  localparam SLOT_WIDTH   = `SLOT_WIDTH;
  localparam RETURN_WIDTH = `RETURN_WIDTH;
  localparam ADDR_WIDTH   = `SLOT_ADDR_WIDTH;
  localparam WORD_WIDTH   = `SLOT_WORD_WIDTH;

  input  wire                      clk;
  input  wire                      rst_in;
  output wire                      rst_out;
  input  wire                      scan_en_in;
  output wire                      scan_en_out;
  input  wire                      test_mode_in;
  output wire                      test_mode_out;
  input  wire [4*SLOT_WIDTH-1:0]   fwd_in;
  output wire [3*SLOT_WIDTH-1:0]   fwd_out;
  input  wire [3*RETURN_WIDTH-1:0] ret_in;
  output wire [4*RETURN_WIDTH-1:0] ret_out;
  input  wire [3:0]                scan_east_in;
  output wire [3:0]                scan_east_out;
  input  wire [3:0]                scan_west_in;
  output wire [3:0]                scan_west_out;

  // TEST FEEDTHROUGH
  // Scan chains are stitched after synthesis, so the RTL ties the chain outputs low.
  assign scan_en_out   = scan_en_in;
  assign test_mode_out = test_mode_in;
  assign scan_east_out = 4'b0000;
  assign scan_west_out = 4'b0000;

  // ROW BUS
  wire                  reset;
  wire [SLOT_WIDTH-1:0] work_slot;
  wire                  emit_valid;
  wire [ADDR_WIDTH-1:0] emit_addr;
  wire [WORD_WIDTH-1:0] emit_word;

  tile_row_bus u_row_bus (
    .clk         (clk),
    .rst_in      (rst_in),
    .test_enable (scan_en_in),
    .fwd_in      (fwd_in),
    .fwd_out     (fwd_out),
    .ret_in      (ret_in),
    .ret_out     (ret_out),
    .reset       (reset),
    .work_slot   (work_slot),
    .emit_valid  (emit_valid),
    .emit_addr   (emit_addr),
    .emit_word   (emit_word)
  );

  assign rst_out = reset;

  // BUTTERFLY
  wire [INDEX_WIDTH-1:0]   read_index_a;
  wire [INDEX_WIDTH-1:0]   read_index_b;
  wire [COMPLEX_WIDTH-1:0] stored_a;
  wire [COMPLEX_WIDTH-1:0] stored_b;
  wire                     write_valid;
  wire [INDEX_WIDTH-1:0]   write_index0;
  wire [INDEX_WIDTH-1:0]   write_index1;
  wire [COMPLEX_WIDTH-1:0] write_value0;
  wire [COMPLEX_WIDTH-1:0] write_value1;
  wire                     mac_valid;
  wire                     mac_acc;
  wire                     mac_chain;
  wire                     mac_round;
  wire                     mac_half;
  wire [PARTIAL_WIDTH-1:0] mac_term;
  wire [PARTIAL_WIDTH-1:0] mac_base;
  wire                     hold_valid;
  wire                     hold_acc;
  wire [1:0]               emit_kind;
  wire [INDEX_WIDTH-1:0]   emit_index_low;
  wire [INDEX_WIDTH-1:0]   emit_index_high;
  wire                     emit_pack;

  tile_butterfly u_butterfly (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en_in),
    .work_slot       (work_slot),
    .read_index_a    (read_index_a),
    .read_index_b    (read_index_b),
    .stored_a        (stored_a),
    .stored_b        (stored_b),
    .write_valid     (write_valid),
    .write_index0    (write_index0),
    .write_index1    (write_index1),
    .write_value0    (write_value0),
    .write_value1    (write_value1),
    .mac_valid       (mac_valid),
    .mac_acc         (mac_acc),
    .mac_chain       (mac_chain),
    .mac_round       (mac_round),
    .mac_half        (mac_half),
    .mac_term        (mac_term),
    .mac_base        (mac_base),
    .hold_valid      (hold_valid),
    .hold_acc        (hold_acc),
    .emit_valid      (emit_valid),
    .emit_kind       (emit_kind),
    .emit_index_low  (emit_index_low),
    .emit_index_high (emit_index_high),
    .emit_pack       (emit_pack),
    .emit_addr       (emit_addr)
  );

  // RE-PAIRING BUFFER
  wire [COMPLEX_WIDTH-1:0] emit_low;
  wire [COMPLEX_WIDTH-1:0] emit_high;

  tile_repair_buffer u_repair_buffer (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en_in),
    .read_index_a    (read_index_a),
    .read_index_b    (read_index_b),
    .stored_a        (stored_a),
    .stored_b        (stored_b),
    .write_valid     (write_valid),
    .write_index0    (write_index0),
    .write_index1    (write_index1),
    .write_value0    (write_value0),
    .write_value1    (write_value1),
    .emit_index_low  (emit_index_low),
    .emit_index_high (emit_index_high),
    .emit_low        (emit_low),
    .emit_high       (emit_high)
  );

  // ACCUMULATORS
  wire [PARTIAL_WIDTH-1:0]   hold_word;
  wire [2*COMPLEX_WIDTH-1:0] pack_word;

  tile_accumulator u_accumulator (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en_in),
    .mac_valid   (mac_valid),
    .mac_acc     (mac_acc),
    .mac_chain   (mac_chain),
    .mac_round   (mac_round),
    .mac_half    (mac_half),
    .mac_term    (mac_term),
    .mac_base    (mac_base),
    .hold_valid  (hold_valid),
    .hold_acc    (hold_acc),
    .emit_pack   (emit_pack),
    .hold_word   (hold_word),
    .pack_word   (pack_word)
  );

  // EMIT SELECT
  wire [WORD_WIDTH-1:0] buffer_word = {4'b0000, emit_high, 4'b0000, emit_low};
  wire [WORD_WIDTH-1:0] sum_word    = {{(WORD_WIDTH-PARTIAL_WIDTH){1'b0}}, hold_word};
  wire [WORD_WIDTH-1:0] pack_pair   = {4'b0000, pack_word[COMPLEX_WIDTH +: COMPLEX_WIDTH], 4'b0000, pack_word[0 +: COMPLEX_WIDTH]};

  assign emit_word = (emit_kind == `EMIT_BUFFER) ? buffer_word : (emit_kind == `EMIT_SUM) ? sum_word : pack_pair;

endmodule
