==============================================
Runs 38 to 40: release 1.2 and the clean build
==============================================

1 Runs
======

Three runs close release 1.2. Each ran in a fresh clone of commit 647f2dc beside the project's checkout, so that the
sign-off command compared the locked files and limits (lock passed in every run). They are listed below.

.. table:: Runs 38 to 40

   ===  =======================================================  ==========  =========================================
   Run  Command                                                  Time        Verdict
   ===  =======================================================  ==========  =========================================
   38   ``signoff run signoff/krill_ofe_eco1.toml --release``    878 s       SIGNOFF PASS krill_ofe_eco1, 32 passed
        ``-j 7`` on run 37's database
   39   ``signoff run signoff/krill_ofe.toml --release -j 7``    939 s       SIGNOFF PASS krill_ofe, 31 passed
        on run 30's database
   40   ``make signoff`` with an empty build folder              3 h 09 min  SIGNOFF PASS for both, own checks
                                                                             8 of 8 on each release
   ===  =======================================================  ==========  =========================================

Runs 38 and 39 read the databases that ``make`` keeps from runs 30 and 37, whose stage hashes equal those of the
committed sources. Run 40 rebuilt both from nothing. Commit 372254f, which follows 647f2dc, adds only the formal
proofs of the ECO 1 Specification, section 8.1, the landing check that runs them and documents, so these runs hold for
it too.

2 Release run of release 1.2
============================

Run 38 is the release run of release 1.2. It printed the following lines.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    3 of 3 items passed, 65 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  crossings    11 of 11 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  bench        13 of 13 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  electrical   28 of 28 items passed, 220 s
   PASS  corners      15 of 15 items passed, 225 s
   PASS  slack        60 of 60 items passed, 226 s
   PASS  frozen       5 of 5 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  macros       15 of 15 items passed, 263 s
   PASS  clocks       24 of 24 items passed, 339 s
   PASS  constrained  26 of 26 items passed, 356 s
   PASS  exceptions   3 of 3 items passed, 363 s
   PASS  sdc          30 of 30 items passed, 364 s
   PASS  gatesim      18 of 18 items passed, 379 s
   PASS  power        4 of 4 items passed, 405 s
   PASS  ir           2 of 2 items passed, 541 s
   PASS  routing      6 of 6 items passed, 580 s
   PASS  lvs          12 of 12 items passed, 656 s
   PASS  drc          3 of 3 items passed, 686 s
   PASS  rtl          7 of 7 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 801 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 70 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS krill_ofe_eco1: 32 passed; not applicable: rebuilt, levels

The record check compared the run's figures with release 1.2's rows of ``runs/signoff.csv`` from run 37's record run
and passed. The release run's DRC ran the kit's main deck only and noted that "the kit's extra rules were not run:
this is a release of over 10,000 cells", and that density was not checked. Run 39 is the same for release 1.1 on the
same commit. Its figures equal run 30's: setup +0.172 ns, hold +0.045 ns, power 70.07 mW.

Both release runs were made again on commit c8f0a34, which records runs 38 to 40 and changes no input of sign-off:
SIGNOFF PASS for ``krill_ofe_eco1`` with 32 passed (854 s) and for ``krill_ofe`` with 31 passed (801 s), side by
side at seven threads each.

A first start of run 38 in a clone under the build cache was stopped after 13 minutes, because the lock check there
found no locked files to compare (N/A). The first start of run 40 was stopped in its global-route stage for the same
reason.

3 Clean build
=============

Run 40 is ``make signoff`` in a fresh clone of commit 647f2dc whose build folder was empty. It ran from 00:27:40 to
03:37:01 UTC (3 h 09 min) and ended with status 0. Release 1.1's stages ran first at eight threads and took
1 h 38 min. Then ECO 1's stages (eight threads, then sign-off at seven) ran beside release 1.1's sign-off (seven
threads), and each release's power windows and own checks followed its sign-off. The stage times are listed below.

.. table:: Stage times of run 40

   ===============  ========  =========================================================================
   Stage            Time (s)  Result
   ===============  ========  =========================================================================
   synth            36        netlist byte for byte run 30's
   floorplan        7
   place            232
   cts              180
   grt              1,397
   route            2,123
   eco              1,713
   final            77        ``final.odb`` and ``final.v`` byte for byte run 30's
   views            95        seven view stages and the GDS
   eco1_src to      39        patched copy, synthesis (32 s), register diff, cones, correction, patch
   eco1_patch
   eco1             1,167     ``eco.odb`` byte for byte run 37's
   eco1_rounds      70        round 0 kept, as in run 37
   eco1_final       72        ``final.odb`` and ``final.v`` byte for byte run 37's
   eco1 views       88        seven view stages and the GDS
   ===============  ========  =========================================================================

