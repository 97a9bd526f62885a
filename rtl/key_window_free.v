// Free slots of one eight-slot window of the key ring, from the read progress of its quarter.
module key_window_free (
    input [6:0] window,           // quarter in 6:5, window of the quarter in 4:0
    input lap,                    // lap parity of the beats that will be written there
    input [3:0] quarter_lap,
    input [19:0] quarter_base,
    input [63:0] quarter_mask,
    output [7:0] free
);

reg [4:0] base;
reg [15:0] mask;

always @(*) begin
    case (window[6:5])
        2'd0: base = quarter_base[4:0];
        2'd1: base = quarter_base[9:5];
        2'd2: base = quarter_base[14:10];
        default: base = quarter_base[19:15];
    endcase
end

always @(*) begin
    case (window[6:5])
        2'd0: mask = quarter_mask[15:0];
        2'd1: mask = quarter_mask[31:16];
        2'd2: mask = quarter_mask[47:32];
        default: mask = quarter_mask[63:48];
    endcase
end

// The quarter is at most one lap behind the writes. When its lap parity already matches, the lap
// before has been read completely.
wire lap_read = quarter_lap[window[6:5]] == lap;
wire window_read = lap_read | (window[4:0] < base);
wire at_base = window[4:0] == base;
wire at_next = window[4:0] == base + 5'd1;

assign free = window_read ? 8'hff : at_base ? mask[7:0] : at_next ? mask[15:8] : 8'h00;

endmodule
