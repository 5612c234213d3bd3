# ============================================================================
# cts.tcl
# Clock tree stage: tree, propagated clocks, timing repair
# ============================================================================

source flow/common.tcl
open_stage place {slow fast}
set_dont_use [concat $dont_use_cells $repair_dont_use]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
source flow/krill_ofe/clock.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# The SDC is read again with the tree built, so that the port budgets count
# from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree cts_before_repair

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# The core reset tree was held from repair through placement only. From here
# hold repair may pad it for removal, and antenna repair may reach its nets.
unset_dont_touch [get_nets reset_*]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_setup
repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $max_buffer_percent \
  -max_utilization $utilization_max_pct
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Save and report
# ----------------------------------------------------------------------------
global_connect
save_stage cts
report_summary cts
report_unit_paths cts
report_clock_tree cts
report_clock_skew > $report_dir/cts.skew
