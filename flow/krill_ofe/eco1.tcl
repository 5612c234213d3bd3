# ============================================================================
# eco1.tcl
# Functional ECO 1 on release 1.1's routed database
# ============================================================================

# Run as: env ECO_SOURCE=build/krill_ofe ECO_TARGET=build/eco1/build/krill_ofe \
#           openroad -exit -no_init -threads N flow/krill_ofe/eco1.tcl

source flow/common.tcl
source flow/krill_ofe/eco_steps.tcl
source flow/krill_ofe/eco_patch.tcl

set eco_name   eco1
set source_dir $::env(ECO_SOURCE)
set target_dir $::env(ECO_TARGET)
set report_dir $target_dir/reports
file mkdir $report_dir

read_db $source_dir/final.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set_layer_limits
set_dont_use [concat $dont_use_cells $repair_dont_use]
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set report [open $report_dir/eco1.report w]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
remove_fillers
set start_cells [cell_snapshot]
set start_nets [net_snapshot]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
source $target_dir/eco1_patch.tcl
apply_reconnections

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The new cells start at the centre of the registers that they sit beside:
# the counter and its cone at the output counter's registers, the read
# correction's decode at the read data registers and each of its AND-OR
# cells at its own read data register, and the stall strobe and its gate at
# the flow stream's valid register. Placed at the mean of their pins instead, cones
# strung out towards the ports (1,060 um across in a trial, with paths 7 ns
# over). The detailed placer then puts them in free sites with every start
# cell locked.
set counter_centre    [register_centre {u_seq.output_sum*}]
set correction_centre [register_centre {u_regs.reg_rdata*}]
set strobe_centre     [register_centre {u_flow_out.m_flow_tvalid$*}]
note "anchors (dbu): counter $counter_centre, correction $correction_centre, strobe $strobe_centre"

foreach inst $added_cells {
  set name [$inst getName]
  set register [start_load $inst]
  if {[string match eco1_correction_* $name] && $register ne {}} {
    $inst setLocation {*}[$register getLocation]
  } elseif {[string match eco1_correction_* $name]} {
    $inst setLocation {*}$correction_centre
  } elseif {[string match u_flow_out.* $name] || [string match eco1_strobe_* $name]} {
    $inst setLocation {*}$strobe_centre
  } else {
    $inst setLocation {*}$counter_centre
  }
  $inst setPlacementStatus PLACED
}

# Reference registers by unit: the stall strobe is a port register of the
# flow stream and follows its port tree.
set port_register_references {u_flow_out.m_flow_t*}
set counter_references       {u_seq.*}
set port_registers {}
set counter_registers {}
foreach inst $added_registers {
  if {[string match u_flow_out.* [$inst getName]]} {
    lappend port_registers $inst
  } else {
    lappend counter_registers $inst
  }
}

legalize_new

