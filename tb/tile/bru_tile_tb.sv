`timescale 1ns/1ps

module bru_tile_tb;

  localparam SLOT        = 267;
  localparam RETURN      = 141;
  localparam LINES       = 8192;
  localparam CHECK_DELAY = 10;                   // posedges from driving slot 0 to reading its word

  // CLOCK
  real period_ns = 0.938;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DEVICE
  logic                 rst_in = 1'b1;
  logic                 scan_en_in = 1'b0;
  logic                 test_mode_in = 1'b0;
  logic [4*SLOT-1:0]    fwd_in = '0;
  logic [3*RETURN-1:0]  ret_in = '0;
  logic [3:0]           scan_east_in = '0;
  logic [3:0]           scan_west_in = '0;
  wire                  rst_out;
  wire                  scan_en_out;
  wire                  test_mode_out;
  wire  [3*SLOT-1:0]    fwd_out;
  wire  [4*RETURN-1:0]  ret_out;
  wire  [3:0]           scan_east_out;
  wire  [3:0]           scan_west_out;

  bru_tile dut (
    .clk           (clk),
    .rst_in        (rst_in),
    .rst_out       (rst_out),
    .scan_en_in    (scan_en_in),
    .scan_en_out   (scan_en_out),
    .test_mode_in  (test_mode_in),
    .test_mode_out (test_mode_out),
    .fwd_in        (fwd_in),
    .fwd_out       (fwd_out),
    .ret_in        (ret_in),
    .ret_out       (ret_out),
    .scan_east_in  (scan_east_in),
    .scan_east_out (scan_east_out),
    .scan_west_in  (scan_west_in),
    .scan_west_out (scan_west_out)
  );

  // VECTORS
  // A stimulus line is {last, rst_in, slot 0}. An expected line is return slot 0 as due for the slot of
  // the same line, with valid 0 where no word is due.
  logic [271:0] stimulus [0:LINES-1];
  logic [143:0] expected [0:LINES-1];

  int due = 0;

  initial begin
    $readmemh("tests/cases/tile/tile_stimulus.hex", stimulus);
    $readmemh("tests/cases/tile/tile_expected.hex", expected);
    for (int index = 0; index < LINES; index++)
      due += int'(expected[index][0] === 1'b1);
  end

  function automatic logic [287:0] noise();
    logic [287:0] value;
    for (int part = 0; part < 9; part++)
      value[32*part +: 32] = $urandom;
    return value;
  endfunction

  // SHADOW OF THE BUS REGISTERS
  logic              model_reset;
  logic [2:0]        model_fwd_valid;
  logic [SLOT-2:0]   model_fwd_data [0:2];
  logic [2:0]        model_ret_valid;
  logic [RETURN-2:0] model_ret_data [0:2];
  logic              model_known = 1'b0;
  logic              emit_known = 1'b0;
  logic [RETURN-2:0] emit_last;

  int cycle = 0;
  int line = -1;
  int last_line = -1;
  int errors = 0;
  int words = 0;
  int wanted = 0;
  int quiet = 0;
  logic done = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12)
      $display("cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    logic [RETURN-1:0] emit;
    logic [143:0]      want;
    logic [271:0]      next;
    int                check;

    // FEEDTHROUGH
    if (scan_en_out !== scan_en_in || test_mode_out !== test_mode_in)
      fail("test feedthrough differs from its input");
    if (scan_east_out !== 4'b0000 || scan_west_out !== 4'b0000)
      fail("scan outputs of the RTL are not tied low");

    // ONE-CYCLE SHIFT OF THE OTHER SLOTS
    if (model_known) begin
      if (rst_out !== model_reset)
        fail("rst_out is not the registered rst_in");
      for (int slot = 0; slot < 3; slot++) begin
        if (fwd_out[SLOT*slot] !== model_fwd_valid[slot])
          fail($sformatf("fwd_out slot %0d valid %b, want %b", slot, fwd_out[SLOT*slot], model_fwd_valid[slot]));
        if (fwd_out[SLOT*slot + 1 +: SLOT-1] !== model_fwd_data[slot])
          fail($sformatf("fwd_out slot %0d data differs", slot));
        if (ret_out[RETURN*(slot+1)] !== model_ret_valid[slot])
          fail($sformatf("ret_out slot %0d valid %b, want %b", slot + 1, ret_out[RETURN*(slot+1)], model_ret_valid[slot]));
        if (ret_out[RETURN*(slot+1) + 1 +: RETURN-1] !== model_ret_data[slot])
          fail($sformatf("ret_out slot %0d data differs", slot + 1));
      end
    end

    // OWN RESULTS ON RETURN SLOT 0
    // Idle, the emit register keeps its last word, because its clock gate opens only for an emit or
    // a reset.
    emit = ret_out[RETURN-1:0];
    check = line - CHECK_DELAY + 1;
    if (model_known && check >= 0 && (last_line < 0 || check <= last_line)) begin
      want = expected[check];
      if (want[0]) begin
        wanted++;
        if (emit !== want[RETURN-1:0])
          fail($sformatf("line %0d: ret_out slot 0 %h, want %h", check, emit, want[RETURN-1:0]));
        else
          words++;
      end else begin
        quiet++;
        if (emit[0] !== 1'b0)
          fail($sformatf("line %0d: ret_out slot 0 valid with no word due", check));
        else if (emit_known && emit[RETURN-1:1] !== emit_last)
          fail($sformatf("line %0d: idle ret_out slot 0 changed", check));
      end
    end
    if (emit[0] === 1'b1) begin
      emit_last = emit[RETURN-1:1];
      emit_known = 1'b1;
    end

    // SHADOW UPDATE FOR THIS EDGE
    if (model_reset === 1'b1)
      emit_known = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      if (fwd_in[SLOT*(slot+1)] || model_reset === 1'b1)
        model_fwd_data[slot] = fwd_in[SLOT*(slot+1) + 1 +: SLOT-1];
      if (ret_in[RETURN*slot] || model_reset === 1'b1)
        model_ret_data[slot] = ret_in[RETURN*slot + 1 +: RETURN-1];
      model_fwd_valid[slot] = (model_reset === 1'b1) ? 1'b0 : fwd_in[SLOT*(slot+1)];
      model_ret_valid[slot] = (model_reset === 1'b1) ? 1'b0 : ret_in[RETURN*slot];
    end
    if (model_reset === 1'b1)
      model_known = 1'b1;
    model_reset = rst_in;

    // NEXT INPUTS
    cycle++;
    if (last_line < 0) begin
      line++;
      next = stimulus[line];
      if (next[SLOT+1])
        last_line = line;
      fwd_in[SLOT-1:0] <= next[SLOT-1:0];
      rst_in <= next[SLOT];
    end else if (check < last_line) begin
      line++;
      fwd_in[SLOT-1:0] <= SLOT'(noise()) & ~SLOT'(1);
      rst_in <= 1'b0;
    end else begin
      done <= 1'b1;
    end
    for (int slot = 1; slot < 4; slot++)
      fwd_in[SLOT*slot +: SLOT] <= SLOT'(noise());
    for (int slot = 0; slot < 3; slot++)
      ret_in[RETURN*slot +: RETURN] <= RETURN'(noise());
    test_mode_in <= $urandom;
    scan_east_in <= $urandom;
    scan_west_in <= $urandom;
  end

  // VERDICT
  initial begin
    wait (done);
    $display("%0d cycles, %0d of %0d words as expected, %0d idle lines checked", cycle, words, due, quiet);
    if (errors == 0 && due > 0 && words == due && wanted == due)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(period_ns * (LINES + 100));
    $display("watchdog: no verdict after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
