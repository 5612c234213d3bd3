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

The design is **signed off**: **release 1.1** is commit 9feec41, and its release run (`signoff run --release`)
ended **SIGNOFF PASS** with 30 checks passed (lock, frozen, rebuilt and levels had nothing to judge in the clone).
It is built with two lanes from commit dc91f33, as the requirements allow when the trial synthesis needs them, and
the limit is 19,000 cycles a tile pair.

Its figures come from run 30, one `make signoff` in a clean clone of commit 74f1ef5 with an empty build folder:
every stage from synthesis to the GDS and the hand-off views at eight threads (2 h 0 min), then the sign-off run,
the power windows and the project's own checks, 3 h 44 min in all (`runs/r11_release.rst`). The sign-off run inside it
ended **SIGNOFF PASS** (30 passed; its record check compared 34 figures with release 1.0's record). The record run
(`signoff run --record`, SIGNOFF PASS) on the same database wrote `runs/signoff.csv`, which commit 9feec41 adds; that
commit changes nothing else. The locked limits in this checkout equal the lock (`signoff lock`: LOCK PASS). CI
(`.ci/run` in a fresh clone with an empty HOME) passed 3 of 3 on commit 8ba2aa1 in 8.5 minutes.

The project's own checks inside run 30's `make signoff` pass, 8 of 8: check-insertion (2.328 ns), check-em
(0.760 of the derated limit), check-ir (0.503% at 1.25 times peak), check-scan-shift (8 chains, 6,621 flops),
check-four-state, check-outline, check-mbist-netlist (all four groups through the TAP on the routed netlist with
SDF at the slow and fast corners) and check-views (12 items). `make power-windows` measured 70.07 mW in the warp
pass, 62.86 mW in the sweeps and 42.56 to 50.35 mW in the four MBIST groups.

Release 1.0 (commit c483949, run 28) was not signed off: flow bank 5's `A_DOUT[18]` carried 64.04 fF against its
64 fF limit. The ECO stage now buffers macro outputs whose extracted load reaches 58 fF (commit aa5f2c8); run 30's
worst macro output is 57.59 fF. Commit 74f1ef5 writes the Liberty timing models without the input driving cell,
which `write_timing_model` had counted into every clock arc.

Run 28 is the first run with the wire model fitted to sign-off's extraction and the ECO stage after detailed
routing (`runs/r09_correlation.rst`). Run 25's flow had read -0.493 ns where sign-off read -2.295 ns; run 30's
routed database read -0.336 ns on the ECO's extraction before repair and -0.034 ns after it, and sign-off reads
+0.172 ns.

**RTL freeze** is declared again at commit dc91f33, which sets two lanes. The outline is fixed from it at 53.0%
starting utilization: a 3:2 die of 2,458.08 x 1,640.52 um (4,032,529 um2), derived in the Specification, section 9.
One RTL change followed, with its reason from run 19's rtl check (the specification, section 9, says which).

The targets are listed below against the latest measured figures. Every figure names the run (see `runs/README.rst`)
and the commit it came from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 0.26 ns uncertainty, all modes | WNS >= 0 | +0.172 ns (func and mbist), +7.419 ns (shift) | run 30 sign-off (74f1ef5) and release run (9feec41) |
| Hold, slow and fast corners, 0.05 ns uncertainty | WNS >= 0 | +0.045 ns at the fast corner, +0.215 ns at the slow | run 30 sign-off and release run |
| Clock insertion delay at every flop and macro clock pin | <= 3.0 ns | 2.328 ns at the slow corner and 1.109 ns at the fast, every mode, on sign-off's SPEF | `make check-insertion`, run 30 |
| Port budgets (tile 3.5/3.9, flow 3.5/3.9, register 4.3, TAP 50 ns) | as locked | sdc, constrained, exceptions and clocks (port skew 0.312 ns against 0.5) pass | run 30 sign-off and release run |
| Clock slew | <= 150 ps | 88.8 ps at the typical corner | run 30 sign-off and release run |
| Static IR drop at 1.25 x peak power | <= 2% a rail | 0.402% (VSS) and 0.380% (VDD) at the peak, against 1.6% (sign-off ir); 0.503% and 0.475% at 1.25 x peak | run 30 sign-off and `make check-ir` |
| Straps and vias at 1.25 x peak | <= 60% of LEF DC limit | worst VDD Metal1 rail at 0.760 of the derated limit, worst via TopVia1 at 0.508, in the warp window (the larger peak, 70.07 mW) | `make check-em`, run 30 |
| MBIST load by macro column | <= functional peak of the column | at most 0.93 (east column, groups 0 and 1), against the sweep window's 23.2 mW there | `make power-windows` and `make check-em`, run 30 |
| Cycles a tile pair, two lanes | <= 19,000 | 17,552 | run 30 sign-off (bench) and release run |
| Bench, coverage, mutants | sign-off bars | bench 13/13, coverage and mutants pass | run 30 sign-off and release run |
| Electrical (slew, capacitance, fanout) | Liberty limits | no pin over; worst capacitance 57.59 fF against 64 (`u_flow_6` `A_DOUT[16]`, slow) | run 30 sign-off and release run |
| Layout (DRC, LVS, antenna, routing) | clean | the kit's deck 0 markers (862 rules), LVS matches, antenna and routing pass | run 30 sign-off and release run |
| Die area | 4,000,000 to 4,080,000 um2 | 4,032,529 um2 | run 30 sign-off (placement) |

Sizes: 38,930 logic cells by sign-off's count (buffers and ties aside; 39,145 by the flow's) and 55,451 placed
cells after the ECO (run 30), cell area 987,186 um2, 59.5% of the core. The plan estimated 32,500; the
Specification, section 13, gives the reasons, and `runs/r01_first_synthesis.rst` the lane decision.

