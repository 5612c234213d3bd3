=========================================
Runs 41 to 45: ECO 2 and release 1.3
=========================================

1 Runs
======

ECO 2 adds 62 spare clusters to release 1.2's routed database (the krill-ofe ECO 2 Specification). The runs that
made and signed it off are listed below. Every sign-off run was made in a checkout beside the project's, so that the
lock check compared the locked files.

.. table:: Runs 41 to 48

   ===  =========================================================  ==========  ======================================
   Run  Command                                                    Time        Result
   ===  =========================================================  ==========  ======================================
   41   ``eco1.tcl`` with the shared ECO steps on run 30's         17 min      ``route.odb`` byte for byte run 37's
        database, eight threads
   42   ``make eco2-views`` (64 clusters), then ``signoff run      31 min      31 passed; record failed, since
        signoff/krill_ofe_eco2.toml -j 10``                                    ``runs/signoff.csv`` had no row
   43   the same with ``--record`` on run 42's database            25 min      SIGNOFF PASS, 31 passed
   44   the same with ``--release`` on run 42's database           25 min      SIGNOFF PASS, 32 passed; own checks
                                                                               8 of 9, check-views failed
   45   ``make eco2-views`` (62 clusters) at commit b7c7e12        22 min      the database that release 1.3 keeps
   46   ``signoff run signoff/krill_ofe_eco2.toml --record``       27 min      SIGNOFF PASS, 31 passed; rows
        on run 45's database                                                   written
   47   ``signoff run signoff/krill_ofe_eco2.toml --release``      17 min      SIGNOFF PASS, 32 passed
   48   ``make signoff`` with an empty build folder                4 h 02 min  SIGNOFF PASS for all three releases,
                                                                               own checks 8, 8 and 9 of 9
   ===  =========================================================  ==========  ======================================

The release runs of releases 1.2 and 1.1 were made again on commit 6a9f585 beside run 48, on runs 37's and 30's
databases, which ``make`` keeps: SIGNOFF PASS with 32 and 31 passed, in 20 minutes each at five threads.

Runs 42 to 44 were superseded for two reasons. The own check of the views failed on the 64 spare flip-flops, whose
clocks are tied low, as register clock pins without a clock in every mode's SDC; the check now leaves out flip-flops
named ``spare_*`` and prints their count, as the scan and insertion checks do (commit 17d6c84). And the cluster meant
for the register read path had been dropped, because no free run for its flip-flop lay near the first candidate, so
cluster 0 landed 200 um from the read data registers; the site script now tries candidates outward from the read
path until one holds a complete cluster (commit b7c7e12). Two starts of run 48, on commits 7391aac and 17d6c84, were
stopped in their first stages for these changes.

2 Shared steps
==============

ECO 1's script (``flow/krill_ofe/eco1.tcl``) now sources ``flow/krill_ofe/eco_steps.tcl`` for the steps that ECO 2
shares with it: the snapshots of cells and nets, legalization with every start cell locked, fill, the routing of the
changed nets, the antenna rounds, the extraction in a session of its own and the search for open nets. Run 41 ran
the changed script on release 1.1's final database at eight threads, as ``make`` does, and its ``route.odb`` and
report are byte for byte those of run 37. The later stages of release 1.2 read only that database and released
scripts, so release 1.2 rebuilds unchanged, and run 48 shows it from nothing.

3 Sites and placement
=====================

The first site script read one row start for all 432 rows, while 222 rows start at 791.04 or 849.60 um, and it
missed the 16,308 DEF components with a ``SOURCE`` attribute, so it took occupied rows for free. Its first trial
database (115 sites, each cluster placed round its site and left to the detailed placer) had a cluster spread over
134 um. Both faults were fixed before run 42 (design review S1). With each cluster's flip-flop placed first in the
free run nearest its site, and the other cells round the flip-flop, the densest part of the spine still had no
compact cluster within 221 um of its last 13 flip-flops, so the reach of 150 um that a wire crossed twice suggests
cannot be met there. The reach follows from the slowest spare gate in one crossing (the ECO 2 Specification,
section 3). Run 45's stage printed the following on release 1.2's final database.

::

   eco2_sites: 6737 registers, 5381 candidates, 62 clusters, 57 sites dropped, farthest register 223.6 um,
               cluster 0 42.4 um from the read data registers' centre
   eco2: spares: 62 clusters, 744 cells, 186 tie nets
   eco2: legalization: 0 spare cells moved from their free sites
   eco2: routing: 186 nets changed, 0 wires destroyed
   eco2: open nets, route pass 0: 1 clknet_2_2_0_clock_port_tile11012
   eco2: open nets, route pass 1: 0
   eco2: start cells (without fill): 0 moved, 0 resized, 0 removed

