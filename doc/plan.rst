===========================================
krill-ofe Optical-Flow Engine Specification
===========================================

1 Design
========

krill-ofe computes dense optical flow between two 64 x 32 tiles of 8-bit pixels by coarse-to-fine Horn-Schunck
with warping. It is the flow engine of an automotive camera vision ASIC and sits between the frame DMA, which sends
tile pairs, and the consumer of the flow, which takes one flow vector per pixel. The block is implemented flat, as
one level named ``krill_ofe``, in IHP SG13G2 at 115 MHz on the core clock ``clk``.

A tile pair arrives on a 64-bit AXI4-Stream and is stored with a three-level pyramid of each frame. The levels are
processed coarsest first. At each level a sequencer runs two warp passes, and each warp pass is followed by four
Jacobi sweeps. The flow of the finest level leaves on a second 64-bit AXI4-Stream as signed 16-bit u and v with 8
fractional bits. A request/acknowledge register port on ``clk`` sets the parameters and reports status. Memory BIST
is controlled through a test data register behind the chip's IEEE 1149.1 TAP, on ``tck``.

The ports, registers, stream formats and reset behaviour are given in the krill-ofe Interface Specification. This
document gives the function, the structure and the implementation budgets.

2 Levels and processing order
=============================

The pyramid has three levels. Level 0 is the tile itself.

.. table:: Pyramid levels

   =====  =======  ========  ======  ==========================
   Level  Width W  Height H  Pixels  Role
   =====  =======  ========  ======  ==========================
   0      64       32        2,048   finest, result level
   1      32       16        512
   2      16       8         128     coarsest, processed first
   =====  =======  ========  ======  ==========================

For each tile pair the sequence is the following. The frame-1 and frame-2 pyramids are built. Then, for level 2,
level 1 and level 0 in turn, a first warp pass forms the initial flow and the coefficients, four sweeps update the
flow, a second warp pass forms new coefficients from that flow, and four more sweeps follow. The level-0 flow is then
sent out.

3 Arithmetic
============

All arithmetic is fixed point and the reference model (``model/ofe_model.py``) is bit-exact with the RTL. In the
formulas below ``rnd(x, s) = (x + 2^(s-1)) >> s`` with an arithmetic shift, and every shift of a signed value is
arithmetic. The flow is signed 16-bit with 8 fractional bits (Q8, a range of +/-128 pixels).

3.1 Pyramid
-----------

Each pixel of level k+1 is the rounded mean of its 2 x 2 block of level k, for both frames::

   L[k+1](x, y) = (L[k](2x, 2y) + L[k](2x+1, 2y) + L[k](2x, 2y+1) + L[k](2x+1, 2y+1) + 2) >> 2

3.2 Initial flow
----------------

The first warp pass of level 2 starts from zero flow. The first warp pass of levels 1 and 0 doubles the coarser
level's result, with each coarse pixel covering a 2 x 2 block::

   u0(x, y) = sat16(2 u_coarse(x >> 1, y >> 1))        v0 likewise

where ``sat16`` clamps to [-32768, 32767].

3.3 Warp and coefficients
-------------------------

For each pixel (x, y) of the level, with the flow u0, v0 in force at the warp pass and the pair's alpha squared
``alpha2``, the warp unit and the coefficient unit compute the following. Sample positions outside the level are
clamped to its edge, and the integer position is kept one column and one row inside the edge so that the four
neighbours always lie in four different frame-2 banks::

   xs  = clamp(256 x + u0, 0, 256 (W-1))     x0 = min(xs >> 8, W-2)     fx = xs - 256 x0      (0 .. 256)
   ys  = clamp(256 y + v0, 0, 256 (H-1))     y0 = min(ys >> 8, H-2)     fy = ys - 256 y0      (0 .. 256)
   top = (256-fx) I2(x0, y0)   + fx I2(x0+1, y0)
   bot = (256-fx) I2(x0, y0+1) + fx I2(x0+1, y0+1)
   i2w = ((256-fy) top + fy bot + 2048) >> 12                          (Q4, 0 .. 4080)
   dx  = I1(min(x+1, W-1), y) - I1(max(x-1, 0), y)                    (twice Ix, -255 .. 255)
   dy  = I1(x, min(y+1, H-1)) - I1(x, max(y-1, 0))                    (twice Iy)
   c   = i2w - 16 I1(x, y) - ((dx u0 + dy v0 + 16) >> 5)               (Q4 residual, 21 bits)
   s   = 4 alpha2 + dx^2 + dy^2                                        (64 .. 146,430)
   k   = smallest k >= 0 with (s >> 2k) < 256,   m = s >> 2k            (m = 64 .. 255, k = 0 .. 5)
   r   = RSQRT(m) = round(65536 / sqrt(m))                             (4,104 .. 8,192)
   a   = clamp((dx r + 2^(7+k))  >> (8+k),  -255, 255)                 (Q8, Ix n)
   b   = clamp((dy r + 2^(7+k))  >> (8+k),  -255, 255)                 (Q8, Iy n)
   e   = clamp((c r  + 2^(13+k)) >> (14+k), -8191, 8191)               (Q5, c n, pixels)

