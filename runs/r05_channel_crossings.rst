=====================================================
Runs 15 to 18: channel crossings, BIST clock branches
=====================================================

1 Cause
=======

Run 14 left 4,338 cells of vertical overflow, nearly all over the flow banks, on nets of repair buffers
(``runs/r04_global_route.rst``, section 4). Each of these nets joined the spine to a channel, or one channel to
another. Repair buffered the net along its Steiner tree, which runs straight across the macros, and legalization
then put the buffers into the nearest rows, often in another channel. A typical net (run 14, placed database)::

   net2475  u_memories.u_flow_2.din_launch[35]  D   2236.3   714.4   (channel E2)
            wire2482                             A   2221.9  1050.8   (channel E1)
            load_slew2483                        X   2222.4   574.6   (channel E2)

No signal can cross a macro vertically: Metal1 to Metal4 are blocked over it and Metal5 runs across. The same
five-iteration global route of run 14's placed database gave 3,809 cells of overflow, 3,735 of the reporting
cells with a capacity of zero.

2 Change
========

After the wrapper cells are moved into their channels and the scan chains are stitched, ``buffer_channel_crossings``
(``flow/common.tcl``) gives every net between a channel and the rest of the die a buffer at the channel's mouth,
15 um inside the spine: first the loads outside the channel of a channel driver, then the loads inside each channel
of a driver outside it. The wire then runs along its channel and the rest in the spine, and repair buffers stay on
their side. Nets to clock pins and tie cells are left alone, and so are nets of more than 32 loads (the reset and
scan-enable trees), which repair clusters by place.

The clock tree showed a second limit: each BIST clock gate serves wrappers in both columns, and the tree builder's
tree from the gate reached the far flow banks 1.8 ns after it, for an insertion delay of 3.45 ns. Each BIST gate now
drives a hub buffer, and the hub a register tap at the mouth of each channel and a macro tap for the channel's
``A_BIST_CLK`` pins (``flow/krill_ofe/clock.tcl``, BIST clock branches).

3 Runs
======

The runs and their figures are listed below. Overflow is the summed overflow of the congestion report.

.. table:: Runs 15 to 18

   ===  ==============================================================  ============================  =========
   Run  Change                                                          Overflow (cells)              WNS (ns)
   ===  ==============================================================  ============================  =========
   15   mouth buffers at mid-channel, every net                         81 (placed, 5 iterations)     -0.889 P
   16   nets of up to 32 loads, each buffer level with its pins         11 (placed, 5 iterations)     -0.161 P
   16   same, global-route stage, 50 iterations                         11, did not converge          -
   17   BIST clock hubs and channel taps                                -                             -0.386 C
   18   run 17's global-route stage, 50 iterations, repair, antennas    0                             -0.545 G
   ===  ==============================================================  ============================  =========

P is after placement, C after the clock tree, G after repair at global route, all at the slow corner with the flow's
estimated parasitics. Run 15 put a mouth buffer on the reset tree, which added a stage to its recovery paths
(u_memories.u_frame2_0.rdata[3] RESET_B, -0.889 ns) and piled 1,977 buffers at one point a channel; run 16 inserted
1,956. Run 16's global-route stage stopped with GRT-0116 after 50 iterations with 11 cells left at the mouth of
channel E1. Runs 17 and 18 are commit fee6a82.

Run 17, clock tree (``build/krill_ofe/reports/cts.clock``)::

   register_clock_pins          7343
   register_latency_min_ns      1.056
   register_latency_mean_ns     2.170
   register_latency_max_ns      2.915
   insertion_max_ns             2.915 (limit 3.0)
   hold_worst_slack_ns          0.046

Run 18, global route (``build/krill_ofe/logs/grt.log``), 783 s at 8 threads::

   Total          1953371        743780           38.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6651525 um
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

After repair at global route: WNS -0.545 ns, TNS -4.98 ns (u_relax lane ``term2`` paths, 14 endpoints; u_coef
``residual_c``, 3), 63,001 instances at 56.8%. The clock report with global-route parasitics reads an insertion delay
of 3.108 ns, over the 3.0 ns limit, and a hold slack of -0.174 ns; both are open and must be judged again on the
extracted routed design.

4 State
=======

Global routing converges with no overflow and no antenna violation. Detailed routing starts from run 18's database.
Open: setup at the slow corner (-0.545 ns at global route), the insertion delay of the BIST-gated registers
(3.108 ns at global route, from the BIST gates' own delay of about 0.45 ns and the reach to flow banks 3 and 7), and
hold after global route.
