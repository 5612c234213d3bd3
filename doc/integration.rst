================================
krill-ofe Integration Datasheet
================================

1 Block
=======

``krill_ofe`` is the dense optical-flow engine of the camera vision ASIC, delivered as one flat hard block in IHP
SG13G2 for a core clock of 115 MHz. It takes tile pairs from the frame DMA and returns one flow vector a pixel to the
flow consumer. The function and the implementation budgets are given in the krill-ofe Optical-Flow Engine
Specification, and the ports, registers and stream formats in the krill-ofe Interface Specification.

The outline is given below. All coordinates in this datasheet are die coordinates in um, with the origin at the
lower-left corner of the block in its own orientation.

.. table:: Outline

   ======================  ===============================================
   Item                    Value
   ======================  ===============================================
   Die                     2,458.08 x 1,640.52 um (4,032,548 um2), 3:2
   Core                    x = 4.32 to 2,453.76 um, y = 3.78 to 1,636.74 um
   Core size               2,449.44 x 1,632.96 um, 5,103 sites by 432 rows
   ======================  ===============================================

The block contains the datapath, the register port, the memory BIST controller and its test data register (TDR),
eight scan chains, the clock gates and fifteen single-port SRAM macros of the PDK (three of 512x64, eight of 256x64
and four of 256x32). It contains no TAP controller, pads or clock source. The die is divided into three regions, given
below.

.. table:: Regions

   ============  ====================  ===========================================================================
   Region        x (um)                Contents
   ============  ====================  ===========================================================================
   West column   4.32 to 859.60        frame 1, the four frame-2 banks and the two coefficient banks, channels W1
                                       to W3
   Spine         869.60 to 1,647.28    register port, TDR, MBIST control and sequencer in the north, warp and
                                       coefficient units in the west half, relaxation lanes in the east half
   East column   1,657.28 to 2,453.76  eight flow banks in four pairs around channels E0 to E3
   ============  ====================  ===========================================================================

Each macro's launch and capture registers sit in the channel that its pins face.

The chip provides the connections listed below.

.. table:: Chip connections

   ======================================  =========================================================
   Chip side                               Block ports
   ======================================  =========================================================
   core clock tree, 115 MHz                ``clk``
   core reset                              ``rst_n``
   frame DMA, AXI4-Stream master           ``s_tile_*``
   flow consumer, AXI4-Stream slave        ``m_flow_*``
   register requester                      ``reg_*``
   IEEE 1149.1 TAP controller              ``tck``, ``trst_n``, ``tap_*``
   scan test access                        ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   TopMetal2 supply straps                 ``VDD``, ``VSS``
   ======================================  =========================================================

2 Pins
======

The signal pins lie on three edges and follow the data flow. The tile stream enters on the west edge at channel W1,
where frame 1 and the first frame-2 row are written. The flow stream leaves on the east edge at channel E1, near
mid-height. The clock, the resets, the register port, the TAP signals and the scan ports are on the north edge over
the spine. The north pins are on Metal2, and the west and east pins on Metal3.

The pin groups are listed below with the range that each occupies along its edge. The ranges are read from the
floorplan database of the two-lane design (``make floorplan``), and no later stage moves a pin. The LEF abstract
gives the box of each pin.

.. table:: Signal pins by edge

   =====================================================  =====  ============  =======  ========================
   Group                                                  Pins   Edge          Layer    Range (um)
   =====================================================  =====  ============  =======  ========================
   ``s_tile_tdata``, ``tvalid``, ``tlast``, ``tready``    67     west, x = 0   Metal3   y 1,133.06 to 1,188.70
   ``m_flow_tdata``, ``tvalid``, ``tlast``, ``tready``    67     east          Metal3   y 954.98 to 1,010.62
   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``       17     north         Metal2   x 885.98 to 901.54
   ``rst_n``, ``test_mode``                               2      north         Metal2   x 1,175.90 to 1,177.06
   ``tap_*``, ``tck``, ``trst_n``                         8      north         Metal2   x 1,177.82 to 1,184.74
   ``reg_*``                                              75     north         Metal2   x 1,185.50 to 1,256.74
   ``clk``                                                1      north         Metal2   x 1,258.46 to 1,258.66
   =====================================================  =====  ============  =======  ========================

