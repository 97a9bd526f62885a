// Carry-save reduction of equally wide rows by levels of full adders.
module tile_compressor (
  rows_in,
  rows_out
);

  parameter WIDTH    = 59;
  parameter ROWS_IN  = 32;
  parameter ROWS_OUT = 7;

  function integer rows_at;
    input integer rows;
    input integer level;
    integer step;
    begin
      rows_at = rows;
      for (step = 0; step < level; step = step + 1)
        rows_at = rows_at - rows_at / 3;
    end
  endfunction

  function integer rows_before;
    input integer rows;
    input integer level;
    integer step;
    begin
      rows_before = 0;
      for (step = 0; step < level; step = step + 1)
        rows_before = rows_before + rows_at(rows, step);
    end
  endfunction

  function integer level_count;
    input integer rows;
    input integer target;
    begin
      level_count = 0;
      while (rows_at(rows, level_count) > target)
        level_count = level_count + 1;
    end
  endfunction

  localparam LEVELS = level_count(ROWS_IN, ROWS_OUT);
  localparam TOTAL  = rows_before(ROWS_IN, LEVELS + 1);

  input  wire [WIDTH*ROWS_IN-1:0]  rows_in;
  output wire [WIDTH*ROWS_OUT-1:0] rows_out;

  // Level l holds its rows from row rows_before(l) of the tree on.
  wire [WIDTH*TOTAL-1:0] tree;

  assign tree[WIDTH*ROWS_IN-1:0] = rows_in;

  genvar level;
  genvar triple;
  genvar spare;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam COUNT  = rows_at(ROWS_IN, level);
      localparam SOURCE = WIDTH * rows_before(ROWS_IN, level);
      localparam TARGET = WIDTH * rows_before(ROWS_IN, level + 1);

      for (triple = 0; triple < COUNT / 3; triple = triple + 1) begin : adder
        wire [WIDTH-1:0] first  = tree[SOURCE + WIDTH*(3*triple) +: WIDTH];
        wire [WIDTH-1:0] second = tree[SOURCE + WIDTH*(3*triple + 1) +: WIDTH];
        wire [WIDTH-1:0] third  = tree[SOURCE + WIDTH*(3*triple + 2) +: WIDTH];
        wire [WIDTH-1:0] carry  = (first & second) | (first & third) | (second & third);

        assign tree[TARGET + WIDTH*(2*triple) +: WIDTH]     = first ^ second ^ third;
        assign tree[TARGET + WIDTH*(2*triple + 1) +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
      end

      for (spare = 0; spare < COUNT % 3; spare = spare + 1) begin : pass
        assign tree[TARGET + WIDTH*(2*(COUNT/3) + spare) +: WIDTH] = tree[SOURCE + WIDTH*(3*(COUNT/3) + spare) +: WIDTH];
      end
    end
  endgenerate

  assign rows_out = tree[WIDTH*rows_before(ROWS_IN, LEVELS) +: WIDTH*ROWS_OUT];

endmodule
