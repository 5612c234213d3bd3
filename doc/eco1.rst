=============================
krill-ofe ECO 1 Specification
=============================

1 Change
========

ECO 1 makes release 1.2 from release 1.1 (commit 9feec41, run 30). It adds the read-only register ``STALL_CYCLES`` at
offset 0x2C and raises the revision byte of ``ID`` to 0x02, as the krill-ofe Interface Specification, section 5.2,
gives. No port, pin, clock, mode, memory or timing budget changes. The change is made on release 1.1's routed
database, and release 1.1's RTL and scripts stay as released, so that ``make`` still rebuilds release 1.1 and signs
it off from the same checkout.

The RTL change is the patch ``eco/eco1/rtl.patch``, and the bench change ``eco/eco1/tb.patch``. ``make eco1-src``
applies them to a copy in ``build/eco1``, never to the checkout. The changes are listed below.

.. table:: RTL change

   =================  ==========================================================================================
   Unit               Change
   =================  ==========================================================================================
   ``ofe_flow_out``   one register ``stall`` holds ``m_flow_tvalid & ~m_flow_tready`` of the cycle before
   ``ofe_seq``        32-bit ``stall_sum`` counts the strobe over the cycles that ``output_sum`` counts and
                      saturates; 32-bit ``stall_cycles`` is loaded with it when ``output_cycles`` is loaded
   ``ofe_regs``       word 0x0B reads ``stall_cycles`` and is mapped read-only; ``IDENTITY`` is 0x4B4F4602
   ``krill_ofe``      wiring of the strobe and the count
   =================  ==========================================================================================

The strobe is registered at the port, so that ``m_flow_tready`` reaches one more flip-flop only. It lags the stream
by one cycle. The output never stalls in its start cycle, since ``m_flow_tvalid`` is low there, nor in its last
handshake, so the lagging strobe counted over the output counter's cycles counts every stall of the phase.

2 Netlist patch
===============

The patched copy is synthesized by the block's own synthesis script (``build/eco1/build/krill_ofe/synth.v``). That
netlist is sign-off's reference for ECO 1 (``files.synth``), but it is not laid out: a new synthesis maps every cone
afresh, and 38,934 logic cells of release 1.1 became 38,875 different ones. The ECO instead changes only the logic
that differs, in four steps.

1. ``eco1_diff`` elaborates the released and the patched RTL without optimization and compares every register bit's
   next-state logic by its structure, with internal names left out. It finds 6,855 register bits in both, 65 added
   and none removed, and 33 whose next state differs: ``reg_rdata[31:0]`` and ``ERRORS.ADDRESS``.
2. The added registers (``u_flow_out.stall``, ``u_seq.stall_sum[31:0]``, ``u_seq.stall_cycles[31:0]``) take their
   fan-in cones from the patched netlist, up to the registers, ports and macros of release 1.1, and without its
   buffers. The cones are mapped again for a third of the clock period (``eco1_cones``). In ABC's own model that
   left them at 4.3 ns, as before, because the block's synthesis, which times no wires, had left the counter's carry
   rippling through groups of three and four bits; placement and sizing close the path (section 6).
3. The changed registers keep their released cones. A correction of 47 cells, drawn in cells in
   ``eco/eco1/read_correction.sv``, turns the released next states into the patched ones. A read of word 0x0B ORs
   ``stall_cycles`` into the read data, which the released multiplexer leaves 0 there. A read of word 0x00 turns bits
   1 and 0 of the identity from 01 to 10. An acknowledged read of word 0x0B keeps ``ERRORS.ADDRESS`` as it was. Each
   released next state passes through one AND-OR cell (``sg13g2_a21o_1``, on its fast input) placed beside its
   register, because the released path from ``reg_addr`` to ``reg_rdata[15]`` had 0.40 ns to spare (run 30). The patch
   list stops unless the correction drives exactly the changed registers that step 1 found.
4. ``flow/krill_ofe/eco1.tcl`` puts the cells into release 1.1's final database.

Sign-off's equiv then compares the final netlist with the patched netlist register by register, which proves the
correction and the copied cones together.

3 Size
======

The patch's size follows from the change, and the ceilings of section 7 rest on it. The counts of run 33 are given
beside the derivation.