Channel W1 spans y = 1,118.85 to 1,445.40 um and channel E1 y = 940.29 to 1,109.10 um, so each stream group lies
inside the channel that it feeds. A signal pin is 0.20 um wide and 0.72 um deep (``clk`` 0.80 um), and the pins of a
group are placed on a 0.96 um pitch. The north pins are held to the spine with 6 um of margin at each end.

The LEF abstract writes each occupied layer from Metal1 to TopMetal1 as one obstruction over the outline. Chip
routing can therefore cross the block on TopMetal2 only, and reaches each signal pin at the die edge.

3 Supply
========

The block has one supply, ``VDD`` with ``VSS``, at 1.20 V nominal (1.08 V at the slow corner and 1.32 V at the fast
corner). The chip feeds it from its own TopMetal2 straps, one for each net, which cross the block near mid-height with
``VDD`` above ``VSS``. Each strap drops onto five TopMetal1 pins of its net, spaced about a fifth of the core width
apart. A pin is 6.0 um wide and 10.0 um high and covers one TopMetal1 strap of the block.

The pin centres are given below. They are the sources of the sign-off IR analysis and agree with the floorplan
database.

.. table:: Supply pins on TopMetal1

   =====  ================================================  =============  ==================
   Net    Centre x (um)                                     Centre y (um)  Box in y (um)
   =====  ================================================  =============  ==================
   VDD    251.12, 704.72, 1,233.92, 1,687.52, 2,216.72      835.26         830.26 to 840.26
   VSS    213.32, 742.52, 1,196.12, 1,725.32, 2,178.92      805.26         800.26 to 810.26
   =====  ================================================  =============  ==================

The ``VDD`` strap must cover y = 830.26 to 840.26 um and the ``VSS`` strap y = 800.26 to 810.26 um across the
width, and each strap is joined to the pins of its net by TopVia2. The IR analysis of the block places its sources
at these pins and nowhere else, so the chip must not feed the grid at any other point.

The grid inside the block is given below. The Metal5 straps come in VDD and VSS pairs between two rails, so that
they clear the via stacks from the rails to TopMetal1.

.. table:: Power grid

   =========================  ========  ==========  =========================================================
   Layer                      Width     Pitch       Use
   =========================  ========  ==========  =========================================================
   Metal1                     0.44 um   3.78 um     cell rails, joined to TopMetal1 by via stacks
   Metal5, core               2.0 um    60.48 um    one VDD and VSS pair in each period
   Metal5, supply band        2.0 um    15.12 um    three more pairs a period within 60 um of the feed height
   Metal5, over the macros    2.0 um    16.0 um     to the macros' Metal4 supply pins
   TopMetal1                  6.0 um    75.6 um     vertical VDD and VSS straps, five of each carry a feed pin
   =========================  ========  ==========  =========================================================

The part runs at 125 C junction for fifteen years. The supply straps and vias are therefore held to 60% of their
technology LEF DC current limit at 1.25 times the peak power, and the static IR drop to 2% a rail at that load. The
peak is the sustained workload's finest-level sweeps, 63.49 mW at the typical corner (run 57). The finest level's
warp pass draws 70.70 mW (run 58), most of it in the west column, and each rail, strap and via is held to the worse
of the two windows. The figures of release 1.4 at 1.25 times each window's load are given below. They come from
sign-off's power and ir checks, scaled by ``make check-ir``, and from ``make check-em`` (run 58).

