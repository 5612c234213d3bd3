=============================
krill-ofe ECO 3 Specification
=============================

1 Change
========

ECO 3 makes release 1.4 from release 1.3. It mends the memory BIST controller, so that a request made while an
earlier test still runs is refused, and raises the revision byte of ``ID`` to 0x03. The sign-off configuration of
release 1.4 also measures power, static drop and supply current at the peak load that the requirements name, the
sustained workload's finest-level sweeps. No port, pin, clock, mode, memory or timing budget changes. The change is
made on release 1.3's routed database, and the RTL and scripts of releases 1.1 to 1.3 stay as released, so that
``make`` still rebuilds and signs off every release from the same checkout.

The RTL change is the patch ``eco/eco3/rtl.patch`` and the bench change ``eco/eco3/tb.patch``. ``make eco3-src``
applies ECO 1's patches and then these to a copy in ``build/eco3``, never to the checkout. The changes are listed
below.

.. table:: RTL change

   =================  ==========================================================================================
   Unit               Change
   =================  ==========================================================================================
   ``ofe_mbist``      every rising run that starts no test is refused, in any state; a register ``abandoned``
                      records that run fell after the start, and such a test sets neither done nor the result
                      when it ends or is aborted; a register ``test_group``, loaded only at the start, selects the
                      running test's macros and address range, so that ``tested_group`` reports the last request
   ``ofe_regs``       ``IDENTITY`` is 0x4B4F4603
   =================  ==========================================================================================

2 Controller
============

In release 1.3 a rising run was refused only while the sequencer was idle. A rising run during a test, after
``trst_n`` or after the tester updated run to 0, only pulsed ``ERRORS.MBIST_REFUSED``. When the earlier test ended,
run was 1 again, so done was set with the earlier test's fail bits and group, and a tester that reset the TAP or
gave up polling and tested again took the earlier test's pass as its own. The outcomes are listed below.

.. table:: A request while a test runs

   ======================================  ==============================  ==============================
   Event                                   Release 1.3                     Release 1.4
   ======================================  ==============================  ==============================
   rising run during check, enter, march   ``ERRORS.MBIST_REFUSED`` set,   refused: ``MBIST_REFUSED`` set,
   or leave                                done stays 0                    done 1, refused 1, requested
                                                                           group, fail bits clear
   end of the earlier test                 done 1, refused 0, the earlier  nothing changes
                                           test's group and fail bits
   abort of the earlier test in the check  done 1, refused 1               nothing changes but
   state                                                                   ``MBIST_REFUSED``
   run falls in the cycle the test ends    done stays 0, fail bits taken   done stays 0, nothing taken
   ======================================  ==============================  ==============================

The result registers change only on a start, a refusal, or the end or abort of a test whose run bit stayed high,
and done rises in the same cycle, so the TCK domain's copy on the rising edge of the synchronized done still takes a
settled result. Every new or changed register changes only in a cycle in which the controller's clock enable is
high: ``abandoned`` sets while run is low just after it fell or while the controller is busy, and clears on a start,
and ``test_group`` and the result registers load on a start or a refusal, both of which follow a change of run.

3 Netlist patch
===============

The patched copy is synthesized by the block's own synthesis script (``build/eco3/build/krill_ofe/synth.v``), which
is sign-off's reference for release 1.4 (``files.synth``). The ECO changes only the controller, in four steps.

