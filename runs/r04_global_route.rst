=====================================
Run 07 to 12: global route congestion
=====================================

1 Symptom
=========

The first global route of the clock-tree database (commit c61d94f, layer adjustments 0.65, 0.50, 0.15 and 0.15 on
Metal2 to Metal5) did not converge: after 50 extra iterations the router was still working and had dropped the clock
wire rules on leaf nets to free tracks::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_60__leaf_relax_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_15_0_relax_clk

The run was stopped after 47 minutes. Each attempt below is a global route of five congestion iterations with
``-allow_congestion`` on the clock-tree database, read from its congestion report. The overflow is summed over
every reported routing cell.

2 Diagnosis
===========

The overflow was not in the spine, where the logic is densest, but over the flow banks of the east column. Nine in
ten overflowing routing cells had a capacity of zero, that is, they lie over a macro, where Metal1 to Metal4 are
blocked and Metal5 only runs across. The nets named most often were the flow banks' read data (``fl_rdata``) and
the write-data launch registers of flow banks 0 and 1.

Two causes were found. First, Yosys merged the launch registers of banks that take equal write data: one register
named ``u_flow_6.din_launch[k]`` drove the data pins of flow banks 0, 2, 4 and 6, which face two different
channels, so its wires had to cross a macro. The synthesis script set ``keep`` on the wrappers' flip-flops, but only
on ``$adff`` and ``$dff`` cells, while ``read_slang`` makes ``$aldff`` cells, so nothing was kept. Second, the global
placer put logic of the lanes and the bank switch into the east channels, next to the capture registers, and that
logic gathers read data from all four channels.

3 Attempts
==========

The attempts and their figures are listed below.

.. table:: Global-route attempts

   ===  ============================================================  ================  ==========  =======
   Run  Change                                                        Overflow (cells)  Over macro  CTS WNS
   ===  ============================================================  ================  ==========  =======
   07   as committed, adjustments 0.65, 0.50, 0.15, 0.15              20,749            92%         -0.418
   08   adjustments 0.30, 0.20, 0.10, 0.10                            15,045            92%         -0.418
   09   wrapper cells moved into their macro's channel after GPL      20,214            92%         -1.153
   10   as 09, 2,505 x 1,670 um outline, wider spine                  19,998            92%         -0.944
   11   as 10, ``keep`` on ``$aldff`` so no launch register merges    21,524            91%         -0.319
   12   as 11, soft placement blockages over every column channel     12,298            85%         -0.263
   13   as 12, frozen 2,542.5 x 1,695.0 um outline                    9,930             84%         -0.323
   14   as 13, each wrapper cell at the x of the macro pin it serves  4,399             98%         -0.437
   ===  ============================================================  ================  ==========  =======

Run 09 alone did not help because the merged registers still served several channels. Run 11 removed the write-data
nets from the overflow but left the read data. Run 12 kept the placer's logic in the spine and lowered the
overflow by 43% against run 11, most of it vertical over the flow banks (16,631 to 4,706). What remains is
horizontal, in the strip between the spine's east edge and the flow banks (x 1,600 to 1,800 um), mostly on repair
buffer nets.

4 State and next steps
======================

The committed flow has the changes of runs 11, 12 and 14 and the outline fixed at RTL freeze. Run 13 brought the
overflow to 9,930 cells, 6,404 of them horizontal, with the wrapper cells piled up at the channel mouths. Run 14
places each wrapper cell just off its macro's pin edge at the x of the pin that it drives or takes, which removed
almost all of the horizontal overflow (61 cells) and left 4,338 vertical, nearly all over macros, on repair-buffer
nets. Global routing still overflows, so detailed routing, the GDS and the complete sign-off run were not started. The next steps follow from the remaining overflow. The vertical overflow over the macros is on nets of buffers that
repair placed across a column from their loads, so the repair after placement should be kept from crossing a macro
(or such buffers moved to the channel of their load). The 0.65 and 0.50 adjustments on Metal2 and Metal3 should
also be reconsidered, since run 08 showed that they cost about a quarter of the overflow. Clock-tree WNS went from
-0.323 to -0.437 ns with run 14 and must be watched.
