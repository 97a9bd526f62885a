// Read progress of one 256-slot quarter of the key ring.
module key_quarter #(
    parameter QUARTER = 0
) (
    input clk,
    input reset,
    input [1:0] read_valid,
    input [19:0] read_slots,
    output reg lap,               // parity of the laps read completely
    output reg [4:0] base,        // oldest window of the lap not yet read completely
    output reg [15:0] mask        // slots read in window base (7:0) and base + 1 (15:8)
);

// The unit registers the synchronized reset once more, so that its fanout and the clock-gate
// enables that it opens start from a register inside the unit (design review D6). Every unit
// and the first tile leave reset in the same cycle.
reg unit_reset;

always @(posedge clk) begin
    unit_reset <= reset;
end

wire [9:0] slot_0 = read_slots[9:0];
wire [9:0] slot_1 = read_slots[19:10];
wire [4:0] next_base = base + 5'd1;

// SLOTS READ THIS CYCLE

wire hit_0 = read_valid[0] & (slot_0[9:8] == QUARTER);
wire hit_1 = read_valid[1] & (slot_1[9:8] == QUARTER);
wire [7:0] position_0 = 8'd1 << slot_0[2:0];
wire [7:0] position_1 = 8'd1 << slot_1[2:0];
wire [7:0] at_base_0 = position_0 & {8{hit_0 & (slot_0[7:3] == base)}};
wire [7:0] at_base_1 = position_1 & {8{hit_1 & (slot_1[7:3] == base)}};
wire [7:0] at_next_0 = position_0 & {8{hit_0 & (slot_0[7:3] == next_base)}};
wire [7:0] at_next_1 = position_1 & {8{hit_1 & (slot_1[7:3] == next_base)}};
wire [15:0] marked = mask | {at_next_0 | at_next_1, at_base_0 | at_base_1};
wire window_done = &marked[7:0];

// WINDOW ADVANCE

always @(posedge clk) begin
    if (unit_reset) begin
        lap <= 1'b0;
        base <= 5'd0;
        mask <= 16'd0;
    end else if (window_done) begin
        lap <= lap ^ (&base);
        base <= next_base;
        mask <= {8'd0, marked[15:8]};
    end else begin
        mask <= marked;
    end
end

endmodule
