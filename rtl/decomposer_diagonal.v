// Product of a signed value and the 45-degree twiddle C = 189812531, left in carry-save form.
module decomposer_diagonal #(
    parameter WIDTH = 8,
    parameter SIZE = 37,
    parameter [SIZE-1:0] OFFSET = 0
) (
    input [WIDTH-1:0] value,
    output [SIZE-1:0] sum,
    output [SIZE-1:0] carry
);

// C = 2^28 - 2^26 - 2^24 + 2^22 + 2^20 + 2^14 + 2^12 - 2^8 + 2^6 - 2^4 + 2^2 - 1
localparam TERMS = 12;
localparam [5*TERMS-1:0] SHIFTS = {5'd28, 5'd26, 5'd24, 5'd22, 5'd20, 5'd14, 5'd12, 5'd8, 5'd6, 5'd4, 5'd2, 5'd0};
localparam [TERMS-1:0] NEGATIVE = 12'b0110_0001_0101;

// Each row carries its value with the sign bit flipped, which adds 2^(WIDTH-1) at its shift. The
// constant row takes those back, adds one for every negated row and holds OFFSET, so no row needs
// sign extension.
function [SIZE-1:0] constant_row;
    input integer unused;
    integer term;
    reg [SIZE-1:0] one;
    reg [SIZE-1:0] total;
    begin
        one = 1;
        total = OFFSET;
        for (term = 0; term < TERMS; term = term + 1) begin
            if (NEGATIVE[term]) begin
                total = total + (one << SHIFTS[5*term +: 5]);
            end
            total = total - (one << (WIDTH - 1 + SHIFTS[5*term +: 5]));
        end
        constant_row = total;
    end
endfunction

// 3:2 compressor, returning {carry, sum}
function [2*SIZE-1:0] compress;
    input [SIZE-1:0] first;
    input [SIZE-1:0] second;
    input [SIZE-1:0] third;
    reg [SIZE-1:0] majority;
    begin
        majority = (first & second) | (first & third) | (second & third);
        compress = {majority[SIZE-2:0], 1'b0, first ^ second ^ third};
    end
endfunction

localparam [SIZE-1:0] CONSTANT_ROW = constant_row(0);

// ROWS

wire [13*SIZE-1:0] rows;

genvar term;
generate
    for (term = 0; term < TERMS; term = term + 1) begin : row
        wire [WIDTH-1:0] signed_value;
        wire [SIZE-1:0] flipped;
        assign signed_value = NEGATIVE[term] ? ~value : value;
        assign flipped = {{(SIZE-WIDTH){1'b0}}, ~signed_value[WIDTH-1], signed_value[WIDTH-2:0]};
        assign rows[SIZE*term +: SIZE] = flipped << SHIFTS[5*term +: 5];
    end
endgenerate

assign rows[SIZE*TERMS +: SIZE] = CONSTANT_ROW;

// COMPRESSOR TREE

wire [9*SIZE-1:0] level_1;
wire [6*SIZE-1:0] level_2;
wire [4*SIZE-1:0] level_3;
wire [3*SIZE-1:0] level_4;

genvar group;
generate
    for (group = 0; group < 4; group = group + 1) begin : first_level
        assign level_1[2*SIZE*group +: 2*SIZE] = compress(rows[3*SIZE*group +: SIZE], rows[(3*group+1)*SIZE +: SIZE], rows[(3*group+2)*SIZE +: SIZE]);
    end
    for (group = 0; group < 3; group = group + 1) begin : second_level
        assign level_2[2*SIZE*group +: 2*SIZE] = compress(level_1[3*SIZE*group +: SIZE], level_1[(3*group+1)*SIZE +: SIZE], level_1[(3*group+2)*SIZE +: SIZE]);
    end
    for (group = 0; group < 2; group = group + 1) begin : third_level
        assign level_3[2*SIZE*group +: 2*SIZE] = compress(level_2[3*SIZE*group +: SIZE], level_2[(3*group+1)*SIZE +: SIZE], level_2[(3*group+2)*SIZE +: SIZE]);
    end
endgenerate

assign level_1[8*SIZE +: SIZE] = rows[12*SIZE +: SIZE];
assign level_4[0 +: 2*SIZE] = compress(level_3[0 +: SIZE], level_3[SIZE +: SIZE], level_3[2*SIZE +: SIZE]);
assign level_4[2*SIZE +: SIZE] = level_3[3*SIZE +: SIZE];
assign {carry, sum} = compress(level_4[0 +: SIZE], level_4[SIZE +: SIZE], level_4[2*SIZE +: SIZE]);

endmodule
