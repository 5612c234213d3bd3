# krill-ofe

krill-ofe is the dense optical-flow engine of an automotive camera vision ASIC. It computes coarse-to-fine
Horn-Schunck flow with warping between two 64 x 32 tiles of 8-bit pixels: tile pairs arrive on a 64-bit AXI4-Stream,
a three-level pyramid is built, each level runs two warp passes and eight Jacobi sweeps on two relaxation lanes,
and signed 16-bit u and v leave on a second 64-bit AXI4-Stream. It is implemented flat as the level `krill_ofe` in
IHP SG13G2 at 115 MHz, with fifteen single-port SRAM macros, full scan, clock gating and memory BIST behind the
chip's IEEE 1149.1 TAP.

![Routed krill_ofe](runs/route.png)

The picture is the routed two-lane design of run 28 (`make route-picture`): frame and coefficient memories in the
west column, the flow memories in the east column, logic in the spine, each macro's launch and capture registers in
the channel that its pins face, Metal5 (green) over the macros and TopMetal1 supply straps (gold). The two-lane
placement of run 24 is in `runs/place.png`.

## Status

The design is **not signed off**. It is built with two lanes from commit dc91f33, as the requirements allow when
the trial synthesis needs them, and the limit is 19,000 cycles a tile pair.

**Release 1.0** is commit c483949, and it is not signed off. Its figures come from run 28, `make signoff` in a
clean clone (build folder empty). Its stages up to detailed routing ran on the flow files of commit 627ebe9; the
clone then moved to commit 4607b48 before the ECO stage, on which its sign-off run was made. That commit changes no
input of an earlier stage, whose content hashes are unchanged (`runs/README.rst`). The record run
(`signoff run --record`) was made on e174811 and the release run (`signoff run --release`) on c483949, which adds
only the record and the pending list.

