=======================
krill-ofe Design Review
=======================

1 Scope
=======

The plan was reviewed against the requirements by readers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported only faults that they could show with
a failing case. A second reading of the plan and the requirements added cases 10 to 13. The findings are listed
below with the fix now in the Specification and the test or run that covers each. A fix whose test has not yet run
is marked open in the last column, and the README lists it.

2 Findings
==========

The table gives each finding with its failing case, severity, fix and coverage.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A TDR update starts MBIST on the flow banks during level-0 sweeps. ``A_BIST_EN`` rises while ``A_MEN`` is high,
       the lanes read March data and the tile's flow leaves wrong with no error.
     - serious
     - A run starts only while the sequencer is idle with no beat accepted. ``s_tile_tready`` is low while MBIST owns
       the macros. A request during processing is refused and flagged. The wrappers hold both enables low around
       every ``A_BIST_EN`` change.
     - testbench run ``mbist``: request mid-tile, refused and flagged, flow equal to the model's, then a run from
       idle that passes
   * - 2
     - A group finishes and run stays 1. ``rst_n`` clears the run synchronizer, and on release the synchronized run
       rises and March C- overwrites the memories while the first pair loads.
     - serious
     - A start is a rising edge of the synchronized run, with the synchronizer and its edge-history flop reset to 1.
       Run must be written 0 and then 1.
     - testbench run ``mbist``: run held at 1 across ``rst_n``, then a pair whose flow equals the model's and no new
       done in the TDR
   * - 3
     - A failing group ends and ``rst_n`` clears done and fail together while the TCK copy of done is still 1, so a
       capture shows done with no fail bit. Or run is held at 1 and only the group changes, and the capture shows
       done with clear fail bits for macros never tested.
     - serious
     - The fail bits, the tested group and the refusal flag are copied into TCK flops on the rising edge of the
       synchronized done and the capture reads that copy. A group change while run is 1 starts nothing.
     - testbench run ``mbist``: reset in the done window; sign-off fault with a stuck data bit in one macro that
       fails the run and names that macro
   * - 4
     - The residual c needs 17 bits over the flow range (21 in this number format). With 8-bit fields an edge with
       Ix = 64 moving 2.5 px clips c and the data term settles at 2.0 px.
     - moderate
     - Store a = Ix n, b = Iy n and e = c n with n = 1 / sqrt(alpha^2 + Ix^2 + Iy^2) in 9, 9 and 14 bits, and update
       with t = a ubar + b vbar + e.
     - model end-point error against floating-point Horn-Schunck on tiles with flows of several pixels; testbench
       bit-exact comparison with the model
   * - 5
     - MBIST on all eight flow banks draws 507 pJ a cycle against the east column's 325 pJ at the functional peak, and
       frame 1 with both coefficient banks 1.74 times the west column's load.
     - moderate
     - Three groups: flow copy 0 with frame 1 and coefficient bank 0; copy 1 with coefficient bank 1 and frame-2
       banks 0 and 1; frame-2 banks 2 and 3.
     - MBIST power by macro column on the final netlist against the functional peak: ``make power-windows`` and
       ``make check-em``, run 30, at most 0.93 of the column's peak
   * - 6
     - Frame 1's last pyramid word is written about 4 cycles after its last read and the first output beat leaves
       about 4 cycles after its read, so 400 and 1,024 cycles are not ceilings.
     - moderate
     - Fill and drain allowances on load, pyramid and output; 13,092 cycles with four lanes, 18,468 with two.
     - testbench run ``workload``: ``tile_cycles`` and the phase counts against the budget
   * - 7
     - With the next pair's load overlapping the current pair's last sweeps, its pyramid ends about 2,200 cycles
       before the current output's last beat, and its first warp would write the result copy and both coefficient
       banks while they are still read.
     - moderate
     - The next pair's first warp waits until the output has read its last flow word.
     - testbench run ``workload``: four pairs back to back, every flow equal to the model's
   * - 8
     - Two 416.64 um frame-2 banks side by side in an 834 um column leave 0.72 um, and 784.48 um flow banks in a
       785 um column leave 0.52 um, so the planned halos did not fit.
     - moderate
     - West column 860 um, east column 800 um, spine about 740 um; halos only on pin edges and toward the spine.
     - CI floorplan check and ``signoff run --early`` on the placed database
   * - 9
     - The macros need about 1 ns of input hold at the slow corner against about 0.4 ns of launch clock-to-output, so
       about 1,100 launch nets need delay cells, and the placed count reaches 34,000 to 36,000.
     - moderate
     - Macro clock pins about 0.5 ns ahead of their registers; hold padding counted in the estimate. Every wrapper
       register is reset from the core reset, so no tie cells are needed on them.
     - cell counts of synthesis and placement in the runs table; macro-input hold on the routed design: sign-off's
       slack check, run 30: hold +0.215 ns at the slow corner, worst on a flow-bank data input, and
       +0.045 ns at the fast corner over all endpoints
   * - 10
     - A group passes and done is 1 in both domains. The tester writes run 0 and then 1 and stops TCK during the test.
       The core clears done at the start and sets it again later, TCK sees no edge in between, so the old pass bits
       are shown for the new run. A refused run looks the same.
     - serious
     - The core clears done whenever the synchronized run is 0, and the tester keeps run at 1 while it polls. The
       TCK domain shows done only once the new fail bits are copied. Refusal is a TDR field and completes the request.
     - testbench run ``mbist``: retest with TCK stopped during the test; refused request shows refused
   * - 11
     - rst_n alone is pulsed after 200 beats of a pair and the DMA sends the remaining 312 beats with tlast. A block
       that only counts beats joins them to the next pair and every later pair is split at the wrong place.
     - serious
     - tlast always ends a pair. A short pair is discarded and flagged. If beat 512 lacks tlast, every beat through
       the next tlast is discarded. A discarded pair produces no flow beats.
     - testbench run ``framing``: mid-pair core reset with the old pair's tail sent, then a good pair
   * - 12
     - A power window taken from the finest level's first sweep to its last includes a 2,064-cycle warp pass with
       idle lanes, so the average understates the peak by about 13% and IR and EM pass without their margin.
     - moderate
     - The window is only the four sweeps after the finest level's second warp pass, in the sustained workload.
     - ``FIGURE peak_from_ns`` and ``peak_to_ns`` of run ``workload``, used by the power check
   * - 13
     - With load overlap, a new alpha squared written during the current pair is sampled by the next pair's first
       beat while the current pair's last pixels are still in the coefficient pipeline, so they are normalised with
       the next pair's value.
     - moderate
     - The parameters sampled at a pair's first beat are held in a pending copy and become active only when that
       pair's first warp pass starts.
     - testbench run ``registers``: ALPHA2 written during a pair, both pairs' flow against vectors of their own alpha
       squared
   * - L1
     - The workload run computed its power window from four-lane sweep lengths and clamped a sweep that it found
       too long. With two lanes the level-0 sweep of 1,036 cycles was clamped to 524, so the window held two of the
       four finest-level sweeps (2,096 of 4,144 cycles) and missed the next pair's load and pyramid, which overlap
       the first of them. IR and EM were then judged below the sustained peak.
     - serious
     - The window is taken from port events. The next pair's first beat, waiting at ``s_tile_tready``, is taken
       in the first cycle of the sweeps after the second level-0 warp pass, and the sweeps end where the output
       starts, ``OUTPUT_CYCLES`` before the pair's last flow beat. A window that is not four level-0 sweeps of
       2,048 / ``LANES`` cycles plus at most 12 each fails the run, and nothing is clamped. A second window covers
       that warp pass, whose length is the level's pixels plus the mean fill in ``WARP_CYCLES``, because with two
       lanes the warp and coefficient units may draw the larger peak.
     - testbench run ``workload``: ``FIGURE peak_from_ns`` and ``peak_to_ns`` (4,144 cycles) and ``warp_from_ns``
       and ``warp_to_ns`` (2,064 cycles), a window out of range failing the run; power of run 25's final netlist
       in both windows, 61.26 mW in the sweeps and 68.85 mW in the warp pass, so sign-off's power and IR checks
       and the EM check use the warp pass
   * - L2
     - With two lanes a pair takes about 18,470 cycles from its first beat, but the testbench held the first pair
       to 13,500 cycles and ``SWEEP_CYCLES`` to 5,376 to 5,664, and gave a whole pair 16,000 or 20,000 cycles in
       the framing, resets, registers, stalls and mbist runs. Every run failed on correct RTL.
     - serious
     - The testbench has one lane count, which must equal ``LANES`` of the package at time zero or the run fails.
       The sweep floor and ceiling, the level-0 sweep length and the pair ceiling (13,500 cycles with four lanes,
       19,000 with two, none for any other count) are derived from it, and every wait for a whole pair is the
       pair ceiling plus 25% (twice that for two pairs).
     - every testbench run at two lanes; a testbench built for four lanes fails at time zero against the two-lane
       package; coverage and mutants run again
   * - L3
     - The locked goal held ``bench_tile_cycles`` at 13,500, which two lanes (about 17,550 sustained) can never
       meet, and the outline was fixed from the four-lane cells.
     - serious
     - The goal is 19,000 cycles a pair, and the die-area goal (4,000,000 to 4,080,000 um2) holds the two-lane
       outline at 53% starting utilization, 2,458.08 x 1,640.52 um. RTL freeze is declared again at the commit that
       sets two lanes.
     - ``signoff`` goals on ``bench_tile_cycles`` (17,552) and ``die_area_um2`` (4,032,548), both passing in run
       25's complete sign-off run
   * - L4
     - With two lanes a sweep reads three flow banks, writes one and reads one coefficient bank a cycle. A group of
       four flow banks under March C- does four operations a cycle in the east column, half of them writes, and
       frame 1 with coefficient bank 0 put two 512x64 macros of one group in the west column.
     - moderate
     - Four groups, each with at most three flow banks and at most one 512x64 macro: frame 1 with flow banks 0 to 2,
       coefficient bank 0 with flow banks 3 to 5, coefficient bank 1 with flow banks 6 and 7, and the four frame-2
       banks, which a warp pass reads together. Group code 3 selects the fourth group and is no longer refused. Each
       group has its own BIST clock gate, and group 3 sweeps 256 words.
     - testbench run ``mbist``: each group's fail mask and run length (10,240 cycles for groups 0 to 2, 5,120 for
       group 3, each within 32 cycles), group 3 accepted from idle and refusals only while a pair is in hand; MBIST
       power by macro column on run 25's final netlist, at most 0.93 of the column's larger functional window
       (``make power-windows``, then ``scripts/check_em.py``)
   * - L5
     - The region bounds ``spine_right`` and ``east_column_left`` were fixed numbers while the east column sits
       flush with the core's east edge. On the two-lane core the flow banks start near x = 1,647 um, so the
       floorplan check failed all eight, the east mouth blockages fell inside the channels and the north pin region
       ran over flow bank 0.
     - moderate
     - The region bounds are derived from the core box, the macro widths read from the database and the halos.
     - CI floorplan check and ``signoff run --early`` on the two-lane placement, both in ``.ci/run``

