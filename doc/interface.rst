===================================
krill-ofe Interface Specification
===================================

1 Overview
==========

krill-ofe takes tile pairs on a 64-bit AXI4-Stream slave, returns one flow vector a pixel on a 64-bit AXI4-Stream
master, and is configured through a request/acknowledge register port. All three are synchronous to ``clk``. Memory
BIST is controlled through a 20-bit test data register (TDR) behind the chip's IEEE 1149.1 TAP, synchronous to
``tck``. Every output is driven straight from a flip-flop.

2 Ports
=======

The ports are listed below by interface. Directions are seen from krill-ofe.

.. table:: Ports

   =====================  =====  =====  =======  ==========================================================
   Port                   Dir    Width  Clock    Function
   =====================  =====  =====  =======  ==========================================================
   ``clk``                in     1      -        core clock, 115 MHz
   ``rst_n``              in     1      async    core reset, active low
   ``s_tile_tdata``       in     64     clk      tile beat, 8 pixels
   ``s_tile_tvalid``      in     1      clk      tile beat valid
   ``s_tile_tready``      out    1      clk      tile beat accepted when high with tvalid
   ``s_tile_tlast``       in     1      clk      last beat of a tile pair
   ``m_flow_tdata``       out    64     clk      flow beat, 2 pixels
   ``m_flow_tvalid``      out    1      clk      flow beat valid
   ``m_flow_tready``      in     1      clk      flow beat taken when high with tvalid
   ``m_flow_tlast``       out    1      clk      last beat of a tile pair's flow
   ``reg_req``            in     1      clk      register request
   ``reg_we``             in     1      clk      1 write, 0 read
   ``reg_addr``           in     8      clk      byte address
   ``reg_wdata``          in     32     clk      write data
   ``reg_ack``            out    1      clk      acknowledge, one cycle
   ``reg_rdata``          out    32     clk      read data, valid with ``reg_ack``
   ``tck``                in     1      -        test clock, 10 MHz
   ``trst_n``             in     1      async    test reset, active low
   ``tap_sel``            in     1      tck      TDR selected by the TAP
   ``tap_capture``        in     1      tck      Capture-DR
   ``tap_shift``          in     1      tck      Shift-DR
   ``tap_update``         in     1      tck      Update-DR
   ``tap_tdi``            in     1      tck      serial data in
   ``tap_tdo``            out    1      tck      serial data out (TDR bit 0)
   ``test_mode``          in     1      static   scan test mode
   ``scan_en``            in     1      clk      scan shift enable
   ``scan_in``            in     8      clk      scan chain inputs
   ``scan_out``           out    8      clk      scan chain outputs
   =====================  =====  =====  =======  ==========================================================

``test_mode`` and ``scan_en`` are 0 in functional use. ``scan_in`` is not used by the RTL and ``scan_out`` is 0 in
the RTL. The chains are stitched in the layout.

3 Tile stream
=============

3.1 Beat format
---------------

A tile pair is 512 beats: 256 beats of frame 1, then 256 beats of frame 2, each frame in raster order with eight
pixels a beat. Beat b of a frame (0 to 255) holds row b >> 3, pixels x = 8 (b mod 8) to 8 (b mod 8) + 7, with pixel
x in bits 8 (x mod 8) + 7 to 8 (x mod 8). ``s_tile_tlast`` marks the 512th beat.

3.2 Flow control
----------------

A beat is transferred in a cycle where ``s_tile_tvalid`` and ``s_tile_tready`` are both high. ``s_tile_tready`` is
low in the following cases:

- while the core is in reset (section 6);
- between pairs, while ``CTRL.ENABLE`` is 0 (ENABLE is looked at only before a pair's first beat, so a pair whose
  first beat has been accepted is always received in full);
- while memory BIST owns the memories;
- while the pair in process still needs the frame memories, which is until its last warp pass (level 0, second pass)
  has finished reading them;
- while a received pair waits for the processing of the previous pair to finish.

