=============================
krill-ofe ECO 2 Specification
=============================

1 Change
========

ECO 2 makes release 1.3 from release 1.2 (commit 647f2dc, runs 37 and 40). It adds spare cells to the base layers,
so that a later fix can be made in the metal layers alone, and changes nothing else: release 1.3 behaves exactly as
release 1.2, and ``ID`` stays 0x4B4F4602. No port, pin, clock, mode, memory, register or timing budget changes.

The spares are added to release 1.2's final database as ``make`` rebuilds it, in the same way as ECO 1 was made on
release 1.1's. No RTL or bench changes, so ECO 2 has no patch. Its sign-off reference is release 1.2's: the patched
copy's design description, bench and synthesized netlist in ``build/eco1``.

2 Spare cluster
===============

A metal-only fix of this design's control and register logic rewires a few gates beside one register or a small
group of registers. The fixes that the cluster must serve, and the cell that each takes, are given below. Every
spare is a cell that the block already uses, so that its views, models and sign-off rules are those of the released
layout.

.. table:: Cells of one cluster

   ====================  =====  ===========================================================================
   Cell                  Count  Serves
   ====================  =====  ===========================================================================
   ``sg13g2_sdfrbpq_1``  1      a counter bit, a pipeline stage or a state bit, with the block's own reset
   ``sg13g2_mux2_1``     1      a changed select, a hold (feedback) path or a read multiplexer input
   ``sg13g2_nand2_1``    1      a decode term
   ``sg13g2_nor2_1``     1      a decode term or an active-low gated enable
   ``sg13g2_xor2_1``     1      a counter toggle, a compare or a polarity under control
   ``sg13g2_a21oi_1``    1      an enable with hold, a set or clear term, or an AND-OR in one stage
   ``sg13g2_inv_1``      2      polarity, or with a gate a missing AND, OR or complement
   ``sg13g2_buf_4``      1      drive repair on a net that a fix lengthens, or hold delay
   ``sg13g2_tiehi``      1      inputs held high, and a high constant for a fix
   ``sg13g2_tielo``      2      inputs held low, and a low constant for a fix
   ====================  =====  ===========================================================================

The flip-flop is the block's scan flop with reset, so that a spare register keeps the block's reset and test
behaviour once a fix connects its scan pins. The buffer is the repair buffer size of the block: ``sg13g2_buf_1`` is
kept out of repair (flow setup), and ``sg13g2_buf_2`` drives about half as far. The cluster holds 12 cells of
166.9 um2, 44.2 um of row length, and leaks 2.07 nW at the typical corner and 8.69 nW at the slow one (Liberty
cell leakage).

Every input is tied to a tie cell of its own cluster, and each tie cell holds at most 8 inputs, the Liberty fanout
limit that sign-off applies to every net. The 20 inputs therefore take three tie cells. The flip-flop's clock is held
low and its reset high, both inactive, and its scan enable low.

.. table:: Tie-off

   ================  ====================================================================  =====
   Tie cell          Inputs                                                                Loads
   ================  ====================================================================  =====
   ``tie_low_0``     flip-flop ``D``, ``SCD``, ``SCE``, ``CLK``; mux ``A0``, ``A1``, ``S``  7
   ``tie_low_1``     NOR2 ``A``, ``B``; XOR2 ``A``, ``B``; AOI21 ``A1``, ``A2``, ``B1``;   8
                     first inverter ``A``
   ``tie_high``      flip-flop ``RESET_B``; NAND2 ``A``, ``B``; second inverter ``A``;     5
                     buffer ``A``
   ================  ====================================================================  =====

``tie_low_0`` and ``tie_high`` keep one and three loads of room, so that a fix can also take a constant from the
cluster. Outputs stay open. Each cluster is named
``spare_N_`` (N from 0), followed by the cell's role: ``spare_N_flop``, ``spare_N_mux``, ``spare_N_nand``,
``spare_N_nor``, ``spare_N_xor``, ``spare_N_aoi``, ``spare_N_inv_0``, ``spare_N_inv_1``, ``spare_N_buffer``,
``spare_N_tie_high``, ``spare_N_tie_low_0`` and ``spare_N_tie_low_1``, with nets ``spare_N_high``, ``spare_N_low_0``
and ``spare_N_low_1``. The names survive into the netlist, the DEF and the views.

Every spare cell is set ``dont_touch``, so that no later repair sizes, buffers or removes it. The spare flip-flops
are outside the scan chains, since they carry no function, and a chain through them would lengthen the tester's
shift for nothing. The project's scan shift, insertion and views checks therefore leave out the flip-flops named
``spare_*`` and print how many they left out.

3 Reach of a metal-only connection
==================================

