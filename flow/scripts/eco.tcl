# ============================================================================
# eco.tcl
# Post-route repair rounds on extracted parasitics
# ============================================================================

source flow/common.tcl
read_db $build_dir/route.odb
read_timing_views $eco_corners
set_parasitic_model
set_layer_limits
set_dont_use [concat $dont_use_cells $repair_dont_use]
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

rename_clashing_nets

# A detailed route over run 19's routed database left 63 of the 352 clock
# nets with a non-default rule open, and reported no violation. With the
# rules taken off first, no net opened and no clock wire moved.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Each corner's SPEF takes the rules' typical values with the capacitance
# scaled as sign-off scales it, and each cut the resistance that sign-off
# gives it. Extraction runs in a session of its own, on a copy of the
# database: it rewrites the wires in the order of their RC segments, and the
# detailed router then stops on them (DRT-1010).
proc extract_apart {} {
  global build_dir extraction_rules capacitance_scale eco_corners via_resistance
  write_db $build_dir/eco_extract.odb
  set commands [list "read_db $build_dir/eco_extract.odb"]
  foreach {via resistance} $via_resistance {
    lappend commands "\[\[ord::get_db_tech\] findLayer $via\] setResistance [expr {$resistance * 1000.0}]"
  }
  lappend commands "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $extraction_rules"
  # adjust_rc scales what the last call left
  set applied 1.0
  foreach corner $eco_corners {
    set scale [dict get $capacitance_scale $corner]
    set factor [expr {$scale / $applied}]
    lappend commands "adjust_rc -cc_factor $factor -gndc_factor $factor" \
      "write_spef $build_dir/eco_$corner.spef"
    set applied $scale
    file delete $build_dir/eco_$corner.spef
  }
  exec openroad -exit -no_init << [join $commands \n] >@ stdout 2>@ stderr
  file delete $build_dir/eco_extract.odb
}