Here ``n = 1 / sqrt(alpha^2 + Ix^2 + Iy^2)``. The raw residual needs 21 bits over the flow range, so it is never
stored. The normalised fields are bounded: ``|a|`` and ``|b|`` stay below 1, and ``|e|`` stays below the flow range plus
255/alpha, which the 14-bit field covers to +/-256 pixels for every allowed alpha2. The table RSQRT has 192 entries
and is generated, with its RTL, by ``model/rsqrt_table.py``.

3.4 Jacobi sweep
----------------

Each sweep computes, for every pixel, from the previous iterate and the pixel's stored coefficients::

   ubar = (u(x, y-1) + u(x, y+1) + u(x-1, y) + u(x+1, y) + 2) >> 2    (neighbours edge-replicated)
   vbar likewise
   t    = (a ubar + b vbar + (e << 11) + 128) >> 8                     (Q8, 19 bits, not saturated)
   u'   = sat16(ubar - ((a t + 128) >> 8))
   v'   = sat16(vbar - ((b t + 128) >> 8))

This is the Horn-Schunck update ``u' = ubar - Ix (Ix ubar + Iy vbar + c) / (alpha^2 + Ix^2 + Iy^2)`` with four
multipliers a pixel. Rows and columns outside the level replicate the edge.

3.5 Accuracy
------------

The model compares the fixed-point result with a floating-point Horn-Schunck of the same structure and with the
synthetic true flow on every test tile, including translations of several pixels. The figures are in
``runs/model_epe.txt``, which ``python3 model/cases.py`` writes.

4 Units and pipeline
====================

The units are listed below with their rates. One module is written a file, and SRAMs, clock gates and synchronizers
sit behind wrappers.

.. table:: Units

   ======================  ==============================  ====================================================  ===================
   Unit                    Module                          Work                                                  Rate
   ======================  ==============================  ====================================================  ===================
   Tile input              ``ofe_tile_in``                 framing, level-0 writes of both frames                1 beat a cycle
   Pyramid builder         ``ofe_pyramid``                 levels 1 and 2 of both frames                         5 cycles a word
   Sequencer               ``ofe_seq``                     levels, passes, bank ownership, interlocks, counters  -
   Warp unit               ``ofe_warp``                    flow read, upsampling, 2 x 2 gather, bilinear         1 pixel a cycle
   Coefficient unit        ``ofe_coef``                    derivatives, residual, rsqrt, coefficient writes      1 pixel a cycle
   Relaxation lanes        ``ofe_relax``, ``ofe_lane``     Jacobi update, LANES lanes                            LANES pixels a cycle
   Flow output             ``ofe_flow_out``                flow stream                                           1 beat a cycle
   Bank switch             ``ofe_bank_switch``             routes each bank to its owner                         -
   Register port           ``ofe_regs``                    parameters, status, counters                          -
   Memory subsystem        ``ofe_memories``                15 SRAM wrappers, MBIST controller, BIST clock gates  -
   Memory BIST             ``ofe_mbist``                   March C-, solid and checkerboard                      1 op a cycle a macro
   Test data register      ``ofe_tdr``                     TCK-domain control and result                         -
   ======================  ==============================  ====================================================  ===================

