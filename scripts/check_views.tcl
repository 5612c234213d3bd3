# ============================================================================
# check_views.tcl
# One mode's hand-off SDC read back on the netlist
# ============================================================================

# Lines that start with "VIEWS" are read by check_views.py.
source flow/common.tcl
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
  foreach finding $findings {
    lappend names {*}[lrange $finding 1 end]
  }
  dict set missing $kind $names
  puts "VIEWS setup $kind [llength $names] [lrange $names 0 4]"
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
