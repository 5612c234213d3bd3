# ============================================================================
# place.tcl
# Placement stage: global, repair, detailed
# ============================================================================

source flow/common.tcl
open_stage floorplan $synth_corner
set_dont_use $dont_use_cells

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
# the spine, a channel's length from its registers. A cell whose every input
# is driven from one channel goes to that channel, at the mean place of its
# drivers, in order from the registers outward.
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

set logic_moved [dict create]
for {set pass 0} {$pass < $wrapper_logic_depth} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $channel_of $name] || [[$inst getMaster] isBlock] ||
        [[$inst getMaster] isSequential]} {
      continue
    }
    set tag ""
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        set tag ""
        break
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![dict exists $channel_of [$driver getName]]} {
        set tag ""
        break
      }
      set driver_channel [dict get $channel_of [$driver getName]]
      if {$tag ne "" && $tag ne $driver_channel} {
        set tag ""
        break
      }
      set tag $driver_channel
      lassign [$driver getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$tag eq ""} {
      continue
    }
    lassign [dict get $channels $tag] llx lly urx ury
    set master [$inst getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set x [expr {min(max($x, [to_dbu [expr {$llx + $inset}]]), [to_dbu [expr {$urx - $inset}]] - [$master getWidth])}]
    set y [expr {min(max($y, [to_dbu [expr {$lly + $inset}]]), [to_dbu [expr {$ury - $inset}]] - [$master getHeight])}]
    $inst setLocation $x $y
    dict set channel_of $name $tag
    dict incr logic_moved $tag
    incr added
  }
  if {$added == 0} {
    break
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
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en and test_mode constant, and repair_design
# skips constant nets, so the case analysis is lifted while the scan enable
# tree and the test-mode nets are buffered.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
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
