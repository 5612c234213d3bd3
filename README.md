# krill-ofe

krill-ofe is the dense optical-flow engine of an automotive camera vision ASIC. It computes coarse-to-fine
Horn-Schunck flow with warping between two 64 x 32 tiles of 8-bit pixels: tile pairs arrive on a 64-bit AXI4-Stream,
a three-level pyramid is built, each level runs two warp passes and eight Jacobi sweeps on two relaxation lanes,
and signed 16-bit u and v leave on a second 64-bit AXI4-Stream. It is implemented flat as the level `krill_ofe` in
IHP SG13G2 at 115 MHz, with fifteen single-port SRAM macros, full scan, clock gating and memory BIST behind the
chip's IEEE 1149.1 TAP.

![Routed krill_ofe](runs/route.png)

The picture is the routed two-lane design of run 30 (`make route-picture`): frame and coefficient memories in the
west column, the flow memories in the east column, logic in the spine, each macro's launch and capture registers in
the channel that its pins face, Metal5 (green) over the macros and TopMetal1 supply straps (gold). The two-lane
placement of run 24 is in `runs/place.png`.

## Status

**Release 1.4** (commit 362f8f9) is **signed off** and is the release to integrate. It is
release 1.3 with ECO 3 (doc/eco3.rst), made on release 1.3's routed database:

- The memory BIST controller refuses a request made while an earlier test still runs, after `trst_n` or after run
  was updated to 0, with the requested group and clear fail bits, and a test whose run bit fell before it ended sets
  neither done nor the result. Releases 1.1 to 1.3 answered such a request with the earlier test's result (design
  review M1). `ID` reads 0x4B4F4603, made with one pin on a spare tie of ECO 2.
- Sign-off measures power and static drop in the sustained workload's finest-level sweeps, the peak that the
  requirements name, and `make check-em` and `make check-ir` hold every rail, strap and via to the worse of the
  sweeps and the finest level's warp pass (design review M2). Releases 1.1 to 1.3 were judged in the warp pass only.
- The gap between the flow's timer and sign-off's comes from the kit Liberty's pin capacitance ranges, which OpenSTA
  applies as the upper bound on late paths and which the platform's copy of the same library, read by sign-off,
  collapses to the nominal value (design review M3). The cell tables of the two libraries differ by at most 0.23%.
  On one path (`reg_rdata[7]` of release 1.2) the ranges account for 99.5 ps of the 99.5 ps gap, and parasitics,
  derates, clock arrival, pessimism removal and port budgets for none of it. The flow's figure is the one to meet,
  and release 1.3 missed it by up to 0.116 ns on six endpoints (`u_warp.f2_addr[2]` worst). ECO 3 buffers their
  slow stages: the flow's timer reads +0.018 ns with no failing endpoint on release 1.4 (run 56), and sign-off
  +0.131 ns.

Its runs are recorded in `runs/r15_eco3.rst`:

- Run 49 rebuilt releases 1.1 to 1.3 from an empty build folder on commit 7469678, and run 54 ran ECO 1's stage
  again with the ECO steps that ECO 1 and ECO 3 now share and wrote release 1.2's routed database byte for byte.
- Run 56 built ECO 3 with `make eco3-views` on release 1.3's final database (commit bcd1daf), and run 57, the record
  run on that database, ended **SIGNOFF PASS** (31 passed) and wrote release 1.4's rows of `runs/signoff.csv`.
- Run 58 measured the warp and MBIST windows (`make power-windows`) and ran the project's own checks on release 1.4:
  9 of 9 passed, among them the MBIST simulation on the final netlist with the request case at both corners, and
  the new faults of the EM and IR checks were found.
