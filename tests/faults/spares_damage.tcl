# ============================================================================
# spares_damage.tcl
# Spares fault: one cluster removed, one input open
# ============================================================================

# check-spares must fail on the copy, because cluster 1 is gone and input A
# of cluster 2's NAND2 is cut from its tie. The source database is only read.
# The database refuses to remove or disconnect a dont_touch cell or net, so
# the flag is cleared on what is cut and set again on what stays.
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

set nand [$block findInst spare_2_nand]
set tie [expr {$nand eq "NULL" ? "NULL" : [[$nand findITerm A] getNet]}]
if {$tie eq "NULL"} {
  puts "FAULT: no spare_2_nand with input A tied"
  exit 1
}

# Cluster 1
set nets {}
foreach net [$block getNets] {
  if {[string match spare_1_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_1_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
if {$removed == 0} {
  puts "FAULT: no cluster 1"
  exit 1
}

# NAND2 input
set flags [list [$nand isDoNotTouch] [$tie isDoNotTouch]]
$nand setDoNotTouch 0
$tie setDoNotTouch 0
[$nand findITerm A] disconnect
$nand setDoNotTouch [lindex $flags 0]
$tie setDoNotTouch [lindex $flags 1]

puts "FAULT: $removed cells of cluster 1 removed, spare_2_nand/A open"
write_db $::env(FAULT_COPY)
