===============================================
Runs 21 to 24: two lanes and the east channels
===============================================

1 Two lanes
===========

Run 21 (commit dc91f33) is the first flow run with ``LANES = 2``, on the outline derived again at 53% in the
specification, section 9. Its counts are given below against four lanes.

.. table:: Counts of the two-lane flow

   ==============================  ===========  ===========
   Figure                          Run 16 (4)   Run 21 (2)
   ==============================  ===========  ===========
   Logic cells at synthesis        48,983       38,455
   Cell area after scan            867,898 um2  725,256 um2
   Placed instances                58,979       47,321
   Utilization after placement     55.0%        54.9%
   Setup WNS after placement       -0.161 ns    -0.069 ns
   ==============================  ===========  ===========

2 Rebuffer chains
=================

The clock-tree stage of run 21 ended at -1.210 ns on ``u_seq.back_cycles``, a 32-bit saturating counter, after its
first repair pass had reached -0.129 ns. The flow then removed every rebuffer cell that drove a single rebuffer
cell, which undid that repair:

::

   final |       5 |     126 |      217 |      0 |    71 |    +0.1% |   -0.129 | ... | u_flow_out.m_flow_tdata\[35\]
   final |       2 |      69 |      217 |      1 |    43 |    +0.0% |   -1.199 | ... | u_seq.back_cycles\[22\]

Only runs of four or more rebuffer cells are removed now (commit 0fa3221), and the same stage ended at -0.062 ns.

3 Logic of the wrappers
=======================

Run 19's worst paths ran from each flow bank's ``parity_pipe`` to its ``bist_fail`` through checker logic that
the placer had put in the spine. Synthesis names only the wrappers' registers, so the placement stage now finds the
logic that is driven from one channel and feeds only it, and moves it into that channel. The five-iteration global
route of each variant, at the same layer adjustments, is given below.

.. table:: Wrapper logic and channel overflow

   ===========================================================  ==========  ========  ==========================
   Variant                                                      Stage       Overflow  Worst memory path
   ===========================================================  ==========  ========  ==========================
   no logic moved (run 21)                                      placement   73        -0.046 ns (placement)
   logic driven from the channel, at its drivers (run 22)       clock tree  1,107     -
   logic from and to the channel, at its neighbours             clock tree  962       +0.064 ns (clock tree)
   as above, drawn to 15% of the way from the mouth             clock tree  281       +0.923 ns (clock tree)
   ===========================================================  ==========  ========  ==========================

At its drivers the logic gathered at the middle of each east channel, where the macros' address and control pins
already crowd it, and the read-data select of each bank pair, which feeds the spine, went with it. Run 22's
global-route stage was stopped with overflow after 70 iterations. The last variant was kept (commit cdb06f2).

4 Hub nets across the flow banks
================================

Run 23 (working tree after commit 9da9095, with the reset and tck trees) still overflowed: 259 of its 313 overflow
lay in gcells of zero vertical capacity over the flow banks, on the east hub net and the BIST hub nets. The tree
builder had left every channel tap near the middle of its sinks (x = 2,073 um in each east channel), so a hub
that fed taps in four channels ran straight down across the macros between them:

::

   == clock_hub_east9088 CLOCK
     ld  clock_tap_E39114/A sg13g2_buf_16 (2073, 204)
     ld  clock_tap_E29112/A sg13g2_buf_16 (2073, 616)
     ld  clock_tap_E19110/A sg13g2_buf_16 (2076, 1024)
     ld  clock_tap_E09108/A sg13g2_buf_16 (2073, 1433)
     drv clock_hub_east9096/X sg13g2_buf_16 (1645, 816)

Run 19's taps sat the same way. The same run also showed BIST broadcast nets of more than 32 loads, which had no
mouth buffers, strung by repair across two and three channels. In run 24 (commit cdb06f2) every channel tap goes
back to its channel's mouth after the tree is built, and nets up to 64 loads get mouth buffers.

.. table:: Overflow of the five-iteration global route after the clock tree

   ======  ========  ==========  ========  ================  ======================
   Run     Overflow  Horizontal  Vertical  Insertion (est.)  Setup WNS (clock tree)
   ======  ========  ==========  ========  ================  ======================
   23      313       54          259       3.046 ns          -0.003 ns
   24      68        65          3         2.884 ns          -0.003 ns
   ======  ========  ==========  ========  ================  ======================

What is left is horizontal, in channel E1, which carries the flow stream to its pins as well as the banks' buses.

5 Layer adjustments
===================

Run 24's global-route stage had not ended after 219 iterations, its overflow in channel E1, and was stopped. The
same clock-tree database routed globally in 50 iterations without overflow with Metal3 at 0.40 and Metal5 at 0.10
(Metal2 0.65 and Metal4 0.15 unchanged), so run 25 (commit 2b3b3bc) uses those adjustments.

6 First two-lane sign-off figures
=================================

Run 25's complete sign-off run ended SIGNOFF FAIL with 15 checks passing. DRC passed on its GDS: the kit's deck
found no marker, where run 19's had NW.b1 at three macro corners, so the 2.5 um gaps and the corner halos clear the
well rule. Its only failing item was the old pending row:

::

   FAIL  drc          3 of 4 items passed, 2356 s
           fail pending/rule/NW.b1: nothing fails under the pending row krill_ofe:drc:rule/NW.b1: remove the row
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 44 s

Sign-off's DRC does not look inside the macros, and the shared edges of run 19 were marked inside them. The kit's
own deck was therefore run once on the whole GDS of run 25, macros included, with its main table in deep mode and
only the density and off-grid checks left out:

