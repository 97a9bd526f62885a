// Ciphertext streams: accumulator and mask beats into their macros, and the final accumulator out.
module bru_ciphertext_port (
    input clk,
    input reset,
    input test_enable,
    input ct_in_valid,
    output ct_in_ready,
    input [63:0] ct_in_data,
    output ct_out_valid,
    input ct_out_ready,
    output [63:0] ct_out_data,
    input [9:0] steps,
    input load_enable,
    output loaded,
    input consume,
    input unload,
    output unloading,
    output [3:0] acc_enable,
    output [3:0] acc_write,
    output [7:0] acc_addr,
    output [255:0] acc_wdata,
    input [255:0] acc_rdata,
    output mask_enable,
    output mask_write,
    output [7:0] mask_addr,
    output [33:0] mask_wdata,
    input [33:0] mask_rdata,
    input [9:0] mask_step,
    output [10:0] mask_value
);

// The unit registers the synchronized reset once more, so that its fanout and the clock-gate
// enables that it opens start from a register inside the unit (design review D6). Every unit
// and the first tile leave reset in the same cycle.
reg unit_reset;

always @(posedge clk) begin
    unit_reset <= reset;
end

// Radix-4 long division, {quotient[7:0], remainder}
function [9:0] divide_by_three;
    input [9:0] dividend;
    integer pair;
    reg [3:0] partial;
    reg [3:0] rest;
    reg [9:0] quotient;
    begin
        rest = 4'd0;
        quotient = 10'd0;
        for (pair = 4; pair >= 0; pair = pair - 1) begin
            partial = {rest[1:0], dividend[2*pair +: 2]};
            quotient[2*pair +: 2] = partial >= 4'd9 ? 2'd3 : partial >= 4'd6 ? 2'd2 : partial >= 4'd3 ? 2'd1 : 2'd0;
            rest = partial - 4'd3 * {2'd0, quotient[2*pair +: 2]};
        end
        divide_by_three = {quotient[7:0], rest[1:0]};
    end
endfunction

// LOADING

reg [10:0] beat_count;              // next beat, bit 10 set for the mask beats
reg [9:0] coefficient_count;        // mask coefficients taken
reg last_taken;
reg loaded_level;
reg unloading_level;
reg write_pending;
reg write_mask;
reg [9:0] write_target;             // macro and address, or mask word
reg [63:0] write_data;

