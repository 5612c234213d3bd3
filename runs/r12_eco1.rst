====================================
Runs 31 to 37: ECO 1 and release 1.2
====================================

1 Runs
======

ECO 1 adds ``STALL_CYCLES`` and the revision 0x02 ``ID`` to release 1.1 as a functional ECO on its routed database
(the krill-ofe ECO 1 Specification). Every run starts from release 1.1's final database of run 30, which ``make``
rebuilds unchanged from the committed sources (its stage hashes match), and runs at eight threads. Runs 31 and 32 were
trials of ``eco1.tcl`` by hand; runs 33 to 37 are ``make eco1-views``. The runs are listed below with the figure that
decided the next step. ECO timing is the ECO's own extraction (the released rounds' table, slow and fast corners
together); sign-off timing is ``signoff run --only timing``.

.. table:: ECO 1 runs

   ===  ==================================================  ===========================  ================================
   Run  Change                                              Result                       Cause found
   ===  ==================================================  ===========================  ================================
   31   cones copied from the block's synthesis, cells at   counter path -7.14 ns        a carry rippling through 40
        the mean of their pins, registers chained alone                                  gates, cells 1,060 um apart
   32   cells started at the registers they serve           ECO -3.03 ns; frozen: 454    scan links 400 um long; cone
                                                            added, 0 moved, 806 nets     cells spread 300 by 200 um
   33   start cells held, patch sized on estimates, read    ECO -2.548 ns, 46 failing;   the released rounds stop at
        correction drawn in cells                           rounds stop (RSZ-3017)       RSZ-3017 with held start cells
   34   cells drawn together over four legalizations,       sign-off -0.238 ns setup,    correction pulled away from its
        registers chained in segments, full repair          -0.008 ns hold, 18 slew      register; a cone gate 400 um
                                                            pins, one open clock net     from its loads; raw port nets
   35   correction beside its register, boundary buffers,   sign-off -0.036 ns on two    the released read path has
        open nets routed again, count delayed into the      endpoints, hold +0.040 ns;   0.15 ns to spare at bit 7, the
        correction                                          full run: 30 passed          AND-OR cell takes 0.18 ns
   36   repair_timing on the extraction                     stopped (RSZ-0074), no       a net without global route
                                                            change
   37   stage buffers on paths within the margin            sign-off +0.030 ns setup,    signed off (section 3)
                                                            +0.045 ns hold
   ===  ==================================================  ===========================  ================================

2 Diagnosis and fixes
=====================

Run 31's worst path ran from ``u_seq.stall_sum[22]`` through 40 cells of the new counter to ``stall_sum[27]``, 7.14 ns
over. The block's synthesis times no wires, met its target with the counter's carry rippling, and the cells, each
placed at the mean of its pins, strung out towards the ports. Mapping the cones again for a third of the period left
them at 4.3 ns in ABC's own model, so the remap did not shorten them. The path was closed by placement instead: from
run 32 each new cell starts at the registers that it serves, and from run 34 it moves to the mean of the new cells on
its nets and is legalized again four times. The counter's cells then lie within about 130 by 100 um, and run 35's
worst ECO path fell to -0.135 ns.

Run 32's scan links went to chained registers up to 400 um away and put 0.2 pF on a counter bit. From run 34 the new
registers go in as segments of 16, ordered nearest first. Run 33 held every start cell (dont-touch) in the database
that it writes, so that the released repair rounds could not size a start cell up in place and move it (review
finding E3). Their first round then stops at RSZ-3017, a buffer before a held load, and keeps round 0.

Run 34's sign-off timing showed the rest, listed with the fix of run 35:

- The read correction had been pulled from its register by the drawing-together and sat on a long wire. Cells that
  drive a start register now stay beside it.
- A cone gate read a state register 400 um away and drove its loads at 4.3 ns of slew. Start pins no longer count in
  the drawing-together, and a start net that keeps its start loads hands its new loads to a buffer beside its driver
  (30 buffers).
- ``reg_req`` and ``reg_we`` had no port buffer, and the correction's gates sat on the port nets; they now go behind
  such a buffer too.