Run 28's sign-off passes every check on the design except one: flow bank 5's `A_DOUT[18]` carries 64.04 fF against
its 64 fF limit at the slow corner (electrical). Setup (+0.168 ns), hold (+0.057 ns at the fast corner), clocks,
antenna, routing, LVS, DRC (the kit's deck, 1,608 s), IR, power (70.07 mW in the warp window), equivalence,
gate-level simulation, rtl, structure, crossings, goals, faults, bench, coverage and mutants pass. The complete run
inside `make signoff` read the pending list of run 25, whose rows for setup, hold, clock slew, antenna, routing and
LVS no longer matched a failure, so its verdict is **SIGNOFF FAIL** (23 passed). The record run, with the pending
list of run 28, ended with 28 passed, electrical open and record failed only on its own pending row, which the
record answers. The release run on c483949 ended **SIGNOFF FAIL** with 29 passed and electrical failed on
that one pin; its record check compared all 34 figures with `runs/signoff.csv` and passed. CI (`.ci/run` in a fresh
clone with an empty HOME) passed 3 of 3 on c483949 in 8.7 minutes.

The project's own checks inside run 28's `make signoff` pass, 8 of 8: check-insertion (2.335 ns), check-em
(0.760 of the derated limit), check-ir (0.503% at 1.25 times peak), check-scan-shift (8 chains, 6,621 flops),
check-four-state, check-outline, check-mbist-netlist (all four groups through the TAP on the routed netlist with
SDF at the slow and fast corners) and check-views (12 items). `make power-windows` measured 70.07 mW in the warp
pass, 62.85 mW in the sweeps and 42.56 to 50.35 mW in the four MBIST groups.

The ECO stage after release 1.0 (commit aa5f2c8) also buffers macro outputs near their capacitance limit. Run 29
took a copy of run 28's clone, moved it to commit e2130ca and ran `make final views` (the ECO and every later stage
again, from run 28's routed database) and a complete `signoff run`. It ended with 29 passed and electrical failed
only on the pending row of the capacitance miss, which no longer matched anything: setup +0.172 ns, hold +0.045 ns,
DRC, LVS and every other check pass. The pending list (`signoff/pending`) is therefore removed after the release. Run 29 is not a clean
`make signoff`, and neither its own checks nor a record or release run were made, so it is not a release.

Run 28 is the first run with the wire model fitted to sign-off's extraction and the ECO stage after detailed
routing (`runs/r09_correlation.rst`). Run 25's flow had read -0.493 ns where sign-off read -2.295 ns; run 28's
routed database read -0.336 ns on the ECO's extraction before repair, and sign-off reads +0.168 ns after it.

**RTL freeze** is declared again at commit dc91f33, which sets two lanes. The outline is fixed from it at 53.0%
starting utilization: a 3:2 die of 2,458.08 x 1,640.52 um (4,032,548 um2), derived in the Specification, section 9.
One RTL change followed, with its reason from run 19's rtl check (the specification, section 9, says which).

The targets are listed below against the latest measured figures. Every figure names the run (see `runs/README.rst`)
and the commit it came from.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 0.26 ns uncertainty, all modes | WNS >= 0 | +0.169 ns (func and mbist), shift passes | run 28 sign-off (commit 4607b48) and record run (e174811) |
| Hold, slow and fast corners, 0.05 ns uncertainty | WNS >= 0 | +0.057 ns at the fast corner, +0.215 ns at the slow | run 28 sign-off (commit 4607b48) and record run (e174811) |
| Clock insertion delay at every flop and macro clock pin | <= 3.0 ns | 2.335 ns at the slow corner and 1.114 ns at the fast, every mode, on sign-off's SPEF | `make check-insertion`, run 28 |
| Port budgets (tile 3.5/3.9, flow 3.5/3.9, register 4.3, TAP 50 ns) | as locked | sdc, constrained, exceptions and clocks (port skew) pass | run 28 sign-off (commit 4607b48) and record run (e174811) |
| Static IR drop at 1.25 x peak power | <= 2% a rail | 0.402% (VSS) and 0.380% (VDD) at the peak, against 1.6% (sign-off ir); 0.503% and 0.475% at 1.25 x peak | run 28 sign-off and `make check-ir` |
| Straps and vias at 1.25 x peak | <= 60% of LEF DC limit | worst VDD Metal1 rail at 0.760 of the derated limit, worst via TopVia1 at 0.508, in the warp window (the larger peak, 70.07 mW) | `make check-em`, run 28 |
| MBIST load by macro column | <= functional peak of the column | at most 0.93 (east column, groups 0 and 1), against the sweep window's 23.2 mW there | `make power-windows` and `make check-em`, run 28 |
| Cycles a tile pair, two lanes | <= 19,000 | 17,552 | run 28 sign-off (bench) and record run |
| Bench, coverage, mutants | sign-off bars | bench 13/13, coverage and mutants pass | run 28 sign-off (commit 4607b48) and record run (e174811) |
| Electrical (slew, capacitance, fanout) | Liberty limits | one pin over: `A_DOUT[18]` of flow bank 5, 64.04 fF against 64 at the slow corner | run 28 sign-off (commit 4607b48) and record run (e174811) |
| Die area | 4,000,000 to 4,080,000 um2 | 4,032,548 um2 | floorplan stage, run 28 |

Sizes: 39,145 logic cells and 55,458 instances after the ECO (run 28), cell area 986,997 um2, 59.5% of the core. The
plan estimated 32,500; the Specification, section 13, gives the reasons, and `runs/r01_first_synthesis.rst` the lane
decision.

## Open items

- Electrical: flow bank 5's `A_DOUT[18]` at 64.04 fF against 64 fF at the slow corner (run 28 sign-off). Its
  capture register stands 189 um along channel E1 from the pin, and the ECO's own extraction read the net just under
  the limit, so the ECO of release 1.0 left it. Commit aa5f2c8 buffers macro outputs from 58 fF, and run 29's
  complete sign-off run then passes electrical; a clean `make signoff` with it, its own checks, and a record and
  release from it have not been made.
- Release: release 1.0's run with `--release`, which fails on any open item, ended SIGNOFF FAIL on the capacitance
  miss alone (29 passed).
- Mutants: sign-off's mutant check passes, but its notes list seven survivors (in `ofe_mbist`, `krill_ofe`,
  `ofe_memories`, `ofe_sram_256x64`, `ofe_seq`, `ofe_sram_512x64` and `ofe_pyramid`), which have no better test.
  Four of them change clock gating (a BIST group gate, the warp and MBIST gates left open) and one adds four unused
  frame-1 reads a pyramid build; testbench checks on the gate enables and the read count failed on each of these
  mutants when the bench was built from the RTL, but sign-off builds mutant benches against a flat netlist, in which
  no name inside the design exists, so those checks cannot be used. The two memory-window survivors cannot be reached
  from the ports, since functional enables are never high within that window. By reading the RTL (not a proof),
  none of the seven changes what the ports show.
- The rtl check rests one of 23,936 compare points (`u_warp.px_sample_cross[26]`) on 20,000 random cycles, not a
  proof, and compares with `scan_en` = 0 only.
- The flow's own reports after detailed routing (`final.summary`, -0.677 ns) come from a global-route estimate on the
  routed database and are not timing figures; the ECO's table and sign-off are.
- The detailed router leaves clock nets open in ECO rounds without reporting a violation; the ECO finds them in the
  extracted SPEF and routes them again (three in run 28's first round).
- The Liberty views write VDD and VSS as plain input pins, not as supply pins.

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
