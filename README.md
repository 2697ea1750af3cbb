# Sandpiper-VWS

Sandpiper-VWS is the victim write-back ordering scheduler of a database storage offload controller. It takes dirty page victims from the eviction engine on a 128-bit stream, holds each one until the log writer reports its page LSN durable, and hands the pages to the device interface in address order, merged into extents of up to 32 contiguous pages. A 64-entry in-flight table holds each frame until the device completes its page and answers the controller's frame reuse checks. The block is written in SystemVerilog and implemented flat in ASAP7 at 800 MHz (core_clk) and 1 GHz (dev_clk), with an on-chip clock controller in each clock path and three modes (func, shift, capture).

![Final block, run 07](runs/final_run07.png)

The picture shows the routed block of run 07 (north up): the fabric hub's ports along the north edge, clock and test ports at the north end of the west edge, six run buffers in the south-west, the two store banks in the middle of the south half and the extent FIFO column at the east edge.

## Targets

The figures below come from run 07, a clean checkout of commit 25e30e6 taken through `make signoff` (RTL of commit ae3603d). Sign-off figures are those of the sign-off command, the others of the project's own checks.

| Target | Specification | Measured (run 07) | State |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty, every mode | slack at least 0 | +27.7 ps worst (core_clk) | met |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | -0.66 ps at FF on one endpoint (func, capture), -1.5 ps on two (shift) | missed |
| Slew on data pins | at most 320 ps | 402.5 ps at SS on merge/picked_address[29]; 348 ps at TT on clock-gate test enables (40 to 64 pins) | missed |
| Clock slew at TT | at most 60 ps | 34.1 ps | met |
| Clock skew per domain, every mode | at most 80 ps | core_clk 54.5 ps, dev_clk 30.7 ps at SS | met |
| Insertion delay with the controller | at most 350 ps | core_clk 356 ps (capture), 355 ps (func), 350 ps (shift); dev_clk 261 ps at SS | core_clk missed by 6 ps |
| Controller pulses | two per trigger, phases at least 45 % | two per trigger at SS and FF, narrowest phase 48.8 % | met |
| Global route overflow | none | 0 | met |
| Detailed route and DRC | clean, no class beyond a stock block's | 0 router violations; DRC passes | met |
| Static IR drop | 3 % per rail | 0.74 % VDD, 1.09 % VSS | met |
| SLVT share | at most 32 % of cells | 3.8 % (3,523 of 93,397) | met |
| Size | ceiling 100,000 cells; planned size as measured (specification, section 1.2) | 81,891 synthesized cells at six bins, 10 SRAMs | met |
| Outline | at most 32,520 um2, about 1.6:1 | die 226.80 x 143.37 um (32,516 um2) | met |
| Utilization | | 52.9 % at the floorplan, 60.1 % routed (fill excluded) | |
| Power | | 59.1 mW at TT on the workload (typical SRAM views: estimate) | |
| Sustained output | at most 2.0 core cycles per page | 1.672 (workload), 1.978 (sequential) | met |
| Reuse answer | within 4 core cycles | 3 cycles, every answer checked by the bench | met |
| Coverage | 90 % of lines and branches | 99.7 % of lines, 99.1 % of branches | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | met |

Figures that involve the SRAMs rest on their typical-only timing views and the project's own models, so they are estimates.

## Status

The block is **not signed off**. The sign-off run of run 07 gave SIGNOFF FAIL, with 21 checks passing. Three checks failed only because their open rows no longer failed (rtl, drc, clocks; the rows have left `signoff/pending`), and the hand-off models committed then were run 05's (since replaced, and the `rebuilt` check passes on them). What stays open, each item in `signoff/pending` with its figure and cause:

- hold at FF, by at most 1.5 ps on three endpoints, and slew on 40 to 64 pins. Both wait for a repair on extracted parasitics, since the ECO stage (`flow/eco.tcl`) does not complete yet and is outside the main chain.
- core_clk insertion delay, 356 ps against 350 (own clock check).
- gatesim, a row whose reason starts with 'tool:'. The command's Verilator build with its DFG optimisation holds the core reset synchronizer's test bypass at a stale value when test_mode rises, so its capture run fails on both netlists. The project's stand-in, `make gatesim-standin` (part of `make signoff`), builds every bench run on the synthesized and the final netlist from the Liberty cell functions with -fno-dfg and runs each from three random starts and from all ones. It passed all 80 runs on run 07's netlists.

The release run of version 1.0 (`signoff run signoff/sandpiper_vws.toml --release` on the same database, runs/08_release.rst) gave SIGNOFF FAIL with 26 checks passing; it failed on gatesim, slack and electrical, the open items above. doc/release_notes.rst lists what is closed and open in version 1.0.

The run record (runs/07_closure_pass.rst) gives each change since run 05 with the report that called for it. The RTL was frozen at commit b93e4a6 for run 05, and two merge changes followed, each called for by a timing report quoted in its commit (4e0136e, ae3603d), with the bench, coverage and mutants rerun on each.

Own checks and their state on the final block of run 07:

| Check | Command | State |
|---|---|---|
| unit tests of every unit | `make unit` | pass |
| Murphi models | `make model` | pass (2.7 million and 140,000 states) |
| reference cases | `make case-bench` | pass |
| four-state reset run, RTL and final netlist | `make xcheck`, `make xcheck NETLIST=build/flow/db/6_final.v` | pass; scan outputs, undefined outside shift mode, are counted but not judged |
| scan shift through every chain | `make scan-shift SCAN_DB=build/flow/db/6_final.odb` | pass (11 chains) |
| controller simulation with SS and FF delays | `make occ-sim` | pass |
| insertion, skew and stage budgets per domain, mode and corner; SLVT share; utilization | `make clock-check` | fails on core_clk insertion (356 ps) and the tree stage (238 ps against 160, the H-tree counted in the tree) |
| gate-level stand-in: every bench run on both netlists | `make gatesim-standin` | pass (80 runs) |
| hand-off read-back: LEF and models in a test top, each mode and corner | `make handoff-check` | pass (models and block within 0.5 ps on 8,480 checks) |
| pin order against the hub order | `make pin-order-check` | pass |
| floorplan and scan targets | `make ci-place` | pass |

Known weaknesses: three mutants of the sign-off draw survive because no specified use shows them at the ports (listed with the reason in the specification, section 10); one of them points at a term of vws_bin that is likely dead logic. The flow's wire estimate is about 100 ps optimistic on the merge's paths (run 06); fitted settings exist (`flow/wire_rc.tcl`) but no stage uses them yet. The trunk's double-width rule is taken off before detailed routing, so the trunk is routed at the default width. The SDC budgets of the hand-off are written against a reference register rather than as bare numbers (doc/integration.rst, section 1).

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
| `make -f flow/flow.mk gds` | synthesis to GDS, into `build/flow/` |
| `make handoff` | hand-off views: GDS, LEF, netlists, SPEF per corner, SDC per mode, Liberty per mode and corner |
| `make handoff-check` | reads the hand-off views back in a test top and compares them with the block's own timing |
| `make handoff-update` | copies the built LEF and models into `handoff/` |
| `make pin-order`, `make port-registers`, `make unit-cells` | regenerate the datasheet tables from the final database and the synthesis |
| `make signoff` | the flow to GDS and the hand-off views, the sign-off command and the own checks on the final block |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -f model/model.mk cases` | regenerates the expected outputs of the reference cases |

`build/` holds every generated file and is never committed.
