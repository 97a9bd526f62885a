// Slot layout of the row buses and the sizes of the butterfly tile.
`ifndef BRU_PARAMS_VH
`define BRU_PARAMS_VH

// FORWARD SLOT
`define SLOT_WIDTH           267
`define SLOT_VALID           0
`define SLOT_OP_LSB          1
`define SLOT_OP_WIDTH        2
`define SLOT_INVERSE         3
`define SLOT_HALVE           4
`define SLOT_SET_LSB         5
`define SLOT_SET_WIDTH       2
`define SLOT_ENTRY0_LSB      7
`define SLOT_ENTRY1_LSB      10
`define SLOT_ENTRY_WIDTH     3
`define SLOT_MAC_ACC         13
`define SLOT_MAC_CHAIN       14
`define SLOT_MAC_DIGIT_LSB   15
`define SLOT_MAC_DIGIT_WIDTH 2
`define SLOT_MAC_ROUND       17
`define SLOT_EMIT_LSB        18
`define SLOT_EMIT_WIDTH      2
`define SLOT_EMIT_SET_LSB    20
`define SLOT_EMIT_LOW_LSB    22
`define SLOT_EMIT_HIGH_LSB   25
`define SLOT_EMIT_PACK       28
`define SLOT_LANE_SHIFT      29
`define SLOT_DIGIT_SWAP      30
`define SLOT_ADDR_LSB        31
`define SLOT_ADDR_WIDTH      12
`define SLOT_COEF_LSB        43
`define SLOT_COEF_WIDTH      64
`define SLOT_LANE_LSB        107
`define SLOT_LANE_WIDTH      32
`define SLOT_WORD_LSB        139
`define SLOT_WORD_WIDTH      128

// OP AND EMIT CODES
`define OP_NONE              2'd0
`define OP_WORD              2'd1
`define OP_BUFFER            2'd2
`define OP_MAC               2'd3
`define EMIT_NONE            2'd0
`define EMIT_BUFFER          2'd1
`define EMIT_SUM             2'd2
`define EMIT_PACK            2'd3

// RETURN SLOT
`define RETURN_WIDTH         141
`define RETURN_VALID         0
`define RETURN_ADDR_LSB      1
`define RETURN_WORD_LSB      13

`endif

// NUMBER FORMATS
localparam VALUE_WIDTH   = 30;                 // one component of a complex value
localparam SUM_WIDTH     = 40;                 // one component of a partial sum
localparam COMPLEX_WIDTH = 2 * VALUE_WIDTH;
localparam PARTIAL_WIDTH = 2 * SUM_WIDTH;

// RE-PAIRING BUFFER
localparam REPAIR_DEPTH  = 24;                 // entries, three sets of eight
localparam SET_ENTRIES   = 8;
localparam REPAIR_SETS   = REPAIR_DEPTH / SET_ENTRIES;
localparam INDEX_WIDTH   = `SLOT_SET_WIDTH + `SLOT_ENTRY_WIDTH;

// ROUNDING
localparam INVERSE_SHIFT = 11;                 // S_I, the rounding of an output sum into the pack register
