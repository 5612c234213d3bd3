# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ============================================================================

source flow/common.tcl

set database $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
puts "checking $database"

set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.001}]
}

set block [ord::get_db_block]
lassign [core_box] core_llx core_lly core_urx core_ury
lassign [region_bounds] west_column_width spine_left spine_right east_column_left
set die [$block getDieArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - 1.5) < 0.002}] outline [format "%.2f x %.2f um, ratio %.4f" $die_width $die_height $ratio]

set counts [cell_counts]
set utilization [expr {100.0 * ([dict get $counts area] + [dict get $counts macro_area]) / [core_area_um2]}]
verdict [expr {$utilization >= $utilization_min_pct && $utilization <= $utilization_max_pct}] utilization \
  [format "%.1f%% (%.0f to %.0f%%)" $utilization $utilization_min_pct $utilization_max_pct]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] placed "$unplaced instances not placed"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Expected orientation by role: the pin edge faces its channel.
set banks [find_banks]
set expected [dict create]
dict set expected [dict get $banks frame1] {R0 west}
foreach {index orientation} {0 MX 1 MX 2 R0 3 R0} {
  dict set expected [dict get $banks frame2 $index] [list $orientation west]
}
dict set expected [dict get $banks coef 0] {MX west}
dict set expected [dict get $banks coef 1] {R0 west}
for {set bank 0} {$bank < 4} {incr bank} {
  dict set expected [dict get $banks flow $bank] {R0 east}
  dict set expected [dict get $banks flow [expr {4 + $bank}]] {MX east}
}

set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  lassign [dict get $expected $inst] orientation column
  set actual [$inst getOrient]
  verdict [expr {$actual eq $orientation}] orientation "$name $actual (expected $orientation)"

  lassign [macro_box $inst] llx lly urx ury
  if {$column eq "west"} {
    set inside [expr {$llx >= $core_llx && $urx <= $core_llx + $west_column_width}]
  } else {
    set inside [expr {$llx >= $core_llx + $east_column_left && $urx <= $core_urx + 0.001}]
  }
  verdict $inside column "$name in the $column column ($llx .. $urx um)"

  set box [$inst getBBox]
  set on_grid 1
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % 5 != 0} {
      set on_grid 0
    }
  }
  verdict $on_grid grid "$name at ([$box xMin], [$box yMin]) dbu"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed "$name [$inst getPlacementStatus]"
}

# Macros one above the other keep the n-well gap between them.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set closest ""
foreach a $macros {
  lassign [macro_box $a] a_llx a_lly a_urx a_ury
  foreach b $macros {
    lassign [macro_box $b] b_llx b_lly b_urx b_ury
    if {$b_lly < $a_ury || $b_llx >= $a_urx || $b_urx <= $a_llx} {
      continue
    }
    set gap [expr {$b_lly - $a_ury}]
    if {$closest eq "" || $gap < [lindex $closest 0]} {
      set closest [list $gap [$a getName] [$b getName]]
    }
  }
}
lassign $closest gap lower upper
verdict [expr {$gap >= $macro_pair_gap - 0.001}] macro_gap \
  [format "%.2f um between %s and %s (at least %.2f)" $gap $lower $upper $macro_pair_gap]
verdict [expr {$macro_count == 15}] macros "$macro_count macros"

# Flush with the core edge: every macro of a column on its outer edge, and
# the first and last of each column on the north and south edges.
foreach inst [concat [list [dict get $banks frame1] [dict get $banks coef 0] [dict get $banks coef 1]] \
                [dict get $banks frame2 0] [dict get $banks frame2 2]] {
  lassign [macro_box $inst] llx - - -
  verdict [near $llx $core_llx] flush "[$inst getName] west edge at $llx um"
}
foreach inst [dict values [dict get $banks flow]] {
  lassign [macro_box $inst] - - urx -
  verdict [near $urx $core_urx] flush "[$inst getName] east edge at $urx um"
}
lassign [macro_box [dict get $banks frame1]] - - - frame1_ury
lassign [macro_box [dict get $banks flow 0]] - - - flow0_ury
lassign [macro_box [dict get $banks flow 7]] - flow7_lly - -
verdict [expr {[near $frame1_ury $core_ury] && [near $flow0_ury $core_ury]}] flush "north edge"
verdict [near $flow7_lly $core_lly] flush "south edge"