## Open items

No sign-off item is open, and `signoff/pending` does not exist. The following weaknesses stand:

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
- The Liberty views write VDD and VSS as plain input pins, not as supply pins.
- Sign-off times with the platform's Liberty, which reads 0.13 to 0.20 ns faster than the kit's Liberty that the flow
  and the ECO use; the flow's figures are the conservative ones.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), integration datasheet (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module a file; `ofe_pkg.sv` sets `LANES = 2` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, test-tile generator, rsqrt table generator |
| `tests/cases/` | test vectors written by `python3 model/cases.py` |
| `tests/faults/` | deliberate faults that each check must catch |
| `constraints/` | one SDC a mode: func, mbist, shift |
| `flow/` | Tcl flow: block settings, floorplan, power grid, clock tree, stage scripts |
| `scripts/` | the project's own sign-off checks |
| `signoff/` | sign-off configuration, the feed points, the power-window configuration and the specification's locked limits |
| `runs/` | run records, report excerpts and the layout picture |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 PDK under `$PDK_ROOT`.
Python 3 runs the model.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants, the flow through placement with the floorplan check, and the early sign-off run on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/krill_ofe/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | the later stages, each from the previous stage's database (`grt`: global route, repair, antennas; `route`: fill, detailed route, antenna rounds; `eco`: repair rounds on extracted parasitics) |
| `make views` | hand-off views in `build/krill_ofe/views`: LEF abstract, SPEF and Liberty at the slow, typical and fast corners, SDC per mode, GDS and both netlists |
| `make check-views` | the views read back: pin lists, each mode's SDC on the sign-off netlist, SPEF corners |
| `make signoff` | every stage to the GDS and the views, then `signoff run`, the power of the warp and MBIST windows (`make power-windows`) and the project's own checks (`make own-checks`) |
| `make power-windows` | power of the final database in the finest level's warp pass and in each MBIST group's run (`signoff/krill_ofe_power.toml`) |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `signoff run signoff/krill_ofe.toml` | the sign-off |
| `python3 model/cases.py` | regenerates the test vectors and `runs/model_epe.txt` |
| `python3 scripts/fit_parasitics.py DEF SPEF` | fits the wire model per layer to an extracted SPEF (`runs/r09_correlation.rst`) |

`build/` is the build folder; it can be a link to a folder outside the checkout.
