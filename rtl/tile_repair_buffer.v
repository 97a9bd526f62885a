// Re-pairing buffer of the tile, three sets of eight complex entries with two write and four read ports.
module tile_repair_buffer (
  clk,
  reset,
  test_enable,
  read_index_a,
  read_index_b,
  stored_a,
  stored_b,
  write_valid,
  write_index0,
  write_index1,
  write_value0,
  write_value1,
  emit_index_low,
  emit_index_high,
  emit_low,
  emit_high
);

  `include "bru_params.vh"

  input  wire                     clk;
  input  wire                     reset;
  input  wire                     test_enable;
  input  wire [INDEX_WIDTH-1:0]   read_index_a;  // op 2 operands, in the slot cycle
  input  wire [INDEX_WIDTH-1:0]   read_index_b;
  output wire [COMPLEX_WIDTH-1:0] stored_a;
  output wire [COMPLEX_WIDTH-1:0] stored_b;
  input  wire                     write_valid;   // results, in cycle T + 6
  input  wire [INDEX_WIDTH-1:0]   write_index0;
  input  wire [INDEX_WIDTH-1:0]   write_index1;
  input  wire [COMPLEX_WIDTH-1:0] write_value0;
  input  wire [COMPLEX_WIDTH-1:0] write_value1;
  input  wire [INDEX_WIDTH-1:0]   emit_index_low; // bank word, in cycle T + 7
  input  wire [INDEX_WIDTH-1:0]   emit_index_high;
  output wire [COMPLEX_WIDTH-1:0] emit_low;
  output wire [COMPLEX_WIDTH-1:0] emit_high;

  // ENTRIES
  // Index {set, entry} addresses entry 8*set + entry. Set 3 holds no entries and reads as zero.
  wire [COMPLEX_WIDTH*REPAIR_DEPTH-1:0] entries;

  genvar entry;
  generate
    for (entry = 0; entry < REPAIR_DEPTH; entry = entry + 1) begin : slot
      wire                     take0 = write_valid & (write_index0 == entry);
      wire                     take1 = write_valid & (write_index1 == entry);
      wire                     entry_clk;
      reg  [COMPLEX_WIDTH-1:0] value;

      bru_clock_gate u_gate (
        .clk         (clk),
        .enable      (take0 | take1 | reset),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      // An op that names one entry twice leaves out1 in it.
      always @(posedge entry_clk) begin
        value <= take1 ? write_value1 : write_value0;
      end

      assign entries[COMPLEX_WIDTH*entry +: COMPLEX_WIDTH] = value;
    end
  endgenerate

  // READ PORTS
  // Each port is an AND-OR of decoded entry selects, which maps to fewer cells than a mux tree on the
  // index bits.
  function [COMPLEX_WIDTH-1:0] pick;
    input [COMPLEX_WIDTH*REPAIR_DEPTH-1:0] values;
    input [INDEX_WIDTH-1:0]                index;
    integer                                position;
    begin
      pick = {COMPLEX_WIDTH{1'b0}};
      for (position = 0; position < REPAIR_DEPTH; position = position + 1)
        pick = pick | (values[COMPLEX_WIDTH*position +: COMPLEX_WIDTH] & {COMPLEX_WIDTH{index == position}});
    end
  endfunction

  assign stored_a  = pick(entries, read_index_a);
  assign stored_b  = pick(entries, read_index_b);
  assign emit_low  = pick(entries, emit_index_low);
  assign emit_high = pick(entries, emit_index_high);

endmodule
