# ============================================================================
# route.tcl
# Routing stage: global route, antennas, fill, detailed route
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
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair after global route
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
repair_setup
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $max_buffer_percent
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_incremental.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 20
check_antennas -report_file $report_dir/route_antennas_global.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: decap cells are kept out of the rows.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
  -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------
save_stage route
estimate_parasitics -global_routing
report_summary route
report_unit_paths route