# The resizer estimates the nets that it changes from their Steiner trees.
# With no source set it uses wire loads (EST-0027), and an estimate from the
# global routes is refused once a SPEF is read (EST-0104).
proc read_extracted {} {
  global build_dir eco_corners
  foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/eco_$corner.spef
  }
  est::set_parasitics_src placement
}

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------
# The detailed router can leave a net that it rerouted open, and report no
# violation (one clock net in the first round on run 19's database). Nets
# whose extracted resistor network does not join all their pins are found
# in the slow corner's SPEF and routed again.
proc find_root {node} {
  upvar parent parent
  while {$parent($node) ne $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc open_nets {spef} {
  set channel [open $spef r]
  set names [dict create]
  set found {}
  set section ""
  while {[gets $channel line] >= 0} {
    set fields [split $line]
    set word [lindex $fields 0]
    switch -- $word {
      *NAME_MAP {
        set section map
      }
      *D_NET {
        set net [lindex $fields 1]
        set pins {}
        array unset parent
        set section conn
      }
      *CONN {
        set section conn
      }
      *CAP {
        set section cap
      }
      *RES {
        set section res
      }
      *END {
        if {[llength $pins] > 1} {
          set root [find_root [lindex $pins 0]]
          foreach pin $pins {
            if {[find_root $pin] ne $root} {
              lappend found [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
              break
            }
          }
        }
        set section ""
      }
      *I - *P {
        if {$section eq "conn"} {
          set pin [lindex $fields 1]
          lappend pins $pin
          set parent($pin) $pin
        }
      }
      default {
        if {$section eq "map" && [string index $word 0] eq "*"} {
          dict set names $word [lindex $fields 1]
        } elseif {$section eq "res" && [string is integer -strict $word]} {
          lassign $fields - from to
          foreach node [list $from $to] {
            if {![info exists parent($node)]} {
              set parent($node) $node
            }
          }
          set parent([find_root $from]) [find_root $to]
        }
      }
    }
  }
  close $channel
  return $found
}

# SPEF escapes the hierarchy dots that the database keeps plain.
proc net_of_spef_name {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\. .} $name] [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the database"
}

proc route_open_nets {label} {
  global build_dir report_dir droute_iterations
  set names [open_nets $build_dir/eco_slow.spef]
  if {[llength $names] == 0} {
    return 0
  }
  puts "eco $label: [llength $names] open nets routed again: $names"
  foreach name $names {
    set wire [[net_of_spef_name $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $report_dir/eco_drc_${label}_open.rpt \
    -droute_end_iter $droute_iterations -verbose 1
  extract_apart
  return [llength [open_nets $build_dir/eco_slow.spef]]
}

# The port budgets count from the mean clock arrival at the registers as the
# SDC reads it, so the SDC is read between two reads of the parasitics, as
# sign-off does. Later rounds keep the reference pins of this read.
extract_apart
read_extracted
set ::clock_tree_built 1
read_constraints
read_extracted

# ----------------------------------------------------------------------------
# Round figures
# ----------------------------------------------------------------------------
proc violation_count {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}

proc round_figures {opens} {
  set figures [dict create \
    open    $opens \
    wns     [expr {min([sta::worst_slack -max], 0.0)}] \
    tns     [sta::total_negative_slack -max] \
    failing [sta::endpoint_violation_count max] \
    hold    [sta::worst_slack -min] \
    slew    [violation_count max_slew] \
    cap     [violation_count max_capacitance] \
    fanout  [violation_count max_fanout]]
  dict set figures electrical [expr {[dict get $figures slew] + [dict get $figures cap] + \
    [dict get $figures fanout]}]
  return $figures
}

proc report_round {round figures seconds} {
  global report_dir
  set line [format "%-6s %8.3f %9.2f %7d %8.3f %6d %6d %6d %6d %7d" $round \
    [dict get $figures wns] [dict get $figures tns] [dict get $figures failing] \
    [dict get $figures hold] [dict get $figures slew] [dict get $figures cap] \
    [dict get $figures fanout] [dict get $figures open] $seconds]
  set report [open $report_dir/eco.rounds a]
  puts $report $line
  close $report
  puts "eco round: $line"
}

# A round is kept when it gains by the set amount on setup or hold, or
# clears electrical misses, and loses no more than that amount of worst
# setup or hold slack. On run 28 a round that cleared one fanout miss had
# strung 41 buffers on a warp path and lost 1.2 ns. A round that is not kept
# ends the rounds.
proc round_gain {before after} {
  global eco_min_gain_ns
  set setup_gain [expr {[dict get $after tns] - [dict get $before tns]}]
  set worst_gain [expr {[dict get $after wns] - [dict get $before wns]}]
  set hold_gain  [expr {min([dict get $after hold], 0.0) - min([dict get $before hold], 0.0)}]
  set cleared    [expr {[dict get $before electrical] - [dict get $after electrical]}]
  set gained [expr {$setup_gain > $eco_min_gain_ns || $worst_gain > $eco_min_gain_ns ||
                    $hold_gain > $eco_min_gain_ns || $cleared > 0}]
  set lost [expr {$worst_gain < -$eco_min_gain_ns || $hold_gain < -$eco_min_gain_ns}]
  expr {$gained && !$lost}
}

proc closed {figures} {
  expr {[dict get $figures failing] == 0 && [dict get $figures hold] >= 0.0 &&
        [dict get $figures electrical] == 0}
}

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
# Master and location of every placed cell, and the pins of every signal net,
# taken before the edits of a round.
proc placement_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc changed_cells {cells} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Only new, resized and moved cells may move: every other placed cell is
# locked while the legalizer runs.
proc legalize {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
        [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed, new nets included, and the nets of every new,
# resized or moved cell
proc changed_nets {cells nets} {
  set changed [dict create]
  foreach inst [changed_cells $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  set found {}
  dict for {name net} $changed {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] > 0} {
      lappend found $net
    }
  }
  return $found
}

# The incremental global router, started ahead of the edits, routes the
# nets that they changed. Their old wires are destroyed, so that the
# detailed router builds them again on the new guides.
proc route_changes {cells nets label} {
  global report_dir fill_cells droute_iterations
  legalize $cells
  set changed [changed_nets $cells $nets]
  set destroyed 0
  foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco $label: [llength $changed] nets changed, $destroyed wires destroyed"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/eco_drc_$label.rpt -droute_end_iter $droute_iterations \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Drivers of extracted misses
# ----------------------------------------------------------------------------
# repair_design times the nets that it checks on their Steiner trees, which
# miss the detours around the macros: on run 25's database a 235 um net out
# of channel E1 carried 280 fF and 4.25 ns of slew through three rounds.
# Each net that misses its slew or capacitance limit on the extracted wires
# gets a strong buffer beside its driver, taken before repair re-estimates.
proc extracted_misses {} {
  set nets [dict create]
  foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    foreach line [split [sta::redirect_string_end] \n] {
      if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return [dict values $nets]
}

set eco_driver_buffer sg13g2_buf_8
set eco_setup_moves   sizeup,swap,clone,split

# Drivers on failing setup paths: a logic cell of the smallest strength that
# drives at least this load with at least this slew, on the extracted wires.
# Most of the kit's three- and four-input gates have no second strength, so
# sizing cannot help them (run 28: a nand3_1 at 69 fF and 0.95 ns).
set eco_path_paths    200
set eco_path_load_pf  0.030
set eco_path_slew_ns  0.35

proc slow_path_drivers {} {
  global eco_path_paths eco_path_load_pf eco_path_slew_ns
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max 0.0 -group_path_count $eco_path_paths \
    -endpoint_path_count 1 -fields {cap slew fanout} -digits 3
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*\d+\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line \
          -> load slew inst pin master]} {
      continue
    }
    if {$load < $eco_path_load_pf || $slew < $eco_path_slew_ns || ![string match *_1 $master] ||
        [string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $inst/$pin]]
    if {[llength $net] == 1} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# Macro outputs near their limit
# Run 28's sign-off found flow bank 5's A_DOUT[18] at 64.04 fF against 64,
# where this extraction read it just under, so a macro output is buffered
# from a share of its limit.
set eco_macro_load_pf 0.058

proc macro_output_misses {} {
  global eco_macro_load_pf
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set sta_net [get_nets -quiet [$net getName]]
      if {[llength $sta_net] != 1} {
        continue
      }
      sta::redirect_string_begin
      report_net -digits 4 [get_full_name $sta_net]
      set text [sta::redirect_string_end]
      set line [lindex [regexp -all -inline -line {Total capacitance:.*$} $text] 0]
      set values [regexp -all -inline {[0-9.]+(?:e-?[0-9]+)?} $line]
      if {[llength $values] > 0 && [tcl::mathfunc::max {*}$values] >= $eco_macro_load_pf} {
        lappend nets $sta_net
      }
    }
  }
  return $nets
}

proc buffer_drivers {nets label} {
  global eco_driver_buffer
  set count 0
  foreach net $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set iterm [$inst findITerm [lindex [split [get_full_name $driver] /] end]]
    lassign [iterm_point $iterm] x y
    set name eco_drive_${label}_$count
    insert_buffer -net $net -load_pins $loads -buffer_cell $eco_driver_buffer \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    incr count
  }
  puts "eco $label: $count drivers of extracted misses and slow path stages buffered"
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set report [open $report_dir/eco.rounds w]
puts $report [format "%-6s %8s %9s %7s %8s %6s %6s %6s %6s %7s" \
  round wns_ns tns_ns failing hold_ns slew cap fanout open seconds]
close $report

set best [round_figures [llength [open_nets $build_dir/eco_slow.spef]]]
set kept 0
report_round 0 $best 0
save_stage eco
set saved 1

for {set round 1} {$round <= $eco_rounds && ![closed $best]} {incr round} {
  set start [clock seconds]
  set saved 0
  set misses [concat [extracted_misses] [slow_path_drivers] [macro_output_misses]]
  remove_fillers
  set cells [placement_snapshot]
  set nets [net_snapshot]

  # Repair
  # Inside the incremental global router every buffer removal stopped with
  # GRT-0703 on run 19's database, so rebuffer chains cannot be taken out
  # here. Setup repair therefore sizes, swaps pins, clones and splits loads,
  # and never rebuffers: on run 28 rebuffering strung 41 buffers on one path.
  # On run 19's database repair_design stopped with RSZ-0074 in the third
  # round. A repair that stops ends the rounds, with eco.odb as kept.
  global_route -start_incremental
  if {[catch {
    buffer_drivers $misses $round
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
      -max_utilization $utilization_max_pct
    repair_timing -setup -setup_margin $setup_margin_ns -max_buffer_percent $max_buffer_percent \
      -max_utilization $utilization_max_pct -sequence $eco_setup_moves
    repair_timing -hold -hold_margin $hold_margin_ns -max_buffer_percent $max_buffer_percent \
      -max_utilization $utilization_max_pct
  } message]} {
    puts "eco round $round: repair stopped, not kept: $message"
    break
  }
  route_changes $cells $nets $round

  # Antennas
  # repair_antennas routes the nets that it gives a diode on its own.
  set pass 0
  while {[check_antennas -report_file $report_dir/eco_antennas_${round}_$pass.rpt] > 0 &&
         $pass < $eco_antenna_rounds} {
    incr pass
    remove_fillers
    set cells [placement_snapshot]
    set nets [net_snapshot]
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    global_route -start_incremental
    route_changes $cells $nets ${round}_$pass
  }

  # Judge
  extract_apart
  set opens [route_open_nets $round]
  read_extracted
  set figures [round_figures $opens]
  report_round $round $figures [expr {[clock seconds] - $start}]
  if {$opens > 0} {
    puts "eco round $round: $opens nets still open, not kept"
    break
  }
  if {![round_gain $best $figures]} {
    puts "eco round $round: no gain or a loss, not kept"
    break
  }
  save_stage eco
  set saved 1
  set best $figures
  set kept $round
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# A round that is not kept is not saved either, and the session's figures
# are then not those of eco.odb, which holds the last kept round.
puts "eco: eco.odb holds round $kept"
if {$saved} {
  check_antennas -report_file $report_dir/eco_antennas.rpt
  report_summary eco
}
