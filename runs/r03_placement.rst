======================================
Run 03 to 06: placement and clock tree
======================================

1 Placement without repair
==========================

The first placement of the full netlist (scan flops not yet swapped, no timing repair) gave WNS -4.562 ns and TNS
-1,018.8 ns at the slow corner over 54,718 instances. Every unit but the register port and the TDR failed, led by
the warp unit (sample position to frame-2 address, 33 logic levels), the lanes (bank rotation select to the flow
transport register) and the coefficient unit (normalisation shift). Most of the depth was unbuffered fanout, so
repair came before any RTL change.

2 Repair and the rebuffer chains
================================

With scan flops swapped before the grid, ``repair_design`` and ``repair_timing`` after global placement gave WNS
-1.098 ns. The worst path, into the lanes' second arithmetic stage, was padded by a chain of about 40 ``rebuffer``
cells of one fanout each (4.5 ns of the path)::

   1    0.005    0.047    0.123    4.642 ^ rebuffer7431/X (sg13g2_buf_1)
   1    0.008    0.062    0.125    4.767 ^ rebuffer7430/X (sg13g2_buf_1)
   ...
   1    0.004    0.043    0.106    8.921 ^ rebuffer7394/X (sg13g2_buf_1)

The placement stage now removes such chains after the first repair (``removed 233 chained rebuffer cells of 233``)
and repairs once more, which gave WNS -0.295 ns and TNS -2.99 ns. The remaining misses are in the lanes (-0.295 ns,
coefficient transport into the t stage), the coefficient unit (-0.234 ns, the residual from the warp unit's sample
terms), the sequencer's cycle counters (-0.098 ns) and one BIST compare (-0.088 ns). That is within 5% of the period
(0.43 ns), so no RTL change was made at this stage.

3 Clock tree
============

The clock tree stage builds the trunk from the north entry to the die centre with branches to the channels and the
spine quarters, and clocks the macros about 0.5 ns ahead of their wrapper registers. After repair with the SDC read
again it gave WNS -0.418 ns, TNS -1.57 ns and hold +0.050 ns at the slow and the fast corner. The shift-mode SDC
read on the same database also gave +0.05 ns of hold.

.. table:: Clock tree figures, slow corner

   ====================================  ======================
   Figure                                Value
   ====================================  ======================
   Register clock pins                   6,425
   Register insertion delay              1.231 to 2.787 ns
   Largest insertion delay with macros   2.861 ns (limit 3.0)
   Macro A_CLK lead on its registers     0.41 to 0.64 ns
   ====================================  ======================

4 Not checked
=============

These are the flow's figures with estimated parasitics. Sign-off timing, the own insertion-delay check and the
fast-corner setup were not run on these databases.