lassign [macro_box [dict get $banks frame2 0]] - - west_urx -
lassign [macro_box [dict get $banks frame2 1]] east_llx - - -
verdict [near [expr {$east_llx - $west_urx}] $frame2_bank_gap] bank_gap \
  [format "%.3f um between the frame-2 banks of a row" [expr {$east_llx - $west_urx}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Every macro has a hard halo on its pin edge and on its spine side, and no
# standard cell lies in a halo or a macro.
set halos [dict create]
foreach blockage [$block getBlockages] {
  set owner [$blockage getInstance]
  if {$owner eq "NULL" || $owner eq ""} {
    continue
  }
  dict lappend halos [$owner getName] [$blockage getBBox]
}
foreach inst [dict keys $expected] {
  set name [$inst getName]
  lassign [macro_box $inst] llx lly urx ury
  set pin_halo 0
  set spine_halo_found 0
  foreach box [expr {[dict exists $halos $name] ? [dict get $halos $name] : {}}] {
    set x1 [to_um [$box xMin]]
    set y1 [to_um [$box yMin]]
    set x2 [to_um [$box xMax]]
    set y2 [to_um [$box yMax]]
    if {[near $x1 $llx] && [near $x2 $urx]} {
      if {[$inst getOrient] eq "MX" && [near $y1 $ury] && $y2 - $y1 >= $pin_edge_halo - 0.001} {
        set pin_halo 1
      }
      if {[$inst getOrient] eq "R0" && [near $y2 $lly] && $y2 - $y1 >= $pin_edge_halo - 0.001} {
        set pin_halo 1
      }
    }
    if {$y1 <= $lly - $corner_halo + 0.001 && $y2 >= $ury + $corner_halo - 0.001 &&
        ([near $x1 $urx] || [near $x2 $llx])} {
      set spine_halo_found 1
    }
  }
  verdict $pin_halo halo_pins "$name pin edge"
  verdict $spine_halo_found halo_spine "$name spine side"
}

set keep_out_boxes {}
foreach inst [dict keys $expected] {
  lappend keep_out_boxes [$inst getBBox]
  foreach box [expr {[dict exists $halos [$inst getName]] ? [dict get $halos [$inst getName]] : {}}] {
    lappend keep_out_boxes $box
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $keep_out_boxes {
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
        [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] overlaps a keep-out"
      }
      break
    }
  }
}
verdict [expr {$intruders == 0}] keep_outs "$intruders cells inside macros or halos"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict [expr {$soft == 7}] channel_mouths "$soft soft blockages (7 channels)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set channels [channel_boxes]
lassign [dict get $channels W1] - w1_lly - w1_ury
lassign [dict get $channels $flow_out_channel] - flow_lly - flow_ury
set sides [list \
  s_tile_*  west  $w1_lly $w1_ury \
  m_flow_*  east  $flow_lly $flow_ury \
  {clk rst_n reg_* tck trst_n tap_* test_mode scan_*} north \
    [expr {$core_llx + $spine_left}] [expr {$core_llx + $spine_right}]]
set checked 0
foreach {patterns side low high} $sides {
  foreach name [ports_matching $patterns] {
    incr checked
    set bterm [$block findBTerm $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      verdict 0 pin_side "$name has [llength $bpins] pins"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $side {
      west  {set ok [expr {[$box xMin] == 0 && $y >= $low && $y <= $high}]}
      east  {set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}]}
      north {set ok [expr {[$box yMax] == [$die yMax] && $x >= $low && $x <= $high}]}
    }
    if {!$ok} {
      verdict 0 pin_side "$name at ($x, $y) um, expected on the $side edge within $low .. $high um"
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      verdict 0 pin_layer "$name on $layer"
    }
  }
}
set signal_ports [llength [ports_matching *]]
verdict [expr {$checked == $signal_ports}] pin_sides "$checked of $signal_ports signal pins have an assigned edge"