.. table:: Supply figures at 1.25 times the load, release 1.4

   =====  ======  ==================  ===========================================  ====================================
   Net    Window  Static drop         Largest current in a feed's TopMetal1 strap  Worst layer against the derated limit
   =====  ======  ==================  ===========================================  ====================================
   VDD    sweeps  0.436% (5.22 mV)    8.11 mA at x = 1,233.92 um                   Metal1 rail, 0.616
   VSS    sweeps  0.446% (5.35 mV)    8.14 mA at x = 1,196.12 um                   Metal1 rail, 0.584
   VDD    warp    0.483% (5.79 mV)    9.35 mA at x = 704.72 um                     Metal1 rail, 0.764
   VSS    warp    0.512% (6.14 mV)    10.07 mA at x = 742.52 um                    Metal1 rail, 0.671
   =====  ======  ==================  ===========================================  ====================================

The tightest margin is on Metal1 rails. In the sweeps the worst VDD rail lies beside a VDD feed in the spine
(1,237.45, 839.16 um) and the worst VSS rail in the east column (1,716.25, 691.74 um). In the warp pass the worst
VDD rail lies at the east column's north-west corner (1,662.65, 1,504.44 um) and the worst VSS rail in the east
column (1,712.09, 948.78 um). The check reports the worst point of each layer only, so the relaxation lanes in the
east half of the spine are within these figures but not reported apart. The east column draws 23.26 mW in the sweeps
and 9.41 mW in the warp pass, and each MBIST group draws at most 0.93 of the larger of the two in its macro column
(east column, groups 0 and 1). Releases 1.1 to 1.3 were signed off with the warp pass as the peak window, and their
drop and current were not solved in the sweeps.

4 Clocks
========

The block has two clocks, which are asynchronous to each other. The periods are given below by mode.

.. table:: Clocks

   =======  ==================  ==================  ==================  =======================================
   Clock    func                mbist               shift               Entry
   =======  ==================  ==================  ==================  =======================================
   ``clk``  8.695 ns (115 MHz)  8.695 ns (115 MHz)  40 ns (25 MHz)      north edge, x = 1,258.56 um
   ``tck``  100 ns              100 ns              100 ns              north edge, x = 1,183.68 um
   =======  ==================  ==================  ==================  =======================================

The ``clk`` pin is at the middle of the spine's north edge, above a buffered trunk that runs to the die centre and
branches to each channel and to the quarters of the spine. ``tck`` drives a root buffer at its pin, which clocks the
TDR. The uncertainty is 0.26 ns for setup and 0.05 ns for hold on both clocks in every mode.

The insertion delay is held to at most 3.0 ns at every flop and at both clock pins (``A_CLK`` and ``A_BIST_CLK``) of
every macro, in every mode at the slow and fast corners. The planned insertion is 2.2 ns at the slow corner. Inside
the block the macro clock pins are clocked 0.5 ns ahead of the registers of their wrappers, because the macro read
path and the macro input hold need that lead (krill-ofe Optical-Flow Engine Specification, section 12). The lead is
internal to the block and needs no action from the chip.

The chip must balance ``clk`` at the block as a sink with its own insertion delay. The Liberty models give that
insertion at each corner as the minimum and maximum clock tree paths from the ``clk`` pin, and ``tck`` likewise. The
chip's tree must deliver the edge to the ``clk`` pin early by that insertion, so that the block's registers are
clocked together with the ISP and DMA registers that face its ports.

The port budgets count from the mean clock arrival at the block's registers. An input delay is the time after that
clock edge at which the chip's signal reaches the pin, and an output delay is the time that the chip's path needs
from the pin to the next edge. A difference between the chip's clock at the facing registers and the block's mean
arrival is taken from these budgets. The budgets are listed below.

