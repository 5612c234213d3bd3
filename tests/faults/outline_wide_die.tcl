# ============================================================================
# outline_wide_die.tcl
# Outline fault: a copy with a 2:1 die
# ============================================================================

# check-outline must fail on the copy, because its outline is a third wider
# than 3:2. The source database is only read.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
$die set_xhi [expr {[$die xMin] + 2 * [$die dy]}]
$block setDieArea $die
write_db $::env(FAULT_COPY)