- Run 60, `signoff run signoff/krill_ofe_eco3.toml --release` on commit 362f8f9, ended **SIGNOFF PASS** with 32
  passed (lock compared, record 34 of 34 against run 57's rows), in 27 minutes.
- CI (`.ci/run` in a fresh clone with an empty HOME) passed 7 of 7 on commit 06b9d41 in 717 s (run 62), with the
  flow beside the source checks; the serial script had taken 1,198 s on a loaded machine (run 61).
- Run 63, one `make signoff` from an empty build folder on commit e9a6d38, stopped in release 1.1's global route
  (GRT-0232). Its placement differed from release 1.1's in the orientation of two flip-flops, because OpenROAD's
  `optimize_mirroring` chooses a few cells' orientation by the session's state: of seven placements from the same
  floorplan in runs 63, 65 and 66, one gave release 1.1's. Since commit 2472512 the placement stage sets each
  movable cell to release 1.1's orientation after that step (`flow/krill_ofe/mirroring.tcl`, with the table
  `flow/krill_ofe/release_mirrored.txt` that `flow/scripts/write_mirrored.tcl` wrote from release 1.1's placement),
  and three placements at once then each wrote release 1.1's `place.odb` byte for byte (run 65).
- Run 67, one `make signoff` from an empty build folder on commit 2472512, rebuilt all four releases: every stage
  database and final netlist of releases 1.1 to 1.4, and ECO 1's `route.odb`, equal those of runs 49 and 56 byte for
  byte, and the GDS files differ only in their date fields. Its sign-off runs ended **SIGNOFF PASS** for all four
  (31, 32, 32 and 32 passed; release 1.4 with run 57's figures), and the project's own checks passed 8 of 8 on
  releases 1.1 and 1.2 and 9 of 9 on releases 1.3 and 1.4. It ended with status 0 at 06:13 UTC (5 h 56 min).
- Run 69, `signoff run signoff/krill_ofe_eco3.toml --release` on commit 89011ed with run 67's build folder, ended
  **SIGNOFF PASS** with 32 passed (lock compared, record 34 of 34), in 20 minutes.
- CI (`.ci/run` in a fresh clone with an empty HOME) passed 7 of 7 on commit ea61773 in 467 s (run 68), with the
  mirror table in the placement stage.

**Release 1.3** (commit 6a9f585) is release 1.2 with ECO 2 (doc/eco2.rst): 62 spare clusters of 12 cells (744 cells)
in the base layers, 28 in the spine and 17 in each column's channels, every input tied, every cell `dont_touch` and
named `spare_N_ROLE`, with every flip-flop within 225 um of a complete cluster (at most 223.6 um,
`make check-spares`). Its release run (run 47) ended SIGNOFF PASS with 32 passed, and run 48, one `make signoff` from
an empty build folder on that commit, rebuilt and signed off releases 1.1 to 1.3 with every own check passing
(`runs/r14_eco2.rst`). Release 1.4 uses one spare tie, and the other spares stay as they were.

Release 1.2's record follows.

On commit 647f2dc (`runs/r13_release12.rst`):

- Run 40, one `make signoff` in a fresh clone with an empty build folder, built release 1.1 from synthesis to the GDS
  and views, then ECO 1 on its final database beside release 1.1's sign-off, and ended **SIGNOFF PASS** for
  `krill_ofe` (31 passed) and for `krill_ofe_eco1` (32 passed), with the project's own checks passing 8 of 8 on each
  release. It took 3 h 09 min, against 3 h 44 min for release 1.1 alone in run 30. Both releases' databases and netlists are byte for byte those of runs 30 and 37.
- Run 38, `signoff run signoff/krill_ofe_eco1.toml --release`, ended **SIGNOFF PASS** with 32 passed (lock compared,
  record check 34 of 34 against run 37's record).
- Run 39, `signoff run signoff/krill_ofe.toml --release`, ended **SIGNOFF PASS** with 31 passed, so release 1.1 stays
  signed off from the same checkout.
- Both release runs were made again on commit c8f0a34, which records these runs: SIGNOFF PASS with 32 and 31 passed.

Commit 372254f adds the formal saturation proofs (`make check-saturation`, ECO 1 Specification, section 8.1) and
the landing check that runs them, and changes no input of `make signoff`. CI (`.ci/run` in a fresh clone with an
empty HOME) passed 6 of 6 on it in 12.2 minutes. `signoff lock` passes in this checkout.

ECO 1 keeps release 1.1's RTL and scripts as released, so that `make` rebuilds release 1.1 and signs it off from the
same checkout. Its RTL and bench changes are the patches `eco/eco1/rtl.patch` and `eco/eco1/tb.patch`, which
`make eco1-src` applies to a copy in `build/eco1`. `make eco1-views` finds the changed registers, builds the netlist
patch, runs `flow/krill_ofe/eco1.tcl` on release 1.1's final database, then the released repair rounds, final stage,
GDS and views inside the copy. `signoff/krill_ofe_eco1.toml` signs it off with the same limits, a `[frozen]` table
(ports, pins, pin order, outline, placement) and goals on the frozen figures. Run 37 (`runs/r12_eco1.rst`) first
built it, and its record run wrote release 1.2's rows of `runs/signoff.csv`. check-mbist-netlist failed its first
run there on the ID register, whose expected value its bench held at release 1.1's 0x4B4F4601; it now takes the
release's ID as an argument (`--id`).

Release 1.1's figures come from run 30, one `make signoff` in a clean clone of commit 74f1ef5 (3 h 44 min,
`runs/r11_release.rst`), whose record run wrote release 1.1's rows of `runs/signoff.csv` and whose release run at
commit 9feec41 ended SIGNOFF PASS with 30 passed. Run 40 repeats its figures.

The hand-off views of both releases declare VDD and VSS as supply pins (`pg_pin` with a voltage map), and
`make check-views` holds the LEF, the Liberty models and the netlist to the same supplies (commit de70ebc); release
1.1's views were rebuilt from run 30's database and pass, 16 of 16.

The targets are listed below against the latest measured figures of each release. Every figure names the run (see
`runs/README.rst`).

| Target | Limit | Release 1.1 (runs 30 and 40) | Release 1.2 (runs 37 and 40) | Release 1.3 (runs 45 and 46) | Release 1.4 (runs 56 to 58) | Source |
|---|---|---|---|---|---|---|
| Setup, slow corner, 0.26 ns uncertainty, all modes | WNS >= 0 | +0.172 ns (func and mbist), +7.419 ns (shift) | +0.030 ns (func and mbist), +7.416 ns (shift) | +0.030 ns (func and mbist), +7.416 ns (shift) | +0.131 ns (func and mbist), +6.564 ns (shift); flow's timer +0.018 ns (run 56) | sign-off |
| Hold, slow and fast corners, 0.05 ns uncertainty | WNS >= 0 | +0.045 ns at the fast corner | +0.045 ns at the fast corner | +0.044 ns at the fast corner | +0.044 ns at the fast corner | sign-off |
| Clock insertion delay at every flop and macro clock pin | <= 3.0 ns | 2.328 ns slow, 1.109 ns fast | 2.340 ns slow, 1.118 ns fast | 2.340 ns slow, 1.118 ns fast | 2.380 ns slow, 1.139 ns fast | `make check-insertion` |
| Port budgets (tile 3.5/3.9, flow 3.5/3.9, register 4.3, TAP 50 ns) | as locked | pass (port skew 0.312 ns against 0.5) | pass (port skew 0.411 ns against 0.5) | pass (port skew 0.411 ns against 0.5) | pass (port skew 0.414 ns against 0.5) | sign-off sdc, constrained, exceptions, clocks |
| Clock slew | <= 150 ps | 88.8 ps at the typical corner | 88.8 ps at the typical corner | 88.8 ps at the typical corner | 89.1 ps at the typical corner | sign-off |
| Static IR drop at 1.25 x peak power | <= 2% a rail | 0.402% and 0.380% at the peak (1.6% bar); 0.503% at 1.25 x | 0.409% at the peak; 0.512% at 1.25 x | 0.409% at the peak; 0.511% at 1.25 x | sweeps 0.356% at the peak, 0.446% at 1.25 x; warp pass 0.512% at 1.25 x | sign-off ir and `make check-ir` |
| Straps and vias at 1.25 x peak | <= 60% of LEF DC limit | worst VDD Metal1 at 0.760 of the derated limit, VSS TopVia1 0.508 | worst VDD Metal1 at 0.766, VSS TopVia1 0.513 | worst VDD Metal1 at 0.764, VSS TopVia1 0.508 | worst of both windows VDD Metal1 0.764 (warp), VSS TopVia1 0.513; sweeps alone VDD Metal1 0.616 | `make check-em` |
| MBIST load by macro column | <= functional peak of the column | at most 0.93 | at most 0.93 | at most 0.93 | at most 0.93 of the larger window | `make power-windows`, `make check-em` |
| Cycles a tile pair, two lanes | <= 19,000 | 17,552 | 17,552 | 17,552 | 17,552 | sign-off bench |
| Bench, coverage, mutants | sign-off bars | bench 13/13, coverage and mutants pass | bench 13/13, coverage and mutants pass | bench 13/13, coverage and mutants pass | bench 14/14, coverage and mutants pass | sign-off |
| Electrical (slew, capacitance, fanout) | Liberty limits | no pin over; worst macro output 57.59 fF against 64 | no pin over; worst macro output 57.59 fF against 64 | no pin over | no pin over | sign-off |
| Layout (DRC, LVS, antenna, routing) | clean | the kit's deck 0 markers, LVS matches | the kit's deck 0 markers, LVS matches, antenna and routing pass | the kit's deck 0 markers, LVS matches, antenna and routing pass | the kit's deck 0 markers, LVS matches, antenna and routing pass | sign-off |
| Die area | 4,000,000 to 4,080,000 um2 | 4,032,529 um2 | 4,032,529 um2 (frozen outline) | 4,032,529 um2 (frozen outline) | 4,032,529 um2 (frozen outline) | sign-off |
| ECO: start cells moved, removed | 0, 0 | - | 0, 0 | 0, 0 (and 0 resized) | 0, 0 (and 0 resized) | sign-off frozen and goals |
| ECO: cells added, nets rerouted | <= 600, <= 1,000 | - | 477, 804 | 744, 336 (ceilings 744 and 700) | 365, 681 (ceilings 600 and 1,000) | sign-off frozen and goals |

Sizes: release 1.1 has 38,930 logic cells by sign-off's count and 55,451 placed cells (run 30), cell area
987,186 um2, 59.5% of the core; release 1.2 has 55,945 instances by the flow's count and cell area 995,859 um2, 59.7%
(run 37); release 1.3 has 56,692 instances by the flow's count (56,677 placed cells by sign-off's, without the macros) and
cell area 1,006,225 um2, 60.0% (run 46); release 1.4 has 57,046 placed cells by sign-off's count and cell area
1,010,089 um2, 60.1% (run 57). The plan estimated 32,500; the Specification, section 13, gives the reasons, and
`runs/r01_first_synthesis.rst` the lane decision.

**RTL freeze** is declared at commit dc91f33, which sets two lanes, and the outline is fixed from it: a 3:2 die of
2,458.08 x 1,640.52 um, derived in the Specification, section 9. Release 1.1's RTL is now locked in `rtl/`, and every
later change is an ECO patch. Release 1.0 (commit c483949, run 28) was not signed off; its history is in
`runs/r10_release.rst`.

## Open items

No sign-off item is open, and `signoff/pending` does not exist. Every sign-off check of release 1.4 ran in runs 57
and 60.

The following stand:

- The placement stage repeats release 1.1's placement only through the mirror table, which holds release 1.1's
  choices: a change to the RTL or to the placement inputs needs a new table, or the table's removal. The later
  stages have repeated byte for byte whenever their inputs did (runs 40, 48, 49 and 54), but no run shows that they
  always do.
- Sign-off times with the platform's copy of the cell library, whose pin capacitance ranges are collapsed, so its
  setup figure on deep paths is up to about 0.2 ns better than the kit's library gives. Release 1.4 meets both: the
  flow's timer, with the kit's ranges, reads +0.018 ns on ECO 3's last extraction (run 56). That figure comes from
  the ECO stage, and no own check in `make signoff` times the final database with the kit's library.
- ECO 3 leaves the released cones of the 67 controller registers that it recut in place without loads (54 cells),
  because `[frozen]` placement keeps every start cell. They switch with their inputs and cannot be tested by scan.
- An abort of a test whose run bit had already fallen still sets `ERRORS.MBIST_REFUSED`, while the TDR shows no
  result; no bench test covers that case.
- ECO 3, like ECO 1, repairs on placement estimates with every start cell held, and its hold repair stops at the
  first move that meets a held cell (RSZ-3009); the new paths' hold rests on sign-off (+0.044 ns).
- Scan chains: ECO 3 put its three registers on the chain that holds the MBIST controller, one of the two that ECO 1
  lengthened, so the longest chain has 863 flip-flops against 828 or fewer on six others. Each pattern shifts 863
  cycles where 837 would do with the 6,689 flip-flops spread evenly (3.1% more).
- The spares: ECO 3 uses one tie of cluster 0 for the revision change, and no spare gate has been used. Their reach is
  225 um, not the 150 um that a wire crossed twice at 0.65 ns would give, because the north edge of the spine has no
  free run for a spare flip-flop within 221 um of its last 13 flip-flops (ECO 2 Specification, section 3).
- No release has decoupling cells in its fill. The fill list was set to the kit's four plain fill cells when the
  routing stage was written, and no target of the block (static IR drop and current density at the peak) depends on
  decoupling, so dynamic supply noise is neither served nor analysed (`runs/r14_eco2.rst`, section 8).
- ECO 1: the released repair rounds do no repair on the ECO's database. With every start cell held, their first round
  stops at RSZ-3017 (a buffer before a held load) and keeps round 0, so `eco1.tcl` extracts, routes open nets again
  and buffers slow stages itself (`runs/r12_eco1.rst`).
- ECO 1: no bench run reaches `STALL_CYCLES` or `OUTPUT_CYCLES` saturation at 2^32 - 1 (2^32 stalled cycles, about
  37 s at 115 MHz), and the bench's stall checks leave bits 17 to 31 of `STALL_CYCLES` at 0 (the wide-counter run
  reaches 131,071). `make check-saturation` proves both counters' steps and saturation for every value, their counts
  against the output phase, `STALL_CYCLES` within `OUTPUT_CYCLES`, and the 32-bit read of 0x2C (ECO 1 Specification,
  section 8.1). Its step proofs take the counting conditions from the RTL, and the bound of `OUTPUT_CYCLES` - 1,024
  is proved in two units' parts that are joined by reading the top level, not by one proof. With both counters
  saturated, `STALL_CYCLES` can exceed `OUTPUT_CYCLES` - 1,024: the Interface Specification states the bound while
  `OUTPUT_CYCLES` is below 2^32 - 1 (design review E6).
