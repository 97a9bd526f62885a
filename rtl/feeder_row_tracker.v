// Lockstep job tracker of one row, with the delayed copies that the row's tiles take.
module feeder_row_tracker (
  clk,
  reset,
  test_enable,
  job_valid,
  job_mac,
  job_info,
  read_taps,
  field_taps
);

  localparam JOB_WIDTH   = 11;                 // {mac, info}
  localparam ENTRY_WIDTH = 17;                 // {active, offset, mac, info}
  localparam DESC_WIDTH  = 2 * ENTRY_WIDTH;
  localparam TAPS        = 10;
  localparam ROUND_END   = 5'd27;              // last slot of a round, its last emit
  localparam WINDOW_END  = 5'd15;              // eight lane slots, then eight MAC ops

  input  wire                        clk;
  input  wire                        reset;
  input  wire                        test_enable;
  input  wire                        job_valid;
  input  wire                        job_mac;
  input  wire [9:0]                  job_info;
  output wire [4*DESC_WIDTH-1:0]     read_taps;   // tile q at 34q
  output wire [4*DESC_WIDTH-1:0]     field_taps;

  // The unit registers the synchronized reset once more, so that its fanout and the clock-gate
  // enables that it opens start from a register inside the unit (design review D6). Every unit
  // and the first tile leave reset in the same cycle.
  reg unit_reset;

  always @(posedge clk) begin
    unit_reset <= reset;
  end

  // PENDING ROUND
  // A job arrives 19 cycles before its lockstep time. A round's entry opens 8 cycles later, and
  // a window's at once, with its lane slots.
  reg                 pending_valid;
  reg [2:0]           pending_count;
  reg [JOB_WIDTH-1:0] pending_job;

  wire round_arrives = job_valid & ~job_mac;
  wire window_opens  = job_valid & job_mac;
  wire round_opens   = pending_valid & (pending_count == 3'd0);

  always @(posedge clk) begin
    if (unit_reset)
      pending_valid <= 1'b0;
    else if (round_arrives)
      pending_valid <= 1'b1;
    else if (round_opens)
      pending_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (round_arrives)
      pending_count <= 3'd7;
    else if (pending_valid)
      pending_count <= pending_count - 3'd1;
  end

  always @(posedge clk) begin
    if (round_arrives)
      pending_job <= {1'b0, job_info};
  end

  // ACTIVE JOBS
  // Jobs alternate between the two entries. A job never opens before the job two places earlier
  // has closed, because rounds are 16 and windows 8 cycles apart.
  wire                 opens    = round_opens | window_opens;
  wire [JOB_WIDTH-1:0] open_job = window_opens ? {1'b1, job_info} : pending_job;

  reg                     next_entry;
  reg [1:0]               active;
  reg [2*5-1:0]           offset;
  reg [2*JOB_WIDTH-1:0]   job;

  always @(posedge clk) begin
    if (unit_reset)
      next_entry <= 1'b0;
    else if (opens)
      next_entry <= ~next_entry;
  end

  genvar entry;
  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : jobs
      wire       loading = opens & (next_entry == entry);
      wire       window  = job[JOB_WIDTH*entry + JOB_WIDTH - 1];
      wire [4:0] count   = offset[5*entry +: 5];
      wire [4:0] last    = window ? WINDOW_END : ROUND_END;

      always @(posedge clk) begin
        if (unit_reset)
          active[entry] <= 1'b0;
        else if (loading)
          active[entry] <= 1'b1;
        else if (count == last)
          active[entry] <= 1'b0;
      end

      always @(posedge clk) begin
        if (loading)
          offset[5*entry +: 5] <= 5'd0;
        else if (active[entry])
          offset[5*entry +: 5] <= count + 5'd1;
      end

      always @(posedge clk) begin
        if (loading)
          job[JOB_WIDTH*entry +: JOB_WIDTH] <= open_job;
      end
    end
  endgenerate

  // DELAY LINE
  // Tap n describes lockstep time now + 10 - n. Tile q requests its operands at tap 7 - 2q and
  // builds its slot fields at tap 9 - 2q. Only the active bits are reset.
  localparam DATA_WIDTH = ENTRY_WIDTH - 1;

  wire [2*DATA_WIDTH-1:0] current_data = {offset[9:5], job[2*JOB_WIDTH-1:JOB_WIDTH], offset[4:0], job[JOB_WIDTH-1:0]};

  reg [2*(TAPS-1)-1:0]            line_active;
  reg [2*DATA_WIDTH*(TAPS-1)-1:0] line;

  always @(posedge clk) begin
    if (unit_reset)
      line_active <= {2*(TAPS-1){1'b0}};
    else
      line_active <= {line_active[2*(TAPS-2)-1:0], active};
  end

  // The data stops while no job is in the line, between the passes of the decomposer.
  wire line_clk;

  bru_clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((|active) | (|line_active) | unit_reset),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  // Every stage stores the complement of the one before, so the inverted flop outputs chain without
  // inverters. Odd taps hold complements.
  always @(posedge line_clk) begin
    line <= ~{line[2*DATA_WIDTH*(TAPS-2)-1:0], current_data};
  end

  genvar tile;
  generate
    for (tile = 0; tile < 4; tile = tile + 1) begin : tiles
      localparam READ_TAP  = 7 - 2 * tile;
      localparam FIELD_TAP = 9 - 2 * tile;

      wire [2*DATA_WIDTH-1:0] field_data = ~line[2*DATA_WIDTH*(FIELD_TAP-1) +: 2*DATA_WIDTH];
      wire [1:0]              field_on   = line_active[2*(FIELD_TAP-1) +: 2];

      assign field_taps[DESC_WIDTH*tile +: DESC_WIDTH] = {field_on[1], field_data[2*DATA_WIDTH-1:DATA_WIDTH], field_on[0], field_data[DATA_WIDTH-1:0]};

      wire [2*DATA_WIDTH-1:0] read_data  = ~line[2*DATA_WIDTH*(READ_TAP-1) +: 2*DATA_WIDTH];
      wire [1:0]              read_on    = line_active[2*(READ_TAP-1) +: 2];

      assign read_taps[DESC_WIDTH*tile +: DESC_WIDTH] = {read_on[1], read_data[2*DATA_WIDTH-1:DATA_WIDTH], read_on[0], read_data[DATA_WIDTH-1:0]};
    end
  endgenerate

endmodule