In every other cycle ``s_tile_tready`` is high, from the cycle after the last of these cases ends. The next pair can
therefore be received while the current pair runs its last four sweeps and sends its flow. ``s_tile_tready`` is low
for at least one cycle after every beat with tlast. A write that sets or clears ENABLE reaches ``s_tile_tready`` one
cycle after its acknowledge cycle, so a beat offered in the cycle just after an acknowledge that clears it can still
start a pair.

3.3 Framing
-----------

``s_tile_tlast`` always ends a pair, and beats are counted from the first beat after the previous tlast or after
reset.

.. table:: Framing outcomes

   =========================================  ==============================================================
   Input                                      Outcome
   =========================================  ==============================================================
   tlast on beat 512                          good pair, processed, 1,024 flow beats
   tlast on beat n < 512                      short pair, discarded, ``ERRORS.SHORT`` set; the next beat
                                              starts a new pair
   beat 512 without tlast                     long pair, discarded together with every beat through the next
                                              tlast, ``ERRORS.LONG`` set
   =========================================  ==============================================================

``ERRORS.SHORT`` is set at the second rising ``clk`` edge after the edge that takes a short pair's tlast beat, and
``ERRORS.LONG`` at the second edge after the edge that takes beat 512 of a long pair. A discarded pair produces no
flow beats, is not counted in ``TILE_COUNT`` and does not change the parameters in force. While a long pair is being discarded ``s_tile_tready`` stays high. A DMA that restarts in mid-pair after a
core reset is realigned by its next tlast: the rest of the old pair is taken as a short pair and discarded.

4 Flow stream
=============

A good pair gives 1,024 beats. Beats go x = 0 to 63 within a row pair and row pairs r = 0 to 15 top to bottom. The
beat for (x, r) is shown below. u and v are signed 16-bit with 8 fractional bits.

.. table:: Flow beat

   ======  ===================
   Bits    Content
   ======  ===================
   15:0    u of pixel (x, 2r)
   31:16   v of pixel (x, 2r)
   47:32   u of pixel (x, 2r+1)
   63:48   v of pixel (x, 2r+1)
   ======  ===================

``m_flow_tlast`` marks beat 1,024. While ``m_flow_tvalid`` is high and ``m_flow_tready`` low, ``m_flow_tdata`` and
``m_flow_tlast`` are held. Flow beats leave in the order the pairs were received.

5 Register port
===============

5.1 Handshake
-------------

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``.
``reg_ack`` is high for exactly one cycle, the cycle after ``reg_req`` is first seen high, and read data is valid in
that cycle. ``reg_req`` high in the cycle after an acknowledge cycle is a new request. A write takes effect at the
clock edge that ends its acknowledge cycle. ``reg_addr`` is a byte address, the registers lie at multiples of 4 and
``reg_addr[1:0]`` is ignored.

5.2 Register map
----------------

The registers are listed below.

.. table:: Registers

   ======  =================  ======  ==========  =========================================================
   Offset  Name               Access  Reset       Fields
   ======  =================  ======  ==========  =========================================================
   0x00    ``ID``             RO      0x4B4F4603  identity; revision byte [7:0], 0x03 in release 1.4
   0x04    ``CTRL``           RW      0x0         [0] ENABLE: accept new tile pairs
   0x08    ``ALPHA2``         RW      0x100       [11:0] alpha squared; a write stores max(wdata[11:0], 16)
   0x0C    ``STATUS``         RO      0x0         [0] LOADING, [1] PROCESSING, [2] MBIST, [3] PENDING
   0x10    ``ERRORS``         W1C     0x0         [0] SHORT, [1] LONG, [2] MBIST_REFUSED, [3] ADDRESS
   0x14    ``TILE_COUNT``     RO      0x0         good pairs whose last flow beat has been taken, wrapping
   0x18    ``PAIR_CYCLES``    RO      0x0         cycles of the last completed pair
   0x1C    ``LOAD_CYCLES``    RO      0x0         [15:0] load cycles, [31:16] pyramid cycles
   0x20    ``WARP_CYCLES``    RO      0x0         cycles of the six warp passes of the last completed pair
   0x24    ``SWEEP_CYCLES``   RO      0x0         cycles of the 24 sweeps of the last completed pair
   0x28    ``OUTPUT_CYCLES``  RO      0x0         cycles of the output phase of the last completed pair
   0x2C    ``STALL_CYCLES``   RO      0x0         stalled cycles of that output phase, from release 1.2
   ======  =================  ======  ==========  =========================================================