The number of lanes ``LANES`` is set in ``ofe_pkg`` and never overridden at instantiation, and the sweep's strip
height equals it. The plan allowed four lanes or two, and the first synthesis decided two (the first synthesis
record in ``runs/`` gives the counts), so ``LANES`` is 2.

A sweep walks horizontal strips of two rows, one column a cycle, left to right, strips top to bottom. For the strip
of rows 2s and 2s+1, each cycle reads column x of rows 2s-1 to 2s+2 from three banks of the source copy (row pairs
s-1, s and s+1), reads the two pixels' coefficients from one coefficient bank and writes two new pixels to one bank
of the other copy. That is 192 + 64 + 64 = 320 bits a cycle. With four lanes the same walk reads four flow banks
and both coefficient banks and writes two flow banks, 512 bits a cycle. The lanes keep three columns of the window
in registers, and strips follow one another without a gap. Because a sweep writes the copy that the next sweep
reads, a sweep starts only when the previous one has drained.

The relaxation pipeline from bank read to result write is at most nine cycles: address launch, macro access,
capture at the macro, transport to the lanes, four arithmetic stages, and transport to the write launch registers.

The warp pass reads one flow pixel a cycle, forms the sample position, reads the four frame-2 banks at the addresses
that it gives (one word of four pixels from each, 128 bits), selects the 2 x 2 neighbours and interpolates. It also
reads frame 1 for the pixel and its four neighbours. On the first warp pass of a level the coarser flow is read,
doubled and written into the level's copy as the initial flow. The coefficient unit stores a, b and e in 32 bits a
pixel, writing one half of a two-pixel word at a time through the macro's bit mask.

5 Memories
==========

The fifteen macros are the kit's single-port SRAMs with BIST ports. The layout is chosen so that every pass touches
each bank at most once a cycle. W is the level's width and r = y >> 1 the row pair.

.. table:: Memory map

   ===============  ====================================  =====  ===========================  ======================================  ===============================
   Memory           Macro                                 Count  Bank                         Word                                    Address
   ===============  ====================================  =====  ===========================  ======================================  ===============================
   Frame 1          ``RM_IHPSG13_1P_512x64_c2_bm_bist``   1      -                            8 pixels of a row                       base + y W/8 + x/8 (0, 256, 320)
   Frame 2          ``RM_IHPSG13_1P_256x32_c2_bm_bist``   4      2 (y mod 2) + (x mod 2)      4 pixels of one parity in 8 columns     base + (y/2) W/8 + x/8 (0, 128, 160)
   Flow             ``RM_IHPSG13_1P_256x64_c2_bm_bist``   8      4 copy + (r mod 4)           pixels (x, 2r) and (x, 2r+1)            (r/4) W + x
   Coefficients     ``RM_IHPSG13_1P_512x64_c2_bm_bist``   2      r mod 2                      pixels (x, 2r) and (x, 2r+1)            (r/2) W + x
   ===============  ====================================  =====  ===========================  ======================================  ===============================

Within a frame-1 word pixel 8j+i is in bits 8i+7:8i. Within a frame-2 word of column parity p, pixel 8j+p+2i is in
bits 8i+7:8i. A flow word holds (x, 2r) in bits 31:0 and (x, 2r+1) in bits 63:32, each with u in the low half. A
coefficient word holds the same two pixels, each as a in bits 8:0, b in bits 17:9 and e in bits 31:18 of its half.

Only one level is live at a time, so a level's flow and coefficients start at address 0. Level 2 works in flow copy
0, level 1 in copy 1 and level 0 in copy 0. A level's first warp pass writes the initial flow into its copy A, the
sweeps go A to B, B to A, A to B and B to A, so the result is in A again, and the second warp pass reads A.

Every macro input is driven from a launch register placed at the macro, and every macro output is captured by a
register at the macro with no logic in front of it. A read presented by a unit in cycle t returns its data from the
capture register in cycle t+3. ``A_DLY`` is tied high, as the datasheet requires, and the memory enables are forced
off while ``test_mode`` is high.

6 Cycle budget
==============

The design is built with two lanes (``LANES = 2``), so a sweep takes a level's pixels divided by two. The budget
for one tile pair is given below. The fill and drain allowances are ceilings for the design, not estimates.

