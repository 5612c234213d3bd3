# ============================================================================
# eco2.tcl
# Spare cell clusters on release 1.2's routed database
# ============================================================================

# Run as: env ECO_SOURCE=build/eco1/build/krill_ofe ECO_TARGET=build/eco2/build/krill_ofe \
#           openroad -exit -no_init -threads N flow/krill_ofe/eco2.tcl

source flow/common.tcl
source flow/krill_ofe/eco_steps.tcl

set eco_name   eco2
set source_dir $::env(ECO_SOURCE)
set target_dir $::env(ECO_TARGET)
set report_dir $target_dir/reports
file mkdir $report_dir

read_db $source_dir/final.odb
set_layer_limits
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set report [open $report_dir/eco2.report w]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
remove_fillers
set start_cells [cell_snapshot]
set start_nets [net_snapshot]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# eco2_sites.py gives each cell's master, free site and its row's DEF
# orientation. The tie net of each input follows the tie-off of the ECO 2
# specification.
set tie_pins {
  flop       {D low_0 SCD low_0 SCE low_0 CLK low_0 RESET_B high}
  mux        {A0 low_0 A1 low_0 S low_0}
  xor        {A low_1 B low_1}
  buffer     {A high}
  aoi        {A1 low_1 A2 low_1 B1 low_1}
  nand       {A high B high}
  nor        {A low_1 B low_1}
  inv_0      {A low_1}
  inv_1      {A high}
  tie_high   {L_HI high}
  tie_low_0  {L_LO low_0}
  tie_low_1  {L_LO low_1}
}

source $target_dir/eco2_sites.tcl

set added_cells {}
set spare_nets [dict create]
foreach cell $spare_cells {
  lassign $cell index role master x y orientation
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${index}_$role]
  foreach {pin tie} [dict get $tie_pins $role] {
    set name spare_${index}_$tie
    if {![dict exists $spare_nets $name]} {
      dict set spare_nets $name [odb::dbNet_create $block $name]
    }
    [$inst findITerm $pin] connect [dict get $spare_nets $name]
  }
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orientation]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added_cells $inst
}
set clusters [llength [lsort -unique [lmap cell $spare_cells {lindex $cell 0}]]]
global_connect
note "spares: $clusters clusters, [llength $added_cells] cells, [dict size $spare_nets] tie nets"

legalize_new

# Spares stay as placed and sized through every later repair
foreach inst $added_cells {
  $inst setDoNotTouch 1
}
dict for {name net} $spare_nets {
  $net setDoNotTouch 1
}

set moved 0
foreach cell $spare_cells inst $added_cells {
  if {[$inst getLocation] ne [lrange $cell 3 4]} {
    incr moved
  }
}
note "legalization: $moved spare cells moved from their free sites"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set changed [changed_nets $start_cells $start_nets]
set destroyed [destroy_wires $changed]
note "routing: [dict size $changed] nets changed, $destroyed wires destroyed"
set handle [open $report_dir/eco2_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle

global_route -end_incremental
route_changed
repair_routed_antennas
route_opens route
delete_extraction

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
note_start_cells
close $report
write_db $target_dir/eco.odb
