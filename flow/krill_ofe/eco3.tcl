# ============================================================================
# eco3.tcl
# Functional ECO 3 on release 1.3's routed database
# ============================================================================

# Run as: env ECO_SOURCE=build/eco2/build/krill_ofe ECO_TARGET=build/eco3/build/krill_ofe \
#           openroad -exit -no_init -threads N flow/krill_ofe/eco3.tcl

source flow/common.tcl
source flow/krill_ofe/eco_steps.tcl

set eco_name   eco3
set source_dir $::env(ECO_SOURCE)
set target_dir $::env(ECO_TARGET)
set report_dir $target_dir/reports
file mkdir $report_dir

read_db $source_dir/final.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set_layer_limits
set_dont_use [concat $dont_use_cells $repair_dont_use]
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set report [open $report_dir/eco3.report w]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Release 1.2 holds its start cells and release 1.3 its spares with
# dont_touch, and OpenDB refuses to change a pin of a held cell or net
# (ODB-0370, ODB-0372). The holds are lifted for the patch and put back on
# every cell and net that is left at the end.
remove_fillers
set start_cells [cell_snapshot]
set start_nets [net_snapshot]
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
}
note "holds lifted: [llength $held_cells] cells, [llength $held_nets] nets"
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc pin_net {reference} {
  set inst [find_inst [string range $reference 0 [expr {[string last / $reference] - 1}]]]
  set iterm [$inst findITerm [lindex [split $reference /] end]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin $reference has no net"
  }
  return $net
}

# An input port's loads sit behind its input buffer.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match input* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [[$inst findITerm X] getNet]
      }
    }
  }
  return $net
}

set constant_nets [dict create]

proc constant_net {value} {
  if {![dict exists $::constant_nets $value]} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco3_tie_$value]
    set net [odb::dbNet_create $::block eco3_tie_net_$value]
    [$inst findITerm $pin] connect $net
    lappend ::added_cells $inst
    dict set ::constant_nets $value $net
  }
  dict get $::constant_nets $value
}

proc resolve {reference} {
  set kind [lindex [split $reference :] 0]
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch -- $kind {
    new      { set net [$::block findNet $name] }
    port     { set net [port_net $name] }
    output   { set net [pin_net $name] }
    constant { set net [constant_net $name] }
    default  { error "unknown reference $reference" }
  }
  if {$net eq "NULL"} {
    error "reference $reference has no net"
  }
  return $net
}

set added_cells {}
set added_registers {}
set reconnections {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master connections} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell_master [db_name $name]]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend ::added_cells $inst
  return $inst
}

proc eco_register {name master connections} {
  set inst [eco_cell $name $master $connections]
  lappend ::added_registers $inst
}

proc eco_reconnect {name pin reference} {
  lappend ::reconnections [list $name $pin [resolve $reference]]
}

proc unloaded_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr outputs
        if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
          incr loaded
        }
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      incr count
    }
  }
  return $count
}

set unloaded_before [unloaded_count]
source $target_dir/eco3_patch.tcl
foreach item $reconnections {
  lassign $item name pin net
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
note "patch: [llength $added_cells] cells, [llength $added_registers] registers, [llength $reconnections] pins moved"

# The cones that the moved pins leave stay in place without loads, since
# [frozen] placement keeps every start cell.
note "cells with no load: [unloaded_count] after the patch, $unloaded_before before"

# Revision 0x03 of ID, as the ECO 2 Specification, section 5, gives it: the
# NOR2B that clears the released bit 0 on an ID read takes a spare low tie
# in place of the read strobe.
set revision_cell [find_inst eco1_correction_62]
set revision_pin  [$revision_cell findITerm A]
if {[[$revision_pin getNet] getName] ne "eco1_correction_net_66"} {
  error "eco1_correction_62/A is on [[$revision_pin getNet] getName], not eco1_correction_net_66"
}
set spare_tie [$block findNet spare_0_low_0]
if {$spare_tie eq "NULL"} {
  error "no spare tie net spare_0_low_0"
}
$revision_pin disconnect
$revision_pin connect $spare_tie
note "revision: eco1_correction_62/A moved from eco1_correction_net_66 to spare_0_low_0"


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A new cell that drives a start register's pin goes beside that register,
# and the rest start at the centre of the MBIST controller's registers. Each
# then moves to the mean of the new cells on its nets, four times over, with
# every start cell locked.
proc register_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match [db_name $pattern] [$inst getName]] && [dict exists $::start_cells [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no register matches $pattern"
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set controller_references {u_memories.u_mbist.*}
set controller_centre [register_centre $controller_references]
note "anchor (dbu): controller $controller_centre"

proc start_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $::start_cells [[$load getInst] getName]]} {
        return [$load getInst]
      }
    }
  }
  return {}
}