.. table:: Cells added

   =========================  ==============================================================  ==========
   Item                       Derivation                                                      Run 37
   =========================  ==============================================================  ==========
   registers                  1 strobe, 32 count, 32 held count                               65
   counter cones              saturating 32-bit increment, clear, hold and load multiplexers  261
   read correction            32 AND-OR cells, 32 delay cells, two word decodes, two          79
                              identity bits, one mux
   clock, reset, scan enable  one buffer for each group of up to 8 registers that finds no
                              existing net with room, for each of the three trees: at most
                              3 x 9                                                           22
   boundary buffers           one for each start net that keeps its start loads and gains
                              new ones, beside its driver: at most the cones' 73 and the
                              correction's 9 boundary nets                                    30
   fanout buffers             one for each group of up to 8 new loads on a net past 8 loads   16
   patch repair               buffers of the setup repair on placement estimates              2
   stage buffers              one for each gate on a path within the setup margin that
                              drives 40 fF or more, after routing                             2
   antenna diodes             a few on the longer new nets                                    2
   total                                                                                      479
   =========================  ==============================================================  ==========

Sign-off counts 477 of these 479 new instances as cells added in run 37. The 65 registers take the eight scan chains from 6,621 to 6,686 flip-flops. Release 1.1 is 59.5% utilized, and
ECO 1 59.7% (cell area 995,859 um2 against 987,186). The counter and its cones need about 3,500 um2 and lie within
about 130 by 100 um round the output counter's registers in the spine's north. Each AND-OR cell of the correction
sits beside its read data register.

4 Clock, reset and scan enable
==============================

Every flip-flop of the block has a clock, a reset and a scan enable pin, each fed by a buffered tree whose nets hold
at most 8 loads, the Liberty fanout limit. Each new register joins the nearest net of its neighbours' tree that has
fewer than 8 loads, within 80 um. For the clock that net is a leaf of the tree of the ``u_seq`` registers, or for
the strobe of the flow stream's port registers, so that the new registers see the same insertion delay as their
neighbours. Registers that find no such net share a new buffer of the leaves' size, driven by the nearest net one
level up that has a load to spare, so that the new leaf is as deep as the others. The same rule, one level down,
serves the reset and the scan enable, whose new buffers hang on a tree net with a load to spare.

In run 37 the strobe found no leaf of the flow port tree with room within reach and got a leaf of its own, 4
counter registers joined leaves with room, and the other 60 share 8 new leaves. Release 1.1's clock insertion is at most 2.328 ns at the slow corner, and a new leaf at
the same depth stays within the 3.0 ns cap. The own insertion check measures it on the ECO database.

5 Scan
======

The chains are traced from each scan input through the scan data pins, past buffers and delay cells. The new
registers of each unit are cut into segments of at most 16, each ordered nearest first, and each segment goes in
ahead of the nearest chained register on the same clock tree, each segment already in a chain counting as 150 um
of distance. The scan links then stay within the cluster. Run 32 linked each new register alone and put 0.2 pF of
scan wire on one counter bit. In run 37 two chains took 32 registers each and one took the strobe, so the longest
chain has 860 flip-flops against 828. The chains stay eight, and the own scan shift simulation runs through every
one.

6 Timing of the new paths
=========================

The new paths and their budgets at the slow corner are listed below. The clock is 8.695 ns with 0.26 ns of setup
uncertainty.

.. table:: New paths

   ==============================================  ====================================================  =========
   Path                                            Logic                                                 Budget
   ==============================================  ====================================================  =========
   ``m_flow_tready`` to the strobe                 port buffer and one gate, beside the strobe           4.9 ns
   ``m_flow_tvalid`` register to the strobe        one gate                                              8.4 ns
   strobe and count to ``stall_sum``               saturating increment: an all-ones detect and a        8.4 ns
                                                   carry over 32 bits, then the clear and hold
                                                   multiplexers
   ``stall_sum`` to ``stall_cycles``               the increment again, then the load multiplexer        8.4 ns
   ``stall_cycles`` to ``reg_rdata``               the AND-OR cell, after the word decode and its        8.4 ns
                                                   fanout buffers
   ``reg_addr`` and ``reg_req`` to ``reg_rdata``   the released path, 0.40 ns to spare in run 30, then   4.1 ns
                                                   the AND-OR cell's fast input
   ==============================================  ====================================================  =========

