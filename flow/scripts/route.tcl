# ============================================================================
# route.tcl
# Detailed routing stage: fill, detailed route, antenna check
# ============================================================================

source flow/common.tcl
open_stage grt {slow fast}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: decap cells are kept out of the rows. Fill placed before
# detailed routing comes out clean.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The layer range is the one that open_stage sets.
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1

# ----------------------------------------------------------------------------
# Antenna repair on the routed wires
# ----------------------------------------------------------------------------
# The first detailed route leaves antenna violations that the global-route
# repair did not foresee (49 nets in run 19). Diodes are added by the routed
# wires, the fill is taken out and put back around them, and the router
# runs again.
set round 0
while {[check_antennas -report_file $report_dir/route_antennas_$round.rpt] > 0 &&
       $round < $antenna_rounds} {
  incr round
  remove_fillers
  repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $report_dir/route_drc_$round.rpt -droute_end_iter $droute_iterations -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.rpt

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------
save_stage route
report_summary route