.. table:: Cycle budget for one tile pair with two lanes

   ================================================================================  ======
   Phase                                                                             Cycles
   ================================================================================  ======
   Load, 512 beats, with the last write at most 4 later                              516
   Pyramid, 80 frame-1 words with 4 reads and 1 write each, frame 2 in parallel, +8  408
   Warp passes, 2 x (128 + 512 + 2,048), with at most 16 fill and drain each         5,472
   Sweeps, 8 x (64 + 256 + 1,024), with at most 12 fill and drain each               11,040
   Output, 1,024 beats, with at most 8 fill                                          1,032
   Hand-over between the 33 phases                                                   33
   Total                                                                             18,501
   ================================================================================  ======

The specification's limit is 19,000 cycles a tile pair with two lanes (13,500 with four, where the sweeps would
take 5,664 cycles), so the budget leaves 2.6% of margin. A lone pair takes 18,473 cycles from its first beat to its
last flow beat (load 514, pyramid 407, warp passes 5,472, sweeps 11,016, output 1,031 and hand-over 33). The figure ``tile_cycles`` is the largest interval between
the last flow beats of successive tile pairs in the sustained workload (at least four tile pairs back to back,
source always valid, sink always ready), and it is measured against 19,000.

The next pair's load and pyramid overlap the current pair's last four sweeps and its output, because those touch
only the flow and coefficient banks. Two interlocks make this safe. The load of the next pair starts only after the
current pair's last warp pass has finished reading the frame banks. The next pair's first warp pass waits until the
current pair's last flow beat is taken, because it writes the result copy and both coefficient banks.
The pair's parameters are sampled into a pending copy when its first beat is accepted and become active when its
first warp pass starts, so the current pair's last pixels never use the next pair's alpha squared. With the overlap
the sustained interval is the warp passes, the sweeps and the output, about 17,544 cycles.

7 Clocks, resets and modes
==========================

The clocks are listed below by mode. ``clk`` and ``tck`` are asynchronous, and every mode creates both clocks
because the TDR stays live in every mode.

.. table:: Clocks

   =======  ========  ======================  ======================  ==================
   Clock    Source    func                    mbist                   shift
   =======  ========  ======================  ======================  ==================
   ``clk``  port      8.695 ns (115 MHz)      8.695 ns (115 MHz)      40 ns (25 MHz)
   ``tck``  port      100 ns                  100 ns                  100 ns
   =======  ========  ======================  ======================  ==================

The uncertainty is 0.26 ns for setup and 0.05 ns for hold on every clock in every mode. The modes are set by two
ports.

.. table:: Modes

   =======  =============  ===========  ======================================================
   Mode     ``test_mode``  ``scan_en``  Active logic
   =======  =============  ===========  ======================================================
   func     0              0            datapath, register port, TDR
   mbist    0              0            MBIST controller on the macros' BIST ports at speed, TDR
   shift    1              1            scan chains on ``clk`` at 25 MHz
   =======  =============  ===========  ======================================================

``rst_n`` resets the core domain. It asserts asynchronously and is released through a two-flop reset synchronizer,
which is bypassed while ``test_mode`` is high so that the tester controls the reset. ``trst_n`` resets the TCK
domain asynchronously. The effect of each reset on the ports and on the other domain, and each reset's minimum
length, are given in the Interface Specification, section 6.

The clock-domain crossings are few. The TDR's run bit and group select go from ``tck`` to ``clk``, the run bit
through a two-flop synchronizer and the group qualified by it. MBIST done goes from ``clk`` to ``tck`` through a
two-flop synchronizer, and the fail bits, the tested group and the refusal flag are qualified by it. The
synchronizers, the reset synchronizer and the TCK-domain flops are not scanned.

8 Test
======

Full scan uses eight chains stitched by placement. The clock gates are ``sg13g2_slgcp_1`` behind ``ofe_clock_gate``
with the test enable on ``scan_en``. The gated units are the relaxation lanes, the warp and coefficient units, the
pyramid builder and the MBIST controller, and each macro's ``A_BIST_CLK``. Every gate is also held open while the core
reset is asserted, so that each gated flop sees its reset on a clock edge as well. A simulation from a random start
holds ``reset_n`` low from time zero with no falling edge, and a closed gate would then leave its domain unreset. The
BIST clocks therefore run during a core reset, while ``A_BIST_EN`` is held low.

