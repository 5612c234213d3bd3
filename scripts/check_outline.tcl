# ============================================================================
# check_outline.tcl
# Outline ratio, die area and utilization
# ============================================================================

set ratio_target    1.5
set ratio_tolerance 0.01

# Fill and decap cells carry no logic and are left out of the utilization.
set filler_pattern  {^sg13g2_(fill|decap)_}

set database [expr {[info exists ::env(OUTLINE_ODB)] ? $::env(OUTLINE_ODB) : "build/krill_ofe/place.odb"}]
set failures {}

proc measure {path} {
  global ratio_target ratio_tolerance filler_pattern failures

  # --------------------------------------------------------------------------
  # Outline
  # --------------------------------------------------------------------------
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    lappend failures "$path: no block"
    return
  }
  set units [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set die_width   [expr {double([$die dx]) / $units}]
  set die_height  [expr {double([$die dy]) / $units}]
  set core_width  [expr {double([$core dx]) / $units}]
  set core_height [expr {double([$core dy]) / $units}]
  if {$die_width <= 0 || $die_height <= 0 || $core_width <= 0 || $core_height <= 0} {
    lappend failures "$path: empty die or core area"
    return
  }
  set die_area  [expr {$die_width * $die_height}]
  set core_area [expr {$core_width * $core_height}]
  set ratio     [expr {$die_width / $die_height}]
  set deviation [expr {$ratio / $ratio_target - 1.0}]

  # --------------------------------------------------------------------------
  # Cells and macros
  # --------------------------------------------------------------------------
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set macros     0
  set fillers    0
  set unplaced   0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    } elseif {[regexp $filler_pattern [$master getName]]} {
      incr fillers
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  puts "Outline of $path"
  puts [format "  %-26s %14.2f x %.2f um" "die"  $die_width $die_height]
  puts [format "  %-26s %14.2f x %.2f um" "core" $core_width $core_height]
  puts [format "  %-26s %14.1f um2" "die area" $die_area]
  puts [format "  %-26s %14.1f um2" "core area" $core_area]
  puts [format "  %-26s %14.5f (3:2 is 1.5, %+.3f%%)" "outline ratio" $ratio [expr {100.0 * $deviation}]]
  puts [format "  %-26s %14d cells, %.1f um2" "standard cells" $cells $cell_area]
  puts [format "  %-26s %14d macros, %.1f um2" "macros" $macros $macro_area]
  puts [format "  %-26s %14d" "fill and decap, left out" $fillers]
  puts [format "  %-26s %14.2f %%" "utilization" $utilization]

  if {abs($deviation) > $ratio_tolerance} {
    lappend failures [format "%s: outline ratio %.4f is %.2f%% from 3:2" $path $ratio [expr {100.0 * $deviation}]]
  }
  if {$cells == 0 || $macros == 0} {
    lappend failures "$path: $cells standard cells and $macros macros"
  }
  if {$unplaced > 0} {
    lappend failures "$path: $unplaced instances are not placed"
  }
  if {$utilization >= 100.0} {
    lappend failures [format "%s: utilization %.2f%% fills the core" $path $utilization]
  }
}

if {![file exists $database]} {
  lappend failures "$database not found"
} elseif {[catch {measure $database} message]} {
  lappend failures "$database: $message"
}

puts ""
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS: outline within 1% of 3:2"
exit 0
