// Job program of one row: forward rounds, MAC windows and inverse rounds of a step, each fixed 20 cycles ahead.
module sequencer_row_program (
  clk,
  reset,
  start,
  even,
  step_kilo,
  beats_written,
  all_written,
  window_request,
  window_grant,
  window_last,
  finished,
  job_valid,
  job_mac,
  job_info
);

  parameter ROW = 0;

  localparam [0:0] ROW_INDEX = ROW[0:0];

  // Waits from one decision to the next allowed one. Rounds are 16 cycles apart, windows 8, and
  // a pair's first window starts at least 28 after its last round. The last bank write of a row
  // comes 57 cycles after its last decision, and the next add-back reads from the cycle after.
  localparam [4:0] ROUND_WAIT  = 5'd15;
  localparam [4:0] WINDOW_WAIT = 5'd7;
  localparam [4:0] FIRST_WAIT  = 5'd27;
  localparam [5:0] DRAIN       = 6'd55;

  input  wire        clk;
  input  wire        reset;
  input  wire        start;                    // decide the first round now
  input  wire        even;                     // the cycle is even, counted from step 0
  input  wire [10:0] step_kilo;
  input  wire [20:0] beats_written;
  input  wire        all_written;              // every beat of the pass is in the ring
  output wire        window_request;           // the first window of a pair could be fixed now
  input  wire        window_grant;
  output wire        window_last;              // the last window of a pair is fixed now
  output wire        finished;
  output reg         job_valid;
  output reg         job_mac;
  output reg  [9:0]  job_info;

  // The unit registers the synchronized reset once more, so that its fanout and the clock-gate
  // enables that it opens start from a register inside the unit (design review D6). Every unit
  // and the first tile leave reset in the same cycle.
  reg unit_reset;

  always @(posedge clk) begin
    unit_reset <= reset;
  end

  // PROGRAM STATE
  reg       running;
  reg [1:0] segment;                           // forward pairs 0 to 2, then the inverse rounds
  reg       windows;                           // in the pair's MAC windows
  reg [4:0] index;                             // round or window within the segment
  reg [1:0] set;                               // buffer set of the next round, mod 3
  reg [4:0] wait_count;
  reg [5:0] drain;

  wire inverse = segment == 2'd3;

  // DECISION
  // The beat count that a window needs is registered, because the program state it follows
  // changes only at decisions, at least 7 cycles before the next window can be fixed.
  reg [20:0] needed;

  always @(posedge clk) begin
    needed <= {step_kilo + {9'd0, segment}, 1'b1, ROW_INDEX, index, 3'b000} + 21'd8;
  end

  wire        keys_ready = all_written | (beats_written >= needed);
  wire        free       = running & (wait_count == 5'd0);
  wire        window_ok  = free & windows & even & keys_ready;
  wire        first      = index == 5'd0;

  wire decide_round  = start | (free & ~windows);
  wire decide_window = window_ok & (~first | window_grant);
  wire last          = index == 5'd31;

  assign window_request = window_ok & first;
  assign window_last    = decide_window & last;
  assign finished       = ~running & (drain == 6'd0);

  // JOB OUTPUT
  wire [2:0] digit      = inverse ? {2'b00, index[2]} : {segment, index[2]};
  wire [9:0] round_info = {inverse, index[4:3], digit, index[1:0], set};
  wire [9:0] window_info = {3'b000, segment, index};

  always @(posedge clk) begin
    if (unit_reset)
      job_valid <= 1'b0;
    else
      job_valid <= decide_round | decide_window;
  end

  always @(posedge clk) begin
    if (decide_round | decide_window) begin
      job_mac  <= decide_window;
      job_info <= decide_window ? window_info : round_info;
    end
  end

  // SEQUENCE
  always @(posedge clk) begin
    if (unit_reset) begin
      running <= 1'b0;
      segment <= 2'd0;
      windows <= 1'b0;
      index   <= 5'd0;
      set     <= 2'd0;
    end else if (decide_round) begin
      running <= ~(inverse & last);
      set     <= (set == 2'd0) ? 2'd2 : set - 2'd1;
      index   <= index + 5'd1;
      if (last) begin
        windows <= ~inverse;
        if (inverse) begin
          segment <= 2'd0;
          set     <= 2'd0;
        end
      end
    end else if (decide_window) begin
      index <= index + 5'd1;
      if (last) begin
        windows <= 1'b0;
        segment <= segment + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (unit_reset)
      wait_count <= 5'd0;
    else if (decide_round)
      wait_count <= last ? FIRST_WAIT : ROUND_WAIT;
    else if (decide_window)
      wait_count <= WINDOW_WAIT;
    else if (wait_count != 5'd0)
      wait_count <= wait_count - 5'd1;
  end

  always @(posedge clk) begin
    if (unit_reset)
      drain <= 6'd0;
    else if (decide_round & inverse & last)
      drain <= DRAIN;
    else if (drain != 6'd0)
      drain <= drain - 6'd1;
  end

endmodule