Memory BIST runs March C- at 115 MHz through each macro's BIST port with solid and checkerboard backgrounds, one
operation a cycle on every macro of the selected group. The groups are sized against the two-lane functional load of
each macro column. A sweep reads three flow banks, writes one and enables one coefficient bank a cycle, and a warp
pass reads all four frame-2 banks a cycle. Half of the March C- operations are writes, and a write costs more than a
read, so a group holds at most three flow banks and at most one 512x64 macro. The four frame-2 banks form a group of
their own. The groups are given below, with the fail bits of each as a mask (bit i is fail bit i of the TDR).

.. table:: MBIST groups

   =====  ======================================  ==============  =====================
   Group  Macros                                  Words swept     Fail bits
   =====  ======================================  ==============  =====================
   0      frame 1, flow banks 0 to 2              512             ``0x00E1``
   1      coefficient bank 0, flow banks 3 to 5   512             ``0x2700``
   2      coefficient bank 1, flow banks 6 and 7  512             ``0x5800``
   3      frame-2 banks 0 to 3                    256             ``0x001E``
   =====  ======================================  ==============  =====================

A group with a 512-word macro sweeps 512 addresses, and its 256-word macros skip the upper half. Each group has its
own BIST clock gate, which clocks the BIST registers and the ``A_BIST_CLK`` pins of that group's wrappers only.

A run starts only on a rising edge of the synchronized run bit, and only while the sequencer is idle with no beat
of a tile pair accepted. A request at any other time is refused and reported, and every group code from 0 to 3
selects a group. The run synchronizer and its edge-history flop reset to 1, so a run bit left high across ``rst_n``
starts nothing. While MBIST owns the macros, ``s_tile_tready`` is low. The wrappers hold ``A_MEN`` and
``A_BIST_MEN`` low in the cycle before and after every change of ``A_BIST_EN``, as the datasheet requires.

The core clears its done flag whenever the synchronized run bit is low, so each run must be requested by a 0 and
then a 1. A request made while a test runs, after ``trst_n`` or after run was updated to 0, is refused with its own
group and clear fail bits, and a test whose run bit fell before it ended sets neither done nor the result when it
ends. The running test's macros and address range follow a group register of its own, loaded only at the start, so
that a refusal during the test changes the reported group alone. The TCK domain copies the fail bits, the tested
group and the refusal flag on the rising edge of the synchronized done and shows done only once that copy is made. A
core reset, a retest with TCK stopped, a request during a test or a refused run therefore never shows an earlier
pass as the new result.

9 Floorplan
===========

The outline is a 3:2 rectangle fixed at RTL freeze from 53% starting utilization, counted as standard cells after
scan replacement plus macros over the core area. The RTL is frozen at the commit that states it in the README, and a
later RTL change needs a reason from a report, a review or a failing test. The RTL was frozen again at commit
dc91f33, which sets two lanes, and one change followed it: the sequencer's coefficient selects became the low bits of
its flow selects, because synthesis had merged the two equal registers and the sign-off RTL comparison then found no
partner for 638 launch registers that read them (run 19). The outline is derived below from the two-lane RTL's
floorplan stage (``make floorplan``), whose standard-cell area after scan replacement is 725,256 um2.

.. table:: Outline

   ================================================  ====================
   Item                                              Value
   ================================================  ====================
   Standard cells after scan replacement             725,256 um2
   Macros                                            1,393,705 um2
   Core area at 53%                                  3,998,040 um2
   Core on the site grid (5,103 sites, 432 rows)     2,449.44 x 1,632.96 um
   Die (core plus 4.32 um and 3.78 um margins), 3:2  2,458.08 x 1,640.52 um
   Die area                                          4,032,548 um2
   Core area on the site grid                        3,999,838 um2
   Starting utilization on that core                 53.0%
   ================================================  ====================

