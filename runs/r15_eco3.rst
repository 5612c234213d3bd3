=========================================
Runs 49 to 69: ECO 3 and release 1.4
=========================================

1 Runs
======

ECO 3 mends the MBIST controller's answer to a request made during a running test, raises ``ID`` to 0x4B4F4603 and
moves sign-off's supply checks to the specified peak, on release 1.3's routed database (the krill-ofe ECO 3
Specification). The runs that made and signed it off are listed below. Stages ran at eight threads.

.. table:: Runs 49 to 69

   ===  ==========================================================  ==========  =====================================
   Run  Command                                                     Time        Result
   ===  ==========================================================  ==========  =====================================
   49   ``make eco2-views`` with an empty build folder, commit      2 h 47 min  releases 1.1 to 1.3 rebuilt
        7469678
   50   ``signoff run signoff/krill_ofe_eco3.toml --only            11 min      bench 14 of 14, coverage and mutants
        lock,design,bench,coverage,mutants``, commit 96dc385                    pass
   51   both timers on one path of releases 1.1 to 1.3, factor by   about 2 h   the gap is the kit's pin capacitance
        factor                                                                  ranges (section 3)
   52   ``eco3.tcl`` on release 1.1's database, four threads,       53 min      every step ran; no revision change
        without the revision change                                             there
   53   ``make eco3-views``                                         4 min       stopped: ``u_seq.back[1]`` at 9 loads
   54   ECO 1's stage again, twice, within ``make eco3-views``      21 min      ECO 1's ``route.odb`` byte for byte
                                                                    each        as in run 49
   55   ``eco3.tcl`` by hand, six threads                           40 min      the read paths were not buffered
   56   ``make eco3-views eco3-picture``, commit bcd1daf            33 min      the database that release 1.4 keeps
   57   ``signoff run signoff/krill_ofe_eco3.toml --record -j 8``   42 min      SIGNOFF PASS, 31 passed; rows written
   58   power windows, own checks and the new checks' faults        1 h 50 min  own checks 9 of 9, faults found
   59   both timers on release 1.4's database                       9 min       flow +0.018 ns, sign-off's library
                                                                                +0.132 ns
   60   ``signoff run signoff/krill_ofe_eco3.toml --release -j 8``  27 min      SIGNOFF PASS, 32 passed; record 34 of
        on commit 362f8f9                                                       34
   61   ``.ci/run`` in a fresh clone of commit 2353696 with an      20 min      7 of 7 passed in 1,198 s, beside runs
        empty HOME                                                              58 and 60
   62   the same on commit 06b9d41, the flow beside the source      12 min      7 of 7 passed in 717 s, beside run 58
        checks
   63   ``make signoff`` in a fresh clone of commit e9a6d38, build  52 min      stopped in release 1.1's global route
        folder empty                                                            (GRT-0232), section 7
   64   the stricter antenna deck on release 1.4's GDS              16 min      one net at 200.46, as in releases 1.1
                                                                                to 1.3
   65   release 1.1's placement stage again, seven times, and its   45 min      the mirroring step does not repeat;
        mirroring step alone on one database, six times                         with the table, release 1.1's
                                                                                ``place.odb`` each time
   66   ``make signoff`` in a fresh clone of commit 7292b86, build  6 min       stopped by hand after placement,
        folder empty                                                            whose mirroring differed
   67   ``make signoff`` in a fresh clone of commit 2472512, build  5 h 56 min  all four releases rebuilt byte for
        folder empty                                                            byte, each SIGNOFF PASS, own checks pass
   68   ``.ci/run`` in a fresh clone of commit ea61773 with an      8 min       7 of 7 passed in 467 s
        empty HOME
   69   ``signoff run signoff/krill_ofe_eco3.toml --release -j 8``  20 min      SIGNOFF PASS, 32 passed; record 34 of
        on commit 89011ed, run 67's build folder                                34
   ===  ==========================================================  ==========  =====================================

