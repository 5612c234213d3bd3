# ============================================================================
# check_spares.tcl
# Spare clusters, their ties and their reach
# ============================================================================

set reach_limit_um  225.0
set spread_limit_um 25.0
set tie_load_max    8

set database      [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/krill_ofe/final.odb"}]
set cluster_count [expr {[info exists ::env(SPARES_CLUSTERS)] ? $::env(SPARES_CLUSTERS) : 62}]

# Role, master and the level that each input is tied to
set roles {
  flop      {sg13g2_sdfrbpq_1 {D low SCD low SCE low CLK low RESET_B high}}
  mux       {sg13g2_mux2_1    {A0 low A1 low S low}}
  nand      {sg13g2_nand2_1   {A high B high}}
  nor       {sg13g2_nor2_1    {A low B low}}
  xor       {sg13g2_xor2_1    {A low B low}}
  aoi       {sg13g2_a21oi_1   {A1 low A2 low B1 low}}
  inv_0     {sg13g2_inv_1     {A low}}
  inv_1     {sg13g2_inv_1     {A high}}
  buffer    {sg13g2_buf_4     {A high}}
  tie_high  {sg13g2_tiehi     {}}
  tie_low_0 {sg13g2_tielo     {}}
  tie_low_1 {sg13g2_tielo     {}}
}
set tie_levels       {sg13g2_tiehi high sg13g2_tielo low}
set register_pattern {^sg13g2_(sdfrbpq|dfrbpq)_}
set flop_pattern     {^sg13g2_s?e?df}

set failures {}

proc miss {line} {
  lappend ::failures $line
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc measure {path} {
  global roles tie_levels register_pattern flop_pattern cluster_count reach_limit_um spread_limit_um tie_load_max
  global units

  # --------------------------------------------------------------------------
  # Cells
  # --------------------------------------------------------------------------
  read_db $path
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clusters [dict create]
  set registers {}
  set strays [dict create "spare cells not placed" {} "spare cells not dont_touch" {} \
    "flip-flops of an unmeasured master" {}]
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name]} {
      if {![regexp {^spare_(\d+)_(.+)$} $name -> index role] || ![dict exists $roles $role]} {
        miss "$name: not a spare role"
        continue
      }
      dict set clusters [scan $index %d] $role $inst
      if {![$inst isPlaced]} {
        dict lappend strays "spare cells not placed" $name
      }
      if {![$inst isDoNotTouch]} {
        dict lappend strays "spare cells not dont_touch" $name
      }
    } elseif {[regexp $register_pattern $master]} {
      lappend registers [list $name [centre $inst]]
    } elseif {[regexp $flop_pattern $master]} {
      dict lappend strays "flip-flops of an unmeasured master" $name
    }
  }
  if {[dict size $clusters] == 0} {
    miss "no spare cluster in $path"
    return
  }
  dict for {what names} $strays {
    if {[llength $names] > 0} {
      miss "[llength $names] $what, first [lindex $names 0]"
    }
  }

  # --------------------------------------------------------------------------
  # Clusters
  # --------------------------------------------------------------------------
  set by_master [dict create]
  set complete {}
  set rows {}
  set last [tcl::mathfunc::max {*}[dict keys $clusters]]
  for {set index 0} {$index <= $last} {incr index} {
    if {![dict exists $clusters $index]} {
      miss "cluster $index: no cells"
      continue
    }
    set cells [dict get $clusters $index]
    set whole 1
    dict for {role spec} $roles {
      set master [lindex $spec 0]
      if {![dict exists $cells $role]} {
        miss "cluster $index: no $role"
        set whole 0
      } elseif {[set found [[[dict get $cells $role] getMaster] getName]] ne $master} {
        miss "spare_${index}_$role is $found, not $master"
        set whole 0
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    dict for {role inst} $cells {
      dict incr by_master [[$inst getMaster] getName]
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set middle [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
    set spread 0.0
    dict for {role inst} $cells {
      set distance [manhattan [centre $inst] $middle]
      if {$distance > $spread_limit_um} {
        miss [format "%s: %.2f um from its cluster's centre, over %.0f um" [$inst getName] $distance $spread_limit_um]
      }
      set spread [expr {max($spread, $distance)}]
    }
    if {$whole} {
      lappend complete [list $index $middle]
    }
    dict set rows $index [list [dict size $cells] $whole {*}$middle $spread]
  }
  if {[dict size $clusters] != $cluster_count} {
    miss "[dict size $clusters] clusters, $cluster_count expected"
  }

  # --------------------------------------------------------------------------
  # Ties and open outputs
  # --------------------------------------------------------------------------
  set tie_nets 0
  set most_loads {0 -}
  dict for {index cells} $clusters {
    dict for {role inst} $cells {
      set name [$inst getName]
      foreach {pin level} [lindex [dict get $roles $role] 1] {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$net eq "NULL"} {
          miss "$name/$pin is open"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            lappend drivers [$other getInst]
          }
        }
        set driver [lindex $drivers 0]
        set tied none
        if {[llength $drivers] == 1 && [llength [$net getBTerms]] == 0 \
            && [string match spare_${index}_tie_* [$driver getName]] \
            && [dict exists $tie_levels [[$driver getMaster] getName]]} {
          set tied [dict get $tie_levels [[$driver getMaster] getName]]
        }
        if {$tied eq "none"} {
          miss "$name/$pin on [$net getName], not driven by a tie cell of cluster $index alone"
        } elseif {$tied ne $level} {
          miss "$name/$pin tied $tied, $level expected"
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
          continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {[string match tie_* $role]} {
          incr tie_nets
          if {$loads > [lindex $most_loads 0]} {
            set most_loads [list $loads [$net getName]]
          }
          if {$loads > $tie_load_max} {
            miss "[$net getName]: $loads loads, over $tie_load_max"
          }
        } elseif {$loads > 0} {
          miss "$name/[[$iterm getMTerm] getName] is not open (fanout $loads)"
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Reach of the registers
  # --------------------------------------------------------------------------
  set served [dict create]
  set worst {0.0 - -}
  set over 0
  if {[llength $complete] == 0} {
    miss "no complete cluster"
  } elseif {[llength $registers] == 0} {
    miss "no register found"
  } else {
    foreach register $registers {
      lassign $register name point
      set nearest {}
      foreach cluster $complete {
        set distance [manhattan $point [lindex $cluster 1]]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [lindex $cluster 0]]
        }
      }
      dict incr served [lindex $nearest 1]
      if {[lindex $nearest 0] > [lindex $worst 0]} {
        set worst [list {*}$nearest $name]
      }
      if {[lindex $nearest 0] > $reach_limit_um} {
        incr over
      }
    }
  }
  lassign $worst distance cluster name
  if {$over > 0} {
    miss [format "%d registers over %.0f um from a complete cluster, farthest %s at %.1f um" \
      $over $reach_limit_um $name $distance]
  }

  # --------------------------------------------------------------------------
  # Report
  # --------------------------------------------------------------------------
  puts "Spares of $path"
  puts [format "  %-28s %6d of %d expected" "clusters" [dict size $clusters] $cluster_count]
  puts [format "  %-28s %6d" "complete clusters" [llength $complete]]
  foreach master [lsort [dict keys $by_master]] {
    puts [format "  %-28s %6d" $master [dict get $by_master $master]]
  }
  set widest {0.0 -}
  dict for {index row} $rows {
    if {[lindex $row 4] > [lindex $widest 0]} {
      set widest [list [lindex $row 4] $index]
    }
  }
  puts [format "  %-28s %6.1f um, cluster %s" "largest spread" {*}$widest]
  puts [format "  %-28s %6d, most loads %d (%s)" "tie nets" $tie_nets {*}$most_loads]
  puts [format "  %-28s %6d, %d over %.0f um" "registers" [llength $registers] $over $reach_limit_um]
  puts [format "  %-28s %6.1f um, %s to cluster %s" "farthest register" $distance $name $cluster]
  puts ""
  puts [format "  %7s %5s %8s %9s %9s %9s %9s" cluster cells complete x_um y_um spread_um served]
  dict for {index row} $rows {
    lassign $row cells whole x y spread
    puts [format "  %7d %5d %8s %9.1f %9.1f %9.1f %9d" $index $cells [expr {$whole ? "yes" : "no"}] \
      $x $y $spread [expr {[dict exists $served $index] ? [dict get $served $index] : 0}]]
  }
}

if {![file exists $database]} {
  miss "$database not found"
} elseif {[catch {measure $database} message]} {
  miss "$database: $message"
}
puts ""
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS: $cluster_count complete clusters, every cell within $spread_limit_um um of its centre,\
  every spare input tied in its cluster, every register within $reach_limit_um um"
exit 0
