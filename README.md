# krill-ofe

krill-ofe is the dense optical-flow engine of an automotive camera vision ASIC. It computes coarse-to-fine
Horn-Schunck flow with warping between two 64 x 32 tiles of 8-bit pixels: tile pairs arrive on a 64-bit AXI4-Stream,
a three-level pyramid is built, each level runs two warp passes and eight Jacobi sweeps on four relaxation lanes,
and signed 16-bit u and v leave on a second 64-bit AXI4-Stream. It is implemented flat as the level `krill_ofe` in
IHP SG13G2 at 115 MHz, with fifteen single-port SRAM macros, full scan, clock gating and memory BIST behind the
chip's IEEE 1149.1 TAP.

![Placed krill_ofe](runs/place.png)

The picture is the placed design on the frozen outline (run 14, `make picture`): frame and coefficient memories in
the west column, the flow memories in the east column, logic in the spine and each macro's launch and capture
registers in the channel that its pins face.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and the flow through global routing are in
place. Global routing converges with no overflow and no antenna violation (run 18, commit fee6a82). Detailed
routing, the GDS, the hand-off views and the first complete `signoff run` are open.

**RTL freeze** is declared at commit 309810a. The outline is fixed from it at 53.0% starting
utilization: a 3:2 die of 2,542.5 x 1,695.0 um (4,309,538 um2), derived in the Specification, section 9. A later RTL
change needs a reason from a report, a review or a failing test.

The targets are listed below against the latest measured figures. Every figure names the run (see `runs/README.rst`)
and the commit it came from. A figure from a flow stage is the flow's own report with estimated parasitics, not
sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 0.26 ns uncertainty, all modes | WNS >= 0 | -0.161 ns after placement (run 16), -0.386 ns after the clock tree (run 17), -0.545 ns after repair at global route (func, run 18) | runs 17 and 18, commit fee6a82; sign-off not run |
| Hold, slow and fast corners, 0.05 ns uncertainty | WNS >= 0 | +0.046 ns after the clock tree (run 17), -0.174 ns at global route (func, run 18) | runs 17 and 18, commit fee6a82; sign-off not run |
| Clock insertion delay at every flop and macro clock pin | <= 3.0 ns | 2.915 ns after the clock tree (run 17), 3.108 ns at global route (func, slow corner, run 18) | runs 17 and 18, commit fee6a82; own check needs the routed database |
| Port budgets (tile 3.5/3.9, flow 3.5/3.9, register 4.3, TAP 50 ns) | as locked | constraints pass (sdc, constrained, exceptions) | `signoff run --early` on the placed database, commit c61d94f |
| Static IR drop at 1.25 x peak power | <= 2% a rail | not measured | needs the routed database |
| Straps and vias at 1.25 x peak | <= 60% of LEF DC limit | not measured | needs the routed database |
| Cycles a tile pair, four lanes | <= 13,500 | 12,176 | `signoff run --only design,bench`, commit 5b54783 |
| Bench, coverage, mutants | sign-off bars | bench 12/12; coverage passes (3/3); mutants 26 of 30 and 17 of 20 | `signoff run --only lock,design,bench,coverage,mutants`, commit 5b54783 |
| Four-state simulation after reset | no unknown control output | none unknown (RTL) | `make check-four-state`, commit 309810a; the final netlist is not built |

Sizes: 48,983 logic cells at synthesis, 58,979 placed instances at 55.0% utilization (run 16), 63,001 instances
at 56.8% after repair at global route (run 18). The plan estimated
32,500; why the design is larger and keeps four lanes is in `runs/r01_first_synthesis.rst`.

## Open items

- Setup at the slow corner: -0.545 ns after repair at global route (run 18), on the relaxation lanes' `term2` and the
  coefficient unit's `residual_c` paths.
- Clock insertion delay of the BIST-gated registers: 3.108 ns at global route (run 18), over the 3.0 ns limit; hold
  after global route (-0.174 ns). Both need the extracted routed design. Global-route history and the fixes that made
  it converge are in `runs/r04_global_route.rst` and `runs/r05_channel_crossings.rst`.
- Detailed routing, antenna repair, fill, the GDS, the hand-off views and the first complete
  `signoff run signoff/krill_ofe.toml` with every miss in `signoff/pending`.
- The project's own checks on the routed database (`make own-checks`): insertion delay, EM and IR at 1.25 x peak,
  scan shift through every chain, outline. They fail now with the missing input named. Only the four-state check has
  run, on the RTL.
- MBIST power by macro column against the functional peak (design review finding 5).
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
