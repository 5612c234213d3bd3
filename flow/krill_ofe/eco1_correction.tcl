# ============================================================================
# eco1_correction.tcl
# ECO 1 read correction written as a flat netlist
# ============================================================================

# Run as: env ECO_TARGET=DIR yosys -c flow/krill_ofe/eco1_correction.tcl
# The correction is drawn in cells already, so it is only elaborated.

yosys -import
source flow/common.tcl

set target_dir   $::env(ECO_TARGET)
set cell_liberty [lindex [liberty_files $synth_corner] 0]

read_liberty -lib -overwrite $cell_liberty
read_slang --top read_correction eco/eco1/read_correction.sv
hierarchy -check -top read_correction
flatten
splitnets -ports
opt_clean -purge
check -assert -mapped
tee -o $target_dir/correction_stat.txt stat -liberty $cell_liberty
write_verilog -noattr -noexpr -nohex -nodec $target_dir/read_correction.v
