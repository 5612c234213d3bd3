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

**Release 1.4** (ECO 3: MBIST requests during a test refused, `ID` 0x4B4F4603, supply checks at the sweeps) is
being built and is **not signed off**; its sources are `eco/eco3/`, `flow/krill_ofe/eco3*` and
`signoff/krill_ofe_eco3*.toml` (doc/eco3.rst).

**Release 1.1** (commit 9feec41, run 30) and **release 1.2** (commit 647f2dc) are **signed off**, and **release 1.3**
(commit 6a9f585) is **signed off**: its release run (run 47) and one `make signoff` from an empty build folder (run
48) ended SIGNOFF PASS. Release 1.2 is release 1.1 with ECO 1, which adds the read-only register `STALL_CYCLES` at
0x2C and raises `ID` to 0x4B4F4602 (doc/interface.rst, section 5.2; doc/eco1.rst). Release 1.3 is release 1.2 with ECO
2, which adds 62 spare clusters of 12 cells (744 cells) to the base layers, so that a later fix can be made in metal
alone, and changes no function (doc/eco2.rst). The design is built with two lanes from commit dc91f33, as the
requirements allow when the trial synthesis needs them, and the limit is 19,000 cycles a tile pair.

Release 1.3 carries its spares in 28 clusters in the spine, 17 in the west column's channels and 17 in the east
column's, each with a scan flop with reset, a 2:1 mux, NAND2, NOR2, XOR2, AOI21, two inverters, a buffer and three
tie cells, every input tied, every cell `dont_touch` and named `spare_N_ROLE`. Every flip-flop lies within 225 um of
a complete cluster (at most 223.6 um, `make check-spares`), and cluster 0 lies 42.4 um from the read data registers,
so that its spares can raise the revision of `ID` to 0x03 by one pin (ECO 2 Specification, section 5). Its runs are
recorded in `runs/r14_eco2.rst`:

- Run 45 built ECO 2 with `make eco2-views` on release 1.2's final database as `make` rebuilds it, at commit
  b7c7e12, and run 46, the record run on that database, ended **SIGNOFF PASS** (31 passed) and wrote release 1.3's
  rows of `runs/signoff.csv` (commit 6a9f585).
