# ============================================================================
# floorplan.tcl
# krill_ofe outline, macro columns, keep-outs and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set site [[[ord::get_db] findMaster sg13g2_buf_1] getSite]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

set core_llx $core_margin_x_um
set core_lly $core_margin_y_um
set core_urx [expr {$core_llx + floor(($die_width_um - 2 * $core_margin_x_um) / $site_width) * $site_width}]
set core_ury [expr {$core_lly + floor(($die_height_um - 2 * $core_margin_y_um) / $row_height) * $row_height}]
set core_urx [format %.3f $core_urx]
set core_ury [format %.3f $core_ury]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width_um $die_height_um] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
lassign [region_bounds] west_column_width spine_left spine_right east_column_left
puts [format "regions: west column to %.2f, spine %.2f to %.2f, east column from %.2f um" \
  $west_column_width $spine_left $spine_right $east_column_left]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The kit's platform pitches miss the cells' pin grid on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macro sizes
# ----------------------------------------------------------------------------
set banks [find_banks]
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}
lassign [master_size [dict get $banks frame1]]   - tall_height
lassign [master_size [dict get $banks frame2 0]] narrow_width short_height
lassign [master_size [dict get $banks flow 0]]   flow_width flow_height

# ----------------------------------------------------------------------------
# West column
# ----------------------------------------------------------------------------
# From north: frame 1, W1, frame-2 row 0, frame-2 row 1, W2, coefficient
# banks 0 and 1, W3. R0 has the pins on the south edge, MX on the north.
# The frame-2 rows and the coefficient banks meet back to back.
set core_height [expr {$core_ury - $core_lly}]
set west_free [expr {$core_height - 3 * $tall_height - 2 * $short_height - 2 * $macro_pair_gap}]
set west_channel [dict create]
foreach {channel share} $west_channel_share {
  dict set west_channel $channel [expr {$share * $west_free}]
}

proc on_grid {value} {
  return [format %.3f [expr {round($value / 0.005) * 0.005}]]
}

proc place_bank {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set frame1_y [expr {$core_ury - $tall_height}]
place_bank [dict get $banks frame1] $core_llx $frame1_y R0

set row0_y [expr {$frame1_y - [dict get $west_channel W1] - $short_height}]
set row1_y [expr {$row0_y - $macro_pair_gap - $short_height}]
set east_bank_x [expr {$core_llx + $narrow_width + $frame2_bank_gap}]
place_bank [dict get $banks frame2 0] $core_llx    $row0_y MX
place_bank [dict get $banks frame2 1] $east_bank_x $row0_y MX
place_bank [dict get $banks frame2 2] $core_llx    $row1_y R0
place_bank [dict get $banks frame2 3] $east_bank_x $row1_y R0

set coef0_y [expr {$row1_y - [dict get $west_channel W2] - $tall_height}]
set coef1_y [expr {$coef0_y - $macro_pair_gap - $tall_height}]
place_bank [dict get $banks coef 0] $core_llx $coef0_y MX
place_bank [dict get $banks coef 1] $core_llx $coef1_y R0

# ----------------------------------------------------------------------------
# East column
# ----------------------------------------------------------------------------
# Four pairs from north, copy 0 of bank b (pins south) over copy 1 of bank b
# (pins north) around channel Eb; the pairs meet back to back.
set east_x [expr {$core_urx - $flow_width}]
set east_channel [expr {($core_height - 8 * $flow_height - 3 * $macro_pair_gap) / 4.0}]
set pair_height [expr {2 * $flow_height + $east_channel + $macro_pair_gap}]
for {set bank 0} {$bank < 4} {incr bank} {
  set upper_y [expr {$core_ury - $bank * $pair_height - $flow_height}]
  set lower_y [expr {$upper_y - $east_channel - $flow_height}]
  place_bank [dict get $banks flow $bank]              $east_x $upper_y R0
  place_bank [dict get $banks flow [expr {4 + $bank}]] $east_x $lower_y MX
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
cut_rows -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Hard halos only on the pin edge and on the side toward the spine. The gap
# between the two frame-2 banks of a row is kept out whole. The side halos
# reach past the macro corners, since a row's n-well beside a corner broke
# the well space rule (NW.b1).
set block [ord::get_db_block]
proc keep_out {inst x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2] $inst]
  return $blockage
}