.. table:: Port budgets

   =============================  ========  ==============  ===============  ===============  ===============
   Ports                          Clock     Modes           Input max (ns)   Output max (ns)  Min, both (ns)
   =============================  ========  ==============  ===============  ===============  ===============
   ``s_tile_*``                   ``clk``   all             3.5              3.9              0.0
   ``m_flow_*``                   ``clk``   all             3.5              3.9              0.0
   ``reg_*``                      ``clk``   all             4.3              4.3              0.0
   ``scan_in``, ``scan_out``      ``clk``   func, mbist     4.3              4.3              0.0
   ``scan_in``, ``scan_out``      ``clk``   shift           10.0             10.0             0.0
   ``tap_*``                      ``tck``   all             50               50               0.0
   =============================  ========  ==============  ===============  ===============  ===============

Inputs are modelled as driven by ``sg13g2_buf_4`` and outputs as loaded by 10 fF, with 5% early and late derates on
cells and wires. Every output is driven straight from a flip-flop. ``test_mode`` and ``scan_en`` are constants in each
mode's constraints, so no path from them is timed and the tester must let them settle before the next ``clk`` edge.
The bounds on the two resets are given in section 5.

5 Resets
========

The block has one reset for each clock domain, and neither acts on the other domain. The resets are given below.

.. table:: Resets

   ==========  ==========  ================  =========================================  ===============  ==========
   Reset       Domain      Assertion         Release                                    Minimum low      Not reset
   ==========  ==========  ================  =========================================  ===============  ==========
   ``rst_n``   ``clk``     asynchronous      two-flop synchronizer on ``clk``,          4 ``clk``        TDR
                                             bypassed while ``test_mode`` is 1          periods
   ``trst_n``  ``tck``     asynchronous      direct, with ``tap_sel`` low               1 ``tck``        core
                                                                                        period
   ==========  ==========  ================  =========================================  ===============  ==========

``clk`` must run while ``rst_n`` is low, because the minimum length is counted in ``clk`` periods and the release
passes the synchronizer. While ``rst_n`` is low, and until the synchronizer releases, ``s_tile_tready``,
``m_flow_tvalid`` and ``reg_ack`` are low. No transfer is accepted at or before the second rising ``clk`` edge after
``rst_n`` rises, and a register request held from the first cycle after ``rst_n`` rises is served once the reset is
released. A core reset discards every pair in flight, returns the registers to their reset values and ends a memory
BIST run without a result. A frame DMA that continues a pair across a core reset loses that pair, since its remaining
beats are taken as a short pair and discarded.

In func and mbist ``rst_n`` reaches only the synchronizer, and its path from the pin is bounded to one core period
(8.695 ns). In shift it drives every core flop through the bypass. The tester must then release it with ``clk`` low,
and the path is bounded to half a shift period (20 ns).

``trst_n`` sets run, group, the shown result and the shift register of the TDR to 0, and ``tap_tdo`` is 0. Its path
is bounded to half a ``tck`` period (50 ns), and the TAP controller must hold ``tap_sel`` low when it releases
``trst_n``. A memory BIST run already started finishes and releases the memories, and its done is cleared at once.

6 Test access and memory BIST
=============================

6.1 TAP hookup
--------------

The TDR is a 20-bit data register of the chip's TAP controller, which selects it with an instruction of its own. The
TAP signals are connected as listed below. Each state signal is high while the TAP controller is in that state, and
the TDR acts on the rising edge of ``tck`` while ``tap_sel`` is high.

.. table:: TAP signals

   ===============  ====  ========================================================================
   Port             Dir   Chip connection
   ===============  ====  ========================================================================
   ``tap_sel``      in    instruction decode that selects the TDR
   ``tap_capture``  in    Capture-DR state
   ``tap_shift``    in    Shift-DR state
   ``tap_update``   in    Update-DR state
   ``tap_tdi``      in    TDI
   ``tap_tdo``      out   TDO multiplexer input for the TDR (bit 0 of the shift register)
   ===============  ====  ========================================================================

Shift moves the register one place toward ``tap_tdo``, with ``tap_tdi`` entering at bit 19. Update copies bits 2 to
0 into the run and group bits. When more than one state signal is high in a cycle, only the first of capture, shift
and update acts.

