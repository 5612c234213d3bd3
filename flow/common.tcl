# ============================================================================
# common.tcl
# Kit views and shared procedures of the flow
# ============================================================================

source flow/krill_ofe/setup.tcl

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef     $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_gds     $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_dir     $kit_dir/sg13g2_sram

set frame1_master RM_IHPSG13_1P_512x64_c2_bm_bist
set frame2_master RM_IHPSG13_1P_256x32_c2_bm_bist
set flow_master   RM_IHPSG13_1P_256x64_c2_bm_bist
set coef_master   RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_masters  [lsort -unique [list $frame1_master $frame2_master $flow_master $coef_master]]

# Liberty names by corner: cells, then SRAMs
array set cell_corner {slow slow_1p08V_125C  fast fast_1p32V_m40C  typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C  fast fast_1p32V_m55C  typ typ_1p20V_25C}

proc liberty_files {corner} {
  global kit_dir sram_dir sram_masters cell_corner sram_corner
  set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach master $sram_masters {
    lappend files $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
  return $files
}

proc sram_lefs {} {
  global sram_dir sram_masters
  set files {}
  foreach master $sram_masters {
    lappend files $sram_dir/lef/$master.lef
  }
  return $files
}

# ----------------------------------------------------------------------------
# Session set-up
# ----------------------------------------------------------------------------
proc read_physical_views {} {
  global tech_lef cell_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [sram_lefs] {
    read_lef $lef
  }
}

proc read_timing_views {corners} {
  set ::timing_corners $corners
  if {[llength $corners] == 1} {
    foreach lib [liberty_files [lindex $corners 0]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Layer and via resistance and capacitance, fitted to sign-off's extraction
# of run 25 (runs/r09_correlation.rst). The kit's OpenROAD platform gives
# Metal5 0.086 fF/um, where the extraction reads 0.195, and 2 ohm a cut, where
# sign-off takes 20; long nets on Metal5 then read 30% light. Metal2 to Metal4
# keep the platform's values, which lie at or above the fit. Capacitance is
# scaled by corner as sign-off scales its SPEF. Metal1 is held just above
# zero, as in the platform.
proc set_parasitic_model {} {
  global layer_rc via_resistance wire_rc capacitance_scale
  set corners [expr {[info exists ::timing_corners] ? $::timing_corners : "typ"}]
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}] {*}$where
    }
    foreach {via resistance} $via_resistance {
      set_layer_rc -via $via -resistance $resistance {*}$where
    }
    foreach {use resistance capacitance} $wire_rc {
      set_wire_rc -$use -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$where
    }
  }
}

proc set_layer_limits {} {
  global signal_layer_bottom signal_layer_top clock_layer_bottom clock_layer_top
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $clock_layer_bottom-$clock_layer_top
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
}

# After the tree the SDC propagates the clocks and counts the port budgets
# from the mean arrival at the registers.
proc open_stage {stage corners} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_timing_views $corners
  if {$stage in {cts grt route eco final}} {
    set ::clock_tree_built 1
  }
  read_constraints
  set_parasitic_model
  set_layer_limits
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  string compare [$a getName] [$b getName]
}

# Bank numbers of a macro from the index of its wrapper in the instance
# path, e.g. g_flow[5] or u_flow_5, with the brackets escaped or not.
# Digits that are part of a word (u_frame2) are not indices.
proc bank_indices {inst} {
  set name [$inst getName]
  set indices {}
  foreach {match bracketed suffixed} [regexp -all -inline {\\?\[(\d+)\\?\]|_(\d+)(?=[./]|$)} $name] {
    lappend indices [expr {$bracketed ne "" ? $bracketed : $suffixed}]
  }
  return $indices
}

# Every macro by role: frame1, frame2 (index 0..3), flow (index 4 x copy +
# bank), coef (index 0..1). The frame 1 macro is the 512x64 without an index.
proc find_banks {} {
  global frame1_master frame2_master flow_master coef_master
  set banks [dict create frame1 {} frame2 {} flow {} coef {}]
  foreach inst [macros_of $coef_master] {
    set indices [bank_indices $inst]
    if {[llength $indices] == 0} {
      dict set banks frame1 $inst
    } else {
      dict set banks coef [lindex $indices end] $inst
    }
  }
  foreach inst [macros_of $frame2_master] {
    dict set banks frame2 [lindex [bank_indices $inst] end] $inst
  }
  foreach inst [macros_of $flow_master] {
    set indices [bank_indices $inst]
    if {[llength $indices] >= 2} {
      set index [expr {4 * [lindex $indices end-1] + [lindex $indices end]}]
    } else {
      set index [lindex $indices end]
    }
    dict set banks flow $index $inst
  }
  foreach {role count} {frame2 4 flow 8 coef 2} {
    set found [dict keys [dict get $banks $role]]
    set expected {}
    for {set index 0} {$index < $count} {incr index} {
      lappend expected $index
    }
    if {[lsort -integer $found] ne $expected} {
      error "$role banks found with indices {$found}, expected {$expected}"
    }
  }
  if {[dict get $banks frame1] eq ""} {
    error "no frame 1 macro ($frame1_master without a bank index)"
  }
  return $banks
}