foreach inst [dict values [dict get $banks frame2]] {
  lappend west_macros $inst
}
lappend west_macros [dict get $banks frame1] [dict get $banks coef 0] [dict get $banks coef 1]
foreach inst $west_macros {
  lassign [macro_box $inst] llx lly urx ury
  if {[$inst getOrient] eq "MX"} {
    keep_out $inst $llx $ury $urx [expr {$ury + $pin_edge_halo}]
  } else {
    keep_out $inst $llx [expr {$lly - $pin_edge_halo}] $urx $lly
  }
  set halo_right [expr {$urx + $spine_halo}]
  if {$inst in [list [dict get $banks frame2 0] [dict get $banks frame2 2]]} {
    set halo_right [expr {$urx + $frame2_bank_gap}]
  }
  keep_out $inst $urx [expr {$lly - $corner_halo}] $halo_right [expr {$ury + $corner_halo}]
}

foreach inst [dict values [dict get $banks flow]] {
  lassign [macro_box $inst] llx lly urx ury
  if {[$inst getOrient] eq "MX"} {
    keep_out $inst $llx $ury $urx [expr {$ury + $pin_edge_halo}]
  } else {
    keep_out $inst $llx [expr {$lly - $pin_edge_halo}] $urx $lly
  }
  keep_out $inst [expr {$llx - $spine_halo}] [expr {$lly - $corner_halo}] $llx [expr {$ury + $corner_halo}]
}

# Soft blockages over the whole channels keep the global placer's logic in
# the spine. Logic placed in a channel pulled read data from several channels
# to one place, and those wires had to cross the flow banks, where only
# Metal5 runs and only across. The wrapper registers are moved into their
# channels after global placement, and repair buffers may use the channels.
set channels [channel_boxes]
foreach channel [dict keys $channels] {
  lassign [dict get $channels $channel] llx lly urx ury
  if {$channel ne "W3"} {
    set lly [expr {$lly + $pin_edge_halo}]
  }
  set ury [expr {$ury - $pin_edge_halo}]
  if {[string match W* $channel]} {
    set mouth [list $llx $lly [expr {$core_llx + $spine_left}] $ury]
  } else {
    set mouth [list [expr {$core_llx + $east_column_left}] $lly $urx $ury]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $mouth {to_dbu $value}]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# Tile stream at W1 on the west edge, flow stream at a channel near
# mid-height on the east edge, everything else over the spine on the north.
lassign [dict get $channels W1] - w1_lly - w1_ury
set tile_low  [expr {$w1_lly + $pin_edge_halo + $pin_edge_margin}]
set tile_high [expr {$w1_ury - $pin_edge_halo - $pin_edge_margin}]
set_io_pin_constraint -pin_names [ports_matching s_tile_*] -region left:$tile_low-$tile_high

lassign [dict get $channels $flow_out_channel] - flow_lly - flow_ury
set flow_low  [expr {$flow_lly + $pin_edge_halo + $pin_edge_margin}]
set flow_high [expr {$flow_ury - $pin_edge_halo - $pin_edge_margin}]
set_io_pin_constraint -pin_names [ports_matching m_flow_*] -region right:$flow_low-$flow_high

set spine_low  [expr {$core_llx + $spine_left + $pin_edge_margin}]
set spine_high [expr {$core_llx + $spine_right - $pin_edge_margin}]
set north_ports [ports_matching {rst_n reg_* tck trst_n tap_* test_mode scan_*}]
set_io_pin_constraint -pin_names $north_ports -region top:$spine_low-$spine_high
set_io_pin_constraint -pin_names [ports_matching reg_*] -group -order
set_io_pin_constraint -pin_names [ports_matching {tck trst_n tap_*}] -group -order
set_io_pin_constraint -pin_names [ports_matching scan_*] -group -order

# The clock enters at the middle of the spine's north edge, above the trunk.
set clock_x [expr {round(($core_llx + ($spine_left + $spine_right) / 2.0) / 0.48) * 0.48}]
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
  -location [list $clock_x $die_height_um] -pin_size {0.20 0.80} -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks
