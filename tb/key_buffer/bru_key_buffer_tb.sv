`timescale 1ns/1ps

module bru_key_buffer_tb;

localparam int RING = 1024;
localparam int STEP_BEATS = 3072;
localparam int TABLE_BEATS = 128;
localparam int DEPTH = 8;                   // staging entries of the design
localparam int RESET_CYCLES = 16;           // minimum length of the core reset

// Cycle model of the step schedule: MAC windows of one digit pair start 1,060, 1,840 and 2,636
// cycles into a 3,686-cycle step, row 1 takes over 12 cycles after row 0's last window, and the
// sequencer fixes a window 20 cycles ahead. A window's key read for op i of tile q is driven
// 2 + 2q - i cycles before the window start.
localparam int STEP_CYCLES = 3686;
localparam int ROW_HANDOVER = 12;
localparam int DECIDE_LEAD = 20;
localparam int READ_LEAD = 2;

localparam int SCHEDULE = 64;               // cycles of read schedule held ahead
localparam int MOST_ITEMS = 64;
localparam int MOST_PASSES = 64;
localparam int EXPECTED_WORDS = 4096;

// STREAM ITEMS
localparam int ITEM_JUNK = 0;
localparam int ITEM_PASS = 1;
localparam int ITEM_TABLE = 2;

// SOURCE MODES
localparam int SOURCE_FULL = 0;             // sends on the ready it saw one cycle late
localparam int SOURCE_SLACK = 1;            // also sends in the four cycles after the ready falls
localparam int SOURCE_GAPS = 2;             // slack, with random idle cycles and bursts

// READER MODES
localparam int READER_MODEL = 0;            // windows at the cycle model's times in a step
localparam int READER_DENSE = 1;            // windows back to back, as fast as the beats allow

// CLOCK

real period_ns = 0.938;
logic clk = 1'b0;

initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
end

// DESIGN

// The unit holds its reset input for a cycle in a register of its own before it takes effect, so the
// bench drives that input one cycle ahead of the reset that it models (reset below).
logic reset = 1'b1;
logic reset_input = 1'b1;
logic test_enable = 1'b0;
logic key_valid = 1'b0;
logic [127:0] key_data = '0;
wire key_ready;
logic pass_join = 1'b0;
logic tables_in_use = 1'b0;
logic [9:0] steps = 10'd1;
wire pass_active;
wire pass_start;
wire [20:0] beats_written;
logic [1:0] read_valid = 2'b00;
logic [41:0] read_beat = '0;
wire [255:0] read_data;
wire table_valid;
wire table_enable;
wire table_write;
wire [7:0] table_addr;
wire [63:0] table_wdata;

bru_key_buffer dut (
    .clk(clk),
    .reset(reset_input),
    .test_enable(test_enable),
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

// FAILURES

longint cycle = 0;
int errors = 0;

task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
        $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
    if (errors == 200) begin
        $fatal(1, "BENCH FAIL: stopped after %0d errors", errors);
    end
endtask

// RANDOM NUMBERS

logic [31:0] random_state = 32'h2545f491;

function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
endfunction

function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (range == 0) ? 0 : random_state % range;
endfunction

function automatic bit chance(input int unsigned percent);
    return draw(100) < percent;
endfunction

// BEAT CONTENTS

function automatic logic [127:0] noise(input int unsigned tag, input int unsigned index);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    a = mix(tag * 32'h9e3779b9 ^ index);
    b = mix(a ^ 32'h85ebca6b);
    c = mix(b ^ 32'hc2b2ae35);
    d = mix(c ^ 32'h27d4eb2f);
    return {a, b, c, d};
endfunction

// Spare bits 62:60 and 126:124 carry noise, which the design must ignore and clear. With
// marker_noise, bits 63 and 127 of a joined pass or a table load carry noise after the first beat,
// since a marker counts only between passes and loads. A dropped pass keeps them 0, as specified,
// because the unit does not count its beats.
bit marker_noise = 1'b0;

function automatic logic [127:0] pass_beat_bits(input int unsigned tag, input int unsigned index, input bit joined);
    logic [127:0] value;
    value = noise(tag, index);
    if (index == 0 || !joined || !marker_noise) begin
        value[63] = index == 0;
        value[127] = 1'b0;
    end
    return value;
endfunction

function automatic logic [127:0] ring_expected(input int unsigned tag, input int unsigned index);
    logic [127:0] value;
    value = pass_beat_bits(tag, index, 1'b1);
    value[63:60] = 4'd0;
    value[127:124] = 4'd0;
    return value;
endfunction

function automatic logic [127:0] table_beat_bits(input int unsigned tag, input int unsigned index, input bit refused);
    logic [127:0] value;
    value = noise(tag, index);
    if (index == 0 || !marker_noise || refused) begin
        value[63] = index == 0;
        value[127] = index == 0;
    end
    return value;
endfunction

function automatic logic [127:0] junk_bits(input int unsigned tag, input int unsigned index);
    logic [127:0] value;
    value = noise(tag, index);
    value[63] = 1'b0;
    return value;
endfunction

function automatic int macro_of(input int slot);
    return (slot + (slot >> 9)) & 3;
endfunction

// STREAM

int item_count = 0;
int item_kind [MOST_ITEMS];
int item_tag [MOST_ITEMS];
int item_steps [MOST_ITEMS];
bit item_join [MOST_ITEMS];
int item_length [MOST_ITEMS];
int item_mode [MOST_ITEMS];
int item_rate [MOST_ITEMS];

// For a table load, the join flag of an item means that the tables are in use at its marker, so
// the unit must drop the load.

task automatic add_item(input int kind, input int length_or_steps, input bit join_bit, input int mode, input int rate);
    if (item_count == MOST_ITEMS) begin
        $fatal(1, "too many stream items");
    end
    item_kind[item_count] = kind;
    item_tag[item_count] = 1000 + item_count + 100 * draw(1000);
    item_steps[item_count] = length_or_steps;
    item_join[item_count] = join_bit;
    item_length[item_count] = kind == ITEM_PASS ? length_or_steps * STEP_BEATS : kind == ITEM_TABLE ? TABLE_BEATS : length_or_steps;
    item_mode[item_count] = mode;
    item_rate[item_count] = rate;
    item_count++;
endtask

// PLANNED INPUTS, APPLIED AT THE FALLING EDGE

bit next_valid = 1'b0;
logic [127:0] next_data = '0;
int next_tag = 0;
bit next_join = 1'b0;
bit next_in_use = 1'b0;
logic [9:0] next_steps = 10'd1;
logic [1:0] next_read_valid = 2'b00;
logic [41:0] next_read_beat = '0;
int next_read_pass [2];
bit next_reset = 1'b1;
bit next_reset_input = 1'b1;
longint reset_from = 0;                     // reset is asserted from this cycle up to reset_until
longint reset_until = 1 << 30;
longint source_from = 0;                    // first cycle in which the source may send
int key_tag = 0;                            // tag of the item that the beat on key_data belongs to
int read_pass [2];

// CYCLE STATE

bit reset_last = 1'b1;
int reset_run = 0;

// The source leaves out the ready of a unit in reset, as the shared source does.
logic [3:0] ready_history = 4'b0000;
int source_item = 0;
int source_index = 0;
int source_gap = 0;
bit sent_marker_join = 1'b0;

// Mirror of the specified behaviour at the port, beat by beat
bit mirror_dropping = 1'b1;
bit dropping_previous = 1'b1;                // through the beat of the last cycle
bit dropping_second = 1'b1;                  // through the beat of the cycle before
bit mirror_pass = 1'b0;
bit mirror_table = 1'b0;
int mirror_received = 0;
int mirror_table_beats = 0;
longint ring_taken = 0;                     // ring beats taken since the reset
longint last_kept_cycle = 0;
int passes = 0;                             // joined passes since the reset
int pass_tag [MOST_PASSES];
int pass_length [MOST_PASSES];

// Occupancy of the ring, set when a write shows in beats_written and cleared by a read
bit unread [RING];
int unread_pass [RING];
int unread_beat [RING];

// Writes seen at the outputs
int written_pass = -1;
int written_count = 0;
bit written_active = 1'b0;
longint ring_written = 0;

// Table words expected at the table port
logic [63:0] expected_word [EXPECTED_WORDS];
int expected_head = 0;
int expected_tail = 0;
int table_words_seen = 0;
bit table_complete = 1'b0;

// Read schedule
int schedule_count [SCHEDULE];
int schedule_pass [SCHEDULE][2];
int schedule_beat [SCHEDULE][2];
bit issued_valid [2];
bit recent_valid [2];                       // reads of the last cycle
int recent_slot [2];
int issued_pass [2];
int issued_beat [2];

// Reader, the sequencer's use of beats_written
int reader_mode = READER_MODEL;
int reader_gap_limit = 0;
int reader_pause = 0;                       // extra cycles before the last lap of a pass
bit reader_active = 1'b0;
int reader_pass = 0;
int reader_step = 0;
int reader_pair = 0;
int reader_row = 0;
int reader_window = 0;
longint reader_nominal = 0;
longint reader_origin = 0;
longint reader_shift = 0;
longint reader_free_at = 0;
longint reader_done_at = 0;

// FIGURES
int reads_checked = 0;
int table_words_checked = 0;
int staging_peak = 0;
int queue_limited_cycles = 0;
int ring_staging_peak = 0;                   // away from table loads
int ring_limited_cycles = 0;
longint last_table_cycle = -1000;
int ready_low_cycles = 0;
int ready_low_with_room = 0;
int slack_beats = 0;
int longest_slack_run = 0;
int slack_run = 0;
int late_marker_beats = 0;
int passes_joined = 0;
int passes_dropped = 0;
int passes_completed = 0;
int tables_completed = 0;
int tables_refused = 0;
int resets_seen = 0;
int resets_in_item = 0;
int resets_with_staging = 0;
int markers_after_reset = 0;
longint marker_after_reset_at = -1;
int free_checks = 0;

function automatic int mac_start(input int pair);
    return pair == 0 ? 1060 : pair == 1 ? 1840 : 2636;
endfunction

function automatic int written_of(input int pass);
    if (pass < written_pass) begin
        return pass_length[pass];
    end
    if (pass == written_pass) begin
        return written_count;
    end
    return 0;
endfunction

task automatic clear_on_reset();
    mirror_dropping = 1'b1;
    dropping_previous = 1'b1;
    dropping_second = 1'b1;
    mirror_pass = 1'b0;
    mirror_table = 1'b0;
    mirror_received = 0;
    mirror_table_beats = 0;
    ring_taken = 0;
    passes = 0;
    for (int slot = 0; slot < RING; slot++) begin
        unread[slot] = 1'b0;
    end
    written_pass = -1;
    written_count = 0;
    written_active = 1'b0;
    ring_written = 0;
    expected_head = 0;
    expected_tail = 0;
    table_words_seen = 0;
    table_complete = 1'b0;
    for (int index = 0; index < SCHEDULE; index++) begin
        schedule_count[index] = 0;
    end
    issued_valid[0] = 1'b0;
    issued_valid[1] = 1'b0;
    reader_active = 1'b0;
    reader_pass = 0;
    reader_free_at = cycle;
endtask

// READ SCHEDULE

task automatic schedule_read(input longint when, input int pass, input int beat);
    int index;
    index = int'(when % SCHEDULE);
    if (when <= cycle + 1) begin
        fail($sformatf("read of beat %0d scheduled for cycle %0d, too late", beat, when));
    end else if (schedule_count[index] == 2) begin
        fail($sformatf("schedule has three reads in cycle %0d", when));
    end else begin
        schedule_pass[index][schedule_count[index]] = pass;
        schedule_beat[index][schedule_count[index]] = beat;
        schedule_count[index]++;
    end
    if (when > reader_done_at) begin
        reader_done_at = when;
    end
endtask

task automatic schedule_window(input longint t0);
    int lap_base;
    int beat;
    lap_base = RING * (3 * reader_step + reader_pair);
    for (int tile = 0; tile < 4; tile++) begin
        for (int op = 0; op < 8; op++) begin
            if (op == 0 || op == 1 || op == 4 || op == 5) begin
                beat = lap_base + 512 * (op & 1) + 256 * reader_row + 8 * reader_window + 2 * tile + (op >> 2);
                schedule_read(t0 - READ_LEAD + op - 2 * tile, reader_pass, beat);
            end
        end
    end
endtask

// Windows of a row follow 8 cycles apart and the other row takes over 12 cycles after the last.
task automatic reader_advance(input longint t0);
    reader_window++;
    reader_nominal = t0 + 8;
    if (reader_window == 32) begin
        reader_window = 0;
        if (reader_row == 0) begin
            reader_row = 1;
            reader_nominal = t0 + ROW_HANDOVER;
        end else begin
            reader_row = 0;
            reader_pair++;
            if (reader_pair == 3) begin
                reader_pair = 0;
                reader_step++;
            end
            if (reader_mode == READER_MODEL) begin
                reader_nominal = reader_origin + reader_shift + STEP_CYCLES * reader_step + mac_start(reader_pair);
                if (reader_nominal < t0 + ROW_HANDOVER) begin
                    reader_nominal = t0 + ROW_HANDOVER;
                end
                if ((reader_step + 1) * STEP_BEATS == pass_length[reader_pass] && reader_pair == 2) begin
                    reader_shift += reader_pause;
                    reader_nominal += reader_pause;
                end
            end else begin
                reader_nominal = t0 + ROW_HANDOVER;
            end
        end
    end
    if (reader_step * STEP_BEATS == pass_length[reader_pass]) begin
        reader_active = 1'b0;
        reader_pass++;
        reader_free_at = reader_done_at + draw(reader_gap_limit + 1);
    end
endtask

task automatic reader_cycle();
    int needed;
    longint t0;
    if (!reader_active && reader_pass < passes && reader_pass <= written_pass && cycle >= reader_free_at) begin
        reader_active = 1'b1;
        reader_step = 0;
        reader_pair = 0;
        reader_row = 0;
        reader_window = 0;
        reader_nominal = cycle + DECIDE_LEAD + 2 + (cycle & 1);
        reader_origin = reader_nominal - mac_start(0);
        reader_shift = 0;
    end
    if (reader_active && cycle >= reader_nominal - DECIDE_LEAD) begin
        needed = RING * (3 * reader_step + reader_pair) + 512 + 256 * reader_row + 8 * reader_window + 8;
        if (written_of(reader_pass) >= needed) begin
            // Windows start at even cycles, which keeps the two reads of a cycle on different macros.
            t0 = reader_nominal;
            if (t0 < cycle + DECIDE_LEAD) begin
                t0 = cycle + DECIDE_LEAD;
            end
            t0 += t0 & 1;
            reader_shift += t0 - reader_nominal;
            schedule_window(t0);
            reader_advance(t0);
        end
    end
endtask

// MONITOR

always @(posedge clk) begin : monitor
    bit in_reset;
    bit taken;
    logic [127:0] beat;
    int slot;
    int previous;
    int waiting;
    bit room;
    logic [63:0] word;

    in_reset = reset;
    cycle++;
    if (cycle > 1000000) begin
        $fatal(1, "BENCH FAIL: watchdog");
    end

    // RESET AND READY RULES
    if ((^{key_ready, pass_active, pass_start, beats_written, table_valid, table_enable, table_write, table_addr}) === 1'bx) begin
        if (!in_reset || reset_run > 1) begin
            fail("a control output is unknown");
        end
    end
    if (in_reset) begin
        if (reset_run == 0) begin
            if (mirror_pass || mirror_table) begin
                resets_in_item++;
            end
            if (dut.used != 0 || dut.arrived) begin
                resets_with_staging++;
            end
        end
        reset_run++;
        if (key_ready !== 1'b0) begin
            fail("key_ready high in reset");
        end
        if (table_enable !== 1'b0 || pass_start !== 1'b0) begin
            fail("table_enable or pass_start high in reset");
        end
    end else if (reset_last) begin
        resets_seen++;
        if (key_ready !== 1'b1) begin
            fail("key_ready low in the first cycle after reset");
        end
        if (pass_active !== 1'b0 || beats_written !== 21'd0 || table_valid !== 1'b0) begin
            fail("pass state or table_valid not cleared by reset");
        end
        reset_run = 0;
    end

    if (!in_reset && !reset_last) begin
        if (!key_ready) begin
            ready_low_cycles++;
        end
        room = 1'b1;
        for (int ahead = 0; ahead < 5; ahead++) begin
            if (unread[int'((ring_taken + ahead) % RING)]) begin
                room = 1'b0;
            end
        end
        if (key_ready && !dropping_second && !room) begin
            fail($sformatf("key_ready high without room for five beats after beat %0d", ring_taken));
        end
        if (!key_ready && room && ring_written == ring_taken && expected_head == expected_tail) begin
            ready_low_with_room++;
        end
        if (dropping_second && cycle - last_kept_cycle > 16 && ring_written == ring_taken && expected_head == expected_tail && key_ready !== 1'b1) begin
            fail("key_ready low while dropping with nothing staged");
        end
    end

    // INTERNAL STATE AGAINST THE OCCUPANCY
    if (!in_reset) begin
        waiting = dut.used_next + key_valid;
        if (waiting > DEPTH) begin
            fail($sformatf("staging queue overflows: %0d beats", waiting));
        end
        if (dut.used > staging_peak) begin
            staging_peak = dut.used;
        end
        if (dut.used_next > DEPTH - 5 - key_valid) begin
            queue_limited_cycles++;
        end
        if (cycle - last_table_cycle > 300) begin
            if (dut.used > ring_staging_peak) begin
                ring_staging_peak = dut.used;
            end
            if (dut.used_next > DEPTH - 5 - key_valid) begin
                ring_limited_cycles++;
            end
        end
        // The trackers see a read one cycle after it.
        for (int ahead = 0; ahead < 8; ahead++) begin
            bit busy;
            slot = (dut.received[9:0] + ahead) % RING;
            busy = unread[slot] || (recent_valid[0] && recent_slot[0] == slot) || (recent_valid[1] && recent_slot[1] == slot);
            if (dut.ahead_free_next[ahead] !== !busy) begin
                fail($sformatf("slot %0d shown %s", slot, busy ? "free while unread" : "busy while read"));
            end
        end
        free_checks++;
    end

    // READ DATA
    for (int port = 0; port < 2; port++) begin
        if (issued_valid[port] && !in_reset) begin
            beat = ring_expected(pass_tag[issued_pass[port]], issued_beat[port]);
            if (read_data[128 * port +: 128] !== beat) begin
                fail($sformatf("port %0d read of pass %0d beat %0d returned %h, expected %h", port, issued_pass[port], issued_beat[port], read_data[128 * port +: 128], beat));
            end
            reads_checked++;
        end
        issued_valid[port] = 1'b0;
    end

    // READS OF THIS CYCLE
    recent_valid[0] = 1'b0;
    recent_valid[1] = 1'b0;
    if (!in_reset) begin
        if (read_valid == 2'b11 && macro_of(read_beat[9:0]) == macro_of(read_beat[30:21])) begin
            fail("two reads of one macro in a cycle");
        end
        for (int port = 0; port < 2; port++) begin
            if (read_valid[port]) begin
                slot = read_beat[21 * port +: 10];
                issued_valid[port] = 1'b1;
                issued_pass[port] = read_pass[port];
                issued_beat[port] = read_beat[21 * port +: 21];
                if (!unread[slot] || unread_pass[slot] != read_pass[port] || unread_beat[slot] != issued_beat[port]) begin
                    fail($sformatf("read of pass %0d beat %0d finds slot %0d %s", read_pass[port], issued_beat[port], slot, unread[slot] ? "holding another beat" : "empty"));
                end
                unread[slot] = 1'b0;
                recent_valid[port] = 1'b1;
                recent_slot[port] = slot;
            end
        end
    end

    // WRITES SHOWN BY BEATS_WRITTEN
    if (!in_reset && !reset_last) begin
        if (pass_start) begin
            if (written_active) begin
                fail("pass_start before the last pass was written");
            end
            written_pass++;
            written_count = 0;
            if (written_pass == MOST_PASSES) begin
                $fatal(1, "BENCH FAIL: too many passes started");
            end
            written_active = 1'b1;
            if (written_pass >= passes) begin
                fail("pass_start without a joined marker");
            end
            if (beats_written !== 21'd1 || pass_active !== 1'b1) begin
                fail("pass_start without beats_written 1 and pass_active");
            end
        end
        if (written_active) begin
            previous = written_count;
            if (beats_written < previous || beats_written > previous + 1) begin
                fail($sformatf("beats_written went from %0d to %0d", previous, beats_written));
            end
            if (beats_written == previous + 1) begin
                slot = previous % RING;
                if (unread[slot]) begin
                    fail($sformatf("beat %0d written over unread beat %0d", previous, unread_beat[slot]));
                end
                if (previous >= pass_length[written_pass]) begin
                    fail("beat written past the end of the pass");
                end
                unread[slot] = 1'b1;
                unread_pass[slot] = written_pass;
                unread_beat[slot] = previous;
                ring_written++;
                written_count = beats_written;
            end
            if (!pass_active) begin
                written_active = 1'b0;
                if (written_count != pass_length[written_pass]) begin
                    fail($sformatf("pass_active fell at beat %0d of %0d", written_count, pass_length[written_pass]));
                end
                passes_completed++;
            end
        end else if (pass_active) begin
            fail("pass_active without pass_start");
        end
    end

    // TABLE WRITES
    if (!in_reset && !reset_last && table_valid !== table_complete) begin
        fail($sformatf("table_valid is %b after %0d complete tables", table_valid, tables_completed));
    end
    if (!in_reset && table_enable) begin
        if (table_write !== 1'b1) begin
            fail("table_enable without table_write");
        end
        if (expected_head == expected_tail) begin
            fail("table write with no table beat taken");
        end else begin
            word = expected_word[expected_head % EXPECTED_WORDS];
            if (table_addr !== 8'(expected_head % 256) || table_wdata !== word) begin
                fail($sformatf("table word %0d at %0d is %h, expected %h", expected_head % 256, table_addr, table_wdata, word));
            end
            expected_head++;
            table_words_checked++;
            if (expected_head % 256 == 0) begin
                table_complete = 1'b1;
                tables_completed++;
            end
        end
    end

    // BEAT ON THE PORT
    if (cycle == marker_after_reset_at) begin
        if (key_valid && key_data[63] && !in_reset && reset_last) begin
            markers_after_reset++;
        end else begin
            fail("no marker in the first cycle after the reset");
        end
    end
    dropping_second = dropping_previous;
    dropping_previous = mirror_dropping;
    taken = key_valid && !in_reset;
    if (taken) begin
        beat = key_data;
        if (mirror_pass) begin
            ring_taken++;
            mirror_received++;
            last_kept_cycle = cycle;
            if (mirror_received == pass_length[passes - 1]) begin
                mirror_pass = 1'b0;
            end
        end else if (mirror_table) begin
            expected_word[expected_tail % EXPECTED_WORDS] = {2'b00, beat[61:0]};
            expected_word[(expected_tail + 1) % EXPECTED_WORDS] = {2'b00, beat[125:64]};
            expected_tail += 2;
            mirror_table_beats++;
            last_kept_cycle = cycle;
            last_table_cycle = cycle;
            if (mirror_table_beats == TABLE_BEATS) begin
                mirror_table = 1'b0;
            end
        end else if (beat[63] && !beat[127]) begin
            if (pass_join) begin
                if (passes == MOST_PASSES) begin
                    $fatal(1, "too many passes");
                end
                if (mirror_dropping) begin
                    late_marker_beats++;
                end
                pass_tag[passes] = key_tag;
                pass_length[passes] = steps * STEP_BEATS;
                passes++;
                passes_joined++;
                mirror_pass = 1'b1;
                mirror_received = 1;
                mirror_dropping = 1'b0;
                ring_taken++;
                last_kept_cycle = cycle;
            end else begin
                mirror_dropping = 1'b1;
                passes_dropped++;
            end
        end else if (beat[63] && beat[127] && tables_in_use) begin
            tables_refused++;
        end else if (beat[63] && beat[127]) begin
            mirror_table = 1'b1;
            mirror_table_beats = 1;
            last_table_cycle = cycle;
            expected_word[expected_tail % EXPECTED_WORDS] = {2'b00, beat[61:0]};
            expected_word[(expected_tail + 1) % EXPECTED_WORDS] = {2'b00, beat[125:64]};
            expected_tail += 2;
            last_kept_cycle = cycle;
        end
    end

    // A reset clears the mirror after the checks of its cycle
    if (in_reset) begin
        clear_on_reset();
    end else begin
        reader_cycle();
    end

    // PLAN OF THE NEXT CYCLE
    next_reset = cycle + 1 >= reset_from && cycle + 1 < reset_until;
    next_reset_input = cycle + 2 >= reset_from && cycle + 2 < reset_until;
    ready_history = {ready_history[2:0], key_ready === 1'b1 || in_reset};
    plan_source();
    plan_reads();
    reset_last = in_reset;
end


task automatic plan_source();
    bit allowed;
    bit send;
    int mode;
    send = 1'b0;
    next_join = draw(2) == 1;
    next_in_use = draw(2) == 1;
    next_steps = 10'(1 + draw(630));
    if (source_item < item_count && cycle + 1 >= source_from) begin
        mode = item_mode[source_item];
        allowed = mode == SOURCE_FULL ? ready_history[0] : |ready_history;
        if (source_gap > 0) begin
            source_gap--;
        end else if (allowed) begin
            send = chance(item_rate[source_item]);
            if (mode == SOURCE_GAPS && chance(2)) begin
                source_gap = 1 + draw(40);
            end
        end
    end
    if (send) begin
        if (!ready_history[0]) begin
            slack_beats++;
            slack_run++;
            if (slack_run > longest_slack_run) begin
                longest_slack_run = slack_run;
            end
        end else begin
            slack_run = 0;
        end
        case (item_kind[source_item])
            ITEM_PASS: begin
                next_data = pass_beat_bits(item_tag[source_item], source_index, item_join[source_item]);
                if (source_index == 0) begin
                    next_join = item_join[source_item];
                    next_steps = 10'(item_steps[source_item]);
                end
            end
            ITEM_TABLE: begin
                next_data = table_beat_bits(item_tag[source_item], source_index, item_join[source_item]);
                if (source_index == 0) begin
                    next_in_use = item_join[source_item];
                end
            end
            default: next_data = junk_bits(item_tag[source_item], source_index);
        endcase
        next_valid = 1'b1;
        next_tag = item_tag[source_item];
        source_index++;
        if (source_index == item_length[source_item]) begin
            source_item++;
            source_index = 0;
        end
    end else begin
        slack_run = 0;
        next_valid = 1'b0;
        next_data = noise(7, int'(cycle));
    end
endtask

task automatic plan_reads();
    int index;
    int count;
    bit swap;
    index = int'((cycle + 1) % SCHEDULE);
    count = schedule_count[index];
    schedule_count[index] = 0;
    next_read_valid = 2'b00;
    next_read_beat[20:0] = 21'(draw(1 << 21));
    next_read_beat[41:21] = 21'(draw(1 << 21));
    swap = draw(2) == 1;
    if (count == 0 || next_reset) begin
        return;
    end
    for (int read = 0; read < count; read++) begin
        int port;
        port = count == 1 ? int'(swap) : read ^ int'(swap);
        next_read_valid[port] = 1'b1;
        next_read_beat[21 * port +: 21] = 21'(schedule_beat[index][read]);
        next_read_pass[port] = schedule_pass[index][read];
    end
endtask

always @(negedge clk) begin
    reset <= next_reset;
    reset_input <= next_reset_input;
    key_valid <= next_valid;
    key_data <= next_data;
    key_tag <= next_tag;
    pass_join <= next_join;
    tables_in_use <= next_in_use;
    steps <= next_steps;
    read_valid <= next_read_valid;
    read_beat <= next_read_beat;
    read_pass[0] <= next_read_pass[0];
    read_pass[1] <= next_read_pass[1];
end

// SCENARIOS

task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
endtask

task automatic hold_reset(input int count);
    @(posedge clk);
    #(period_ns / 4.0);
    if (!reset) begin
        reset_from = cycle + 3;
    end
    reset_until = cycle + 3 + count;
    while (cycle < reset_until) begin
        @(posedge clk);
    end
endtask

task automatic wait_stream();
    while (source_item < item_count) begin
        @(posedge clk);
    end
endtask

task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((reader_active || reader_pass < passes || cycle <= reader_done_at + 2 || ring_written != ring_taken || expected_head != expected_tail) && waited < limit) begin
        @(posedge clk);
        waited++;
    end
    if (waited >= limit) begin
        fail("the reads did not finish");
    end
    wait_cycles(8);
endtask

// An item with a random source, its draws taken in a fixed order.
task automatic add_random_item(input int kind, input int length_or_steps, input int join_percent);
    bit join_bit;
    int mode;
    int rate;
    join_bit = chance(join_percent);
    mode = draw(3);
    rate = chance(50) ? 100 : 50 + draw(51);
    add_item(kind, length_or_steps, join_bit, mode, rate);
endtask

task automatic scenario_basic();
    hold_reset(RESET_CYCLES);
    marker_noise = 1'b1;
    reader_mode = READER_MODEL;
    reader_gap_limit = 200;
    add_item(ITEM_JUNK, 20, 1'b0, SOURCE_FULL, 100);
    add_item(ITEM_TABLE, 0, 1'b0, SOURCE_FULL, 100);
    add_item(ITEM_JUNK, 10, 1'b0, SOURCE_SLACK, 100);
    add_item(ITEM_PASS, 1, 1'b1, SOURCE_SLACK, 100);
    add_item(ITEM_PASS, 1, 1'b0, SOURCE_SLACK, 100);
    add_item(ITEM_TABLE, 0, 1'b0, SOURCE_SLACK, 100);
    add_item(ITEM_PASS, 2, 1'b1, SOURCE_GAPS, 90);
    add_item(ITEM_PASS, 1, 1'b1, SOURCE_FULL, 100);
    add_item(ITEM_JUNK, 50, 1'b0, SOURCE_GAPS, 50);
    wait_stream();
    wait_idle(100000);
endtask

task automatic scenario_stress();
    hold_reset(RESET_CYCLES);
    marker_noise = 1'b1;
    reader_mode = READER_DENSE;
    reader_gap_limit = 3000;
    add_item(ITEM_TABLE, 0, 1'b0, SOURCE_SLACK, 100);
    for (int item = 0; item < 12; item++) begin
        int length;
        if (chance(20)) begin
            add_random_item(ITEM_TABLE, 0, 30);
        end
        if (chance(20)) begin
            length = 1 + draw(30);
            add_random_item(ITEM_JUNK, length, 0);
        end
        length = 1 + draw(2);
        add_random_item(ITEM_PASS, length, 75);
    end
    add_item(ITEM_JUNK, 20, 1'b0, SOURCE_FULL, 100);
    wait_stream();
    wait_idle(200000);
endtask

// Holds the source at the start of the next item of the given kind, resets the unit and sends the
// item's marker in the first cycle after the reset.
task automatic reset_before_marker(input int kind, input int length);
    do begin
        @(posedge clk);
        #(period_ns / 4.0);
    end while (source_item < item_count && !(item_kind[source_item] == kind && source_index == 0));
    item_mode[source_item] = SOURCE_FULL;
    item_rate[source_item] = 100;
    source_gap = 0;
    reset_from = cycle + 3;
    reset_until = reset_from + length;
    source_from = reset_until;
    marker_after_reset_at = reset_until;
    while (cycle < reset_until) begin
        @(posedge clk);
    end
endtask

task automatic scenario_resets();
    int length;
    hold_reset(RESET_CYCLES);
    reader_mode = READER_DENSE;
    reader_gap_limit = 50;
    for (int item = 0; item < 10; item++) begin
        add_random_item(ITEM_PASS, 1, 100);
        add_random_item(ITEM_TABLE, 0, 0);
        add_random_item(ITEM_PASS, 1, 50);
    end
    for (int round = 0; round < 16; round++) begin
        wait_cycles(200 + draw(4000));
        length = chance(50) ? RESET_CYCLES : 1 + draw(RESET_CYCLES);
        hold_reset(length);
    end
    reset_before_marker(ITEM_PASS, RESET_CYCLES);
    wait_cycles(100);
    reset_before_marker(ITEM_TABLE, RESET_CYCLES);
    wait_stream();
    wait_idle(100000);
endtask

task automatic scenario_model();
    hold_reset(RESET_CYCLES);
    marker_noise = 1'b1;
    reader_mode = READER_MODEL;
    reader_gap_limit = 0;
    add_item(ITEM_TABLE, 0, 1'b0, SOURCE_FULL, 100);
    add_item(ITEM_PASS, 3, 1'b1, SOURCE_FULL, 100);
    add_item(ITEM_PASS, 2, 1'b1, SOURCE_SLACK, 100);
    wait_stream();
    wait_idle(100000);
endtask

// The sequencer stalls before the last lap of each pass, so the ring stays full across the pass
// boundary while the source keeps sending on its stale ready.
task automatic scenario_pause();
    hold_reset(RESET_CYCLES);
    marker_noise = 1'b1;
    reader_mode = READER_MODEL;
    reader_gap_limit = 0;
    reader_pause = 6000;
    add_item(ITEM_PASS, 1, 1'b1, SOURCE_SLACK, 100);
    add_item(ITEM_PASS, 1, 1'b0, SOURCE_SLACK, 100);
    add_item(ITEM_PASS, 1, 1'b1, SOURCE_SLACK, 100);
    add_item(ITEM_PASS, 1, 1'b0, SOURCE_GAPS, 80);
    add_item(ITEM_PASS, 1, 1'b1, SOURCE_FULL, 100);
    wait_stream();
    wait_idle(100000);
endtask

// Table loads that start while the tables are in use are dropped, each between accepted loads and
// passes, back to back with them and at every source mode.
task automatic scenario_refuse();
    hold_reset(RESET_CYCLES);
    marker_noise = 1'b1;
    reader_mode = READER_MODEL;
    reader_gap_limit = 0;
    add_item(ITEM_TABLE, 0, 1'b1, SOURCE_FULL, 100);
    add_item(ITEM_TABLE, 0, 1'b0, SOURCE_FULL, 100);
    add_item(ITEM_TABLE, 0, 1'b1, SOURCE_SLACK, 100);
    add_item(ITEM_JUNK, 10, 1'b0, SOURCE_GAPS, 80);
    add_item(ITEM_TABLE, 0, 1'b1, SOURCE_GAPS, 70);
    add_item(ITEM_PASS, 1, 1'b1, SOURCE_SLACK, 100);
    add_item(ITEM_TABLE, 0, 1'b1, SOURCE_FULL, 100);
    add_item(ITEM_TABLE, 0, 1'b0, SOURCE_SLACK, 100);
    add_item(ITEM_PASS, 1, 1'b1, SOURCE_FULL, 100);
    wait_stream();
    wait_idle(100000);
    if (tables_refused != 4 || tables_completed != 2) begin
        fail($sformatf("%0d table loads dropped and %0d completed, expected 4 and 2", tables_refused, tables_completed));
    end
endtask

string test_name = "basic";
int seed = 1;

initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix(32'(seed) ^ 32'h5bd1e995);
    for (int index = 0; index < SCHEDULE; index++) begin
        schedule_count[index] = 0;
    end
    wait_cycles(3);
    if (test_name == "basic") begin
        scenario_basic();
    end else if (test_name == "stress") begin
        scenario_stress();
    end else if (test_name == "resets") begin
        scenario_resets();
    end else if (test_name == "model") begin
        scenario_model();
    end else if (test_name == "pause") begin
        scenario_pause();
    end else if (test_name == "refuse") begin
        scenario_refuse();
    end else begin
        $fatal(1, "unknown test %s", test_name);
    end
    if (resets_seen == 1 && reads_checked != ring_written) begin
        fail($sformatf("%0d beats written but %0d read", ring_written, reads_checked));
    end
    $display("passes joined %0d, dropped %0d, written out %0d, tables %0d, tables dropped %0d, resets %0d", passes_joined, passes_dropped, passes_completed, tables_completed, tables_refused, resets_seen);
    $display("reads checked %0d, table words checked %0d, occupancy checks %0d", reads_checked, table_words_checked, free_checks);
    $display("staging peak %0d of %0d, cycles held by the staging rule %0d", staging_peak, DEPTH, queue_limited_cycles);
    $display("away from table loads: staging peak %0d, cycles held by the staging rule %0d", ring_staging_peak, ring_limited_cycles);
    $display("resets in a pass or load %0d, with beats staged %0d, markers in the first cycle after a reset %0d", resets_in_item, resets_with_staging, markers_after_reset);
    $display("key_ready low %0d cycles, of which %0d with room and nothing staged", ready_low_cycles, ready_low_with_room);
    $display("beats sent after key_ready fell %0d, longest run %0d, beats after a marker while dropping %0d", slack_beats, longest_slack_run, late_marker_beats);
    $display("FIGURE key_buffer_cycles %0d", cycle);
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
end

endmodule
