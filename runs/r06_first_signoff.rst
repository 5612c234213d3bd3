===================================
Run 19: first routed sign-off run
===================================

1 Run
=====

Run 19 takes run 18's global-route database (commit fee6a82) through fill and detailed routing, writes the final
database, netlist and GDS, and runs the complete ``signoff run signoff/krill_ofe.toml`` and ``make own-checks`` on
them. The route stage's script differs from fee6a82 only in dropping the deprecated layer flags of
``detailed_route`` (commit 8e09aaf). Detailed routing took 13 minutes at 12 threads and ended clean::

   [INFO DPL-0001] Placed 150345 filler instances.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:05:31, elapsed time = 00:13:05, memory = 4607.05 (MB), peak = 5173.30 (MB)
   [INFO ANT-0002] Found 49 net violations.
   [INFO ANT-0001] Found 51 pin violations.

The final database holds 63,001 instances (62,986 standard cells and 15 macros) at 56.8% utilization. The flow's own
timing of it, with global-route parasitics, reads WNS -0.476 ns; sign-off's, on extracted parasitics, reads -1.619 ns.

2 Sign-off
==========

The sign-off lines of run 19 are listed below, as printed (``build/signoff/krill_ofe``), with each failing item's
first line.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 38 s
   FAIL  structure    5 of 6 items passed, 42 s
           fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], ...
   PASS  bench        12 of 12 items passed, 45 s
   FAIL  antenna      0 of 1 items passed, 114 s
           fail nets: 49 nets break an antenna rule: net6327 on Metal3 at u_memories.u_flow_4.u_macro/A_BIST_DIN[63]
                (ratio 270.93, at most 200.00), ...
   PASS  grid         7 of 7 items passed, 171 s
   PASS  crossings    11 of 11 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  parasitics   3 of 3 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 218 s
   FAIL  electrical   6 of 28 items passed, 219 s
           fail slew/func/slow_1p08V_125C: 83 pins over; worst _167008_/A 3.601 ns (at most 2.507), ...
           fail capacitance/func/slow_1p08V_125C: 72 pins over; worst u_flow_out.m_flow_tdata[14]$_DFFE_PN0P_/Q
                365.1 fF (at most 300), ...
           fail fanout/func/slow_1p08V_125C: 23 pins over; worst tck 47 (at most 8),
                clkbuf_0_clock_tap_W310294/X 32 (at most 8)
   FAIL  slack        58 of 60 items passed, 245 s
           fail setup/func/slow_1p08V_125C: -1.6186 ns (at least 0), u_memories.u_flow_2.parity_pipe[2]$_DFF_PN0_/Q
                to u_memories.u_flow_2.bist_fail$_DFFE_PN0P_/D; 203 of 17345 endpoints miss, by 92.92 ns in all
           fail setup/mbist/slow_1p08V_125C: the same path and figures
   PASS  corners      15 of 15 items passed, 257 s
   PASS  macros       15 of 15 items passed, 304 s
   FAIL  clocks       14 of 24 items passed, 359 s
           fail tree/func: tck: drives 47 registers with no tree between
           fail port_skew/func/slow_1p08V_125C/clk: 0.91254 ns (at most 0.5),
                u_flow_out.arrived_data[11]$_DFF_PN0_/CLK at 0.8407, mean 1.753; 2 of 609 port registers over
           fail slew/func/typ_1p20V_25C: 304.96 ps (at most 150), u_tdr.shift_reg[13]$_DFFE_PN0P_/CLK
   PASS  constrained  26 of 26 items passed, 359 s
   PASS  exceptions   3 of 3 items passed, 359 s
   PASS  sdc          30 of 30 items passed, 360 s
   PASS  gatesim      16 of 16 items passed, 390 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  power        4 of 4 items passed, 525 s
   PASS  routing      6 of 6 items passed, 575 s
   FAIL  rtl          5 of 6 items passed, 701 s
           fail registers: 638 of 7451 registers' next states differ from the RTL:
                u_memories.u_coef_0.addr_launch[0], ...
   PASS  ir           2 of 2 items passed, 718 s
   PASS  lvs          12 of 12 items passed, 893 s
   FAIL  drc          3 of 4 items passed, 2181 s
           fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
                at (1753.24, 966.51) in krill_ofe, (848.48, 1148.78) in krill_ofe, (1753.24, 726.93) in krill_ofe
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 35 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for krill_ofe: run once with --record, and commit it
   SIGNOFF FAIL krill_ofe (not signed off): 23 passed; failed: rtl, structure, antenna, drc, slack, clocks,
                electrical, record; not applicable: frozen, rebuilt, levels