3 ECO 1 review
==============

The ECO 1 plan (the krill-ofe ECO 1 Specification, the RTL and bench patches, the read correction, the ECO scripts
and the sign-off configuration) was read against the requirements and the change by a reader who had no part in it,
before the ECO's database was built by ``make``. Trial databases of the ECO on run 30's final database (runs 31 to
33) served as the failing cases where layout was concerned. The findings are listed below with the fix and its cover.

.. list-table:: ECO 1 review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO's sign-off configuration bounded ``cells_moved`` only. A final database with 700 added cells or 3,000
       rerouted nets would have passed.
     - serious
     - Goals on ``cells_removed`` (0), ``cells_added`` (600) and ``nets_rerouted`` (1,000), as the ECO 1
       Specification, section 7, derives them.
     - ``signoff`` goals of ``signoff/krill_ofe_eco1.toml``: run 37, 477 added, 0 removed, 804 nets
   * - E2
     - The read correction sat at the centre of the read data registers, 250 um from the released next-state
       driver of ``reg_rdata[15]``, and added a NAND after it. The path from ``reg_addr[6]`` had 0.40 ns to spare in
       run 30 and read -1.26 ns on run 32's trial database.
     - serious
     - The correction is drawn in cells: each released next state passes one ``sg13g2_a21o_1`` on its fast input,
       placed beside its own register. The specification's path table budgets the released path with it.
     - ``signoff`` timing of ECO 1: run 35 still missed by 36 ps at ``reg_rdata[7]``, and run 37, with a buffer
       after the released NOR2 that drove 54 fF on that path, passed (+0.030 ns)
   * - E3
     - The released repair rounds size start cells up and then let the detailed placer move them. The released
       ``_58436_`` abuts start cells on both sides and its next size is 1.44 um wider, so a round that sized it
       would move a start cell and fail ``cells_moved``.
     - serious
     - ``eco1.tcl`` leaves every start cell held (dont-touch) in the database that it writes, so that the rounds add
       and size new cells only.
     - ``signoff`` frozen check and the ``cells_moved`` goal of ECO 1: 0 moved, 0 resized in run 37. The rounds'
       first round then stops at RSZ-3017 (README, Open items).
   * - E4
     - The strobe's gate read ``m_flow_tvalid`` at the output pin and was placed at the counter: 0.31 pF of new wire
       on the port net, 0.94 ns of slew at the pin, in run 32.
     - minor
     - Cones follow output ports back to their register, and the cells that serve only the strobe are placed
       beside it.
     - ``signoff`` timing and electrical checks of ECO 1: pass in run 37
   * - E5
     - The path table gave the ports' paths 5.2 and 4.3 ns, leaving out the setup uncertainty and, for the register
       port, the input budget itself.
     - minor
     - 4.9 ns and 4.1 ns.
     - the ECO 1 Specification, section 6
   * - E6
     - With an output phase of 2^32 + 1,023 cycles or more, all but the handshakes stalled, both counters saturate
       at 0xFFFFFFFF, above OUTPUT_CYCLES - 1,024. The change states the bound without that exception.
     - minor
     - The Interface Specification states the bound while OUTPUT_CYCLES is below 2^32 - 1, and the exception is an
       open item.
     - not testable at the ports in a bench run (2^32 cycles, about 37 s at 115 MHz); ``make check-saturation``
       proves both counters' saturation and the bound below it in two parts (ECO 1 Specification, section 8.1)

