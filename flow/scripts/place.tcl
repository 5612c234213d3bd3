# ============================================================================
# place.tcl
# Placement stage: global, repair, detailed
# ============================================================================

source flow/common.tcl
open_stage floorplan $synth_corner
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Input ports
# ----------------------------------------------------------------------------
buffer_ports -inputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set placement_args [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_routability} {
  lappend placement_args -routability_driven
}
if {$place_timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched by location once the cells have places. The tie cells
# that held the scan outputs low in the RTL are left without a load.
set_scan_config
execute_dft_plan
eliminate_dead_logic
buffer_ports -outputs
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en and test_mode constant, and repair_design
# skips constant nets, so the case analysis is lifted while the scan enable
# tree and the test-mode nets are buffered.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_constraints

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_setup

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage place
report_summary place
report_unit_paths place
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/place.endpoints
report_design_area
