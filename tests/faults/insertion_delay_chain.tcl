# ============================================================================
# insertion_delay_chain.tcl
# Insertion fault: delay cells ahead of one register
# ============================================================================

# Twelve delay cells are put between one register's clock pin and its clock
# net in a copy of the database, which puts that pin well over the 3.0 ns
# insertion limit at the slow corner. check-insertion must fail on the copy.
read_db $::env(FAULT_SOURCE)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set victim ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "FAULT: no register found"
  exit 1
}
# The ECO databases hold their start cells dont_touch, which blocks the
# rewiring (ODB-0370).
$victim setDoNotTouch 0
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
lassign [$victim getLocation] x y

for {set index 0} {$index < 12} {incr index} {
  set delay [odb::dbInst_create $block $master fault_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block fault_clock_$index]
  [$delay findITerm X] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
puts "FAULT: [$victim getName]/CLK behind 12 delay cells"
write_db $::env(FAULT_COPY)
