# ============================================================================
# pdn.tcl
# krill_ofe power grid and supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal5 straps run between two rails, clear of the rail-to-TopMetal1 via
# stacks of both nets. Centred on a rail, they leave the rails within two
# rows of them without via stacks (PDN-0178, PDN-0179).
lassign [core_box] core_llx core_lly core_urx core_ury
set metal5_offset  [expr {$row_height / 2.0}]
set metal5_spacing [expr {2 * $row_height - $metal5_width}]
set metal5_period  [expr {2 * $row_height * round($metal5_pitch / (2 * $row_height))}]

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
  -pitch $metal5_period -offset $metal5_offset -starts_with POWER
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset $topmetal1_offset -starts_with POWER

# Supply band: the feed pins sit on one TopMetal1 strap in seven, and the
# current that spreads from it to the next straps ran through the Metal1
# rails beside the pin (1.447 of the derated limit in run 19). Metal5 pairs
# in the free slots of the strap period carry that spread near the feeds.
set slot_pitch [expr {2 * $row_height}]
set slots_per_period [expr {round($metal5_period / $slot_pitch)}]
set band_low  [expr {($core_ury - $core_lly) / 2.0 - $supply_band_height / 2.0}]
set band_high [expr {($core_ury - $core_lly) / 2.0 + $supply_band_height / 2.0}]
set band_pairs 0
for {set slot 0} {$metal5_offset + ($slot + 1) * $slot_pitch < $core_ury - $core_lly} {incr slot 2} {
  set low  [expr {$metal5_offset + $slot * $slot_pitch}]
  set high [expr {$low + $slot_pitch}]
  if {$slot % $slots_per_period == 0 || $low < $band_low || $high > $band_high} {
    continue
  }
  add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_width -spacing $metal5_spacing \
    -pitch $metal5_period -offset $low -number_of_straps 1 -starts_with POWER
  incr band_pairs
}
puts "supply band: $band_pairs Metal5 pairs from [format %.2f $band_low] to [format %.2f $band_high] um"

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and some
# VDD! pins cover only the lower 39 um of the periphery, so the Metal5 straps
# over a macro come at a pitch well below that.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_metal5_width \
  -spacing $sram_metal5_spacing -pitch $sram_metal5_pitch -offset $sram_metal5_offset \
  -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The chip's TopMetal2 straps cross the block near mid-height and drop onto
# five TopMetal1 straps of each net, a fifth of the width apart.
proc topmetal1_straps {net_name} {
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $layer || [$wire isVia]} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  return $straps
}

set core_mid_y [expr {($core_lly + $core_ury) / 2.0}]
set core_width [expr {$core_urx - $core_llx}]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach {net_name tap_offset} [list VDD $supply_tap_offset VSS [expr {-$supply_tap_offset}]] {
  set net [[ord::get_db_block] findNet $net_name]
  set bterm [$net get1stBTerm]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps [topmetal1_straps $net_name]
  set tap_low  [to_dbu [expr {$core_mid_y + $tap_offset - $supply_tap_height / 2.0}]]
  set tap_high [to_dbu [expr {$core_mid_y + $tap_offset + $supply_tap_height / 2.0}]]
  for {set tap 0} {$tap < $supply_tap_count} {incr tap} {
    set target [to_dbu [expr {$core_llx + ($tap + 0.5) * $core_width / $supply_tap_count}]]
    set best {}
    foreach strap $straps {
      lassign $strap x1 x2 y1 y2
      if {$y1 > $tap_low || $y2 < $tap_high} {
        continue
      }
      set distance [expr {abs(($x1 + $x2) / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x1 $x2]
      }
    }
    if {$best eq ""} {
      error "no TopMetal1 strap of $net_name across mid-height near x = [to_um $target] um"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal1 [lindex $best 1] $tap_low [lindex $best 2] $tap_high
    $bpin setPlacementStatus FIRM
  }
}