6.2 TDR fields
--------------

The fields are given below.

.. table:: TDR fields

   =======  ======================================  ========================
   Bits     Captured                                Updated
   =======  ======================================  ========================
   0        done                                    run
   2:1      tested group                            group
   17:3     fail bits, one a macro (fail bit 0 at   -
            bit 3)
   18       refused                                 -
   19       0                                       -
   =======  ======================================  ========================

6.3 Groups
----------

The macros are tested in four groups, given below with the mask of each group in the fail-bit field (bit i is fail
bit i, held in TDR bit i + 3). The run lengths are ``clk`` cycles at one operation a cycle, for March C- with a solid
and a checkerboard background, and include the 20 cycles in which the macros are handed to BIST and back.

.. table:: MBIST groups

   =====  ======================================  ===========  ==========  ==========================
   Group  Macros                                  Words swept  Fail bits   Run length
   =====  ======================================  ===========  ==========  ==========================
   0      frame 1, flow banks 0 to 2              512          ``0x00E1``  10,260 cycles (89.2 us)
   1      coefficient bank 0, flow banks 3 to 5   512          ``0x2700``  10,260 cycles (89.2 us)
   2      coefficient bank 1, flow banks 6 and 7  512          ``0x5800``  10,260 cycles (89.2 us)
   3      frame-2 banks 0 to 3                    256          ``0x001E``  5,140 cycles (44.7 us)
   =====  ======================================  ===========  ==========  ==========================

The times are the run lengths at 115 MHz.

6.4 Procedure
-------------

A test runs in the mbist mode, with ``test_mode`` and ``scan_en`` at 0 and ``clk`` at 115 MHz, while the block is
idle. Holding ``CTRL.ENABLE`` at 0 and letting the last pair finish keeps the block idle. The steps are the
following:

1. Update the TDR with run 0 and the group in bits 2:1, and hold run at 0 for at least 4 ``tck`` periods.
2. Update the TDR with run 1 and the same group. The rising synchronized run bit starts the test.
3. Poll by capture and shift until done (bit 0) is 1. Each scan passes Update-DR, so the bits shifted in must keep
   run at 1 and the group unchanged.
4. Read refused (bit 18), the tested group (bits 2:1) and the fail bits (bits 17:3) from the same capture.
5. Update the TDR with run 0 before the next test.

A group passes when done is 1, refused is 0, the tested group is the one requested and no fail bit of its mask is
set. While the test runs, ``s_tile_tready`` is low and ``STATUS.MBIST`` is 1.

A request made while a beat of a tile pair has been accepted, or while a pair is in process, is refused. No memory
is touched, ``ERRORS.MBIST_REFUSED`` is set and done is shown at once with refused set, the requested group in the
tested group field and the fail bits clear. A request made while an earlier test still runs, after ``trst_n`` or
after run was updated to 0, is refused in the same way. The refusal is shown at once, while the earlier test keeps
the memories until it ends, so ``s_tile_tready`` stays low and ``STATUS.MBIST`` 1 until then. A changed group while
run stays 1 starts nothing. With ``test_mode`` at 1 the memory enables are forced off, so a test then reports every
macro of its group as failing. A captured done of 1 always comes with the fail bits of the same run, so an earlier
pass is never shown as the result of a new request.

6.5 Scan
--------

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, stitched by placement, in the shift mode with
``test_mode`` and ``scan_en`` at 1 and ``clk`` at 25 MHz. The synchronizers, the reset synchronizer and the TCK-domain
flops are not scanned. No scan chain description is among the views, and the chain order follows from the
netlist.

7 Hand-off views
================

The views are built by ``make views`` into ``build/krill_ofe/views`` from the final database, and the target first
runs each earlier stage whose inputs have changed. They are build products and are not committed. The views are
listed below.

