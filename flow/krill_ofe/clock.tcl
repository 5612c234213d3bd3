# ============================================================================
# clock.tcl
# krill_ofe clock trunks, branches, taps and leaf trees
# ============================================================================

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
lassign [core_box] core_llx core_lly core_urx core_ury
set channels [channel_boxes]
set banks [find_banks]
lassign [region_bounds] - spine_left spine_right east_column_left
set spine_x1 [expr {$core_llx + $spine_left}]
set spine_x2 [expr {$core_llx + $spine_right}]
set east_x1 [expr {$core_llx + $east_column_left}]
set centre_x [expr {($spine_x1 + $spine_x2) / 2.0}]
set centre_y [expr {($core_lly + $core_ury) / 2.0}]

set clock_bterm [$block findBTerm $clock_port]
set clock_pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set entry_x [to_um [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]]

# Channel faced by each macro's pin edge
set macro_channel [dict create]
dict set macro_channel [dict get $banks frame1] W1
dict set macro_channel [dict get $banks frame2 0] W1
dict set macro_channel [dict get $banks frame2 1] W1
dict set macro_channel [dict get $banks frame2 2] W2
dict set macro_channel [dict get $banks frame2 3] W2
dict set macro_channel [dict get $banks coef 0] W2
dict set macro_channel [dict get $banks coef 1] W3
for {set bank 0} {$bank < 4} {incr bank} {
  dict set macro_channel [dict get $banks flow $bank] E$bank
  dict set macro_channel [dict get $banks flow [expr {4 + $bank}]] E$bank
}

# ----------------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------------
# Registers go to the channel or spine quarter that holds them. Macro clock
# pins go to a tap of their own in their channel, and the clock gates to a
# tap for each half from the centre, so that the gated trees start high.
# Registers in the spine on the paths of an interface's ports go to a tap of
# their own for the interface, so that their clock can be set to the mean
# arrival that the port budgets count from.
proc nearest_channel {side y} {
  global channels
  set best ""
  foreach channel [dict keys $channels] {
    if {![string match $side* $channel]} {
      continue
    }
    lassign [dict get $channels $channel] - lly - ury
    set distance [expr {$y < $lly ? $lly - $y : ($y > $ury ? $y - $ury : 0.0)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $channel $distance]
    }
  }
  return [lindex $best 0]
}

# Loads are kept as timer pins: names with escaped brackets do not match
# back through get_pins.
proc input_pins {net_name} {
  return [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
}

# Registers reached from each interface's ports through logic alone
proc port_registers {} {
  global port_interfaces
  set found [dict create]
  foreach {interface patterns} $port_interfaces {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set matched 1
        }
      }
      if {!$matched || [$bterm getNet] eq "NULL"} {
        continue
      }
      set forward [expr {[$bterm getIoType] eq "INPUT"}]
      set seen [dict create]
      set pending [list [$bterm getNet]]
      while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            if {![dict exists $found $inst]} {
              dict set found $inst $interface
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

set port_register_interface [port_registers]
set branch_loads [dict create]
foreach pin [input_pins [[$clock_bterm getNet] getName]] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend branch_loads macro_[dict get $macro_channel $inst] $pin
    continue
  }
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict lappend branch_loads gates $pin
    continue
  }
  lassign [$inst getLocation] x y
  set x [to_um $x]
  set y [to_um $y]
  if {$x < $spine_x1} {
    set branch [nearest_channel W $y]
  } elseif {$x > $east_x1} {
    set branch [nearest_channel E $y]
  } elseif {[dict exists $port_register_interface $inst]} {
    set branch port_[dict get $port_register_interface $inst]
  } else {
    set branch [expr {$y >= $centre_y ? "N" : "S"}][expr {$x < $centre_x ? "W" : "E"}]
  }
  dict lappend branch_loads $branch $pin
}
foreach branch [lsort [dict keys $branch_loads]] {
  puts [format "clock branch %-10s %5d sinks" $branch [llength [dict get $branch_loads $branch]]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A buffer at the north entry drives the trunk wire down the spine to the
# die centre, where the branches start; the wide trunk wire needs no
# repeater over that length. Each insert_buffer takes every load below.
# insert_buffer appends a number to the names it is given, so the new net
# is taken from the buffer's output.
proc place_clock_buffer {net_name loads cell name x y} {
  set buffer [insert_buffer -net $net_name -load_pins $loads -buffer_cell $cell \
    -location [list $x $y] -buffer_name $name -net_name $name]
  if {$buffer eq "NULL" || $buffer eq ""} {
    error "clock buffer $name was not inserted on $net_name"
  }
  set inst [sta::sta_to_db_inst $buffer]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getNet] getName]
    }
  }
  error "clock buffer [$inst getName] has no output net"
}