set core_mid [expr {($core_lly + $core_ury) / 2.0}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set taps {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend taps [list [[$box getTechLayer] getName] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
  set good 0
  foreach tap $taps {
    lassign $tap layer y
    if {$layer eq $supply_layer_top && abs($y - $core_mid) <= $supply_tap_offset + $supply_tap_height} {
      incr good
    }
  }
  verdict [expr {$good == $supply_tap_count && [llength $taps] == $supply_tap_count}] supply_pins \
    "$net_name: $good of [llength $taps] pins on $supply_layer_top near mid-height (expected $supply_tap_count)"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
verdict [expr {$signal_layer_top eq "Metal5" && $clock_layer_top eq "Metal5"}] layer_settings \
  "signals $signal_layer_bottom-$signal_layer_top, clock $clock_layer_bottom-$clock_layer_top"
set top_routing [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
      incr high_wires
      break
    }
  }
}
verdict [expr {$high_wires == 0}] signal_layers "$high_wires signal nets with wires above Metal5"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each chain is followed from its scan_in port through the SCD pins to a
# scan_out port. Every register that is not in the TCK domain or a
# synchronizer stage must be on exactly one chain.
read_timing_views $synth_corner
read_constraints
set unscanned [unscanned_registers]
set unscanned_names [dict create]
foreach inst $unscanned {
  dict set unscanned_names [$inst getName] 1
}

proc scan_successors {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next [$iterm getInst]
    }
  }
  return $next
}

proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {Q}} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Buffer trees between a register and the next SCD pin or a scan_out port
# are followed through. Exactly one scan successor must be found.
proc scan_follow {net} {
  set frontier [list $net]
  set registers {}
  set ports {}
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      lappend registers {*}[scan_successors $net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next_frontier [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  if {[llength $registers] + [llength $ports] != 1} {
    return [list none {}]
  }
  if {[llength $ports] == 1} {
    return [list port [lindex $ports 0]]
  }
  return [list register $registers]
}

set on_chain [dict create]
set chain_lengths {}
set chain_faults 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || $bterm eq ""} {
    verdict 0 scan_chain "scan_in\[$chain\] not found"
    incr chain_faults
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end none
  while {1} {
    lassign [scan_follow $net] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind ne "register" || [llength $target] != 1} {
      set end "broken after $length registers"
      break
    }
    set inst [lindex $target 0]
    if {[dict exists $on_chain $inst]} {
      set end "loop at [$inst getName]"
      break
    }
    dict set on_chain $inst $chain
    incr length
    if {[dict exists $unscanned_names [$inst getName]]} {
      verdict 0 scan_member "[$inst getName] is unscanned by rule but on chain $chain"
      incr chain_faults
    }
    set net [scan_output_net $inst]
    if {$net eq ""} {
      set end "no output at [$inst getName]"
      break
    }
  }
  lappend chain_lengths $length
  set ok [string match scan_out* $end]
  if {!$ok} {
    incr chain_faults
  }
  verdict $ok scan_chain "chain $chain: $length registers, ends at $end"
}

set missing 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || ![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  if {[dict exists $unscanned_names [$inst getName]]} {
    continue
  }
  if {![dict exists $on_chain $inst]} {
    incr missing
    if {$missing <= 5} {
      puts "      [$inst getName] ([$master getName]) is on no chain"
    }
  }
}
verdict [expr {$missing == 0}] scan_coverage \
  "[dict size $on_chain] registers on chains, $missing missing, [llength $unscanned] unscanned by rule"
if {[llength $chain_lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  verdict [expr {$longest - $shortest <= 1 + $longest / 20}] scan_balance "chains of $shortest to $longest registers"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
