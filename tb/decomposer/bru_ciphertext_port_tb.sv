`timescale 1ns/1ps

module bru_ciphertext_port_tb;

localparam real CLK_PERIOD_NS = 0.938;
localparam int RESET_CYCLES = 16;       // minimum rst_n length
localparam int BEATS = 1024;
localparam int MASK_LATENCY = 2;        // mask_step to mask_value
localparam int MASK_READS = 3000;
localparam int ERROR_LIMIT = 20;
localparam real SETTLE_NS = 0.05;       // after the falling edge, for outputs that follow an input just driven

// CLOCK AND RESET

logic clk = 1'b0;
logic reset = 1'b1;
int cycle = 0;

initial begin
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
end

always @(posedge clk) begin
    cycle <= cycle + 1;
end

// DESIGN AND MEMORIES

logic ct_in_valid = 1'b0;
logic [63:0] ct_in_data = 64'd0;
logic ct_out_ready = 1'b0;
logic [9:0] steps = 10'd630;
logic load_enable = 1'b1;
logic consume = 1'b0;
logic unload = 1'b0;
logic [9:0] mask_step = 10'd0;
wire ct_in_ready;
wire ct_out_valid;
wire [63:0] ct_out_data;
wire loaded;
wire unloading;
wire [3:0] acc_enable;
wire [3:0] acc_write;
wire [7:0] acc_addr;
wire [255:0] acc_wdata;
wire [255:0] acc_rdata;
wire mask_enable;
wire mask_write;
wire [7:0] mask_addr;
wire [33:0] mask_wdata;
wire [33:0] mask_rdata;
wire [10:0] mask_value;

bru_ciphertext_port dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .ct_in_valid(ct_in_valid),
    .ct_in_ready(ct_in_ready),
    .ct_in_data(ct_in_data),
    .ct_out_valid(ct_out_valid),
    .ct_out_ready(ct_out_ready),
    .ct_out_data(ct_out_data),
    .steps(steps),
    .load_enable(load_enable),
    .loaded(loaded),
    .consume(consume),
    .unload(unload),
    .unloading(unloading),
    .acc_enable(acc_enable),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .mask_enable(mask_enable),
    .mask_write(mask_write),
    .mask_addr(mask_addr),
    .mask_wdata(mask_wdata),
    .mask_rdata(mask_rdata),
    .mask_step(mask_step),
    .mask_value(mask_value)
);

for (genvar q = 0; q < 4; q++) begin : macro
    bru_sram_256x64 u_sram (
        .clk(clk),
        .enable(acc_enable[q]),
        .write(acc_write[q]),
        .addr(acc_addr),
        .wdata(acc_wdata[64*q +: 64]),
        .rdata(acc_rdata[64*q +: 64])
    );
end

bru_sram_256x34 u_mask (
    .clk(clk),
    .enable(mask_enable),
    .write(mask_write),
    .addr(mask_addr),
    .wdata(mask_wdata),
    .rdata(mask_rdata)
);

function automatic logic [63:0] macro_word(input int m);
    case (m / 256)
        0: return macro[0].u_sram.u_macro.memory[m % 256];
        1: return macro[1].u_sram.u_macro.memory[m % 256];
        2: return macro[2].u_sram.u_macro.memory[m % 256];
        default: return macro[3].u_sram.u_macro.memory[m % 256];
    endcase
endfunction

// VECTORS

string vector_dir = "tests/cases/decomposer";
logic [63:0] first_beats[$];
logic [63:0] first_masks[$];
logic [63:0] second_beats[$];
logic [63:0] second_masks[$];

task automatic read_vectors(input string name, ref logic [63:0] records[$]);
    int fd;
    string line;
    logic [63:0] value;
    fd = $fopen({vector_dir, "/", name}, "r");
    if (fd == 0) begin
        $fatal(1, "cannot open %s/%s", vector_dir, name);
    end
    while ($fgets(line, fd) > 0) begin
        if (line.len() < 2 || line.substr(0, 1) == "//") begin
            continue;
        end
        void'($sscanf(line, "%h", value));
        records.push_back(value);
    end
    $fclose(fd);
endtask

// CHECKS

int errors = 0;

function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
        $display("ERROR cycle %0d: %s", cycle, message);
    end
endfunction

// The unit holds its reset input for a cycle in a register of its own, and is in reset while that
// copy is high.
logic unit_reset = 1'b1;

always @(posedge clk) begin
    unit_reset <= reset;
end

// No beat is taken or offered in reset, and none is taken while a ciphertext is loaded or leaving.
always @(negedge clk) begin
    if (unit_reset && (ct_in_ready !== 1'b0 || ct_out_valid !== 1'b0)) begin
        fail("ready or valid high in reset");
    end
    if (!unit_reset && ct_in_ready && !(load_enable && !loaded && !unloading)) begin
        fail($sformatf("ct_in_ready high with load_enable %b, loaded %b, unloading %b", load_enable, loaded, unloading));
    end
    if (!unit_reset && acc_enable !== 4'd0 && !unloading && !dut.write_pending) begin
        fail("accumulator port driven outside a load or an unload");
    end
end

// STREAM DRIVERS
// Every driver acts at the falling edge, for the transfer at the next rising edge.

int taken_beats;

// A beat once offered stays until it is taken. The first beat is offered at once.
task automatic load(ref logic [63:0] beats[$], input int give_up_after);
    int index = 0;
    int idle = 0;
    bit offered = 1'b1;
    ct_in_valid = 1'b1;
    taken_beats = 0;
    while (index < beats.size() && taken_beats < give_up_after) begin
        if (idle++ > 100) begin
            fail($sformatf("load stalled at beat %0d", index));
            break;
        end
        if (!offered) begin
            ct_in_valid = $urandom_range(9) < 8;
        end
        ct_in_data = beats[index];
        offered = ct_in_valid;
        #(SETTLE_NS);
        if (ct_in_valid && ct_in_ready) begin
            index++;
            taken_beats++;
            offered = 1'b0;
            idle = 0;
        end
        @(negedge clk);
    end
    ct_in_valid = 1'b0;
endtask

// A spare beat stays offered for some cycles after the last one, and must not be taken.
task automatic offer_spare(input int length);
    repeat (length) begin
        ct_in_valid = 1'b1;
        ct_in_data = 64'hdead_beef_dead_beef;
        if (ct_in_ready) begin
            fail("beat taken after the ciphertext was complete");
        end
        @(negedge clk);
    end
    ct_in_valid = 1'b0;
endtask

task automatic check_macros(ref logic [63:0] beats[$], input int step_count);
    for (int m = 0; m < BEATS; m++) begin
        if (macro_word(m) !== beats[m]) begin
            fail($sformatf("accumulator word %0d is %h, expected %h", m, macro_word(m), beats[m]));
        end
    end
    for (int i = 0; i < (step_count + 2) / 3; i++) begin
        if (u_mask.u_macro.memory[i] !== {1'b0, beats[BEATS+i][32:0]}) begin
            fail($sformatf("mask word %0d is %h, expected %h", i, u_mask.u_macro.memory[i], beats[BEATS+i][32:0]));
        end
    end
endtask

task automatic pulse(ref logic line);
    @(negedge clk);
    line = 1'b1;
    @(negedge clk);
    line = 1'b0;
endtask

int received;
int unload_cycles;

task automatic collect(ref logic [63:0] beats[$], input int ready_percent, input int give_up_after);
    int begin_cycle = cycle;
    received = 0;
    while (received < BEATS && received < give_up_after) begin
        @(negedge clk);
        ct_out_ready = $urandom_range(99) < ready_percent;
        #(SETTLE_NS);
        if (ct_out_valid && ct_out_ready) begin
            if (ct_out_data !== beats[received]) begin
                fail($sformatf("beat %0d out is %h, expected %h", received, ct_out_data, beats[received]));
            end
            received++;
        end
        if (cycle - begin_cycle > 20 * BEATS) begin
            fail("unload stalled");
            break;
        end
    end
    unload_cycles = cycle - begin_cycle;
    @(negedge clk);
    ct_out_ready = 1'b0;
endtask

task automatic check_unload_end();
    repeat (4) @(negedge clk);
    if (unloading || ct_out_valid) begin
        fail($sformatf("unloading %b, ct_out_valid %b after the last beat", unloading, ct_out_valid));
    end
endtask

// The step of each read is remembered and its coefficient checked two cycles later. A quarter of
// the reads repeat the last step.
task automatic mask_reads(ref logic [63:0] masks[$], input int count);
    int requested[$];
    int step_seen;
    repeat (count) begin
        @(negedge clk);
        if (requested.size() == MASK_LATENCY) begin
            step_seen = requested.pop_front();
            if (mask_value !== masks[step_seen][10:0]) begin
                fail($sformatf("mask_value %0d for step %0d, expected %0d", mask_value, step_seen, masks[step_seen][10:0]));
            end
        end
        if ($urandom_range(3) != 0) begin
            mask_step = $urandom_range(masks.size() - 1);
        end
        requested.push_back(mask_step);
    end
endtask

task automatic reset_for(input int length);
    @(negedge clk);
    reset = 1'b1;
    repeat (length) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
endtask

// SEQUENCE

initial begin
    #(CLK_PERIOD_NS * 200000);
    $display("ERROR: time-out");
    $display("BENCH FAIL");
    $finish;
end

initial begin
    void'($value$plusargs("vectors=%s", vector_dir));
    read_vectors("ciphertext_first.hex", first_beats);
    read_vectors("ciphertext_first_masks.hex", first_masks);
    read_vectors("ciphertext_second.hex", second_beats);
    read_vectors("ciphertext_second_masks.hex", second_masks);

    // a beat offered in the first cycle after the reset is taken
    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    steps = first_masks.size();
    @(negedge clk);
    #(SETTLE_NS);
    if (ct_in_ready !== 1'b1) begin
        fail("ct_in_ready low in the first cycle after the reset");
    end
    load(first_beats, first_beats.size());
    if (taken_beats != first_beats.size()) begin
        fail($sformatf("%0d beats taken", taken_beats));
    end
    offer_spare(8);
    if (!loaded) begin
        fail("loaded low after the last beat");
    end
    check_macros(first_beats, first_masks.size());
    mask_reads(first_masks, MASK_READS);
    $display("first ciphertext loaded and %0d mask reads done", MASK_READS);

    // out with back-pressure, then again at full rate
    pulse(consume);
    pulse(unload);
    collect(first_beats, 40, BEATS);
    check_unload_end();
    pulse(unload);
    collect(first_beats, 100, BEATS);
    check_unload_end();
    $display("full-rate unload of %0d beats took %0d cycles", BEATS, unload_cycles);

    // a reset in the middle of a load, then the whole ciphertext again
    steps = second_masks.size();
    load(second_beats, 300);
    reset_for(RESET_CYCLES);
    if (loaded) begin
        fail("loaded survives the reset");
    end
    load(second_beats, second_beats.size());
    offer_spare(4);
    check_macros(second_beats, second_masks.size());
    mask_reads(second_masks, 200);

    // a reset in the middle of an unload, then the whole unload again
    pulse(consume);
    pulse(unload);
    collect(second_beats, 70, 500);
    reset_for(RESET_CYCLES);
    if (unloading) begin
        fail("unloading survives the reset");
    end
    pulse(unload);
    collect(second_beats, 70, BEATS);
    check_unload_end();

    // a one-cycle reset in the middle of a load
    load(first_beats, 50);
    reset_for(1);
    steps = first_masks.size();
    load(first_beats, first_beats.size());
    check_macros(first_beats, first_masks.size());

    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
    end
    $finish;
end

endmodule