The port paths' budgets are the period less the input budget (3.5 ns for the flow stream, 4.3 ns for the register
port) and the setup uncertainty, counted from the mean clock arrival at the port registers. The counter's carry is the longest new path, and the released read path the tightest: it had 0.15 ns to spare at
``reg_rdata[7]`` (run 35), against the AND-OR cell's 0.18 ns. Before routing, ``eco1.tcl``
holds every start cell and sizes the patch alone on placement estimates. The start cells stay held in the routed
database, so that the block's own repair rounds (``flow/scripts/eco.tcl``), which run next on the ECO's extraction as
in release 1.1, add and size new cells only. A start cell sized up in place can find no free site beside it: the
released ``_58436_`` on the read path abuts start cells on both sides, and its next size is 1.44 um wider. The
rounds' first round stops at RSZ-3017 on a held load and keeps round 0, so ``eco1.tcl`` also does the rounds' two
other duties after routing: it extracts a copy, routes open nets again, and buffers each gate that drives 40 fF or
more on a path within the setup margin (run 37: the released ``_58423_`` on the read path and ``_44070_``).

7 Frozen figures and ceilings
=============================

Sign-off's frozen check compares the final ECO database with release 1.1's final database as ``make`` rebuilds it.
It keeps the items below.

.. table:: Frozen items

   ==============  ==========================================================================================
   Item            Kept
   ==============  ==========================================================================================
   ``ports``       every port of release 1.1
   ``pins``        the shapes of the block's pins
   ``pin_order``   their edges and order
   ``outline``     die and core
   ``placement``   every start cell in its place; fill is not counted
   ==============  ==========================================================================================

Nothing is removed, so ``except`` names nothing. The targets of ECO 1 are goals on the frozen figures, with ceilings
from section 3.

.. table:: ECO targets

   ==================  =======  ===================================================================================
   Figure              Ceiling  Derivation
   ==================  =======  ===================================================================================
   ``cells_moved``     0        no start cell moves
   ``cells_removed``   0        no start cell is removed; the correction keeps the released cones
   ``cells_added``     600      the 475 cells of section 3 without diodes and repair buffers, and up to about 100
                                diodes, stage and repair buffers
   ``nets_rerouted``   1,000    each added cell's output net, about 470, each start net that gains or loses a pin
                                (the boundary buffers' 30 nets, the 33 released next states, about 60 tree nets and
                                10 scan links), and the nets of the stage buffers
   ==================  =======  ===================================================================================

8 Verification
==============

The patched bench checks ``STALL_CYCLES`` against its own count of stalled output cycles after every pair, 0 in the
workload run, the bound against ``OUTPUT_CYCLES``, a read in every cycle around the update, the write and
address-error cases and the value after each reset, and reads the new ``ID``. Saturation at 2^32 - 1 is not reached
by the bench, as for ``OUTPUT_CYCLES``: it needs 2^32 stalled cycles, about 37 s at 115 MHz, and the bench may not
force internal state. Section 8.1 proves it instead. The released bench still runs on release 1.1. ``signoff/krill_ofe_eco1.toml`` signs off the ECO with the
same limits as release 1.1, and the project's own checks run on the ECO database too.

8.1 Formal proofs
-----------------

The saturation of both counters, bits 17 to 31 of ``STALL_CYCLES`` and the read of offset 0x2C are proved formally by
``make check-saturation`` (``scripts/check_saturation.py``, checkers and SBY job in ``tests/formal``). The checkers are
bound into the unmodified ``ofe_seq``, ``ofe_regs`` and ``ofe_flow_out``, of release 1.1 from ``rtl`` and of release 1.2
from the patched copy in ``build/eco1``, which must exist. Every proof is unbounded. A counterexample, an undecided
proof, a time-out or a property without a status fails the check. The property groups are listed below.