The run took 36 minutes, most of it in the DRC deck with the extra rules. Its main figures: power 97.0 mW in the
workload's peak window (macros 40.9 mW, clock 14.4 mW, leakage 0.02 mW), static IR drop 0.528% (6.3 mV), setup slack
-1.619 ns, hold slack +0.025 ns, wire length 5.27 m with 482,643 vias, utilization 56.75%, 71,853 timed endpoints.

The kit's deck also marks M2.b (6,460 markers) and NW.b1 (1,292) along the five edges where two macros abut back to
back: y 1029.8 (frame-2 rows), 370.0 (coefficient banks) and 1268.2, 846.7 and 425.2 (flow-bank pairs), inside the
macros' outlines, where sign-off does not count them. The floorplan's back-to-back pairs need a gap.

The verdict is SIGNOFF FAIL. Hold passes in every mode at every corner (the 58 passing slack items). Each failure is
a row of ``signoff/pending`` with its figure; that file was written from this run, so run 19 itself had no pending list.

3 Own checks
============

``make own-checks`` ran on run 19's database and sign-off outputs, before sign-off had written its report;
``make check-ir`` ran again once it had.

.. table:: Own checks, run 19

   ======================  ======  ======================================================================
   Check                   Result  Figure
   ======================  ======  ======================================================================
   check-insertion         pass    worst 2.859 ns (u_memories.u_flow_7.bist_even_launch, func, slow)
   check-em                fail    VSS Metal1 rail at 1.447 of the derated limit at (1293.5, 842.9)
   check-ir                pass    0.660% at 1.25 times the peak (0.528% at the peak), against 2.0%
   check-scan-shift        pass    8 chains shift 7,324 flops end to end
   check-four-state        fail    scan_out unknown in 434 of 440 samples on the final netlist
   check-outline           pass    outline within 1% of 3:2, placed and final
   ======================  ======  ======================================================================

The extracted insertion delay (2.859 ns) is below the global-route estimate of run 18 (3.108 ns). Every other supply
layer and via is within its derated limit; the Metal1 rails beside the feed pins carry the most.

4 Causes and next steps
=======================

- Setup: the worst paths run from a flow bank's BIST checker pipeline out through a mouth buffer to checker logic that
  the placer put in the spine, and back, on single-strength cells driving 170 to 264 fF. The wrappers' combinational
  logic must follow their registers into the channel, and repair must run after detailed routing, on extracted
  parasitics, as a scripted ECO stage.
- The reset tree is a chain of ``sg13g2_buf_1`` fanout buffers (up to 342 fF on one); the recovery paths meet, with
  23 ps to spare at the worst.
- Electrical: the same post-route repair; tck needs its own tree, and the clock-tree root of channel W3 drives 32.
- Antennas: the route stage now repairs antennas on the routed wires and routes again (``flow/scripts/route.tcl``,
  at most two rounds, fill taken out and put back around the diodes). Run 20 ran that route stage alone on run 18's
  database at 10 threads: detailed routing ended with 0 violations after each round, and the antenna count went from
  49 nets to 9 and then 1. Run 20's database has not been through the final stage or sign-off.
- Port skew: the u_flow_out registers on the spine quarter taps arrive 0.9 ns before the mean.