A fix that uses a spare cell adds one stage to a register's path, and the spare drives its wire with no buffer,
since a buffer would need a base-layer change. The wire from the logic to the spare's input is driven by a cell of
the block, and the wire from the spare's output to the register by the spare, so each spans the distance from the
register's neighbourhood to the cluster once. The spare's stage is held to 0.70 ns at the slow corner, 8% of the
8.695 ns period. The slowest cluster gate is ``sg13g2_xor2_1``, whose output rises in 0.589 ns into 39 fF and
0.824 ns into 64.8 fF at an input slew of 0.33 ns (Liberty, slow corner), so it meets 0.70 ns up to 51 fF. Less one
input pin (3 fF), that leaves 48 fF of wire, and at the flow's 0.180 fF/um for signal wire, scaled by 1.12 at the
slow corner as sign-off scales it, 239 um. Every register of the block must therefore lie within 225 um of a
complete cluster, measured in Manhattan distance from the register's centre to the mean of the cluster's cell
centres, and every cell of a cluster within 25 um of that mean. The wire's own delay is small against the gate's:
239 um at 2.07 ohm/um and 48 fF adds about 12 ps.

The figure is set by the gate, and the layout then shows what it allows. Release 1.2's spine is most crowded at its
north edge (the register port, the sequencer and ECO 1's counters), where no compact cluster fits within 221 um of
the last 13 registers, because no row there has a free run for a spare flip-flop (16.8 um). A reach of 150 um, or
of 106 um for a stage of 0.65 ns counted twice, cannot be met there with complete clusters.

4 Count and places
==================

Clusters sit in free sites of the spine and of the macro channels. Candidate sites are the points of a regular
diamond lattice of 15 um pitch that lie 12 um or more from every macro, so that the cells land in rows outside the
halos. The sites are the fewest candidates that cover every flip-flop, taken greedily: the first is the candidate
nearest the centre of the read data registers that takes a complete cluster (section 5), and each next one the
candidate that reaches the most flip-flops still unserved within 222 um. A cluster's flip-flop goes into the free
run nearest the site, within 6 rows and 40 um, and the other cells, widest first, into the free sites nearest the
flip-flop. A site whose cells do not fit, or whose cells spread more than 25 um from their centre, is dropped, and a
flip-flop counts as served once it lies within 225 um of a placed cluster's centre. ``flow/krill_ofe/eco2_sites.py``
makes the choice from release 1.2's final DEF, and ``eco2.tcl`` places the cells in the sites that it gives, then
legalizes them with every start cell locked.

Release 1.2 has 55,945 placed cells without fill, of which 6,737 are flip-flops, spread along both pin edges of
every channel and over the whole spine. The register spread and the free space, not the area, set the count, which
is given below for release 1.2's layout as ``make`` rebuilds it.

.. table:: Spare count on release 1.2

   ===================================  =================================================
   Item                                 Value
   ===================================  =================================================
   candidate lattice points             5,381
   sites dropped                        57
   clusters                             62
   spare cells                          744, 1.3% of the placed cells
   farthest flip-flop                   223.6 um from a cluster's centre
   area                                 10,349 um2, 1.0% of the standard-cell area
   leakage                              0.13 uW typical, 0.54 uW slow
   ===================================  =================================================

The utilization before and after is given in the ECO 2 record.

5 Register read path
====================

Cluster 0 lies 42.4 um from the centre of the read data registers ``u_regs.reg_rdata``, in the spine's crowded north,
the nearest place that takes a complete cluster, so that its spares sit by the register port's read multiplexer and
the read correction of ECO 1, which forms the revision bits of ``ID``. ECO 3 will raise the revision from 0x02 to
0x03 by metal alone, as follows.

In release 1.2's netlist, ECO 1's correction turns the released identity's bits 1 and 0 from 01 to 10 with two gates
on the identity read strobe ``eco1_correction_net_66``, the output of ``eco1_correction_68`` (``sg13g2_and2_1``, the
read request and the word 0x00 decode). ``eco1_correction_63`` (``sg13g2_or2_1``) sets bit 1, and
``eco1_correction_62`` (``sg13g2_nor2b_2``) clears bit 0: its output ``eco1_correction_net_67`` is the released
bit 0, ``_00223_`` on ``B_N``, masked by the strobe on ``A``. It feeds input ``B1`` of the AND-OR cell
``eco1_correction_71``, whose output ``eco1_correction_net_1`` is the next state of ``u_regs.reg_rdata[0]``.

Revision 0x03 needs bit 0 set again for a read of word 0x00, and the released bit 0 is already 1 there. The change
is therefore one pin: ``eco1_correction_62/A`` is cut from ``eco1_correction_net_66`` and joined to cluster 0's
``spare_0_low_0`` (driven by ``spare_0_tie_low_0``, which keeps room for one load). The NOR2B then passes the
released bit 0, and the read of word 0x00 returns 0x4B4F4603. No other word changes, since the strobe is low for
every other read. No gate is added to any path: the strobe loses one load, and the path through ``B_N`` to
``reg_rdata[0]`` keeps its cells.

A revision bit that the released identity holds at 0 would take spare gates instead: a NOR2 of the released bit and
the strobe, and an inverter, from cluster 0, into the AND-OR cell's ``B1``. That adds two stages, about 0.35 ns at the
slow corner, on the register port's read path, whose bits have as little as 0.15 ns to spare (``reg_rdata[7]``,
ECO 1 Specification, section 6). Such a change would need the AND-OR cell's fast input, or a slack check first.