The detailed router rerouted start nets beside the clusters. It left one of them, the clock net
``clknet_2_2_0_clock_port_tile11012``, open without a violation, as it had in ECO 1's rounds; the ECO found it in
its extraction and routed it again. It also took the frame-2 read data net ``f2_rdata[37]`` to a cumulative antenna
ratio of 229 against 200, and one antenna round put three diodes (``ANTENNA_218`` to ``ANTENNA_220``) on it; the
final check found no violation. The stage took 961 s at eight threads on a loaded machine (331 s in run 42, which
needed neither the reroute nor the antenna round). The final stage, GDS and the seven view stages took 79 s, 9 s and
89 s.

The picture ``runs/eco2.png`` (``make eco2-picture``) marks the spare cells in red on the routed layout: 28 clusters
lie in the spine, 17 in the west column's channels and 17 in the east column's.

4 Sign-off
==========

Run 46, the record run, printed the following lines.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 58 s
   PASS  bench        13 of 13 items passed, 70 s
   PASS  crossings    11 of 11 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  electrical   28 of 28 items passed, 110 s
   PASS  slack        60 of 60 items passed, 116 s
   PASS  corners      15 of 15 items passed, 116 s
   PASS  constrained  26 of 26 items passed, 184 s
   PASS  clocks       24 of 24 items passed, 184 s
   PASS  exceptions   3 of 3 items passed, 185 s
   PASS  sdc          30 of 30 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  macros       15 of 15 items passed, 195 s
   PASS  frozen       9 of 9 items passed, 207 s
           note: clock_tree: frozen.except allows 62 changes
           note: logic: frozen.except allows 62 changes
           note: netlist: frozen.except allows 744 changes
   PASS  gatesim      18 of 18 items passed, 246 s
   PASS  power        4 of 4 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 358 s
   PASS  routing      6 of 6 items passed, 405 s
   PASS  ir           2 of 2 items passed, 430 s
   PASS  rtl          7 of 7 items passed, 503 s
   PASS  lvs          12 of 12 items passed, 638 s
   PASS  drc          3 of 3 items passed, 1604 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 73 s
   SIGNOFF PASS krill_ofe_eco2: 31 passed; not applicable: rebuilt, levels, record

Sign-off counts the spares as follows, and needs no entry for them. The frozen check's exceptions cover the 62
spare flip-flops in the clock tree (each an added register whose clock pin is tied low) and in the logic, and the
744 spare cells in the netlist. It counts the three diodes on ``f2_rdata[37]`` neither as added cells nor as a
netlist change, while its placement figure (56,677 placed cells) includes them. Equiv proved the layout with its 62
extra registers, which feed nothing, against release 1.2's synthesized netlist. Structure, crossings and the
constrained-endpoint check passed with the spare flip-flops' clocks, resets and data tied, and the clock checks
counted 6,752 clock pins, the spare flip-flops' not among them. LVS matched with every spare output open.

5 Frozen figures
================

The frozen figures are listed below against the ceilings of the ECO 2 Specification, section 7.

.. table:: Frozen figures

   ==================  =======  ======
   Figure              Ceiling  Run 46
   ==================  =======  ======
   ``cells_moved``     0        0
   ``cells_removed``   0        0
   ``cells_resized``   0        0
   ``cells_added``     744      744
   ``nets_rerouted``   700      336
   ==================  =======  ======

The router changed 150 start nets beside the 186 new tie nets, about one for five spare cells, against one for two
in ECO 1, whose cells carried signals.

6 Release 1.2 against release 1.3
=================================

Release 1.2's figures are run 40's sign-off of ``krill_ofe_eco1``, release 1.3's run 46's, and the power windows and
own checks are those of the same databases.