4 ECO 2 review
==============

The ECO 2 plan (the krill-ofe ECO 2 Specification, the site script and the shared ECO steps) was read against the
requirements, the sign-off command's frozen keep list and the project's own checks by a reader who had no part in
it, before the ECO script ran under ``make``. Release 1.2's final database and a copy with one spare cluster served
as the failing cases. The findings are listed below with the fix and its cover.

.. list-table:: ECO 2 review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The site script took one start (x = 4.32 um) for all 432 rows, but 222 rows start at 791.04 or 849.60 um. Free
       sites of those rows were placed wrongly, the east channels were lost, and the script stopped with 370
       registers unserved.
     - serious
     - Each row keeps its own start and length. The script also reads DEF components with a ``SOURCE`` attribute
       (16,308 repair cells), which it had counted as free space.
     - ``make eco2``: 62 clusters, farthest flip-flop 223.6 um; ``make check-spares`` on the ECO 2 database
   * - S2
     - The reach was derived from ``sg13g2_nand2_1``, but ``sg13g2_xor2_1`` rises in 0.824 ns into 64.8 fF, and
       ``sg13g2_a21oi_1`` and ``sg13g2_nor2_1`` also exceed the 0.65 ns stage.
     - moderate
     - The reach follows from ``sg13g2_xor2_1`` with a 0.70 ns stage and one crossing of the distance for each
       connection: 225 um. The layout cannot serve 150 um with complete clusters (13 flip-flops at the spine's north
       edge are 221 um from the nearest cluster that fits), and the ECO 2 Specification, section 3, says so.
     - ``make check-spares`` on the ECO 2 database (225 um)
   * - S3
     - The ``cells_added`` ceiling left room for antenna diodes, but ``netlist`` and ``logic`` are kept with only
       ``spare_*`` excepted, and a new diode (``ANTENNA_n``) would fail them.
     - moderate
     - The ceiling is the 744 spare cells. A tie net cannot need a diode (the tie's own diffusion is 0.30 um2, and
       the nets are short). A rerouted start net can: in run 45 the antenna round put three diodes on
       ``f2_rdata[37]``, and sign-off's frozen check counted them neither as added cells nor as a netlist change.
     - ``signoff`` frozen and antenna checks of ``signoff/krill_ofe_eco2.toml``: run 46, 744 added, frozen and
       antenna pass
   * - S4
     - Every spare is ``dont_touch``, and OpenDB refuses to disconnect a pin of a ``dont_touch`` instance
       (ODB-0370), so a fix that cuts a spare's tie stops.
     - moderate
     - The fix script first clears ``dont_touch`` on the spares that it rewires (ECO 2 Specification, section 5).
     - ``make eco3``: the ECO lifts every hold, moves ``eco1_correction_62/A`` to the spare tie ``spare_0_low_0``
       and puts the holds back
   * - S5
     - The plan quoted 0.226 ns and 0.46 ns of read-path slack from an own timing run; sign-off gave 0.15 ns at
       ``reg_rdata[7]`` in run 35, and the two-stage change would not fit there.
     - moderate
     - Revision 0x03 is a one-pin change that adds no stage. The two-stage change for a bit held at 0 is given only
       with the 0.15 ns figure and the need for a slack check.
     - the ECO 2 Specification, section 5, with the net names read from release 1.2's final netlist
   * - S6
     - The plan gave a utilization rise of about one point; 17,360 um2 of spares over the core is 0.43 points.
     - minor
     - The count fell to 62 clusters (10,349 um2), and the record gives the utilization from the run.
     - the ECO 2 record
   * - S7
     - The plan's text did not match the site script (a 35 um window, a spread limit and a search range that the
       text left out).
     - minor
     - The free-share window is gone; section 4 states the lattice, the search range and the 25 um spread limit.
     - the ECO 2 Specification, section 4
   * - S8
     - The MBIST netlist check expects ID 0x4B4F4601 unless told otherwise, and release 1.3 reads 0x4B4F4602.
     - minor
     - ECO 2's own checks pass ``--id 4B4F4602``, as ECO 1's do.
     - ``make check-mbist-netlist`` on the ECO 2 database
   * - S9
     - ``eco1.tcl`` now sources the shared ECO steps, and release 1.2 had been shown to rebuild byte for byte only
       with the committed script.
     - moderate
     - Release 1.2's ECO stage was run again with the shared steps and compared.
     - run 41: ``route.odb`` byte for byte equal to run 37's

