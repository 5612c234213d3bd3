# ============================================================================
# grt.tcl
# Global routing stage: global route, repair, antennas
# ============================================================================

source flow/common.tcl
open_stage cts {slow fast}
set_dont_use [concat $dont_use_cells $repair_dont_use]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Track reductions per layer keep the crowded lower layers from filling up,
# which would slow detailed routing most.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_iterations -critical_nets_percentage $grt_critical_pct \
  -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary grt_before_repair

# ----------------------------------------------------------------------------
# Repair after global route
# ----------------------------------------------------------------------------
# The resizer routes the nets that it changes itself, and the legalizer's
# moves are rerouted after it, so the routes that the next round times are
# the ones that detailed routing follows. A full reroute after run 26's first
# repair detoured the long nets of the flow banks again (-0.620 to -2.570 ns).
for {set round 1} {$round <= $grt_repair_rounds} {incr round} {
  repair_design -max_wire_length $max_wire_um -slew_margin $grt_slew_margin \
    -cap_margin $grt_cap_margin
  repair_setup
  repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $max_buffer_percent \
    -max_utilization $utilization_max_pct
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_$round.rpt
  estimate_parasitics -global_routing
  report_summary grt_repair_$round
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/grt_antennas.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------
global_connect
save_stage grt
estimate_parasitics -global_routing
report_summary grt
report_unit_paths grt
report_clock_tree grt