set trunk_nets {}
set top_y [expr {$core_ury - 10.0}]
set clock_net [[$clock_bterm getNet] getName]
set net [place_clock_buffer $clock_net [input_pins $clock_net] $cts_root_buffer clock_trunk_0 \
  $entry_x $top_y]
lappend trunk_nets $net
set segments [expr {int(ceil(($top_y - $centre_y) / $trunk_buffer_pitch))}]
for {set segment 1} {$segment <= $segments} {incr segment} {
  set y [expr {$top_y - ($top_y - $centre_y) * $segment / double($segments)}]
  set x [expr {$entry_x + ($centre_x - $entry_x) * $segment / double($segments)}]
  set net [place_clock_buffer $net [input_pins $net] $cts_root_buffer clock_trunk_$segment $x $y]
  lappend trunk_nets $net
}
set centre_net $net

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# From the centre: a hub at each column's spine edge and a tap in each spine
# quarter. Each hub feeds a register tap and a macro tap at the mouth of each
# of its channels.
proc loads_of {branches} {
  global branch_loads
  set loads {}
  foreach branch $branches {
    if {[dict exists $branch_loads $branch]} {
      lappend loads {*}[dict get $branch_loads $branch]
    }
  }
  return $loads
}

set west_branches {}
set east_branches {}
foreach channel [dict keys $channels] {
  if {[string match W* $channel]} {
    lappend west_branches $channel macro_$channel
  } else {
    lappend east_branches $channel macro_$channel
  }
}
set port_branches {}
foreach {interface patterns} $port_interfaces {
  if {[dict exists $branch_loads port_$interface]} {
    lappend port_branches port_$interface
  }
}
lappend west_branches {*}$port_branches

set hub_net [dict create]
dict set hub_net W [place_clock_buffer $centre_net [loads_of $west_branches] $cts_root_buffer \
  clock_hub_west $spine_x1 $centre_y]
dict set hub_net E [place_clock_buffer $centre_net [loads_of $east_branches] $cts_root_buffer \
  clock_hub_east $east_x1 $centre_y]
set hub_nets [dict values $hub_net]

set tap_nets {}
set quarter_y [dict create N [expr {($centre_y + $core_ury) / 2.0}] S [expr {($core_lly + $centre_y) / 2.0}]]
set quarter_x [dict create W [expr {($spine_x1 + $centre_x) / 2.0}] E [expr {($centre_x + $spine_x2) / 2.0}]]
foreach quarter {NW NE SW SE} {
  set loads [loads_of $quarter]
  if {[llength $loads] == 0} {
    continue
  }
  lappend tap_nets [place_clock_buffer $centre_net $loads $cts_tap_buffer clock_tap_$quarter \
    [dict get $quarter_x [string index $quarter 1]] \
    [dict get $quarter_y [string index $quarter 0]]]
}

set macro_nets {}
foreach side {W E} {
  set gate_pins {}
  foreach pin [loads_of gates] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    if {($side eq "W") == ([to_um $x] < $centre_x)} {
      lappend gate_pins $pin
    }
  }
  if {[llength $gate_pins] == 0} {
    continue
  }
  set gate_x 0.0
  set gate_y 0.0
  foreach pin $gate_pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set gate_x [expr {$gate_x + [to_um $x] / [llength $gate_pins]}]
    set gate_y [expr {$gate_y + [to_um $y] / [llength $gate_pins]}]
  }
  lappend macro_nets [place_clock_buffer $centre_net $gate_pins $cts_root_buffer clock_gates_$side \
    $gate_x $gate_y]
}

