# ============================================================================
# synth.tcl
# Flat Yosys synthesis to SG13G2 cells
# ============================================================================

yosys -import
source flow/common.tcl

set cell_liberty [lindex [liberty_files $synth_corner] 0]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
file mkdir $build_dir $report_dir

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# SRAMs and the directly instantiated clock-gate cell are black boxes.
foreach lib [liberty_files $synth_corner] {
  read_liberty -lib -overwrite $lib
}

read_slang --top $design_name -D SYNTHESIS --keep-hierarchy --ignore-assertions {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $design_name

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------
# Synchronizer stages must survive register merging and the flattening,
# so they carry keep before any optimization runs.
yosys proc
# read_slang names each elaborated module after its instance (ofe_sync$path).
foreach module $synchronizer_modules {
  setattr -set keep 1 $module\$*/t:\$adff $module\$*/t:\$dff $module\$*/t:\$aldff
}
foreach module $clock_gate_modules {
  setattr -set keep 1 $module\$*/t:sg13g2_*
}
foreach module $sram_wrapper_modules {
  setattr -set keep 1 $module\$*/t:\$adff $module\$*/t:\$dff $module\$*/t:\$aldff
}

synth -flatten -top $design_name -run :fine -extra-map +/choices/kogge-stone.v
synth -top $design_name -run fine: -extra-map +/choices/kogge-stone.v
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $cell_liberty {*}$dont_use_args
opt

setundef -zero

# The delay-oriented map with sizing meets the clock better on this kit than
# the default script, for a few percent more area.
set abc_script $build_dir/synth.abc
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set abc_constraints $build_dir/synth.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $abc_driver_cell\nset_load $abc_load_ff"
close $handle

set period_ps [expr {round($clock_period_ns * 1000)}]
abc -script $abc_script -liberty $cell_liberty {*}$dont_use_args \
  -constr $abc_constraints -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------
tee -o $report_dir/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [liberty_files $synth_corner] {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Cell count without the ABC buffers (removed at the floorplan) and ties
set logic_cells 0
set buffer_cells 0
set tie_cells 0
set logic_area 0.0
set handle [open $report_dir/synth_stat.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\d+)\s+([\d.Ee+-]+)\s+(sg13g2_\w+)\s*$} $line -> count area cell]} {
    continue
  }
  if {[string match sg13g2_buf_* $cell]} {
    incr buffer_cells $count
  } elseif {[string match sg13g2_tie* $cell]} {
    incr tie_cells $count
  } else {
    incr logic_cells $count
    set logic_area [expr {$logic_area + $area}]
  }
}
close $handle
set handle [open $report_dir/synth.summary w]
foreach {key value} [list logic_cells $logic_cells logic_area_um2 [format %.0f $logic_area] \
                       buffers $buffer_cells ties $tie_cells] {
  puts [format "%-26s %s" $key $value]
  puts $handle [format "%-26s %s" $key $value]
}
close $handle
if {$logic_cells == 0} {
  error "no cell counted in $report_dir/synth_stat.txt"
}
