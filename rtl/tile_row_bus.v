// Row-bus registers of a tile: forward slots by the west edge, return slots by the east edge.
module tile_row_bus (
  clk,
  rst_in,
  test_enable,
  fwd_in,
  fwd_out,
  ret_in,
  ret_out,
  reset,
  work_slot,
  emit_valid,
  emit_addr,
  emit_word
);

  `include "bru_params.vh"

  localparam SLOT_WIDTH   = `SLOT_WIDTH;
  localparam RETURN_WIDTH = `RETURN_WIDTH;
  localparam ADDR_WIDTH   = `SLOT_ADDR_WIDTH;
  localparam WORD_WIDTH   = `SLOT_WORD_WIDTH;
  localparam SLOT_DATA    = SLOT_WIDTH - 1;
  localparam RETURN_DATA  = RETURN_WIDTH - 1;

  input  wire                      clk;
  input  wire                      rst_in;
  input  wire                      test_enable;
  input  wire [4*SLOT_WIDTH-1:0]   fwd_in;
  output wire [3*SLOT_WIDTH-1:0]   fwd_out;
  input  wire [3*RETURN_WIDTH-1:0] ret_in;
  output wire [4*RETURN_WIDTH-1:0] ret_out;
  output wire                      reset;
  output wire [SLOT_WIDTH-1:0]     work_slot;
  input  wire                      emit_valid;
  input  wire [ADDR_WIDTH-1:0]     emit_addr;
  input  wire [WORD_WIDTH-1:0]     emit_word;

  // RESET REGISTER
  reg reset_q;

  always @(posedge clk) begin
    reset_q <= rst_in;
  end

  assign reset = reset_q;

  // FORWARD REGISTER
  wire [4*SLOT_WIDTH-1:0] forward_q;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : forward
      wire                 slot_clk;
      wire                 incoming = fwd_in[SLOT_WIDTH*slot + `SLOT_VALID];
      reg                  valid;
      reg  [SLOT_DATA-1:0] data;

      bru_clock_gate u_gate (
        .clk         (clk),
        .enable      (incoming | reset_q),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always @(posedge clk) begin
        if (reset_q)
          valid <= 1'b0;
        else
          valid <= incoming;
      end

      always @(posedge slot_clk) begin
        data <= fwd_in[SLOT_WIDTH*slot + 1 +: SLOT_DATA];
      end

      assign forward_q[SLOT_WIDTH*slot +: SLOT_WIDTH] = {data, valid};
    end
  endgenerate

  assign work_slot = forward_q[SLOT_WIDTH-1:0];
  assign fwd_out   = forward_q[4*SLOT_WIDTH-1:SLOT_WIDTH];

  // RETURN REGISTER
  generate
    for (slot = 0; slot < 3; slot = slot + 1) begin : westbound
      wire                   slot_clk;
      wire                   incoming = ret_in[RETURN_WIDTH*slot + `RETURN_VALID];
      reg                    valid;
      reg  [RETURN_DATA-1:0] data;

      bru_clock_gate u_gate (
        .clk         (clk),
        .enable      (incoming | reset_q),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always @(posedge clk) begin
        if (reset_q)
          valid <= 1'b0;
        else
          valid <= incoming;
      end

      always @(posedge slot_clk) begin
        data <= ret_in[RETURN_WIDTH*slot + 1 +: RETURN_DATA];
      end

      assign ret_out[RETURN_WIDTH*(slot+1) +: RETURN_WIDTH] = {data, valid};
    end
  endgenerate

  // EMIT REGISTER
  wire                 emit_clk;
  reg                  emit_valid_q;
  reg [ADDR_WIDTH-1:0] emit_addr_q;
  reg [WORD_WIDTH-1:0] emit_word_q;

  bru_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit_valid | reset_q),
    .test_enable (test_enable),
    .gated_clk   (emit_clk)
  );

  always @(posedge clk) begin
    if (reset_q)
      emit_valid_q <= 1'b0;
    else
      emit_valid_q <= emit_valid;
  end

  always @(posedge emit_clk) begin
    emit_addr_q <= emit_addr;
    emit_word_q <= emit_word;
  end

  assign ret_out[RETURN_WIDTH-1:0] = {emit_word_q, emit_addr_q, emit_valid_q};

endmodule