Run 49 is the build folder that the later runs share. Its stages took 49 s (synthesis), 275 s (placement), 239 s
(clock tree), 1,734 s (global route), 2,341 s (detailed route), 1,932 s (ECO rounds) and 106 s (final stage) for
release 1.1, 1,189 s for ECO 1's stage and 1,093 s for ECO 2's. No earlier record held sums of the databases, so
their equality with runs 30, 37 and 45 was not shown here. The md5 sums of run 49's final databases follow, for later
runs to compare with.

::

   e027734de1b712111a662ae5c1b6de11  build/krill_ofe/final.odb
   cc6bc73ab8f8a9a2b2cab48a7516ddb0  build/eco1/build/krill_ofe/final.odb
   3ace9c204657b81f447cc237ec4c92bf  build/eco2/build/krill_ofe/final.odb
   b2d1535c7ad7af5e44866c20ea9a21bb  build/eco1/build/krill_ofe/route.odb

Run 54 ran ECO 1's stage twice more, after ``eco1.tcl`` came to source ``eco_patch.tcl`` and after the last change
of that file, in 1,239 s each; each time ``route.odb`` had the sum above, and ECO 1's later stages and ECO 2 were
kept unchanged.

2 ECO runs
==========

Run 52 ran the ECO script on release 1.1's database with a patch cut against release 1.1's netlist, which therefore
also took ECO 1's 65 registers as added. It found two faults of the script before the real database existed: a
boundary reference in a reconnection held ``[0]`` and ``$`` unbraced, and a reset tree with no leaf to spare had no
fallback to a tree net one level up. Both were mended.

Run 53 stopped in the fanout step: ``u_seq.back[1]``, which the controller's idle condition reads, carried 7 start
loads and ECO 1's boundary buffer ``eco1_boundary_27``, so ECO 3's boundary buffer made 9. A start net that its start
loads fill now hands its new loads to a buffered copy of itself with room, here ``eco1_boundary_27_net``.

Run 55 showed that the extracted repair saw only the four warp-unit endpoints. The SDC had been read once, on
placement estimates, so the register port's budgets counted from an earlier clock arrival, and the read data paths
read 0.13 ns better than in the released rounds' table. The ECO now reads the constraints again on the extracted
parasitics, as the released rounds do, and also buffers gates whose output slews 0.30 ns or more.

Run 56's ECO stage report reads, in part:

::

   patch: 277 cells, 3 registers, 67 pins moved
   cells with no load: 54 after the patch, 0 before
   revision: eco1_correction_62/A moved from eco1_correction_net_66 to spare_0_low_0
   scan chains before: 828 860 828 860 828 828 829 825
   scan registers added by chain: 0 0 0 3 0 0 0 0
   boundary: new loads of u_seq.back\[1\] moved to its buffered copy eco1_boundary_27_net
   boundary: 75 buffers
   fanout: 5 buffers
   repair: hold repair stopped (RSZ-3009)
   routing: 496 nets changed, 138 wires destroyed
   open nets, route pass 0: 3 clock_bist1_hub11024 clock_split_0_011055 clock_split_0_111056
   extracted repair: 7 buffers, 14 nets changed
   flow timer after the repair: worst setup 0.0184 ns on 0 failing endpoints, worst hold 0.0284 ns
   start cells (without fill): 0 moved, 0 resized, 0 removed

The router left three clock nets open in its first pass without a violation, and the ECO found them in the
extracted SPEF and routed them again. Those nets' new wires move the slow-corner insertion from 2.340 to 2.380 ns.

3 Timer comparison
==================

Run 51 timed the worst path of each kind in a session of its own, from the flow's setup to sign-off's, changing one
factor at a time on the same database and parasitics. On release 1.2 the flow's timer read -0.116 ns at
``u_warp.f2_addr[2]`` and sign-off +0.030 ns at ``u_regs.reg_rdata[12]``. The split of the gap is given below.

