// Four-state check that no control output of trona_bru is unknown once the resets have acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

reg clk = 1'b0;
reg reg_clk = 1'b0;
reg rst_n = 1'b0;
reg reg_rst_n = 1'b0;
reg key_valid = 1'b0;
reg [127:0] key_data = 128'd0;
reg ct_in_valid = 1'b0;
reg [63:0] ct_in_data = 64'd0;
reg ct_out_ready = 1'b0;
reg csr_req = 1'b0;
reg csr_write = 1'b0;
reg [15:0] csr_addr = 16'd0;
reg [31:0] csr_wdata = 32'd0;
reg scan_en = 1'b0;
reg test_mode = 1'b0;
reg [7:0] scan_in = 8'd0;
wire key_ready;
wire ct_in_ready;
wire ct_out_valid;
wire [63:0] ct_out_data;
wire csr_ack;
wire [31:0] csr_rdata;
wire [7:0] scan_out;
integer cycle;
integer unknown;

trona_bru dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .ct_in_valid(ct_in_valid),
    .ct_in_ready(ct_in_ready),
    .ct_in_data(ct_in_data),
    .ct_out_valid(ct_out_valid),
    .ct_out_ready(ct_out_ready),
    .ct_out_data(ct_out_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

always #0.469 clk = ~clk;
always #2.5 reg_clk = ~reg_clk;

// Both resets start together from an unknown state. The register reset ends first, and the core
// reset is held for its minimum length after that.
initial begin
    #40;
    reg_rst_n = 1'b1;
    #20;
    rst_n = 1'b1;
end

// CONTROL OUTPUTS
initial begin
    unknown = 0;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
        @(posedge clk);
        #0.1;
        if (cycle >= 4) begin
            if (^{key_ready, ct_in_ready, ct_out_valid} === 1'bx) begin
                unknown = unknown + 1;
                $display("XCHECK cycle %0d: key_ready %b ct_in_ready %b ct_out_valid %b", cycle, key_ready, ct_in_ready, ct_out_valid);
            end
        end
        if (cycle >= 16 && (csr_ack === 1'bx)) begin
            unknown = unknown + 1;
            $display("XCHECK cycle %0d: csr_ack %b", cycle, csr_ack);
        end
    end
    if (unknown == 0) begin
        $display("XCHECK PASS: no unknown control output in 400 cycles after the resets acted");
    end else begin
        $display("XCHECK FAIL: %0d unknown control outputs", unknown);
    end
    $finish;
end

endmodule
