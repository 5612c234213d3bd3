# ============================================================================
# grt.tcl
# Global routing stage: global route, repair, antennas
# ============================================================================

source flow/common.tcl
open_stage cts {slow fast}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Track reductions per layer keep the crowded lower layers from filling up,
# which would slow detailed routing most.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_iterations \
  -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary grt_before_repair

# ----------------------------------------------------------------------------
# Repair after global route
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
repair_setup
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $max_buffer_percent \
  -max_utilization $utilization_max_pct
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_incremental.rpt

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
