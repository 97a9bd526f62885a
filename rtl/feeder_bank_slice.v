// Bank slice beside one spectrum bank: the tile's read, the write select from the row's four write lanes, and the decomposer's port.
module feeder_bank_slice (
  clk,
  reset,
  read,
  read_row,
  lane_valid,
  lane_addr,
  lane_word,
  pass_enable,
  pass_write,
  pass_row,
  sram_enable,
  sram_write,
  sram_addr,
  sram_wdata
);

  parameter BANK = 0;

  localparam       TILE  = (BANK % 8) / 2;
  localparam [2:0] PLACE = BANK[2:0];          // {tile, letter} within the row

  input  wire             clk;
  input  wire             reset;
  input  wire             read;                // from the tile's read request, cycle i - 3
  input  wire [7:0]       read_row;
  input  wire [3:0]       lane_valid;          // the row's return slots in their write cycle
  input  wire [4*11-1:0]  lane_addr;
  input  wire [4*128-1:0] lane_word;           // lane TILE also carries the decomposer's words
  input  wire             pass_enable;         // decomposer, driven in the SRAM cycle
  input  wire             pass_write;
  input  wire [7:0]       pass_row;
  output wire             sram_enable;
  output wire             sram_write;
  output wire [7:0]       sram_addr;
  output reg  [127:0]     sram_wdata;

  // READ REGISTER
  reg       read_q;
  reg [7:0] read_row_q;

  always @(posedge clk) begin
    if (reset)
      read_q <= 1'b0;
    else
      read_q <= read;
  end

  always @(posedge clk) begin
    read_row_q <= read_row;
  end

  // WRITE SELECT
  // The four lanes of a row go to four different banks in every write cycle, and a bank is
  // never written and read in one cycle, so the selects are one-hot and the data is ANDed and
  // ORed under them.
  wire       pass_store = pass_enable & pass_write;
  wire [3:0] lane_hit;
  wire [3:0] word_select;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      assign lane_hit[lane]    = lane_valid[lane] & (lane_addr[11*lane + 8 +: 3] == PLACE);
      assign word_select[lane] = lane_hit[lane] | ((lane == TILE) & pass_store);
    end
  endgenerate

  reg [7:0] hit_row;
  integer   index;

  always @(*) begin
    hit_row    = 8'd0;
    sram_wdata = 128'd0;
    for (index = 0; index < 4; index = index + 1) begin
      hit_row    = hit_row | ({8{lane_hit[index]}} & lane_addr[11*index +: 8]);
      sram_wdata = sram_wdata | ({128{word_select[index]}} & lane_word[128*index +: 128]);
    end
  end

  wire hit = |lane_hit;

  // SRAM INPUTS
  assign sram_enable = pass_enable | hit | read_q;
  assign sram_write  = pass_store | hit;
  assign sram_addr   = ({8{pass_enable}} & pass_row) | ({8{hit}} & hit_row) | ({8{read_q}} & read_row_q);

endmodule
