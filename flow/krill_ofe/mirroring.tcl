# ============================================================================
# mirroring.tcl
# Release 1.1's mirror choices after optimize_mirroring
# ============================================================================

# optimize_mirroring in OpenROAD 26Q2 does not repeat: for a few cells of
# equal or near-equal wire length its choice follows the session's memory
# layout, and one run in four or fewer gave release 1.1's placement. The
# cells that release 1.1 mirrored are listed in release_mirrored.txt, and
# every movable cell is set to that list's orientation.

# ----------------------------------------------------------------------------
# Mirror table
# ----------------------------------------------------------------------------
proc read_mirrored {file} {
  set names [dict create]
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set names $line 1
  }
  close $stream
  return $names
}

# ----------------------------------------------------------------------------
# Restore
# ----------------------------------------------------------------------------
proc restore_mirroring {file} {
  set mirrored [read_mirrored $file]
  set flip {R0 MY MY R0 MX R180 R180 MX}
  set found 0
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set orient [$inst getOrient]
    set listed [dict exists $mirrored $name]
    set is_mirrored [expr {$orient eq "MY" || $orient eq "R180"}]
    if {$listed} {
      incr found
    }
    if {$listed == $is_mirrored} {
      continue
    }
    if {[$inst isFixed] || ![dict exists $flip $orient]} {
      error "mirroring: $name is $orient and [$inst getPlacementStatus]"
    }
    set location [$inst getLocation]
    $inst setLocationOrient [dict get $flip $orient]
    $inst setLocation {*}$location
    lappend changed "$name $orient"
  }
  if {$found != [dict size $mirrored]} {
    error "mirroring: [expr {[dict size $mirrored] - $found}] listed cells not in the design"
  }
  puts "mirroring: $found cells mirrored as in release 1.1, [llength $changed] set back"
  foreach entry $changed {
    puts "  $entry"
  }
}
