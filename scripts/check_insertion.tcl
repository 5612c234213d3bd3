# ============================================================================
# check_insertion.tcl
# Clock insertion delay and clock-tree slew by mode and corner
# ============================================================================

set insertion_limit_ns 3.0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb         [setting INSERTION_ODB    build/krill_ofe/final.odb]
set spef_dir    [setting INSERTION_SPEF   build/signoff/krill_ofe/parasitics]
set sdc_pattern [setting INSERTION_SDC    constraints/krill_ofe_%s.sdc]
set work        [setting INSERTION_WORK   /var/cache/krill-ofe/work/checks/insertion]
set modes       [setting INSERTION_MODES  {func mbist shift}]
set corners     [setting INSERTION_CORNERS {slow fast}]
set macro_count [setting INSERTION_MACROS 15]

set kit_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set cell_corner {slow slow_1p08V_125C  fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C  fast fast_1p32V_m55C}

# ============================================================================
# One session: one mode at one corner
# ============================================================================

proc clock_insertion {pin} {
  # Rising edge at the pin, counted from the source edge that launched it.
  # A pin behind an inverting tree gets its rise from the falling edge.
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return {}
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6} {
    return {}
  }
  set worst {}
  foreach clock $clocks {
    lassign [$clock waveform] rise_edge fall_edge
    set period [$clock period]
    if {$rise - $rise_edge < $period / 2.0 && $fall - $fall_edge > -$period / 4.0} {
      set delay [expr {$rise - $rise_edge}]
    } else {
      set delay [expr {$rise - $fall_edge}]
    }
    if {$worst eq "" || $delay > [lindex $worst 0]} {
      set worst [list $delay [get_name $clock]]
    }
  }
  return $worst
}

proc run_session {mode corner} {
  global odb spef_dir sdc_pattern work kit_dir rc_rules cell_corner sram_corner

  set results [open $work/${mode}_${corner}.txt w]

  # --------------------------------------------------------------------------
  # Views
  # --------------------------------------------------------------------------
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
  foreach lib [glob $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_*_c2_bm_bist_$sram_corner($corner).lib] {
    read_liberty $lib
  }
  read_db $odb

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  # Sign-off's extraction is preferred. Without it the kit's rules are run
  # here, which gives nominal RC at both corners.
  set spef [file join $spef_dir $cell_corner($corner).spef]
  if {![file exists $spef]} {
    set spef $work/${corner}_nominal.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
    puts $results "NOTE parasitics extracted here with nominal RC rules"
  } else {
    puts $results "NOTE parasitics from $spef"
  }
  # A flat layout's SPEF may name | as its divider, because its names hold /.
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  set ::clock_tree_built 1
  set sdc [format $sdc_pattern $mode]
  read_sdc $sdc
  report_checks -path_delay max -format end > /dev/null

  # --------------------------------------------------------------------------
  # Register and macro clock pins
  # --------------------------------------------------------------------------
  set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  set macro_names {}
  foreach macro $macros {
    lappend macro_names [get_full_name $macro]
  }
  puts $results "MACROS [llength $macros]"

  # Spare flops are left out, since their clock is tied low and no clock
  # reaches them.
  set sinks {}
  set spares 0
  foreach pin [all_registers -clock_pins] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_* $cell_name]} {
      incr spares
    } elseif {$cell_name ni $macro_names} {
      lappend sinks [list $pin register]
    }
  }
  puts $results "SPARES $spares"
  foreach macro $macros {
    set found {}
    foreach pin [get_pins -of_objects $macro] {
      set name [get_property $pin lib_pin_name]
      if {$name in {A_CLK A_BIST_CLK}} {
        lappend sinks [list $pin macro]
        lappend found $name
      }
    }
    if {[llength $found] != 2} {
      puts $results "MISSING [get_full_name $macro] clock pins found: $found"
    }
  }

  foreach sink $sinks {
    lassign $sink pin kind
    set delay [clock_insertion $pin]
    if {$delay eq ""} {
      puts $results "NOARRIVAL $kind [get_full_name $pin]"
    } else {
      puts $results [format "PIN %s %s %s %.4f" $kind [lindex $delay 1] [get_full_name $pin] [lindex $delay 0]]
    }
  }

  # --------------------------------------------------------------------------
  # Clock-tree slew
  # --------------------------------------------------------------------------
  # Every pin that a clock reaches is on the tree: buffers, gates, muxes and
  # sinks alike. A limit counts only where the SDC sets one on clock paths.
  set limits {}
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach line [split [string map {"\\\n" " "} $text] \n] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
      regsub -- {-clock_path} $arguments {} arguments
      regsub -- {-(rise|fall)} $arguments {} arguments
      set arguments [string trim $arguments]
      set value [lindex $arguments 0]
      set objects [string range $arguments [string length $value] end]
      foreach clock [eval list $objects] {
        foreach one $clock {
          dict set limits [get_name $one] $value
        }
      }
      puts $results "LIMIT $value $objects"
    }
  }
  foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 0} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set limit ""
      foreach clock $clocks {
        set name [get_name $clock]
        if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
          set limit [dict get $limits $name]
        }
      }
      puts $results [format "SLEW %s %.4f %s" [get_full_name $pin] $slew [expr {$limit eq "" ? "-" : $limit}]]
    }
  }
  puts $results "DONE"
  close $results
}

# ============================================================================
# Driver: every mode and corner in a session of its own
# ============================================================================