.. table:: The gap between the two timers by factor, release 1.2, slow corner, setup

   ============================================================  ====================  ====================
   Factor                                                        ``reg_rdata[7]``      ``f2_addr[2]``
   ============================================================  ====================  ====================
   the kit's pin capacitance ranges removed                      +99.5 ps              +203.8 ps
   the rest of the library change (kit without ranges to the     0.0                   0.0
   platform's copy, SRAM views included)
   parasitics (the flow's extraction to sign-off's SPEF)         0.0                   0.0
   two corners to one                                            0.0                   0.0
   derates, clock arrival and pessimism removal, port budgets    0.0                   0.0
   ============================================================  ====================  ====================

The kit's library gives 193 of its 285 pins a capacitance range, about 9% above and 10% below nominal, and OpenSTA
applies the upper bound on late paths; the platform's copy holds the same tables with every range collapsed to the
nominal value. On ``reg_rdata[7]`` the 99.5 ps split into 18.7 ps of launch clock, 58.1 ps of data path, 22.0 ps of
capture clock and 0.7 ps of setup time. Release 1.3's flow figures were those of release 1.2: six endpoints from
-0.116 to -0.003 ns.

Run 59 repeated the comparison on release 1.4's database:

::

   RESULT flow worst_setup_ns 0.0184 tns_ns 0.0000 failing 0
   RESULT flow worst_hold_fast_ns 0.0284
   RESULT flow endpoint u_regs.reg_rdata[7]$_DFF_PN0_/D slow_slack_ns 0.0380 from reg_addr[6]
   RESULT flow endpoint u_warp.f2_addr[2]$_DFF_PN0_/D slow_slack_ns 0.0184 from u_warp.pass_first$_DFFE_PN0P_/Q
   RESULT libs worst_setup_ns 0.1323 tns_ns 0.0000 failing 0

4 Before and after
==================

The main figures of release 1.3 (run 46) and release 1.4 (runs 56 to 58) are given below.

.. table:: Release 1.3 against release 1.4

   ====================================  ============================  ======================================
   Figure                                Release 1.3                   Release 1.4
   ====================================  ============================  ======================================
   sign-off setup, slow corner           +0.030 ns                     +0.131 ns
   flow's timer setup, slow corner       -0.116 ns, 6 failing          +0.018 ns, 0 failing
   hold, fast corner                     +0.044 ns                     +0.044 ns
   sign-off power window                 warp pass, 70.67 mW           sweeps, 63.49 mW (warp pass 70.70 mW)
   IR drop at 1.25 x load                0.511% (warp pass)            0.446% sweeps, 0.512% warp pass
   worst strap or via at 1.25 x load     VDD Metal1 0.764 (warp pass)  VDD Metal1 0.764 (warp pass), 0.616
                                                                       in the sweeps
   clock insertion, slow corner          2.340 ns                      2.380 ns
   placed cells (sign-off)               56,677                        57,046
   cell area, utilization                1,006,225 um2, 60.0%          1,010,089 um2, 60.1%
   scan flip-flops, longest chain        6,686, 860                    6,689, 863
   ``ID``                                0x4B4F4602                    0x4B4F4603
   ====================================  ============================  ======================================

5 Own checks
============

Run 58 ran the project's own checks with release 1.4's settings (``ECO3_CHECKS`` of the Makefile): 9 of 9 passed.
They ran one by one, eight beside the record run and ``check-ir`` once its report existed, not as one
``make own-checks``.
The MBIST simulation on the final netlist took 40 min at the slow corner and 19 min at the fast one, and printed at
both:

::

   GROUP 3 done 1 refused 0 tested 3 fail 000000000000000 cycles 5140 stretches 1 polls 22
   REFUSAL earlier 3 requested 1 done 1 refused 1 tested 1 fail 000000000000000 polls 2 running 1
   AFTER_END changed 0 polls 4 cycles 5140 stretches 1 errors 00000004

``make check-em`` judged every segment and via at the larger current of the sweep and warp solutions; the warp pass
binds on VDD Metal1 (0.764) and VSS TopVia1 (0.513). The MBIST column loads against the larger functional window of
each column were at most 0.93 (east column, groups 0 and 1). ``make check-ir`` gave 0.446% at 1.25 times the sweeps
and 0.512% at 1.25 times the warp pass. ``make check-em-fault`` found the hot via alone and as the second window and
the short second window, and ``make check-ir-fault`` the rail over 2% and the missing rail.

6 Stricter antenna deck
=======================

Run 64 ran the stricter copy of the kit's antenna deck (``runs/r13_release12.rst``, section 4) on release 1.4's GDS
(md5 2ed8560b) with ``klayout -b -r strict.drc``, in 987 s on one thread although three were asked for. It finds the
same single net as on releases 1.1 to 1.3, at two gate shapes of ``_77724_`` (1,738 um, 1,372 um and 1,374 um), with
a cumulative ratio of 200.46 from Metal4 upward against 200, which the sign-off command's notes allow up to 220 with
this deck. ECO 3 added no net to the report.

7 Clean build
=============

Run 63 is ``make signoff`` in a fresh clone of commit e9a6d38 whose build folder was empty. It started at 22:27 UTC
and stopped at 23:47 in release 1.1's global-route stage, in the incremental route of the first repair round:

::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: grt.tcl, 42 GRT-0232

Synthesis, floorplan and their stage hashes equalled run 49's, but ``place.odb`` did not. Its log differs from run
49's in two lines only, those of ``optimize_mirroring``:

::

   run 49   [INFO DPL-0020] Mirrored 22173 instances   HPWL after 3929811.8 u
   run 63   [INFO DPL-0020] Mirrored 22171 instances   HPWL after 3929809.0 u

Cell for cell, the two placements differ only in the orientation of ``u_memories.u_coef_1.din_launch[18]`` and
``[20]``, unmirrored in run 63. Global route before repair then read 0.001 ns apart, the first round's repair
inserted 2,048 buffers where run 49's inserted 2,044, and its incremental route overflowed.

Run 65 repeated the placement stage from the same floorplan, at eight threads, two or three at once. Of two
placements with commit e9a6d38's scripts, one wrote run 49's ``place.odb`` (md5 3865afdf), and the other mirrored
22,173 cells with an HPWL of 3,929,811.4 um after the step. One that wrote the database just before the mirroring
step mirrored 22,172 cells, and one that ran the step at one thread mirrored 22,173 at 3,929,811.4 um again. The
mirroring step alone, on the database written before it and read into a fresh session, gave 22,172 cells six times
out of six, three times at one thread and three at eight. Each differing placement differed from run 49's in one to
three orientations (``din_launch[18]`` to ``[20]`` of ``u_coef_1``, ``_67539_``). The step's choice for these cells
therefore follows the session's state, not its inputs or its thread count. Runs 30, 40, 48 and 49 had all given
release 1.1's placement; of the seven placements of this session whose mirroring step ran unaltered (runs 63 and
66, and five of run 65 with the three below), one did. Run 66, ``make signoff`` on commit 7292b86, was stopped once its placement had differed too (22,173 cells,
3,929,811.4 um).