Stage times differ from run 30's (grt 1,397 s against 1,725 s, eco 1,713 s against 2,191 s) with the load on the
machine, while the databases are identical, so the stages repeat exactly at a fixed thread count. The sign-off runs
inside ``make signoff`` gave the following verdicts.

.. table:: Sign-off runs of run 40

   ================  ========  ==================================================  ======================================
   Configuration     Time (s)  Verdict                                             Main figures
   ================  ========  ==================================================  ======================================
   krill_ofe         1,607     SIGNOFF PASS, 31 passed; frozen, rebuilt, levels    setup +0.172 ns, hold +0.045 ns,
                               not applicable                                      power 70.07 mW, IR 0.402%, DRC 0
   krill_ofe_eco1    1,636     SIGNOFF PASS, 32 passed; rebuilt, levels not        setup +0.030 ns, hold +0.045 ns,
                               applicable                                          power 70.66 mW, IR 0.409%, DRC 0,
                                                                                   frozen 0 moved, 477 added, 804 nets
   ================  ========  ==================================================  ======================================

Both record checks compared 34 figures and passed. The mutant checks took 901 s and 898 s and gave 90.0% and 86.7% of
all mutants and 80.0% of control mutants, with the survivors listed in the README. DRC took 1,574 s and 1,599 s with
862 rules of the kit's deck.

The power windows and the project's own checks of run 40 are compared below with runs 30 and 37. Every figure equals
the earlier run's, as the databases do.

.. table:: Own checks and power windows of run 40

   ====================================  ===================================  ===================================
   Check                                 Release 1.1                          Release 1.2
   ====================================  ===================================  ===================================
   ``make power-windows``                sweeps 62.86 mW, MBIST groups 0 to   sweeps 63.45 mW, MBIST groups 0 to
                                         3 50.35, 50.11, 45.20, 42.56 mW      3 50.96, 50.71, 45.80, 43.17 mW
   check-insertion                       2.328 ns slow, 1.109 ns fast         2.340 ns slow, 1.118 ns fast
   check-em                              VDD Metal1 0.760, VSS TopVia1        VDD Metal1 0.766, VSS TopVia1
                                         0.508; MBIST columns at most 0.93    0.513; MBIST columns at most 0.93
   check-ir                              0.503% at 1.25 times peak            0.512% at 1.25 times peak
   check-scan-shift                      8 chains, 6,621 flops                8 chains, 6,686 flops (860 longest)
   check-four-state                      pass                                 pass
   check-outline                         pass                                 pass
   check-mbist-netlist                   groups 0 to 3 pass, slow (585 s)     groups 0 to 3 pass with ID
                                         and fast (784 s)                     0x4B4F4602, slow (769 s) and fast
                                                                              (714 s)
   check-views                           16 of 16                             16 of 16
   result                                ``own-checks: 8 passed, 0 failed``   ``own-checks: 8 passed, 0 failed``
   ====================================  ===================================  ===================================

4 Stricter antenna deck
=======================

The kit's antenna deck counts a gate as protected when any diode is on its net, even one that only a higher metal
joins. A stricter copy that leaves diodes out of the protection test (the sign-off command's notes on closing give the
two edits) was run once on each release's GDS (runs 30 and 37) with ``klayout -b -r strict.drc``, three threads, in
708 s and 741 s. Both reports hold the same single net, at two gate shapes of ``_77724_`` (``sg13g2_nor4_1`` at 1,737
um, 1,372 um, whose inputs are the flow-bank read data ``fl_rdata[280]``, ``[282]``, ``[284]`` and ``[286]``), with a
cumulative Metal1 to Metal4 ratio of 200.46 against 200. The notes allow ratios up to 220 with this deck, and
sign-off's antenna check and the kit's own deck pass. The net is in release 1.1's GDS too, so it predates the ECO. The
deck and its output stay in the build folder, since the deck is a modified copy of the kit's.

5 Not run or open
=================

The released rounds still stop at RSZ-3017 on the ECO database, and the scan chains are 860 against 828 flip-flops.
The open items of both releases are in the README.
