=====================================
Run 30: release 1.1 and its checks
=====================================

1 Runs
======

Run 30 is ``make signoff`` in a clean clone of commit 74f1ef5: the build folder was empty, and every stage from
synthesis to the GDS and the hand-off views ran in one invocation at eight threads, followed by the sign-off run, the
power windows and the project's own checks. The stage times are listed below.

.. table:: Stage times of run 30

   =========  ========  ==========================================================
   Stage      Time (s)  Result
   =========  ========  ==========================================================
   synth      31        49,129 cells (sign-off's count), equal to run 28's netlist
   floorplan  7         4,032,529 um2 die
   place      222
   cts        195       setup -0.380 ns, TNS -2.197 ns (flow estimate)
   grt        1,725     setup -0.767 ns, no overflow
   route      2,613
   eco        2,191     round 2 kept: -0.034 ns on the ECO's extraction
   final      85        55,466 instances, cell area 987,186 um2
   views      106       seven view stages
   =========  ========  ==========================================================

The synthesized netlist is byte for byte run 28's, and the clock-tree and global-route figures equal run 28's, so
the stages repeat at a fixed thread count. The ECO rounds of run 30 are given below, in the ECO's own extraction
(sign-off's extraction rules, cut resistance and capacitance scale, the kit's Liberty, slow and fast corners loaded
together).

::

   round    wns_ns    tns_ns failing  hold_ns   slew    cap fanout   open seconds
   0        -0.336     -1.56      10   -0.004      0      0      2      0       0
   1        -0.083     -0.09       3    0.016      0      0      1      0    1219
   2        -0.034     -0.03       1    0.011      0      0      1      0     463
   3        -0.054     -0.05       1    0.026      0      0      1      0     426

Round 3 lost slack and was not kept. The first round routed three clock nets again that the detailed router had
left open. A scratch ECO at eight threads from run 28's routed database on the same commit gave the same figures
before run 30 reached its ECO stage.

The sign-off runs on run 30's final database are listed below.

.. table:: Sign-off runs on run 30's final database

   =======================================  =======  ===========================================================
   Run                                      Commit   Verdict
   =======================================  =======  ===========================================================
   ``signoff run`` inside ``make signoff``  74f1ef5  SIGNOFF PASS, 30 passed; record compared 34 figures with
                                                     run 28's record and passed
   ``signoff run --record``                 74f1ef5  SIGNOFF PASS, 29 passed; 32 figures written to
                                                     ``runs/signoff.csv`` (committed as 9feec41)
   ``signoff run --release``                9feec41  SIGNOFF PASS, 30 passed
   =======================================  =======  ===========================================================

In the clone, lock, frozen, rebuilt and levels had nothing to judge (N/A). The lock check compares the locked limits
in the project's own checkout, where they are unchanged. The run inside ``make signoff`` printed the following lines.

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  bench        13 of 13 items passed, 77 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  crossings    11 of 11 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   28 of 28 items passed, 133 s
   PASS  corners      15 of 15 items passed, 135 s
   PASS  slack        60 of 60 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  macros       15 of 15 items passed, 186 s
   PASS  clocks       24 of 24 items passed, 234 s
   PASS  constrained  26 of 26 items passed, 234 s
   PASS  exceptions   3 of 3 items passed, 235 s
   PASS  sdc          30 of 30 items passed, 235 s
   PASS  gatesim      18 of 18 items passed, 236 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 413 s
   PASS  routing      6 of 6 items passed, 448 s
   PASS  ir           2 of 2 items passed, 527 s
   PASS  rtl          7 of 7 items passed, 568 s
   PASS  lvs          12 of 12 items passed, 732 s
   PASS  drc          3 of 3 items passed, 1836 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 42 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS krill_ofe: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its main figures are given below, from its report.

.. table:: Run 30 sign-off figures

   =====================================  ===============================================================
   Figure                                 Value
   =====================================  ===============================================================
   Setup, slow corner (func, mbist)       +0.172 ns, ``u_warp.pass_first`` to ``u_warp.f2_addr[2]``
   Hold, fast corner (func, mbist)        +0.045 ns, ``u_seq.pair_cycles[11]`` to ``u_regs.reg_rdata[11]``
   Hold, slow corner                      +0.215 ns
   Shift mode                             setup +7.419 ns, hold +0.045 ns
   Recovery and removal, slow             +5.341 ns and +0.768 ns
   Clock slew, typical corner             88.8 ps against 150
   Port skew, clk, slow corner            0.312 ns against 0.5 (609 port registers)
   Worst capacitance, slow corner         57.59 fF against 64, ``u_flow_6`` ``A_DOUT[16]``
   Static IR drop (VSS, VDD)              0.402% and 0.380% against 1.6%
   Power, warp window, typical corner     70.07 mW
   Placed cells, cell area, utilization   55,451, 987,186 um2, 59.5%
   Logic cells (buffers and ties aside)   38,930
   Tile-pair cycles                       17,552 against 19,000
   DRC (the kit's deck)                   0, 862 rules, 1,836 s
   =====================================  ===============================================================

2 Own checks
============

``make power-windows`` measured 62.86 mW in the sweep window and 50.35, 50.11, 45.20 and 42.56 mW in MBIST groups 0
to 3. ``make own-checks`` inside ``make signoff`` passed 8 of 8. Its tables are quoted below.

::

   Clock insertion delay, at most 3.0 ns
     mode   corner    pins  over missing  worst_ns  worst pin
     func   slow     6702     0       0    2.3278  u_memories.u_coef_1.bist_even_launch$_DFF_PN0_/CLK (register, clk)
     func   fast     6702     0       0    1.1093  u_memories.u_coef_1.bist_ren_launch$_DFF_PN0_/CLK (register, clk)
     mbist  slow     6702     0       0    2.3278  u_memories.u_coef_1.bist_even_launch$_DFF_PN0_/CLK (register, clk)
     mbist  fast     6702     0       0    1.1093  u_memories.u_coef_1.bist_ren_launch$_DFF_PN0_/CLK (register, clk)
     shift  slow     6702     0       0    2.3278  u_memories.u_coef_1.bist_even_launch$_DFF_PN0_/CLK (register, clk)
     shift  fast     6702     0       0    1.1093  u_memories.u_coef_1.bist_ren_launch$_DFF_PN0_/CLK (register, clk)
     total: worst 2.3278 ns at u_memories.u_coef_1.bist_even_launch$_DFF_PN0_/CLK (func, slow)

The supply current at 1.25 times the warp pass's peak (70.07 mW), against 60% of the technology LEF's DC limit:

::

   Supply current at 1.25 times the peak against 60% of the DC limit
     net    layer        ratio  worst
     VDD    Metal1       0.760  0.2007 mA in 0.44 um at (695.76, 846.72), limit 0.264 mA
     VDD    Via1         0.210  0.0785 mA over 1.56 cuts at (1232.35, 839.16), limit 0.3733 mA
     VDD    Metal2       0.060  0.02092 mA in 0.29 um at (1684.86, 1496.88), limit 0.348 mA
     VDD    Via2         0.108  0.1206 mA over 4.67 cuts at (702.055, 861.84), limit 1.12 mA
     VDD    Metal3       0.010  0.002366 mA in 0.2 um at (1684.86, 1496.88), limit 0.24 mA
     VDD    Via3         0.107  0.1202 mA over 4.67 cuts at (704.515, 861.84), limit 1.12 mA
     VDD    Metal4       0.003  0.0009846 mA in 0.29 um at (702.055, 861.84), limit 0.348 mA
     VDD    Via4         0.142  0.1191 mA over 3.5 cuts at (702.055, 861.84), limit 0.84 mA
     VDD    Metal5       0.247  0.5935 mA in 2 um at (251.54, 880.79), limit 2.4 mA
     VDD    TopVia1      0.380  0.3833 mA over 1.2 cuts at (1231.82, 867.51), limit 1.008 mA
     VDD    TopMetal1    0.172  9.312 mA in 6 um at (704.72, 835.26), limit 54 mA
     VSS    Metal1       0.653  0.1724 mA in 0.44 um at (1712.09, 948.78), limit 0.264 mA
     VSS    Via1         0.147  0.06173 mA over 1.75 cuts at (213.08, 850.5), limit 0.42 mA
     VSS    Metal2       0.051  0.01769 mA in 0.29 um at (1722.65, 1500.66), limit 0.348 mA
     VSS    Via2         0.091  0.1014 mA over 4.67 cuts at (1195.91, 797.58), limit 1.12 mA
     VSS    Metal3       0.008  0.002018 mA in 0.2 um at (1722.65, 1500.66), limit 0.24 mA
     VSS    Via3         0.091  0.1014 mA over 4.67 cuts at (1195.91, 797.58), limit 1.12 mA
     VSS    Metal4       0.002  0.0007809 mA in 0.29 um at (1193.45, 812.7), limit 0.348 mA
     VSS    Via4         0.120  0.1005 mA over 3.5 cuts at (1193.45, 797.58), limit 0.84 mA
     VSS    Metal5       0.214  0.5144 mA in 2 um at (1196.54, 799.47), limit 2.4 mA
     VSS    TopVia1      0.508  0.5119 mA over 1.2 cuts at (1196.54, 799.47), limit 1.008 mA
     VSS    TopMetal1    0.186  10.02 mA in 6 um at (742.52, 805.26), limit 54 mA

The MBIST groups by macro column (west and east macro columns), against the larger of the warp-pass window
(``krill_ofe``) and the sweep window:

::

   MBIST load by macro column, against the larger functional window
     window                         4-848 um     1669-2454 um
     krill_ofe                     28.300 mW         9.403 mW
     krill_ofe_sweeps              11.286 mW        23.246 mW
     krill_ofe_mbist0          15.055 (0.53)    21.542 (0.93)
     krill_ofe_mbist1          15.060 (0.53)    21.590 (0.93)
     krill_ofe_mbist2          15.104 (0.53)    17.497 (0.75)
     krill_ofe_mbist3          20.731 (0.73)     9.276 (0.40)

The static drop at 1.25 times peak, scaled from sign-off's ir check:

::

   Static IR drop at 1.25 times the peak against 2.0% of the supply
     rail     peak %  peak mV  scaled %  scaled mV  worst instance
     VDD       0.380     4.56     0.475       5.70  clkbuf_5_31__f_clock_tap_NW10993 (1210.04, 1572.03)
     VSS       0.402     4.83     0.503       6.04  clkbuf_leaf_8_clock_tap_NE10994 (1301.72, 1606.8)
     total     0.402              0.503

The memory BIST of every group on the routed netlist, with SDF from sign-off's SPEF at each corner:

::

   slow: GROUP 0 done 1 refused 0 tested 0 fail 000000000000000 cycles 10260 stretches 1 polls 42
   slow: GROUP 1 done 1 refused 0 tested 1 fail 000000000000000 cycles 10260 stretches 1 polls 42
   slow: GROUP 2 done 1 refused 0 tested 2 fail 000000000000000 cycles 10260 stretches 1 polls 42
   slow: GROUP 3 done 1 refused 0 tested 3 fail 000000000000000 cycles 5140 stretches 1 polls 22
   fast: GROUP 0 done 1 refused 0 tested 0 fail 000000000000000 cycles 10260 stretches 1 polls 42
   fast: GROUP 1 done 1 refused 0 tested 1 fail 000000000000000 cycles 10260 stretches 1 polls 42
   fast: GROUP 2 done 1 refused 0 tested 2 fail 000000000000000 cycles 10260 stretches 1 polls 42
   fast: GROUP 3 done 1 refused 0 tested 3 fail 000000000000000 cycles 5140 stretches 1 polls 22

check-scan-shift shifted 8 chains of 6,621 flops end to end, check-four-state found no control output unknown after
reset and ``scan_out`` known in reset and shift, check-outline found the outline within 1% of 3:2 (-0.110%), and
check-views passed 12 items (pin lists, the three modes' SDC on the sign-off netlist, the three SPEF corners).

3 Release run
=============

``signoff run signoff/krill_ofe.toml --release`` on commit 9feec41, which adds only run 30's record to 74f1ef5,
ended as follows; five of its 30 passed checks are shown, and the others passed as in section 1.

::

   PASS  electrical   28 of 28 items passed, 129 s
   PASS  slack        60 of 60 items passed, 136 s
   PASS  lvs          12 of 12 items passed, 734 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS krill_ofe: 30 passed; not applicable: lock, frozen, rebuilt, levels
