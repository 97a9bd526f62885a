// Register port, turning each csr handshake on reg_clk into one access on clk.
module bru_register_port (
    input reg_clk,
    input reg_reset,
    input csr_req,
    input csr_write,
    input [15:0] csr_addr,
    input [31:0] csr_wdata,
    output csr_ack,
    output [31:0] csr_rdata,
    input clk,
    input core_reset,
    input access_wait,
    output access_valid,
    output access_write,
    output [15:0] access_addr,
    output [31:0] access_wdata,
    input [31:0] access_rdata
);

// The unit registers the synchronized reset once more, so that its fanout and the clock-gate
// enables that it opens start from a register inside the unit (design review D6). Every unit
// and the first tile leave reset in the same cycle.
reg unit_core_reset;

always @(posedge clk) begin
    unit_core_reset <= core_reset;
end

// REGISTER CLOCK DOMAIN

reg request_level;
reg acknowledged;
reg [31:0] read_data;
wire acknowledge_synced;
wire accept;
wire complete;

// Held request and read data cross between the clocks without synchronizers. The held request is used only while request_synced is high, and it holds from the accept until csr_req falls, which the core sees before any new accept. The read data is qualified by acknowledge_synced.
reg held_write;
reg [15:0] held_addr;
reg [31:0] held_wdata;
reg [31:0] held_rdata;

// csr_ack falls in the cycle after csr_req, while the core can still be acknowledging. A request is taken only once that acknowledge is seen low. The same rule keeps a request that follows a reset of this domain alone from completing on the acknowledge of the dropped one.
// An acknowledge that the core raises just before a request ends, withdrawn or through a core reset, can still be in the core or in the first synchronizer stage, so no request is taken for two edges after request_level falls.
reg [1:0] request_history;

always @(posedge reg_clk) begin
    request_history <= {request_history[0], request_level};
end

assign accept = csr_req & ~request_level & ~(|request_history) & ~acknowledge_synced;
assign complete = request_level & acknowledge_synced;

always @(posedge reg_clk) begin
    if (reg_reset | ~csr_req) begin
        request_level <= 1'b0;
    end else if (accept) begin
        request_level <= 1'b1;
    end
end

always @(posedge reg_clk) begin
    if (accept) begin
        held_write <= csr_write;
        held_addr <= csr_addr;
        held_wdata <= csr_wdata;
    end
end

always @(posedge reg_clk) begin
    if (reg_reset | ~csr_req) begin
        acknowledged <= 1'b0;
    end else if (complete) begin
        acknowledged <= 1'b1;
    end
end

always @(posedge reg_clk) begin
    if (reg_reset) begin
        read_data <= 32'd0;
    end else if (complete) begin
        read_data <= held_rdata;
    end
end

assign csr_ack = acknowledged & ~reg_reset;
assign csr_rdata = read_data;

// HANDSHAKE SYNCHRONIZERS

wire request_synced;
wire register_reset_synced;
reg acknowledge_level;

bru_sync #(
    .WIDTH(1)
) u_request_sync (
    .clk(clk),
    .data_in(request_level),
    .data_out(request_synced)
);

bru_sync #(
    .WIDTH(1)
) u_register_reset_sync (
    .clk(clk),
    .data_in(reg_reset),
    .data_out(register_reset_synced)
);

bru_sync #(
    .WIDTH(1)
) u_acknowledge_sync (
    .clk(reg_clk),
    .data_in(acknowledge_level),
    .data_out(acknowledge_synced)
);

// CORE CLOCK DOMAIN

reg access_served;

// An access stays pending while access_wait is high, and it is performed and acknowledged in the first cycle without it.
wire access_done = access_valid & ~access_wait;

assign access_valid = request_synced & ~access_served & ~unit_core_reset;
assign access_write = held_write;
assign access_addr = held_addr;
assign access_wdata = held_wdata;

// access_served has no reset. A request that was served just before a core reset is then acknowledged again when the reset ends, and is not performed a second time.
// A request that is high while both domains are in reset is marked as served without an access. It is left over from power-up or dropped by the register-port reset, and the core reset can end before the request level has fallen.
always @(posedge clk) begin
    if (~request_synced) begin
        access_served <= 1'b0;
    end else if (access_done | (unit_core_reset & register_reset_synced)) begin
        access_served <= 1'b1;
    end
end

always @(posedge clk) begin
    if (unit_core_reset) begin
        acknowledge_level <= 1'b0;
    end else begin
        acknowledge_level <= request_synced & (access_served | access_done);
    end
end

always @(posedge clk) begin
    if (access_done) begin
        held_rdata <= access_rdata;
    end
end

endmodule