proc collate {mode corner failures_name} {
  global work insertion_limit_ns macro_count
  upvar $failures_name failures

  set path $work/${mode}_${corner}.txt
  set summary [dict create pins 0 over 0 missing 0 worst {} slew {} slew_pins 0 slew_over 0 limits 0]
  if {![file exists $path]} {
    lappend failures "$mode/$corner: no results"
    return $summary
  }
  set done 0
  set macros -1
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    set words [split $line]
    switch -- [lindex $words 0] {
      PIN {
        lassign $words - kind clock pin delay
        dict incr summary pins
        if {[dict get $summary worst] eq "" || $delay > [lindex [dict get $summary worst] 0]} {
          dict set summary worst [list $delay $pin $kind $clock]
        }
        if {$delay > $insertion_limit_ns} {
          dict incr summary over
        }
      }
      NOARRIVAL {
        dict incr summary missing
        if {[dict get $summary missing] <= 5} {
          lappend failures "$mode/$corner: no clock arrives at [lindex $words 1] pin [lindex $words 2]"
        }
      }
      SLEW {
        lassign $words - pin slew limit
        dict incr summary slew_pins
        if {[dict get $summary slew] eq "" || $slew > [lindex [dict get $summary slew] 0]} {
          dict set summary slew [list $slew $pin $limit]
        }
        if {$limit ne "-" && $slew > $limit} {
          dict incr summary slew_over
          if {[dict get $summary slew_over] <= 5} {
            lappend failures "$mode/$corner: clock slew $slew ns at $pin over $limit ns"
          }
        }
      }
      LIMIT   { dict incr summary limits }
      MACROS  { set macros [lindex $words 1] }
      SPARES  { lappend ::spare_counts [lindex $words 1] }
      MISSING { lappend failures "$mode/$corner: [join [lrange $words 1 end]]" }
      NOTE    { lappend ::notes "$mode/$corner: [join [lrange $words 1 end]]" }
      DONE    { set done 1 }
      ""      {}
      default { lappend failures "$mode/$corner: unparsed result line: $line" }
    }
  }
  if {!$done} {
    lappend failures "$mode/$corner: the session did not finish"
  }
  if {$macros != $macro_count} {
    lappend failures "$mode/$corner: $macros SRAM macros found, $macro_count expected"
  }
  if {[dict get $summary pins] == 0} {
    lappend failures "$mode/$corner: no clock pin was measured"
  }
  if {[dict get $summary over] > 0} {
    lappend failures "$mode/$corner: [dict get $summary over] clock pins over $insertion_limit_ns ns"
  }
  if {[dict get $summary missing] > 0} {
    lappend failures "$mode/$corner: [dict get $summary missing] clock pins without an arrival"
  }
  if {[dict get $summary slew_over] > 0} {
    lappend failures "$mode/$corner: [dict get $summary slew_over] clock-tree pins over the clock-path slew limit"
  }
  if {[dict get $summary slew_pins] == 0} {
    lappend failures "$mode/$corner: no clock-tree pin found for slew"
  }
  return $summary
}

if {[info exists ::env(INSERTION_SESSION)]} {
  lassign $::env(INSERTION_SESSION) mode corner
  run_session $mode $corner
  exit 0
}

file mkdir $work
set failures {}
if {![file exists $odb]} {
  puts "FAIL: $odb not found"
  exit 1
}
foreach mode $modes {
  if {![file exists [format $sdc_pattern $mode]]} {
    lappend failures "[format $sdc_pattern $mode] not found"
  }
}
if {[llength $failures] > 0} {
  puts "FAIL: [join $failures "\nFAIL: "]"
  exit 1
}

foreach mode $modes {
  foreach corner $corners {
    file delete -force $work/${mode}_${corner}.txt
    set ::env(INSERTION_SESSION) [list $mode $corner]
    set log $work/${mode}_${corner}.log
    if {[catch {exec openroad -no_init -exit [info script] > $log 2>@1} message]} {
      lappend failures "$mode/$corner: openroad failed, see $log"
    }
  }
}
unset ::env(INSERTION_SESSION)

puts "Clock insertion delay, at most $insertion_limit_ns ns"
puts [format "  %-6s %-5s %7s %5s %7s %9s  %s" mode corner pins over missing worst_ns "worst pin"]
set total {}
set slew_lines {}
set notes {}
set spare_counts {}
foreach mode $modes {
  foreach corner $corners {
    set summary [collate $mode $corner failures]
    set worst [dict get $summary worst]
    lassign [expr {$worst eq "" ? {- - - -} : $worst}] delay pin kind clock
    puts [format "  %-6s %-5s %7d %5d %7d %9s  %s" $mode $corner [dict get $summary pins] [dict get $summary over] \
      [dict get $summary missing] $delay "$pin ($kind, $clock)"]
    if {$worst ne "" && ($total eq "" || $delay > [lindex $total 0])} {
      set total [list $delay $pin $mode $corner]
    }
    set slew [dict get $summary slew]
    if {$slew ne ""} {
      lassign $slew value pin limit
      set judged [expr {[dict get $summary limits] > 0 ? "limit $limit ns" : "not judged, the SDC sets no clock-path limit"}]
      lappend slew_lines [format "  %-6s %-5s %7d %9.4f  %s, %s" $mode $corner [dict get $summary slew_pins] $value $pin $judged]
    }
  }
}
if {$total ne ""} {
  lassign $total delay pin mode corner
  puts [format "  total: worst %.4f ns at %s (%s, %s)" $delay $pin $mode $corner]
}
if {[llength $spare_counts] > 0} {
  puts "  [join [lsort -unique $spare_counts] {, }] spare flip-flops left out"
}
foreach note $notes {
  puts "  note: $note"
}
puts ""
puts "Clock-tree slew"
puts [format "  %-6s %-5s %7s %9s  %s" mode corner pins worst_ns "worst pin"]
foreach line $slew_lines {
  puts $line
}

puts ""
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS: every register and macro clock pin within $insertion_limit_ns ns"
exit 0
