===================================
Run 28: release 1.0 and its checks
===================================

1 Runs
======

Run 28 is ``make signoff`` in a clean clone. The stages up to detailed routing ran on the flow files of commit
627ebe9, the ECO and later stages on commit 4607b48, which changes no earlier stage's input. The runs on its final
database are listed below.

.. table:: Sign-off runs on run 28's final database

   =======================================  =======  ===========================================================
   Run                                      Commit   Verdict
   =======================================  =======  ===========================================================
   ``signoff run`` inside ``make signoff``  4607b48  SIGNOFF FAIL, 23 passed: six stale pending rows of run 25
                                                     failed, electrical open
   ``signoff run --record``                 e174811  SIGNOFF FAIL, 28 passed: record failed on its own pending
                                                     row, electrical open
   ``signoff run --release``                c483949  SIGNOFF FAIL, 29 passed: electrical failed on the same pin
   =======================================  =======  ===========================================================

The record run printed the following lines, with the figures written to ``runs/signoff.csv``. Its lock, frozen,
rebuilt and levels checks had nothing to judge in the clone and are left out.

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  bench        13 of 13 items passed, 63 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  crossings    11 of 11 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 117 s
   OPEN  electrical   25 of 28 items passed, 118 s
   PASS  corners      15 of 15 items passed, 124 s
   PASS  slack        60 of 60 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  constrained  26 of 26 items passed, 198 s
   PASS  clocks       24 of 24 items passed, 198 s
   PASS  exceptions   3 of 3 items passed, 199 s
   PASS  sdc          30 of 30 items passed, 199 s
   PASS  macros       15 of 15 items passed, 221 s
   PASS  gatesim      18 of 18 items passed, 240 s
   PASS  power        4 of 4 items passed, 340 s
   PASS  mutants      2 of 2 items passed, 380 s
   PASS  routing      6 of 6 items passed, 388 s
   PASS  ir           2 of 2 items passed, 458 s
   PASS  rtl          7 of 7 items passed, 490 s
   PASS  lvs          12 of 12 items passed, 625 s
   PASS  drc          3 of 3 items passed, 1570 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 31 s
   FAIL  record       0 of 1 items passed, 0 s

Its only open item is flow bank 5's ``A_DOUT[18]``:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_memories.u_flow_5.u_macro/A_DOUT[18] 64.04 fF (at most 64)

2 Own checks
============

``make own-checks`` inside ``make signoff`` passed 8 of 8. Its tables are quoted below.

::

   Clock insertion delay, at most 3.0 ns
     mode   corner    pins  over missing  worst_ns  worst pin
     func   slow     6702     0       0    2.3354  u_memories.u_coef_1.bist_even_launch$_DFF_PN0_/CLK (register, clk)
     func   fast     6702     0       0    1.1141  u_memories.u_coef_1.parity_pipe[2]$_DFF_PN0_/CLK (register, clk)
     mbist  slow     6702     0       0    2.3354  u_memories.u_coef_1.bist_even_launch$_DFF_PN0_/CLK (register, clk)
     mbist  fast     6702     0       0    1.1141  u_memories.u_coef_1.parity_pipe[2]$_DFF_PN0_/CLK (register, clk)
     shift  slow     6702     0       0    2.3354  u_memories.u_coef_1.bist_even_launch$_DFF_PN0_/CLK (register, clk)
     shift  fast     6702     0       0    1.1141  u_memories.u_coef_1.parity_pipe[2]$_DFF_PN0_/CLK (register, clk)
     total: worst 2.3354 ns at u_memories.u_coef_1.bist_even_launch$_DFF_PN0_/CLK (func, slow)

The supply current at 1.25 times the warp pass's peak (70.07 mW), against 60% of the technology LEF's DC limit:

