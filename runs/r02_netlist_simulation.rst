=======================================================
Run 02: RTL as read by Yosys, and random-start resets
=======================================================

1 Findings
==========

The testbench passed all eight runs on the RTL (``signoff run --only design,bench``, commit 87aed85), but two
simulations outside the plain RTL run failed.

The mutant check simulates the RTL as Yosys reads it. There both random-stall runs failed::

   BENCH FAIL: pair 01: 789 of 1024 flow beats differ from the model (145102.2 ns, cycle 16688)
   BENCH FAIL: pair 02: 838 of 1024 flow beats differ from the model (167378.8 ns, cycle 19250)

A Verilator build of the bench with random initial state (``--x-initial unique``, ``+verilator+rand+reset+2``) also
failed some seeds: the first pair after reset had wrong flow, and WARP_CYCLES read 5,833 against its 5,472 ceiling.

2 Causes and fixes
==================

The flow-output buffer wrote its slot with a variable part-select, ``entries[64*write_ptr +: 64]``. Yosys writes
that as a select with a negative base, which is legal and which Icarus simulates correctly, but Verilator 5.046
dropped every write above slot 0. The buffer only fills past slot 1 when the sink stalls, so only the stall runs
failed. The write slot is now decoded with a loop, with the same behaviour.

With a random start the reset synchronizer can hold ``reset_n`` low from time zero, so no falling edge triggers the
asynchronous reset. A flop then resets on a clock edge only, and the gated domains (pyramid, warp and coefficient,
lanes, MBIST) got no edge because their gate enables reset closed. Every clock gate is now held open while the core
reset is asserted.

3 Results
=========

.. table:: Before and after

   ====================================================  ===============  ===============
   Check                                                 Before           After
   ====================================================  ===============  ===============
   Yosys-read RTL, stalls seed 1 and 2                   fail             pass
   Random starts, seeds 11 to 40, eight runs each        226 of 256       256 of 256
   ``signoff run --only design,bench``                   12 of 12         12 of 12
   ``signoff run --only mutants``, all / control         not drawn        26 of 30, 17 of 20
   ====================================================  ===============  ===============

The mutant figures are from commit 5b54783, after the testbench gained four checks (MBIST in test mode, a capture
after ``trst_n``, a test-mode reset with the output stalled, a long sink stall in the counters). Gate-level
simulation was not run in this round.