The placement stage now sets every movable cell to the orientation that release 1.1's placement gave it, after the
mirroring step (``flow/krill_ofe/mirroring.tcl``). The table ``flow/krill_ofe/release_mirrored.txt`` lists the 22,173
cells that release 1.1 mirrored; ``flow/scripts/write_mirrored.tcl`` wrote it from run 49's ``place.odb``. With it,
three placements at once set back one, one and two cells and each wrote ``place.odb`` with md5 3865afdf, run 49's.
Given a table that lists a cell not in the design, the step stops with ``mirroring: 1 listed cells not in the
design``; a cell left out of the table is set unmirrored.

Run 67 is ``make signoff`` in a fresh clone of commit 2472512 whose build folder was empty, started at 00:17 UTC.
Its placement set back three cells (``_67539_``, ``din_launch[17]`` and ``[20]`` of ``u_coef_1``) and wrote
``place.odb`` with md5 3865afdf. Every later database then equalled run 49's or run 56's byte for byte:

::

   3865afdfc611d30c0c7fc95b76d3b7d1  build/krill_ofe/place.odb
   149c5463f3520114fb347beb67ff2fb2  build/krill_ofe/cts.odb
   1d8cde9954792c1ceeb10577209d537b  build/krill_ofe/grt.odb
   ac3f4729ab9fae3c7230b63629403c1c  build/krill_ofe/route.odb
   fd8d77d0a49cafdedf99d22bdbcbe531  build/krill_ofe/eco.odb
   e027734de1b712111a662ae5c1b6de11  build/krill_ofe/final.odb
   b2d1535c7ad7af5e44866c20ea9a21bb  build/eco1/build/krill_ofe/route.odb
   cc6bc73ab8f8a9a2b2cab48a7516ddb0  build/eco1/build/krill_ofe/final.odb
   3ace9c204657b81f447cc237ec4c92bf  build/eco2/build/krill_ofe/final.odb
   80f8fec12420dc76e550accec44dd358  build/eco3/build/krill_ofe/eco.odb
   2367d8c5e71e6846eec1eedddf5e8f90  build/eco3/build/krill_ofe/final.odb

