// Fold of one digit polynomial and its first forward butterfly, for one position.
module decomposer_fold (
    input clk,
    input [27:0] fields,            // digit fields of coefficients q = 0 to 3, each the digit plus 64
    output reg [59:0] top,          // position in half 0, three cycles after fields
    output reg [59:0] bottom        // position in half 1
);

// RHE(d * 2^28 +/- P, 7) with P = C * s + 64 given in full. The offset turns round-half-even into
// dropping bits, with the lowest result bit cleared on a tie, and d * 2^28 only meets the upper nine
// bits. The lower half negates P by inversion, so a carry-in restores the missing one. It ripples
// through the 20 low bits only when they are all ones. Both carries are found with the product.
function [1:0] carries;             // {into bit 28, into bit 8} of the lower half
    input [36:0] product;
    reg tie;
    reg carry_in;
    begin
        tie = product[6:0] == 7'd0;
        carry_in = tie | ~product[7];
        carries = {carry_in & (product[27:8] == 20'd0), carry_in};
    end
endfunction

function [59:0] butterfly;          // {bottom, top}
    input [36:0] product;
    input [1:0] carry;
    input [6:0] digit;
    reg lowest;
    reg [8:0] high;
    reg [19:0] low_difference;
    reg [8:0] high_difference;
    begin
        lowest = ~carry[0];
        high = {{2{digit[6]}}, digit} + product[36:28];
        low_difference = ~product[27:8] + {19'd0, carry[0]};
        high_difference = {{2{digit[6]}}, digit} + ~product[36:28] + {8'd0, carry[1]};
        butterfly = {high_difference, low_difference, lowest, high, product[27:8], lowest};
    end
endfunction

// DIGIT SUMS

wire [6:0] field_0 = fields[6:0];
wire [6:0] field_1 = fields[13:7];
wire [6:0] field_2 = fields[20:14];
wire [6:0] field_3 = fields[27:21];
wire [7:0] field_total = {1'b0, field_1} + {1'b0, field_3};

reg [7:0] real_twist;               // digit 1 - digit 3
reg [7:0] imag_twist;               // digit 1 + digit 3
reg [6:0] real_digit;
reg [6:0] imag_digit;

// The two offsets of 64 cancel in the difference and make 128 in the sum, which flips its sign bit.
always @(posedge clk) begin
    real_twist <= {1'b0, field_1} - {1'b0, field_3};
    imag_twist <= {~field_total[7], field_total[6:0]};
    real_digit <= {~field_0[6], field_0[5:0]};
    imag_digit <= {~field_2[6], field_2[5:0]};
end

// TWIDDLE PRODUCTS

wire [36:0] real_multiple;
wire [36:0] imag_multiple;

decomposer_digit_product u_real_product (
    .value(real_twist),
    .product(real_multiple)
);

decomposer_digit_product u_imag_product (
    .value(imag_twist),
    .product(imag_multiple)
);

reg [36:0] real_product;
reg [36:0] imag_product;
reg [1:0] real_carry;
reg [1:0] imag_carry;
reg [6:0] real_base;
reg [6:0] imag_base;

always @(posedge clk) begin
    real_product <= real_multiple;
    imag_product <= imag_multiple;
    real_carry <= carries(real_multiple);
    imag_carry <= carries(imag_multiple);
    real_base <= real_digit;
    imag_base <= imag_digit;
end

// ROUNDING

wire [59:0] real_pair = butterfly(real_product, real_carry, real_base);
wire [59:0] imag_pair = butterfly(imag_product, imag_carry, imag_base);

always @(posedge clk) begin
    top <= {imag_pair[29:0], real_pair[29:0]};
    bottom <= {imag_pair[59:30], real_pair[59:30]};
end

endmodule