- Run 47, `signoff run signoff/krill_ofe_eco2.toml --release` on commit 6a9f585, ended **SIGNOFF PASS** with 32 passed
  (lock compared, record 34 of 34 against run 46's rows), in 17 minutes. The release runs of releases 1.2 and 1.1
  on the same commit ended **SIGNOFF PASS** with 32 and 31 passed (20 and 20 minutes), so both stay signed off
  from this checkout.
- Run 48, one `make signoff` in a fresh clone of commit 6a9f585 with an empty build folder, built release 1.1 from
  synthesis, then ECO 1 and ECO 2 on their start databases beside the earlier releases' sign-off, and ended
  **SIGNOFF PASS** for `krill_ofe` (31 passed), `krill_ofe_eco1` (32 passed) and `krill_ofe_eco2` (32 passed), with
  the project's own checks passing 8 of 8, 8 of 8 and 9 of 9. It took 4 h 02 min at eight threads for the stages and
  five for each sign-off. All three final databases and netlists are byte for byte those of runs 30, 37 and 45.
- CI (`.ci/run` in a fresh clone with an empty HOME) passed 6 of 6 on commit 17d6c84 in 13.2 minutes; the later
  commits change no file that CI reads.
- Run 41 ran ECO 1's stage with the ECO steps that both ECO scripts now share and wrote release 1.2's routed
  database byte for byte. Runs 42 to 44 signed off an earlier ECO 2 database of 64 clusters and are superseded: the
  views check then failed on the spare flip-flops' tied clocks, and the cluster meant for the read path had been
  dropped.

Release 1.2's record follows.

On commit 647f2dc (`runs/r13_release12.rst`):

- Run 40, one `make signoff` in a fresh clone with an empty build folder, built release 1.1 from synthesis to the GDS
  and views, then ECO 1 on its final database beside release 1.1's sign-off, and ended **SIGNOFF PASS** for
  `krill_ofe` (31 passed) and for `krill_ofe_eco1` (32 passed), with the project's own checks passing 8 of 8 on each
  release. It took 3 h 09 min, against 3 h 44 min for release 1.1 alone in run 30. Both releases' databases and netlists are byte for byte those of runs 30 and 37, so
  the flow repeats exactly at its fixed thread counts.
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

| Target | Limit | Release 1.1 (runs 30 and 40) | Release 1.2 (runs 37 and 40) | Release 1.3 (runs 45 and 46) | Source |
|---|---|---|---|---|---|
| Setup, slow corner, 0.26 ns uncertainty, all modes | WNS >= 0 | +0.172 ns (func and mbist), +7.419 ns (shift) | +0.030 ns (func and mbist), +7.416 ns (shift) | +0.030 ns (func and mbist), +7.416 ns (shift) | sign-off |
| Hold, slow and fast corners, 0.05 ns uncertainty | WNS >= 0 | +0.045 ns at the fast corner | +0.045 ns at the fast corner | +0.044 ns at the fast corner | sign-off |
| Clock insertion delay at every flop and macro clock pin | <= 3.0 ns | 2.328 ns slow, 1.109 ns fast | 2.340 ns slow, 1.118 ns fast | 2.340 ns slow, 1.118 ns fast | `make check-insertion` |
| Port budgets (tile 3.5/3.9, flow 3.5/3.9, register 4.3, TAP 50 ns) | as locked | pass (port skew 0.312 ns against 0.5) | pass (port skew 0.411 ns against 0.5) | pass (port skew 0.411 ns against 0.5) | sign-off sdc, constrained, exceptions, clocks |
| Clock slew | <= 150 ps | 88.8 ps at the typical corner | 88.8 ps at the typical corner | 88.8 ps at the typical corner | sign-off |
| Static IR drop at 1.25 x peak power | <= 2% a rail | 0.402% and 0.380% at the peak (1.6% bar); 0.503% at 1.25 x | 0.409% at the peak; 0.512% at 1.25 x | 0.409% at the peak; 0.511% at 1.25 x | sign-off ir and `make check-ir` |
| Straps and vias at 1.25 x peak | <= 60% of LEF DC limit | worst VDD Metal1 at 0.760 of the derated limit, VSS TopVia1 0.508 | worst VDD Metal1 at 0.766, VSS TopVia1 0.513 | worst VDD Metal1 at 0.764, VSS TopVia1 0.508 | `make check-em` |
| MBIST load by macro column | <= functional peak of the column | at most 0.93 | at most 0.93 | at most 0.93 | `make power-windows`, `make check-em` |
| Cycles a tile pair, two lanes | <= 19,000 | 17,552 | 17,552 | 17,552 | sign-off bench |
| Bench, coverage, mutants | sign-off bars | bench 13/13, coverage and mutants pass | bench 13/13, coverage and mutants pass | bench 13/13, coverage and mutants pass | sign-off |
| Electrical (slew, capacitance, fanout) | Liberty limits | no pin over; worst macro output 57.59 fF against 64 | no pin over; worst macro output 57.59 fF against 64 | no pin over | sign-off |
| Layout (DRC, LVS, antenna, routing) | clean | the kit's deck 0 markers, LVS matches | the kit's deck 0 markers, LVS matches, antenna and routing pass | the kit's deck 0 markers, LVS matches, antenna and routing pass | sign-off |
| Die area | 4,000,000 to 4,080,000 um2 | 4,032,529 um2 | 4,032,529 um2 (frozen outline) | 4,032,529 um2 (frozen outline) | sign-off |
| ECO: start cells moved, removed | 0, 0 | - | 0, 0 | 0, 0 (and 0 resized) | sign-off frozen and goals |
| ECO: cells added, nets rerouted | <= 600, <= 1,000 | - | 477, 804 | 744, 336 (ceilings 744 and 700) | sign-off frozen and goals |

Sizes: release 1.1 has 38,930 logic cells by sign-off's count and 55,451 placed cells (run 30), cell area
987,186 um2, 59.5% of the core; release 1.2 has 55,945 instances by the flow's count and cell area 995,859 um2, 59.7%
(run 37); release 1.3 has 56,692 instances by the flow's count (56,677 placed cells by sign-off's, without the macros) and
cell area 1,006,225 um2, 60.0% (run 46). The plan estimated 32,500; the Specification, section 13, gives the reasons, and
`runs/r01_first_synthesis.rst` the lane decision.