The unused bits of every register read 0. A read of an unmapped offset returns 0 and sets ``ERRORS.ADDRESS``. A write
to a read-only register or to an unmapped offset changes nothing but ``ERRORS.ADDRESS``.

STATUS reports LOADING while a pair is partly received or its pyramid is being built, PROCESSING while a pair is in
its warp passes, sweeps or output, MBIST while memory BIST owns the memories and PENDING while a received pair waits
for processing. LOADING is also 1 while a long pair is discarded. A pending pair's first warp pass waits until the
current pair's last flow beat is taken.

PAIR_CYCLES counts from the cycle in which the pair's first beat is accepted to the cycle in which its last flow beat
is taken, both included, and saturates at 2^32 - 1. Because the next pair is received while the current one is
processed, PAIR_CYCLES exceeds the interval between pairs in sustained operation. LOAD_CYCLES holds the load and
pyramid counts of the last pair that entered processing. The load runs from the first beat accepted to the last frame
write, and its field saturates at 0xFFFF. Every phase count includes both its start cycle and its done cycle.
WARP_CYCLES and SWEEP_CYCLES are 16-bit sums, zero-extended. OUTPUT_CYCLES runs from the output start to the last
flow beat taken and saturates at 2^32 - 1. PAIR_CYCLES, WARP_CYCLES, SWEEP_CYCLES, OUTPUT_CYCLES and STALL_CYCLES
take a pair's values at the ``clk`` edge after the one that takes its last flow beat, and TILE_COUNT one edge later.

STALL_CYCLES (release 1.2) counts the cycles of the same output phase in which ``m_flow_tvalid`` is high and
``m_flow_tready`` low, and saturates at 2^32 - 1. It is loaded in the same cycle as OUTPUT_CYCLES, so the two always
describe the same pair, and it never exceeds OUTPUT_CYCLES - 1,024 while OUTPUT_CYCLES is below 2^32 - 1. Together
they tell a slow consumer of the flow stream from a slow pair. In release 1.1 offset 0x2C is unmapped, and ID reads
0x4B4F4601. Releases 1.2 and 1.3 read 0x4B4F4602.

5.3 Parameters
--------------

The pair's alpha squared is sampled into a pending copy in the cycle its first beat is accepted, and becomes the
active copy when the pair's first warp pass starts. A write to ``ALPHA2`` that ends in the same cycle as that first
beat is not sampled. A write during a pair therefore takes effect from the first pair whose first beat is accepted
after the write.

5.4 Collisions
--------------

The outcome where two events meet on one register is fixed as follows.

.. table:: Register collisions

   ==============================================================  =============================================
   Events in the same cycle                                        Outcome
   ==============================================================  =============================================
   write of 1 to an ``ERRORS`` bit and the event that sets it      the bit stays set
   write to ``ALPHA2`` and the first beat of a pair                the pair samples the old value
   read of a counter and its update                                the read returns the value before the update
   read of ``STALL_CYCLES`` and its update (release 1.2)           the read returns the value before the update,
                                                                   as for ``OUTPUT_CYCLES`` in the same cycle
   read of ``ERRORS`` and an event setting a bit                   the read returns the value before the event
   ==============================================================  =============================================

6 Resets
========

6.1 Core reset
--------------

``rst_n`` asserts asynchronously and is released through a two-flop synchronizer, which ``test_mode`` bypasses. It
must stay low for at least 4 ``clk`` periods. A core reset discards every pair in flight and every received beat,
returns every register to its reset value and ends any memory BIST run without a result. While ``rst_n`` is low, and
until the synchronizer releases, ``s_tile_tready``, ``m_flow_tvalid`` and ``reg_ack`` are low and no transfer is
accepted. No transfer is accepted at or before the second rising ``clk`` edge after ``rst_n`` rises. A request held
from the first cycle after ``rst_n`` rises is acknowledged in the cycle that begins at the third rising ``clk`` edge
after the rise.

