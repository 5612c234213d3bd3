# ============================================================================
# views.tcl
# Hand-off views of the routed block, one kind or corner per session
# ============================================================================

# Run with VIEW set to one of:
#   abstract   LEF abstract and a SPEF per corner from the extraction rules
#   slow typ fast
#              Liberty timing model at that corner, from its SPEF
#   sdc_MODE   SDC of that mode, with the clocks propagated

source flow/common.tcl
set view     $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------------
if {$view eq "abstract"} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  file delete $view_dir/$design_name.spef

  # Cut resistance as sign-off sets it, in ohm
  set tech [ord::get_db_tech]
  foreach {cut resistance} $via_resistance {
    [$tech findLayer $cut] setResistance [expr {$resistance * 1000.0}]
  }
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $extraction_rules
  set raw_spef $view_dir/$design_name.raw.spef
  write_spef $raw_spef

  # write_spef prints C_UNIT as a whole number, so the corner's capacitance
  # scale goes into the header of a copy, as in sign-off's SPEF.
  foreach corner {slow typ fast} {
    set source [open $raw_spef r]
    set target [open $view_dir/${design_name}_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit prefix]} {
        set unit [expr {$unit * [dict get $capacitance_scale $corner]}]
        puts $target "*C_UNIT [format %g $unit] $prefix"
        set scaled 1
        break
      }
      puts $target $line
    }
    if {!$scaled} {
      error "no C_UNIT line in $raw_spef"
    }
    chan copy $source $target
    close $source
    close $target
  }
  file delete $raw_spef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Each corner in a session of its own: with several corners loaded, the fast
# model takes the slow corner's clock-to-output delays.
if {$view in {slow typ fast}} {
  read_db $build_dir/final.odb
  read_timing_views $view
  set ::clock_tree_built 1
  # Without the input driving cell: write_timing_model counts the clock
  # port's driver into every arc.
  set source [open constraints/${design_name}_func.sdc]
  set lines  [split [read $source] \n]
  close $source
  set model_sdc $build_dir/${design_name}_${view}_model.sdc
  set target [open $model_sdc w]
  puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $target
  read_sdc $model_sdc
  file delete $model_sdc
  read_spef $view_dir/${design_name}_$view.spef
  set model $view_dir/${design_name}_$view.lib
  write_timing_model -library_name ${design_name}_$view -cell_name $design_name $model

  # write_timing_model gives the supply terminals as plain input pins. They
  # are turned into pg_pin groups at the corner's nominal voltage, and every
  # signal pin names them, as in the kit's SRAM models.
  set supply_types {}
  foreach term [[ord::get_db_block] getBTerms] {
    switch [$term getSigType] {
      POWER  { dict set supply_types [$term getName] primary_power }
      GROUND { dict set supply_types [$term getName] primary_ground }
    }
  }
  set power_pin  [dict keys [dict filter $supply_types value primary_power]]
  set ground_pin [dict keys [dict filter $supply_types value primary_ground]]
  if {[llength $power_pin] != 1 || [llength $ground_pin] != 1} {
    error "supply terminals of $design_name are not one power and one ground: $supply_types"
  }

  set source [open $model r]
  set lines  [split [read $source] \n]
  close $source
  set output   {}
  set voltage  {}
  set replaced {}
  set depth    0
  foreach line $lines {
    if {$depth > 0} {
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{\s*$} $line -> indent pin]} {
      if {[dict exists $supply_types $pin]} {
        lappend output "${indent}pg_pin(\"$pin\") \{" \
          "$indent  voltage_name : $pin;" \
          "$indent  pg_type : [dict get $supply_types $pin];" \
          "$indent\}"
        lappend replaced $pin
        set depth 1
        continue
      }
      lappend output $line \
        "$indent  related_power_pin : $power_pin;" \
        "$indent  related_ground_pin : $ground_pin;"
      continue
    }
    lappend output $line
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage]} {
      dict for {pin type} $supply_types {
        set level [expr {$type eq "primary_power" ? $voltage : 0.0}]
        lappend output "  voltage_map($pin, [format %.2f $level]);"
      }
    }
  }
  if {$voltage eq "" || [lsort $replaced] ne [lsort [dict keys $supply_types]]} {
    error "$model: nom_voltage or the supply pins [dict keys $supply_types] not found"
  }
  set target [open $model w]
  puts -nonewline $target [join $output \n]
  close $target
  exit
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
if {[regexp {^sdc_(func|mbist|shift)$} $view -> mode]} {
  read_db $build_dir/final.odb
  read_timing_views slow
  set ::clock_tree_built 1
  read_sdc constraints/${design_name}_$mode.sdc
  write_sdc -no_timestamp $view_dir/${design_name}_$mode.sdc
  exit
}

error "VIEW must be abstract, slow, typ, fast, sdc_func, sdc_mbist or sdc_shift, not $view"