The four-lane outline was 2,542.5 x 1,695.0 um on 867,898 um2 of cells. The cells exceed the plan's 0.7 mm2
because each macro keeps its own launch and capture registers and the multipliers map to many cells on this kit (the
first synthesis record in ``runs/`` gives the counts). The macros may be mirrored but never rotated, because their
supply pins run vertically on Metal4 and the Metal5 grid must cross them. Their pins all lie on one long edge, so every macro faces a channel that
opens onto the logic.

The macro sizes that set the columns are given below.

.. table:: Macro sizes

   ====================================  ===========  ===========  ==========
   Macro                                 Width (um)   Height (um)  Area (mm2)
   ====================================  ===========  ===========  ==========
   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   784.48       191.34       0.150
   ``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.48       118.78       0.093
   ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64       118.78       0.049
   ====================================  ===========  ===========  ==========

The fifteen macros take 3 x 0.150 + 8 x 0.093 + 4 x 0.049 = 1.39 mm2. The region bounds are derived by the flow
from the core box and the macro widths, never set as numbers. Two frame-2 banks side by side take 843.28 um with 10 um
between them, and a 12 um spine halo makes the west column 855.28 um wide. A flow bank is 784.48 um wide and sits
flush with the core's east edge, so with its halo the east column starts at 1,652.96 um. A 10 um gap on each side
leaves the spine 777.7 um wide, from 865.28 to 1,642.96 um.

Macros that meet back to back keep 2.5 um between them, and the spine-side halos reach 2.5 um past each macro
corner. The kit's well rule (NW.b1) wants 1.8 um between n-wells of different nets, and the DRC deck marked every
shared edge and three corners of the four-lane floorplan, where the macros abutted.

The floorplan follows the data flow from west to east in three regions.

.. table:: Floorplan regions

   ============  ==================  ===============================================================================
   Region        x (um)              Contents
   ============  ==================  ===============================================================================
   West column   0 to 855.28         from north: frame 1 (pins south), channel W1, frame-2 banks 0 and 1 side by
                                     side (pins north), frame-2 banks 2 and 3 (pins south), channel W2,
                                     coefficient bank 0 (pins north), coefficient bank 1 (pins south), channel W3
   Spine         865.28 to 1,642.96  north: register port, TDR, MBIST control, sequencer; west half: warp and
                                     coefficient units; east half: relaxation lanes
   East column   1,652.96 to end     four pairs, each flow copy 0 bank b (pins south) over copy 1 bank b (pins
                                     north) facing channel Eb, pairs back to back
   ============  ==================  ===============================================================================

The tile stream enters on the west edge at channel W1, where frame 1 and the first frame-2 row are written. The
flow stream leaves on the east edge at a channel near mid-height. The register port, the TAP signals, the clock, the
resets and the scan ports are on the north edge over the spine. Launch and capture registers sit along each macro's
pin edge in its channel, and the channels carry the buses to the spine on Metal3 and Metal5. Macros sit flush with
the core edge and 2.5 um apart back to back, so halos are needed only on pin edges and toward the spine. The channel mouths have
soft placement blockages against over-filling.

No signal crosses a macro vertically, since Metal1 to Metal4 are blocked over it and Metal5 runs across. Every net
between a channel and the spine, or between two channels, therefore passes a buffer at the channel's mouth, just
inside the spine and level with the pins it serves: the wire runs along the channel, and the rest of the net in the
spine. Nets of more than 64 loads (the reset and scan-enable trees) are buffered by place instead.

10 Power grid
=============

The grid uses Metal1 rails, Metal5 horizontal straps across the macros (to reach their Metal4 supply pins) and
TopMetal1 vertical straps. Signals use Metal1 to Metal5. TopMetal2 belongs to the chip: its VDD and VSS straps cross
the block near mid-height and feed it at five TopMetal1 pins a rail, about a fifth of the width apart. The IR
analysis puts its sources there and nowhere else.

The grid's dimensions are given below. The Metal5 straps come in VDD and VSS pairs centred between rails, so that
they clear the rails' via stacks to TopMetal1.

