# ============================================================================
# check_views.tcl
# Hand-off models, or one mode's SDC, read back
# ============================================================================

# Lines that start with "VIEWS" are read by check_views.py.
source flow/common.tcl

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# With VIEWS_MODELS set, the session reads only the models and lists the
# ports of each one's cell, bus members bit by bit.
if {[info exists ::env(VIEWS_MODELS)]} {
  set known {}
  foreach model $::env(VIEWS_MODELS) {
    utl::teeStringBegin
    set failed [catch {read_liberty $model} message]
    set printed [utl::teeStringEnd]
    foreach line [split $printed \n] {
      if {[regexp {^\[(WARNING|ERROR|CRITICAL)\s} $line]} {
        puts "VIEWS model_message $model $line"
      }
    }
    if {$failed} {
      puts "VIEWS model_error $model [lindex [split $message \n] 0]"
      continue
    }
    set added {}
    foreach library [get_libs *] {
      if {[get_name $library] ni $known} {
        lappend added $library
      }
    }
    if {[llength $added] != 1} {
      puts "VIEWS model_error $model [llength $added] new libraries"
      continue
    }
    set library [lindex $added 0]
    lappend known [get_name $library]
    set cell [$library find_liberty_cell $design_name]
    if {$cell eq "NULL"} {
      puts "VIEWS model_error $model no cell $design_name in [get_name $library]"
      continue
    }
    puts "VIEWS model $model [get_name $library]"
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {![$port is_bus]} {
        puts "VIEWS port $model [$port name] [get_property $port direction] [$port is_pwr_gnd]"
        continue
      }
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        puts "VIEWS port $model [$member name] [get_property $member direction] [$member is_pwr_gnd]"
      }
      $members finish
    }
    $ports finish
  }
  puts "VIEWS done"
  exit
}

set netlist $::env(VIEWS_NETLIST)
set sdc     $::env(VIEWS_SDC)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_physical_views
foreach lib [liberty_files slow] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_name

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The messages of read_sdc are caught as they are printed, so that a port or
# pin that matches nothing is found even where the command goes on.
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set printed [utl::teeStringEnd]
foreach line [split $printed \n] {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL)\s} $line]} {
    puts "VIEWS message $line"
  }
}
if {$failed} {
  puts "VIEWS error [lindex [split $message \n] 0]"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clocks [all_clocks]
puts "VIEWS clocks [llength $clocks]"
foreach clock $clocks {
  set sources [llength [$clock sources]]
  puts "VIEWS clock [get_name $clock] [get_property $clock period] $sources"
}

# ----------------------------------------------------------------------------
# Completeness
# ----------------------------------------------------------------------------
set kinds {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops
  generated_clocks}
set missing [dict create]
foreach kind $kinds {
  set flags [lmap other $kinds {expr {$other eq $kind}}]
  set findings [sta::check_timing_cmd {*}$flags]
  set names {}
  set spares 0
  foreach finding $findings {
    foreach name [lrange $finding 1 end] {
      # Spare flip-flops have their clock tied low and carry no function
      if {$kind eq "no_clock" && [string match spare_* $name]} {
        incr spares
      } else {
        lappend names $name
      }
    }
  }
  dict set missing $kind $names
  puts "VIEWS setup $kind [llength $names] [lrange $names 0 4]"
  if {$kind eq "no_clock"} {
    puts "VIEWS spares $spares"
  }
}

# ----------------------------------------------------------------------------
# Ports and case analysis
# ----------------------------------------------------------------------------
set delayed 0
set clock_ports 0
set case_pins {}
set ports [get_ports *]
foreach port $ports {
  set pin [sta::get_port_pin $port]
  set name [get_full_name $port]
  if {[sta::is_clock_src $pin]} {
    incr clock_ports
  } elseif {$name ni [dict get $missing no_input_delay] && $name ni [dict get $missing no_output_delay]} {
    incr delayed
  }
  if {[sta::pin_case_logic_value $pin] ne "X"} {
    lappend case_pins $name=[sta::pin_case_logic_value $pin]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::pin_case_logic_value $pin] ne "X"} {
    lappend case_pins [get_full_name $pin]=[sta::pin_case_logic_value $pin]
  }
}
puts "VIEWS ports [llength $ports] $delayed $clock_ports"
puts "VIEWS case [llength $case_pins] $case_pins"
puts "VIEWS done"
