# ============================================================================
# ci_check.tcl
# Placed design: constraints, endpoints, macros, supplies
# ============================================================================

source flow/common.tcl
read_db $build_dir/place.odb
read_timing_views $synth_corner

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

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every message of the SDC read is kept: an object that is not found means
# a constraint that matches nothing.
tee -variable sdc_messages -quiet {read_constraints}
set unmatched {}
foreach line [split $sdc_messages \n] {
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
    lappend unmatched $line
    puts "      $line"
  }
}
verdict [expr {[llength $unmatched] == 0}] sdc_read "[llength $unmatched] warnings reading $::env(SDC_FILE)"

set_parasitic_model
estimate_parasitics -placement
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock \
  -no_clock -loops -generated_clocks}
set problems [regexp -all -line {^Warning: } $setup_messages]
foreach line [lrange [split [string trim $setup_messages] \n] 0 20] {
  puts "      $line"
}
verdict [expr {[string trim $setup_messages] eq ""}] check_setup "$problems warnings (unconstrained endpoints, unclocked registers, loops)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die [$block getDieArea]
set illegal 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set reasons {}
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend reasons "outside the die"
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    lappend reasons "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend reasons "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if {[llength $reasons] > 0} {
    incr illegal
    puts "      [$inst getName]: [join $reasons {, }]"
  }
}
verdict [expr {$illegal == 0 && [llength $macros] == 15}] macros "[llength $macros] macros, $illegal illegal"

set placement_error [catch {check_placement -verbose} violations]
set legal [expr {!$placement_error && ($violations eq "" || $violations == 0)}]
verdict $legal placement "check_placement [expr {$legal ? {clean} : $violations}]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} message]}]
  verdict $connected power_grid "$net [expr {$connected ? {connected} : $message}]"
}

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
verdict [expr {$loose == 0}] supply_pins "$loose supply pins on no net"

if {$failures > 0} {
  puts "ci_check: $failures failures"
  exit 1
}
puts "ci_check: all passed"