::

   Supply current at 1.25 times the peak against 60% of the DC limit
     net    layer        ratio  worst
     VDD    Metal1       0.760  0.2007 mA in 0.44 um at (695.76, 846.72), limit 0.264 mA
     VDD    Via1         0.210  0.0785 mA over 1.56 cuts at (1232.35, 839.16), limit 0.3733 mA
     VDD    Metal2       0.060  0.02094 mA in 0.29 um at (1684.86, 1496.88), limit 0.348 mA
     VDD    Via2         0.108  0.1206 mA over 4.67 cuts at (702.055, 861.84), limit 1.12 mA
     VDD    Metal3       0.010  0.002366 mA in 0.2 um at (1684.86, 1496.88), limit 0.24 mA
     VDD    Via3         0.107  0.1202 mA over 4.67 cuts at (704.515, 861.84), limit 1.12 mA
     VDD    Metal4       0.003  0.0009846 mA in 0.29 um at (702.055, 861.84), limit 0.348 mA
     VDD    Via4         0.142  0.1191 mA over 3.5 cuts at (702.055, 861.84), limit 0.84 mA
     VDD    Metal5       0.247  0.5935 mA in 2 um at (251.54, 880.79), limit 2.4 mA
     VDD    TopVia1      0.380  0.3833 mA over 1.2 cuts at (1231.82, 867.51), limit 1.008 mA
     VDD    TopMetal1    0.172  9.314 mA in 6 um at (704.72, 835.26), limit 54 mA
     VSS    Metal1       0.653  0.1724 mA in 0.44 um at (1712.09, 948.78), limit 0.264 mA
     VSS    Via1         0.147  0.06173 mA over 1.75 cuts at (213.08, 850.5), limit 0.42 mA
     VSS    Metal2       0.051  0.01769 mA in 0.29 um at (1722.65, 1500.66), limit 0.348 mA
     VSS    Via2         0.091  0.1014 mA over 4.67 cuts at (1195.91, 797.58), limit 1.12 mA
     VSS    Metal3       0.008  0.002018 mA in 0.2 um at (1722.65, 1500.66), limit 0.24 mA
     VSS    Via3         0.091  0.1014 mA over 4.67 cuts at (1195.91, 797.58), limit 1.12 mA
     VSS    Metal4       0.002  0.000781 mA in 0.29 um at (1193.45, 812.7), limit 0.348 mA
     VSS    Via4         0.120  0.1005 mA over 3.5 cuts at (1193.45, 797.58), limit 0.84 mA
     VSS    Metal5       0.214  0.5144 mA in 2 um at (1196.54, 799.47), limit 2.4 mA
     VSS    TopVia1      0.508  0.5119 mA over 1.2 cuts at (1196.54, 799.47), limit 1.008 mA
     VSS    TopMetal1    0.186  10.02 mA in 6 um at (742.52, 805.26), limit 54 mA

The MBIST groups by macro column (west and east macro columns), against the larger of the warp-pass window
(``krill_ofe``) and the sweep window:

::

   MBIST load by macro column, against the larger functional window
     window                         4-848 um     1669-2454 um
     krill_ofe                     28.300 mW         9.400 mW
     krill_ofe_sweeps              11.286 mW        23.238 mW
     krill_ofe_mbist0          15.055 (0.53)    21.539 (0.93)
     krill_ofe_mbist1          15.060 (0.53)    21.587 (0.93)
     krill_ofe_mbist2          15.102 (0.53)    17.495 (0.75)
     krill_ofe_mbist3          20.731 (0.73)     9.274 (0.40)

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
reset and ``scan_out`` known in reset and shift, check-outline found the outline within 1% of 3:2, and check-views
passed 12 items (pin lists, the three modes' SDC on the sign-off netlist, the three SPEF corners).

3 Release run
=============

``signoff run signoff/krill_ofe.toml --release`` on commit c483949 ended as follows. Under ``--release`` the pending
electrical item fails, and the record check compared the run's figures with ``runs/signoff.csv``.

::

   FAIL  electrical   25 of 28 items passed, 162 s
   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF FAIL krill_ofe (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 3 of 3 on the same commit in 8.7 minutes.

4 Run 29, after the release
===========================

Run 29 copied run 28's clone, moved it to commit e2130ca, whose ECO stage also buffers macro outputs from 58 fF, and
ran ``make final views``, which reran the ECO, final and view stages from run 28's routed database at eight
threads, then ``signoff run signoff/krill_ofe.toml`` with its own output folder. Its ECO table equals the scratch
run's of ``r09_correlation.rst``, section 5. The sign-off ended as follows.

::

   FAIL  electrical   28 of 29 items passed, 96 s
           fail pending/capacitance/*: nothing fails under the pending row krill_ofe:electrical:capacitance/*: remove the row
   SIGNOFF FAIL krill_ofe (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels

Setup is +0.172 ns and hold +0.045 ns, and DRC, LVS and every other check pass. The own checks, a record and a
release run were not made on run 29.