foreach channel [dict keys $channels] {
  lassign [dict get $channels $channel] llx lly urx ury
  set hub [dict get $hub_net [string index $channel 0]]
  set mouth_x [expr {[string match W* $channel] ? $urx : $llx}]
  set mid_y [expr {($lly + $ury) / 2.0}]
  set loads [loads_of $channel]
  if {[llength $loads] > 0} {
    lappend tap_nets [place_clock_buffer $hub $loads $cts_tap_buffer clock_tap_$channel \
      $mouth_x $mid_y]
  }
  set pins [dict get $branch_loads macro_$channel]
  set pin_x 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    set pin_x [expr {$pin_x + [to_um $x]}]
  }
  set pin_x [expr {$pin_x / [llength $pins]}]
  lappend macro_nets [place_clock_buffer $hub $pins $cts_macro_buffer clock_macro_$channel \
    $pin_x $mid_y]
}

# ----------------------------------------------------------------------------
# Port taps
# ----------------------------------------------------------------------------
# The centre net already drives eight buffers, the fanout limit, so the port
# hub hangs on the west hub's net. Its taps then start as deep as the channel
# taps, and each is delayed to the mean arrival once the leaf tree is built.
proc pin_points {pins} {
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    lappend points [list $pin [to_um $x] [to_um $y]]
  }
  return $points
}

proc centre_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1] / [llength $points]}]
    set y [expr {$y + [lindex $point 2] / [llength $points]}]
  }
  return [list $x $y]
}

set port_tap_nets [dict create]
if {[llength $port_branches] > 0} {
  set pins [loads_of $port_branches]
  set port_hub [place_clock_buffer [dict get $hub_net W] $pins $cts_root_buffer clock_port_hub \
    {*}[centre_of [pin_points $pins]]]
  lappend hub_nets $port_hub
  foreach branch $port_branches {
    set pins [loads_of $branch]
    dict set port_tap_nets $branch [place_clock_buffer $port_hub $pins $cts_tap_buffer clock_$branch \
      {*}[centre_of [pin_points $pins]]]
  }
}

# ----------------------------------------------------------------------------
# BIST clock branches
# ----------------------------------------------------------------------------
# Each BIST clock gate serves wrappers in both columns. Left to the tree
# builder, its tree started at the gate in the spine and reached the far flow
# banks 1.8 ns later, over the insertion limit. Below the gate a hub drives a
# register tap at the mouth of each channel that it serves and a macro tap
# for the channel's BIST clock pins, as the main clock's hubs do.
proc channel_of_sink {pin} {
  global macro_channel spine_x1 east_x1
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro_[dict get $macro_channel $inst]
  }
  lassign [$inst getLocation] x y
  set x [to_um $x]
  set y [to_um $y]
  if {$x < $spine_x1} {
    return [nearest_channel W $y]
  }
  if {$x > $east_x1} {
    return [nearest_channel E $y]
  }
  return spine
}

