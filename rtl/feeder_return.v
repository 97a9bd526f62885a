// Return register of one row: the first tile's four return slots, registered once on their way to the banks.
module feeder_return (
  clk,
  reset,
  test_enable,
  ret_in,
  lane_valid,
  lane_addr,
  lane_word
);

  /* verilator lint_off UNUSEDPARAM */
  `include "bru_params.vh"
  /* verilator lint_on UNUSEDPARAM */

  localparam RETURN_WIDTH = `RETURN_WIDTH;

  input  wire                      clk;
  input  wire                      reset;
  input  wire                      test_enable;
  input  wire [4*RETURN_WIDTH-1:0] ret_in;
  output wire [3:0]                lane_valid;
  output wire [4*11-1:0]           lane_addr;   // {tile, letter, row} within the row
  output wire [4*124-1:0]          lane_word;

  // The unit registers the synchronized reset once more, so that its fanout and the clock-gate
  // enables that it opens start from a register inside the unit (design review D6). Every unit
  // and the first tile leave reset in the same cycle.
  reg unit_reset;

  always @(posedge clk) begin
    unit_reset <= reset;
  end

  // The return register takes a word at i + 9 + 2q and drives the bank slices in i + 10 + 2q, the
  // cycle of the SRAM write. The row bit of the bank address is the row's own, and bits 127:124
  // of a returned word are 0, so neither is kept.
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : slots
      /* verilator lint_off UNUSEDSIGNAL */
      wire [RETURN_WIDTH-1:0] incoming = ret_in[RETURN_WIDTH*slot +: RETURN_WIDTH];
      /* verilator lint_on UNUSEDSIGNAL */
      wire                    return_clk;
      reg                     return_valid;
      reg  [10:0]             return_addr;
      reg  [123:0]            return_word;

      bru_clock_gate u_gate (
        .clk         (clk),
        .enable      (incoming[`RETURN_VALID] | unit_reset),
        .test_enable (test_enable),
        .gated_clk   (return_clk)
      );

      always @(posedge clk) begin
        if (unit_reset)
          return_valid <= 1'b0;
        else
          return_valid <= incoming[`RETURN_VALID];
      end

      always @(posedge return_clk) begin
        return_addr <= incoming[`RETURN_ADDR_LSB +: 11];
        return_word <= incoming[`RETURN_WORD_LSB +: 124];
      end

      assign lane_valid[slot]            = return_valid;
      assign lane_addr[11*slot +: 11]    = return_addr;
      assign lane_word[124*slot +: 124]  = return_word;
    end
  endgenerate

endmodule
