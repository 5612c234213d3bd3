# krill-ofe

krill-ofe is the dense optical-flow engine of an automotive camera vision ASIC. It computes coarse-to-fine
Horn-Schunck flow with warping between two 64 x 32 tiles of 8-bit pixels: tile pairs arrive on a 64-bit AXI4-Stream,
a three-level pyramid is built, each level runs two warp passes and eight Jacobi sweeps on four relaxation lanes,
and signed 16-bit u and v leave on a second 64-bit AXI4-Stream. It is implemented flat as the level `krill_ofe` in
IHP SG13G2 at 115 MHz, with fifteen single-port SRAM macros, full scan, clock gating and memory BIST behind the
chip's IEEE 1149.1 TAP.

![Routed krill_ofe](runs/route.png)

The picture is the routed design of run 19 (`make route-picture`): frame and coefficient memories in the west column,
the flow memories in the east column, logic in the spine, each macro's launch and capture registers in the channel
that its pins face, Metal5 (green) over the macros and TopMetal1 supply straps (gold). The placed design is in
`runs/place.png` (run 14).

## Status

The design is **not signed off**. The flow runs from RTL to a routed GDS: global routing converges with no overflow
(run 18) and detailed routing ends with no violation (run 19). The first complete `signoff run signoff/krill_ofe.toml`
ran on the routed design of run 19 (commit 8e09aaf) and ended **SIGNOFF FAIL** (23 passed; failed: rtl, structure,
antenna, drc, slack, clocks, electrical, record). Its lines are in `runs/r06_first_signoff.rst`, and every failing
check is a row of `signoff/pending` with its figure. LVS, routing, IR (0.528%), power (97.0 mW), gatesim, equiv,
hold in every mode and corner, bench, coverage, mutants and faults pass.

**RTL freeze** is declared at commit 309810a. The outline is fixed from it at 53.0% starting
utilization: a 3:2 die of 2,542.5 x 1,695.0 um (4,309,538 um2), derived in the Specification, section 9. A later RTL
change needs a reason from a report, a review or a failing test.

The targets are listed below against the latest measured figures. Every figure names the run (see `runs/README.rst`)
and the commit it came from. A figure from a flow stage is the flow's own report with estimated parasitics, not
sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 0.26 ns uncertainty, all modes | WNS >= 0 | -1.619 ns, 203 endpoints, func and mbist (sign-off, extracted); -0.545 ns at global route (flow) | run 19 sign-off, commit 8e09aaf; run 18, commit fee6a82 |
| Hold, slow and fast corners, 0.05 ns uncertainty | WNS >= 0 | passes in every mode at every corner (sign-off) | run 19 sign-off, commit 8e09aaf |
| Clock insertion delay at every flop and macro clock pin | <= 3.0 ns | 2.859 ns (func, slow corner, extracted) | `make check-insertion` on run 19, commit 8e09aaf |
| Port budgets (tile 3.5/3.9, flow 3.5/3.9, register 4.3, TAP 50 ns) | as locked | constraints pass (sdc, constrained, exceptions) | `signoff run --early` on the placed database, commit c61d94f |
| Static IR drop at 1.25 x peak power | <= 2% a rail | 0.660% (0.528% at the peak, sign-off's ir check passes) | `make check-ir` and sign-off, run 19, commit 8e09aaf |
| Straps and vias at 1.25 x peak | <= 60% of LEF DC limit | fails: VSS Metal1 rail at 1.447 of the derated limit beside the centre feed; every other layer and via within | `make check-em` on run 19, commit 8e09aaf |
| Cycles a tile pair, four lanes | <= 13,500 | 12,176 | `signoff run --only design,bench`, commit 5b54783 |
| Bench, coverage, mutants | sign-off bars | bench 12/12; coverage passes (3/3); mutants 26 of 30 and 17 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, commit 5b54783 |
| Four-state simulation after reset | no unknown control output | RTL: none unknown; final netlist: scan_out unknown in 434 of 440 samples | `make check-four-state` on run 19, commit 8e09aaf |

Sizes: 48,983 logic cells at synthesis, 58,979 placed instances at 55.0% utilization (run 16), 63,001 instances
at 56.8% after repair at global route (run 18). The plan estimated
32,500; why the design is larger and keeps four lanes is in `runs/r01_first_synthesis.rst`.

## Open items

Each sign-off miss of run 19 is a row of `signoff/pending`; the causes and next steps are in
`runs/r06_first_signoff.rst`, section 4.

- Setup at the slow corner (-1.619 ns, run 19): flow-bank BIST checker logic placed in the spine, weak cells on long
  wires, and the reset tree of single-strength buffers. Repair after detailed routing, as a scripted ECO stage, is not
  written yet.
- Electrical limits after routing (slew, capacitance, fanout), a tree for tck, and the port skew of the u_flow_out
  registers on the spine quarter taps.
- Antennas: 49 nets in run 19. The route stage now repairs antennas on the routed wires and routes again; in run 20
  (route stage only) two rounds left 1 net. That stage has not yet produced a judged database.
- The RTL comparison of the SRAM wrappers' functional launch registers (638 registers), cause not yet found.
- Unread inputs need `[[allow]]` entries with their reasons.
- DRC: three NW.b1 markers at macro corners beside the spine; the back-to-back macro pairs need a gap, since the kit's
  deck marks M2.b and NW.b1 along every shared edge.
- `runs/signoff.csv` (the record check) is written by the first run made with `--record`.
- Own checks: supply current in a Metal1 rail beside the centre feed (check-em); scan_out unknown on the final netlist
  (check-four-state); MBIST power by macro column (design review finding 5)
  is not measured, as there is no MBIST power run.
- The hand-off views (`make views`) were built from run 19's database and are not yet checked against it.
- `make signoff` has not yet run end to end from one clean checkout: run 19's stages ran through the same Makefile
  targets in one build folder, its synthesis, floorplan and placement taken from the identical scratch run 16.
- The power sources in `signoff/krill_ofe.toml` are the TopMetal1 feed pins of the frozen floorplan.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module a file; `ofe_pkg.sv` sets `LANES = 4` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model, test-tile generator, rsqrt table generator |
| `tests/cases/` | test vectors written by `python3 model/cases.py` |
| `tests/faults/` | deliberate faults that each check must catch |
| `constraints/` | one SDC a mode: func, mbist, shift |
| `flow/` | Tcl flow: block settings, floorplan, power grid, clock tree, stage scripts |
| `scripts/` | the project's own sign-off checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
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
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each from the previous stage's database (`grt`: global route, repair, antennas; `route`: fill, detailed route) |
| `make views` | hand-off views in `build/krill_ofe/views`: LEF abstract, SPEF, Liberty at the slow, typical and fast corners, SDC per mode, GDS and netlist |
| `make signoff` | every stage to the GDS and the views, then `signoff run` and the project's own checks (`make own-checks`) |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `signoff run signoff/krill_ofe.toml` | the sign-off |
| `python3 model/cases.py` | regenerates the test vectors and `runs/model_epe.txt` |

`build/` is the build folder; it can be a link to a folder outside the checkout.
