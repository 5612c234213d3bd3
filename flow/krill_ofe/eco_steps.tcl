# ============================================================================
# eco_steps.tcl
# Steps shared by the ECO scripts on a routed database
# ============================================================================

# The sourcing script sets eco_name, block, report, target_dir and
# report_dir, and start_cells once it has taken the start state.

proc note {line} {
  puts $::report $line
  puts "$::eco_name: $line"
}

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------
# Fill comes out before a snapshot, so that only fill under new cells
# differs once it is put back; its names follow its row and site.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      dict set nets [$net getName] [lsort $pins]
    }
  }
  return $nets
}

# Nets on a cell that is new, moved or resized since the snapshot, and nets
# whose pins changed
proc changed_nets {cells nets} {
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set changed $name $net
    }
  }
  return $changed
}

proc destroy_wires {nets} {
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# ----------------------------------------------------------------------------
# Placement and fill
# ----------------------------------------------------------------------------
# Every start cell is locked, so that the detailed placer moves new cells
# only.
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc refill {} {
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc route_changed {} {
  global report_dir droute_iterations eco_name
  refill
  detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
}

proc repair_routed_antennas {} {
  global report_dir droute_iterations eco_name eco_antenna_rounds antenna_cell antenna_margin fill_cells
  set pass 0
  while {[check_antennas -report_file $report_dir/${eco_name}_antennas_$pass.rpt] > 0 && $pass < $eco_antenna_rounds} {
    incr pass
    remove_fillers
    global_route -start_incremental
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    legalize_new
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_dir/${eco_name}_drc_$pass.rpt -droute_end_iter $droute_iterations -verbose 1
  }
  check_antennas -report_file $report_dir/${eco_name}_antennas.rpt
}

# ----------------------------------------------------------------------------
# Extraction and open nets
# ----------------------------------------------------------------------------
# Extraction runs on a copy of the database in a session of its own, since it
# rewrites the wires, with the cut resistances and capacitance scales of the
# released rounds. The detailed router can leave a rerouted net open without
# a violation (clknet_4_8__leaf_clock_tap_NE10994, which a new leaf buffer
# joined, in a trial), so the nets whose resistor network leaves pins apart
# are routed again.
proc extract_apart {} {
  global target_dir extraction_rules capacitance_scale eco_corners via_resistance eco_name
  write_db $target_dir/${eco_name}_extract.odb
  set commands [list "read_db $target_dir/${eco_name}_extract.odb"]
  foreach {via resistance} $via_resistance {
    lappend commands "\[\[ord::get_db_tech\] findLayer $via\] setResistance [expr {$resistance * 1000.0}]"
  }
  lappend commands "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $extraction_rules"
  set applied 1.0
  foreach corner $eco_corners {
    set scale [dict get $capacitance_scale $corner]
    set factor [expr {$scale / $applied}]
    lappend commands "adjust_rc -cc_factor $factor -gndc_factor $factor" \
      "write_spef $target_dir/${eco_name}_$corner.spef"
    set applied $scale
  }
  exec openroad -exit -no_init << [join $commands \n] >@ stdout 2>@ stderr
  file delete $target_dir/${eco_name}_extract.odb
}

proc route_opens {label} {
  global block target_dir report_dir droute_iterations eco_name
  for {set pass 0} {$pass < 3} {incr pass} {
    extract_apart
    set opens [exec python3 flow/krill_ofe/eco_opens.py $target_dir/${eco_name}_slow.spef]
    note "open nets, $label pass $pass: [llength $opens] $opens"
    if {[llength $opens] == 0} {
      return
    }
    foreach name $opens {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $report_dir/${eco_name}_drc_open_${label}_$pass.rpt -droute_end_iter $droute_iterations \
      -verbose 1
  }
  error "nets still open after rerouting: $opens"
}

proc delete_extraction {} {
  foreach file [glob -nocomplain $::target_dir/${::eco_name}_*.spef] {
    file delete $file
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
proc note_start_cells {} {
  set moved 0
  set resized 0
  set removed 0
  foreach {name before} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      incr removed
      continue
    }
    if {[[$inst getMaster] getName] ne [lindex $before 0]} {
      incr resized
    }
    if {[$inst getLocation] ne [lrange $before 1 2]} {
      incr moved
    }
  }
  note "start cells (without fill): $moved moved, $resized resized, $removed removed"
}