foreach inst $added_cells {
  set register [start_load $inst]
  if {$register ne {}} {
    $inst setLocation {*}[$register getLocation]
  } else {
    $inst setLocation {*}$controller_centre
  }
  $inst setPlacementStatus PLACED
}
legalize_new

proc relax_new {cells} {
  foreach inst $cells {
    if {[start_load $inst] ne {}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ![dict exists $::start_cells [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
  }
}

for {set pass 0} {$pass < 4} {incr pass} {
  relax_new $added_cells
  legalize_new
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable
# ----------------------------------------------------------------------------
# Each new register joins the nearest net of its neighbours' tree that has
# fewer than max_fanout loads: the clock at a leaf, so that it sees the same
# insertion as they do. Registers that find no such net within reach share a
# new buffer on the nearest net with a load to spare.
set max_fanout   8
set reach_um     80.0

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  return [$inst getLocation]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_location $iterm]
    }
  }
  return {}
}

proc distance_um {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / [dbu_per_um]}
}

# Nets on one pin of the reference registers and their siblings, and the
# nets that drive them
proc tree_nets {references pin} {
  set leaves [dict create]
  foreach name $references {
    foreach inst [$::block getInsts] {
      if {[string match [db_name $name] [$inst getName]] && [dict exists $::start_cells [$inst getName]]} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set leaves [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  set parents [dict create]
  dict for {name net} $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          dict set parents [[$input getNet] getName] [$input getNet]
        }
      }
    }
  }

  # siblings under the same parents
  dict for {name parent} $parents {
    foreach iterm [$parent getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL"} {
          dict set leaves [$net getName] $net
        }
      }
    }
  }
  list [dict values $leaves] [dict values $parents]
}

proc nearest_with_room {nets point room} {
  set best {}
  foreach net $nets {
    if {[load_count $net] + $room > $::max_fanout} {
      continue
    }
    set where [driver_point $net]
    if {$where eq {}} {
      continue
    }
    set distance [distance_um $where $point]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return $best
}

set hook_buffers 0

proc hook_tree {registers pin references buffer_master from_parents label} {
  lassign [tree_nets $references $pin] leaves parents
  set waiting {}
  set direct 0
  foreach inst $registers {
    set point [$inst getLocation]
    set best [nearest_with_room $leaves $point 1]
    if {$best ne {} && [lindex $best 1] <= $::reach_um} {
      [$inst findITerm $pin] connect [lindex $best 0]
      incr direct
    } else {
      lappend waiting $inst
    }
  }
  set groups 0
  while {[llength $waiting] > 0} {
    set group [lrange $waiting 0 [expr {$::max_fanout - 1}]]
    set waiting [lrange $waiting $::max_fanout end]
    set xs {}
    set ys {}
    foreach inst $group {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set point [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    set best [nearest_with_room [expr {$from_parents ? $parents : $leaves}] $point 1]
    if {$best eq {}} {
      error "no $label net with a load to spare for [llength $group] registers"
    }
    set name eco3_${label}_$::hook_buffers
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $buffer_master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    if {$label eq "clock"} {
      $net setSigType CLOCK
    }
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm X] connect $net
    foreach inst $group {
      [$inst findITerm $pin] connect $net
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend ::added_cells $buffer
    incr ::hook_buffers
    incr groups
  }
  note "$label: $direct registers joined existing nets, $groups new buffers"
}


hook_tree $added_registers CLK     $controller_references sg13g2_buf_8 1 clock
hook_tree $added_registers RESET_B $controller_references sg13g2_buf_4 0 reset
hook_tree $added_registers SCE     $controller_references sg13g2_buf_2 0 scan_enable

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from each scan input through the scan data pins, past
# buffers and delay cells. The new registers, ordered nearest first, go in
# as one segment ahead of the nearest chained register on the controller's
# clock tree, so that the shift path between them sees the skew of one tree
# only. That puts them on the chain that holds the controller, whatever its
# length.
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list $inst $iterm]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      set found [scan_successor [[$inst findITerm X] getNet] [expr {$depth - 1}]]
      if {$found ne {}} {
        return $found
      }
    }
  }
  return {}
}

set chain_of [dict create]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set found [scan_successor $net 16]
    if {$found eq {}} {
      break
    }
    lassign $found inst iterm
    dict set chain_of [$inst getName] $chain
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
note "scan chains before: $chain_lengths"

proc order_nearest {registers} {
  set ordered {}
  set left $registers
  set point [[lindex $left 0] getLocation]
  while {[llength $left] > 0} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $left]} {incr index} {
      set distance [distance_um [[lindex $left $index] getLocation] $point]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $inst
    set point [$inst getLocation]
  }
  return $ordered
}