# Each new cell then moves to the mean of the new cells on its nets and is
# legalized again, four times over, which draws the cones together: from the
# anchors alone the counter's cells spread over 300 by 200 um and its nets
# carried 40 to 60 fF each. Start cells are left out of the mean, since a
# cone cell pulled towards a distant state register drove 400 um of wire at
# 4.3 ns of slew; a cell that drives a start register stays beside it.
for {set pass 0} {$pass < 4} {incr pass} {
  relax_new $added_cells
  legalize_new
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable
# ----------------------------------------------------------------------------
# Each new register joins the nearest net of its neighbours' tree that has
# fewer than max_fanout loads: the clock at a leaf, so that it sees the same
# insertion as they do. Registers that find no such net within reach share a
# new buffer on the nearest net with a load to spare.
foreach {registers references} [list $port_registers $port_register_references \
                                     $counter_registers $counter_references] {
  hook_tree $registers CLK     $references sg13g2_buf_8 1 clock
  hook_tree $registers RESET_B $references sg13g2_buf_4 0 reset
  hook_tree $registers SCE     $references sg13g2_buf_2 0 scan_enable
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from each scan input through the scan data pins, past
# buffers and delay cells. The new registers of a unit are cut into segments
# of at most segment_length, each ordered nearest first, so that their scan
# links stay short: a link to a chained register 400 um away put 0.2 pF on a
# counter bit in a trial. Each segment goes in ahead of the nearest chained
# register on the unit's clock tree, each segment already in a chain
# counting as chain_weight_um of distance, so that the chains grow alike.
set segment_length 16
set chain_weight_um 150.0
set chain_segments [lrepeat $scan_chain_count 0]
trace_chains

proc splice_segment {segment candidates} {
  global chain_of chain_added
  set point [[lindex $segment 0] getLocation]
  set best {}
  foreach other $candidates {
    set chain [dict get $chain_of [$other getName]]
    set distance [expr {[distance_um [$other getLocation] $point] + $::chain_weight_um * [lindex $::chain_segments $chain]}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $other $distance]
    }
  }
  if {$best eq {}} {
    error "no chained register on the clock tree of [[lindex $segment 0] getName]"
  }
  set next [lindex $best 0]
  set chain [dict get $chain_of [$next getName]]
  set next_scan [$next findITerm SCD]
  set link [$next_scan getNet]
  $next_scan disconnect
  $next_scan connect [[[lindex $segment end] findITerm Q] getNet]
  foreach inst $segment {
    [$inst findITerm SCD] connect $link
    set link [[$inst findITerm Q] getNet]
    dict set chain_of [$inst getName] $chain
  }
  lset chain_added $chain [expr {[lindex $chain_added $chain] + [llength $segment]}]
  lset ::chain_segments $chain [expr {[lindex $::chain_segments $chain] + 1}]
}

# A new register goes ahead of a chained register on its own clock tree, so
# that the shift path between them sees the skew of one tree only.
set chain_added [lrepeat $scan_chain_count 0]
foreach {registers references} [list $port_registers $port_register_references \
                                     $counter_registers $counter_references] {
  set leaves {}
  foreach net [lindex [tree_nets $references CLK] 0] {
    lappend leaves [$net getName]
  }
  set candidates {}
  dict for {name chain} $chain_of {
    set other [$block findInst $name]
    if {[[[$other findITerm CLK] getNet] getName] in $leaves} {
      lappend candidates $other
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set ordered [order_nearest $registers]
  for {set first 0} {$first < [llength $ordered]} {incr first $segment_length} {
    splice_segment [lrange $ordered $first [expr {$first + $segment_length - 1}]] $candidates
  }
}
note "scan registers added by chain: $chain_added"

global_connect
legalize_new

# ----------------------------------------------------------------------------
# Boundary buffers
# ----------------------------------------------------------------------------
# A start net that keeps its start loads hands its new loads to a buffer
# beside its driver, or beside the port, so that the released paths see one
# load more and the new cells' distance is the buffer's to drive. Clock,
# reset and scan enable nets and the scan links are left alone.
add_boundary_buffers

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------
# A net that the patch took past the fanout limit hands its new loads, in
# groups of up to max_fanout, to buffers beside them. repair_design is not
# used here: on placement estimates it would rework nets that the patch
# never touched.
add_fanout_buffers

# ----------------------------------------------------------------------------
# Repair of the patch
# ----------------------------------------------------------------------------
# Every start cell is held, so that repair sizes and buffers the patch
# alone, timed on placement estimates. A move that meets a held cell stops
# the repair, which then sizes only. The start cells stay held in the
# database that this stage writes, so that the released repair rounds after
# it cannot size a start cell up in place: the released _58436_ on the read
# path has no free site beside it and would have moved. repair_design is
# left out, since on estimates it would buffer routed start nets.
repair_patch

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set changed [changed_nets $start_cells $start_nets]
set destroyed [destroy_wires $changed]
note "routing: [dict size $changed] nets changed, $destroyed wires destroyed"
set handle [open $report_dir/eco1_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle

global_route -end_incremental
route_changed
repair_routed_antennas

# ----------------------------------------------------------------------------
# Extraction and open nets
# ----------------------------------------------------------------------------
# The released rounds would extract and reroute open nets too, but their
# first round stops on the held start cells (RSZ-3017).
route_opens route

# ----------------------------------------------------------------------------
# Repair on extraction
# ----------------------------------------------------------------------------
# One round on the extracted parasitics. Every gate that drives 40 fF or more
# on a path within the setup margin, start cells included, hands its loads to
# a buffer beside it. On placement estimates the patch met timing within
# 0.18 ns, but the released read path through the correction missed by
# 0.04 ns at sign-off, and its worst stage was a released NOR2 driving 54 fF
# of wire. repair_timing stopped here on a net with no global route
# (RSZ-0074), so the buffers are put in directly.
repair_extracted

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
note_start_cells
close $report
write_db $target_dir/route.odb
