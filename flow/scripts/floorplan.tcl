# ============================================================================
# floorplan.tcl
# Floorplan stage: netlist to macros, pins, scan and grid
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_physical_views
read_timing_views $synth_corner
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints
set_dont_use $dont_use_cells

# Yosys buffers are dropped and the ties split per load before any sizing.
remove_buffers
foreach {cell port} [concat $tie_low_cell $tie_high_cell] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------
# Scan flops go in before the grid: scan_replace crashes on this kit once the
# power grid is built. Do-not-touch keeps the unscanned registers as they are.
set unscanned [unscanned_registers]
foreach inst $unscanned {
  $inst setDoNotTouch 1
}
set_scan_config
scan_replace
foreach inst $unscanned {
  $inst setDoNotTouch 0
}
puts "scan replacement: [llength $unscanned] registers left unscanned"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
source flow/krill_ofe/floorplan.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/krill_ofe/pdn.tcl

# Cells are not placed yet, so only the grid and the macros are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage floorplan
report_summary floorplan