**RTL freeze** is declared at commit dc91f33, which sets two lanes, and the outline is fixed from it: a 3:2 die of
2,458.08 x 1,640.52 um, derived in the Specification, section 9. Release 1.1's RTL is now locked in `rtl/`, and every
later change is an ECO patch. Release 1.0 (commit c483949, run 28) was not signed off; its history is in
`runs/r10_release.rst`.

## Open items

No sign-off item is open, and `signoff/pending` does not exist. Every check of the three releases ran in run 48.

The following weaknesses stand:

- ECO 2: the spares have not been used. Their reach (225 um at a 0.70 ns stage of `sg13g2_xor2_1`) and the one-pin
  change that would make revision 0x03 (ECO 2 Specification, sections 3 and 5) rest on the Liberty tables and the
  netlist, not on a routed fix. A fix must clear `dont_touch` on the spares it rewires (design review S4).
- ECO 2: the reach is 225 um, not the 150 um that a wire crossed twice at 0.65 ns would give, because the north edge of
  the spine has no free run for a spare flip-flop within 221 um of its last 13 flip-flops. The farthest flip-flop
  (`u_pyramid.average[42]`) lies 223.6 um from its cluster's centre. The 62 clusters are 1.3% of the placed cells.
- Release 1.3 keeps ECO 1's scan chains: two chains of 860 flip-flops and six of 828 or fewer, because ECO 1 spliced
  its counter registers in segments of 16 onto the two chains nearest on their clock tree. Each pattern shifts 860
  cycles where 836 would do (2.9% more). A metal-only change can rebalance them; ECO 2 leaves every start connection
  as it was (`runs/r14_eco2.rst`, section 8).
- No release has decoupling cells in its fill. The fill list was set to the kit's four plain fill cells when the
  routing stage was written, and no target of the block (static IR drop and current density at the peak) depends on
  decoupling, so dynamic supply noise is neither served nor analysed (`runs/r14_eco2.rst`, section 8).

- ECO 1: the released repair rounds do no repair on the ECO's database. With every start cell held, their first round
  stops at RSZ-3017 (a buffer before a held load) and keeps round 0, so `eco1.tcl` extracts, routes open nets again
  and buffers slow stages itself (`runs/r12_eco1.rst`). Its setup repair on placement estimates stops on the first
  hold-repair move that meets a held cell (RSZ-3009), so the patch's hold is left to the delay cells of the
  correction and to sign-off.
- ECO 1: no bench run reaches `STALL_CYCLES` or `OUTPUT_CYCLES` saturation at 2^32 - 1 (2^32 stalled cycles, about
  37 s at 115 MHz), and the bench's stall checks leave bits 17 to 31 of `STALL_CYCLES` at 0 (the wide-counter run
  reaches 131,071). `make check-saturation` proves both counters' steps and saturation for every value, their counts
  against the output phase, `STALL_CYCLES` within `OUTPUT_CYCLES`, and the 32-bit read of 0x2C (ECO 1 Specification,
  section 8.1). Its step proofs take the counting conditions from the RTL, and the bound of `OUTPUT_CYCLES` - 1,024
  is proved in two units' parts that are joined by reading the top level, not by one proof. With both counters
  saturated, `STALL_CYCLES` can exceed `OUTPUT_CYCLES` - 1,024: the Interface Specification states the bound while
  `OUTPUT_CYCLES` is below 2^32 - 1 (design review E6).
- A stricter copy of the kit's antenna deck, which counts no diode that only a higher metal joins, finds one net in
  both releases' GDS at a cumulative ratio of 200.46 against 200, at gates of `_77724_` fed by flow-bank read data
  (the GDS of runs 30 and 37, `runs/r13_release12.rst`, section 4). The notes of the sign-off command allow up to 220
  with that deck, and sign-off's antenna check and the kit's deck pass; the net was left as it is.
- ECO 1 mutants pass sign-off's bars with eight survivors: release 1.1's seven and survivor 6 (`u_warp.bank_pixel`
  never reset), which sign-off had set aside by rule on release 1.1 and drew on the patched copy; `bank_pixel`
  reloads every cycle and is used only under a reset valid, so the ports cannot show it (by reading the RTL).

