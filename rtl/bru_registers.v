// Register file of the unit in the core clock domain.
module bru_registers (
  clk,
  reset,
  access_valid,
  access_write,
  access_addr,
  access_wdata,
  access_rdata,
  access_wait,
  join_pass,
  steps,
  busy,
  loaded,
  joined,
  table_valid,
  out_pending,
  step,
  step_cycles,
  done_count,
  table_request,
  table_select,
  table_word,
  table_taken,
  table_written,
  table_rdata
);

  // ADDRESSES
  localparam [15:0] ADDRESS_ID            = 16'h0000;
  localparam [15:0] ADDRESS_CONTROL       = 16'h0004;
  localparam [15:0] ADDRESS_STATUS        = 16'h0008;
  localparam [15:0] ADDRESS_STEP          = 16'h000C;
  localparam [15:0] ADDRESS_STEP_CYCLES   = 16'h0010;
  localparam [15:0] ADDRESS_DONE_COUNT    = 16'h0014;
  localparam [15:0] ADDRESS_STEPS         = 16'h0018;
  localparam [15:0] ADDRESS_TABLE_INDEX   = 16'h0020;
  localparam [15:0] ADDRESS_TABLE_DATA_LO = 16'h0024;
  localparam [15:0] ADDRESS_TABLE_DATA_HI = 16'h0028;

  localparam [31:0] IDENTIFICATION = 32'h5442_0100;
  localparam [9:0]  MOST_STEPS     = 10'd630;

  input  wire        clk;
  input  wire        reset;
  input  wire        access_valid;
  input  wire        access_write;
  input  wire [15:0] access_addr;
  input  wire [31:0] access_wdata;
  output reg  [31:0] access_rdata;
  output wire        access_wait;              // keeps the register port's access pending
  output wire        join_pass;
  output wire [9:0]  steps;
  input  wire        busy;
  input  wire        loaded;
  input  wire        joined;
  input  wire        table_valid;
  input  wire        out_pending;
  input  wire [9:0]  step;
  input  wire [15:0] step_cycles;
  input  wire [31:0] done_count;
  output wire        table_request;
  output wire [2:0]  table_select;
  output wire [7:0]  table_word;
  input  wire        table_taken;              // the table is read in the next cycle
  input  wire        table_written;            // a table load writes the tables in this cycle
  input  wire [8*64-1:0] table_rdata;

  // The unit registers the synchronized reset once more, so that its fanout and the clock-gate
  // enables that it opens start from a register inside the unit (design review D6). Every unit
  // and the first tile leave reset in the same cycle.
  reg unit_reset;

  always @(posedge clk) begin
    unit_reset <= reset;
  end

  // WRITABLE REGISTERS
  reg        join_q;
  reg [9:0]  steps_q;
  reg [10:0] table_index;

  wire access_done   = access_valid & ~access_wait;
  wire write_control = access_done & access_write & (access_addr == ADDRESS_CONTROL);
  wire write_steps   = access_done & access_write & (access_addr == ADDRESS_STEPS);
  wire write_index   = access_done & access_write & (access_addr == ADDRESS_TABLE_INDEX);
  wire steps_allowed = (access_wdata[9:0] != 10'd0) & (access_wdata[9:0] <= MOST_STEPS);

  always @(posedge clk) begin
    if (unit_reset) begin
      join_q      <= 1'b0;
      steps_q     <= MOST_STEPS;
      table_index <= 11'd0;
    end else begin
      if (write_control)
        join_q <= access_wdata[0];
      if (write_steps & steps_allowed)
        steps_q <= access_wdata[9:0];
      if (write_index)
        table_index <= access_wdata[10:0];
    end
  end

  // TABLE WORD
  // The word at TABLE_INDEX is fetched whenever its table is free, and fetched again after each
  // index write or table load. A TABLE_DATA_LO read that finds the fetch still open waits in the
  // register port until the word has arrived.
  reg        fresh;
  reg [1:0]  flight;                           // the read was taken 1 or 2 cycles ago
  reg [63:0] table_data;
  reg [31:0] table_high;

  wire stale   = unit_reset | write_index | table_written;
  wire arrives = flight[1];

  always @(posedge clk) begin
    if (stale)
      flight <= 2'b00;
    else
      flight <= {flight[0], table_taken};
  end

  always @(posedge clk) begin
    if (stale)
      fresh <= 1'b0;
    else if (arrives)
      fresh <= 1'b1;
  end

  always @(posedge clk) begin
    if (arrives)
      table_data <= table_rdata[64*table_index[10:8] +: 64];
  end

  wire read_low = access_done & ~access_write & (access_addr == ADDRESS_TABLE_DATA_LO);

  always @(posedge clk) begin
    if (unit_reset)
      table_high <= 32'd0;
    else if (read_low)
      table_high <= table_data[63:32];
  end

  assign table_request = ~fresh & (flight == 2'b00);
  assign table_select  = table_index[10:8];
  assign table_word    = table_index[7:0];
  assign access_wait   = ~fresh & ~access_write & (access_addr == ADDRESS_TABLE_DATA_LO);

  // READ DECODE
  wire [31:0] status = {27'd0, out_pending, table_valid, joined, loaded, busy};

  always @(*) begin
    case (access_addr)
      ADDRESS_ID:            access_rdata = IDENTIFICATION;
      ADDRESS_CONTROL:       access_rdata = {31'd0, join_q};
      ADDRESS_STATUS:        access_rdata = status;
      ADDRESS_STEP:          access_rdata = {22'd0, step};
      ADDRESS_STEP_CYCLES:   access_rdata = {16'd0, step_cycles};
      ADDRESS_DONE_COUNT:    access_rdata = done_count;
      ADDRESS_STEPS:         access_rdata = {22'd0, steps_q};
      ADDRESS_TABLE_INDEX:   access_rdata = {21'd0, table_index};
      ADDRESS_TABLE_DATA_LO: access_rdata = table_data[31:0];
      ADDRESS_TABLE_DATA_HI: access_rdata = table_high;
      default:               access_rdata = 32'd0;
    endcase
  end

  assign join_pass = join_q;
  assign steps     = steps_q;

endmodule
