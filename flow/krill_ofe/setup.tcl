# ============================================================================
# setup.tcl
# krill_ofe flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design_name          krill_ofe
set build_dir            build/$design_name
set report_dir           $build_dir/reports
set clock_port           clk
set clock_period_ns      8.695

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set synth_corner         slow
set abc_driver_cell      sg13g2_buf_4
set abc_load_ff          6.0
set tie_high_cell        {sg13g2_tiehi L_HI}
set tie_low_cell         {sg13g2_tielo L_LO}
set synchronizer_modules {ofe_sync ofe_reset_sync}
set clock_gate_modules   {ofe_clock_gate}

# Each macro keeps its own launch and capture registers, so that they can sit
# at its pins. Merged across banks that take equal data, one register drove
# four flow macros in two channels and its wires had to cross the macros.
set sram_wrapper_modules {ofe_sram_512x64 ofe_sram_256x64 ofe_sram_256x32}

# Probe, hold and second-strength reset cells stay out of mapping and repair.
# The clock gates are instantiated by name inside their wrapper only.
set dont_use_cells       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Repair buffers of the smallest size drove 35 to 360 fF of routed wire on
# run 25's worst paths, at up to 2.3 ns of slew.
set repair_dont_use      {sg13g2_buf_1}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline 3:2, core inset on the site and track grid
set die_width_um         2458.08
set die_height_um        1640.52
set core_margin_x_um     4.32
set core_margin_y_um     3.78
set site_name            CoreSite

# Regions follow from the core box, the macro widths and these gaps: the
# west column ends a spine halo past the frame-2 row, and the east column
# starts a spine halo before the flow banks, flush with the east edge.
set region_gap           10.0

# Share of the west column's free height taken by each channel, north first
set west_channel_share   {W1 0.40 W2 0.40 W3 0.20}
set frame2_bank_gap      10.0

# Keep-outs
set pin_edge_halo        8.0
set spine_halo           12.0
set row_min_width        20.0

# Macros that meet back to back keep a gap for the kit's n-well space
# (NW.b1, 1.8 um between wells of different nets), and the spine halo
# reaches past each macro corner by as much.
set macro_pair_gap       2.5
set corner_halo          2.5

# Buffers between a channel and the spine, just inside the spine
set mouth_buffer_cell    sg13g2_buf_4
set mouth_buffer_inset   15.0
set macro_pin_reach      5.0
set mouth_fanout_max     64

# Run 25 gave mouth buffers up to 32 loads, against a Liberty limit of 8
set mouth_load_max       8

# Signal pins
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set pin_edge_margin      6.0
set flow_out_channel     E1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The TCK domain and the synchronizer stages stay out of the chains.
set scan_chain_count     8
set scan_enable_port     scan_en
set scan_in_pattern      "scan_in\[{}\]"
set scan_out_pattern     "scan_out\[{}\]"
set unscanned_clocks     {tck}
set unscanned_pattern    {*_sync.stage[12]*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width           0.44
set metal5_width         2.0
set metal5_pitch         60.0
set topmetal1_width      6.0
set topmetal1_pitch      75.6
set topmetal1_offset     20.0
set sram_metal5_width    2.0
set sram_metal5_spacing  2.0
set sram_metal5_pitch    16.0
set sram_metal5_offset   2.0

# Extra Metal5 pairs around the feed pins' height
set supply_band_height   120.0

# The chip's TopMetal2 straps cross near mid-height, VDD above VSS
set supply_tap_count     5
set supply_tap_offset    15.0
set supply_tap_height    10.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layer_bottom  Metal2
set signal_layer_top     Metal5
set supply_layer_top     TopMetal1
set clock_layer_bottom   Metal3
set clock_layer_top      Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set utilization_min_pct  45.0
set utilization_max_pct  62.0
set place_density        0.62
set place_timing_driven  0
set place_routability    1
set wrapper_logic_depth  8
set wrapper_logic_reach  0.15

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
set reset_stage_pattern  {u_reset_sync.stage2*}
set reset_root_buffer    sg13g2_buf_16
set reset_branch_buffer  sg13g2_buf_8
set reset_leaf_buffer    sg13g2_buf_4
set reset_fanout_max     8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk and tap buffers are of a size that the tree builder does not use:
# it skips a net whose driver is one of its own buffers (CTS-0105).
set cts_root_buffer      sg13g2_buf_16
set cts_tap_buffer       sg13g2_buf_16
set cts_macro_buffer     sg13g2_buf_8
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set trunk_buffer_pitch   900.0
set cts_cluster_size     8
set cts_cluster_diameter 80
set cts_buffer_distance  250
set macro_clock_lead_ns  0.5
set insertion_limit_ns   3.0
set clock_fanout_max     8
set test_clock_port      tck

# Registers on the paths of these ports are delayed to the mean arrival
set port_interfaces      {tile s_tile_* flow m_flow_* register reg_* scan {scan_in* scan_out*}}
set port_delay_buffer    sg13g2_buf_4
set port_delay_rounds    8
set port_tolerance_ns    0.05
set port_window_ns       0.3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin_ns      0.05
set hold_margin_ns       0.05
set max_buffer_percent   20

# Slew and capacitance margins of the repair after global route, in percent:
# detailed routing made run 25's long nets longer than their global routes.
set grt_slew_margin      20
set grt_cap_margin       20
# A second round on run 27 lost 0.26 ns when the rebuffer chains came out and
# left the incremental router over ten minutes on one thread
set grt_repair_rounds    1

# Run 25's worst paths had weak cells on 700 to 1,600 um of routed wire
set max_wire_um          500

# Share of nets that the global router routes first, by slack
set grt_critical_pct     10
set rebuffer_chain_min   4

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Channel E1 carries the flow stream to its pins besides the banks' buses, and
# its horizontal tracks ran out at Metal3 0.50 and Metal5 0.15 (run 24).
set layer_adjustment     {Metal2 0.65 Metal3 0.40 Metal4 0.15 Metal5 0.10}
set grt_iterations       50
set antenna_margin       20

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set droute_iterations    64
set antenna_rounds       2

# ----------------------------------------------------------------------------
# ECO after detailed routing
# ----------------------------------------------------------------------------
# Rounds stop when one gains less than the set amount on setup or hold and
# clears no electrical miss.
set eco_corners          {slow fast}
set eco_rounds           3
set eco_min_gain_ns      0.02
set eco_slew_margin      20
set eco_cap_margin       20
set eco_antenna_rounds   2

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
set fill_cells           {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell         sg13g2_antennanp

# ----------------------------------------------------------------------------
# Parasitic model
# ----------------------------------------------------------------------------
# Resistance in kohm/um and capacitance in pF/um at the typical corner
set layer_rc {
  Metal1  8.54576E-03  1.0E-10
  Metal2  2.53519E-03  1.69121E-04
  Metal3  1.54329E-03  1.82832E-04
  Metal4  6.31424E-04  1.66454E-04
  Metal5  6.84051E-04  1.95000E-04
}
set via_resistance {
  Via1     20.0E-3
  Via2     20.0E-3
  Via3     20.0E-3
  Via4     20.0E-3
  TopVia1   4.0E-3
  TopVia2   2.2E-3
}
set wire_rc {
  signal   2.07259E-03  1.80000E-04
  clock    2.48603E-03  1.44812E-04
}

# Sign-off scales the extracted capacitance by corner
set capacitance_scale    {slow 1.12 typ 1.00 fast 0.88}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set extraction_rules     $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
