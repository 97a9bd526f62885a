// Key buffer that takes the key stream into a ring of four SRAM macros and serves two key reads a cycle.
module bru_key_buffer (
    input clk,
    input reset,
    input test_enable,
    input key_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input [127:0] key_data,       // bits 126 and 62 are spare
    /* verilator lint_on UNUSEDSIGNAL */
    output key_ready,
    input pass_join,
    input [9:0] steps,
    output pass_active,
    output pass_start,
    output [20:0] beats_written,
    input [1:0] read_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input [41:0] read_beat,       // only the ring slot of each beat number is used
    /* verilator lint_on UNUSEDSIGNAL */
    output [255:0] read_data,
    input tables_in_use,
    output table_valid,
    output table_enable,
    output table_write,
    output [7:0] table_addr,
    output [63:0] table_wdata
);

// The unit registers the synchronized reset once more, so that its fanout and the clock-gate
// enables that it opens start from a register inside the unit (design review D6). Every unit
// and the first tile leave reset in the same cycle.
reg unit_reset;

always @(posedge clk) begin
    unit_reset <= reset;
end

localparam DEPTH = 8;             // staging entries
localparam WORD_BITS = 124;       // beat bits 125:64 and 61:0

// ARRIVING BEAT

// A beat goes straight into a staging entry, and only its marker bits and the control inputs
// sampled with it are registered here. It is kept or dropped in the next cycle.
reg arrived;
reg arrived_marker;
reg arrived_table;
reg arrived_join;
reg arrived_in_use;
reg [10:0] arrived_last_lap;      // 3 * steps - 1, the last 1,024-beat lap of a pass

always @(posedge clk) begin
    if (unit_reset) begin
        arrived <= 1'b0;
    end else begin
        arrived <= key_valid;
    end
end

always @(posedge clk) begin
    arrived_marker <= key_data[63];
    arrived_table <= key_data[127];
    arrived_join <= pass_join;
    arrived_in_use <= tables_in_use;
    arrived_last_lap <= {steps, 1'b0} + {1'b0, steps} - 11'd1;
end

// PASS AND TABLE STATE

reg taking_pass;
reg taking_table;
reg dropping;
reg [20:0] received;              // ring beats of the pass taken so far
reg receive_lap;
reg [10:0] pass_last_lap;
reg [6:0] table_beats;

// beat decode
wire between = ~taking_pass & ~taking_table;
wire marker = arrived & arrived_marker & between;
wire pass_marker = marker & ~arrived_table;
// A table load that starts while the tables are in use is dropped like junk.
wire table_marker = marker & arrived_table & ~arrived_in_use;
wire join_marker = pass_marker & arrived_join;
wire pass_beat = arrived & taking_pass;
wire table_beat = arrived & taking_table;
wire ring_arrival = pass_beat | join_marker;
wire table_arrival = table_beat | table_marker;
wire keep = ring_arrival | table_arrival;
wire last_beat = pass_beat & (received[20:10] == pass_last_lap) & (&received[9:0]);
wire taking_pass_next = join_marker | (taking_pass & ~last_beat);
wire dropping_next = pass_marker ? ~arrived_join : dropping;

always @(posedge clk) begin
    if (unit_reset) begin
        taking_pass <= 1'b0;
    end else begin
        taking_pass <= taking_pass_next;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        dropping <= 1'b1;
    end else begin
        dropping <= dropping_next;
    end
end

// Passes are whole laps, so a new pass starts at slot 0 and the slot sequence runs on across passes.
always @(posedge clk) begin
    if (unit_reset) begin
        received <= 21'd0;
    end else if (join_marker) begin
        received <= 21'd1;
    end else if (pass_beat) begin
        received <= received + 21'd1;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        receive_lap <= 1'b0;
    end else if (ring_arrival & (&received[9:0])) begin
        receive_lap <= ~receive_lap;
    end
end

always @(posedge clk) begin
    if (join_marker) begin
        pass_last_lap <= arrived_last_lap;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        taking_table <= 1'b0;
    end else if (table_marker) begin
        taking_table <= 1'b1;
    end else if (table_beat & (&table_beats)) begin
        taking_table <= 1'b0;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        table_beats <= 7'd0;
    end else if (table_arrival) begin
        table_beats <= table_beats + 7'd1;
    end
end

// STAGING QUEUE

// Entries head to head + used - 1 hold the kept beats in order. The newest beat waits at tail
// (head + used) until it is kept or dropped, and the next beat from the port goes behind it if kept.
reg [2:0] head;
reg [2:0] tail;
reg [3:0] used;
reg [DEPTH-1:0] entry_table;
reg [DEPTH-1:0] entry_last;
reg [WORD_BITS-1:0] head_word;
wire [DEPTH*WORD_BITS-1:0] entry_words;
wire ring_write;
wire table_pop;

wire queued = used != 4'd0;
wire head_valid = queued | keep;
wire head_table = queued ? entry_table[head] : table_arrival;
wire head_last = queued ? entry_last[head] : last_beat;
wire [2:0] port_entry = tail + {2'd0, keep};
wire pop = ring_write | table_pop;
wire [3:0] used_kept = used + {3'd0, keep};
wire [3:0] used_popped = used_kept - 4'd1;
wire [3:0] used_next = pop ? used_popped : used_kept;
// The entry at the port takes the port's word in every cycle in which it is free, so that no port
// input reaches the clock gates; a word that is not kept is written over in a later cycle. The
// entry is free unless all eight entries hold kept beats. The staging proof shows that a beat on
// the port always finds it free.
wire port_free = ~used_kept[3];

genvar entry;
generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : staging
        wire entry_clk;
        reg [WORD_BITS-1:0] word;

        bru_clock_gate u_gate (
            .clk(clk),
            .enable(port_free & (port_entry == entry)),
            .test_enable(test_enable),
            .gated_clk(entry_clk)
        );

        always @(posedge entry_clk) begin
            word <= {key_data[125:64], key_data[61:0]};
        end

        assign entry_words[entry*WORD_BITS +: WORD_BITS] = word;
    end
endgenerate

// head entry
always @(*) begin
    case (head)
        3'd0: head_word = entry_words[0*WORD_BITS +: WORD_BITS];
        3'd1: head_word = entry_words[1*WORD_BITS +: WORD_BITS];
        3'd2: head_word = entry_words[2*WORD_BITS +: WORD_BITS];
        3'd3: head_word = entry_words[3*WORD_BITS +: WORD_BITS];
        3'd4: head_word = entry_words[4*WORD_BITS +: WORD_BITS];
        3'd5: head_word = entry_words[5*WORD_BITS +: WORD_BITS];
        3'd6: head_word = entry_words[6*WORD_BITS +: WORD_BITS];
        default: head_word = entry_words[7*WORD_BITS +: WORD_BITS];
    endcase
end

always @(posedge clk) begin
    if (keep) begin
        entry_table[tail] <= table_arrival;
        entry_last[tail] <= last_beat;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        head <= 3'd0;
        tail <= 3'd0;
        used <= 4'd0;
    end else begin
        head <= head + {2'd0, pop};
        tail <= port_entry;
        used <= used_next;
    end
end

// RING READ PROGRESS

// Each quarter of the ring is read window by window (eight slots) in slot order, with at most two
// windows open at a time, and one lap ends before the next begins. A window index, a lap parity and
// sixteen mask bits a quarter therefore give the state of every slot exactly, in 88 flops instead of
// one bit a slot. The reads are registered first, which keeps the trackers off the read inputs.
wire [1:0] read_live = read_valid & {2{~unit_reset}};
wire [9:0] read_slot_0 = read_beat[9:0];
wire [9:0] read_slot_1 = read_beat[30:21];
reg [1:0] freed_valid;
reg [19:0] freed_slots;

always @(posedge clk) begin
    freed_valid <= read_live;
    freed_slots <= {read_slot_1, read_slot_0};
end

wire [3:0] quarter_lap;
wire [19:0] quarter_base;
wire [63:0] quarter_mask;

genvar quarter;
generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : progress
        key_quarter #(
            .QUARTER(quarter)
        ) u_quarter (
            .clk(clk),
            .reset(reset),
            .read_valid(freed_valid),
            .read_slots(freed_slots),
            .lap(quarter_lap[quarter]),
            .base(quarter_base[quarter*5 +: 5]),
            .mask(quarter_mask[quarter*16 +: 16])
        );
    end
endgenerate

// ROOM

// The free bits of the eight slots from the next one to be received are registered too, so a read
// shows in the room two cycles late. Reads only free slots, so the delay can only hold the ready low
// longer. Seven slots cover the arriving beat, the beat on the port (counted before it is decoded)
// and the five beats after it.
reg [6:0] following_window;       // received[9:3] + 1, kept as a register for timing
reg following_lap;

wire [6:0] receive_window = received[9:3];
wire [7:0] receive_free;

always @(posedge clk) begin
    if (unit_reset) begin
        following_window <= 7'd1;
        following_lap <= 1'b0;
    end else if (pass_beat & (&received[2:0])) begin
        following_window <= following_window + 7'd1;
        following_lap <= following_lap ^ (&following_window);
    end
end

wire [7:0] following_free;

key_window_free u_receive_window (
    .window(receive_window),
    .lap(receive_lap),
    .quarter_lap(quarter_lap),
    .quarter_base(quarter_base),
    .quarter_mask(quarter_mask),
    .free(receive_free)
);

key_window_free u_following_window (
    .window(following_window),
    .lap(following_lap),
    .quarter_lap(quarter_lap),
    .quarter_base(quarter_base),
    .quarter_mask(quarter_mask),
    .free(following_free)
);

/* verilator lint_off UNUSEDSIGNAL */
wire [15:0] free_run = {following_free, receive_free} >> received[2:0];
/* verilator lint_on UNUSEDSIGNAL */
wire [7:0] ahead_free_next = free_run[7:0];
reg [7:0] ahead_free;
reg ahead_moved;                  // received has moved on by one since

always @(posedge clk) begin
    if (unit_reset) begin
        ahead_free <= 8'hff;
        ahead_moved <= 1'b0;
    end else begin
        ahead_free <= ahead_free_next;
        ahead_moved <= ring_arrival;
    end
end

wire [6:0] slot_free = ahead_moved ? ahead_free[7:1] : ahead_free[6:0];
// five free slots from each offset
wire room_0 = &slot_free[4:0];
wire room_1 = &slot_free[5:1];
wire room_2 = &slot_free[6:2];

// Outside a pass a beat on the port may be the marker of a joined pass, so both its slot and the
// slot after it are checked.
wire room_quiet = ring_arrival ? room_1 : room_0;
wire room_pass_beat = ring_arrival ? room_2 : room_1;
wire room_other_beat = ring_arrival ? room_1 & room_2 : room_0 & room_1;
wire room_beat = taking_pass_next ? room_pass_beat : room_other_beat;

// READY

// The source may still send five beats after the cycle in which the ready is computed, so five
// staging entries must stay free as well. The late pop only selects between two counts.
// A dropping unit ignores the ring. A pass joined after the drop still finds its first slots free,
// because the room was checked before the marker that started the drop (or a reset emptied the
// ring) and only ring writes fill a slot.
reg ready;

wire queue_quiet = pop ? used_kept <= DEPTH - 4 : used_kept <= DEPTH - 5;
wire queue_beat = pop ? used_kept <= DEPTH - 5 : used_kept <= DEPTH - 6;
wire ready_quiet = queue_quiet & (dropping_next | room_quiet);
wire ready_beat = queue_beat & (dropping_next | room_beat);

always @(posedge clk) begin
    if (unit_reset) begin
        ready <= 1'b1;
    end else if (key_valid) begin
        ready <= ready_beat;
    end else begin
        ready <= ready_quiet;
    end
end

assign key_ready = ready & ~unit_reset;

// RING WRITE

reg [9:0] write_slot;
reg [20:0] written;
reg pass_live;
reg pass_started;

// macro of each slot
wire [1:0] write_macro = write_slot[1:0] + {1'b0, write_slot[9]};
wire [1:0] read_macro_0 = read_slot_0[1:0] + {1'b0, read_slot_0[9]};
wire [1:0] read_macro_1 = read_slot_1[1:0] + {1'b0, read_slot_1[9]};
wire [3:0] read_hit_0 = {3'd0, read_live[0]} << read_macro_0;
wire [3:0] read_hit_1 = {3'd0, read_live[1]} << read_macro_1;
wire [3:0] macro_read = read_hit_0 | read_hit_1;

// write unless the macro is read
wire write_waiting = ~unit_reset & head_valid & ~head_table;
wire [3:0] write_target = {3'd0, write_waiting} << write_macro;
wire [3:0] macro_write = write_target & ~macro_read;

assign ring_write = write_waiting & ~macro_read[write_macro];

wire [127:0] ring_word = {4'd0, head_word[121:62], 4'd0, head_word[59:0]};

// The increment is kept apart so that synthesis does not fold the late ring_write into its carry.
(* keep *) wire [9:0] write_slot_next = write_slot + 10'd1;

always @(posedge clk) begin
    if (unit_reset) begin
        write_slot <= 10'd0;
    end else if (ring_write) begin
        write_slot <= write_slot_next;
    end
end

// The count moves in the cycle after the write, when the sequencer can see the beat. Its
// increment is formed ahead, so the late ring_write only selects it.
(* keep *) wire [20:0] written_next = pass_live ? written + 21'd1 : 21'd1;

always @(posedge clk) begin
    if (unit_reset) begin
        written <= 21'd0;
        pass_live <= 1'b0;
    end else if (ring_write) begin
        written <= written_next;
        pass_live <= ~head_last;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        pass_started <= 1'b0;
    end else begin
        pass_started <= ring_write & ~pass_live;
    end
end

assign beats_written = written;
assign pass_active = pass_live;
assign pass_start = pass_started & ~unit_reset;

// RING MACROS

wire [127:0] macro_rdata [0:3];
reg [1:0] data_macro_0;
reg [1:0] data_macro_1;

genvar macro;
generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : ring
        wire [7:0] address = read_hit_0[macro] ? read_slot_0[9:2] : read_hit_1[macro] ? read_slot_1[9:2] : write_slot[9:2];

        bru_sram_256x128 u_sram (
            .clk(clk),
            .enable(macro_read[macro] | write_target[macro]),
            .write(macro_write[macro]),
            .addr(address),
            .wdata(ring_word),
            .rdata(macro_rdata[macro])
        );
    end
endgenerate

// read data select
always @(posedge clk) begin
    data_macro_0 <= read_macro_0;
    data_macro_1 <= read_macro_1;
end

assign read_data = {macro_rdata[data_macro_1], macro_rdata[data_macro_0]};

// TABLE WRITE

// A table beat stays at the head for two cycles, one for each word, and every table takes the word.
reg table_half;
reg table_writing;
reg [7:0] table_address;
reg [63:0] table_word;
reg table_loaded;
wire table_clk;

wire table_go = ~unit_reset & head_valid & head_table;
wire [63:0] table_next_word = table_half ? {2'd0, head_word[123:62]} : {2'd0, head_word[61:0]};

assign table_pop = table_go & table_half;

always @(posedge clk) begin
    if (unit_reset) begin
        table_half <= 1'b0;
    end else if (table_go) begin
        table_half <= ~table_half;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        table_writing <= 1'b0;
    end else begin
        table_writing <= table_go;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        table_address <= 8'd0;
    end else if (table_writing) begin
        table_address <= table_address + 8'd1;
    end
end

bru_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_go),
    .test_enable(test_enable),
    .gated_clk(table_clk)
);

always @(posedge table_clk) begin
    table_word <= table_next_word;
end

always @(posedge clk) begin
    if (unit_reset) begin
        table_loaded <= 1'b0;
    end else if (table_writing & (&table_address)) begin
        table_loaded <= 1'b1;
    end
end

assign table_valid = table_loaded;
assign table_enable = table_writing & ~unit_reset;
assign table_write = table_writing & ~unit_reset;
assign table_addr = table_address;
assign table_wdata = table_word;

endmodule