set bist_gate_nets {}
set bist_tap_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" ||
      ![string match u_memories.u_bist_clock_gate_* [$inst getName]]} {
    continue
  }
  set gate_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set gate_net [[$iterm getNet] getName]
    }
  }
  lappend bist_gate_nets $gate_net
  regexp {u_bist_clock_gate_(\d+)} [$inst getName] -> group
  lassign [$inst getLocation] gate_x gate_y
  set gate_x [to_um $gate_x]
  set gate_y [to_um $gate_y]
  set hub [place_clock_buffer $gate_net [input_pins $gate_net] $cts_root_buffer \
    clock_bist${group}_hub $gate_x $gate_y]
  set groups [dict create]
  foreach pin [input_pins $hub] {
    dict lappend groups [channel_of_sink $pin] $pin
  }
  dict for {key pins} $groups {
    if {$key eq "spine"} {
      lappend bist_tap_nets [place_clock_buffer $hub $pins $cts_tap_buffer \
        clock_bist${group}_tap_spine $gate_x $gate_y]
      continue
    }
    set channel [regsub {^macro_} $key ""]
    lassign [dict get $channels $channel] llx lly urx ury
    set mid_y [expr {($lly + $ury) / 2.0}]
    if {[string match macro_* $key]} {
      set pin_x 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
        set pin_x [expr {$pin_x + [to_um $x] / [llength $pins]}]
      }
      lappend macro_nets [place_clock_buffer $hub $pins $cts_macro_buffer \
        clock_bist${group}_macro_$channel $pin_x $mid_y]
    } else {
      set mouth_x [expr {[string match W* $channel] ? $urx : $llx}]
      lappend bist_tap_nets [place_clock_buffer $hub $pins $cts_tap_buffer \
        clock_bist${group}_tap_$channel $mouth_x $mid_y]
    }
  }
  puts [format "BIST clock %d: %d branches" $group [dict size $groups]]
}

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------
# A root buffer at the tck pin takes the TDR's registers, and the tree
# builder adds the leaf buffers below it.
set test_bterm [$block findBTerm $test_clock_port]
lassign [box_center_um [[lindex [$test_bterm getBPins] 0] getBBox]] test_x -
set test_net [[$test_bterm getNet] getName]
set test_root_net [place_clock_buffer $test_net [input_pins $test_net] $cts_root_buffer \
  clock_${test_clock_port}_root $test_x $top_y]

# ----------------------------------------------------------------------------
# Leaf tree
# ----------------------------------------------------------------------------
# The tree builder works only below the taps and on the gated clocks, so the
# trunk and branches above stay as placed. Leaf buffers drive at most eight
# sinks, the fanout limit of the kit's Liberty. Dummy loads are off: with
# two corners loaded the builder finds no master for them (CTS-0118).
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [[$iterm getNet] getName] ni $bist_gate_nets} {
      lappend gated_nets [[$iterm getNet] getName]
    }
  }
}

clock_tree_synthesis -clk_nets [concat $tap_nets [dict values $port_tap_nets] $gated_nets \
  $bist_tap_nets $test_root_net] \
  -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Channel taps at the mouths
