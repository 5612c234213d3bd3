==================================================
Runs 25 to 27: parasitic correlation and the ECO
==================================================

1 Cause
=======

Run 25's flow read -0.493 ns at global route, and sign-off read -2.295 ns on the extracted parasitics of the same
design. Its worst path ran from the sequencer's level register to a flow-bank address register through single-strength
cells on long routed wires. Sign-off's report (func, slow corner) shows the pattern:

::

     Fanout       Cap      Slew     Delay      Time   Description
          5  291.2649    1.8737    1.5078    4.4028 ^ _54483_/Y (sg13g2_nor2_2)
          2  159.7072    1.4777    1.1876    6.2803 v _54489_/Y (sg13g2_nand2_1)
          5  360.2918    2.2652    1.7187    9.1498 ^ fanout4701/X (sg13g2_buf_1)
          1  153.9027    2.2880    0.8887   11.9589 ^ _74307_/Y (sg13g2_o21ai_1)
                                      -2.2951   slack (VIOLATED)

Two causes were found. The routed nets of that path are two to three times their half-perimeter (``_00419_``, two
pins 280 um apart, took 731 um of wire), and the flow's parasitic model, taken from the kit's OpenROAD platform,
gave Metal5 less than half the capacitance that the extraction finds. ``scripts/fit_parasitics.py`` fits
capacitance and resistance per micron and layer to the extracted totals of every net routed over 20 um. On run 25's
routed DEF and sign-off's typical SPEF it gave the figures below (26,183 nets).

.. table:: Wire model against run 25's extraction

   ======  ==========  ==================  ==============  ==================  ==============
   Layer   Wire (um)   Platform (fF/um)    Fit (fF/um)     Platform (ohm/um)   Fit (ohm/um)
   ======  ==========  ==================  ==============  ==================  ==============
   Metal2  680,779     0.169               0.152           2.54                1.83
   Metal3  1,636,290   0.183               0.161           1.54                0.81
   Metal4  1,054,249   0.166               0.165           0.63                0.66
   Metal5  1,202,359   0.086               0.195           0.68                0.68
   ======  ==========  ==================  ==============  ==================  ==============

The fit's constant is 1.1 fF and 146 ohm a net, which is the cuts: sign-off gives each cut of Via1 to Via4 20 ohm,
where the platform gave 2. On nets over 300 um the extraction reads 0.179 fF/um and the platform's model 0.138.

2 Fix
=====

- The flow's model takes the fitted Metal5 capacitance and sign-off's cut resistance, keeps the platform's values on
  Metal2 to Metal4 (at or above the fit), and scales capacitance by corner as sign-off does (1.12 slow, 0.88 fast).
- Repair may not use ``sg13g2_buf_1``, and nets are buffered at 500 um of Steiner length in placement and global
  routing.
- The repair after global routing runs twice, each time on the routes of the last round; the nets that the
  resizer and the legalizer change are rerouted incrementally. A full reroute after the first repair detoured the
  flow banks' nets again, from -0.620 to -2.570 ns (a scratch run of the same flow, run 26).
- Mouth buffers take at most eight loads, the Liberty fanout limit; run 25 gave them up to 32.
- The ECO stage after detailed routing (``flow/scripts/eco.tcl``) repairs on extracted parasitics in rounds. Each
  round buffers the driver of every net that misses its slew or capacitance limit on the extracted wires, then runs
  ``repair_design`` and ``repair_timing``, legalizes with the unchanged cells locked, reroutes the changed nets and
  repairs antennas. The extraction of each round runs in a session of its own on a written copy of the database.

3 Results
=========

The table compares the flow's figure with sign-off's, or with the ECO's own extraction, which uses sign-off's rules,
cut resistance and scale.