proc dbu_per_um {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_um {value} {
  return [expr {double($value) / [dbu_per_um]}]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu_per_um])}]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Channels between the placed macros, in um: W1 to W3 in the west column,
# E0 to E3 between the two copies of each flow bank in the east column.
# Region bounds in um from the core origin, from the core box and the macro
# widths: the west column holds two frame-2 banks side by side, and the east
# column holds a flow bank flush with the core's east edge.
proc region_bounds {} {
  global frame2_master flow_master frame2_bank_gap spine_halo region_gap
  global west_column_width spine_left spine_right east_column_left
  lassign [core_box] core_llx - core_urx -
  set db [ord::get_db]
  set narrow_width [to_um [[$db findMaster $frame2_master] getWidth]]
  set flow_width   [to_um [[$db findMaster $flow_master] getWidth]]
  set west_column_width [expr {2 * $narrow_width + $frame2_bank_gap + $spine_halo}]
  set spine_left        [expr {$west_column_width + $region_gap}]
  set east_column_left  [expr {$core_urx - $core_llx - $flow_width - $spine_halo}]
  set spine_right       [expr {$east_column_left - $region_gap}]
  return [list $west_column_width $spine_left $spine_right $east_column_left]
}

proc channel_boxes {} {
  set banks [find_banks]
  lassign [core_box] core_llx core_lly core_urx core_ury
  lassign [macro_box [dict get $banks frame1]] - frame1_lly frame1_urx -
  lassign [macro_box [dict get $banks frame2 1]] - row0_lly row0_urx row0_ury
  lassign [macro_box [dict get $banks frame2 3]] - row1_lly - -
  lassign [macro_box [dict get $banks coef 0]] - - coef_urx coef0_ury
  lassign [macro_box [dict get $banks coef 1]] - coef1_lly - -
  set west_urx [expr {max($frame1_urx, $row0_urx, $coef_urx)}]
  set channels [dict create]
  dict set channels W1 [list $core_llx $row0_ury $west_urx $frame1_lly]
  dict set channels W2 [list $core_llx $coef0_ury $west_urx $row1_lly]
  dict set channels W3 [list $core_llx $core_lly $west_urx $coef1_lly]
  for {set bank 0} {$bank < 4} {incr bank} {
    lassign [macro_box [dict get $banks flow $bank]] upper_llx upper_lly - -
    lassign [macro_box [dict get $banks flow [expr {4 + $bank}]]] - - - lower_ury
    dict set channels E$bank [list $upper_llx $lower_ury $core_urx $upper_lly]
  }
  return $channels
}

# ----------------------------------------------------------------------------
# Channel crossings
# ----------------------------------------------------------------------------
# No signal can cross a macro vertically: Metal1 to Metal4 are blocked over
# it and Metal5 runs across. A net between a channel and the rest of the die
# gets a buffer at the channel's mouth, inside the spine, so that its wire
# runs along the channel and the rest runs in the spine. Left alone, repair
# buffers the net's Steiner tree where it crosses a macro, and legalization
# puts those buffers into another channel.

# Channel of a point in um, or nothing. Pins on a macro's edge count.
proc channel_at {channels x y} {
  dict for {channel box} $channels {
    lassign $box llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return $channel
    }
  }
  return ""
}

proc box_center_um {box} {
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Point of a pin in um. A macro's pin lies just inside its edge, so it is
# moved onto the edge that holds it.
proc iterm_point {iterm} {
  global macro_pin_reach
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [box_center_um [$inst getBBox]]
  }
  lassign [box_center_um [$iterm getBBox]] x y
  lassign [macro_box $inst] - lly - ury
  if {$y - $lly < $macro_pin_reach} {
    set y $lly
  } elseif {$ury - $y < $macro_pin_reach} {
    set y $ury
  }
  return [list $x $y]
}