The final netlists of the four releases equal theirs too. The GDS files do not, since each record that opens the
library or a cell holds its date; with those 273 date fields cleared, release 1.1's and release 1.4's GDS equal run
49's and run 56's. The stages took 46 s (synthesis), 303 s (placement), 199 s (clock tree), 1,671 s (global route),
2,083 s (detailed route), 1,951 s (ECO rounds) and 72 s (final stage) for release 1.1, 1,277 s for ECO 1's stage,
1,113 s for ECO 2's and 1,991 s for ECO 3's, the last three beside the sign-off runs. By 04:00 UTC the sign-off runs
of releases 1.1 to 1.3 had ended SIGNOFF PASS with 31, 32 and 32 passed, and release 1.4's sign-off and the own
checks were running. By 05:56 UTC release 1.4's sign-off had ended SIGNOFF PASS with 32 passed and run 57's figures
(setup +0.131 ns, hold +0.044 ns, 63.49 mW, IR 0.357%, 365 cells added, 681 nets rerouted), the own checks had
passed 8 of 8 on releases 1.1 and 1.2 and 9 of 9 on release 1.3, and release 1.4's were running: its MBIST netlist
simulation had passed at the slow corner and printed the refusal lines of run 58. The run ended with status 0 at
06:13 UTC (5 h 56 min), release 1.4's own checks passing 9 of 9.

Run 69 is ``signoff run signoff/krill_ofe_eco3.toml --release -j 8`` in a clone of commit 89011ed whose build folder
is run 67's: SIGNOFF PASS with 32 passed, lock compared and record 34 of 34, in 1,186 s, beside run 67's own checks.

Run 68 is ``.ci/run`` in a fresh clone of commit ea61773 with an empty HOME: 7 of 7 passed in 467 s, during run
67's global route. Its placement set back two cells and wrote release 1.1's ``place.odb``.

8 Failed or unchecked
=====================

- Runs 52, 53 and 55 failed or were superseded, as section 2 gives.
- Run 63, ``make signoff`` from an empty build folder, stopped in release 1.1's global route, since the placement
  stage's mirroring step does not repeat (section 7). Runs 49 and 54 to 56 had built every stage of the four
  releases from an empty folder, across commits 7469678 to bcd1daf.
- Only the placement stage's mirroring has been seen to vary. The later stages have repeated byte for byte whenever
  their inputs did (runs 40, 48, 49 and 54), but no run has shown that they always do.
- Run 49's databases were not compared with runs 30, 37 and 45, since no sums of those were kept.
- The flow's timer figure comes from the ECO stage and from run 59; ``make signoff`` has no own check that times the
  final database with the kit's library.
- No bench test covers the abort of a test whose run bit had already fallen, which still sets
  ``ERRORS.MBIST_REFUSED``.