.. table:: Power grid

   =========================  ========  ==========  =======================================================
   Layer                      Width     Pitch       Use
   =========================  ========  ==========  =======================================================
   Metal1                     0.44 um   3.78 um     cell rails, joined to TopMetal1 by via stacks
   Metal5, core               2.0 um    60.48 um    a VDD and VSS pair in each period
   Metal5, supply band        2.0 um    15.12 um    three more pairs in each period within 60 um of the feeds
   Metal5, over the macros    2.0 um    16.0 um     to the macros' Metal4 supply pins
   TopMetal1                  6.0 um    75.6 um     VDD and VSS straps, the feed pins on five of each
   =========================  ========  ==========  =======================================================

A feed pin lies on one TopMetal1 strap in seven, and the current for the straps between feeds spreads sideways near
the pins. On the four-lane grid that spread ran through the Metal1 rails beside the feeds, which reached 1.447 times
their derated limit. The supply band of Metal5 pairs, 120 um high around the feeds, gives that spread a path
above the rails, and the EM check judges the result.

The part runs at 125 C junction for fifteen years, so the supply straps and vias are held to 60% of their technology
LEF DC current limit at 1.25 times the peak power, and the static IR drop to 2% a rail at that load. Static drop
scales with load current, so the sign-off limit on the drop at the peak itself is 2% / 1.25 = 1.6%. The peak load is
the sustained workload's finest-level sweeps, the last four sweeps after the finest level's second warp pass, and
sign-off measures power and drop in that window. Drop and current density are local, so the warp pass, which draws
more in all but most of it in the west column, is judged as well, and each rail, strap and via is held to the worse
of the two windows. In release 1.4 the sweeps draw 63.49 mW (run 57) and the warp pass 70.70 mW (run 58). The east
column draws 23.26 mW in the sweeps against 9.41 mW in the warp pass, and the west column 11.29 mW against 28.30 mW.
The drop at 1.25 times peak is 0.446% in the sweeps and 0.512% in the warp pass, and the worst supply layer is a VDD
Metal1 rail at 0.764 of its derated limit in the warp pass and at 0.616 in the sweeps.

No macro column may draw more in MBIST than at its functional peak, the larger of the two windows' loads of that
column. The MBIST groups of section 8 are sized by macro operations a cycle against the sweeps and the warp passes,
and the rule is judged on the MBIST power of the final netlist by column.

11 Clock tree
=============

The clock enters on the north edge over the spine. A buffered trunk runs to the die centre and branches to each
channel and to the spine's quarters, with double-width, double-spacing wires above the leaf buffers. The leaf
buffers drive at most eight sinks, and both clock pins of every macro are sinks. The macro clock pins are clocked
about 0.5 ns ahead of the registers around them.

Each BIST clock gate serves wrappers in both columns. Its output drives a hub buffer at the gate, and the hub a
register tap at the mouth of each channel that the gate serves and a macro tap for that channel's ``A_BIST_CLK``
pins, so that the gated tree starts at the channel as the main tree does.

The insertion delay is held to at most 3.0 ns at every flop and macro clock pin in every mode and corner, to balance
with the ISP and DMA neighbours. The planned insertion delay is 2.2 ns at the slow corner. In release 1.1 (run 30)
the largest insertion delay is 2.328 ns at the slow corner and 1.109 ns at the fast one, and the largest clock slew
at the typical corner is 88.8 ps against 150.

12 Timing budgets
=================

12.1 Macro read path
--------------------

At the slow corner (1.08 V, 125 C) the 512x64 macro reads in 6.42 to 6.72 ns, depending on input slew and load, and
the 256-word macros in 5.1 to 5.3 ns. The margin left at the 512x64 for the wire from a data pin to its capture
register and for clock skew is derived below.

.. table:: Read-path budget at the slow corner, 512x64

   ========================================  ==========
   Item                                      ns
   ========================================  ==========
   Period                                    8.695
   Setup uncertainty                         -0.26
   Macro clock to output, 6.6 x 1.05 derate  -6.93
   Capture register setup                    -0.15
   Left for wire and skew                    1.36
   Macro clock 0.5 ns early                  +0.50
   Left with the early macro clock           1.86
   ========================================  ==========

12.2 Macro input hold
---------------------

