# ============================================================================
# eco3.tcl
# Functional ECO 3 on release 1.3's routed database
# ============================================================================

# Run as: env ECO_SOURCE=build/eco2/build/krill_ofe ECO_TARGET=build/eco3/build/krill_ofe \
#           openroad -exit -no_init -threads N flow/krill_ofe/eco3.tcl

source flow/common.tcl
source flow/krill_ofe/eco_steps.tcl
source flow/krill_ofe/eco_patch.tcl

set eco_name   eco3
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
set report [open $report_dir/eco3.report w]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Release 1.2 holds its start cells and release 1.3 its spares with
# dont_touch, and OpenDB refuses to change a pin of a held cell or net
# (ODB-0370, ODB-0372). The holds are lifted for the patch and put back on
# every cell and net that is left at the end.
remove_fillers
set start_cells [cell_snapshot]
set start_nets [net_snapshot]
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
}
note "holds lifted: [llength $held_cells] cells, [llength $held_nets] nets"
global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
proc unloaded_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr outputs
        if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
          incr loaded
        }
      }
    }
    if {$outputs > 0 && $loaded == 0} {
      incr count
    }
  }
  return $count
}

set unloaded_before [unloaded_count]
source $target_dir/eco3_patch.tcl
apply_reconnections

# The cones that the moved pins leave stay in place without loads, since
# [frozen] placement keeps every start cell.
note "cells with no load: [unloaded_count] after the patch, $unloaded_before before"

# Revision 0x03 of ID, as the ECO 2 Specification, section 5, gives it: the
# NOR2B that clears the released bit 0 on an ID read takes a spare low tie
# in place of the read strobe.
set revision_cell [find_inst eco1_correction_62]
set revision_pin  [$revision_cell findITerm A]
if {[[$revision_pin getNet] getName] ne "eco1_correction_net_66"} {
  error "eco1_correction_62/A is on [[$revision_pin getNet] getName], not eco1_correction_net_66"
}
set spare_tie [$block findNet spare_0_low_0]
if {$spare_tie eq "NULL"} {
  error "no spare tie net spare_0_low_0"
}
$revision_pin disconnect
$revision_pin connect $spare_tie
note "revision: eco1_correction_62/A moved from eco1_correction_net_66 to spare_0_low_0"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A new cell that drives a start register's pin goes beside that register,
# and the rest start at the centre of the MBIST controller's registers. Each
# then moves to the mean of the new cells on its nets, four times over, with
# every start cell locked.
set controller_references {u_memories.u_mbist.*}
set controller_centre [register_centre $controller_references]
note "anchor (dbu): controller $controller_centre"

foreach inst $added_cells {
  set register [start_load $inst]
  if {$register ne {}} {
    $inst setLocation {*}[$register getLocation]
  } else {
    $inst setLocation {*}$controller_centre
  }
  $inst setPlacementStatus PLACED
}
legalize_new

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
hook_tree $added_registers CLK     $controller_references sg13g2_buf_8 1 clock
hook_tree $added_registers RESET_B $controller_references sg13g2_buf_4 0 reset
hook_tree $added_registers SCE     $controller_references sg13g2_buf_2 0 scan_enable

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are traced from each scan input through the scan data pins, past
# buffers and delay cells. The new registers, ordered nearest first, go in
# as one segment ahead of the nearest chained register on the controller's
# clock tree, so that the shift path between them sees the skew of one tree
# only. That puts them on the chain that holds the controller, whatever its
# length.
trace_chains

proc splice_segment {segment candidates} {
  global chain_of chain_added
  set point [[lindex $segment 0] getLocation]
  set best {}
  foreach other $candidates {
    set distance [distance_um [$other getLocation] $point]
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
}

set chain_added [lrepeat $scan_chain_count 0]
set leaves {}
foreach net [lindex [tree_nets $controller_references CLK] 0] {
  lappend leaves [$net getName]
}
set candidates {}
dict for {name chain} $chain_of {
  set other [$block findInst $name]
  if {[[[$other findITerm CLK] getNet] getName] in $leaves} {
    lappend candidates $other
  }
}
splice_segment [order_nearest $added_registers] $candidates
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
# the repair, which then sizes only. repair_design is left out, since on
# estimates it would buffer routed start nets.
repair_patch

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set changed [changed_nets $start_cells $start_nets]
set destroyed [destroy_wires $changed]
note "routing: [dict size $changed] nets changed, $destroyed wires destroyed"
set handle [open $report_dir/eco3_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle

global_route -end_incremental
route_changed
repair_routed_antennas

# ----------------------------------------------------------------------------
# Extraction and open nets
# ----------------------------------------------------------------------------
route_opens route

# ----------------------------------------------------------------------------
# Repair on extraction
# ----------------------------------------------------------------------------
# The flow times with the kit's Liberty, whose pin capacitance ranges put the
# upper bound on late paths, and release 1.3 missed there by up to 0.116 ns
# on six endpoints of the warp unit's frame-2 address and the register
# port's read data. Their worst stages are single-strength gates slewing
# 0.37 to 0.49 ns into 25 to 52 fF, so a gate whose output slews 0.30 ns or
# more on such a path is buffered too.
#
# The port budgets count from the mean clock arrival at the registers as the
# SDC reads it, so the SDC is read again on the extracted parasitics, as the
# released repair rounds and sign-off do. Read on placement estimates, it
# left the read data paths 0.13 ns better than the rounds' table.
set path_slew_ns 0.30
proc read_extracted {} {
  foreach corner $::eco_corners {
    read_spef -corner $corner $::target_dir/${::eco_name}_$corner.spef
  }
  est::set_parasitics_src placement
}
read_extracted
read_constraints
repair_extracted

# The flow's timer on a last extraction, for the record
extract_apart
read_extracted
read_constraints
read_extracted
note "flow timer after the repair: worst setup [format %.4f [sta::worst_slack -max]] ns on\
 [sta::endpoint_violation_count max] failing endpoints, worst hold [format %.4f [sta::worst_slack -min]] ns"
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
delete_extraction

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The holds of the start state go back on what is left of it.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set restored 0
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    incr restored
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
note "holds restored: $restored cells"
note_start_cells
close $report
write_db $target_dir/eco.odb
