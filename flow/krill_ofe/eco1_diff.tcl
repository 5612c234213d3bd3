# ============================================================================
# eco1_diff.tcl
# Released and patched RTL elaborated for the ECO 1 comparison
# ============================================================================

# Run as: env ECO_RELEASED="FILES" ECO_PATCHED="FILES" ECO_TARGET=DIR yosys -c flow/krill_ofe/eco1_diff.tcl
# eco1_diff.py then compares the two elaborations register by register.

yosys -import
source flow/common.tcl

set target_dir $::env(ECO_TARGET)

foreach {name files} [list released $::env(ECO_RELEASED) patched $::env(ECO_PATCHED)] {
  design -reset
  foreach lib [liberty_files $synth_corner] {
    read_liberty -lib -overwrite $lib
  }
  read_slang --top $design_name -D SYNTHESIS --ignore-assertions {*}$files
  yosys proc
  memory -nomap
  flatten
  opt_clean
  write_json -noscopeinfo $target_dir/diff_$name.json
}