.. table:: Flow estimate against extracted timing

   ==========================================  ===========  ====================================
   Database                                    WNS (ns)     Parasitics
   ==========================================  ===========  ====================================
   run 25 global route, platform model         -0.493       flow estimate from the global routes
   run 25 final                                -2.295       sign-off
   run 25 final                                -2.425       ECO extraction, round 0
   run 25 after ECO round 1 (no driver step)   -0.236       ECO extraction
   run 25 after ECO round 3 (no driver step)   -0.024       ECO extraction
   run 26 global route before repair           -2.380       flow estimate, fitted model
   run 28 global route before repair           -2.447       flow estimate, fitted model
   run 28 global route after one repair round  -0.767       flow estimate, fitted model
   run 28 detailed route (ECO round 0)         -0.336       ECO extraction
   run 28 ECO round 1                          -0.077       ECO extraction
   run 28 ECO round 2 (kept)                   -0.038       ECO extraction
   run 28 ECO round 2, platform Liberty        +0.158       ECO extraction, sign-off's Liberty
   run 28 final                                +0.168       sign-off
   ==========================================  ===========  ====================================

Sign-off reads the OpenROAD platform's copies of the cell and SRAM Liberty, and the flow reads the kit's. On the
same parasitics the platform's read 0.13 ns better on run 25 and 0.20 ns better on run 28, so the flow's figure is
the conservative one.

Run 25's ECO rounds without the driver step left 20 slew pins, two capacitance pins and 20 fanout pins. The slew
misses were nets that leave a channel and detour around a macro, which ``repair_design`` times on straight Steiner
trees (a 235 um net out of channel E1 with 280 fF and 4.25 ns of slew). The fanout misses were the 32-load mouth
buffers and the wire buffers that repair had put on their nets.

4 The ECO rounds of run 28
==========================

The ECO stage's own table (``build/krill_ofe/reports/eco.rounds``, slow and fast corners together, kit Liberty) is
given below. Round 3 lost 0.020 ns of setup and was not kept, so ``eco.odb`` holds round 2.

::

   round    wns_ns    tns_ns failing  hold_ns   slew    cap fanout   open seconds
   0        -0.336     -1.56      10   -0.004      0      0      2      0       0
   1        -0.077     -0.08       1    0.015      0      0      1      0    1242
   2        -0.038     -0.04       1    0.021      0      0      1      0     444
   3        -0.058     -0.06       1    0.031      0      0      1      0     395

Two earlier tries of the stage on the same routed database were stopped. The first kept a round whose setup repair
had strung 41 ``sg13g2_buf_2`` cells on a warp path (-0.336 to -1.516 ns), because the gain rule counted one cleared
fanout miss; setup repair now never rebuffers, and a round that loses slack is not kept. The second, without
rebuffering, reached only -0.281 ns in its first repair, since the worst warp paths run through three- and
four-input gates that the kit has in one strength; the third adds a strong buffer beside each such driver on a
failing path.

The detailed router left clock nets open in every ECO round (three in round 1: ``clock_macro_W2``, a ``u_coef.clk``
leaf and an ``E2`` tap net) and reported no violation. The stage finds them from the extracted SPEF, whose resistor
network does not join their pins, and routes them again.

Sign-off of run 28 finds one electrical miss that the ECO's extraction read under the limit: flow bank 5's
``A_DOUT[18]`` at 64.04 fF against 64 fF at the slow corner. Its capture register stands 189 um along channel E1
from the pin (x = 2,071 against 1,882 um), so the macro drives the whole channel wire.

5 Macro outputs after release 1.0
=================================

The ECO stage after release 1.0 also buffers every macro output whose extracted load reaches 58 fF, beside the
macro pin. It was run from run 28's routed database in a scratch copy at four threads (run 28 ran at eight), then
the final stage, and ``signoff run --only electrical,slack`` on the result. Eight macro outputs were buffered in the
first round. Its table is given below, and round 2 was kept.

::

   round    wns_ns    tns_ns failing  hold_ns   slew    cap fanout   open seconds
   0        -0.336     -1.56      10   -0.004      0      0      2      0       0
   1        -0.083     -0.09       3    0.016      0      0      1      0    1658
   2        -0.034     -0.03       1    0.011      0      0      1      0     570
   3        -0.054     -0.05       1    0.026      0      0      1      0     589

Sign-off's electrical check then passes every item (its only failure was the pending row of the capacitance miss,
which no longer matched), with the worst macro output at 57.59 fF against 64, and slack passes all 60 items
(setup +0.172 ns, hold +0.045 ns). No complete sign-off run has been made on that database, so it is not a
release.
