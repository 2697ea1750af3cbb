# Sandpiper-VWS

Sandpiper-VWS is the victim write-back ordering scheduler of a database storage offload controller. It takes dirty page victims from the eviction engine on a 128-bit stream, holds each one until the log writer reports its page LSN durable, and hands the pages to the device interface in address order, merged into extents of up to 32 contiguous pages. A 64-entry in-flight table holds each frame until the device completes its page and answers the controller's frame reuse checks. The block is written in SystemVerilog and implemented flat in ASAP7 at 800 MHz (core_clk) and 1 GHz (dev_clk), with an on-chip clock controller in each clock path and three modes (func, shift, capture).

![Final block, run 10](runs/final_run10.png)

The picture shows the routed block of run 10 (north up): the fabric hub's ports along the north edge, clock and test ports at the north end of the west edge, six run buffers in the south-west, the two store banks in the middle of the south half and the extent FIFO column at the east edge.

## Targets

The figures below come from run 10, a clean checkout of commit b967911 taken through the flow with the scripts of commit c8e011d, and its sign-off run on commit 3e81960, which added only the hand-off models and the open list (RTL of commit ae3603d). Sign-off figures are those of the sign-off command, the others of the project's own checks. Run 07 (commit 25e30e6) is given where it was better.

| Target | Specification | Measured (run 10) | State |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty, every mode | slack at least 0 | +3.0 ps worst (core_clk, func and capture) | met |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | -7.8 ps at FF on 24 scan-input endpoints in every mode (run 07: -1.5 ps on three) | missed |
| Slew on data pins | at most 320 ps | no pin over the limit at SS, TT or FF (run 07: 40 to 64 pins) | met |
| Clock slew at TT | at most 60 ps | 41.7 ps | met |
| Clock skew per domain, every mode | at most 80 ps | core_clk 66.9 ps, dev_clk 30.0 ps at SS (own clock check) | met |
| Insertion delay with the controller | at most 350 ps | core_clk 363.7 ps (capture), 362.7 ps (func), 357.6 ps (shift); dev_clk 261.8 ps at SS (run 07: core_clk 356 ps) | core_clk missed by 13.7 ps |
| Controller pulses | two per trigger, phases at least 45 % | two per trigger at SS and FF, narrowest phase 48.3 % | met |
| Global route overflow | none | 0 at the global route stage | met |
| Detailed route and DRC | clean, no class beyond a stock block's | 0 router violations in both routes; DRC passes (0 judged markers) | met |
| Static IR drop | 3 % per rail | 0.74 % VDD, 1.10 % VSS | met |
| SLVT share | at most 32 % of cells | 3.6 % (3,320 of 93,445) | met |
| Size | ceiling 100,000 cells; planned size as measured (specification, section 1.2) | 81,891 synthesized cells at six bins, 10 SRAMs | met |
| Outline | at most 32,520 um2, about 1.6:1 | die 226.80 x 143.37 um (32,516 um2) | met |
| Utilization | | 60.1 % routed (fill excluded) | |
| Power | | 59.1 mW at TT on the workload (typical SRAM views: estimate) | |
| Sustained output | at most 2.0 core cycles per page | 1.672 (workload), 1.978 (sequential) | met |
| Reuse answer | within 4 core cycles | 3 cycles, every answer checked by the bench | met |
| Coverage | 90 % of lines and branches | 99.7 % of lines, 99.1 % of branches | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | met |

Figures that involve the SRAMs rest on their typical-only timing views and the project's own models, so they are estimates.

## Status

The block is **not signed off**. The sign-off run of run 10 (`make signoff`, recorded in runs/signoff.csv) gave SIGNOFF OPEN with 26 checks passing; open: gatesim, slack. The release run on the same database (`signoff run signoff/sandpiper_vws.toml --release`) gave SIGNOFF FAIL with 27 checks passing, failing on the same two items, which the release bars do not allow open. What stays open, each item in `signoff/pending` with its figure and cause:

