# ============================================================================
# place.tcl
# Placement stage: global, repair, detailed
# ============================================================================

source flow/common.tcl
open_stage floorplan $synth_corner
set_dont_use [concat $dont_use_cells $repair_dont_use]

# ----------------------------------------------------------------------------
# Input ports
# ----------------------------------------------------------------------------
buffer_ports -inputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set placement_args [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_routability} {
  lappend placement_args -routability_driven
}
if {$place_timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# ----------------------------------------------------------------------------
# Wrapper cells into their channels
# ----------------------------------------------------------------------------
# Each wrapper's launch and capture registers must sit in the channel that its
# macro's pins face, because no signal can cross a macro vertically (Metal1 to
# Metal4 are blocked and Metal5 runs across). The global placer left some of
# them a channel away, and global routing then overflowed over the flow banks.
# Placement regions made the global placer diverge (GPL-0305), so the cells
# are moved here and legalized with the rest.
set banks [find_banks]
set channels [channel_boxes]
set channel_wrappers [dict create \
  W1 [list [dict get $banks frame1] [dict get $banks frame2 0] [dict get $banks frame2 1]] \
  W2 [list [dict get $banks frame2 2] [dict get $banks frame2 3] [dict get $banks coef 0]] \
  W3 [list [dict get $banks coef 1]]]
for {set bank 0} {$bank < 4} {incr bank} {
  dict set channel_wrappers E$bank [list [dict get $banks flow $bank] [dict get $banks flow [expr {4 + $bank}]]]
}

set block [ord::get_db_block]
set inset [expr {$pin_edge_halo + 2.0}]

# The x of the macro pin that a cell drives or takes, or nothing.
proc macro_pin_x {inst macro} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] == 0 && [$iterm isInputSignal] == 0} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $macro} {
        set box [$other getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return ""
}

# Each cell goes to its channel, at the x of the macro pin that it serves and
# just off the macro's pin edge, so that the registers line the pin edge
# instead of piling up at the channel mouth.
foreach channel [dict keys $channel_wrappers] {
  lassign [dict get $channels $channel] llx lly urx ury
  set low_x  [to_dbu [expr {$llx + $inset}]]
  set high_x [to_dbu [expr {$urx - $inset}]]
  set moved 0
  set members 0
  foreach macro [dict get $channel_wrappers $channel] {
    set prefix [string range [$macro getName] 0 end-[string length u_macro]]
    lassign [macro_box $macro] macro_llx macro_lly macro_urx macro_ury
    if {[$macro getOrient] eq "MX"} {
      set edge_y [to_dbu [expr {$macro_ury + $inset}]]
    } else {
      set edge_y [to_dbu [expr {$macro_lly - $inset}]]
    }
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isBlock]} {
        continue
      }
      incr members
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set pin_x [macro_pin_x $inst $macro]
      if {$pin_x ne ""} {
        set x $pin_x
      }
      set new_x [expr {min(max($x, $low_x), $high_x - [$master getWidth])}]
      if {[$macro getOrient] eq "MX"} {
        set new_y $edge_y
      } else {
        set new_y [expr {$edge_y - [$master getHeight]}]
      }
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
  puts [format "channel %-3s %4d wrapper cells, %4d moved in" $channel $members $moved]
}

# ----------------------------------------------------------------------------
# Wrapper logic into the same channels
# ----------------------------------------------------------------------------
# Synthesis names only the wrappers' registers, so the logic between them
# (the BIST checkers' parity and fail logic, run 19's worst paths) stayed in
# the spine, a channel's length from its registers. A cell whose inputs all
# come from one channel and whose loads all stay in it goes to that channel,
# at the mean place of its drivers. Logic that also feeds the spine, such as
# the read-data select of a bank pair, stays where the placer put it: moved
# to the channel centre it overflowed the channels' horizontal tracks.
set channel_of [dict create]
foreach channel [dict keys $channel_wrappers] {
  foreach macro [dict get $channel_wrappers $channel] {
    set prefix [string range [$macro getName] 0 end-[string length u_macro]]
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
        dict set channel_of [$inst getName] $channel
      }
    }
  }
}

