===========================================
Run 01: first synthesis and the lane count
===========================================

1 Purpose
=========

The first synthesis of the full RTL sets the lane count. The plan allows two lanes if the trial synthesis needs them,
and its placed-instance estimate is 32,500 to 36,000.

2 Runs
======

Two quick syntheses were run outside the flow with Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and
``abc -D 8000`` on the slow Liberty), once with the package as committed and once with a scratch copy of the
package at ``LANES = 2``. The flow's own synthesis (``make synth``, commit c61d94f) was then run with four lanes.

.. table:: Cell counts at the first synthesis

   ======================  =====  ===========  ==========  ==========
   Synthesis               LANES  Logic cells  Flip-flops  Area (um2)
   ======================  =====  ===========  ==========  ==========
   quick, ``abc -D 8000``  4      39,572       6,457       674,930
   quick, ``abc -D 8000``  2      31,320       5,701       555,135
   flow, ``make synth``    4      47,540       6,457       702,618
   ======================  =====  ===========  ==========  ==========

The logic cells leave out the fifteen macros, buffers and tie cells. The flow's synthesis maps for delay, which costs
about 8,000 cells over the quick run. Its hierarchical count is 22,155 cells in the relaxation lanes, 8,523 in the
coefficient unit, 7,194 in the warp unit, 4,759 in the memory subsystem and 3,867 in the bank switch. The kit has
no full-adder cell, so each multiplier of the warp and coefficient units costs 800 to 930 cells.

3 First decision
================

``LANES`` first stayed at 4. With two lanes the placed count would come nearer the plan's estimate, but the sweeps
would take 11,040 cycles and the tile pair 18,468 by the budget, which missed the 13,500-cycle goal then locked on
``bench_tile_cycles``. Four lanes fit the floorplan at 57% placed utilization and stayed below the specification's
cell ceiling of 65,000.

4 Decision after the first routed run
=====================================

The first routed database (run 19, commit 8e09aaf) held 63,001 instances with four lanes, near twice the
specification's 32,500 and within 2,000 of the 65,000 ceiling before any repair after detailed routing. The
requirements accept two lanes when the trial synthesis needs them, and the limit with two lanes is 19,000 cycles a
tile pair, so the four-lane count was the miss that decided. ``LANES`` is 2 from commit dc91f33, and the outline was
derived again from the two-lane floorplan stage.

.. table:: Four lanes and two lanes in the flow

   ====================================  ===========  ===========  =====================================
   Figure                                4 lanes      2 lanes      Two-lane source
   ====================================  ===========  ===========  =====================================
   Logic cells at ``make synth``         47,540       38,455       run 21, ``synth.summary``
   Cell area after scan replacement      867,898 um2  725,256 um2  run 21, ``floorplan.summary``
   Placed instances                      58,979       47,321       run 21, ``place.summary``
   Die                                   4.310 mm2    4.033 mm2    specification section 9
   Cycles a tile pair by the budget      13,092       18,468       specification section 6
   ====================================  ===========  ===========  =====================================

The four-lane placed count is run 16's. Two lanes keep every function: the lane count sets only the strip height and
the number of Jacobi datapaths.
