// Product C * s + 64 of a signed 8-bit digit sum and the 45-degree twiddle C = 189812531.
module decomposer_digit_product (
    input [7:0] value,
    output [36:0] product
);

localparam [36:0] C = 37'd189812531;

// Entry n of the low table is C * n. Entry n of the high table is C * 16 * n for the signed nibble
// n, plus the offset 64. Two table reads and one add are smaller and faster than a shift-add tree
// on eight bits.
function [16*37-1:0] multiples;
    input high;
    integer n;
    reg [36:0] entry;
    begin
        for (n = 0; n < 16; n = n + 1) begin
            entry = C * n;
            if (high) begin
                entry = (entry - (n >= 8 ? C * 16 : 37'd0)) * 16 + 37'd64;
            end
            multiples[37*n +: 37] = entry;
        end
    end
endfunction

localparam [16*37-1:0] LOW_MULTIPLES = multiples(1'b0);
localparam [16*37-1:0] HIGH_MULTIPLES = multiples(1'b1);

// The tables are decoded as AND-OR logic. An indexed read would be taken for a ROM, and synthesis
// would then move the register in front of it to the 37-bit outputs.
function [36:0] lookup;
    input [16*37-1:0] entries;
    input [3:0] index;
    integer n;
    begin
        lookup = 37'd0;
        for (n = 0; n < 16; n = n + 1) begin
            lookup = lookup | (entries[37*n +: 37] & {37{index == n[3:0]}});
        end
    end
endfunction

assign product = lookup(LOW_MULTIPLES, value[3:0]) + lookup(HIGH_MULTIPLES, value[7:4]);

endmodule