.. table:: Release 1.2 against release 1.3

   ===================================  ===================  ===================
   Figure                               Release 1.2          Release 1.3
   ===================================  ===================  ===================
   setup slack, slow, func and mbist    +0.0304 ns           +0.0303 ns
   setup slack, slow, shift             +7.416 ns            +7.416 ns
   hold slack, fast                     +0.0445 ns           +0.0444 ns
   power, warp window                   70.662 mW            70.667 mW
   leakage, typical                     18.70 uW             18.82 uW
   power, sweeps                        63.45 mW             63.46 mW
   power, MBIST groups 0 to 3           50.96 to 43.17 mW    50.96 to 43.17 mW
   IR drop at the peak                  0.409%               0.409%
   IR drop at 1.25 x peak               0.512%               0.511%
   worst strap or via at 1.25 x peak    VDD Metal1 0.766     VDD Metal1 0.764
   clock insertion, slow and fast       2.340 and 1.118 ns   2.340 and 1.118 ns
   placed cells (sign-off's count)      55,930               56,677
   cell area                            995,859 um2          1,006,225 um2
   utilization (cells and macros)       59.74%               60.00%
   wire length                          5,095,334 um         5,100,860 um
   ===================================  ===================  ===================

Timing moved by less than 1 ps: no start net gained a load, and the tie nets couple to their neighbours only.
Leakage rose by 0.12 uW, as the specification's estimate of 0.13 uW gave.

7 Own checks
============

The project's own checks ran on run 45's database with run 46's extraction and power (``make signoff-eco2``'s
steps, by hand): 9 of 9 passed. They are listed below.

.. table:: Own checks of release 1.3

   ==========================  ============================================================================
   Check                       Result
   ==========================  ============================================================================
   ``check-insertion``         worst 2.340 ns slow, 1.118 ns fast, against 3.0; 62 spare flip-flops left
                               out
   ``check-em``                worst VDD Metal1 at 0.764 and VSS TopVia1 at 0.508 of the derated limit;
                               MBIST load at most 0.93 of a column's functional peak
   ``check-ir``                0.511% at 1.25 times the peak, against 2.0%
   ``check-scan-shift``        8 chains shift 6,686 flip-flops end to end; 62 spare flip-flops left out
   ``check-four-state``        no control output unknown after reset
   ``check-outline``           within 1% of 3:2, placed and routed
   ``check-mbist-netlist``     groups 0 to 3 pass at slow and fast with SDF, ``ID`` 0x4B4F4602
   ``check-views``             16 of 16; 62 spare flip-flop clock pins, tied low, left out of each mode
   ``check-spares``            62 complete clusters, widest 23.0 um, 186 tie nets of at most 8 loads,
                               6,737 flip-flops within 225 um, farthest 223.6 um
   ==========================  ============================================================================

The fault targets of the changed and new checks were run on release 1.3's databases: ``check-spares-fault`` (one
cluster removed and one NAND2 input left open: the check failed with ``cluster 1: no cells``, ``61 clusters, 62
expected`` and ``spare_2_nand/A is open``), ``check-insertion-fault`` and ``check-views-fault`` (on run 42's
database and views) all found their faults. ``check-insertion-fault`` had stopped on the ECO databases, whose start
cells are held ``dont_touch``, until its damage script cleared the flag on the register that it rewires. The power
windows of run 45's database read 63.46 mW in the sweeps and 50.96, 50.72, 45.80 and 43.17 mW in MBIST groups 0 to 3.

The stricter antenna deck of the sign-off command's notes, run once on release 1.3's GDS in 691 s, finds the same
single net as on releases 1.1 and 1.2 (``_77724_``, cumulative ratio 200.46 against 200, which the notes allow up to
220), so ECO 2 added none; ``f2_rdata[37]`` is protected by its new diodes.

8 Clean build
=============

Run 48 is ``make signoff`` in a fresh clone of commit 6a9f585 whose build folder was empty. It started at 07:16:10
UTC and ended at 11:18:40 with status 0 (4 h 02 min). Release 1.1's stages ran first at eight threads (1 h 39 min to the final stage). Then ECO 1's stages
ran beside release 1.1's views and sign-off, ECO 2's stages beside ECO 1's sign-off, and ECO 2's sign-off last, each
sign-off at five threads and every ECO stage at eight; each release's power windows and own checks followed its
sign-off. The load stayed within the machine's 15 cores (load average 8 to 11) and 48 GB. The stage times are listed
below.

.. table:: Stage times of run 48

   ===================  ========  ======================================================================
   Stage                Time (s)  Result
   ===================  ========  ======================================================================
   synth                35        release 1.1
   floorplan            8
   place                234
   cts                  174
   grt                  1,378
   route                2,229
   eco                  1,807
   final                94        ``final.odb`` and ``final.v`` byte for byte run 30's
   views                103       seven view stages and the GDS
   eco1_src to          41        patched copy, synthesis (34 s), register diff, cones, correction, patch
   eco1_patch
   eco1                 1,252     with the shared ECO steps
   eco1_rounds          88
   eco1_final           85        ``final.odb`` and ``final.v`` byte for byte run 37's
   eco1 views           131       seven view stages and the GDS
   eco2_src, sites      5
   eco2                 1,134     one open clock net rerouted and three diodes, as in run 45
   eco2_final           94        ``final.odb`` and ``final.v`` byte for byte run 45's
   eco2 views           104       seven view stages and the GDS
   ===================  ========  ======================================================================

