// Self-checking top-level testbench of Trona-BRU, driving the unit as a host and a key source would.
module trona_bru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_STEP = 16'h000C;
  localparam logic [15:0] ADDRESS_STEP_CYCLES = 16'h0010;
  localparam logic [15:0] ADDRESS_DONE_COUNT = 16'h0014;
  localparam logic [15:0] ADDRESS_STEPS = 16'h0018;
  localparam logic [15:0] ADDRESS_TABLE_INDEX = 16'h0020;
  localparam logic [15:0] ADDRESS_TABLE_DATA_LO = 16'h0024;
  localparam logic [15:0] ADDRESS_TABLE_DATA_HI = 16'h0028;

  localparam logic [31:0] ID_VALUE = 32'h5442_0100;
  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_LOADED = 32'h02;
  localparam logic [31:0] STATUS_JOINED = 32'h04;
  localparam logic [31:0] STATUS_TABLE_VALID = 32'h08;
  localparam logic [31:0] STATUS_OUT_PENDING = 32'h10;
  localparam logic [31:0] ALL_BITS = 32'hFFFF_FFFF;

  // STREAM SIZES
  localparam int BEATS_PER_STEP = 3072;
  localparam int TABLE_BEATS = 128;
  localparam int ACCUMULATOR_BEATS = 1024;
  localparam int RESET_STEPS = 630;
  localparam int MOST_STEPS = 10;
  localparam int SLOTS = 2;
  localparam int KEY_SLOT_BEATS = MOST_STEPS * BEATS_PER_STEP;
  localparam int CIPHERTEXT_SLOT_BEATS = ACCUMULATOR_BEATS + (MOST_STEPS + 2) / 3;
  localparam string CASE_FOLDER = "tests/cases/";

  // RESETS AND LIMITS
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int ACCESS_LIMIT = 96;                // register cycles for a whole handshake
  localparam int SLOW_ACCESS_LIMIT = 3000;         // a TABLE_DATA_LO read may wait for one step
  localparam int SERVED_AT_ONCE_CYCLES = 8;        // register cycles to csr_ack for a read that does not wait
  localparam int READY_GRACE_CYCLES = 16;          // for ct_in_ready to rise after the output has left
  localparam int MOST_ERRORS = 20;

  // SOURCE MODES
  localparam int SOURCE_FULL = 0;                  // sends on key_ready seen one cycle late
  localparam int SOURCE_SLACK = 1;                 // also sends in the four cycles after key_ready falls
  localparam int SOURCE_GAPS = 2;                  // full rate with random idle cycles and bursts of them
  localparam int JOB_TABLE = 1;
  localparam int JOB_PASS = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic key_ready;
  logic [127:0] key_data = '0;
  logic ct_in_valid = 1'b0;
  logic ct_in_ready;
  logic [63:0] ct_in_data = '0;
  logic ct_out_valid;
  logic ct_out_ready = 1'b0;
  logic [63:0] ct_out_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  trona_bru dut (
    .clk,
    .rst_n,
    .key_valid,
    .key_ready,
    .key_data,
    .ct_in_valid,
    .ct_in_ready,
    .ct_in_data,
    .ct_out_valid,
    .ct_out_ready,
    .ct_out_data,
    .reg_clk,
    .reg_rst_n,
    .csr_req,
    .csr_write,
    .csr_addr,
    .csr_wdata,
    .csr_ack,
    .csr_rdata,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // RUN SETTINGS
  string test_name = "";
  int unsigned seed = 1;
  real clk_period = 0.938;
  real reg_period = 5.0;
  real reg_stretch = 0.0;                          // added once to the next low phase of reg_clk
  longint watchdog_limit = 200_000;
  string phase = "start";
  int errors = 0;
  bit finished = 0;
  longint cycle = 0;

  // VECTORS
  logic [127:0] table_memory [TABLE_BEATS];
  logic [127:0] key_memory [SLOTS * KEY_SLOT_BEATS];
  logic [63:0] ciphertext_memory [SLOTS * CIPHERTEXT_SLOT_BEATS];
  logic [63:0] result_memory [SLOTS * ACCUMULATOR_BEATS];
  int case_steps [SLOTS];
  string case_name [SLOTS];

  // RANDOM STREAMS
  localparam int RANDOM_KEY = 0;
  localparam int RANDOM_CIPHERTEXT = 1;
  localparam int RANDOM_OUTPUT = 2;
  localparam int RANDOM_HOST = 3;
  localparam int RANDOM_SCAN = 4;
  int unsigned random_state [5];

  function automatic int unsigned draw(int stream);
    int unsigned x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic bit chance(int stream, int percent);
    return (draw(stream) % 100) < percent;
  endfunction

  function automatic logic [127:0] random_wide(int stream);
    return {draw(stream), draw(stream), draw(stream), draw(stream)};
  endfunction

  // VERDICT
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && test_name != "") $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d, in %s: %s", $realtime, cycle, phase, message);
    if (errors >= MOST_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void fatal(string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d, in %s: %s", $realtime, cycle, phase, message);
    finish_run();
  endfunction

  function automatic string register_name(logic [15:0] address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CONTROL: return "CONTROL";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_STEP: return "STEP";
      ADDRESS_STEP_CYCLES: return "STEP_CYCLES";
      ADDRESS_DONE_COUNT: return "DONE_COUNT";
      ADDRESS_STEPS: return "STEPS";
      ADDRESS_TABLE_INDEX: return "TABLE_INDEX";
      ADDRESS_TABLE_DATA_LO: return "TABLE_DATA_LO";
      ADDRESS_TABLE_DATA_HI: return "TABLE_DATA_HI";
      default: return $sformatf("address %04h", address);
    endcase
  endfunction

  // CLOCKS
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.938;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock starts at a phase taken from the seed unless +reg_phase_ps gives one.
  // Its period is not a whole multiple of the core period, so the phase also drifts.
  initial begin : register_clock
    int phase_ps;
    int unsigned start_seed;
    if (!$value$plusargs("seed=%d", start_seed)) start_seed = 1;
    if (!$value$plusargs("reg_phase_ps=%d", phase_ps)) phase_ps = int'((start_seed * 32'd2654435761) % 5000);
    #(phase_ps * 1ps);
    forever begin
      #(reg_period / 2.0 + reg_stretch) reg_clk = 1'b1;
      reg_stretch = 0.0;
      #(reg_period / 2.0) reg_clk = 1'b0;
    end
  end

  // CORE MONITOR
  // The reset model is the two-flop synchronizer of the interface. The reset is in effect in a
  // cycle when the second flop is low before the edge that ends it. Checks that want an output
  // high also wait while the pin is low, since the plan asserts the reset asynchronously.
  logic core_sync_first = 1'b1;
  logic core_sync_second = 1'b1;
  logic core_units_out = 1'b1;        // each unit's own copy of the synchronized reset, inverted
  bit core_armed = 0;
  bit core_was_in_reset = 0;
  int core_reset_edges = 0;
  realtime core_reset_end_time = 0;
  bit expect_key_ready_high = 0;
  int key_ready_low_errors = 0;

  int ciphertext_expected_beats = ACCUMULATOR_BEATS + (RESET_STEPS + 2) / 3;
  int ciphertext_taken = 0;
  bit ciphertext_held = 0;
  int ciphertext_release_wait = 0;

  bit result_armed = 0;
  int result_slot = 0;
  int result_count = 0;
  bit result_done = 0;
  int result_mismatches = 0;
  bit result_stalled = 0;
  logic [63:0] result_last_data = '0;

  // The synchronized reset takes effect at the ports; the units' copies hold it one cycle longer.
  function automatic bit core_in_reset();
    return !core_sync_second || !core_units_out;
  endfunction

  always @(posedge clk) begin : core_monitor
    bit in_reset;
    bit quiet;
    bit taken;
    in_reset = core_in_reset();
    quiet = in_reset || !rst_n;
    core_sync_first <= rst_n;
    core_sync_second <= core_sync_first;
    core_units_out <= core_sync_second;
    cycle <= cycle + 1;
    if (cycle >= watchdog_limit) fatal($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_limit));

    if (in_reset) begin
      core_armed <= 1;
      core_reset_edges <= core_reset_edges + 1;
    end
    core_was_in_reset <= in_reset;

    if (core_armed || in_reset) begin
      if ($isunknown({key_ready, ct_in_ready, ct_out_valid})) fail("key_ready, ct_in_ready or ct_out_valid is unknown");

      // outputs while the reset is in effect
      if (in_reset && (key_ready !== 1'b0 || ct_in_ready !== 1'b0 || ct_out_valid !== 1'b0))
        fail($sformatf("in core reset, key_ready %b ct_in_ready %b ct_out_valid %b are not all 0", key_ready, ct_in_ready, ct_out_valid));

      // first cycle after the reset ends
      if (!in_reset && core_was_in_reset) begin
        core_reset_end_time <= $realtime;
        core_reset_edges <= 0;
        if (core_reset_edges >= CORE_RESET_CYCLES && (key_ready !== 1'b1 || ct_in_ready !== 1'b1))
          fail($sformatf("first cycle after the core reset: key_ready %b ct_in_ready %b, both must be 1", key_ready, ct_in_ready));
      end

      if (expect_key_ready_high && !quiet && key_ready !== 1'b1) begin
        key_ready_low_errors <= key_ready_low_errors + 1;
        if (key_ready_low_errors < 3) fail("key_ready fell while the unit should drop the pass");
      end

      // ciphertext in
      if (in_reset) begin
        ciphertext_taken <= 0;
        ciphertext_held <= 0;
        ciphertext_release_wait <= 0;
      end else begin
        if (ciphertext_held && ct_in_ready === 1'b1) fail("ct_in_ready is high while a loaded ciphertext has not left");
        if (!ciphertext_held && !quiet && ct_in_ready !== 1'b1) begin
          if (ciphertext_release_wait == 0 || ciphertext_release_wait > READY_GRACE_CYCLES)
            fail("ct_in_ready is low while no ciphertext is held");
        end
        if (ciphertext_release_wait > 0 && ct_in_ready === 1'b1) ciphertext_release_wait <= 0;
        else if (ciphertext_release_wait > 0) ciphertext_release_wait <= ciphertext_release_wait + 1;
        if (ct_in_valid && ct_in_ready === 1'b1) begin
          ciphertext_taken <= ciphertext_taken + 1;
          if (ciphertext_taken + 1 == ciphertext_expected_beats) begin
            ciphertext_held <= 1;
            ciphertext_taken <= 0;
          end
        end
      end

      // ciphertext out
      if (in_reset) begin
        result_stalled <= 0;
      end else begin
        if (result_stalled && !quiet && (ct_out_valid !== 1'b1 || ct_out_data !== result_last_data))
          fail("a ct_out beat changed or was withdrawn before it was taken");
        if (ct_out_valid === 1'b1) begin
          if ($isunknown(ct_out_data)) fail("ct_out_data is unknown while ct_out_valid is high");
          if (!result_armed) fail("ct_out_valid is high with no output due");
        end
        taken = ct_out_valid === 1'b1 && ct_out_ready && result_armed;
        if (taken) begin
          if (ct_out_data !== result_memory[result_slot * ACCUMULATOR_BEATS + result_count]) begin
            result_mismatches <= result_mismatches + 1;
            if (result_mismatches < 4)
              fail($sformatf("%s: ct_out beat %0d is %016h, the model gives %016h", case_name[result_slot], result_count, ct_out_data,
                             result_memory[result_slot * ACCUMULATOR_BEATS + result_count]));
          end
          result_count <= result_count + 1;
          if (result_count + 1 == ACCUMULATOR_BEATS) begin
            result_armed <= 0;
            result_done <= 1;
            ciphertext_held <= 0;
            ciphertext_release_wait <= 1;
          end
        end
        result_stalled <= ct_out_valid === 1'b1 && !ct_out_ready;
        result_last_data <= ct_out_data;
      end
    end
  end

  // KEY SOURCE
  // The source acts on key_ready one cycle late, as the shared source of 32 units does. It
  // leaves out the ready of a unit whose reset pin is low or whose reset is still in effect.
  int key_mode = SOURCE_FULL;
  int key_gap_percent = 0;
  bit key_garbage = 0;
  int key_job_kind = 0;
  int key_job_slot = 0;
  int key_job_beats = 0;
  int key_job_next = 0;
  bit key_job_busy = 0;
  int key_presented_index = 0;
  int key_gap_left = 0;
  logic [3:0] ready_history = '0;
  longint step_start_cycle [MOST_STEPS + 1];
  realtime step_start_time [MOST_STEPS + 1];
  int slack_beats = 0;
  int slack_run = 0;
  int longest_slack_run = 0;
  bit scramble = 0;
  logic [127:0] table_change = '0;                 // flipped in every beat of a table load

  always @(posedge clk) begin : key_source
    bit seen_ready;
    bit send;
    if (key_valid && key_job_kind == JOB_PASS && !core_in_reset() && key_presented_index % BEATS_PER_STEP == 0) begin
      step_start_cycle[key_presented_index / BEATS_PER_STEP] = cycle;
      step_start_time[key_presented_index / BEATS_PER_STEP] = $realtime;
    end
    if (key_job_busy && key_job_next == key_job_beats) key_job_busy = 0;

    seen_ready = key_ready === 1'b1 || core_in_reset() || !rst_n;
    ready_history = {ready_history[2:0], seen_ready};
    send = 0;
    if (key_job_busy && key_job_next < key_job_beats) begin
      case (key_mode)
        SOURCE_SLACK: send = |ready_history;
        SOURCE_GAPS: begin
          if (key_gap_left > 0) key_gap_left--;
          else if (chance(RANDOM_KEY, 2)) key_gap_left = 1 + draw(RANDOM_KEY) % 48;
          else send = seen_ready && !chance(RANDOM_KEY, key_gap_percent);
        end
        default: send = seen_ready;
      endcase
    end

    if (send) begin
      if (!seen_ready) begin
        slack_beats++;
        slack_run++;
        if (slack_run > longest_slack_run) longest_slack_run = slack_run;
      end else begin
        slack_run = 0;
      end
      key_valid <= 1'b1;
      key_data <= key_job_kind == JOB_TABLE ? table_memory[key_job_next] ^ table_change : key_memory[key_job_slot * KEY_SLOT_BEATS + key_job_next];
      key_presented_index = key_job_next;
      key_job_next++;
    end else begin
      slack_run = 0;
      key_valid <= scramble ? draw(RANDOM_KEY) % 2 == 1 : 1'b0;
      key_data <= key_garbage || scramble ? random_wide(RANDOM_KEY) : '0;
    end
  end

  // CIPHERTEXT SOURCE
  int ciphertext_job_slot = 0;
  int ciphertext_job_beats = 0;
  int ciphertext_job_next = 0;
  bit ciphertext_job_busy = 0;
  int ciphertext_gap_percent = 0;

  always @(posedge clk) begin : ciphertext_source
    if (ct_in_valid && ct_in_ready === 1'b1 && ciphertext_job_busy) ciphertext_job_next++;
    if (ciphertext_job_busy && ciphertext_job_next == ciphertext_job_beats) ciphertext_job_busy = 0;
    if (scramble) begin
      ct_in_valid <= draw(RANDOM_CIPHERTEXT) % 2 == 1;
      ct_in_data <= {draw(RANDOM_CIPHERTEXT), draw(RANDOM_CIPHERTEXT)};
    end else if (!ciphertext_job_busy) begin
      ct_in_valid <= 1'b0;
      ct_in_data <= {draw(RANDOM_CIPHERTEXT), draw(RANDOM_CIPHERTEXT)};
    end else if (ct_in_valid && ct_in_ready !== 1'b1) begin
      // a presented beat stays until it is taken
    end else if (chance(RANDOM_CIPHERTEXT, ciphertext_gap_percent)) begin
      ct_in_valid <= 1'b0;
      ct_in_data <= {draw(RANDOM_CIPHERTEXT), draw(RANDOM_CIPHERTEXT)};
    end else begin
      ct_in_valid <= 1'b1;
      ct_in_data <= ciphertext_memory[ciphertext_job_slot * CIPHERTEXT_SLOT_BEATS + ciphertext_job_next];
    end
  end

  // RESULT SINK
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_hold_at = 0;

  always @(posedge clk) begin : result_sink
    int after;
    after = result_count + ((ct_out_valid === 1'b1 && ct_out_ready && result_armed) ? 1 : 0);
    if (scramble) ct_out_ready <= draw(RANDOM_OUTPUT) % 2 == 1;
    else if (ready_mode == READY_RANDOM) ct_out_ready <= chance(RANDOM_OUTPUT, ready_percent);
    else if (ready_mode == READY_HOLD) ct_out_ready <= after < ready_hold_at;
    else ct_out_ready <= 1'b1;
  end

  always @(posedge clk) begin : scan_inputs
    scan_in <= draw(RANDOM_SCAN) % 256;
  end

  // REGISTER MONITOR
  logic register_sync_first = 1'b1;
  logic register_sync_second = 1'b1;
  bit register_armed = 0;
  logic ack_before = 1'b0;
  logic request_before = 1'b0;
  logic write_before = 1'b0;
  logic [31:0] read_data_before = '0;
  int register_edge = 0;
  int request_edge = 0;                            // first edge that saw the current csr_req

  // Each edge sees csr_ack as the edge before left it, so a rise seen here happened at register_edge - 1.
  always @(posedge reg_clk) begin : register_monitor
    bit in_reset;
    in_reset = !register_sync_second;
    register_sync_first <= reg_rst_n;
    register_sync_second <= register_sync_first;
    register_edge <= register_edge + 1;
    if (csr_req && !request_before) request_edge <= register_edge;
    if (in_reset) register_armed <= 1;
    if (register_armed || in_reset) begin
      if ($isunknown(csr_ack)) fail("csr_ack is unknown");
      if (in_reset && csr_ack !== 1'b0) fail("csr_ack is high while the register port is in reset");
      if (!in_reset) begin
        if (csr_ack === 1'b1 && !ack_before && !request_before) fail("csr_ack rose with no request");
        if (csr_ack === 1'b1 && !ack_before && request_before && register_edge - 1 < request_edge + 3)
          fail($sformatf("csr_ack rose at edge +%0d from the first edge that saw csr_req, +3 at the earliest",
                         register_edge - 1 - request_edge));
        if (csr_ack === 1'b0 && ack_before && request_before && reg_rst_n) fail("csr_ack fell while csr_req was still high");
        if (csr_ack === 1'b1 && !csr_write && $isunknown(csr_rdata)) fail("csr_rdata is unknown while a read is acknowledged");
        if (csr_ack === 1'b1 && ack_before && !write_before && csr_rdata !== read_data_before)
          fail("csr_rdata changed while csr_ack was high");
      end
    end
    ack_before <= csr_ack === 1'b1;
    request_before <= csr_req;
    write_before <= csr_write;
    read_data_before <= csr_rdata;
  end

  // REGISTER HOST
  // The host drives at the falling edge of reg_clk and looks at csr_ack there. It abandons an
  // access, lowering csr_req, once it sees reg_rst_n low.
  bit csr_lock = 0;
  int host_lag_most = 0;
  int last_transfer_cycles = 0;
  realtime last_ack_time = 0;

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] result,
                            output bit acknowledged, input int limit);
    int waited;
    int lag;
    acknowledged = 0;
    result = '0;
    while (csr_lock) @(negedge reg_clk);
    csr_lock = 1;
    @(negedge reg_clk);
    if (!reg_rst_n) begin
      csr_lock = 0;
      return;
    end
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : draw(RANDOM_HOST);
    csr_req = 1'b1;
    waited = 0;
    lag = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        csr_req = 1'b0;
        break;
      end
      if (csr_req && csr_ack === 1'b1) begin
        if (!acknowledged) begin
          acknowledged = 1;
          result = csr_rdata;
          last_ack_time = $realtime;
          lag = host_lag_most > 0 ? draw(RANDOM_HOST) % (host_lag_most + 1) : 0;
        end
        if (lag == 0) csr_req = 1'b0;
        else lag--;
      end else if (!csr_req && csr_ack === 1'b0) begin
        last_transfer_cycles = waited;
        break;
      end
      if (waited > limit) fatal($sformatf("%s %s did not complete within %0d register cycles", write ? "write of" : "read of",
                                         register_name(address), limit));
    end
    csr_write = draw(RANDOM_HOST) % 2 == 1;
    csr_addr = draw(RANDOM_HOST);
    csr_wdata = draw(RANDOM_HOST);
    if (host_lag_most > 0) repeat (draw(RANDOM_HOST) % (host_lag_most + 1)) @(negedge reg_clk);
    csr_lock = 0;
  endtask

  task automatic csr_read_limited(input logic [15:0] address, output logic [31:0] value, input int limit);
    bit acknowledged;
    csr_access(0, address, '0, value, acknowledged, limit);
    if (!acknowledged) fail($sformatf("read of %s was abandoned", register_name(address)));
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] value);
    csr_read_limited(address, value, ACCESS_LIMIT);
  endtask

  task automatic csr_write_register(input logic [15:0] address, input logic [31:0] value);
    bit acknowledged;
    logic [31:0] ignored;
    csr_access(1, address, value, ignored, acknowledged, ACCESS_LIMIT);
    if (!acknowledged) fail($sformatf("write of %s was abandoned", register_name(address)));
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = ALL_BITS);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", register_name(address), value, expected, mask));
  endtask

  // CORE-SIDE TASKS
  int steps_register = RESET_STEPS;
  int step_length [MOST_STEPS];
  longint step_seen_low [MOST_STEPS];              // STEP changed after this cycle
  longint step_seen_high [MOST_STEPS];             // and before this one

  // Returns a cycle after the pin rises, as the units leave reset a cycle after the synchronizer: a
  // beat that the source starts then reaches the port in the last cycle of the units' reset.
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    steps_register = RESET_STEPS;
    @(negedge clk);
  endtask

  task automatic register_reset_pulse(input int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    do @(negedge clk); while (!rst_n || core_in_reset());
  endtask

  task automatic wait_register_out_of_reset();
    do @(negedge reg_clk); while (!reg_rst_n || !register_sync_second);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check_reset_registers();
    csr_expect(ADDRESS_ID, ID_VALUE);
    csr_expect(ADDRESS_CONTROL, 0);
    csr_expect(ADDRESS_STATUS, 0);
    csr_expect(ADDRESS_STEP, 0);
    csr_expect(ADDRESS_STEP_CYCLES, 0);
    csr_expect(ADDRESS_DONE_COUNT, 0);
    csr_expect(ADDRESS_STEPS, RESET_STEPS);
    csr_expect(ADDRESS_TABLE_INDEX, 0);
  endtask

  task automatic power_on();
    phase = "power-on reset";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      core_reset_pulse(CORE_RESET_CYCLES + 4);
      register_reset_pulse(REGISTER_RESET_CYCLES + 2);
    join
    wait_core_out_of_reset();
    wait_register_out_of_reset();
    check_reset_registers();
    csr_expect(ADDRESS_TABLE_DATA_HI, 0);
  endtask

  task automatic set_steps(input int steps);
    csr_write_register(ADDRESS_STEPS, steps);
    steps_register = steps;
    csr_expect(ADDRESS_STEPS, steps);
  endtask

  task automatic load_case(input int slot, input string name, input int steps);
    int key_base = slot * KEY_SLOT_BEATS;
    int key_last = key_base + steps * BEATS_PER_STEP - 1;
    int ciphertext_base = slot * CIPHERTEXT_SLOT_BEATS;
    int ciphertext_last = ciphertext_base + ACCUMULATOR_BEATS + (steps + 2) / 3 - 1;
    int result_base = slot * ACCUMULATOR_BEATS;
    // all ones is no valid last beat of any of the three files
    key_memory[key_last] = '1;
    ciphertext_memory[ciphertext_last] = '1;
    result_memory[result_base + ACCUMULATOR_BEATS - 1] = '1;
    $readmemh({CASE_FOLDER, name, "_key.hex"}, key_memory, key_base, key_last);
    $readmemh({CASE_FOLDER, name, "_ct.hex"}, ciphertext_memory, ciphertext_base, ciphertext_last);
    $readmemh({CASE_FOLDER, name, "_out.hex"}, result_memory, result_base, result_base + ACCUMULATOR_BEATS - 1);
    if (key_memory[key_last] === '1 || ciphertext_memory[ciphertext_last] === '1 ||
        result_memory[result_base + ACCUMULATOR_BEATS - 1] === '1 || key_memory[key_base][63] !== 1'b1)
      fatal($sformatf("the vectors of case %s are missing or shorter than %0d steps", name, steps));
    case_steps[slot] = steps;
    case_name[slot] = name;
  endtask

  function automatic int ciphertext_beats(input int steps);
    return ACCUMULATOR_BEATS + (steps + 2) / 3;
  endfunction

  function automatic logic [63:0] table_word(input int word);
    logic [127:0] beat = table_memory[word / 2];
    logic [63:0] value = word % 2 == 1 ? beat[127:64] : beat[63:0];
    value[63:62] = 2'b00;
    return value;
  endfunction

  task automatic start_key_job(input int kind, input int slot, input int mode);
    key_mode = mode;
    key_job_kind = kind;
    key_job_slot = slot;
    key_job_beats = kind == JOB_TABLE ? TABLE_BEATS : case_steps[slot] * BEATS_PER_STEP;
    key_job_next = 0;
    key_job_busy = 1;
    for (int n = 0; n <= MOST_STEPS; n++) begin
      step_start_cycle[n] = 0;
      step_start_time[n] = 0;
    end
  endtask

  task automatic wait_key_job(input int limit);
    int waited = 0;
    while (key_job_busy) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fatal($sformatf("the key source is still stalled at beat %0d of %0d", key_job_next, key_job_beats));
    end
  endtask

  task automatic wait_key_beat(input int beat, input int limit);
    int waited = 0;
    while (key_job_busy && key_job_next < beat) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fatal($sformatf("the key source is still stalled at beat %0d, waiting for %0d", key_job_next, beat));
    end
  endtask

  task automatic start_ciphertext(input int slot, input int gap_percent);
    ciphertext_expected_beats = ciphertext_beats(steps_register);
    ciphertext_gap_percent = gap_percent;
    ciphertext_job_slot = slot;
    ciphertext_job_beats = ciphertext_beats(case_steps[slot]);
    ciphertext_job_next = 0;
    ciphertext_job_busy = 1;
  endtask

  task automatic wait_ciphertext(input int limit);
    int waited = 0;
    while (ciphertext_job_busy) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("the ciphertext load is stuck at beat %0d of %0d", ciphertext_job_next, ciphertext_job_beats));
    end
  endtask

  task automatic wait_table_valid();
    logic [31:0] status;
    int polls = 0;
    do begin
      csr_read(ADDRESS_STATUS, status);
      polls++;
      if (polls > 20) fatal("STATUS.TABLE_VALID did not rise after a table load");
    end while (!(status & STATUS_TABLE_VALID));
  endtask

  task automatic load_table();
    start_key_job(JOB_TABLE, 0, SOURCE_FULL);
    wait_key_job(2000);
    wait_table_valid();
  endtask

  task automatic expect_table_word(input int word);
    logic [63:0] expected = table_word(word);
    csr_expect(ADDRESS_TABLE_DATA_LO, expected[31:0]);
    csr_expect(ADDRESS_TABLE_DATA_HI, expected[63:32]);
  endtask

  task automatic load_ciphertext(input int slot, input int gap_percent);
    start_ciphertext(slot, gap_percent);
    wait_ciphertext(20_000);
  endtask

  task automatic expect_result(input int slot);
    result_slot = slot;
    result_count = 0;
    result_mismatches = 0;
    result_done = 0;
    result_armed = 1;
  endtask

  task automatic wait_result(input int limit);
    int waited = 0;
    while (!result_done) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fatal($sformatf("%s: %0d of %0d ciphertext-out beats after %0d cycles", case_name[result_slot], result_count,
                                         ACCUMULATOR_BEATS, limit));
    end
    if (result_mismatches > 0) fail($sformatf("%s: %0d of %0d ciphertext-out beats differ from the model", case_name[result_slot],
                                              result_mismatches, ACCUMULATOR_BEATS));
    else $display("%s: all %0d ciphertext-out beats match the model", case_name[result_slot], ACCUMULATOR_BEATS);
  endtask

  // Polls STEP while a pass streams and reads STEP_CYCLES each time STEP moves on, so that
  // step_length[n] holds the length of step n as the unit counts it. Each change of STEP is
  // placed between the start of the read before it and the end of the read that saw it.
  task automatic watch_steps(input int steps);
    logic [31:0] value;
    logic [31:0] length;
    longint poll_start;
    longint previous_start;
    int last = 0;
    for (int n = 0; n < MOST_STEPS; n++) begin
      step_length[n] = 0;
      step_seen_low[n] = 0;
      step_seen_high[n] = 0;
    end
    previous_start = cycle;
    while (key_job_busy) begin
      poll_start = cycle;
      csr_read(ADDRESS_STEP, value);
      if (value >= steps) fail($sformatf("STEP reads %0d during a pass of %0d steps", value, steps));
      else if (value < last) fail($sformatf("STEP went back from %0d to %0d", last, value));
      else if (value > last) begin
        step_seen_low[value] = previous_start;
        step_seen_high[value] = cycle;
        if (value == last + 1) begin
          csr_read(ADDRESS_STEP_CYCLES, length);
          step_length[last] = length;
          if (length == 0 || length > 16'hFFFF) fail($sformatf("STEP_CYCLES reads %0d after step %0d", length, last));
        end
        last = value;
      end
      previous_start = poll_start;
    end
  endtask

  task automatic read_table_words(input int count, input int limit);
    logic [31:0] low;
    logic [31:0] high;
    int table_number;
    int word;
    for (int i = 0; i < count; i++) begin
      table_number = draw(RANDOM_HOST) % 8;
      word = i == 0 ? 0 : i == 1 ? 255 : draw(RANDOM_HOST) % 256;
      csr_write_register(ADDRESS_TABLE_INDEX, {table_number[2:0], word[7:0]});
      csr_read_limited(ADDRESS_TABLE_DATA_LO, low, limit);
      csr_read(ADDRESS_TABLE_DATA_HI, high);
      if ({high, low} !== table_word(word))
        fail($sformatf("table %0d word %0d reads %08h_%08h, the load wrote %016h", table_number, word, high, low, table_word(word)));
    end
  endtask

  task automatic check_result_registers(input int done_count);
    csr_expect(ADDRESS_DONE_COUNT, done_count);
    csr_expect(ADDRESS_STATUS, STATUS_TABLE_VALID);
  endtask

  // One bootstrapping from a loaded table: ciphertext, JOIN, the pass, and its result.
  task automatic bootstrap(input int slot, input int source_mode, input int gap_percent, input bit watch);
    set_steps(case_steps[slot]);
    load_ciphertext(slot, gap_percent);
    csr_expect(ADDRESS_STATUS, STATUS_TABLE_VALID | STATUS_LOADED);
    csr_write_register(ADDRESS_CONTROL, 1);
    expect_result(slot);
    start_key_job(JOB_PASS, slot, source_mode);
    if (watch) watch_steps(case_steps[slot]);
    wait_key_job(case_steps[slot] * 12_000);
    wait_result(40_000);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int shortest;
    int longest;
    watchdog_limit = 150_000;
    load_case(0, "workload", 6);
    power_on();
    phase = "table load";
    load_table();
    phase = "workload";
    bootstrap(0, SOURCE_FULL, 0, 1);
    check_result_registers(1);

    // STEP_CYCLES against the bench's own count between the changes of STEP
    for (int n = 1; n < 5; n++) begin
      shortest = int'(step_seen_low[n + 1] - step_seen_high[n]);
      longest = int'(step_seen_high[n + 1] - step_seen_low[n]);
      $display("step %0d: STEP_CYCLES %0d, STEP changes %0d to %0d cycles apart, first key beats %0d cycles apart", n,
               step_length[n], shortest, longest, step_start_cycle[n + 1] - step_start_cycle[n]);
      if (step_length[n] == 0 || step_length[n] < shortest || step_length[n] > longest)
        fail($sformatf("step %0d: STEP_CYCLES %0d lies outside the %0d to %0d cycles seen between changes of STEP", n, step_length[n],
                       shortest, longest));
    end
    $display("FIGURE step_cycles %0d", step_length[4]);
    $display("FIGURE steady_start_ns %0.1f", step_start_time[1]);
    $display("FIGURE steady_end_ns %0.1f", step_start_time[5]);
    csr_write_register(ADDRESS_CONTROL, 0);
  endtask

  // MASKS
  task automatic run_masks();
    watchdog_limit = 200_000;
    load_case(0, "masks", 10);
    power_on();
    load_table();
    phase = "masks 0, 1, 255, 256, 300, 1024 and 2047";
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    bootstrap(0, SOURCE_FULL, 10, 1);
    check_result_registers(1);
    for (int n = 0; n < 8; n++) $display("step %0d: STEP_CYCLES %0d", n, step_length[n]);
    for (int n = 1; n < 8; n++)
      if (step_length[n] != step_length[1] || step_length[n] == 0)
        fail($sformatf("step %0d took %0d cycles, step 1 took %0d", n, step_length[n], step_length[1]));
    if (step_length[0] != step_length[1]) $display("note: step 0 took %0d cycles, the later steps %0d", step_length[0], step_length[1]);
  endtask

  // KEY STALLS
  task automatic run_key_stalls();
    int stalled_at;
    watchdog_limit = 150_000;
    load_case(0, "key_stalls", 3);
    power_on();
    load_table();
    set_steps(3);

    phase = "joined pass before the ciphertext";
    csr_write_register(ADDRESS_CONTROL, 1);
    expect_result(0);
    start_key_job(JOB_PASS, 0, SOURCE_SLACK);
    stalled_at = -1;
    for (int waited = 0; waited < 8000 && key_job_next != stalled_at; waited += 400) begin
      stalled_at = key_job_next;
      wait_cycles(400);
    end
    if (key_job_next != stalled_at) fail($sformatf("with no ciphertext the unit kept taking key beats, %0d so far", key_job_next));
    csr_expect(ADDRESS_STATUS, STATUS_JOINED | STATUS_TABLE_VALID, STATUS_LOADED | STATUS_JOINED | STATUS_TABLE_VALID | STATUS_OUT_PENDING);
    $display("stalled at key beat %0d with no ciphertext, %0d slack beats so far", stalled_at, slack_beats);
    load_ciphertext(0, 20);

    phase = "random key gaps";
    wait_key_beat(BEATS_PER_STEP, 20_000);
    key_garbage = 1;
    key_gap_percent = 30;
    key_mode = SOURCE_GAPS;
    wait_key_beat(2 * BEATS_PER_STEP, 40_000);

    phase = "every cycle of the slack";
    key_mode = SOURCE_SLACK;
    wait_key_job(20_000);
    wait_result(40_000);
    check_result_registers(1);
    $display("slack beats %0d, longest run after key_ready fell %0d", slack_beats, longest_slack_run);
    if (longest_slack_run < 3) fail("the source never sent on every cycle after key_ready fell");
  endtask

  // CORE RESET AND REJOIN
  task automatic run_core_reset_rejoin();
    watchdog_limit = 150_000;
    load_case(0, "rejoin_abort", 2);
    load_case(1, "rejoin", 2);
    power_on();
    load_table();
    set_steps(2);
    load_ciphertext(0, 0);
    csr_write_register(ADDRESS_CONTROL, 1);

    phase = "core reset in a key pass";
    start_key_job(JOB_PASS, 0, SOURCE_FULL);
    wait_key_beat(3000, 20_000);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_out_of_reset();
    expect_key_ready_high = 1;
    csr_expect(ADDRESS_CONTROL, 0);
    csr_expect(ADDRESS_STATUS, 0);
    csr_expect(ADDRESS_STEPS, RESET_STEPS);
    csr_expect(ADDRESS_DONE_COUNT, 0);
    csr_expect(ADDRESS_STEP, 0);

    // JOIN is set again while the rest of the old pass streams, which the unit must still drop
    phase = "rest of the interrupted pass";
    set_steps(2);
    load_ciphertext(1, 0);
    csr_write_register(ADDRESS_CONTROL, 1);
    csr_expect(ADDRESS_STATUS, STATUS_LOADED);
    if (!key_job_busy) fail("the rest of the pass ended before JOIN was set again");
    wait_key_job(10_000);
    expect_key_ready_high = 0;

    phase = "rejoin at the next pass";
    load_table();
    csr_expect(ADDRESS_STATUS, STATUS_LOADED | STATUS_TABLE_VALID);
    expect_result(1);
    start_key_job(JOB_PASS, 1, SOURCE_FULL);
    wait_key_job(30_000);
    wait_result(40_000);
    check_result_registers(1);
  endtask

  // LAST MASK ONLY
  task automatic run_last_mask_only();
    watchdog_limit = 120_000;
    load_case(0, "last_mask_only", 4);
    power_on();
    load_table();
    phase = "only the last mask nonzero";
    bootstrap(0, SOURCE_FULL, 30, 0);
    check_result_registers(1);
  endtask

  // RESETS
  task automatic sweep_core_reset_over_transfer();
    logic [31:0] value;
    bit acknowledged;
    int span;
    int ones;
    int cleared;
    realtime reset_time;
    realtime write_ack_time;
    longint start;

    // length of a whole transfer in core cycles
    fork
      csr_write_register(ADDRESS_TABLE_INDEX, 11'h0AA);
      begin
        wait (csr_req);
        start = cycle;
        wait (!csr_req);
        wait (csr_ack === 1'b0);
        span = int'(cycle - start);
      end
    join
    $display("a register transfer spans %0d core cycles", span);

    ones = 0;
    cleared = 0;
    for (int offset = 0; offset <= span + 8; offset += 3) begin
      fork
        csr_access(1, ADDRESS_TABLE_INDEX, 32'h100 + offset, value, acknowledged, ACCESS_LIMIT + 40);
        begin
          @(posedge csr_req);
          repeat (offset) @(negedge clk);
          reset_time = $realtime;
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      write_ack_time = last_ack_time;
      wait_core_out_of_reset();
      if (!acknowledged) fail($sformatf("offset %0d: the write was never acknowledged", offset));
      csr_read(ADDRESS_TABLE_INDEX, value);
      if (value == 32'h100 + offset) ones++;
      else if (value == 0) cleared++;
      else fail($sformatf("offset %0d: TABLE_INDEX reads %08h, neither 0 nor the written value", offset, value));
      if (write_ack_time < reset_time && value != 0) fail($sformatf("offset %0d: a write acknowledged before the reset survived it", offset));
      csr_expect(ADDRESS_ID, ID_VALUE);
    end
    $display("core reset over a write: %0d writes served after the reset, %0d cleared by it", ones, cleared);
  endtask

  task automatic sweep_register_reset_over_transfer();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] wanted;
    bit acknowledged;
    int span;
    string outcomes;

    csr_read(ADDRESS_ID, value);
    span = last_transfer_cycles + 1;
    outcomes = "";
    for (int position = 1; position <= span; position++) begin
      for (int write = 1; write >= 0; write--) begin
        csr_read(ADDRESS_TABLE_INDEX, previous);
        wanted = {21'b0, 11'(32'h200 + position * 8 + write)};
        fork
          csr_access(write[0], ADDRESS_TABLE_INDEX, wanted, value, acknowledged, ACCESS_LIMIT);
          begin
            repeat (position) @(negedge reg_clk);
            register_reset_pulse(REGISTER_RESET_CYCLES);
          end
        join

        // first cycle after the reset ends
        repeat (2) @(posedge reg_clk);
        csr_expect(ADDRESS_ID, ID_VALUE);
        csr_read(ADDRESS_TABLE_INDEX, value);
        if (write && value !== previous && value !== wanted)
          fail($sformatf("reset at cycle %0d of a write: TABLE_INDEX reads %08h, neither %08h nor %08h", position, value, previous, wanted));
        if (write && acknowledged && value !== wanted)
          fail($sformatf("reset at cycle %0d: an acknowledged write was lost", position));
        if (!write && value !== previous) fail($sformatf("reset at cycle %0d of a read changed TABLE_INDEX", position));
        if (write) outcomes = {outcomes, value === wanted ? "W" : "-"};
      end
    end
    $display("register reset over a write, by cycle: %s (W performed, - dropped)", outcomes);
  endtask

  // The host withdraws a write of TABLE_INDEX while the core is in reset and moves the address to
  // STEPS at once, which is legal once csr_req is low. The core may still serve the write as its
  // reset ends, but only at the address of the request. Each written value is also a legal STEPS
  // value, so a write that lands on the new address shows there.
  task automatic sweep_withdrawn_write_over_core_reset_end();
    logic [31:0] value;
    logic [31:0] wanted;
    string outcomes;

    outcomes = "";
    for (int release_cycle = 12; release_cycle <= 21; release_cycle++) begin
      wanted = 32'h0A0 + release_cycle;
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(CORE_RESET_CYCLES);
      fork
        begin
          while (csr_lock) @(negedge reg_clk);
          csr_lock = 1;
          @(negedge reg_clk);
          csr_write = 1'b1;
          csr_addr = ADDRESS_TABLE_INDEX;
          csr_wdata = wanted;
          csr_req = 1'b1;
          repeat (3) @(negedge reg_clk);
          csr_req = 1'b0;
          csr_addr = ADDRESS_STEPS;
          csr_wdata = draw(RANDOM_HOST);
          repeat (2) @(negedge reg_clk);
          csr_lock = 0;
        end
        begin
          @(posedge csr_req);
          repeat (release_cycle) @(negedge clk);
          rst_n = 1'b1;
          steps_register = RESET_STEPS;
        end
      join
      wait_core_out_of_reset();

      // outcome
      csr_read(ADDRESS_TABLE_INDEX, value);
      if (value !== 0 && value !== wanted)
        fail($sformatf("pin release %0d cycles after csr_req: TABLE_INDEX reads %08h, neither 0 nor %08h", release_cycle, value, wanted));
      outcomes = {outcomes, value === wanted ? "W" : "-"};
      csr_read(ADDRESS_STEPS, value);
      if (value !== RESET_STEPS)
        fail($sformatf("pin release %0d cycles after csr_req: STEPS reads %0d, the withdrawn write went to the next address", release_cycle,
                       value));
      csr_expect(ADDRESS_CONTROL, 0);
    end
    $display("write withdrawn as the core reset ends, by pin release: %s (W performed, - dropped)", outcomes);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    bit acknowledged;
    watchdog_limit = 200_000;
    load_case(0, "resets_first", 2);
    load_case(1, "resets_second", 2);

    // random start, then both resets together
    phase = "random start";
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scramble = 1;
    fork
      wait_cycles(150);
      repeat (25) begin
        @(negedge reg_clk);
        csr_req = draw(RANDOM_HOST) % 2 == 1;
        csr_write = draw(RANDOM_HOST) % 2 == 1;
        csr_addr = draw(RANDOM_HOST) % 64;
        csr_wdata = draw(RANDOM_HOST);
      end
    join
    phase = "both resets from a random state";
    @(negedge clk);
    scramble = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        steps_register = RESET_STEPS;
        // The source acts a cycle late, so the table load's marker reaches the port in the first
        // cycle after the units leave reset, three cycles after the pin rises.
        @(negedge clk);
        @(negedge clk);
        start_key_job(JOB_TABLE, 0, SOURCE_FULL);
        start_ciphertext(0, 0);
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        csr_expect(ADDRESS_ID, ID_VALUE);
      end
    join
    wait_key_job(1000);
    wait_table_valid();
    csr_expect(ADDRESS_STATUS, STATUS_TABLE_VALID);
    csr_expect(ADDRESS_CONTROL, 0);
    csr_expect(ADDRESS_STEPS, RESET_STEPS);
    csr_write_register(ADDRESS_TABLE_INDEX, 11'h305);
    csr_expect(ADDRESS_TABLE_INDEX, 11'h305);

    // core reset alone in a table load and a ciphertext load, with a read waiting on it
    phase = "core reset in stream traffic";
    while (ciphertext_job_next < 600) @(negedge clk);
    start_key_job(JOB_TABLE, 0, SOURCE_FULL);
    wait_key_beat(50, 200);
    fork
      begin
        core_reset_pulse(CORE_RESET_CYCLES);
        @(negedge clk);
        start_ciphertext(0, 0);
      end
      begin
        while (!core_in_reset()) @(negedge clk);
        ciphertext_job_busy = 0;
      end
      begin
        while (!core_in_reset()) @(negedge reg_clk);
        csr_read_limited(ADDRESS_TABLE_INDEX, value, ACCESS_LIMIT + 20);
        if (last_ack_time < core_reset_end_time || core_in_reset()) fail("a register read was served during the core reset");
        if (value !== 0) fail($sformatf("TABLE_INDEX read across the core reset gives %08h, expected 0", value));
      end
    join
    wait_key_job(1000);
    wait_cycles(20);
    csr_expect(ADDRESS_STATUS, 0);
    csr_expect(ADDRESS_TABLE_INDEX, 0);
    csr_expect(ADDRESS_CONTROL, 0);
    csr_expect(ADDRESS_STEPS, RESET_STEPS);
    csr_write_register(ADDRESS_TABLE_INDEX, {3'd3, 8'd5});
    expect_table_word(5);

    // core reset at each offset of a register transfer
    phase = "core reset over a register transfer";
    ciphertext_job_busy = 0;
    sweep_core_reset_over_transfer();

    // a write withdrawn while the core is in reset
    phase = "write withdrawn as a core reset ends";
    sweep_withdrawn_write_over_core_reset_end();

    // a marker in the last cycle of the reset is not taken, one in the cycle after is
    phase = "marker in the last cycle of a core reset";
    core_reset_pulse(CORE_RESET_CYCLES);
    start_key_job(JOB_TABLE, 0, SOURCE_FULL);
    wait_key_job(1000);
    wait_cycles(20);
    csr_expect(ADDRESS_STATUS, 0);
    phase = "table load after the reset";
    load_table();

    // register reset alone while a bootstrapping runs
    phase = "register resets in a bootstrapping";
    set_steps(2);
    load_ciphertext(0, 0);
    csr_write_register(ADDRESS_CONTROL, 1);
    ready_mode = READY_HOLD;
    ready_hold_at = 1000;
    expect_result(0);
    start_key_job(JOB_PASS, 0, SOURCE_FULL);
    wait_key_beat(1000, 5000);
    fork
      csr_access(0, ADDRESS_STEP, '0, value, acknowledged, ACCESS_LIMIT);
      begin
        repeat (3) @(negedge reg_clk);
        register_reset_pulse(REGISTER_RESET_CYCLES);
      end
    join
    repeat (2) @(posedge reg_clk);
    csr_expect(ADDRESS_ID, ID_VALUE);
    csr_expect(ADDRESS_CONTROL, 1);
    csr_expect(ADDRESS_STEPS, 2);
    csr_expect(ADDRESS_STATUS, STATUS_JOINED | STATUS_TABLE_VALID, STATUS_LOADED | STATUS_JOINED | STATUS_TABLE_VALID | STATUS_OUT_PENDING);
    sweep_register_reset_over_transfer();
    wait_key_job(30_000);
    while (result_count < 1000) begin
      @(negedge clk);
      if (cycle > watchdog_limit - 10) fatal("the held output never reached beat 1000");
    end
    wait_cycles(10);

    // core reset alone while ct_out holds a beat, then accesses in the first cycle after
    phase = "core reset in ciphertext output";
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        while (!core_in_reset()) @(negedge clk);
        result_armed = 0;
      end
    join
    @(negedge clk);
    start_key_job(JOB_TABLE, 0, SOURCE_FULL);
    start_ciphertext(1, 0);
    ready_mode = READY_ALWAYS;
    wait_key_job(1000);
    wait_table_valid();
    csr_expect(ADDRESS_STATUS, STATUS_TABLE_VALID);
    csr_expect(ADDRESS_DONE_COUNT, 0);

    // both resets together in traffic, with a read in flight
    phase = "both resets together in traffic";
    while (ciphertext_job_next < 400) @(negedge clk);
    start_key_job(JOB_TABLE, 0, SOURCE_FULL);
    fork
      csr_access(0, ADDRESS_STATUS, '0, value, acknowledged, ACCESS_LIMIT);
      begin
        @(posedge csr_req);
        @(negedge clk);
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        fork
          begin
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            steps_register = RESET_STEPS;
          end
          begin
            repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
            @(negedge reg_clk);
            reg_rst_n = 1'b1;
          end
        join
      end
      begin
        while (!core_in_reset()) @(negedge clk);
        ciphertext_job_busy = 0;
      end
    join
    wait_core_out_of_reset();
    wait_register_out_of_reset();
    wait_key_job(1000);
    check_reset_registers();

    phase = "bootstrapping after the resets";
    load_table();
    bootstrap(1, SOURCE_FULL, 0, 0);
    check_result_registers(1);
  endtask

  // REGISTER PORT
  task automatic run_register_port();
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] word;
    logic [15:0] unmapped [7] = '{16'h001C, 16'h002C, 16'h0030, 16'h0040, 16'h0100, 16'h8000, 16'hFFFC};
    watchdog_limit = 150_000;
    load_case(0, "register_port", 3);
    power_on();

    phase = "register fields at rest";
    csr_write_register(ADDRESS_STEPS, 0);
    csr_expect(ADDRESS_STEPS, RESET_STEPS);
    csr_write_register(ADDRESS_STEPS, 631);
    csr_expect(ADDRESS_STEPS, RESET_STEPS);
    csr_write_register(ADDRESS_STEPS, 1023);
    csr_expect(ADDRESS_STEPS, RESET_STEPS);
    csr_write_register(ADDRESS_STEPS, 1);
    csr_expect(ADDRESS_STEPS, 1);
    csr_write_register(ADDRESS_STEPS, 630);
    csr_expect(ADDRESS_STEPS, 630);
    csr_write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    csr_expect(ADDRESS_CONTROL, 0);
    csr_write_register(ADDRESS_TABLE_INDEX, 32'hFFFF_FFFF);
    csr_expect(ADDRESS_TABLE_INDEX, 32'h7FF);
    csr_write_register(ADDRESS_ID, 0);
    csr_expect(ADDRESS_ID, ID_VALUE);
    foreach (unmapped[i]) begin
      csr_write_register(unmapped[i], 32'hFFFF_FFFF);
      csr_expect(unmapped[i], 0);
    end
    csr_expect(ADDRESS_CONTROL, 0);
    csr_expect(ADDRESS_STEPS, 630);
    csr_expect(ADDRESS_TABLE_INDEX, 32'h7FF);
    csr_expect(ADDRESS_STATUS, 0);

    phase = "table reads at rest";
    load_table();
    csr_expect(ADDRESS_STATUS, STATUS_TABLE_VALID);
    read_table_words(10, ACCESS_LIMIT);
    csr_write_register(ADDRESS_TABLE_INDEX, {3'd6, 8'd17});
    expect_table_word(17);
    word = table_word(17);
    csr_expect(ADDRESS_TABLE_DATA_HI, word[63:32]);
    csr_write_register(ADDRESS_TABLE_INDEX, {3'd1, 8'd200});
    csr_expect(ADDRESS_TABLE_DATA_HI, word[63:32]);

    phase = "registers during a bootstrapping";
    set_steps(3);
    load_ciphertext(0, 0);
    csr_expect(ADDRESS_STATUS, STATUS_TABLE_VALID | STATUS_LOADED);
    csr_write_register(ADDRESS_CONTROL, 1);
    csr_expect(ADDRESS_CONTROL, 1);
    ready_mode = READY_HOLD;
    ready_hold_at = 0;
    expect_result(0);
    start_key_job(JOB_PASS, 0, SOURCE_FULL);
    do csr_read(ADDRESS_STEP, value); while (value == 0 && key_job_busy);
    if (value != 1) fail($sformatf("STEP reads %0d after step 0", value));
    csr_expect(ADDRESS_STATUS, STATUS_BUSY | STATUS_JOINED | STATUS_TABLE_VALID);
    csr_expect(ADDRESS_DONE_COUNT, 0);
    csr_expect(ADDRESS_ID, ID_VALUE);
    csr_expect(ADDRESS_STEP_CYCLES, 0, 32'hFFFF_0000);
    csr_expect(16'h001C, 0);
    read_table_words(3, SLOW_ACCESS_LIMIT);
    csr_write_register(ADDRESS_STEPS, 5);
    csr_expect(ADDRESS_STEPS, 5);
    watch_steps(3);
    wait_key_job(40_000);

    phase = "output held back";
    while (ct_out_valid !== 1'b1) begin
      @(negedge clk);
      if (cycle > watchdog_limit - 10) fatal("ct_out_valid never rose");
    end
    csr_read(ADDRESS_STATUS, status);
    if ((status & ~STATUS_JOINED) !== (STATUS_BUSY | STATUS_TABLE_VALID | STATUS_OUT_PENDING))
      fail($sformatf("STATUS reads %08h while the output is held back", status));
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_result(40_000);
    check_result_registers(1);
    csr_expect(ADDRESS_STEPS, 5);
    csr_expect(ADDRESS_CONTROL, 1);
    csr_write_register(ADDRESS_CONTROL, 0);
  endtask

  // JOIN AND DROP
  task automatic run_join_drop();
    watchdog_limit = 120_000;
    load_case(0, "rejoin_abort", 2);
    load_case(1, "join_drop", 2);
    power_on();
    load_table();
    set_steps(2);
    load_ciphertext(1, 0);

    phase = "pass with JOIN 0";
    expect_key_ready_high = 1;
    start_key_job(JOB_PASS, 0, SOURCE_FULL);
    wait_key_beat(3000, 5000);
    csr_expect(ADDRESS_STATUS, STATUS_LOADED | STATUS_TABLE_VALID);
    csr_expect(ADDRESS_STEP, 0);
    wait_key_job(10_000);
    expect_key_ready_high = 0;
    wait_cycles(100);
    csr_expect(ADDRESS_STATUS, STATUS_LOADED | STATUS_TABLE_VALID);

    phase = "pass with JOIN 1";
    csr_write_register(ADDRESS_CONTROL, 1);
    expect_result(1);
    start_key_job(JOB_PASS, 1, SOURCE_FULL);
    wait_key_job(30_000);
    wait_result(40_000);
    check_result_registers(1);
    csr_write_register(ADDRESS_CONTROL, 0);
  endtask

  // BACK TO BACK
  task automatic run_back_to_back();
    logic [31:0] value;
    watchdog_limit = 200_000;
    load_case(0, "back_to_back_first", 2);
    load_case(1, "back_to_back_second", 3);
    power_on();
    load_table();

    phase = "first ciphertext";
    set_steps(2);
    load_ciphertext(0, 0);
    csr_write_register(ADDRESS_CONTROL, 1);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    expect_result(0);
    start_key_job(JOB_PASS, 0, SOURCE_FULL);
    do csr_read(ADDRESS_STEP, value); while (value == 0 && key_job_busy);
    set_steps(3);
    wait_key_job(30_000);

    // the next pass follows at once, before its ciphertext can be loaded
    phase = "second pass follows at once";
    start_key_job(JOB_PASS, 1, SOURCE_FULL);
    wait_result(40_000);
    expect_result(1);
    start_ciphertext(1, 0);
    wait_ciphertext(20_000);
    wait_key_job(40_000);
    wait_result(40_000);
    check_result_registers(2);
    csr_write_register(ADDRESS_CONTROL, 0);
  endtask

  // REGISTER PHASE
  task automatic run_register_phase();
    logic [31:0] value;
    logic [31:0] written;
    watchdog_limit = 120_000;
    power_on();
    phase = "register accesses over the reg_clk phase";
    host_lag_most = 3;
    for (int group = 0; group < 24; group++) begin
      @(negedge reg_clk);
      reg_stretch = clk_period * (1 + group % 8) / 8.0;
      written = draw(RANDOM_HOST);
      csr_write_register(ADDRESS_TABLE_INDEX, written);
      csr_expect(ADDRESS_TABLE_INDEX, written & 32'h7FF);
      written = 1 + draw(RANDOM_HOST) % 630;
      csr_write_register(ADDRESS_STEPS, written);
      csr_expect(ADDRESS_STEPS, written);
      written = draw(RANDOM_HOST) % 2;
      csr_write_register(ADDRESS_CONTROL, written);
      csr_expect(ADDRESS_CONTROL, written);
      csr_expect(ADDRESS_ID, ID_VALUE);
      csr_expect(ADDRESS_STATUS, 0);
      csr_expect(16'h0040 + 16'(4 * (draw(RANDOM_HOST) % 16)), 0);
    end
    host_lag_most = 0;
    csr_write_register(ADDRESS_CONTROL, 0);
  endtask

  // WITHDRAWN REQUESTS AND REPEATED ACKNOWLEDGES
  // These sequences drive the pins at the falling edge of reg_clk, as csr_access does, in orders that
  // csr_access never makes.
  task automatic wait_ack_level(input logic level, input int limit, input string access);
    int waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > limit) fatal($sformatf("%s: csr_ack did not %s within %0d register cycles", access, level ? "rise" : "fall", limit));
    end while (csr_ack !== level);
  endtask

  // A read of ID is taken and served at once, and withdrawn at the next edge before its csr_ack. A
  // TABLE_DATA_LO read follows at the edge after that, which is legal since csr_ack is low. Its data must
  // be the table word, however long the read waits.
  task automatic withdrawn_read_then_table_word(input int table_number, input int word, output int table_read_cycles);
    logic [31:0] low;
    logic [31:0] high;
    realtime start;

    csr_write_register(ADDRESS_TABLE_INDEX, {table_number[2:0], word[7:0]});
    while (csr_lock) @(negedge reg_clk);
    csr_lock = 1;

    // the port is free again at the third edge after csr_ack fell
    repeat (2) @(negedge reg_clk);
    csr_write = 1'b0;
    csr_addr = ADDRESS_ID;
    csr_req = 1'b1;
    @(negedge reg_clk);
    csr_req = 1'b0;
    @(negedge reg_clk);
    if (csr_ack !== 1'b0) fail("csr_ack rose for a read withdrawn after one edge");

    csr_addr = ADDRESS_TABLE_DATA_LO;
    csr_req = 1'b1;
    start = $realtime;
    wait_ack_level(1'b1, SLOW_ACCESS_LIMIT, "TABLE_DATA_LO read after a withdrawn read");
    low = csr_rdata;
    table_read_cycles = int'(($realtime - start) / reg_period);
    csr_req = 1'b0;
    wait_ack_level(1'b0, ACCESS_LIMIT, "TABLE_DATA_LO read after a withdrawn read");
    csr_lock = 0;

    csr_read(ADDRESS_TABLE_DATA_HI, high);
    if ({high, low} !== table_word(word))
      fail($sformatf("after a withdrawn read of ID, table %0d word %0d reads %08h_%08h, the load wrote %016h", table_number, word, high,
                     low, table_word(word)));
  endtask

  // A STATUS read is served just before a core reset reaches the core, and csr_ack rises while the core
  // is in reset. The core acknowledges the read again when its reset ends, and the reset length and the
  // host's hold of csr_req move that acknowledge across the fall of csr_req. An ID read follows as soon
  // as csr_ack is low.
  task automatic sweep_core_reset_over_acknowledge();
    logic [31:0] status;
    logic [31:0] value;
    bit reset_over;
    string outcomes;
    int ended_before = 0;
    int ended_after = 0;

    outcomes = "";
    for (int length = CORE_RESET_CYCLES; length <= CORE_RESET_CYCLES + 12; length++) begin
      outcomes = {outcomes, " "};
      for (int hold = 0; hold <= 3; hold++) begin
        while (csr_lock) @(negedge reg_clk);
        csr_lock = 1;
        repeat (3) @(negedge reg_clk);
        fork
          begin
            csr_write = 1'b0;
            csr_addr = ADDRESS_STATUS;
            csr_req = 1'b1;
            wait_ack_level(1'b1, ACCESS_LIMIT, "STATUS read over a core reset");
            status = csr_rdata;
            repeat (hold) @(negedge reg_clk);
            csr_req = 1'b0;
            reset_over = rst_n && !core_in_reset();
            wait_ack_level(1'b0, ACCESS_LIMIT, "STATUS read over a core reset");
            csr_addr = ADDRESS_ID;
            csr_req = 1'b1;
            wait_ack_level(1'b1, ACCESS_LIMIT, "ID read after a core reset");
            value = csr_rdata;
            csr_req = 1'b0;
            wait_ack_level(1'b0, ACCESS_LIMIT, "ID read after a core reset");
          end
          // The pin falls half a register cycle after the take. The core has served the read by then, and
          // its acknowledge stays up past the next edge of reg_clk at any phase of the two clocks.
          begin
            @(posedge reg_clk);
            @(negedge reg_clk);
            rst_n = 1'b0;
            repeat (length) @(negedge clk);
            rst_n = 1'b1;
            steps_register = RESET_STEPS;
          end
        join
        csr_lock = 0;
        wait_core_out_of_reset();
        if (status !== 0) fail($sformatf("reset of %0d cycles, csr_req held %0d edges: STATUS reads %08h, expected 0", length, hold, status));
        if (value !== ID_VALUE)
          fail($sformatf("reset of %0d cycles, csr_req held %0d edges: the next read of ID gives %08h", length, hold, value));
        outcomes = {outcomes, reset_over ? "E" : "-"};
        if (reset_over) ended_before++;
        else ended_after++;
      end
    end
    $display("core reset over an acknowledge, by length and hold:%s (E reset over when csr_req fell, - still in reset)", outcomes);
    if (ended_before == 0 || ended_after == 0) fail("the end of the core reset never crossed the fall of csr_req");
  endtask

  task automatic run_register_withdraw();
    int table_number;
    int word;
    int cycles;
    int during_pass = 0;
    int waited = 0;
    watchdog_limit = 100_000;
    load_case(0, "register_port", 3);
    power_on();

    // bits 31:10 of a STEPS write are ignored, not the whole write
    phase = "STEPS write with high bits";
    csr_write_register(ADDRESS_STEPS, 32'h0000_0405);
    csr_expect(ADDRESS_STEPS, 5);
    csr_write_register(ADDRESS_STEPS, 32'h8000_0011);
    csr_expect(ADDRESS_STEPS, 17);

    phase = "core reset over an acknowledge";
    sweep_core_reset_over_acknowledge();
    check_reset_registers();

    phase = "withdrawn read before a table read in a bootstrapping";
    load_table();
    set_steps(3);
    load_ciphertext(0, 0);
    csr_write_register(ADDRESS_CONTROL, 1);
    expect_result(0);
    start_key_job(JOB_PASS, 0, SOURCE_FULL);
    wait_key_beat(1000, 10_000);
    while (key_job_busy) begin
      table_number = draw(RANDOM_HOST) % 8;
      word = draw(RANDOM_HOST) % 256;
      withdrawn_read_then_table_word(table_number, word, cycles);
      during_pass++;
      if (cycles > SERVED_AT_ONCE_CYCLES) waited++;
      repeat (draw(RANDOM_HOST) % 16) @(negedge reg_clk);
    end
    $display("withdrawn reads in the pass: %0d, of which %0d waited for the table word", during_pass, waited);
    if (waited < 4) fail($sformatf("only %0d withdrawn reads met a table read that waited, at least 4 expected", waited));
    wait_result(40_000);
    check_result_registers(1);

    phase = "withdrawn read before a table read at rest";
    repeat (2) withdrawn_read_then_table_word(draw(RANDOM_HOST) % 8, draw(RANDOM_HOST) % 256, cycles);
    csr_write_register(ADDRESS_CONTROL, 0);
  endtask

  // ROUNDING TIES AND A TABLE LOAD WHILE BUSY
  // Every partial sum of the case is an exact tie of the inverse input rounding, and most blocks of
  // inverse stage 9 meet an exact tie in one part of their product.
  task automatic run_rounding_ties();
    logic [31:0] status;
    watchdog_limit = 60_000;
    load_case(0, "rounding_ties", 1);
    power_on();
    load_table();

    phase = "rounding ties";
    set_steps(1);
    load_ciphertext(0, 0);
    csr_write_register(ADDRESS_CONTROL, 1);
    ready_mode = READY_HOLD;
    ready_hold_at = 0;
    expect_result(0);
    start_key_job(JOB_PASS, 0, SOURCE_FULL);
    read_table_words(6, SLOW_ACCESS_LIMIT);
    wait_key_job(12_000);

    // A table load with the low bit of every entry flipped must be dropped whole.
    phase = "table load while busy";
    csr_read(ADDRESS_STATUS, status);
    if (!(status & STATUS_BUSY)) fail($sformatf("STATUS reads %08h after the pass, BUSY is not set", status));
    table_change = 128'h0000_0001_0000_0001_0000_0001_0000_0001;
    start_key_job(JOB_TABLE, 0, SOURCE_FULL);
    wait_key_job(1000);
    table_change = '0;
    csr_expect(ADDRESS_STATUS, STATUS_BUSY | STATUS_TABLE_VALID, ~STATUS_OUT_PENDING);
    read_table_words(2, SLOW_ACCESS_LIMIT);
    ready_mode = READY_ALWAYS;
    wait_result(20_000);
    check_result_registers(1);
    read_table_words(4, ACCESS_LIMIT);
    csr_write_register(ADDRESS_CONTROL, 0);
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int stream = 0; stream < 5; stream++) random_state[stream] = ((seed + 1) * 32'h9E37_79B9 + stream * 32'h7F4A_7C15) | 1;
    table_memory[TABLE_BEATS - 1] = '1;
    $readmemh({CASE_FOLDER, "twiddle_table.hex"}, table_memory);
    if (table_memory[TABLE_BEATS - 1] === '1 || table_memory[0][127] !== 1'b1) fatal("twiddle_table.hex is missing or short");
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns", test_name, seed, clk_period, reg_period);

    case (test_name)
      "workload": run_workload();
      "masks": run_masks();
      "key_stalls": run_key_stalls();
      "core_reset_rejoin": run_core_reset_rejoin();
      "last_mask_only": run_last_mask_only();
      "resets": run_resets();
      "register_port": run_register_port();
      "join_drop": run_join_drop();
      "back_to_back": run_back_to_back();
      "register_phase": run_register_phase();
      "rounding_ties": run_rounding_ties();
      "register_withdraw": run_register_withdraw();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(50);
    finish_run();
  end
endmodule