wire taking = ct_in_valid & ct_in_ready;
wire last_beat = beat_count[10] & (coefficient_count + 10'd3 >= steps);
wire write_clock;

assign ct_in_ready = load_enable & ~last_taken & ~loaded_level & ~unloading_level & ~unit_reset;
assign loaded = loaded_level;

always @(posedge clk) begin
    if (unit_reset | (taking & last_beat)) begin
        beat_count <= 11'd0;
    end else if (taking) begin
        beat_count <= beat_count + 11'd1;
    end
end

always @(posedge clk) begin
    if (unit_reset | (taking & last_beat)) begin
        coefficient_count <= 10'd0;
    end else if (taking & beat_count[10]) begin
        coefficient_count <= coefficient_count + 10'd3;
    end
end

// loaded rises after the last beat has been written, so the macros are complete when it is seen.
always @(posedge clk) begin
    if (unit_reset) begin
        last_taken <= 1'b0;
    end else begin
        last_taken <= taking & last_beat;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        loaded_level <= 1'b0;
    end else if (last_taken) begin
        loaded_level <= 1'b1;
    end else if (consume) begin
        loaded_level <= 1'b0;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        write_pending <= 1'b0;
    end else begin
        write_pending <= taking;
    end
end

bru_clock_gate u_write_gate (
    .clk(clk),
    .enable(taking),
    .test_enable(test_enable),
    .gated_clk(write_clock)
);

always @(posedge write_clock) begin
    write_mask <= beat_count[10];
    write_target <= beat_count[9:0];
    write_data <= ct_in_data;
end

// UNLOADING

reg [10:0] read_count;              // next word, bit 10 set once all are read
reg returning;                      // the macros answer a read this cycle
reg [1:0] return_macro;
reg [1:0] queue_count;
reg [63:0] queue_0;
reg [63:0] queue_1;
reg [63:0] queue_2;

// A read starts only while the queue has room for every word in flight, so ct_out_ready reaches
// no SRAM input. Three entries keep one beat a cycle going.
wire read_start = unloading_level & ~read_count[10] & ~write_pending & ({1'b0, queue_count} + {2'd0, returning} <= 3'd2);
wire popping = ct_out_valid & ct_out_ready;
wire last_pop = popping & (queue_count == 2'd1) & ~returning & read_count[10];
wire [1:0] target = queue_count - {1'b0, popping};
wire [63:0] returned_word = acc_rdata[64*return_macro +: 64];
wire queue_0_load = (returning & (target == 2'd0)) | (popping & (queue_count >= 2'd2));
wire queue_1_load = (returning & (target == 2'd1)) | (popping & (queue_count == 2'd3));
wire queue_2_load = returning & (target == 2'd2);
wire queue_0_clock;
wire queue_1_clock;
wire queue_2_clock;

assign ct_out_valid = (queue_count != 2'd0) & ~unit_reset;
assign ct_out_data = queue_0;
assign unloading = unloading_level;

always @(posedge clk) begin
    if (unit_reset) begin
        unloading_level <= 1'b0;
    end else if (unload & ~unloading_level) begin
        unloading_level <= 1'b1;
    end else if (last_pop) begin
        unloading_level <= 1'b0;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        read_count <= 11'h400;
    end else if (unload & ~unloading_level) begin
        read_count <= 11'd0;
    end else if (read_start) begin
        read_count <= read_count + 11'd1;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        returning <= 1'b0;
        queue_count <= 2'd0;
    end else begin
        returning <= read_start;
        queue_count <= target + {1'b0, returning};
    end
end

always @(posedge clk) begin
    return_macro <= read_count[9:8];
end

bru_clock_gate u_queue_0_gate (
    .clk(clk),
    .enable(queue_0_load),
    .test_enable(test_enable),
    .gated_clk(queue_0_clock)
);

bru_clock_gate u_queue_1_gate (
    .clk(clk),
    .enable(queue_1_load),
    .test_enable(test_enable),
    .gated_clk(queue_1_clock)
);

bru_clock_gate u_queue_2_gate (
    .clk(clk),
    .enable(queue_2_load),
    .test_enable(test_enable),
    .gated_clk(queue_2_clock)
);

always @(posedge queue_0_clock) begin
    queue_0 <= popping & (queue_count >= 2'd2) ? queue_1 : returned_word;
end

always @(posedge queue_1_clock) begin
    queue_1 <= popping & (queue_count == 2'd3) ? queue_2 : returned_word;
end

always @(posedge queue_2_clock) begin
    queue_2 <= returned_word;
end

// ACCUMULATOR MACROS
// A load write and an unload read never share a cycle, because a read waits for the write.

wire acc_load = write_pending & ~write_mask;

genvar macro;
generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : port
        localparam [1:0] INDEX = macro;
        assign acc_write[macro] = acc_load & (write_target[9:8] == INDEX);
        assign acc_enable[macro] = acc_write[macro] | (read_start & (read_count[9:8] == INDEX));
        assign acc_wdata[64*macro +: 64] = write_data;
    end
endgenerate

assign acc_addr = acc_load ? write_target[7:0] : read_count[7:0];

// MASK READS
// mask_value gives the coefficient of the mask_step seen two cycles earlier. The macro is read only
// when the word changes or has been written since, and the word read is kept, because the kit model
// returns an unknown word after a cycle without a read.

wire [9:0] quotient_remainder = divide_by_three(mask_step);
reg [7:0] mask_word;
reg [1:0] mask_field;
reg [7:0] last_word;
reg mask_stale;
reg reading;
reg [1:0] read_field;
reg [33:0] kept_word;

wire mask_load = write_pending & write_mask;
wire mask_read = ~mask_load & (mask_stale | (mask_word != last_word));
wire [33:0] current_word = reading ? mask_rdata : kept_word;

assign mask_write = mask_load;
assign mask_enable = mask_load | mask_read;
assign mask_addr = mask_load ? write_target[7:0] : mask_word;
assign mask_wdata = {1'b0, write_data[32:0]};
assign mask_value = read_field == 2'd0 ? current_word[10:0] : read_field == 2'd1 ? current_word[21:11] : current_word[32:22];

always @(posedge clk) begin
    mask_word <= quotient_remainder[9:2];
    mask_field <= quotient_remainder[1:0];
    read_field <= mask_field;
end

always @(posedge clk) begin
    if (unit_reset | mask_load) begin
        mask_stale <= 1'b1;
    end else if (mask_read) begin
        mask_stale <= 1'b0;
    end
end

always @(posedge clk) begin
    if (mask_read) begin
        last_word <= mask_word;
    end
end

always @(posedge clk) begin
    if (unit_reset) begin
        reading <= 1'b0;
        kept_word <= 34'd0;
    end else begin
        reading <= mask_read;
        kept_word <= current_word;
    end
end

endmodule