Each GDS equals the earlier run's but for the dates in its library and structure records (273 of them), which the
stream writer sets. The sign-off runs inside ``make signoff`` gave the following verdicts.

.. table:: Sign-off runs of run 48

   ================  ========  ========================================  ============================================
   Configuration     Time (s)  Verdict                                   Main figures
   ================  ========  ========================================  ============================================
   krill_ofe         1,973     SIGNOFF PASS, 31 passed; frozen,          setup +0.172 ns, hold +0.045 ns,
                               rebuilt, levels not applicable            power 70.07 mW, IR 0.402%
   krill_ofe_eco1    2,132     SIGNOFF PASS, 32 passed; rebuilt,         setup +0.030 ns, hold +0.045 ns,
                               levels not applicable                     power 70.66 mW, IR 0.409%,
                                                                         frozen 477 added, 804 nets
   krill_ofe_eco2    1,988     SIGNOFF PASS, 32 passed; rebuilt,         setup +0.030 ns, hold +0.044 ns,
                               levels not applicable                     power 70.67 mW, IR 0.409%,
                                                                         frozen 744 added, 336 nets
   ================  ========  ========================================  ============================================

The times are those of each run's last check (DRC), and the three record checks compared 34 figures each and passed.
The power windows and own checks of each release followed. Release 1.1 passed 8 of 8 and release 1.2 8 of 8, with
run 40's figures (insertion 2.328 and 2.340 ns, worst strap 0.760 and 0.766, IR at 1.25 times peak 0.503% and
0.512%), and release 1.3 passed 9 of 9 with run 45's figures: insertion 2.340 ns, worst strap 0.764, IR 0.511%,
6,686 flip-flops shifted with 62 spares left out, MBIST with ``ID`` 0x4B4F4602 at both corners, views 16 of 16,
and 62 complete clusters with the farthest flip-flop at 223.6 um. Run 48 therefore meets the ECO's done criterion:
SIGNOFF PASS for ``krill_ofe``, ``krill_ofe_eco1`` and ``krill_ofe_eco2`` from an empty build folder, with every own
check passing on all three. It took 53 minutes longer than run 40, which built two releases: ECO 2's stages
(22 min), its sign-off and its own checks came after ECO 1's, and the sign-offs ran at five threads instead of
seven.

9 Review weaknesses
===================

Two weaknesses found in the review of ECO 1 stand as follows.

The two scan chains that took ECO 1's new registers have 860 flip-flops against 828 on the other six, because ECO 1
spliced its registers in segments of up to 16 ahead of the nearest chained register on their own clock tree, which
for the counter lay on two chains. The tester's shift follows the longest chain, so each pattern takes 860 shift
cycles where 836 would do with the 6,686 flip-flops spread evenly, 2.9% more. It is not fixed here: ECO 2 changes no
connection of a start cell, and the spare flip-flops stay out of the chains. A later metal-only change can move 16
registers' scan links from each long chain to two short ones without a base-layer change.

The base fill holds no decoupling cells because the flow's fill list (``fill_cells`` in the flow setup) was set to
the four plain fill cells when the routing stage was written, and the block has no target that decoupling would
serve: the supply targets are static IR drop and current density, which sign-off and the own checks judge at the
peak load, and neither depends on capacitance. The kit's OpenROAD platform lists ``sg13g2_decap_4`` and
``sg13g2_decap_8`` among its fill cells. They would add about 62 pW/um2 of gate leakage at the typical corner, about
0.1 mW over the free rows, and are not fixed here, since ECO 2 changes only the spare sites. Dynamic supply noise is
not analysed.

10 Failed or unchecked
=====================

- Run 42's record check failed, as expected for a new configuration, until run 43 wrote its rows; runs 42 to 44
  are superseded (section 1).
- The spare clusters have not been used: no metal-only fix has been made with them, so their reach and the
  revision 0x03 change of the ECO 2 Specification, section 5, rest on the Liberty tables and the netlist, not on a
  routed change.
- The farthest flip-flop (``u_pyramid.average[42]``) lies 223.6 um from its cluster's centre, 1.4 um inside the reach.
- The router's open clock net and the antenna diodes on ``f2_rdata[37]`` show that even an ECO of tie nets alone
  reroutes start nets; sign-off's routing, antenna and timing checks judged the result, and no own check looks at
  the rerouted nets on their own.
