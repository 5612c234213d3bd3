==========
Run Table
==========

1 Runs
======

Each run that decided something is listed below with its stage and main figures. Timing is the flow's own report at
the slow corner (1.08 V, 125 C) with the func SDC, 0.26 ns setup uncertainty and 5% derates, unless the source says
sign-off. Area is standard-cell area without the macros. A dash means the stage does not report the figure.

.. table:: Runs

   ===  =======  ==================================  ========  ========  ======  ========  ===  ==========  ======  ===========================
   Run  Commit   Stage                               WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)  Cells   Record
   ===  =======  ==================================  ========  ========  ======  ========  ===  ==========  ======  ===========================
   01   87aed85  synthesis (quick, 4 / 2)            -         -         -       -         -    674,930     39,572  ``r01_first_synthesis.rst``
   02   c61d94f  synthesis (flow)                    -         -         -       -         -    702,618     47,540  ``r01_first_synthesis.rst``
   03   c61d94f  placement, no repair                -4.562    -1,018.8  -       -         -    764,552     54,718  ``r03_placement.rst``
   04   c61d94f  placement, repair                   -1.098    -15.5     -       -         -    864,821     55,171  ``r03_placement.rst``
   05   c61d94f  placement, chains removed           -0.295    -2.99     -       -         -    871,727     56,067  ``r03_placement.rst``
   06   c61d94f  clock tree                          -0.418    -1.57     +0.050  -         -    916,464     58,187  ``r03_placement.rst``
   07   c61d94f  global route, 5 iterations          -         -         -       20,749    -    -           -       ``r04_global_route.rst``
   08   c61d94f  global route, low adjustments       -         -         -       15,045    -    -           -       ``r04_global_route.rst``
   11   309810a  clock tree, registers unmerged      -0.319    -         -       21,524    -    -           -       ``r04_global_route.rst``
   12   309810a  clock tree, channel blockages       -0.263    -         -       12,298    -    -           -       ``r04_global_route.rst``
   13   309810a  placement, frozen outline           -0.161    -1.63     -       9,930     -    950,345     58,481  ``r04_global_route.rst``
   14   d5ee5dc  clock tree, pin-edge wrapper cells  -0.437    -         -       4,399     -    939,197     57,541  ``r04_global_route.rst``
   15   -        placement, mouth buffers, all nets  -0.889    -111.5    -       81        -    957,506     58,923  ``r05_channel_crossings.rst``
   16   -        placement, mouth buffers, 32 loads  -0.161    -1.73     -       11        -    957,218     58,979  ``r05_channel_crossings.rst``
   17   fee6a82  clock tree, BIST clock branches     -0.386    -3.96     +0.046  -         -    -           -       ``r05_channel_crossings.rst``
   18   fee6a82  global route, repair, antennas      -0.545    -4.98     -0.174  0         -    1,030,138   63,001  ``r05_channel_crossings.rst``
   19   8e09aaf  detailed route, sign-off            -1.619 S  -92.92 S  pass S  -         0    1,030,138   63,001  ``r06_first_signoff.rst``
   20   -        detailed route, antenna rounds      -         -         -       -         0    -           -       ``r06_first_signoff.rst``
   21   dc91f33  placement, two lanes                -0.069    -0.35     -       73        -    803,549     47,321  ``r07_two_lanes.rst``
   21   dc91f33  clock tree, all chains removed      -1.210    -29.5     +0.046  -         -    -           50,169  ``r07_two_lanes.rst``
   22   0fa3221  clock tree, wrapper logic centred   -0.062    -0.11     +0.051  1,107     -    -           -       ``r07_two_lanes.rst``
   23   -        clock tree, reset and tck trees     -0.003    -0.01     +0.050  313       -    -           -       ``r07_two_lanes.rst``
   24   cdb06f2  clock tree, taps at the mouths      -0.003    -0.01     +0.050  68        -    -           -       ``r07_two_lanes.rst``
   25   2b3b3bc  global route, E1 adjustments        -0.493    -1.52     +0.016  0         -    889,626     52,073  ``r07_two_lanes.rst``
   25   ce6faab  detailed route, sign-off checks     -2.295 S  -         fail S  -         4    890,415     52,218  ``r07_two_lanes.rst``
   25   -        ECO, 3 rounds, no driver step       -0.024 E  -0.02 E   +0.053  -         -    -           -       ``r09_correlation.rst``
   25   -        ECO, fourth round with driver step  0.000 E   0.00 E    +0.036  -         -    -           -       ``r09_correlation.rst``
   26   -        global route, fitted model          -2.570    -43.03    -       0         -    910,553     52,324  ``r09_correlation.rst``
   27   2b58319  global route, two repair rounds     -         -         -       fail      -    -           -       ``r09_correlation.rst``
   28   627ebe9  global route, one repair round      -0.767    -11.59    +0.050  0         -    985,439     55,307  ``r09_correlation.rst``
   28   627ebe9  detailed route                      -0.336 E  -1.56 E   -0.004  -         0    -           -       ``r09_correlation.rst``
   28   4607b48  ECO, round 2 kept                   -0.038 E  -0.04 E   +0.021  -         0    986,997     55,458  ``r09_correlation.rst``
   28   e174811  final, sign-off                     +0.168 S  -         pass S  -         0    986,997     55,458  ``r09_correlation.rst``
   29   e2130ca  ECO again, sign-off                 +0.172 S  -         pass S  -         0    987,190     -       ``r10_release.rst``
   30   74f1ef5  global route, one repair round      -0.767    -11.59    +0.050  0         -    985,439     55,307  ``r11_release.rst``
   30   74f1ef5  ECO, round 2 kept                   -0.034 E  -0.03 E   +0.011  -         0    987,186     55,466  ``r11_release.rst``
   30   74f1ef5  final, sign-off                     +0.172 S  -         pass S  -         0    987,186     55,466  ``r11_release.rst``
   31   -        ECO 1 trial, cells at pin means     -7.138    -         -       -         -    -           -       ``r12_eco1.rst``
   32   -        ECO 1 trial, cells at their units   -3.031 E  -72.20 E  -0.024  -         0    -           -       ``r12_eco1.rst``
   33   -        ECO 1, start cells held             -2.548 E  -43.19 E  -0.035  -         0    -           -       ``r12_eco1.rst``
   34   -        ECO 1, cells drawn together         -0.238 S  -         -0.008  -         0    -           -       ``r12_eco1.rst``
   35   -        ECO 1, boundary buffers, sign-off   -0.036 S  -         +0.040  -         0    995,806     55,942  ``r12_eco1.rst``
   36   -        ECO 1, repair on extraction         -0.050 E  -         -       -         0    -           -       ``r12_eco1.rst``
   37   02e6674  ECO 1, stage buffers, sign-off      +0.030 S  -         +0.045  -         0    995,859     55,945  ``r12_eco1.rst``
   38   647f2dc  release run, release 1.2            +0.030 S  -         +0.045  -         0    995,859     55,945  ``r13_release12.rst``
   39   647f2dc  release run, release 1.1            +0.172 S  -         +0.045  -         0    987,186     55,466  ``r13_release12.rst``
   40   647f2dc  clean build, global route           -0.767    -11.59    +0.050  0         -    985,439     55,307  ``r13_release12.rst``
   40   647f2dc  clean build, ECO, round 2 kept      -0.034 E  -0.03 E   +0.011  -         0    987,186     55,466  ``r13_release12.rst``
   40   647f2dc  clean build, release 1.1 sign-off   +0.172 S  -         +0.045  -         0    987,186     55,466  ``r13_release12.rst``
   40   647f2dc  clean build, ECO 1 sign-off         +0.030 S  -         +0.045  -         0    995,859     55,945  ``r13_release12.rst``
   41   3522109  ECO 1 stage, shared ECO steps       -         -         -       -         0    995,859     55,945  ``r14_eco2.rst``
   42   a51d68b  ECO 2 (64 clusters), sign-off       +0.030 S  -         +0.044  -         0    1,006,542   56,713  ``r14_eco2.rst``
   43   7391aac  ECO 2 (64 clusters), record run     +0.030 S  -         +0.044  -         0    1,006,542   56,713  ``r14_eco2.rst``
   44   7391aac  ECO 2 (64 clusters), release run    +0.030 S  -         +0.044  -         0    1,006,542   56,713  ``r14_eco2.rst``
   45   b7c7e12  ECO 2 (62 clusters), make           -         -         -       -         0    1,006,225   56,692  ``r14_eco2.rst``
   46   b7c7e12  ECO 2, record run                   +0.030 S  -         +0.044  -         0    1,006,225   56,692  ``r14_eco2.rst``
   47   6a9f585  ECO 2, release run                  +0.030 S  -         +0.044  -         0    1,006,225   56,692  ``r14_eco2.rst``
   48   6a9f585  clean build, release 1.1 sign-off   +0.172 S  -         +0.045  -         0    987,186     55,466  ``r14_eco2.rst``
   48   6a9f585  clean build, ECO 1 sign-off         +0.030 S  -         +0.045  -         0    995,859     55,945  ``r14_eco2.rst``
   48   6a9f585  clean build, ECO 2 sign-off         +0.030 S  -         +0.044  -         0    1,006,225   56,692  ``r14_eco2.rst``
   49   7469678  clean build, releases 1.1 to 1.3    -         -         -       -         -    -           -       ``r15_eco3.rst``
   50   96dc385  ECO 3 copy, bench and mutants       -         -         -       -         -    -           -       ``r15_eco3.rst``
   51   7469678  timer comparison, releases 1.1-1.3  -0.116 E  -0.29 E   +0.030  -         -    -           -       ``r15_eco3.rst``
   52   96dc385  ECO 3 script on release 1.1         -         -         -       -         -    -           -       ``r15_eco3.rst``
   53   85dd7e6  ECO 3, stopped in the fanout step   -         -         -       -         -    -           -       ``r15_eco3.rst``
   54   bcd1daf  ECO 1 stage, shared patch steps     -         -         -       -         0    995,859     55,945  ``r15_eco3.rst``
   55   bcd1daf  ECO 3 by hand, six threads          -0.125 E  -         -       -         -    -           -       ``r15_eco3.rst``
   56   bcd1daf  ECO 3, make                         +0.018 E  0.00 E    +0.028  -         0    1,010,089   57,046  ``r15_eco3.rst``
   57   2353696  ECO 3, record run                   +0.131 S  -         +0.044  -         0    1,010,089   57,046  ``r15_eco3.rst``
   58   2353696  ECO 3, windows and own checks       -         -         -       -         -    1,010,089   57,046  ``r15_eco3.rst``
   59   2353696  timer comparison, release 1.4       +0.018 E  0.00 E    +0.028  -         -    1,010,089   57,046  ``r15_eco3.rst``
   60   362f8f9  ECO 3, release run                  +0.131 S  -         +0.044  -         0    1,010,089   57,046  ``r15_eco3.rst``
   63   e9a6d38  make signoff, stopped in grt        -2.448    -165.95   -       -         -    928,071     52,763  ``r15_eco3.rst``
   64   e9a6d38  ECO 3, stricter antenna deck        -         -         -       -         -    -           -       ``r15_eco3.rst``
   65   2472512  placement repeated, mirror table    -0.386    -8.26     -       -         -    863,856     49,458  ``r15_eco3.rst``
   66   7292b86  make signoff, stopped after place   -         -         -       -         -    -           -       ``r15_eco3.rst``
   67   2472512  clean build, release 1.4 sign-off   +0.131 S  -         +0.044  -         0    1,010,089   57,046  ``r15_eco3.rst``
   68   ea61773  CI, 7 of 7                          -         -         -       -         -    -           -       ``r15_eco3.rst``
   69   89011ed  ECO 3, release run                  +0.131 S  -         +0.044  -         0    1,010,089   57,046  ``r15_eco3.rst``
   ===  =======  ==================================  ========  ========  ======  ========  ===  ==========  ======  ===========================

