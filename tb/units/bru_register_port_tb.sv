`timescale 1ns/1ps

module bru_register_port_tb;

localparam real CLK_PERIOD_NS = 0.938;
localparam real SLOW_CLK_PERIOD_NS = 2.0;
localparam real REG_CLK_PERIOD_NS = 5.0;
localparam int CORE_RESET_CYCLES = 16;  // minimum rst_n length
localparam real REG_RESET_NS = 4 * REG_CLK_PERIOD_NS;  // minimum reg_rst_n length
localparam int ACK_TIMEOUT = 40;  // reg_clk cycles
localparam int SWEEP_CYCLES = 64;  // clk cycles, longer than one transfer
localparam int TRAFFIC_ACCESSES = 400;

// CLOCKS AND PINS

logic clk = 1'b0;
logic reg_clk = 1'b0;
logic rst_n = 1'b0;
logic reg_rst_n = 1'b0;
logic test_mode = 1'b0;
real reg_clk_phase_ns;
real clk_period_ns = CLK_PERIOD_NS;

// The handshake run makes both clocks itself.
initial begin
    if (!$test$plusargs("test=handshake")) begin
        forever #(clk_period_ns / 2) clk = ~clk;
    end
end

// The clocks run from a random phase at incommensurate periods, so their edges sweep past each other.
initial begin
    int phase_ps;
    if (!$test$plusargs("test=handshake")) begin
        if (!$value$plusargs("reg_clk_phase_ps=%d", phase_ps)) begin
            phase_ps = $urandom_range(4999, 1);
        end
        reg_clk_phase_ns = phase_ps * 0.001;
        #(reg_clk_phase_ns);
        forever #(REG_CLK_PERIOD_NS / 2) reg_clk = ~reg_clk;
    end
end

// DESIGN

logic csr_req = 1'b0;
logic csr_write = 1'b0;
logic [15:0] csr_addr = 16'd0;
logic [31:0] csr_wdata = 32'd0;
wire csr_ack;
wire [31:0] csr_rdata;
wire core_reset;
wire reg_reset;
wire access_valid;
wire access_wait;
wire access_write;
wire [15:0] access_addr;
wire [31:0] access_wdata;
wire [31:0] access_rdata;

bru_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_pin(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
);

bru_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .reset_n_pin(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset)
);

bru_register_port dut (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .clk(clk),
    .core_reset(core_reset),
    .access_wait(access_wait),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
);

// REGISTER DECODE

// Registers at 0x0000 to 0x003C. Other addresses read 0 and ignore writes.
// 0x003C reads a count of clk cycles, so read data that is taken late differs from the data of the access.
// A read of 0x0038 or 0x003C holds access_wait high for wait_target cycles of access_valid, as the
// register file does for a table word that is still being fetched.
logic [31:0] registers [0:15];
logic [31:0] shadow [0:15];
logic [31:0] cycle_count = 32'd0;
int wait_target = 0;
int wait_count = 0;

function automatic bit is_listed(input logic [15:0] addr);
    return (addr & 16'hffc3) == 16'd0;
endfunction

function automatic bit is_counter(input logic [15:0] addr);
    return is_listed(addr) && (addr[5:2] == 4'd15);
endfunction

function automatic bit is_waiting(input logic [15:0] addr);
    return is_listed(addr) && (addr[5:3] == 3'd7);
endfunction

assign access_wait = access_valid && !access_write && is_waiting(access_addr) && wait_count < wait_target;
assign access_rdata = is_counter(access_addr) ? cycle_count : is_listed(access_addr) ? registers[access_addr[5:2]] : 32'd0;

always @(posedge clk) begin
    cycle_count <= cycle_count + 32'd1;
    if (access_valid && !access_wait && access_write && is_listed(access_addr) && !is_counter(access_addr)) begin
        registers[access_addr[5:2]] <= access_wdata;
    end
    if (access_wait) begin
        wait_count <= wait_count + 1;
    end
end

// FAILURES

int errors = 0;

task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
endtask

// TRANSACTION STATE

bit checking = 1'b0;
bit requested = 1'b0;
bit current_write = 1'b0;
logic [15:0] current_addr = 16'd0;
logic [31:0] current_wdata = 32'd0;
int served_count = 0;
logic [31:0] served_rdata = 32'd0;
bit abort_open = 1'b0;
bit late_abort = 1'b0;  // the host keeps csr_req high until the register-port reset has taken effect
bit expect_service_on_release = 1'b0;
int completed = 0;
int aborted = 0;
int aborted_served = 0;
int served_total = 0;
int served_on_release = 0;

// CORE-SIDE MONITOR

// The unit holds the synchronized core reset for a cycle in a register of its own, and is in reset
// while that copy is high.
logic unit_core_reset = 1'b1;

always @(posedge clk) begin
    unit_core_reset <= core_reset;
end

bit access_valid_last = 1'b0;
bit access_wait_last = 1'b0;
bit core_reset_last = 1'b1;
logic [3:0] request_steady = 4'b0000;  // csr_req high and reg_reset low in the last clk cycles
int waits_seen = 0;
int wait_cycles_seen = 0;

always @(posedge clk) begin
    if (checking && (^access_valid === 1'bx)) begin
        fail("access_valid unknown after reset");
    end
    if (checking && access_valid && (^{access_write, access_addr, access_wdata} === 1'bx)) begin
        fail("access unknown");
    end
    if (checking && access_valid && access_wait) begin
        wait_cycles_seen++;
        if (!access_valid_last || !access_wait_last) begin
            waits_seen++;
        end
    end
    if (checking && access_valid_last && access_wait_last && !access_valid && !unit_core_reset && &request_steady) begin
        fail("waiting access dropped");
    end
    if (checking && access_valid && !access_wait) begin
        served_total++;
        if (unit_core_reset) begin
            fail("access presented while the core is in reset");
        end
        if (access_valid_last && !access_wait_last) begin
            fail("access_valid high for two cycles");
        end
        if (!requested) begin
            fail("access with no request");
        end else if (access_write !== current_write || access_addr !== current_addr || access_wdata !== current_wdata) begin
            fail("access differs from the request");
        end
        served_count++;
        served_rdata = access_rdata;
        if (served_count > 1) begin
            fail("request served twice");
        end
    end
    if (checking && access_valid && unit_core_reset) begin
        fail("access presented while the core is in reset");
    end
    if (checking && expect_service_on_release && core_reset_last && !unit_core_reset) begin
        if (!access_valid) begin
            fail("pending request not served in the first cycle after the core reset");
        end
        served_on_release++;
        expect_service_on_release = 1'b0;
    end
    access_valid_last <= access_valid;
    access_wait_last <= access_wait;
    core_reset_last <= unit_core_reset;
    request_steady <= {request_steady[2:0], csr_req && !reg_reset};
end

// REGISTER-SIDE MONITOR

bit ack_last = 1'b0;
logic [31:0] rdata_last = 32'd0;
bit reg_reset_last = 1'b1;
bit csr_req_sampled = 1'b0;

always @(posedge reg_clk) begin
    csr_req_sampled <= csr_req;
end

always @(negedge reg_clk) begin
    if (checking) begin
        if (^{csr_ack, csr_rdata} === 1'bx) begin
            fail("csr_ack or csr_rdata unknown after reset");
        end
        if (reg_reset && csr_ack) begin
            fail("csr_ack high while the register port is in reset");
        end
        if (reg_reset && reg_reset_last && csr_rdata !== 32'd0) begin
            fail("csr_rdata not cleared by the register-port reset");
        end
        if (csr_ack && !ack_last && !csr_req_sampled) begin
            fail("csr_ack rose with csr_req low");
        end
        if (csr_ack && ack_last && csr_rdata !== rdata_last) begin
            fail("csr_rdata changed while csr_ack was high");
        end
    end
    ack_last <= csr_ack;
    rdata_last <= csr_rdata;
    reg_reset_last <= reg_reset;
end

// HOST

// The host acts at the falling edge of reg_clk. host_time keeps it from skipping an edge between two accesses.
realtime host_time = 0;

task automatic host_cycle();
    @(negedge reg_clk);
    host_time = $realtime;
endtask

// An aborted write may or may not have been performed, and served_count tells which.
task automatic settle_abort();
    if (abort_open) begin
        if (served_count > 0) begin
            aborted_served++;
            if (current_write && is_listed(current_addr) && !is_counter(current_addr)) begin
                shadow[current_addr[5:2]] = current_wdata;
            end
        end
        abort_open = 1'b0;
    end
endtask

task automatic host_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    int cycles;
    logic [31:0] expected;

    // wait for the previous handshake
    cycles = 0;
    if ($realtime != host_time) begin
        host_cycle();
    end
    while (!reg_rst_n || csr_ack) begin
        host_cycle();
        cycles++;
        if (cycles > ACK_TIMEOUT) begin
            fail("csr_ack stays high between accesses");
            return;
        end
    end
    settle_abort();

    // request
    wait_target = $urandom_range(3, 0) == 0 ? 0 : $urandom_range(40, 1);
    wait_count = 0;
    current_write = write;
    current_addr = addr;
    current_wdata = wdata;
    served_count = 0;
    requested = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1'b1;

    // acknowledge, or a register-port reset
    cycles = 0;
    forever begin
        host_cycle();
        if (late_abort ? reg_reset : !reg_rst_n) begin
            csr_req = 1'b0;
            abort_open = 1'b1;
            aborted++;
            return;
        end
        if (csr_ack) begin
            break;
        end
        cycles++;
        if (cycles > ACK_TIMEOUT) begin
            fail("no csr_ack");
            csr_req = 1'b0;
            requested = 1'b0;
            return;
        end
    end

    if (served_count != 1) begin
        fail("csr_ack for a request that the core has not served");
    end
    expected = is_listed(addr) ? shadow[addr[5:2]] : 32'd0;
    if (!write && csr_rdata !== served_rdata) begin
        fail("csr_rdata differs from the data of the access");
    end
    if (!write && !is_counter(addr) && csr_rdata !== expected) begin
        fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", addr, csr_rdata, expected));
    end
    if (write && is_listed(addr) && !is_counter(addr)) begin
        shadow[addr[5:2]] = wdata;
    end
    completed++;
    csr_req = 1'b0;

    // release
    cycles = 0;
    forever begin
        host_cycle();
        if (!reg_rst_n || !csr_ack) begin
            break;
        end
        cycles++;
        if (cycles > ACK_TIMEOUT) begin
            fail("csr_ack does not fall");
            break;
        end
    end
    if (!csr_ack) begin
        requested = 1'b0;
    end
endtask

function automatic logic [15:0] random_addr();
    if ($urandom_range(7, 0) == 0) begin
        return 16'($urandom());
    end
    return {10'd0, 4'($urandom()), 2'd0};
endfunction

task automatic random_access();
    host_access(1'($urandom()), random_addr(), $urandom());
endtask

task automatic idle_cycles(input int count);
    repeat (count) host_cycle();
endtask

// RESET PULSES

task automatic pulse_core_reset(input real extra_ns);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period_ns + extra_ns);
    rst_n = 1'b1;
endtask

task automatic pulse_reg_reset(input real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
endtask

task automatic wait_core_reset_done();
    #(3 * clk_period_ns);
    while (core_reset || unit_core_reset) @(posedge clk);
endtask

task automatic wait_core_reset_asserted();
    while (!unit_core_reset) @(posedge clk);
    #0.1;
endtask

task automatic wait_reg_reset_done();
    #(3 * REG_CLK_PERIOD_NS);
    while (reg_reset) @(posedge reg_clk);
endtask

// A reset of the given kind starts offset clk cycles after csr_req rises, at a random point inside the cycle.
// kind 0 is rst_n alone, 1 is reg_rst_n alone and 2 is both together.
task automatic reset_during_transfer(input int kind, input int offset);
    fork
        random_access();
        begin
            wait (csr_req);
            repeat (offset) @(posedge clk);
            #($urandom_range(900, 1) * 0.001);
            fork
                if (kind != 1) begin
                    pulse_core_reset(0.0);
                end
                if (kind != 0) begin
                    pulse_reg_reset(REG_RESET_NS);
                    @(negedge reg_reset);
                end
            join
        end
    join
    if (kind == 0) begin
        wait_core_reset_done();
    end else begin
        // access in the first register cycle after the reset, reading the address of the dropped request
        host_access(1'b0, current_addr, 32'd0);
    end
    random_access();
    random_access();
endtask

// RESET AND TRAFFIC RUNS

bit traffic_running;

task automatic reset_and_traffic_runs();
    for (int i = 0; i < 16; i++) begin
        registers[i] = 32'd0;
        shadow[i] = 32'd0;
    end

    // power-up from a random state, both resets at their minimum length
    fork
        pulse_core_reset(0.0);
        pulse_reg_reset(REG_RESET_NS);
        begin
            repeat (3) @(posedge reg_clk);
            checking = 1'b1;
        end
    join
    wait_core_reset_done();
    wait_reg_reset_done();
    if (csr_ack !== 1'b0 || csr_rdata !== 32'd0) begin
        fail("csr_ack or csr_rdata not cleared by reset");
    end

    // first accesses
    host_access(1'b0, 16'h0004, 32'd0);
    host_access(1'b1, 16'h0004, 32'h1234_5678);
    host_access(1'b0, 16'h0004, 32'd0);
    host_access(1'b1, 16'h1000, 32'hffff_ffff);
    host_access(1'b0, 16'h1000, 32'd0);

    // traffic with random gaps
    for (int i = 0; i < TRAFFIC_ACCESSES; i++) begin
        random_access();
        idle_cycles($urandom_range(3, 0));
    end
    $display("traffic: %0d accesses completed", completed);

    // each reset, and both together, in every clk cycle of a transfer
    for (int style = 0; style < 2; style++) begin
        late_abort = style[0];
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
                reset_during_transfer(kind, offset);
            end
        end
    end
    late_abort = 1'b0;
    $display("sweep: %0d completed, %0d dropped by reg_rst_n, %0d of them performed", completed, aborted, aborted_served);

    // a request that waits through the core reset is served in the first cycle after it
    for (int i = 0; i < 16; i++) begin
        fork
            pulse_core_reset(6 * REG_CLK_PERIOD_NS + $urandom_range(999, 0) * 0.001);
            begin
                #(3 * clk_period_ns);
                expect_service_on_release = 1'b1;
                random_access();
            end
        join
        wait_core_reset_done();
        random_access();
    end
    if (served_on_release != 16) begin
        fail("not every request waiting through a core reset was checked");
    end

    // reads that wait, alone, across a core reset and across a register-port reset
    for (int i = 0; i < 40; i++) begin
        host_access(1'b0, 16'h003C, 32'd0);
        host_access(1'b0, 16'h0038, 32'd0);
        idle_cycles($urandom_range(2, 0));
    end
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
        fork
            host_access(1'b0, 16'h003C, 32'd0);
            begin
                wait (csr_req);
                repeat (offset) @(posedge clk);
                #($urandom_range(900, 1) * 0.001);
                if (offset % 2 == 0) begin
                    pulse_core_reset(0.0);
                end else begin
                    pulse_reg_reset(REG_RESET_NS);
                    @(negedge reg_reset);
                end
            end
        join
        wait_core_reset_done();
        host_access(1'b0, 16'h0038, 32'd0);
        random_access();
    end
    $display("waits: %0d waiting accesses, %0d cycles of access_wait", waits_seen, wait_cycles_seen);

    // a request that waits through a core reset and is then dropped by reg_rst_n is not performed, even when the core reset ends first
    late_abort = 1'b1;
    for (int i = 0; i < 8; i++) begin
        rst_n = 1'b0;
        wait_core_reset_asserted();
        fork
            random_access();
            begin
                #(4 * REG_CLK_PERIOD_NS);
                fork
                    pulse_reg_reset(REG_RESET_NS);
                    begin
                        @(posedge reg_reset);
                        @(posedge clk);
                        #0.1;
                        rst_n = 1'b1;
                    end
                join
                @(negedge reg_reset);
            end
        join
        if (served_count != 0) begin
            fail("request dropped by reg_rst_n performed after the core reset");
        end
        host_access(1'b0, current_addr, 32'd0);
        random_access();
    end
    late_abort = 1'b0;

    // a 500 MHz core clock, at which the acknowledge of a dropped request can outlast reg_rst_n
    clk_period_ns = SLOW_CLK_PERIOD_NS;
    for (int style = 0; style < 2; style++) begin
        late_abort = style[0];
        for (int offset = 0; offset < SWEEP_CYCLES / 2; offset++) begin
            reset_during_transfer(1, offset);
        end
    end
    late_abort = 1'b0;
    clk_period_ns = CLK_PERIOD_NS;
    $display("slow clock: %0d completed, %0d dropped by reg_rst_n", completed, aborted);

    // resets at random times in traffic, alone and overlapping
    traffic_running = 1'b1;
    fork
        begin
            for (int i = 0; i < TRAFFIC_ACCESSES; i++) begin
                random_access();
                idle_cycles($urandom_range(2, 0));
            end
            traffic_running = 1'b0;
        end
        while (traffic_running) begin
            #($urandom_range(200, 20) * 1.0);
            case ($urandom_range(3, 0))
                0: pulse_core_reset($urandom_range(30, 0));
                1: begin
                    late_abort = 1'($urandom());
                    pulse_reg_reset(REG_RESET_NS + $urandom_range(30, 0));
                end
                2: fork
                    pulse_core_reset(0.0);
                    pulse_reg_reset(REG_RESET_NS);
                join
                default: fork
                    pulse_core_reset($urandom_range(40, 0));
                    begin
                        #($urandom_range(30, 1) * 1.0);
                        pulse_reg_reset(REG_RESET_NS);
                    end
                join
            endcase
        end
    join
    wait_core_reset_done();
    wait_reg_reset_done();
    random_access();
    random_access();

    // test mode bypass
    test_mode = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.1;
    if (core_reset !== 1'b1 || reg_reset !== 1'b1 || csr_ack !== 1'b0) begin
        fail("test_mode does not bypass the reset synchronizers");
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #0.1;
    if (core_reset !== 1'b0 || reg_reset !== 1'b0) begin
        fail("test_mode does not bypass the reset synchronizers");
    end

    settle_abort();
    $display("total: %0d completed, %0d dropped by reg_rst_n (%0d performed), %0d accesses served, %0d served on core reset release", completed, aborted, aborted_served, served_total, served_on_release);
    $display("reg_clk phase %0.3f ns", reg_clk_phase_ns);
endtask

// HANDSHAKE FIGURES

// Least and most of each figure in reg_clk cycles, at 1.066 GHz and with clk at exactly three times reg_clk.
localparam int FIGURES = 4;
localparam int FAST_LEAST [FIGURES] = '{3, 3, 7, 8};
localparam int FAST_MOST [FIGURES] = '{3, 3, 7, 8};
localparam int LIMIT_LEAST [FIGURES] = '{3, 3, 7, 8};
localparam int LIMIT_MOST [FIGURES] = '{4, 4, 9, 10};
localparam int FAST_CLK_PS = 938;
localparam int REG_CLK_PS = 5000;
localparam int PHASE_POINTS = 24;
localparam int BURST = 4;  // back-to-back accesses after each single one
localparam int EPOCH_CYCLES = 160;  // reg_clk cycles at one phase

string figure_names [FIGURES] = '{"single access", "csr_ack fall to the next take", "back-to-back, host acting in the same cycle", "back-to-back, host registering csr_ack"};
int figure_least [FIGURES];
int figure_most [FIGURES];
int reg_edges = 0;
int take_edge = 0;
int rise_edge = 0;
int fall_edge = 0;
bit level_seen = 1'b0;
bit ack_seen = 1'b0;

always @(posedge reg_clk) begin
    reg_edges++;
end

// Both clocks come from this one process. Edges that are due at the same time change in one step, so
// that the flops of each domain take the other's value from before the edge, as a flop can when an
// edge falls in its sampling window. The clk period is period_numerator / period_denominator ps.
task automatic locked_clocks(input int period_numerator, input int period_denominator, input int phase_ps, input int cycles);
    longint now_ps = 0;
    longint reg_toggles = 1;
    longint clk_toggles = 0;
    longint reg_at;
    longint clk_at;
    longint next_ps;

    while (reg_toggles <= 2 * cycles || clk) begin
        reg_at = reg_toggles <= 2 * cycles ? REG_CLK_PS / 2 * reg_toggles : 64'h7fff_ffff_ffff_ffff;
        clk_at = REG_CLK_PS / 2 + phase_ps + clk_toggles * period_numerator / (2 * period_denominator);
        next_ps = reg_at < clk_at ? reg_at : clk_at;
        #((next_ps - now_ps) * 0.001);
        now_ps = next_ps;
        if (clk_at == now_ps) begin
            clk = ~clk;
            clk_toggles++;
        end
        if (reg_at == now_ps) begin
            reg_clk = ~reg_clk;
            reg_toggles++;
        end
    end
endtask

// The host acts at the falling edge of reg_clk, and notes the edge at which the port took the request
// and the edges at which csr_ack rose and fell.
task automatic handshake_cycle();
    @(negedge reg_clk);
    if (dut.request_level && !level_seen) begin
        take_edge = reg_edges;
    end
    if (csr_ack && !ack_seen) begin
        rise_edge = reg_edges;
    end
    if (!csr_ack && ack_seen) begin
        fall_edge = reg_edges;
    end
    level_seen = dut.request_level;
    ack_seen = csr_ack;
endtask

// One access from the current falling edge. The host answers each change of csr_ack after lag more
// cycles, 0 for a host that acts in the cycle in which it sees the change and 1 for one that registers
// csr_ack. Returns the first edge that sees csr_req high.
task automatic timed_access(input int lag, input bit write, output int first_edge);
    int cycles;

    csr_write = write;
    csr_addr = 16'h0004;
    csr_wdata = $urandom();
    csr_req = 1'b1;
    first_edge = reg_edges + 1;
    cycles = 0;
    while (!ack_seen && cycles < ACK_TIMEOUT) begin
        handshake_cycle();
        cycles++;
    end
    if (!ack_seen) begin
        fail("no csr_ack in the handshake run");
    end
    repeat (lag) handshake_cycle();
    csr_req = 1'b0;
    cycles = 0;
    while (ack_seen && cycles < ACK_TIMEOUT) begin
        handshake_cycle();
        cycles++;
    end
    if (ack_seen) begin
        fail("csr_ack does not fall in the handshake run");
    end
    repeat (lag) handshake_cycle();
endtask

task automatic note_figure(input int figure, input int cycles);
    figure_least[figure] = cycles < figure_least[figure] ? cycles : figure_least[figure];
    figure_most[figure] = cycles > figure_most[figure] ? cycles : figure_most[figure];
endtask

// A single access from an idle port, then a burst of back-to-back accesses, for each kind of host.
task automatic handshake_series();
    int first_edge;
    int last_rise;
    int last_fall;

    for (int lag = 0; lag < 2; lag++) begin
        repeat (6) handshake_cycle();
        timed_access(lag, 1'b1, first_edge);
        if (take_edge != first_edge) begin
            fail("the idle port did not take csr_req at the first edge that saw it");
        end
        note_figure(0, rise_edge - first_edge);
        for (int i = 0; i < BURST; i++) begin
            last_rise = rise_edge;
            last_fall = fall_edge;
            timed_access(lag, 1'($urandom()), first_edge);
            if (first_edge >= take_edge) begin
                fail("a back-to-back request did not wait for the acknowledge to clear");
            end
            note_figure(1, take_edge - last_fall);
            note_figure(2 + lag, rise_edge - last_rise);
        end
    end
endtask

task automatic measure_ratio(input string name, input int period_numerator, input int period_denominator, input int least [FIGURES], input int most [FIGURES]);
    int period_ps = period_numerator / period_denominator;

    for (int figure = 0; figure < FIGURES; figure++) begin
        figure_least[figure] = 1000;
        figure_most[figure] = 0;
    end

    // Phases 0 and 1 ps put the edges together and just apart, and the rest spread over one clk period.
    for (int point = 0; point < PHASE_POINTS; point++) begin
        int phase_ps = point < 2 ? point : (point - 1) * period_ps / (PHASE_POINTS - 1);
        fork
            locked_clocks(period_numerator, period_denominator, phase_ps, EPOCH_CYCLES);
            handshake_series();
        join
    end

    for (int figure = 0; figure < FIGURES; figure++) begin
        $display("handshake at %s: %s %0d to %0d reg_clk cycles", name, figure_names[figure], figure_least[figure], figure_most[figure]);
        if (figure_least[figure] != least[figure] || figure_most[figure] != most[figure]) begin
            fail($sformatf("handshake at %s: %s took %0d to %0d cycles, expected %0d to %0d", name, figure_names[figure], figure_least[figure], figure_most[figure], least[figure], most[figure]));
        end
    end
endtask

task automatic handshake_figures();
    // both resets at power-up, far longer than their minimum
    for (int i = 0; i < 16; i++) begin
        registers[i] = 32'd0;
    end
    fork
        locked_clocks(FAST_CLK_PS, 1, 0, 40);
        begin
            repeat (20) @(negedge reg_clk);
            rst_n = 1'b1;
            reg_rst_n = 1'b1;
        end
    join

    measure_ratio("1.066 GHz", FAST_CLK_PS, 1, FAST_LEAST, FAST_MOST);
    measure_ratio("3:1", REG_CLK_PS, 3, LIMIT_LEAST, LIMIT_MOST);
endtask

// WITHDRAWN READ

// A read of 0x0004 is taken at the third edge after csr_ack fell and served at once, then withdrawn at the
// next edge before its csr_ack. A read of 0x0038 that waits wait_length cycles follows at the edge after.
// It must not be acknowledged on the acknowledge of the withdrawn read, nor before its third edge.
task automatic withdrawn_then_waiting_read(input int wait_length);
    int cycles;
    int first_edge;

    host_access(1'b1, 16'h0004, $urandom());
    idle_cycles(2);

    // withdrawn read
    current_write = 1'b0;
    current_addr = 16'h0004;
    current_wdata = 32'd0;
    served_count = 0;
    requested = 1'b1;
    csr_write = 1'b0;
    csr_addr = 16'h0004;
    csr_wdata = 32'd0;
    csr_req = 1'b1;
    host_cycle();
    csr_req = 1'b0;
    host_cycle();
    if (served_count != 1) begin
        fail("the read withdrawn after one edge was not served in that register cycle");
    end

    // waiting read at once
    wait_target = wait_length;
    wait_count = 0;
    current_addr = 16'h0038;
    served_count = 0;
    csr_addr = 16'h0038;
    csr_req = 1'b1;
    first_edge = reg_edges + 1;
    cycles = 0;
    do begin
        host_cycle();
        cycles++;
        if (cycles > ACK_TIMEOUT) begin
            fail("no csr_ack for the read after a withdrawn one");
            break;
        end
    end while (!csr_ack);
    if (csr_ack && reg_edges - first_edge < 3) begin
        fail($sformatf("csr_ack rose at edge +%0d from the first edge that saw csr_req, +3 at the earliest", reg_edges - first_edge));
    end
    if (csr_ack && served_count != 1) begin
        fail("csr_ack for a read after a withdrawn one that the core has not served");
    end
    if (csr_ack && (csr_rdata !== served_rdata || csr_rdata !== shadow[14])) begin
        fail($sformatf("read of 0x0038 after a withdrawn read gave 0x%08h, expected 0x%08h", csr_rdata, shadow[14]));
    end
    completed++;
    csr_req = 1'b0;

    // release
    cycles = 0;
    while (csr_ack) begin
        host_cycle();
        cycles++;
        if (cycles > ACK_TIMEOUT) begin
            fail("csr_ack does not fall");
            break;
        end
    end
    requested = 1'b0;
endtask

task automatic withdraw_runs();
    int wait_lengths [7] = '{0, 1, 2, 4, 8, 20, 40};

    for (int i = 0; i < 16; i++) begin
        registers[i] = 32'd0;
        shadow[i] = 32'd0;
    end
    fork
        pulse_core_reset(0.0);
        pulse_reg_reset(REG_RESET_NS);
        begin
            repeat (3) @(posedge reg_clk);
            checking = 1'b1;
        end
    join
    wait_core_reset_done();
    wait_reg_reset_done();

    host_access(1'b1, 16'h0038, 32'h3838_3838);
    for (int round = 0; round < 8; round++) begin
        foreach (wait_lengths[i]) begin
            withdrawn_then_waiting_read(wait_lengths[i]);
        end
        random_access();
        random_access();
    end
    $display("withdrawn reads: %0d accesses completed, %0d cycles of access_wait", completed, wait_cycles_seen);
endtask

// VERDICT

initial begin
    if ($test$plusargs("test=handshake")) begin
        handshake_figures();
    end else if ($test$plusargs("test=withdraw")) begin
        withdraw_runs();
    end else begin
        reset_and_traffic_runs();
    end
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
end

// WATCHDOG

initial begin
    #1_000_000;
    fail("watchdog");
    $finish;
end

endmodule