- The router left ``clknet_4_8__leaf_clock_tap_NE10994`` open. ``eco1.tcl`` now extracts a copy and routes open nets
  again (``flow/krill_ofe/eco1_opens.py`` found that net in run 34's SPEF, and none after run 35).
- Hold missed by 8 ps from ``stall_cycles`` into ``reg_rdata``, whose registers are clocked later on the register
  port's tree. A delay cell now feeds each count bit into the correction.

Run 35's complete sign-off run failed slack alone, by 36 ps at ``reg_rdata[7]`` from ``reg_addr[6]``: the released
path there had 0.15 ns to spare and the AND-OR cell takes 0.18 ns. repair_timing on the extraction stopped on a net
with no global route (run 36, RSZ-0074). Run 37 buffers, directly, every gate that drives 40 fF or more on a path
within the setup margin. That put buffers after ``_58423_`` (a released NOR2 driving 54 fF of wire on the read path)
and after ``_44070_``, and sign-off timing passed.

3 Run 37
========

Run 37 is ``make eco1-views`` at commit 02e6674's content: the ECO stage took 1,094 s, the released rounds 69 s
(round 0 kept), the final stage 78 s, and the views 91 s. The ECO stage reported the following.

::

   patch: 405 cells, 65 registers, 33 pins moved
   clock: 0 registers joined existing nets, 1 new buffers        (the strobe)
   reset: 0 registers joined existing nets, 1 new buffers
   scan_enable: 0 registers joined existing nets, 1 new buffers
   clock: 4 registers joined existing nets, 8 new buffers        (the counter)
   reset: 13 registers joined existing nets, 7 new buffers
   scan_enable: 35 registers joined existing nets, 4 new buffers
   scan chains before: 828 828 828 828 828 828 828 825
   scan registers added by chain: 0 32 0 32 0 0 1 0
   boundary: 30 buffers
   fanout: 16 buffers
   extracted repair: 2 buffers, 10 nets changed
   start cells (without fill): 0 moved, 0 resized, 0 removed

The released rounds' table (the ECO's extraction) is below. Their first round stopped at RSZ-3017, and round 0 was
kept.

::

   round    wns_ns    tns_ns failing  hold_ns   slew    cap fanout   open seconds
   0        -0.116     -0.29       6    0.030      0      0      1      0       0

The figures of release 1.1 and ECO 1 are compared below. Release 1.1's are run 30's sign-off run, ECO 1's the record
run on run 37's database.

.. table:: Release 1.1 against ECO 1

   ============================  =================  =================
   Figure                        Run 30 (1.1)       Run 37 (1.2)
   ============================  =================  =================
   setup slack, slow             +0.172 ns          +0.030 ns
   hold slack, fast              +0.045 ns          +0.045 ns
   instances (flow's count)      55,466             55,945
   cell area                     987,186 um2        995,859 um2
   utilization                   59.5%              59.7%
   scan flops                    6,621              6,686
   power, warp window            70.07 mW           70.66 mW
   power, sweeps                 62.86 mW           63.45 mW
   power, MBIST groups 0 to 3    50.35 to 42.56 mW  50.96 to 43.17 mW
   ============================  =================  =================

Setup lost 0.14 ns. The worst path is now the released read path through the correction, which had 0.15 ns to
spare at ``reg_rdata[7]``; release 1.1's worst path lay elsewhere.

The frozen figures of the record run are listed below against the ceilings of the ECO 1 Specification, section 7.

.. table:: Frozen figures

   ==================  =======  ======
   Figure              Ceiling  Run 37
   ==================  =======  ======
   ``cells_moved``     0        0
   ``cells_removed``   0        0
   ``cells_resized``   -        0
   ``cells_added``     600      477
   ``nets_rerouted``   1,000    804
   ==================  =======  ======

The picture ``runs/eco1.png`` (``make eco1-picture``) marks the ECO's cells in red on the routed layout: the counter
and the correction in the spine's north beside the register port, and the boundary buffers beside their drivers.

4 Not run or open
=================

``make signoff`` from an empty build folder, with release 1.1 and ECO 1 side by side, and the release run of
release 1.2 had not run at the end of these runs; runs 38 to 40 (``r13_release12.rst``) made them. The released
rounds do no repair on the ECO database (their first round stops at RSZ-3017). Saturation of ``STALL_CYCLES`` is not
reached by the bench; the ECO 1 Specification, section 8.1, proves it.