# ----------------------------------------------------------------------------
# The tree builder leaves the channel taps near the middle of their sinks.
# A hub net whose loads sit in the middles of several channels then runs
# straight across the macros between them, where no vertical track exists,
# and global routing overflowed there (run 23). Every register and macro tap
# of a channel goes back to the channel's mouth, so that each hub stays in
# the spine and each tap's own wire runs along its channel.
set mouth_inset 3.0
foreach inst [$block getInsts] {
  if {![regexp {^clock_(bist[0-9]_)?(tap|macro)_([WE][0-9])[0-9]*$} [$inst getName] - - - channel]} {
    continue
  }
  lassign [dict get $channels $channel] llx lly urx ury
  set width [to_um [[$inst getMaster] getWidth]]
  if {[string match W* $channel]} {
    set x [expr {$urx - $mouth_inset - $width}]
  } else {
    set x [expr {$llx + $mouth_inset}]
  }
  $inst setLocation [to_dbu $x] [to_dbu [expr {($lly + $ury) / 2.0}]]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Fanout limit
# ----------------------------------------------------------------------------
# Where the branches of an H-tree are shorter than the buffer distance, the
# builder leaves its branch points unbuffered and the first buffer drives
# every buffer of the last level (32 in channel W3). Each clock net over the
# limit is cut by place into groups of equal size, each behind a buffer at
# its middle. A shorter buffer distance also buffers the branch points, but
# took the gated trees past the insertion limit.
proc cut_by_place {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set first [expr {$parts / 2}]
  set cut [expr {int(round([llength $points] * double($first) / $parts))}]
  return [concat [cut_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [cut_by_place [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc split_clock_net {net_name name} {
  global clock_fanout_max cts_buffers
  set points [pin_points [input_pins $net_name]]
  set count [llength $points]
  if {$count <= $clock_fanout_max} {
    return 0
  }
  set capacity 1
  while {$capacity * $clock_fanout_max < $count} {
    set capacity [expr {$capacity * $clock_fanout_max}]
  }
  set index 0
  foreach group [cut_by_place $points [expr {($count + $capacity - 1) / $capacity}]] {
    set net [place_clock_buffer $net_name [lmap point $group {lindex $point 0}] \
      [lindex $cts_buffers end] ${name}_$index {*}[centre_of $group]]
    split_clock_net $net ${name}_$index
    incr index
  }
  return 1
}

set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr split_count [split_clock_net [$net getName] clock_split_$split_count]
  }
}
puts "clock nets split for fanout: $split_count"

# ----------------------------------------------------------------------------
# Port registers at the mean arrival
# ----------------------------------------------------------------------------
# Buffers go ahead of each interface's tap, one a round, until the mean
# arrival of its registers at the slow corner is within the tolerance of the
# mean over all registers. The first round's arrivals show how far each
# interface was off. Port registers behind a clock gate or in a channel keep
# their branch (scan chain ends among them), and one that is early by more
# than the window gets buffers ahead of its own clock pin.
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [mean_of $arrivals]
}

proc driver_of {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net $net_name has no driver"
}

set register_pins {}
foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}

set tap_pins [dict create]
foreach pin [loads_of $port_branches] {
  dict set tap_pins [get_full_name $pin] 1
}
set stray_pins {}
foreach pin $register_pins {
  if {[dict exists $port_register_interface [[sta::sta_to_db_pin $pin] getInst]] &&
      ![dict exists $tap_pins [get_full_name $pin]]} {
    lappend stray_pins $pin
  }
}

set_propagated_clock [all_clocks]
set port_delay_count [dict create]
for {set round 0} {$round <= $port_delay_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set target [mean_arrival $register_pins]
  set delayed 0
  dict for {branch tap_net} $port_tap_nets {
    set arrival [mean_arrival [loads_of $branch]]
    puts [format "round %d %-16s %7.3f ns against %7.3f ns" $round $branch $arrival $target]
    if {$target - $arrival <= $port_tolerance_ns || $round == $port_delay_rounds} {
      continue
    }
    set tap [driver_of $tap_net]
    set tap_input [get_pins -of_objects [get_cells [$tap getName]] -filter "direction == input"]
    lassign [box_center_um [$tap getBBox]] x y
    place_clock_buffer [get_name [get_nets -of_objects $tap_input]] $tap_input \
      $port_delay_buffer clock_${branch}_delay $x $y
    dict incr port_delay_count $branch
    incr delayed
  }
  foreach pin $stray_pins {
    set arrival [clock_arrival $pin]
    if {$arrival eq "" || $target - $arrival <= $port_window_ns || $round == $port_delay_rounds} {
      continue
    }
    lassign [lindex [pin_points [list $pin]] 0] - x y
    place_clock_buffer [get_name [get_nets -of_objects $pin]] $pin $port_delay_buffer \
      clock_port_pin_delay $x $y
    dict incr port_delay_count [get_full_name $pin]
    incr delayed
  }
  if {$delayed == 0} {
    break
  }
}
dict for {branch count} $port_delay_count {
  puts "port delay $branch: $count buffers"
}
foreach pin $stray_pins {
  set arrival [clock_arrival $pin]
  if {$arrival ne "" && abs($arrival - $target) > $port_window_ns} {
    puts [format "port register %s at %.3f ns, %.3f ns from the mean" [get_full_name $pin] $arrival \
      [expr {$arrival - $target}]]
  }
}

# ----------------------------------------------------------------------------
# Wire rules above the leaves
# ----------------------------------------------------------------------------
# Double width and double spacing on every clock net that drives only clock
# buffers: the trunk, the hubs, the macro taps and the upper tree levels.
create_ndr -name clock_trunk \
  -width   [list Metal3 0.40 Metal4 0.40 Metal5 0.40] \
  -spacing [list Metal3 0.42 Metal4 0.42 Metal5 0.42]

set trunk_rule_nets [concat $trunk_nets $hub_nets $macro_nets]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers_only 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
      break
    }
  }
  if {$buffers_only && $loads > 0} {
    lappend trunk_rule_nets [$net getName]
  }
}
foreach net [lsort -unique $trunk_rule_nets] {
  assign_ndr -ndr clock_trunk -net $net
}
puts "clock trunk rule on [llength [lsort -unique $trunk_rule_nets]] nets"
