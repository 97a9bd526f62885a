// Position, location and twiddle functions of the bank mapping, shared by the feeder's builders.

// PASS POSITIONS
// Leaf position within the row's half of entry (pair, gh, u, v) of the block that a tile runs in
// one round of pass k = pass + 1.
function [7:0] block_position;
  input       inverse;
  input [1:0] pass;
  input [1:0] digit_offset;                    // first forward pass only
  input [1:0] tile;
  input [1:0] round;
  input       pair;
  input       gh;
  input       u;
  input       v;
  reg   [1:0] mixed;
  begin
    mixed = tile ^ round;
    case ({inverse, pass})
      3'b000:  block_position = {u, v, gh, pair, round, tile ^ digit_offset};
      3'b001:  block_position = {mixed, u, v, gh, pair, round};
      3'b010:  block_position = {round, mixed, u, v, gh, pair};
      3'b011:  block_position = {mixed, round, pair, gh, u, v};
      3'b100:  block_position = {mixed, round, pair, gh, v, u};
      3'b101:  block_position = {round, pair, gh, v, u, mixed};
      3'b110:  block_position = {pair, gh, v, u, mixed, round};
      default: block_position = {v, u, pair, gh, mixed, round};
    endcase
  end
endfunction

function [1:0] digit_offset;
  input [2:0] digit;
  begin
    if (digit >= 3'd3)
      digit_offset = digit[1:0] - 2'd3;
    else
      digit_offset = digit[1:0];
  end
endfunction

// WORD LOCATIONS
// {tile, letter, row} of the word holding a position at the input of pass k = pass + 1 (2 to 4).
function [10:0] input_location;
  input       inverse;
  input [1:0] pass;
  input [2:0] digit;
  input [7:0] p;
  reg   [1:0] tile;
  reg   [1:0] round;
  reg   [2:0] index;
  reg   [2:0] base;
  begin
    case ({inverse, pass})
      3'b001: begin
        tile  = p[7:6] ^ p[1:0];
        round = p[1:0];
        index = {p[2], p[3], p[4]};
        base  = {2'b11, digit[0]};
      end
      3'b010: begin
        tile  = p[7:6] ^ p[5:4];
        round = p[7:6];
        index = {p[0], p[1], p[2]};
        base  = digit;
      end
      3'b011: begin
        tile  = p[7:6] ^ p[5:4];
        round = p[5:4];
        index = {p[3], p[2], p[0]};
        base  = {2'b11, digit[0]};
      end
      3'b101: begin
        tile  = p[7:6] ^ p[1:0];
        round = p[7:6];
        index = {p[5], p[4], p[3]};
        base  = {2'b11, digit[0]};
      end
      3'b110: begin
        tile  = p[3:2] ^ p[1:0];
        round = p[1:0];
        index = {p[7], p[6], p[5]};
        base  = {2'b10, digit[0]};
      end
      default: begin
        tile  = p[3:2] ^ p[1:0];
        round = p[1:0];
        index = {p[5], p[4], p[7]};
        base  = {2'b11, digit[0]};
      end
    endcase
    input_location = {tile, inverse, base, round, index};
  end
endfunction

// Transformed digit word, the lane source of the multiply-accumulate.
function [10:0] final_location;
  input [2:0] digit;
  input [7:1] p;
  begin
    final_location = {p[7:6], 1'b0, digit, p[5:1]};
  end
endfunction

// Inverse result, laid out so that the add-back pass reads four words a cycle.
function [10:0] output_location;
  input       polynomial;
  input [6:0] p;
  reg         letter;
  begin
    letter          = p[2] ^ polynomial;
    output_location = {1'b1, p[3], letter, 1'b1, ~letter, polynomial, p[6:4], p[1:0]};
  end
endfunction

// TWIDDLES
// Exponent of stage s at global position g: {brev(g >> (10 - s)), 0, 1, 8'b0} >> (s - 1).
function [9:0] stage_exponent;
  input [3:0] stage;
  input [8:0] g;
  reg   [8:0] reversed;
  reg   [8:0] kept;
  begin
    reversed       = {g[0], g[1], g[2], g[3], g[4], g[5], g[6], g[7], g[8]};
    kept           = reversed & ~(9'h1FF << (stage - 4'd1));
    stage_exponent = ({1'b0, kept} << (4'd11 - stage)) | (10'd1 << (4'd9 - stage));
  end
endfunction

// Quarter-wave table word of an exponent. Past 45 degrees the word of 512 - rest is read, and
// because the lowest set bit of a row-stage exponent is bit 9 - s, that negation only inverts
// the bits above it.
function [7:0] table_address;
  input [3:0] stage;
  input [8:0] exponent;
  begin
    if (exponent[8])
      table_address = exponent[7:0] ^ (8'hFF << (4'd10 - stage));
    else
      table_address = exponent[7:0];
  end
endfunction

// JOB ENTRIES
// An entry is {active, offset[4:0], mac, info[9:0]}. A round's info is {inverse, pass[1:0],
// digit[2:0], round[1:0], set[1:0]} and a window's is {pair[1:0], window[4:0]} in bits 6:0.
// A round has stage-1 ops on the words read at even offsets 0 to 14, stage-2 ops on the buffer at
// odd offsets 9 to 23 and emits at odd offsets 13 to 27. A window has eight lane slots, then
// eight MAC ops.
function first_stage_at;
  input       active;
  input       mac;
  input [4:0] offset;
  begin
    first_stage_at = active & ~mac & ~offset[0] & (offset <= 5'd14);
  end
endfunction

function second_stage_at;
  input       active;
  input       mac;
  input [4:0] offset;
  begin
    second_stage_at = active & ~mac & offset[0] & (offset >= 5'd9) & (offset <= 5'd23);
  end
endfunction

function round_emit_at;
  input       active;
  input       mac;
  input [4:0] offset;
  begin
    round_emit_at = active & ~mac & offset[0] & (offset >= 5'd13);
  end
endfunction

function lane_at;
  input active;
  input mac;
  input late;
  begin
    lane_at = active & mac & ~late;
  end
endfunction

function mac_op_at;
  input active;
  input mac;
  input late;
  begin
    mac_op_at = active & mac & late;
  end
endfunction
