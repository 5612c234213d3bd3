# krill-ofe

krill-ofe is the dense optical-flow engine of an automotive camera vision ASIC. It computes coarse-to-fine
Horn-Schunck flow with warping between two 64 x 32 tiles of 8-bit pixels: tile pairs arrive on a 64-bit AXI4-Stream,
a three-level pyramid is built, each level runs two warp passes and eight Jacobi sweeps on two relaxation lanes,
and signed 16-bit u and v leave on a second 64-bit AXI4-Stream. It is implemented flat as the level `krill_ofe` in
IHP SG13G2 at 115 MHz, with fifteen single-port SRAM macros, full scan, clock gating and memory BIST behind the
chip's IEEE 1149.1 TAP.

![Routed krill_ofe](runs/route.png)

The picture is the routed two-lane design of run 25 (`make route-picture`): frame and coefficient memories in the
west column, the flow memories in the east column, logic in the spine, each macro's launch and capture registers in
the channel that its pins face, Metal5 (green) over the macros and TopMetal1 supply straps (gold). The two-lane
placement of run 24 is in `runs/place.png`.

## Status

The design is **not signed off**. It is built with two lanes from commit dc91f33, as the requirements allow when
the trial synthesis needs them: with four lanes the first routed database held 63,001 instances (run 19), near the
65,000 ceiling; with two it holds 52,218 after routing (run 25), and the limit becomes 19,000 cycles a tile pair.