.. table:: Formal proofs

   ===============  ================  =================  ==============================================================
   Group            Unit              Engine             Proved
   ===============  ================  =================  ==============================================================
   counter steps    ``ofe_seq``       ABC pdr            from any state and any inputs, for ``OUTPUT_CYCLES`` of both
                                                         releases and ``STALL_CYCLES``: the accumulator increments by
                                                         one in a counting cycle below 2^32 - 1, holds at 2^32 - 1,
                                                         clears when a pair is taken and on reset, and holds otherwise;
                                                         the register is loaded at the update with the count including
                                                         that cycle and holds otherwise
   phase counts     ``ofe_seq``       ABC pdr            from reset, in the cycle of ``pair_done``: ``OUTPUT_CYCLES``
                                                         equals the cycles from ``output_start`` to the cycle before
                                                         ``output_done``, and ``STALL_CYCLES`` the strobes that report
                                                         those cycles, each clipped at 2^32 - 1; both registers hold
                                                         between updates, and ``output_start`` never falls inside a
                                                         phase
   stall bound      ``ofe_seq``       k-induction, z3,   ``stall_sum`` never exceeds ``output_sum``, and
                                      depth 3            ``STALL_CYCLES`` never exceeds ``OUTPUT_CYCLES``
   stall strobe     ``ofe_flow_out``  ABC pdr            from any state: ``stall`` is high exactly in the cycle after a
                                                         stalled stream cycle, and ``done`` exactly in the cycle after
                                                         the handshake of the beat with ``m_flow_tlast``
   stream beats     ``ofe_flow_out``  k-induction, z3,   from reset, with every start outside a stream: exactly 1,024
                                      depth 3            handshakes from the start cycle to the cycle before ``done``,
                                                         no ``done`` in a start cycle, and at most the window's cycles
                                                         less 1,024 stalls unless the window passes 2^32 - 1 cycles
   register reads   ``ofe_regs``      ABC pdr            from any state: a read of 0x28 or 0x2C first seen in one cycle
                                                         is acknowledged in the next with all 32 bits of the counter's
                                                         value in the cycle it was seen; in release 1.1 offset 0x2C
                                                         reads 0 and sets ``ERRORS.ADDRESS``, in release 1.2 it leaves
                                                         that bit as it was
   covers           ``ofe_seq``       smtbmc, Yices,     a pair reaches the update with ``OUTPUT_CYCLES`` 4 and
                                      depth 90           ``STALL_CYCLES`` 2 (step 72)
   ===============  ================  =================  ==============================================================

The counting cycle of the step proofs is a cycle of the output pass after its start cycle, for ``STALL_CYCLES`` with the
strobe high. These conditions are written on the sequencer's state as the RTL forms them, so the step proofs show that
the counters never wrap at any value but do not by themselves give the counts their meaning. The phase proofs do that at
the sequencer's ports, against reference counts that wrap and keep a sticky carry instead of saturating. The covers run
on Yices, which reaches step 72 in seconds, where z3 had not passed step 61 after 300 s in a trial run. The stall bound
runs as k-induction because ABC pdr had not decided its 32-bit comparisons after 900 s in a trial run.

The bound ``OUTPUT_CYCLES`` - 1,024 of the Interface Specification, section 5.2, is proved in two parts that the top
level joins by direct wires (``output_start`` to ``start``, ``done`` to ``output_done``, ``stall`` to ``flow_stall``).
The phase proof gives both registers as the counts of one window, and the stream proof bounds the stalls of that window
by its cycles less 1,024, so ``STALL_CYCLES`` stays within ``OUTPUT_CYCLES`` - 1,024 for every value loaded while
``OUTPUT_CYCLES`` is below 2^32 - 1. Each part assumes what the other proves: the phase proof that ``done`` never comes
in a start cycle, the stream proof that a start never comes inside a stream. The sequencer's assertion depends on the
flow output's only in earlier cycles, so the circular use is sound. The join itself rests on reading ``krill_ofe.sv``,
not on one proof over both units. The reset values, both 0, lie outside the bound, which holds from the first update.

On the RTL of commit 647f2dc (release 1.1 and the patched copy of release 1.2), ``make check-saturation`` passed 12 of
12 groups in 83 s, the longest being the phase proofs (7 s for release 1.1, 31 s for release 1.2). ``make check-saturation-fault`` applies
``tests/faults/saturation_wrap.patch``, which takes the all-ones test out of ``stall_total``, to a copy of the patched
RTL. The check then fails as shown below, and the target passed in 177 s.

.. code-block:: text

   FAIL: patched_stall_step: release 1.2 STALL_CYCLES counter steps, 9 of 11 proved (abc pdr, 2 s); sby status FAIL;
   failed sum_saturate (step 2), reported_load (step 2)
   FAIL: patched_stall_phase: release 1.2 both counts against the phase, 5 of 6 proved (abc pdr, 121 s); sby status
   TIMEOUT; undecided stall_cycles_value

``reported_load`` fails with ``sum_saturate`` because the register is loaded from the same saturating sum. The phase
proof cannot reach the wrap, which lies 2^32 cycles after reset, and stays undecided at the fault target's 120 s
time-out. The reads of the other counters, the release 1.1 ``ofe_flow_out`` and a single proof of the bound over both
units are not covered. The proof is a landing check (``.ci/run``) and not one of the checks of ``make signoff``,
which judge the layout.