5 Release 1.4 findings
======================

Three faults of release 1.3 were found after its sign-off, and ECO 3 mends them. The findings are listed below with
the fix and its cover.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Group 3 runs from idle. About 1,500 cycles in, ``trst_n`` is low for one ``tck`` period, or the tester
       updates run 0, and then requests group G with run 0 and run 1. ``ERRORS.MBIST_REFUSED`` is set, but the TDR
       shows done 0 until group 3 ends and then done 1, refused 0, group 3 and group 3's fail bits, and no test of G
       runs. The controller refused a rising run only while idle.
     - serious
     - Every rising run that starts no test is refused with its own group and clear fail bits. A test whose run bit
       fell before or as it ended sets neither done nor the result, and the running test's macros and addresses
       follow a group register loaded only at the start (ECO 3 Specification, section 2).
     - bench test ``mbist_requests`` (four cases), which fails on release 1.3's RTL and passes on release 1.4's;
       ``make check-mbist-netlist`` with ``--requests`` on the final netlist
   * - M2
     - Sign-off's IR check and the own EM check were solved in the finest level's warp pass, chosen as the larger of
       two windows by total power, while the requirements name the finest-level sweeps as the peak load. Static drop
       and current density are local: in release 1.1 the east column drew 9.40 mW in the warp window and 23.25 mW in
       the sweeps, so the flow banks' grid and the lanes were judged at about 40% of the specified load.
     - serious
     - Release 1.4's sign-off configuration takes the sweep window for power and IR. ``make check-em`` and
       ``make check-ir`` judge each segment, via and rail at the worse of the sweeps and the warp pass, and the
       MBIST column rule compares against both windows' column loads.
     - sign-off ir of ``signoff/krill_ofe_eco3.toml``; ``make check-em`` and ``make check-ir`` with both windows, and
       their faults
   * - M3
     - The records gave the gap between the flow's timer and sign-off's (for example -0.116 against +0.030 ns on
       release 1.2) as a faster platform Liberty. The kit's and the platform's cell tables differ by at most 0.23%.
     - moderate
     - The cause is the kit Liberty's pin capacitance ranges, which OpenSTA applies as the upper bound on late paths
       and which the platform's copy collapses to the nominal value. The flow's figure is the one to meet, and ECO 3
       buffers the slow stages of the six endpoints that missed it.
     - a factor-by-factor comparison of one path in both timers on the same database and parasitics; the flow's
       timer at the end of ``make eco3``

