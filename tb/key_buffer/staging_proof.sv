`timescale 1ns/1ps

module staging_proof (
    input clk,
    input reset,
    input key_valid,
    input [127:0] key_data,
    input pass_join,
    input tables_in_use,
    input [9:0] steps,
    input [1:0] read_valid,
    input [41:0] read_beat
);

wire key_ready;
wire pass_active;
wire pass_start;
wire [20:0] beats_written;
wire [255:0] read_data;
wire table_valid;
wire table_enable;
wire table_write;
wire [7:0] table_addr;
wire [63:0] table_wdata;
wire [3:0] used_next;                       // joined to the design's count by the proof script
wire port_free;                             // joined to the design's staging write condition

bru_key_buffer dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_ready(key_ready),
    .pass_join(pass_join),
    .tables_in_use(tables_in_use),
    .steps(steps),
    .pass_active(pass_active),
    .pass_start(pass_start),
    .beats_written(beats_written),
    .read_valid(read_valid),
    .read_beat(read_beat),
    .read_data(read_data),
    .table_valid(table_valid),
    .table_enable(table_enable),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata)
);

// SOURCE
// A beat follows a ready seen in one of the four cycles before, and a unit in reset counts as ready.
// The unit holds the reset one cycle longer in its own copy, and the harness follows that copy.
reg [3:0] ready_history = 4'b0000;
reg [1:0] started = 2'b00;
reg reset_held = 1'b1;
wire in_reset = reset | reset_held;

always @(posedge clk) begin
    ready_history <= {ready_history[2:0], key_ready | in_reset};
    started <= {started[0], 1'b1};
    reset_held <= reset;
end

always @(*) begin
    if (!started[1]) begin
        assume(reset);
    end
    if (key_valid) begin
        assume(|ready_history);
    end
end

// BOUND
// The reads are left free, the two of a cycle on one macro included, so the bound holds for any
// read pattern.
always @(*) begin
    if (started[1] && !in_reset) begin
        assert(used_next + key_valid <= 4'd8);
        // The staging entry at the port is open to every beat on the port.
        assert(!key_valid || port_free);
    end
end

endmodule

// The ring contents take no part in the bound.
module fakeram_256x128 (
    output [127:0] rd_out,
    input [7:0] addr_in,
    input we_in,
    input [127:0] wd_in,
    input clk,
    input ce_in
);

(* anyseq *) reg [127:0] contents;

assign rd_out = contents;

endmodule

module ICGx1_ASAP7_75t_R (
    output GCLK,
    input ENA,
    input SE,
    input CLK
);

assign GCLK = CLK;

endmodule