proc splice_segment {segment candidates} {
  global chain_of chain_added
  set point [[lindex $segment 0] getLocation]
  set best {}
  foreach other $candidates {
    set distance [distance_um [$other getLocation] $point]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $other $distance]
    }
  }
  if {$best eq {}} {
    error "no chained register on the clock tree of [[lindex $segment 0] getName]"
  }
  set next [lindex $best 0]
  set chain [dict get $chain_of [$next getName]]
  set next_scan [$next findITerm SCD]
  set link [$next_scan getNet]
  $next_scan disconnect
  $next_scan connect [[[lindex $segment end] findITerm Q] getNet]
  foreach inst $segment {
    [$inst findITerm SCD] connect $link
    set link [[$inst findITerm Q] getNet]
    dict set chain_of [$inst getName] $chain
  }
  lset chain_added $chain [expr {[lindex $chain_added $chain] + [llength $segment]}]
}

set chain_added [lrepeat $scan_chain_count 0]
set leaves {}
foreach net [lindex [tree_nets $controller_references CLK] 0] {
  lappend leaves [$net getName]
}
set candidates {}
dict for {name chain} $chain_of {
  set other [$block findInst $name]
  if {[[[$other findITerm CLK] getNet] getName] in $leaves} {
    lappend candidates $other
  }
}
splice_segment [order_nearest $added_registers] $candidates
note "scan registers added by chain: $chain_added"
global_connect
legalize_new

# ----------------------------------------------------------------------------
# Boundary buffers
# ----------------------------------------------------------------------------
# A start net that keeps its start loads hands its new loads to a buffer
# beside its driver, or beside the port, so that the released paths see one
# load more and the new cells' distance is the buffer's to drive. Clock,
# reset and scan enable nets and the scan links are left alone.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

set boundary_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $start_nets [$net getName]]} {
    continue
  }
  set new {}
  set kept 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $start_cells [$inst getName]]} {
      incr kept
    } elseif {$pin ni {CLK RESET_B SCE SCD}} {
      lappend new $iterm
    }
  }
  set point [driver_location $net]
  if {[llength $new] == 0 || $kept == 0 || $point eq {}} {
    continue
  }
  set name eco3_boundary_$boundary_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm $new {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend added_cells $buffer
  incr boundary_buffers
}
note "boundary: $boundary_buffers buffers"
legalize_new

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# A net that the patch took past the fanout limit hands its new loads, in
# groups of up to max_fanout, to buffers beside them. repair_design is not
# used here: on placement estimates it would rework nets that the patch
# never touched.
proc new_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $::start_cells [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [load_count $net] <= $max_fanout} {
    continue
  }
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} [new_loads $net]]
  if {[llength $loads] == 0} {
    continue
  }
  while {[load_count $net] > $max_fanout} {
    set excess [expr {[load_count $net] - $max_fanout + 1}]
    set count [expr {min($max_fanout, $excess, [llength $loads])}]
    if {$count < 2 && $excess > 1} {
      error "net [$net getName] keeps [load_count $net] loads"
    }
    set group [lrange $loads 0 [expr {$count - 1}]]
    set loads [lrange $loads $count end]
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set name eco3_fanout_$fanout_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    lappend added_cells $buffer
    incr fanout_buffers
  }
}
note "fanout: $fanout_buffers buffers"
legalize_new

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------
# Every start cell is held, so that repair sizes and buffers the patch
# alone, timed on placement estimates. A move that meets a held cell stops
# the repair, which then sizes only. repair_design is left out, since on
# estimates it would buffer routed start nets.
estimate_parasitics -placement
set start_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    lappend start_insts $inst
  }
}
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
report_worst_slack -max -digits 3
if {[catch {repair_timing -setup -setup_margin $setup_margin_ns -max_utilization $utilization_max_pct \
              -max_buffer_percent $max_buffer_percent} message]} {
  note "repair: full repair stopped ($message), sizing only"
  repair_timing -setup -setup_margin $setup_margin_ns -max_utilization $utilization_max_pct -sequence sizeup
}
if {[catch {repair_timing -hold -hold_margin $hold_margin_ns -max_utilization $utilization_max_pct \
              -max_buffer_percent $max_buffer_percent} message]} {
  note "repair: hold repair stopped ($message)"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && $inst ni $added_cells} {
    lappend added_cells $inst
  }
}
legalize_new

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set changed [changed_nets $start_cells $start_nets]
set destroyed [destroy_wires $changed]
note "routing: [dict size $changed] nets changed, $destroyed wires destroyed"
set handle [open $report_dir/eco3_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle

global_route -end_incremental
route_changed
repair_routed_antennas

# ----------------------------------------------------------------------------
# Extraction and open nets
# ----------------------------------------------------------------------------
route_opens route

delete_extraction

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The holds of the start state go back on what is left of it.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set restored 0
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    incr restored
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
note "holds restored: $restored cells"
note_start_cells
close $report
write_db $target_dir/eco.odb