A fix cuts a spare's input from its tie and joins it to the logic. The ECO script that makes it first clears
``dont_touch`` on the spare cells and tie nets that it rewires, since OpenDB refuses to disconnect a pin of a
``dont_touch`` instance or net (ODB-0370, ODB-0372).

6 ECO flow
==========

``make eco2`` runs ``flow/krill_ofe/eco2.tcl`` on release 1.2's final database in a copy of the flow scripts in
``build/eco2``. The steps are listed below. Fill handling, legalization with the start cells locked, the changed
nets' reroute, the antenna rounds and the search for open nets are the steps of ``flow/krill_ofe/eco_steps.tcl``,
which ``eco1.tcl`` sources too.

1. The fill is removed, and the start cells and nets are recorded.
2. Each cluster's twelve cells are created in the free sites that ``eco2_sites.py`` gives, their ties connected, and
   legalized with every start cell locked. Every spare cell and tie net is set ``dont_touch``.
3. Only the new nets are routed, incrementally, though the router moves start nets beside them to make room, and
   the antennas are checked and repaired.
4. The fill goes back in, a copy is extracted, and any net whose resistor network leaves pins apart is routed again.
5. The released final stage, GDS stream and views run in the copy.

No repair round follows: no start net gains a load, so no released path changes except by coupling to the new tie
nets, and sign-off judges that.

7 Frozen figures and ceilings
=============================

Sign-off's frozen check compares the final ECO database with release 1.2's final database as ``make`` rebuilds it.
It keeps the items below. Each ``except`` names the spare and tie cells only (``spare_*``), because they are the
ECO's only cells but for any antenna diode that a rerouted start net needs, which the frozen check does not count.

.. table:: Frozen items

   ==============  ==========================================================================================
   Item            Kept
   ==============  ==========================================================================================
   ``ports``       every port of release 1.2
   ``pins``        the shapes of the block's pins
   ``pin_order``   their edges and order
   ``outline``     die and core
   ``placement``   every start cell in its place; fill is not counted
   ``clock_tree``  the tree's cells, places and sinks
   ``logic``       every start cell's function and connections
   ``netlist``     every start cell and connection
   ==============  ==========================================================================================

The targets are goals on the frozen figures.

.. table:: ECO targets

   ==================  =======  ===================================================================================
   Figure              Ceiling  Derivation
   ==================  =======  ===================================================================================
   ``cells_moved``     0        no start cell moves
   ``cells_removed``   0        no start cell is removed
   ``cells_resized``   0        no start cell is sized
   ``cells_added``     744      62 clusters of 12 cells; a tie net needs no antenna diode, since it is short and
                                driven by the tie cell's diffusion
   ``nets_rerouted``   700      the 186 new tie nets, and start nets beside the clusters that the router moves to
                                make room: ECO 1 moved about one such net for two added cells (224 for 477), which
                                gives about 350 for 744
   ==================  =======  ===================================================================================

8 Verification
==============

``signoff/krill_ofe_eco2.toml`` signs off release 1.3 with release 1.2's limits, feed points, design description,
bench and synthesized netlist, so that equiv proves the layout with its spares against release 1.2's function. The
project's own checks run on the ECO 2 database as on the others, with the MBIST netlist check expecting ``ID``
0x4B4F4602, and the scan shift, insertion and views checks leave out the flip-flops named ``spare_*`` and print how
many they left out.

One more check measures the spares on the final database (``make check-spares``): the cluster count (62) and cells
by type, every cluster complete and within 25 um of its centre, every flip-flop within 225 um of a complete cluster,
every spare input tied within its cluster, no tie over 8 loads, outputs open, and every spare cell ``dont_touch``.
``make check-spares-fault`` runs it on a damaged copy of the database, with one cluster removed and one input left
open, and passes only when the check fails on both.