proc signal_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Cells driven from one channel only, found outward from its registers
set candidates [dict create]
for {set pass 0} {$pass < $wrapper_logic_depth} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $channel_of $name] || [dict exists $candidates $name] ||
        [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "SIGNAL"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set tag ""
    foreach net [signal_nets $inst in] {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {[dict exists $channel_of $driver]} {
        set driver_channel [dict get $channel_of $driver]
      } elseif {[dict exists $candidates $driver]} {
        set driver_channel [dict get $candidates $driver]
      } else {
        set tag ""
        break
      }
      if {$tag ne "" && $tag ne $driver_channel} {
        set tag ""
        break
      }
      set tag $driver_channel
    }
    if {$tag ne ""} {
      dict set candidates $name $tag
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}

# Cells whose loads all stay in one channel, found inward from its registers
set feeding [dict create]
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $channel_of $name] || [dict exists $feeding $name] ||
        [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set tag ""
    set outputs [signal_nets $inst out]
    foreach net $outputs {
      if {[llength [$net getBTerms]] > 0} {
        set tag ""
        break
      }
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} {
          continue
        }
        set load [[$other getInst] getName]
        if {[dict exists $channel_of $load]} {
          set load_channel [dict get $channel_of $load]
        } elseif {[dict exists $feeding $load]} {
          set load_channel [dict get $feeding $load]
        } else {
          set tag ""
          break
        }
        if {$tag ne "" && $tag ne $load_channel} {
          set tag ""
          break
        }
        set tag $load_channel
      }
      if {$tag eq ""} {
        break
      }
    }
    if {$tag ne "" && [llength $outputs] > 0} {
      dict set feeding $name $tag
      incr added
    }
  }
}

# The channel's own logic: driven from it and feeding only it, then the
# gates that join it with control or data from the spine
set own [dict create]
dict for {name tag} $candidates {
  if {[dict exists $feeding $name] && [dict get $feeding $name] eq $tag} {
    dict set own $name $tag
  }
}
set added 1
while {$added} {
  set added 0
  dict for {name tag} $feeding {
    if {[dict exists $own $name]} {
      continue
    }
    foreach net [signal_nets [$block findInst $name] in] {
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set driver [[$other getInst] getName]
        if {([dict exists $own $driver] && [dict get $own $driver] eq $tag) ||
            ([dict exists $channel_of $driver] && [dict get $channel_of $driver] eq $tag)} {
          dict set own $name $tag
          incr added
        }
      }
    }
  }
}

# Placed at the mean place of the neighbours already in the channel, drawn
# toward the mouth: at the mean place itself, the checkers' trees gathered
# 64 wires at the middle of each east channel, where the address and
# control pins already crowd it, and global routing overflowed there.
set logic_moved [dict create]
set waiting $own
while {[dict size $waiting] > 0} {
  set placed 0
  foreach name [dict keys $waiting] {
    set inst [$block findInst $name]
    set tag [dict get $waiting $name]
    set xs {}
    set ys {}
    foreach net [concat [signal_nets $inst in] [signal_nets $inst out]] {
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour eq $name || [dict exists $waiting $neighbour]} {
          continue
        }
        if {[dict exists $channel_of $neighbour] || [dict exists $own $neighbour]} {
          lassign [[$other getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    lassign [dict get $channels $tag] llx lly urx ury
    set master [$inst getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {[string match W* $tag]} {
      set mouth [to_dbu [expr {$urx - $inset}]]
    } else {
      set mouth [to_dbu [expr {$llx + $inset}]]
    }
    set x [expr {round($mouth + ($x - $mouth) * $wrapper_logic_reach)}]
    set x [expr {min(max($x, [to_dbu [expr {$llx + $inset}]]), [to_dbu [expr {$urx - $inset}]] - [$master getWidth])}]
    set y [expr {min(max($y, [to_dbu [expr {$lly + $inset}]]), [to_dbu [expr {$ury - $inset}]] - [$master getHeight])}]
    $inst setLocation $x $y
    dict incr logic_moved $tag
    dict unset waiting $name
    incr placed
  }
  if {$placed == 0} {
    error "wrapper logic: [dict size $waiting] cells have no placed neighbour"
  }
}
dict for {channel count} $logic_moved {
  puts [format "channel %-3s %4d logic cells moved in" $channel $count]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched by location once the cells have places. The tie cells
# that held the scan outputs low in the RTL are left without a load.
set_scan_config
execute_dft_plan
eliminate_dead_logic
buffer_ports -outputs

# ----------------------------------------------------------------------------
# Channel crossings
# ----------------------------------------------------------------------------
buffer_channel_crossings
source flow/krill_ofe/reset.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en and test_mode constant, and repair_design
# skips constant nets, so the case analysis is lifted while the scan enable
# tree and the test-mode nets are buffered.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_um -slew_margin 10 -cap_margin 10
read_constraints

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_setup

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
source flow/krill_ofe/mirroring.tcl
restore_mirroring flow/krill_ofe/release_mirrored.txt
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage place
report_summary place
report_unit_paths place
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/place.endpoints
report_design_area
