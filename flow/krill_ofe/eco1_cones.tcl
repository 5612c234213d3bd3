# ============================================================================
# eco1_cones.tcl
# ECO 1 register cones mapped again for delay
# ============================================================================

# Run as: env ECO_TARGET=DIR yosys -c flow/krill_ofe/eco1_cones.tcl
#
# The delay target is a third of the clock period, because the block's
# synthesis, timing with no wires, left a 32-bit carry as a ripple.

yosys -import
source flow/common.tcl

set target_dir   $::env(ECO_TARGET)
set cell_liberty [lindex [liberty_files $synth_corner] 0]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

read_liberty -ignore_miss_func $cell_liberty
read_verilog $target_dir/eco1_cones.v
hierarchy -check -top eco1_cones
flatten
synth -top eco1_cones -run coarse:

set abc_script $target_dir/cones.abc
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set abc_constraints $target_dir/cones.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $abc_driver_cell\nset_load $abc_load_ff"
close $handle
abc -script $abc_script -liberty $cell_liberty {*}$dont_use_args \
  -constr $abc_constraints -D [expr {round($clock_period_ns * 1000 / 3.0)}]

# flatten dropped the cell models, which check needs for pin directions
read_liberty -lib -overwrite $cell_liberty
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
check -assert -mapped
tee -o $target_dir/cones_stat.txt stat -liberty $cell_liberty
write_verilog -noattr -noexpr -nohex -nodec $target_dir/eco1_cones_mapped.v