Run 25 (commit 2b3b3bc, final netlist from commit ce6faab's final stage) is the first two-lane run through detailed
routing. Its complete `signoff run signoff/krill_ofe.toml` ended **SIGNOFF FAIL** (15 passed). It ran on the final
netlist before the net renaming, so every check that reads the netlist stopped on one net and buffer of one name;
among the rest, DRC passes (the kit's deck finds nothing in the GDS, 2,356 s), and so do goals (tile cycles and die
area), faults, sdc, constrained, exceptions, corners, macros, grid, placement, bench, coverage and mutants. The
netlist and timing checks were run again with `--only` in `build/signoff/krill_ofe_r25` after the renaming, and
their verdict is **SIGNOFF FAIL** as well. Passed there: equiv, gatesim (18 of 18), crossings, parasitics,
power (61.3 mW), ir (0.350%). rtl and structure now pass in every item and fail only because their old rows in
`signoff/pending` matched nothing; those rows are gone. Failed or open: setup (-2.295 ns), hold (-0.011 ns at the
fast corner), electrical, one clock-slew pin, one antenna net, one VDD short (routing and LVS). Each miss is a row of
`signoff/pending` with its figure. The four-lane run 19 (commit 8e09aaf) is recorded in `runs/r06_first_signoff.rst`,
the two-lane runs in `runs/r07_two_lanes.rst`.

**RTL freeze** is declared again at commit dc91f33, which sets two lanes. The outline is fixed from it at 53.0%
starting utilization: a 3:2 die of 2,458.08 x 1,640.52 um (4,032,548 um2), derived in the Specification, section 9.
One RTL change followed, with its reason from run 19's rtl check (the specification, section 9, says which).

The targets are listed below against the latest measured figures. Every figure names the run (see `runs/README.rst`)
and the commit it came from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 0.26 ns uncertainty, all modes | WNS >= 0 | -2.295 ns, 335 endpoints, func and mbist (sign-off, extracted); shift passes | run 25 sign-off `--only`, commit ce6faab |
| Hold, slow and fast corners, 0.05 ns uncertainty | WNS >= 0 | -0.011 ns at the fast corner, one input path; slow +0.108 ns | run 25 sign-off `--only`, commit ce6faab |
| Clock insertion delay at every flop and macro clock pin | <= 3.0 ns | 2.357 ns at global route (flow estimate); `make check-insertion` not yet run on two lanes | run 25 grt stage, commit 2b3b3bc |
| Port budgets (tile 3.5/3.9, flow 3.5/3.9, register 4.3, TAP 50 ns) | as locked | sdc, constrained and exceptions pass | run 25 sign-off, commit ce6faab |
| Static IR drop at 1.25 x peak power | <= 2% a rail | 0.350% at the peak (sign-off ir passes); `make check-ir` not yet run on two lanes | run 25 sign-off `--only`, commit ce6faab |
| Straps and vias at 1.25 x peak | <= 60% of LEF DC limit | sweep window's current map: worst VSS Metal1 rail at 0.593 of the derated limit (four lanes: 1.447); the warp pass's map not yet judged | `scripts/check_em.py` on run 25, commit ce6faab |
| MBIST load by macro column | <= functional peak of the column | at most 0.93 (east column, groups 0 and 1) | `make power-windows` and `scripts/check_em.py` on run 25 |
| Cycles a tile pair, two lanes | <= 19,000 | 17,552 | `signoff run --only bench`, commit 9da9095 |
| Bench, coverage, mutants | sign-off bars | bench 13/13; coverage 99.4% lines, 98.8% branches; mutants 26 of 30 and 16 of 20 | `signoff run --only bench,coverage,mutants`, commit 9da9095 |
| Die area | 4,000,000 to 4,080,000 um2 | 4,032,548 um2 | floorplan stage, run 25, commit 2b3b3bc |

Sizes: 39,548 logic cells and 52,218 instances after routing (run 25). The plan estimated 32,500; the
Specification, section 13, gives the reasons, and `runs/r01_first_synthesis.rst` the lane decision.

## Open items

- Repair after detailed routing as a scripted ECO stage (`flow/scripts/eco.tcl`) is not in the flow yet. Run 25's
  setup miss comes from single-strength cells driving long routed wires, which the flow's estimate (-0.498 ns) did not
  show; a trial ECO on run 19's database read -1.654 ns on extracted parasitics against sign-off's -1.619 ns. In
  that trial, extracting parasitics in the same session rewrote the routed wires, and the incremental detailed
  route then rejected them, so the extraction must run in a session of its own on a written copy of the database.
- LVS and routing fail on one VDD short that the last detailed route left (run 25); `runs/signoff.csv` (record)
  has no row yet, since no run may be recorded before it passes.
- The warp pass draws more than the sweeps (68.85 against 61.26 mW, run 25), so sign-off's power window is now the
  warp pass; its IR and EM figures come with the next sign-off run. The other own checks have not run on run 25.
- `make check-mbist-netlist` (every MBIST group on the routed netlist with SDF, `runs/r08_mbist_netlist.rst`) passes
  on run 25 at the slow and fast corners with its own extraction; it has not yet run with sign-off's SPEF of the
  same database.
- The hand-off views were rebuilt from run 25's renamed final database, and their Liberty, LEF and netlist pin lists
  agree (`runs/r07_two_lanes.rst`, section 8); their SDC have not been read back on the sign-off netlist.
- Release 1.0 has not been made: `make signoff` has not yet run end to end from one clean checkout.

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
| `make cts`, `make grt`, `make route`, `make final` | the later stages, each from the previous stage's database (`grt`: global route, repair, antennas; `route`: fill, detailed route) |
| `make views` | hand-off views in `build/krill_ofe/views`: LEF abstract, SPEF, Liberty at the slow, typical and fast corners, SDC per mode, GDS and netlist |
| `make signoff` | every stage to the GDS and the views, then `signoff run`, the power of the warp and MBIST windows (`make power-windows`) and the project's own checks (`make own-checks`) |
| `make power-windows` | power of the final database in the finest level's warp pass and in each MBIST group's run (`signoff/krill_ofe_power.toml`) |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `signoff run signoff/krill_ofe.toml` | the sign-off |
| `python3 model/cases.py` | regenerates the test vectors and `runs/model_epe.txt` |

`build/` is the build folder; it can be a link to a folder outside the checkout.