- hold at FF, by up to 7.8 ps on 24 scan-input endpoints (capture clock up to 67 ps after launch). The ECO stage (`flow/eco.tcl`, now in the main chain) repaired hold and slew on the routed block's extracted parasitics, which brought slew within its limit, but it then routes the whole block again, clock nets included. Its own report read hold at -3.7 ps on two endpoints before the stage and -7.8 ps on 48 after it. Routing only the changed nets, or keeping the clock nets' wires, is the next step; routing only the changed nets did not converge in run 09.
- core_clk insertion delay, 363.7 ps against 350 (own clock check). The tree stage read 332.5 ps and global route 350.4 ps, 15.5 ps and 10.1 ps below run 07. The rest came after global route, most likely from the ECO stage's reroute of the clock nets (not measured apart). The best figure is 356 ps (run 07).
- gatesim, a row whose reason starts with 'tool:'. The command's Verilator build with its DFG optimisation holds the core reset synchronizer's test bypass at a stale value when test_mode rises, so its capture run fails on both netlists (again with signoff 1.6d, run 09). The project's stand-in, `make gatesim-standin` (part of `make signoff`), builds every bench run on the synthesized and the final netlist from the Liberty cell functions with -fno-dfg and runs each from three random starts and from all ones. It passed all 80 runs on run 10's netlists.

The run records give each change with the report that called for it: runs/09_trials.rst (the ECO, clock tree and wire RC trials on run 07's databases) and runs/10_closing_run.rst. Run 07's sign-off run (runs/07_closure_pass.rst, commit 25e30e6) remains the best on hold and insertion delay. doc/release_notes.rst lists what is closed and open in version 1.0.

Own checks and their state on the final block of run 10:

| Check | Command | State |
|---|---|---|
| unit tests of every unit | `make unit` | pass (not run again in run 10; RTL unchanged since run 07) |
| Murphi models | `make model` | pass (2.7 million and 140,000 states; not run again in run 10) |
| reference cases | `make case-bench` | pass (not run again in run 10) |
| four-state reset run, RTL and final netlist | `make xcheck`, `make xcheck NETLIST=build/flow/db/6_final.v` | pass on the final netlist; scan outputs, undefined outside shift mode, are counted but not judged |
| scan shift through every chain | `make scan-shift SCAN_DB=build/flow/db/6_final.odb` | pass (11 chains) |
| controller simulation with SS and FF delays | `make occ-sim` | pass |
| insertion, skew and stage budgets per domain, mode and corner; SLVT share; utilization | `make clock-check` | fails on core_clk insertion (363.7 ps) and the tree stage (245.7 ps against 160, the H-tree counted in the tree) |
| gate-level stand-in: every bench run on both netlists | `make gatesim-standin` | pass (80 runs) |
| hand-off read-back: LEF and models in a test top, each mode and corner | `make handoff-check` | pass (models and block within 0.5 ps on 8,480 checks) |
| pin order against the hub order | `make pin-order-check` | pass |
| floorplan and scan targets | `make ci-place` | pass |

Known weaknesses: three mutants of the sign-off draw survive because no specified use shows them at the ports (listed with the reason in the specification, section 10); one of them points at a term of vws_bin that is likely dead logic. The platform's placement wire estimate reads run 07's worst 100 paths within 6.4 ps of extraction on the routed netlist; the fitted estimate of run 06 read them 62 ps pessimistic and is not used (run 09). The trunk's double-width rule is taken off before detailed routing, so the trunk is routed at the default width. The SDC budgets of the hand-off are written against a reference register rather than as bare numbers (doc/integration.rst, section 1).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block's RTL, one module per file; `sandpiper_vws.sv` is the top |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the top-level testbench and the reference-case bench |
| `model/` | the Python reference model and the two Murphi models (`model/murphi/`) |
| `tests/` | unit tests of each unit (`tests/unit/`), reference cases (`tests/cases/`) |
| `constraints/` | SDC files by mode (func, shift, capture) and for the flow |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks (floorplan and scan targets, netlist simulations) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface datasheet, integration datasheet, clocking notes, review table |
| `handoff/` | committed LEF and timing models of the block (generated) |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 with pytest, and, for `make model` only, Debian's rumur.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run: unit tests, the sign-off function checks on the RTL (bench, coverage, mutants), the flow through global placement with its floorplan check, and the early sign-off run |
| `make unit` | unit tests of every unit |
| `make -f tb/bench.mk bench` | the ten top-level bench runs |
| `make -f flow/flow.mk gds` | synthesis to GDS, with the ECO stage on the routed block, into `build/flow/` |
| `make handoff` | hand-off views: GDS, LEF, netlists, SPEF per corner, SDC per mode, Liberty per mode and corner |
| `make handoff-check` | reads the hand-off views back in a test top and compares them with the block's own timing |
| `make handoff-update` | copies the built LEF and models into `handoff/` |
| `make pin-order`, `make port-registers`, `make unit-cells` | regenerate the datasheet tables from the final database and the synthesis |
| `make signoff` | the flow to GDS and the hand-off views, the sign-off command and the own checks on the final block |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -f model/model.mk cases` | regenerates the expected outputs of the reference cases |

`build/` holds every generated file and is never committed.