.. table:: Hand-off views

   ========================  ========================  ============================================================
   View                      File                      Built by
   ========================  ========================  ============================================================
   GDS                       ``final.gds``             final stage, KLayout merge of the routed DEF with the PDK's
                                                       cell and SRAM layouts, copied by ``make views``
   LEF abstract              ``krill_ofe.lef``         OpenROAD ``write_abstract_lef -bloat_occupied_layers``
   SPEF, one a corner        ``krill_ofe_slow.spef``,  OpenROAD ``extract_parasitics`` with the SG13G2 rules, cut
                             ``krill_ofe_typ.spef``,   resistance as in sign-off, capacitance scaled 1.12, 1.00
                             ``krill_ofe_fast.spef``   and 0.88 in the ``C_UNIT`` line
   Liberty, slow             ``krill_ofe_slow.lib``    OpenROAD ``write_timing_model``, 1.08 V 125 C
   Liberty, typical          ``krill_ofe_typ.lib``     OpenROAD ``write_timing_model``, 1.20 V 25 C
   Liberty, fast             ``krill_ofe_fast.lib``    OpenROAD ``write_timing_model``, 1.32 V -40 C (SRAM -55 C)
   Netlist                   ``final.v``               final stage, ``write_verilog``, copied by ``make views``
   Netlist with supply pins  ``final_power.v``         final stage, ``write_verilog -include_pwr_gnd``, copied by
                                                       ``make views``
   SDC, one a mode           ``krill_ofe_func.sdc``,   OpenROAD ``write_sdc`` of the mode's constraints with
                             ``krill_ofe_mbist.sdc``,  propagated clocks, slow corner
                             ``krill_ofe_shift.sdc``
   ========================  ========================  ============================================================

Each Liberty model is written in a session of its own from the routed database, the corner's cell and SRAM
libraries, the functional constraints with propagated clocks and the corner's SPEF. The models therefore time the
functional mode only. After ``write_timing_model`` the session rewrites VDD and VSS as supply pins (``pg_pin`` with
``pg_type`` primary_power and primary_ground), adds a ``voltage_map`` of each at the corner's voltage, and names them
as ``related_power_pin`` and ``related_ground_pin`` of every signal pin, in the form of the PDK's SRAM libraries.
The models of release 1.1 as first released (run 30) had plain input pins there; the views of both releases are now
built with supply pins.

``make check-views`` reads the views back. The pin lists of the three models, the LEF abstract and both netlists
must agree, and the LEF must carry the supplies on TopMetal1 only. Each model must declare VDD and VSS as supply
pins with its corner's voltage and relate every signal pin to them, OpenSTA must read it without a message, and the
LEF, the models and the netlist with supply pins must name the same supplies of the same kind. Each mode's SDC is read on the sign-off netlist
with the slow libraries, and no object may match nothing and no endpoint may be left unconstrained. Each SPEF must
name the design and carry its corner's scale.

8 Sign-off status
=================

The block is signed off in release 1.1 (commit 9feec41), release 1.2 (commit 647f2dc), release 1.3 (commit
6a9f585) and release 1.4 (commit 362f8f9). Release 1.4 is the one to integrate. Release 1.1's release run ended
SIGNOFF PASS with 30 checks passed on the database of run 30, one ``make signoff`` from an empty build
folder.

Release 1.2 is release 1.1 with ECO 1 (the krill-ofe ECO 1 Specification): the register ``STALL_CYCLES`` at 0x2C and
``ID`` 0x4B4F4602. Its pins, pin order, outline and every placed cell of release 1.1 are unchanged, as sign-off's
frozen check confirms, so the abstract, the floorplan and the supply connections above hold for both releases. Its
release run (run 38) ended SIGNOFF PASS with 32 checks passed, with setup +0.030 ns and hold +0.045 ns, port skew
0.411 ns against 0.5, and power 70.66 mW in the warp window. Run 40, one ``make signoff`` from an empty build folder
on the same commit, rebuilt both releases and signed off both, with the project's own checks passing on each. The
views of release 1.2 are built by ``make eco1-views`` into ``build/eco1/build/krill_ofe/views``, with the same names.
The weaknesses that remain are listed in the README, section Open items.

