# ============================================================================
# final.tcl
# Final stage: checks, netlist, DEF and database
# ============================================================================

source flow/common.tcl
open_stage eco {slow fast}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $report_dir/final_antennas.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

estimate_parasitics -global_routing
report_summary final
report_unit_paths final
