# MODE
# Sign-off names the mode in SIGNOFF_MODE. Without it the flow is running, with the functional clocks and the test
# controls left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set shift [expr {$mode eq "shift"}]

# CLOCKS
create_clock -name clk -period [expr {$shift ? 10000 : 938}] [get_ports clk]
create_clock -name reg_clk -period [expr {$shift ? 10000 : 5000}] [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# TEST CONTROLS
# A tile's view has no logic function, so a held value does not pass its feedthrough to the next tile. Each tile's
# own test inputs are therefore held as well.
set test_controls [concat [get_ports {scan_en test_mode}] [get_pins {u_tile_*/scan_en_in u_tile_*/test_mode_in}]]
if {$mode eq "func"} {
  # Functional mode holds scan enable and test mode low.
  set_case_analysis 0 $test_controls
} elseif {$shift} {
  # Shift mode holds scan enable and test mode high.
  set_case_analysis 1 $test_controls
} else {
  # The flow leaves the test controls free so that shift paths get hold repair. They change only between shift
  # and capture, a 10 ns shift period apart, so their paths get ten core cycles.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  # The hold check of those paths stays at the launch edge.
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# SPARE RESULT BITS
# Each tile drives bits 140 to 137 of its own return slot, the spare top bits of the result word, from a tie cell,
# which its timing view cannot show. They are held at 0 here, so that the next tile's inputs on them are not taken
# for unconstrained endpoints.
set_case_analysis 0 [get_pins {u_tile_*/ret_out[137] u_tile_*/ret_out[138] u_tile_*/ret_out[139] u_tile_*/ret_out[140]}]

# SCAN OUTPUTS
if {$mode eq "flow"} {
  # The tester reads the scan outputs only in shift, at 10 ns, so the flow gives their paths ten core cycles, as it
  # does the test controls. Sign-off times them in each mode as they stand.
  set_multicycle_path -setup 10 -to [get_ports scan_out*]
  # The hold check of those paths stays at the launch edge.
  set_multicycle_path -hold 9 -to [get_ports scan_out*]
}

# DRIVERS AND LOADS
# A timing view is written without the drivers, since write_timing_model counts a driving cell into every arc, the
# clock's included.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set key_inputs [get_ports {key_valid key_data*}]
set stream_inputs [get_ports {ct_in_valid ct_in_data* ct_out_ready}]
set stream_outputs [get_ports {ct_in_ready ct_out_valid ct_out_data*}]
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set reset_inputs [get_ports {rst_n reg_rst_n}]
# Chain 0 enters at a register-port flop, so scan_in[0] takes its budget from the register clock in every mode. The
# kit's scan flop times its scan input whatever scan enable holds, so the path exists in func as well. From the core
# clock it was a crossing whose bound also carried the core tree's insertion delay, and in shift its hold check took
# the input 340 to 490 ps after the first flop's own clock.
set core_test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_0_input [get_ports {scan_in[0]}]

if {$shift} {
  set_input_delay {*}$core -max 4000 [concat $key_inputs $stream_inputs $core_test_inputs [get_ports rst_n]]
  set_input_delay {*}$core -min 0 [concat $key_inputs $stream_inputs $core_test_inputs [get_ports rst_n]]
  set_output_delay {*}$core -max 4000 [concat [get_ports key_ready] $stream_outputs [get_ports scan_out*]]
  set_output_delay {*}$core -min 0 [concat [get_ports key_ready] $stream_outputs [get_ports scan_out*]]
  set_input_delay {*}$register -max 4000 [concat $csr_inputs $chain_0_input [get_ports reg_rst_n]]
  set_input_delay {*}$register -min 0 [concat $csr_inputs $chain_0_input [get_ports reg_rst_n]]
  set_output_delay {*}$register -max 4000 $csr_outputs
  set_output_delay {*}$register -min 0 $csr_outputs
} else {
  set_input_delay {*}$core -max 470 $key_inputs
  set_input_delay {*}$core -min 0 $key_inputs
  set_output_delay {*}$core -max 470 [get_ports key_ready]
  set_output_delay {*}$core -min 0 [get_ports key_ready]

  set_input_delay {*}$core -max 375 $stream_inputs
  set_input_delay {*}$core -min 0 $stream_inputs
  set_output_delay {*}$core -max 375 $stream_outputs
  set_output_delay {*}$core -min 0 $stream_outputs

  set_input_delay {*}$register -max 2250 $csr_inputs
  set_input_delay {*}$register -min 0 $csr_inputs
  set_output_delay {*}$register -max 2250 $csr_outputs
  set_output_delay {*}$register -min 0 $csr_outputs

  set_output_delay {*}$core -max 470 [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]
}
if {!$shift} {
  set_input_delay {*}$core -max 470 $core_test_inputs
  set_input_delay {*}$core -min 0 $core_test_inputs
  set_input_delay {*}$register -max 470 $chain_0_input
  set_input_delay {*}$register -min 0 $chain_0_input
}
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 470 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$register -max 470 [get_ports reg_rst_n]
  set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
}

# CROSSINGS
# The register port and the core meet only in the request and acknowledge handshake, whose held data settles
# before the synchronized request is seen, so the crossing is bounded to one core period instead of being timed
# between unrelated edges. A port of one clock reaches a port of the other only through the test-mode reset bypass,
# which the flow's exceptions below and sign-off's case analysis take out. In shift both clocks come from the tester
# in phase, so every path between them is timed as it stands, the scan hand-over through the lockup latch among
# them. The crossings name the clocks, not their registers: the flow replaces every flop with its scan twin after
# reading these constraints, and an exception that listed the flops lost them with the old instances (run
# top-cts-4, where the bound from the core to the register clock had become a bound from the core to everything).
if {!$shift} {
  set_max_delay 938 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # The same handshake seen from the core side: acknowledge and read data to the register clock.
  set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  # A crossing has no hold relation between the two clocks, since the synchronizer takes any arrival.
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  # The same for the way back.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
if {$shift} {
  # In shift every flop takes its scan input, so the D inputs of the core's flops capture nothing from the register
  # port's flops. Their hold checks between the two clocks are left out, and the scan path keeps its own.
  set_false_path -hold -from [get_clocks reg_clk] \
    -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
}
if {$mode eq "flow"} {
  # With the test controls free, the reset bypass joins ports of the two clocks. Those paths run only in shift,
  # where sign-off times them with both clocks in phase, so the flow leaves them out.
  set_false_path -from [get_ports {test_mode scan_en rst_n}] -to $csr_outputs
  # Scan enable and test mode reach the register clock's flops only between shift and capture.
  set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks reg_clk]
  # The same from the register reset to the core's gated outputs.
  set_false_path -from [get_ports reg_rst_n] -to [concat [get_ports key_ready] $stream_outputs]
}

# RESETS
if {$mode eq "func"} {
  # The reset pins take their input delay from the clock's edge at the port, with no reference pin, so that the bound
  # below counts from the pin. From a port budget's reference register it would also carry the core tree's insertion
  # delay of about 775 ps.
  set_input_delay 0 -clock clk [get_ports rst_n]
  set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
  # Both resets reach only their two-flop synchronizers here, since test mode is held low, so their paths are bounded
  # to one core period and not timed against a clock edge.
  set_max_delay 938 -ignore_clock_latency -from $reset_inputs
  # An asynchronous assertion has no hold relation to any clock.
  set_false_path -hold -from $reset_inputs
} elseif {!$shift} {
  # With the test controls free, the reset pins also reach every register and the gated outputs through the
  # test-mode bypass, which is used only in shift at 10 ns. The flow gives them ten core cycles like the test controls.
  set_multicycle_path -setup 10 -from $reset_inputs
  # The hold check of those paths stays at the launch edge.
  set_multicycle_path -hold 9 -from $reset_inputs
}
# In shift the test-mode bypass drives every register straight from the reset pins, which the tester then moves
# like any other input, so they are timed with the shift port budgets above.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