# Mouth of each channel in um: the x just inside the spine, and the span of
# y clear of the macros' pin-edge keep-outs.
proc channel_mouths {channels} {
  global mouth_buffer_inset pin_edge_halo
  lassign [core_box] core_llx - - -
  lassign [region_bounds] - spine_left spine_right -
  set mouths [dict create]
  dict for {channel box} $channels {
    lassign $box - lly - ury
    if {[string match W* $channel]} {
      set x [expr {$core_llx + $spine_left + $mouth_buffer_inset}]
    } else {
      set x [expr {$core_llx + $spine_right - $mouth_buffer_inset}]
    }
    dict set mouths $channel [list $x [expr {$lly + $pin_edge_halo}] [expr {$ury - $pin_edge_halo}]]
  }
  return $mouths
}

# Nets that reach a clock pin, a supply or a tie cell are left alone, and so
# are the reset and scan-enable trees: repair clusters their loads by place,
# and a mouth buffer would only add a stage to the recovery paths.
proc crossing_candidate {net} {
  global mouth_fanout_max
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $mouth_fanout_max + 1} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK A_CLK A_BIST_CLK}} {
      return 0
    }
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Driver and loads of a net by region ("" is the spine and the rest).
# Driver and loads of a net by region ("" is the spine and the rest), with
# the y of each.
proc net_regions {channels net} {
  set driver [list 0 "" 0.0]
  set loads [dict create]
  foreach iterm [$net getITerms] {
    lassign [iterm_point $iterm] x y
    set region [channel_at $channels $x $y]
    if {[$iterm isOutputSignal]} {
      set driver [list 1 $region $y]
    } elseif {[$iterm isInputSignal]} {
      dict lappend loads $region [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [box_center_um [$bterm getBBox]] x y
    set region [channel_at $channels $x $y]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list 1 $region $y]
    } else {
      dict lappend loads $region [list [$bterm getName] $y]
    }
  }
  return [list {*}$driver $loads]
}

# The buffer sits at the mouth, level with the pins that it serves in the
# channel, so that the mouth buffers of one channel spread over its height.
proc mouth_buffer {net pins y channel mouths suffix} {
  global mouth_buffer_cell
  set name "mouth_${channel}_${suffix}"
  set found {}
  foreach pin $pins {
    lappend found {*}[get_pins -quiet $pin]
  }
  if {[llength $found] != [llength $pins]} {
    error "[llength $found] of [llength $pins] load pins found"
  }
  lassign [dict get $mouths $channel] x low high
  set y [expr {min(max($y, $low), $high)}]
  insert_buffer -buffer_cell $mouth_buffer_cell -net [get_nets [$net getName]] \
    -load_pins $found -location [list $x $y] -buffer_name $name -net_name ${name}_net
}

# Loads of one mouth buffer, at most the Liberty fanout limit, taken in
# order of height; an inbound buffer stands level with its own loads.
proc mouth_chunks {members y level} {
  global mouth_load_max
  set sorted [lsort -real -index 1 $members]
  set chunks {}
  for {set first 0} {$first < [llength $sorted]} {incr first $mouth_load_max} {
    set chunk [lrange $sorted $first [expr {$first + $mouth_load_max - 1}]]
    set chunk_y [expr {$level ? [mean_of [lmap member $chunk {lindex $member 1}]] : $y}]
    lappend chunks $chunk $chunk_y
  }
  return $chunks
}