Release 1.3 is release 1.2 with ECO 2 (the krill-ofe ECO 2 Specification), which adds 62 spare clusters to the base
layers and changes no function: ``ID`` stays 0x4B4F4602. Its pins, pin order, outline, clock tree, netlist and every
placed cell of release 1.2 are unchanged but for the spares, as sign-off's frozen check confirms, so the abstract, the
Liberty models' pins and arcs and the supply connections above hold for it too. The spares carry no function and
must be kept by chip-level tools.

.. table:: Spare cells of release 1.3

   ==================  =============================================================================================
   Item                Value
   ==================  =============================================================================================
   clusters            62: 28 in the spine, 17 in the west column's channels, 17 in the east column's
   cells               744, 12 a cluster: one ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1``, ``sg13g2_nand2_1``,
                       ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1`` and ``sg13g2_buf_4``, two
                       ``sg13g2_inv_1``, one ``sg13g2_tiehi`` and two ``sg13g2_tielo``
   names               ``spare_N_ROLE`` for cells and ``spare_N_high``, ``spare_N_low_0``, ``spare_N_low_1`` for the
                       tie nets; every spare cell and tie net is ``dont_touch``
   connections         every input tied within its cluster, outputs open; the spare flip-flops' clocks held low and
                       resets high, outside the scan chains
   reach               every flip-flop within 225 um (Manhattan) of a complete cluster's centre
   area and leakage    10,349 um2; 0.13 uW at the typical corner
   ==================  =============================================================================================

The views of release 1.3 are built by ``make eco2-views`` into ``build/eco2/build/krill_ofe/views``, with the same
names. Its release run (run 47) ended SIGNOFF PASS with 32 checks passed, with setup +0.030 ns and hold +0.044 ns,
port skew 0.411 ns against 0.5, and power 70.67 mW in the warp window. Release 1.2's release run on the same commit
also ended SIGNOFF PASS with 32 passed. Run 48, one ``make signoff`` from an empty build folder on commit 6a9f585,
rebuilt all three releases and signed off all three, with the project's own checks passing on each.

Release 1.4 is release 1.3 with ECO 3 (the krill-ofe ECO 3 Specification). A memory BIST request made while an
earlier test still runs is refused (section 6.4), and ``ID`` reads 0x4B4F4603. Its pins, pin order, outline and
every placed cell of release 1.3 are unchanged, as sign-off's frozen check confirms, so the abstract, the floorplan
and the supply connections above hold for it too. It adds 365 cells, most of them round the MBIST controller, and
buffers on seven slow stages of the worst paths in the flow's timer. The spare cells stay as the table of spare
cells gives them, but for one more load on cluster 0's tie ``spare_0_low_0``, which makes the revision change. The
views of release 1.4 are built by ``make eco3-views`` into ``build/eco3/build/krill_ofe/views``, with the same
names. Its record run (run 57) ended SIGNOFF PASS with 31 checks passed, with setup +0.131 ns and hold +0.044 ns,
port skew 0.414 ns against 0.5, and power 63.49 mW in the sweep window, the peak that the supply figures of section
3 use. Its release run (run 60) ended SIGNOFF PASS with 32 checks passed. Run 67, one ``make signoff`` from an empty
build folder on commit 2472512, rebuilt all four releases byte for byte and signed off all four, with the project's
own checks passing on each, and the release run on commit 89011ed (run 69) ended SIGNOFF PASS with 32 checks passed.

Releases 1.1 to 1.3 answer a request made during a running test, after ``trst_n`` or after run was updated to 0,
with the earlier test's result. A tester of those releases must therefore wait until ``STATUS.MBIST`` is 0, update
run to 0 and only then request the next test.