::

   klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc -rd input=final.gds \
     -rd topcell=krill_ofe -rd report=kit.lyrdb -rd run_mode=deep -rd threads=8 -rd no_offgrid=true -rd no_density=true

   Executing rule NW.b1
   Executing rule M2.b
   KLayout DRC run for tables 'main' completed in 1546.09 seconds

It executed 399 rules and its report holds no marker, so neither NW.b1 nor M2.b is left along the five shared edges
or at the macro corners. Density was not checked.

Run 25 routed with 4 router violations left after its second antenna round and 1 antenna net. Its complete sign-off
run stopped in every netlist check on a net and a buffer of one name, so the final stage now renames such nets
(commit ce6faab) and the netlist and timing checks were run again with ``--only`` into ``build/signoff/krill_ofe_r25``.
Their lines, as printed, are below.

::

   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          7 of 8 items passed   (pending/registers: nothing fails under the pending row: remove the row)
   FAIL  structure    7 of 8 items passed   (pending/unread_input: remove the row)
   FAIL  slack        55 of 60 items passed (setup -2.2951 ns u_seq.level[1] to u_relax.fl_addr[39]; hold -0.0114 ns)
   FAIL  routing      4 of 6 items passed   (VDD to mouth_W1_1455_net2698 on Via4 at 696.000 1116.360 um)
   OPEN  clocks       21 of 24 items passed (slew 152.06 ps at u_relax.done$_DFF_PN0_/CLK, typical corner)
   OPEN  electrical   3 of 28 items passed
   OPEN  antenna      0 of 1 items passed   (fl_rdata[403], ratio 231.22)

.. table:: Sign-off figures, four lanes and two

   ==========================  ================  ================
   Figure                      Run 19 (4 lanes)  Run 25 (2 lanes)
   ==========================  ================  ================
   Setup WNS, slow corner      -1.619 ns         -2.295 ns
   Hold WNS                    +0.025 ns         -0.011 ns
   Power                       97.0 mW           61.3 mW
   IR drop at the peak         0.528%            0.350%
   Worst Metal1 rail (EM)      1.447             0.593
   Port skew, slow corner      0.91 ns           passes
   tck tree                    none              passes
   Antenna nets                49                1
   ==========================  ================  ================

The worst setup paths drive 150 to 360 fF of routed wire from single-strength cells (``_54483_`` a nor2_2 at 291 fF
and 1.87 ns of slew, ``fanout4701`` a buf_1 at 360 fF), which the flow's estimate after global routing read as
-0.498 ns. They are the repair after detailed routing that the ECO stage is to make. The EM figure is
``scripts/check_em.py`` on run 25's current map in the sweep window, and the MBIST and warp windows were not measured.

7 Power windows and supply current
==================================

``make power-windows`` measured run 25's final database (commit ce6faab) in the sweep window that its sign-off
run used, in the finest level's second warp pass and in each MBIST group's run. The warp pass draws the most, so
sign-off's power window is the warp pass from the next commit on.

.. table:: Power of run 25 by window

   ==============================  ========  ============
   Window                          Power     Macro power
   ==============================  ========  ============
   finest level's last 4 sweeps    61.26 mW  17.05 mW
   finest level's second warp      68.85 mW  20.58 mW
   MBIST group 0                   49.18 mW  18.56 mW
   MBIST group 1                   49.04 mW  18.56 mW
   MBIST group 2                   44.38 mW  14.98 mW
   MBIST group 3                   41.91 mW  12.12 mW
   ==============================  ========  ============

``scripts/check_em.py`` on run 25's current map (the sweep window of ``build/signoff/krill_ofe_r25``) printed the
following, with each MBIST column load as a share of the larger functional window of that column.

::

   VDD    Metal1       0.565  0.1492 mA in 0.44 um at (1237.23, 884.52), limit 0.264 mA
   VDD    TopVia1      0.319  0.322 mA over 1.2 cuts at (1234.34, 867.51), limit 1.008 mA
   VSS    Metal1       0.593  0.1565 mA in 0.44 um at (1203.07, 910.98), limit 0.264 mA
   VSS    TopVia1      0.421  0.4246 mA over 1.2 cuts at (1196.54, 799.47), limit 1.008 mA
   MBIST load by macro column, against the larger functional window
     window                         4-848 um     1669-2454 um
     krill_ofe_r25                 11.034 mW        22.727 mW
     krill_ofe_warp                27.580 mW         9.310 mW
     krill_ofe_mbist0          14.737 (0.53)    21.244 (0.93)
     krill_ofe_mbist1          14.746 (0.53)    21.212 (0.93)
     krill_ofe_mbist2          14.784 (0.54)    17.153 (0.75)
     krill_ofe_mbist3          20.362 (0.74)     9.076 (0.40)
   PASS: every supply strap and via within its derated limit

No MBIST group draws more in a macro column than the functional peak of that column, so the four groups meet the
rule of design review finding L4 on this netlist. The current map itself is the sweep window's. The warp pass
draws 12% more in all and most of it in the west half, so its own map, from the next sign-off run, is still to
be judged.

8 Hand-off views
================

``make views`` rebuilt the views from run 25's renamed final database (commit ce6faab). The Liberty models of the
slow, typical and fast corners each list the same 239 pins as the LEF abstract, which are the netlist's ports and
VDD and VSS. That comparison was read once from the files and is not a committed check. The SDC of each mode was
not yet read back on the sign-off netlist.