- Mutants: sign-off's mutant check passes, but its notes list seven survivors (run 30). Survivors 10, 15, 20 and 98
  change clock-gate enables (a BIST group gate, the warp and MBIST gates left open, the warp gate's enable term),
  108 adds four unused frame-1 reads to each pyramid build, and 96 and 101 hold a memory wrapper's functional window
  open. By reading the RTL and from scratch runs (not a proof), none of them changes what the ports show: with 108
  the pyramid still takes 407 cycles and a tile pair 17,552. Sign-off's bench rules bar a bench from reaching inside
  the design, so they have no better test. A scratch bench with `bind` probes on the clock-gate and SRAM cells
  caught 10, 15, 20, 98 and 108 in `signoff run --only bench,coverage,mutants,gatesim`, and it stays out of the bench
  for that reason. Survivors 96 and 101 cannot be reached from the ports: while the window is open the block holds
  `s_tile_tready` low and its datapath idle, so no functional memory enable rises.
- The rtl check rests one of 23,936 compare points (`u_warp.px_sample_cross[26]`) on 20,000 random cycles, not a
  proof, and compares with `scan_en` = 0 only.
- The flow's own reports after detailed routing (`final.summary`, -0.677 ns in run 30) come from a global-route
  estimate on the routed database and are not timing figures; the ECO's table and sign-off are.
- The detailed router leaves clock nets open in ECO rounds without reporting a violation; the ECO finds them in the
  extracted SPEF and routes them again (three in run 30's first round).
- Sign-off times with the platform's Liberty, which reads 0.13 to 0.20 ns faster than the kit's Liberty that the flow
  and the ECO use; the flow's figures are the conservative ones.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), integration datasheet (`integration.rst`), design review (`design_review.rst`), ECO 1 and ECO 2 specifications (`eco1.rst`, `eco2.rst`) |
| `eco/eco1/` | ECO 1's RTL and bench patches, the drawn read correction and the patched copy's design description |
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
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants of release 1.1 and of ECO 1's patched copy, the saturation proofs, the flow through placement with the floorplan check, and the early sign-off run on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/krill_ofe/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the later stages, each from the previous stage's database (`grt`: global route, repair, antennas; `route`: fill, detailed route, antenna rounds; `eco`: repair rounds on extracted parasitics) |
| `make views` | hand-off views in `build/krill_ofe/views`: LEF abstract, SPEF and Liberty at the slow, typical and fast corners, SDC per mode, GDS and both netlists |
| `make check-views` | the views read back: pin lists, each mode's SDC on the sign-off netlist, SPEF corners |
| `make check-saturation` | formal proofs of the cycle counters' saturation and of the read of 0x2C, on release 1.1's RTL and the patched copy (`make eco1-src` first) |
| `make signoff` | release 1.1 to the GDS, then side by side: its views, `signoff run`, power windows and own checks (`signoff-release`), ECO 1's stages, views, `signoff run`, power windows and own checks (`signoff-eco1`), and ECO 2's (`signoff-eco2`, with the spare check) |
| `make eco1-src` | the patched copy in `build/eco1` (release 1.1's RTL, bench and scripts with `eco/eco1/*.patch` applied) |
| `make eco1-views` | ECO 1 on release 1.1's final database: changed registers, netlist patch, `eco1.tcl`, the released rounds, final stage, GDS and views in `build/eco1/build/krill_ofe` |
| `make eco1-picture` | `runs/eco1.png`, the ECO's cells on the routed layout |
| `signoff run signoff/krill_ofe_eco1.toml` | ECO 1's sign-off |
| `make eco2-views` | ECO 2 on release 1.2's final database: spare sites (`eco2_sites.py`), `eco2.tcl`, the released final stage, GDS and views in `build/eco2/build/krill_ofe` |
| `make eco2-picture` | `runs/eco2.png`, the spare clusters on the routed layout |
| `make check-spares` | the spares of a database (`CHECK_ODB`): clusters complete, ties, `dont_touch`, reach of every flip-flop |
| `signoff run signoff/krill_ofe_eco2.toml` | ECO 2's sign-off |
| `make power-windows` | power of the final database in the finest level's warp pass and in each MBIST group's run (`signoff/krill_ofe_power.toml`) |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `signoff run signoff/krill_ofe.toml` | the sign-off |
| `python3 model/cases.py` | regenerates the test vectors and `runs/model_epe.txt` |
| `python3 scripts/fit_parasitics.py DEF SPEF` | fits the wire model per layer to an extracted SPEF (`runs/r09_correlation.rst`) |

`build/` is the build folder; it can be a link to a folder outside the checkout.