The core reset does not reset the TDR. Its run and group bits keep their values, and the result it shows is cleared
once it has seen the core's done low (section 7.3). Because the run synchronizer resets to 1, a run bit held at 1
across a core reset starts no test.

6.2 Test reset
--------------

``trst_n`` resets the TCK domain asynchronously: run, group, the shown result and the shift register become 0 and
``tap_tdo`` is 0. It must stay low for at least 1 ``tck`` period. While it is low the TDR ignores capture, shift and
update. It does not reset the core. A memory BIST run already started finishes and releases the memories, and its
done is cleared at once because the synchronized run bit is 0.

7 Test data register
====================

7.1 Operation
-------------

The TDR acts on the rising edge of ``tck`` when ``tap_sel`` is high. Capture loads the capture value into the 20-bit
shift register, shift moves it one place toward ``tap_tdo`` with ``tap_tdi`` entering at bit 19, and update copies
bits 2 to 0 into the update stage. If several of ``tap_capture``, ``tap_shift`` and ``tap_update`` are high in one
cycle, only the first of them in that order acts. ``tap_tdo`` is bit 0 of the shift register.

.. table:: TDR fields

   =======  ======================  ========================================================
   Bits     Captured                Updated
   =======  ======================  ========================================================
   0        done                    run
   2:1      tested group            group
   17:3     fail bits, one a macro  -
   18       refused                 -
   19       0                       -
   =======  ======================  ========================================================

The fail bit of each macro is given below.

.. table:: Fail bits

   ========  ====================================
   Fail bit  Macro
   ========  ====================================
   0         frame 1
   1 to 4    frame-2 banks 0 to 3
   5 to 8    flow banks 0 to 3 (copy 0)
   9 to 12   flow banks 4 to 7 (copy 1)
   13, 14    coefficient banks 0 and 1
   ========  ====================================

7.2 Running a test
------------------

A test is requested by updating run from 0 to 1 with the group in bits 2:1. The four groups (0 to 3) are those of
the Specification, section 8. Run must stay 0 for at least 4 ``tck`` periods before it is set to 1, and must stay 1
while the tester polls for done. A request is accepted only while no beat of a tile pair has been accepted and no
pair is in process. Otherwise it is refused: no memory is touched, ``ERRORS.MBIST_REFUSED`` is set and done is
reported at once with refused set, the requested group in the tested group field and the fail bits clear. A request
made while an earlier test still runs, after ``trst_n`` or after run was updated to 0, is refused in the same way,
and the earlier test's end then changes neither done nor the result. A changed group while run stays 1 starts
nothing. The core acts on a request at the third rising ``clk`` edge after the Update-DR edge and lowers
``s_tile_tready`` one edge later. A first beat accepted before ``s_tile_tready`` falls refuses the request.

An accepted test runs March C- with a solid and a checkerboard background on every macro of the group at one
operation a cycle. Groups 0 to 2 each hold a 512-word macro and take 10 x 512 x 2 = 10,240 operations, and group 3
holds only 256-word macros and takes 10 x 256 x 2 = 5,120. An accepted test takes its March C- operations and 20
cycles of hand-over, 10,260 cycles for groups 0 to 2 and 5,140 for group 3. While it runs ``s_tile_tready`` is low
and ``STATUS.MBIST`` is 1. A failing macro sets its fail bit. With ``test_mode`` high the memory enables are forced
off, so a test then reports every macro of its group as failing.

7.3 Result
----------

The core sets done at the end of the test and clears it whenever the synchronized run bit is 0. The TCK domain
synchronizes done, copies the fail bits, the tested group and refused on its rising edge, and shows done only once
that copy is made, at the sixth rising ``tck`` edge after the core sets it. The other captured fields are valid only
while done is 1. The shown done and the copied fields clear when the synchronized done is 0. A captured done of 1 is
therefore always reported together with the fail bits of the same run.