ECO 3's plan (the RTL patch, the netlist patch flow, the ECO script and the supply-check changes) was then read by a
reader who had no part in it, before the ECO's database was built. The findings are listed below.

.. list-table:: ECO 3 review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The bench still expected ID 0x4B4F4602 and had no test ``mbist_requests``, and its refusal check did not
       look at the reported group.
     - serious
     - ``eco/eco3/tb.patch`` adds the test, the group check and the new ID.
     - sign-off bench, coverage and mutants of ``signoff/krill_ofe_eco3.toml``
   * - T2
     - ``check_mbist_netlist.py`` had no ``--requests`` option, which release 1.4's own checks pass.
     - serious
     - The option runs the request case on the final netlist.
     - ``make check-mbist-netlist`` on release 1.4, and the option failing on a release 1.3 netlist
   * - T3
     - The scan splice took only the shortest chains, but every controller register lies on one of the two chains
       that ECO 1 lengthened, so the splice found no register on the controller's clock tree and stopped.
     - serious
     - The new registers join the chain that holds the controller, whatever its length.
     - ``make eco3``: three registers on chain 3
   * - T4
     - Sign-off's power window moves to the smaller total load, so sign-off certifies the drop at the sweeps only.
     - moderate
     - The requirements name the sweeps as the peak. The own checks judge the warp pass as well, and the documents
       say so.
     - ``make check-ir`` and ``make check-em`` with both windows
   * - T5
     - ``check_ir.py`` did not require every window to hold the same rails, and ``check_em.py`` merged segments by
       their end points, so a duplicate row or a missing rail passed unseen.
     - moderate
     - A rail set that differs between windows fails, and the windows' current rows are matched row by row, so that
       a different segment list fails.
     - ``make check-ir-fault`` and ``make check-em-fault`` (a missing rail, a window one segment short)
   * - T6
     - There was no ECO 3 Specification to derive the ceilings, and the ECO had no repair on extracted parasitics.
     - moderate
     - The ECO 3 Specification derives the ceilings, and the ECO runs the extracted repair round of ECO 1.
     - the ECO 3 Specification, section 6; ``make eco3``
   * - T7
     - When run falls in the cycle a test ends or aborts, the result registers still took that test's bits, with
       done held at 0.
     - minor
     - The result is taken only while run is high.
     - bench test ``mbist_requests`` and the mutant run
