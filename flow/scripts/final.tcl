# ============================================================================
# final.tcl
# Final stage: checks, netlist, DEF and database
# ============================================================================

source flow/common.tcl
open_stage route {slow fast}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $report_dir/final_antennas.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# insert_buffer numbers a buffer and its output net apart, and the two can
# meet: run 25 held a net and a buffer both named clock_port_pin_delay9165,
# which no Verilog reader takes and which cost four nets their parasitics in
# sign-off. Such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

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