The macros need about 1.05 ns of hold on ``A_DIN`` at the slow corner (0.85 ns on the address) and 0.41 ns at the
fast corner. A launch register's clock-to-output is about 0.4 ns at the slow corner and 0.16 ns at the fast.
Clocking the macro 0.5 ns ahead of its launch registers reduces the requirement to about 0.55 ns at the slow corner,
and the remaining 0.2 ns, with 0.05 ns of hold uncertainty, is padded on the launch nets with delay cells. That
padding (one or two cells on each of about 1,100 launch nets) is part of the instance estimate.

12.3 Port budgets
-----------------

The port budgets count from the mean clock arrival at the registers.

.. table:: Port budgets

   =========================  ===========  ============  ============
   Interface                  Clock        Input (ns)    Output (ns)
   =========================  ===========  ============  ============
   Tile stream ``s_tile_*``   ``clk``      3.5           3.9
   Flow stream ``m_flow_*``   ``clk``      3.5           3.9
   Register port ``reg_*``    ``clk``      4.3           4.3
   TAP signals ``tap_*``      ``tck``      50            50
   =========================  ===========  ============  ============

Every output is driven straight from a flip-flop.

12.4 Wire model and repair after routing
----------------------------------------

The flow estimates wires with a model fitted to sign-off's extraction of a routed database (run 25). The kit's
OpenROAD platform gives Metal5 0.086 fF/um and each cut 2 ohm, where the extraction reads 0.195 fF/um and sign-off
sets 20 ohm, so the platform's model read long nets 30% light and the flow's setup figure was 1.8 ns better than
sign-off's. The model used by the flow is listed below at the typical corner. Capacitance is scaled by 1.12 at the
slow corner and 0.88 at the fast one, as sign-off scales its SPEF.

.. table:: Wire model

   ======  ===============  ===========
   Layer   Capacitance      Resistance
   ======  ===============  ===========
   Metal2  0.169 fF/um      2.54 ohm/um
   Metal3  0.183 fF/um      1.54 ohm/um
   Metal4  0.166 fF/um      0.63 ohm/um
   Metal5  0.195 fF/um      0.68 ohm/um
   Via1-4  -                20 ohm
   ======  ===============  ===========

Routed nets that leave a channel detour around the macros, and no estimate before detailed routing sees all of
that. The repair after routing therefore works on extracted parasitics. Each round first buffers the driver of
every net that misses its slew or capacitance limit on the extracted wires, then repairs design rules, setup and
hold, legalizes the new and resized cells with every other cell locked, reroutes the changed nets and repairs
antennas. The extraction runs in a session of its own on a written copy of the database, because an extraction in
the routing session rewrites the wires and the incremental detailed route then rejects them.

13 Size
=======

The planned size was about 32,500 placed instances, including the clock tree, repair and hold buffers, and the
specification's cell ceiling is 65,000. The two-lane design holds 55,466 instances after the ECO (run 30), of which
39,145 are logic cells and 15,266 buffers. It exceeds the plan for three reasons, and no function was cut nor
padding added to change that. About 2,000 of the buffers split nets longer than 500 um (section 12.4), since run 25's
worst paths had single-strength drivers on 700 to 1,600 um of routed wire. Each of the fifteen macros keeps its own launch and capture registers at
its pins (3,329 named wrapper cells in run 25, nearly all registers), because no signal can cross a macro
vertically. The kit has no full-adder cell, so each multiplier of the warp and coefficient units maps to 800 to 930
cells. The counts of each synthesis and placement are recorded in ``runs/``.

14 Targets
==========

The targets are listed below with the check that measures each.

.. table:: Targets

   ===============================================================  ======================================
   Target                                                           Measured by
   ===============================================================  ======================================
   Setup at slow corner with 0.26 ns uncertainty, all modes         ``signoff`` timing
   Hold at slow and fast corners with 0.05 ns uncertainty           ``signoff`` timing
   Clock insertion delay at most 3.0 ns at every flop and macro     own script
   Port budgets as section 12.3                                     ``signoff`` timing
   Static IR drop at most 2% a rail at 1.25 times peak              ``signoff`` ir (1.6% at the peak)
   Straps and vias at most 60% of LEF DC limit at 1.25 times peak   own script
   At most 19,000 cycles a tile pair with two lanes                 testbench ``tile_cycles``
   ===============================================================  ======================================