Cells are logic cells at synthesis and placed instances after it. Overflow is the summed overflow of the congestion
report of a five-iteration global route, except run 18's, which is the 50-iteration global-route stage. Runs 15 and 16
were made from the working tree before commit fee6a82, which holds run 16's placement unchanged. S marks sign-off's
figures on extracted parasitics (run 19: setup in func and mbist at the slow corner; hold passes everywhere); DRC is the
detailed router's count. Runs 09 and 10 are in ``r04_global_route.rst`` only. Commit 309810a
declares RTL freeze; runs 11 and 12 used a 2,505 x 1,670 um outline, run 13 the frozen one. Run 01 also synthesized two lanes (31,320 cells),
and ``r02_netlist_simulation.rst`` records the two simulation faults found before the mutant check could run. Run 21's
overflow comes from a scratch placement of the same flow (47,390 instances); runs 21 to 24 were stopped at or in global routing, and run 23 ran from the
working tree after commit 9da9095 with the reset and tck trees that commit cdb06f2 holds. Run 25's sign-off figures
come from its netlist and timing checks run again with ``--only`` after the final stage of commit ce6faab (hold
-0.011 ns at the fast corner); DRC is the detailed router's count after the antenna rounds. E marks the ECO
stage's own extraction (sign-off's rules, cut resistance and capacitance scale, kit Liberty, slow and fast corners
loaded together). Runs 31 to 37 start from run 30's final database; 31 and 32 ran ``eco1.tcl`` by hand, 33 to 37
are ``make eco1-views`` from the working tree, and run 37's content is commit 02e6674. Run 31's figure is a slow-corner
timing report on the ECO's extraction. Run 34's and 35's hold are sign-off's at the fast corner, run 35's is also its
complete sign-off run. Run 25's ECO rounds ran on its routed database from the working tree; run 26 is a scratch run of
the fitted model with a full reroute after repair; run 27, a clean clone of commit 2b58319, stopped in its second
global-route repair round (GRT-0232); run 28 is a clean clone whose stages up to routing ran on the flow files of commit 627ebe9 and whose ECO
and later stages ran after the clone moved to the commit shown, which changes no input of an earlier stage (the
stages' content hashes are unchanged). Run 29 reran the ECO and later stages of a copy of run 28's clone
at commit e2130ca. Run 30 is ``make signoff`` in a clean clone of commit 74f1ef5, every stage from an empty build folder;
its verdict is SIGNOFF PASS, and its record and release runs were made on commit 9feec41, which adds only the record.
Runs 38 and 39 are the release runs of both releases on runs 37's and 30's databases, and run 40 is ``make signoff``
in a clean clone of commit 647f2dc from an empty build folder, whose databases equal runs 30's and 37's byte for byte. Run 41 is
``eco1.tcl`` run by hand on run 30's database after the ECO steps moved into a shared file; its figures are run 37's,
since its database is. Run 42 is ``make eco2-views`` from the working tree that commit a51d68b holds, and runs 43 and
44 read its database; they are superseded by runs 45 to 47 (62 clusters), whose database ``make eco2-views`` built
at commit b7c7e12. Runs 46 and 47 read it in checkouts of the commits shown, and run 48 is ``make signoff`` in a clean clone of commit
6a9f585 from an empty build folder, whose three databases equal runs 30's, 37's and 45's byte for byte. Run 49 is ``make eco2-views`` from an empty build folder on commit 7469678, the build folder of runs 53 to 58; runs 53 and 56 are ``make eco3-views`` in it, run 54 the two reruns of ECO 1's stage within it, whose ``route.odb`` equals run 49's byte for byte, and runs 51 and 59 time one database in both timers in sessions of their own. Run 63's figures are its global route
before repair, and run 65's are those of its placements, whose flow figures did not differ; run 65's commit is the
one that holds the mirror table its last three placements used.