# First the nets driven from inside a channel, whose loads elsewhere are
# moved behind a mouth buffer; then the nets driven from outside, whose loads
# in each channel are. A port among the loads is left on the driver's side.
proc buffer_channel_crossings {} {
  set channels [channel_boxes]
  set mouths [channel_mouths $channels]
  set block [ord::get_db_block]
  set count 0
  set skipped 0
  foreach pass {outbound inbound} {
    foreach net [$block getNets] {
      if {![crossing_candidate $net]} {
        continue
      }
      lassign [net_regions $channels $net] driver_found driver_region driver_y loads
      if {!$driver_found} {
        continue
      }
      set groups {}
      if {$pass eq "outbound" && $driver_region ne ""} {
        set away {}
        dict for {region members} $loads {
          if {$region ne $driver_region} {
            lappend away {*}[lsearch -all -inline -glob -index 0 $members */*]
          }
        }
        if {[llength $away] > 0} {
          lappend groups [list $driver_region $driver_y $away]
        }
      } elseif {$pass eq "inbound"} {
        dict for {region members} $loads {
          set inside [lsearch -all -inline -glob -index 0 $members */*]
          if {$region ne "" && $region ne $driver_region && [llength $inside] > 0} {
            set y [mean_of [lmap member $inside {lindex $member 1}]]
            lappend groups [list $region $y $inside]
          }
        }
      }
      foreach group $groups {
        lassign $group channel y members
        foreach {chunk chunk_y} [mouth_chunks $members $y [expr {$pass eq "inbound"}]] {
          set pins [lmap member $chunk {lindex $member 0}]
          if {[catch {mouth_buffer $net $pins $chunk_y $channel $mouths $count} message]} {
            incr skipped
            puts "channel crossing of [$net getName] left: $message"
            continue
          }
          incr count
        }
      }
    }
  }
  puts "channel crossings: $count mouth buffers inserted, $skipped nets left"
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# insert_buffer numbers a buffer and its output net apart, and the two can
# meet: run 25 held a net and a buffer both named clock_port_pin_delay9165,
# which no Verilog or SPEF reader takes apart. Such a net takes a suffix.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# repair_timing can string long chains of rebuffer cells along a side path
# and then fail on it. The chained cells are removed by name, because
# remove_buffers with an empty or unmatched list strips every buffer, the
# clock tree too.
proc remove_rebuffer_chains {} {
  global rebuffer_chain_min
  set next [dict create]
  set driven [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        dict set next [$inst getName] [[lindex $loads 0] getName]
        dict set driven [[lindex $loads 0] getName] 1
      }
    }
  }

  # Only long runs go: a pair or three in a row is ordinary rebuffering of a
  # long wire, and removing those undid the repair of real paths.
  set names {}
  foreach head [dict keys $next] {
    if {[dict exists $driven $head]} {
      continue
    }
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $rebuffer_chain_min} {
      lappend names {*}$chain
    }
  }
  if {[llength $names] == 0} {
    puts "no rebuffer chain of $rebuffer_chain_min or more cells"
    return
  }
  set before [buffer_count]
  remove_buffers {*}$names
  set removed [expr {$before - [buffer_count]}]
  puts "removed $removed chained rebuffer cells of [llength $names]"
  if {$removed > [llength $names]} {
    error "remove_buffers took $removed buffers for [llength $names] names"
  }
}

proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc repair_setup {} {
  global setup_margin_ns max_buffer_percent utilization_max_pct
  repair_timing -setup -setup_margin $setup_margin_ns -max_buffer_percent $max_buffer_percent \
    -max_utilization $utilization_max_pct
  remove_rebuffer_chains
  repair_timing -setup -setup_margin $setup_margin_ns -skip_buffering \
    -max_utilization $utilization_max_pct
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
proc set_scan_config {} {
  global scan_chain_count scan_enable_port scan_in_pattern scan_out_pattern
  set_dft_config -max_chains $scan_chain_count -clock_mixing no_mix \
    -scan_enable_name_pattern $scan_enable_port \
    -scan_in_name_pattern $scan_in_pattern -scan_out_name_pattern $scan_out_pattern
}

# Registers that stay out of the chains: those clocked by an unscanned clock
# and the stages of the synchronizers.
proc unscanned_registers {} {
  global unscanned_clocks unscanned_pattern
  set block [ord::get_db_block]
  set found [dict create]
  foreach clock $unscanned_clocks {
    foreach cell [all_registers -clock [get_clocks $clock]] {
      dict set found [sta::sta_to_db_inst $cell] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $unscanned_pattern [$inst getName]]} {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
proc unit_of {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return top
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

proc units_in_design {} {
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set units [unit_of [$inst getName]] 1
  }
  return [lsort [dict keys $units]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc open_report {name} {
  global report_dir
  file mkdir $report_dir
  return [open $report_dir/$name w]
}

proc cell_counts {} {
  set counts [dict create macros 0 cells 0 buffers 0 ties 0 fill 0 area 0.0 macro_area 0.0]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      continue
    }
    set name [$master getName]
    if {[$master isFiller] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
      dict incr counts buffers
    }
    if {[string match sg13g2_tie* $name]} {
      dict incr counts ties
    }
  }
  return $counts
}

proc core_area_um2 {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

proc report_summary {stage} {
  set counts [cell_counts]
  set core [core_area_um2]
  set utilization [expr {100.0 * ([dict get $counts area] + [dict get $counts macro_area]) / $core}]
  set slack [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set lines [list \
    [format "%-26s %s" stage $stage] \
    [format "%-26s %.3f" wns_ns [expr {min($slack, 0.0)}]] \
    [format "%-26s %.3f" worst_slack_ns $slack] \
    [format "%-26s %.3f" tns_ns $tns] \
    [format "%-26s %d" instances [expr {[dict get $counts cells] + [dict get $counts macros]}]] \
    [format "%-26s %d" standard_cells [dict get $counts cells]] \
    [format "%-26s %d" logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]] \
    [format "%-26s %d" buffers [dict get $counts buffers]] \
    [format "%-26s %d" macros [dict get $counts macros]] \
    [format "%-26s %.0f" cell_area_um2 [dict get $counts area]] \
    [format "%-26s %.0f" macro_area_um2 [dict get $counts macro_area]] \
    [format "%-26s %.0f" core_area_um2 $core] \
    [format "%-26s %.1f" utilization_pct $utilization]]
  set report [open_report $stage.summary]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

# Worst setup path ending in each unit, with the unit it starts from, so that
# long paths can be sent to the owner of the RTL. Ports count as a unit.
proc report_unit_paths {stage} {
  set members [dict create]
  foreach cell [get_cells *] {
    dict lappend members [unit_of [get_full_name $cell]] $cell
  }
  dict set members ports [all_outputs]
  set report [open_report $stage.units]
  set header [format "%-22s %9s %9s  %-18s %s" unit slack_ns failing from endpoint]
  puts $header
  puts $report $header
  set detail_file [file join $::report_dir $stage.unit_paths]
  file delete $detail_file
  foreach unit [lsort [dict keys $members]] {
    set targets [dict get $members $unit]
    set paths [find_timing_paths -to $targets -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set failing [llength [find_timing_paths -to $targets -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]]
    set line [format "%-22s %9.3f %9d  %-18s %s" $unit $slack $failing [unit_of $start] $end]
    puts $line
    puts $report $line
    if {$slack < 0.0} {
      report_checks -to $targets -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $detail_file
    }
  }
  close $report
}

# ----------------------------------------------------------------------------
# Clock tree report
# ----------------------------------------------------------------------------
# Latency of the rising edge: the falling edge's arrival includes half the
# period.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mean_of {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion delay at every register and macro clock pin of clk, and the lead
# of each macro's A_CLK over the registers of its own wrapper.
proc report_clock_tree {stage} {
  global clock_port insertion_limit_ns macro_clock_lead_ns
  sta::worst_slack -max
  set report [open_report $stage.clock]
  set register_arrivals {}
  set wrapper_arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lappend register_arrivals $arrival
    set name [get_full_name $pin]
    if {[regexp {^(u_memories\.u_[a-z0-9_]+)\.} $name -> wrapper]} {
      dict lappend wrapper_arrivals $wrapper $arrival
    }
  }
  set macro_arrivals {}
  set lines {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $cell]
    set wrapper [regsub {\.u_macro$} $name ""]
    foreach pin_name {A_CLK A_BIST_CLK} {
      set arrival [clock_arrival [get_pins $name/$pin_name]]
      if {$arrival eq ""} {
        lappend lines [format "  %-34s %-10s   no clock" $name $pin_name]
        continue
      }
      lappend macro_arrivals $arrival
      if {$pin_name eq "A_CLK" && [dict exists $wrapper_arrivals $wrapper]} {
        set local [mean_of [dict get $wrapper_arrivals $wrapper]]
        lappend lines [format "  %-34s %-10s %7.3f ns, wrapper registers %7.3f ns, lead %6.3f ns" \
          $name $pin_name $arrival $local [expr {$local - $arrival}]]
      } else {
        lappend lines [format "  %-34s %-10s %7.3f ns" $name $pin_name $arrival]
      }
    }
  }
  set all [concat $register_arrivals $macro_arrivals]
  set header [list \
    [format "%-28s %d" register_clock_pins [llength $register_arrivals]] \
    [format "%-28s %.3f" register_latency_min_ns [tcl::mathfunc::min {*}$register_arrivals]] \
    [format "%-28s %.3f" register_latency_mean_ns [mean_of $register_arrivals]] \
    [format "%-28s %.3f" register_latency_max_ns [tcl::mathfunc::max {*}$register_arrivals]] \
    [format "%-28s %.3f (limit %.1f)" insertion_max_ns [tcl::mathfunc::max {*}$all] $insertion_limit_ns] \
    [format "%-28s %.3f" hold_worst_slack_ns [sta::worst_slack -min]] \
    [format "%-28s %.1f ns ahead of the wrapper registers" macro_lead_target $macro_clock_lead_ns] \
    "macro clock pins:"]
  foreach line [concat $header $lines] {
    puts $line
    puts $report $line
  }
  close $report
}