- A stricter copy of the kit's antenna deck, which counts no diode that only a higher metal joins, finds one net in
  the GDS of releases 1.1 to 1.4 at a cumulative ratio of 200.46 against 200, at gates of `_77724_` fed by flow-bank
  read data (`runs/r13_release12.rst`, section 4; release 1.4 in run 64). The notes of the sign-off command allow up
  to 220 with that deck, and sign-off's antenna check and the kit's deck pass; the net was left as it is.
- Mutants: sign-off's mutant check passes on release 1.4 (90% of all, 80% of control), and its notes list seven
  survivors: 10, 15, 20 and 98 change clock-gate enables (a BIST group gate, the warp and MBIST gates left open, the
  warp gate's enable term), 109 adds unused frame-1 reads to each pyramid build, and 96 and 102 hold a memory
  wrapper's functional window open. By reading the RTL and from scratch runs on release 1.1 (not a proof), none of
  them changes what the ports show, and sign-off's bench rules bar a bench from reaching inside the design, so they
  have no better test. A copy with survivor 10 planted passes every bench item of release 1.4.
- The rtl check rests one of 24,140 compare points (`u_warp.px_sample_cross[26]`) on 20,000 random cycles, not a
  proof, and compares with `scan_en` = 0 only.
- The flow's own reports after detailed routing (`final.summary`) come from a global-route estimate on the routed
  database and are not timing figures; the ECO's table and sign-off are.
- The detailed router leaves clock nets open in ECO rounds without reporting a violation; the ECO finds them in the
  extracted SPEF and routes them again (three in ECO 3's first pass, run 56).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), integration datasheet (`integration.rst`), design review (`design_review.rst`), ECO 1 to ECO 3 specifications (`eco1.rst`, `eco2.rst`, `eco3.rst`) |
| `eco/eco1/` | ECO 1's RTL and bench patches, the drawn read correction and the patched copy's design description |
| `eco/eco3/` | ECO 3's RTL and bench patches and its patched copy's design description |
| `rtl/` | SystemVerilog, one module a file; `ofe_pkg.sv` sets `LANES = 2` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, test-tile generator, rsqrt table generator |
| `tests/cases/` | test vectors written by `python3 model/cases.py` |
| `tests/faults/` | deliberate faults that each check must catch |
| `tests/formal/` | property checkers and the SBY job of the counter-saturation proofs |
| `constraints/` | one SDC a mode: func, mbist, shift |
| `flow/` | Tcl flow: block settings, floorplan, power grid, clock tree, stage scripts |
| `scripts/` | the project's own sign-off checks |
| `signoff/` | sign-off configuration, the feed points, the power-window configuration and the specification's locked limits |
| `runs/` | run records, report excerpts and the layout picture |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD, Yosys with `read_slang`, SymbiYosys with Yices and Z3, Verilator 5, Icarus Verilog, KLayout and the IHP
SG13G2 PDK under `$PDK_ROOT`.
Python 3 runs the model.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants of release 1.1 and of ECO 3's patched copy (which holds ECO 1's patches too), the saturation proofs on ECO 1's copy, the flow through placement with the floorplan check, and the early sign-off run on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/krill_ofe/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the later stages, each from the previous stage's database (`grt`: global route, repair, antennas; `route`: fill, detailed route, antenna rounds; `eco`: repair rounds on extracted parasitics) |
| `make views` | hand-off views in `build/krill_ofe/views`: LEF abstract, SPEF and Liberty at the slow, typical and fast corners, SDC per mode, GDS and both netlists |
| `make check-views` | the views read back: pin lists, each mode's SDC on the sign-off netlist, SPEF corners |
| `make check-saturation` | formal proofs of the cycle counters' saturation and of the read of 0x2C, on release 1.1's RTL and the patched copy (`make eco1-src` first) |
| `make signoff` | release 1.1 to the GDS, then side by side: its views, `signoff run`, power windows and own checks (`signoff-release`), ECO 1's stages, views, `signoff run`, power windows and own checks (`signoff-eco1`), ECO 2's (`signoff-eco2`, with the spare check) and ECO 3's (`signoff-eco3`, with the warp window's drop and current and the MBIST request case) |
| `make eco1-src` | the patched copy in `build/eco1` (release 1.1's RTL, bench and scripts with `eco/eco1/*.patch` applied) |
| `make eco1-views` | ECO 1 on release 1.1's final database: changed registers, netlist patch, `eco1.tcl`, the released rounds, final stage, GDS and views in `build/eco1/build/krill_ofe` |
| `make eco1-picture` | `runs/eco1.png`, the ECO's cells on the routed layout |
| `signoff run signoff/krill_ofe_eco1.toml` | ECO 1's sign-off |
| `make eco2-views` | ECO 2 on release 1.2's final database: spare sites (`eco2_sites.py`), `eco2.tcl`, the released final stage, GDS and views in `build/eco2/build/krill_ofe` |
| `make eco2-picture` | `runs/eco2.png`, the spare clusters on the routed layout |
| `make check-spares` | the spares of a database (`CHECK_ODB`): clusters complete, ties, `dont_touch`, reach of every flip-flop |
| `signoff run signoff/krill_ofe_eco2.toml` | ECO 2's sign-off |
| `make eco3-src` | ECO 3's patched copy in `build/eco3` (release 1.1's RTL, bench and scripts with `eco/eco1/*.patch` and `eco/eco3/*.patch` applied) |
| `make eco3-views` | ECO 3 on release 1.3's final database: register diff, cones of the MBIST controller (`eco3_patch.py`), `eco3.tcl`, the released final stage, GDS and views in `build/eco3/build/krill_ofe` |
| `make eco3-picture` | `runs/eco3.png`, the ECO's cells on the routed layout |
| `signoff run signoff/krill_ofe_eco3.toml` | ECO 3's sign-off (release 1.4), with power and drop in the sweep window |
| `make power-windows` | power of the final database in the functional window that its sign-off does not take and in each MBIST group's run (`signoff/krill_ofe_power.toml` and each release's own); for release 1.4 the warp pass with its drop and current |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `signoff run signoff/krill_ofe.toml` | the sign-off |
| `python3 model/cases.py` | regenerates the test vectors and `runs/model_epe.txt` |
| `python3 scripts/fit_parasitics.py DEF SPEF` | fits the wire model per layer to an extracted SPEF (`runs/r09_correlation.rst`) |

`build/` is the build folder; it can be a link to a folder outside the checkout.