1. ``eco1_diff`` compares every register bit's next-state logic of release 1.3's RTL (ECO 1's copy) and the patched
   RTL by its structure. It finds 72 bits changed and 3 added (``abandoned``, ``test_group[1:0]``). Besides the
   controller's registers, it lists all 32 bits of ``reg_rdata``, because the identity is one input of the read
   multiplexer, whose structure changes as a whole.
2. ``eco3_patch.py`` cuts the fan-in cone of every register of ``u_memories.u_mbist`` and of every added register
   from the patched netlist, up to the registers, ports and macros that release 1.3's final netlist holds. The
   whole controller is taken, since synthesis recodes its state machine and one encoding must serve throughout.
   The script stops if the diff lists a changed register outside the controller other than the read data
   registers. The 70 cones are mapped again for a third of the clock period by ``eco1_cones``: 277 cells.
3. The read data registers keep their cones. Only bit 0 of word 0x00 changes, and the ECO makes that change with
   one pin on a spare tie, as the ECO 2 Specification, section 5, gives: ``eco1_correction_62/A`` moves from the
   identity read strobe ``eco1_correction_net_66`` to ``spare_0_low_0``.
4. ``flow/krill_ofe/eco3.tcl`` puts the cells into release 1.3's final database and moves the D pins of the 67
   controller registers to their new cones. The released cones stay in place without loads (54 cells), because
   ``[frozen]`` placement keeps every start cell.

Sign-off's equiv compares the final netlist with the patched netlist register by register, which proves the cones,
the kept read data cones and the revision change together.

4 Clock, reset and scan
=======================

Release 1.2 holds its start cells with ``dont_touch`` and release 1.3 its spares and their tie nets, and OpenDB
refuses to change a pin of a held cell or net. The ECO lifts every hold, makes the patch and puts the holds back on
every start cell and net.

The three new registers join the controller's trees by the rule of the ECO 1 Specification, section 4: each takes
the nearest leaf of the controller's gated clock tree, reset tree and scan enable tree with a load to spare within
80 um, or a new buffer on a net one level up. They go into the scan chain that holds the controller, ahead of the
nearest chained register on the controller's clock tree, so that the shift path sees the skew of one tree only.
That chain is one of the two that ECO 1 lengthened, and it grows from 860 to 863 flip-flops.

A start net whose start loads already fill it to the fanout limit hands its new loads to a buffered copy of itself
with room. ``u_seq.back[1]``, which the controller's idle condition reads, carries 7 start loads and ECO 1's
boundary buffer ``eco1_boundary_27``, and the controller's new cone joins that buffer's net.

5 Timing
========

The flow times with the kit's cell library, whose pin capacitance ranges OpenSTA applies as the upper bound on late
paths, and sign-off with the platform's copy of the same library, whose ranges are collapsed to the nominal value.
The tables of the two agree within 0.23%, and the ranges alone account for the gap between the two timers (design
review M3). The flow's figure is the one to meet. On release 1.3 it missed by up to 0.116 ns on six endpoints, four
frame-2 address registers of the warp unit (``u_warp.f2_addr``) and two read data registers of the register port,
while sign-off read +0.030 ns.

The worst stages of those paths are single-strength gates slewing 0.37 to 0.49 ns into 25 to 52 fF
(``sg13g2_nand4_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_2``). After routing, the ECO extracts the database, reads the
constraints again on the extracted parasitics, as the released repair rounds do, and buffers every gate on a path
within 0.05 ns of the limit that drives 40 fF or more or whose output slews 0.30 ns or more. The buffer is an
``sg13g2_buf_8`` beside the driver, in a free site, so no start cell moves. In run 56 seven gates were buffered, and
the flow's timer then read +0.018 ns with no failing endpoint and hold +0.028 ns. Sign-off read +0.131 ns and hold
+0.044 ns (run 57).

6 Frozen figures and ceilings
=============================

The ECO's cells follow from the patch, and the ceilings of the sign-off configuration rest on them. The counts of run
56 are given beside the derivation.

.. table:: Cells added

   =========================  ==============================================================  ==========
   Item                       Derivation                                                      Run 56
   =========================  ==============================================================  ==========
   cones                      the controller's 70 registers' cones, mapped again              274
   registers                  ``abandoned``, ``test_group[1:0]``                              3
   clock, reset, scan enable  one buffer for each group of up to 8 registers that finds no
                              net with room, for each of the three trees: at most 3           1
   boundary buffers           one for each start net that keeps its start loads and gains
                              new ones: at most the cones' 77 boundary nets                   75
   fanout buffers             one for each group of up to 8 new loads on a net past 8 loads   5
   stage buffers              one for each slow stage after routing (section 5)               7
   antenna diodes             a few on the longer new nets                                    4
   total                                                                                      369
   =========================  ==============================================================  ==========

Sign-off counts 365 of them as cells added, without the diodes. The ceiling of 600 leaves room for a second repair
round, and that of 1,000 rerouted nets for the patch's nets (about two a cell) and the start nets that the router
moves beside them. In run 57 sign-off's frozen check found no start cell moved, removed or resized, 365 cells added
and 681 nets rerouted. The ECO takes the cell area from 1,006,225 to 1,010,089 um2 and the utilization from 60.0% to
60.1%.

7 Flow
======

``make eco3-views`` runs the steps below, each a stage of the Makefile with its inputs hashed, from release 1.3's
final database as ``make`` rebuilds it.

1. ``eco3-src`` and ``eco3-synth``: the patched copy and its synthesis.
2. ``eco3_diff``, ``eco3_cones`` and ``eco3_patch``: the register diff, the cones and the patch list.
3. ``eco3``: ``flow/krill_ofe/eco3.tcl`` with the ECO steps that ECO 1 shares (``flow/krill_ofe/eco_patch.tcl``).
   The fill comes out, the holds are lifted, the patch and the revision change are made, the new cells are placed
   in free sites with every start cell locked, the trees, scan, boundary and fanout steps run, the patch is repaired
   on placement estimates, the changed nets are routed and their antennas repaired, open nets are routed again, the
   slow stages are buffered on extracted parasitics, and the holds go back.
4. ``eco3-final``: the released final stage and the GDS inside the copy, then the views.

8 Verification
==============

The bench test ``mbist_requests`` runs group 3 from idle and, during it, requests another test after ``trst_n`` and
after run was updated to 0, each with group 3 and with another group. It checks that ``ERRORS.MBIST_REFUSED`` is set,
that the TDR shows the refusal with the requested group and clear fail bits within the polls that a refusal from
idle takes, that the TDR and ``STATUS.MBIST`` do not change when group 3 ends, that no test of the requested group
runs, and that a fresh request then runs it in full. The refusal check of every other test now also checks the
requested group. The test fails on release 1.3's RTL and passes on release 1.4's. ``make check-mbist-netlist`` with
``--requests`` runs a request during a running test on the final netlist at the slow and fast corners, and fails on
a release 1.3 netlist. Sign-off's bench, coverage, mutants, gatesim, equiv and rtl checks judge the copy and the
layout (run 57).
