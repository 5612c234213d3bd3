# ============================================================================
# reset.tcl
# krill_ofe core reset tree by region
# ============================================================================

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set reset_block [ord::get_db_block]
lassign [core_box] core_llx core_lly core_urx core_ury
set reset_channels [channel_boxes]
lassign [region_bounds] - spine_left spine_right east_column_left
set spine_x1 [expr {$core_llx + $spine_left}]
set spine_x2 [expr {$core_llx + $spine_right}]
set east_x1 [expr {$core_llx + $east_column_left}]
set centre_x [expr {($spine_x1 + $spine_x2) / 2.0}]
set centre_y [expr {($core_lly + $core_ury) / 2.0}]

# ----------------------------------------------------------------------------
# Core reset net
# ----------------------------------------------------------------------------
# The synchronizer's last stage reaches the core reset through the test-mode
# bypass mux.
set reset_stage ""
foreach inst [$reset_block getInsts] {
  if {[string match $reset_stage_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
    set reset_stage $inst
  }
}
if {$reset_stage eq ""} {
  error "no reset synchronizer stage matches $reset_stage_pattern"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set reset_net [output_net $reset_stage]
while {[llength [input_iterms $reset_net]] == 1} {
  set inst [[lindex [input_iterms $reset_net] 0] getInst]
  if {[[$inst getMaster] isSequential] || [output_net $inst] eq ""} {
    break
  }
  set reset_net [output_net $inst]
}
set reset_load_count [llength [input_iterms $reset_net]]
if {$reset_load_count <= $reset_fanout_max} {
  error "core reset net [$reset_net getName] has only $reset_load_count loads"
}
set reset_driver ""
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set reset_driver [$iterm getInst]
  }
}
lassign [box_center_um [$reset_driver getBBox]] driver_x driver_y
puts "core reset [$reset_net getName]: $reset_load_count loads, driven by [$reset_driver getName]"

# ----------------------------------------------------------------------------
# Loads by region
# ----------------------------------------------------------------------------
# Regions as for the clock: each channel of a column, and the spine quarters.
proc reset_region {x y} {
  global reset_channels spine_x1 east_x1 centre_x centre_y
  if {$x >= $spine_x1 && $x <= $east_x1} {
    return [expr {$y >= $centre_y ? "N" : "S"}][expr {$x < $centre_x ? "W" : "E"}]
  }
  set side [expr {$x < $spine_x1 ? "W" : "E"}]
  set best ""
  dict for {channel box} $reset_channels {
    if {![string match $side* $channel]} {
      continue
    }
    lassign $box - lly - ury
    set distance [expr {$y < $lly ? $lly - $y : ($y > $ury ? $y - $ury : 0.0)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $channel $distance]
    }
  }
  return [lindex $best 0]
}

# Loads are timer pins with their place in um.
set region_loads [dict create]
foreach pin [get_pins -of_objects [get_nets [$reset_net getName]] -filter "direction == input"] {
  lassign [iterm_point [sta::sta_to_db_pin $pin]] x y
  dict lappend region_loads [reset_region $x $y] [list $pin $x $y]
}
foreach region [lsort [dict keys $region_loads]] {
  puts [format "reset region %-4s %5d loads" $region [llength [dict get $region_loads $region]]]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# A root at the bypass mux feeds a hub at each column's spine edge and a
# buffer in each spine quarter. Each hub feeds a buffer at the mouth of each
# of its channels. Below every region buffer the loads are cut across the
# longer side into groups of equal size, level by level, until a leaf buffer
# drives at most the fanout limit.
set reset_nets {}
set reset_buffers {}

proc reset_buffer {net_name loads cell name x y} {
  global reset_nets reset_buffers
  set pins [lmap load $loads {lindex $load 0}]
  set buffer [insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $cell \
    -location [list $x $y] -buffer_name $name -net_name $name]
  if {$buffer eq "NULL" || $buffer eq ""} {
    error "reset buffer $name was not inserted on $net_name"
  }
  set inst [sta::sta_to_db_inst $buffer]
  $inst setPlacementStatus PLACED
  lappend reset_buffers [$inst getName]
  set net [[output_net $inst] getName]
  lappend reset_nets $net
  return $net
}

proc centre_of {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1] / [llength $loads]}]
    set y [expr {$y + [lindex $load 2] / [llength $loads]}]
  }
  return [list $x $y]
}

proc cut_by_place {loads parts} {
  if {$parts <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$parts / 2}]
  set cut [expr {int(round([llength $loads] * double($first) / $parts))}]
  return [concat [cut_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [cut_by_place [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc split_reset_net {net_name loads name} {
  global reset_fanout_max reset_branch_buffer reset_leaf_buffer
  set count [llength $loads]
  if {$count <= $reset_fanout_max} {
    return
  }
  set capacity 1
  while {$capacity * $reset_fanout_max < $count} {
    set capacity [expr {$capacity * $reset_fanout_max}]
  }
  set parts [expr {($count + $capacity - 1) / $capacity}]
  set index 0
  foreach group [cut_by_place $loads $parts] {
    set cell [expr {[llength $group] > $reset_fanout_max ? $reset_branch_buffer : $reset_leaf_buffer}]
    set net [reset_buffer $net_name $group $cell ${name}_$index {*}[centre_of $group]]
    split_reset_net $net $group ${name}_$index
    incr index
  }
}

proc loads_in {regions} {
  global region_loads
  set loads {}
  foreach region $regions {
    if {[dict exists $region_loads $region]} {
      lappend loads {*}[dict get $region_loads $region]
    }
  }
  return $loads
}

set root_net [reset_buffer [$reset_net getName] [loads_in [dict keys $region_loads]] \
  $reset_root_buffer reset_root $driver_x $driver_y]

foreach quarter {NW NE SW SE} {
  set loads [loads_in $quarter]
  if {[llength $loads] == 0} {
    continue
  }
  set net [reset_buffer $root_net $loads $reset_root_buffer reset_$quarter {*}[centre_of $loads]]
  split_reset_net $net $loads reset_$quarter
}

foreach side {W E} {
  set side_channels [lsearch -all -inline [dict keys $reset_channels] $side*]
  set loads [loads_in $side_channels]
  if {[llength $loads] == 0} {
    continue
  }
  set hub_x [expr {$side eq "W" ? $spine_x1 : $east_x1}]
  set hub [reset_buffer $root_net $loads $reset_root_buffer reset_hub_$side $hub_x $centre_y]
  foreach channel $side_channels {
    set loads [loads_in $channel]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [dict get $reset_channels $channel] llx lly urx ury
    set mouth_x [expr {$side eq "W" ? $urx : $llx}]
    set net [reset_buffer $hub $loads $reset_root_buffer reset_$channel $mouth_x [expr {($lly + $ury) / 2.0}]]
    split_reset_net $net $loads reset_$channel
  }
}

# ----------------------------------------------------------------------------
# Protection from repair
# ----------------------------------------------------------------------------
# repair_design would otherwise buffer the tree again with its own fanout
# chains. Only the nets are held: global_connect skips a dont_touch
# instance, which would leave the buffers without supply.
set_dont_touch [get_nets $reset_nets]
puts "core reset tree: [llength $reset_buffers] buffers"
