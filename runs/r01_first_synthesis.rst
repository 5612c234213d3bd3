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

3 Decision
==========

``LANES`` stays at 4. With two lanes the placed count would come nearer the plan's estimate (about 48,000, scaled
from the quick runs, against 58,187 after the clock tree with four), but the sweeps would take 11,040 cycles and the
tile pair 18,468 by the budget, which misses the specification's 13,500-cycle goal on ``bench_tile_cycles``. Four lanes fit the floorplan at 57% placed
utilization and stay far below the specification's cell ceiling (65,000 at the top level, with 1.5 times that allowed
in the synthesized netlist), so the trial synthesis does not need two lanes. The placed count is therefore above the
plan's estimate, and the headroom question of design review finding 9 is answered by the floorplan's utilization
rather than by the count.
