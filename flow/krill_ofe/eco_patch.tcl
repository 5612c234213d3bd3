# ============================================================================
# eco_patch.tcl
# Steps of the functional ECOs on a routed database
# ============================================================================

# The sourcing script sets eco_name, block, report, target_dir and
# report_dir, and start_cells and start_nets once it has taken the start
# state. A patch list (ECO_patch.tcl) makes cells and nets with eco_net,
# eco_cell and eco_register, and moves pins with eco_reconnect.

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
  lassign [split $reference /] - pin
  set inst [find_inst [string range $reference 0 [expr {[string last / $reference] - 1}]]]
  set iterm [$inst findITerm [lindex [split $reference /] end]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin $reference has no net"
  }
  return $net
}

# An input port is taken after its port buffer where it has one; the new
# loads of a port without one go behind a buffer of their own below.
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
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${::eco_name}_tie_$value]
    set net [odb::dbNet_create $::block ${::eco_name}_tie_net_$value]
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
    input    { set net [pin_net $name] }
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

# Reconnections wait until every cell is made, since a patch can read the
# released next states from the pins that they move.
proc eco_reconnect {name pin reference} {
  lappend ::reconnections [list $name $pin [resolve $reference]]
}

proc apply_reconnections {} {
  global reconnections added_cells added_registers
  foreach item $reconnections {
    lassign $item name pin net
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  note "patch: [llength $added_cells] cells, [llength $added_registers] registers, [llength $reconnections] pins moved"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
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

# A new cell that drives a start register's pin goes beside that register.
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

# Each new cell moves to the mean of the new cells on its nets. Start cells
# are left out of the mean, and a cell that drives a start register stays
# beside it.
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
    if {$best eq {} && !$from_parents} {
      set best [nearest_with_room $parents $point 1]
    }
    if {$best eq {}} {
      error "no $label net with a load to spare for [llength $group] registers"
    }
    set name ${::eco_name}_${label}_$::hook_buffers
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

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from each scan input through the scan data pins, past
# buffers and delay cells.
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

proc trace_chains {} {
  global block scan_chain_count chain_of chain_lengths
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
}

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

# ----------------------------------------------------------------------------
# Boundary and fanout buffers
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

# The buffered copy of a net with room for count more loads, the emptiest
proc buffered_copy {net count} {
  set best {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set copy [[$inst findITerm X] getNet]
    if {$copy eq "NULL" || [$copy getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads [load_count $copy]
    if {$loads + $count <= $::max_fanout && ($best eq {} || $loads < [lindex $best 1])} {
      set best [list $copy $loads]
    }
  }
  lindex $best 0
}

# A start net that its start loads already fill hands its new loads to a
# buffered copy of itself with room, such as an earlier ECO's boundary
# buffer, rather than to a buffer of its own that would overload it.
proc add_boundary_buffers {} {
  global block start_nets start_cells added_cells eco_name max_fanout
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
    if {$kept + 1 > $max_fanout} {
      set copy [buffered_copy $net [llength $new]]
      if {$copy ne {}} {
        foreach iterm $new {
          $iterm disconnect
          $iterm connect $copy
        }
        note "boundary: new loads of [$net getName] moved to its buffered copy [$copy getName]"
        continue
      }
    }
    set name ${eco_name}_boundary_$boundary_buffers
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
}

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

proc add_fanout_buffers {} {
  global block max_fanout added_cells eco_name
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
      set name ${eco_name}_fanout_$fanout_buffers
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
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every start cell is held, so that repair sizes and buffers the patch
# alone, timed on placement estimates. A move that meets a held cell stops
# the repair, which then sizes only. repair_design is left out, since on
# estimates it would buffer routed start nets. The start cells stay held.
proc repair_patch {} {
  global block start_cells added_cells setup_margin_ns hold_margin_ns utilization_max_pct max_buffer_percent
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
}

# One round on the extracted parasitics of route_opens. Every gate that
# drives path_load_pf or more, or whose output slews path_slew_ns or more, on
# a path within the setup margin, start cells included, hands its loads to a
# buffer beside it. repair_timing stops here on a net with no global route
# (RSZ-0074), so the buffers are put in directly.
set path_load_pf 0.040
set path_slew_ns 1.0e9

proc slow_stage_nets {} {
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max $::setup_margin_ns -group_path_count 50 -endpoint_path_count 1 \
    -fields {cap slew fanout} -digits 4
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*\d+\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> load slew inst pin master]} {
      continue
    }
    if {($load < $::path_load_pf && $slew < $::path_slew_ns) || [string match sg13g2_buf* $master] \
          || [string match sg13g2_dlygate* $master]} {
      continue
    }
    set db_inst [$::block findInst [db_name $inst]]
    if {$db_inst eq "NULL"} {
      continue
    }
    set net [[$db_inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc repair_extracted {} {
  global block eco_corners eco_name target_dir report_dir droute_iterations added_cells
  foreach corner $eco_corners {
    read_spef -corner $corner $target_dir/${eco_name}_$corner.spef
  }
  est::set_parasitics_src placement
  report_worst_slack -max -digits 3

  remove_fillers
  set round_cells [cell_snapshot]
  set round_nets [net_snapshot]
  global_route -start_incremental
  set stage_buffers 0
  foreach net [slow_stage_nets] {
    set point [driver_location $net]
    set name ${eco_name}_stage_$stage_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $buffered
        $inst setDoNotTouch $held
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    lappend added_cells $buffer
    note "extracted repair: [$net getName] buffered by $name"
    incr stage_buffers
  }
  legalize_new

  set changed [changed_nets $round_cells $round_nets]
  destroy_wires $changed
  note "extracted repair: $stage_buffers buffers, [dict size $changed] nets changed"
  global_route -end_incremental
  refill
  detailed_route -output_drc $report_dir/${eco_name}_drc_repair.rpt -droute_end_iter $droute_iterations -verbose 1
  check_antennas -report_file $report_dir/${eco_name}_antennas_repair.rpt
  route_opens repair
  delete_extraction
}
