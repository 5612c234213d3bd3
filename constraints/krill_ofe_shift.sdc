# ============================================================================
# krill_ofe_shift.sdc
# Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period  40.000 [get_ports clk]
create_clock -name tck -period 100.000 [get_ports tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In test mode rst_n bypasses the reset synchronizer and drives the core reset
# directly, and the memory enables are forced off.
set_case_analysis 1 [get_ports test_mode]

# Scan flops take the chain and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.010                         [all_outputs]
set_max_fanout   8                             [current_design]

# Port budgets count from the mean clock arrival at the registers. Before the
# tree this gives the plain clock, after it a reference pin at every corner.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set test_clock [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# clk: tile stream
# ----------------------------------------------------------------------------

# The functional ports keep their budgets against the slower shift clock.
set tile_inputs  [get_ports {s_tile_tdata s_tile_tvalid s_tile_tlast}]
set tile_outputs [get_ports s_tile_tready]

set_input_delay  {*}$core_clock -max 3.5 $tile_inputs
set_input_delay  {*}$core_clock -min 0.0 $tile_inputs
set_output_delay {*}$core_clock -max 3.9 $tile_outputs
set_output_delay {*}$core_clock -min 0.0 $tile_outputs

# ----------------------------------------------------------------------------
# clk: flow stream
# ----------------------------------------------------------------------------

set flow_inputs  [get_ports m_flow_tready]
set flow_outputs [get_ports {m_flow_tdata m_flow_tvalid m_flow_tlast}]

set_input_delay  {*}$core_clock -max 3.5 $flow_inputs
set_input_delay  {*}$core_clock -min 0.0 $flow_inputs
set_output_delay {*}$core_clock -max 3.9 $flow_outputs
set_output_delay {*}$core_clock -min 0.0 $flow_outputs

# ----------------------------------------------------------------------------
# clk: register port
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_we reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]

set_input_delay  {*}$core_clock -max 4.3 $register_inputs
set_input_delay  {*}$core_clock -min 0.0 $register_inputs
set_output_delay {*}$core_clock -max 4.3 $register_outputs
set_output_delay {*}$core_clock -min 0.0 $register_outputs

# ----------------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------------

# The tester drives scan_in and strobes scan_out a quarter of the 40 ns shift
# period from the clock edge, which leaves 30 ns for the chain ends.
set scan_inputs  [get_ports scan_in]
set scan_outputs [get_ports scan_out]

set_input_delay  {*}$core_clock -max 10.0 $scan_inputs
set_input_delay  {*}$core_clock -min  0.0 $scan_inputs
set_output_delay {*}$core_clock -max 10.0 $scan_outputs
set_output_delay {*}$core_clock -min  0.0 $scan_outputs

# ----------------------------------------------------------------------------
# clk: core reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches every core flop through the test-mode
# bypass. The tester releases it with the clock low, so the release is bounded
# to half a shift period in place of a recovery check, and removal is not
# checked.
set_max_delay  20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                      -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# tck: test data register
# ----------------------------------------------------------------------------

set tap_inputs  [get_ports {tap_sel tap_capture tap_shift tap_update tap_tdi}]
set tap_outputs [get_ports tap_tdo]

set_input_delay  {*}$test_clock -max 50.0 $tap_inputs
set_input_delay  {*}$test_clock -min  0.0 $tap_inputs
set_output_delay {*}$test_clock -max 50.0 $tap_outputs
set_output_delay {*}$test_clock -min  0.0 $tap_outputs

# ----------------------------------------------------------------------------
# tck: test reset
# ----------------------------------------------------------------------------

# trst_n is asynchronous and resets every TCK-domain flop directly. It is
# released while the TAP holds tap_sel low, so each TDR flop reloads its reset
# value and only the done synchronizer samples a live input. Its release is
# bounded to half a TCK period, and removal is not checked.
set_max_delay  50.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold                      -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and tck
# ----------------------------------------------------------------------------

# run enters the core through a two-flop synchronizer and group is sampled
# only after the synchronized run rises. Both are bounded to the functional
# core period, so group settles before run leaves the second stage, and hold
# is not checked across.
set_max_delay  8.695 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold                       -from [get_clocks tck] -to [get_clocks clk]

# done enters the TCK domain through a two-flop synchronizer, and the fail
# bits, tested group and refusal flag are copied only after it rises. They are
# held until the next start and bounded to the functional core period, and
# hold is not checked across.
set_max_delay  8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold                       -from [get_clocks clk] -to [get_clocks tck]
