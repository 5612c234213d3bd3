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
check_antennas -report_file $report_dir/route_antennas.rpt

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------
save_stage route
report_summary route
