# Sandpiper-VWS

Sandpiper-VWS is the victim write-back ordering scheduler of a database storage offload controller. It takes dirty page victims from the eviction engine on a 128-bit stream, holds each one until the log writer reports its page LSN durable, and hands the pages to the device interface in address order, merged into extents of up to 32 contiguous pages, or of an aligned 1 to 16 pages where the EXTENT_BOUNDARY register narrows them. A 64-entry in-flight table holds each frame until the device completes its page and answers the controller's frame reuse checks. The block is written in SystemVerilog and implemented flat in ASAP7 at 800 MHz (core_clk) and 1 GHz (dev_clk), with an on-chip clock controller in each clock path and three modes (func, shift, capture).

![Final block, run 14](runs/final_run14.png)

The picture shows the routed block of run 14 (north up): the fabric hub's ports along the north edge, clock and test ports at the north end of the west edge, six run buffers in the south-west, the two store banks in the middle of the south half and the extent FIFO column at the east edge.

## Targets

The figures below come from run 14, version 1.1 with the repairs of four RTL defects, laid out from the RTL: RTL of commit 9e242d7 and the flow of commit 7b28cf9 from an empty build folder, the sign-off run on commit 4099fc6 and the own checks on the same final database. Sign-off figures are those of the sign-off command, the others of the project's own checks.

| Target | Specification | Measured (run 14) | State |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty, every mode | slack at least 0 | +10.2 ps worst (core_clk, func and capture, the merge's head select); +881.3 ps in shift | met |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +6.7 ps worst (FF, every mode) | met |
| Slew on data pins | at most 320 ps | no pin over the limit at SS, TT or FF (worst 259.2 ps at SS) | met |
| Clock slew at TT | at most 60 ps | 31.8 ps | met |
| Clock skew per domain, every mode | at most 80 ps | core_clk 55.8 ps, dev_clk 33.5 ps at SS (own clock check) | met |
| Insertion delay with the controller | at most 350 ps | core_clk 348.6 ps (capture), 347.7 ps (func), 341.9 ps (shift); dev_clk 269.2 ps at SS | met, by 1.4 ps |
| Insertion budget by stage | controller 90, trunk 100, tree and clock gate 160 ps | core_clk 59.4, 60.1 and 229.1 ps at SS in capture (own clock check; the H-tree counted in the tree); dev_clk 63.5, 87.9, 117.8 ps | core_clk tree stage missed |
| Controller pulses | two per trigger, phases at least 45 % | two per trigger at SS and FF, narrowest phase 48.7 % (own controller simulation) | met |
| Global route overflow | none | 0 | met |
| Detailed route and DRC | clean, no class beyond a stock block's | 0 router violations in both routes; DRC passes (0 judged markers) on every window drawn: 69 of 345 in the sign-off run, 273 of 345 over it and sixteen further seeds | met where drawn |
| Static IR drop | 3 % per rail | 0.55 % VDD, 0.83 % VSS | met |
| SLVT share | at most 32 % of cells | 4.0 % (3,732 of 93,409) | met |
| Size | ceiling 100,000 cells; planned size as measured (specification, section 1.2) | 82,057 synthesized cells | met |
| Outline | at most 32,520 um2, about 1.6:1 | die 226.80 x 143.37 um (32,516 um2) | met |
| Utilization | | 60.0 % routed (fill excluded) | |
| Power | | 58.9 mW at TT on the workload (typical SRAM views: estimate) | |
| Sustained output | at most 2.0 core cycles per page, at every EXTENT_BOUNDARY setting | 1.672 at k = 5 (workload), 1.569 at k = 4 and 1.587 at k = 0 (boundary run), 1.978 sequential | met |
| Reuse answer | within 4 core cycles | 3 cycles, every answer checked by the bench | met |
| Coverage | 90 % of lines and branches | 99.8 % of lines, 99.3 % of branches by the top-level bench | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | met |

Figures that involve the SRAMs rest on their typical-only timing views and the project's own models, so they are estimates. The bench's one-bin run gives 3.122 core cycles per page; the interface datasheet (section 10) gives its cause, the watermark delay that the run applies to each generation.

## Status

The sign-off command passes the block: the sign-off run of run 14 (`signoff run signoff/sandpiper_vws.toml --record`, recorded in runs/signoff.csv) gave **SIGNOFF PASS** with 29 checks passing and frozen, antenna, levels, faults and record not applicable. The release run on the same database (`signoff run signoff/sandpiper_vws.toml --release`, commit ad3e821) gave **SIGNOFF PASS** with 30 checks passing, the record check among them. The block is still **not signed off** by the requirements' rule, because the project's own clock check fails on one item, the core_clk tree and clock gate stage (229.1 ps against the specification's 160 ps budget; signoff/pending), while the whole insertion delay (348.6 ps against 350) and skew (55.8 ps) meet their limits. Attempts: builder settings (runs 03 to 05), an own trunk and H-tree (run 07), split gate taps and grouped test enables (run 10), a resistance-aware global route (run 13, 10 ps off the stage in that run).

Run 14 is version 1.1 with four RTL repairs (runs/13_repairs.rst, runs/14_extent_tlast.rst): resets that do not overlap at the pins are each a reset alone however close together, a full store closes every open generation, a page whose extent FIFO word is uncorrectable is never offered, and the pages of its extent before it end with extent_tlast, so every extent begun on the extent stream ends with extent_tlast unless a dev_clk reset cuts it. Each repair has a test in the top-level bench that fails on the RTL before it and passes now; the last one's test (bench run secded) fails on run 13's RTL. The block was laid out anew from the RTL, from an empty build folder (`make gds` and `make handoff`, then the sign-off run and the own checks with the commands that `make signoff` runs). Version 1.1's first layout, run 12, was an ECO on version 1.0's final database; its scripts and patches (eco/, flow/eco_*) are not part of the build and run at commit 03fa3cc.

Own checks and their state for run 14:

| Check | Command | State |
|---|---|---|
| unit tests of every unit, with the Python model's tests | `make unit` | pass |
| seeded faults of the front and hand-off unit benches | `make unit-front-faults`, `bash tests/unit/handoff/handoff_faults.sh` | pass (every front fault in run 13; 32 of 32 hand-off faults caught in run 14; outside CI) |
| bench runs of the repairs at ten bins | `make bench-bins` | pass |
| Murphi models | `make model` | pass (vws_messages 2,702,572 states, vws_pipeline 140,520) |
| trial syntheses of the front and hand-off units | `make unit-front-synth`, `make unit-handoff-synth` | pass (slow-corner budgets without wires) |
| reference cases | `make case-bench` | pass in the sign-off run's bench check (4 runs) |
| four-state reset run on the final netlist | `make xcheck NETLIST=build/flow/db/6_final.v` | pass; scan outputs, undefined outside shift mode, are counted but not judged |
| scan shift through every chain | `make scan-shift SCAN_DB=build/flow/db/6_final.odb` | pass (11 chains) |
| controller simulation with SS and FF delays | `make occ-sim OCC_DB=build/flow/db/6_final.odb` | pass (narrowest phase 48.7 %) |
| insertion, skew and stage budgets per domain, mode and corner; SLVT share; utilization | `make clock-check` | fails on the core_clk tree stage only (229.1 ps against 160); insertion 348.6 ps and skew 55.8 ps pass |
| gate-level stand-in: every bench run on both netlists | `make gatesim-standin` | pass (96 runs) |
| hand-off read-back: LEF and models in a test top, each mode and corner | `make handoff-check` | pass (8,488 checks, 0 failures) |
| pin order against the hub order | `make pin-order`, `make pin-order-check` | pass; table unchanged |
| floorplan and scan targets | `make ci-place` | pass in CI |

Known weaknesses: hold is met by 6.7 ps at FF, and flat timing at a top has read hold inside an asap7 block 4 to 6 ps worse than the block alone (integration datasheet, section 6). The core_clk insertion delay meets its 350 ps limit by 1.4 ps, against 8.8 ps in run 13 with the same flow. The rtl check proves all but 2,064 of 43,653 compare points and rests those on 64 random runs of 20,000 cycles. Three mutants of the sign-off draw survive because no specified use shows them at the ports (specification, section 10). The sign-off run's DRC judges 69 of the die's 345 windows; with sixteen further draws (`--only drc --seed N`, N = 1 to 16, all passing) 273 windows were judged and 72 were not (runs/14_extent_tlast.rst, section 9). Nothing checks that a page leaves the extent reader in the cycle in which the word behind it is queued rather than one cycle later: a variant with that extra cycle gave 1.999 core cycles per page on the sequential stream (1.978 now), within the limit of 2.0, and passed the twelve top-level bench runs (runs/14_extent_tlast.rst, section 2). The reader counts the extent ended before an uncorrectable word as read whole; that count is unused while reading is stopped and is set again by the drop or a dev_clk reset, so no test can see it. The top-level bench does not check the datasheet's rule that extent_tvalid stays high through an extent (interface datasheet, section 5.1). The scheduler unit bench models the full-store close but never fills the store, so that rule is exercised by the top-level bench only. The boundary rule is checked at the ports only: when a page's descriptor was read from the store is inferred from victim acceptance and extent output, so a write's window of effect is checked as loosely as those events allow.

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
| `doc/` | specification, interface datasheet, integration datasheet, clocking notes, review table, release notes |
| `handoff/` | committed LEF and timing models of the block (generated) |
| `runs/` | run table, run records and the layout picture |
| `eco/` | run 12's ECO of version 1.1 on version 1.0 (patches, design description, make rules), with flow/eco_*.py, flow/eco_*.tcl and signoff/sandpiper_vws_eco.toml; not part of the build, runs at commit 03fa3cc |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 with pytest, and, for `make model` only, Debian's rumur.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run: unit tests, the sign-off function checks (bench, coverage, mutants), the ten-bin bench runs, the flow through global placement with its floorplan check, the pin order check and the early sign-off run |
| `make unit` | unit tests of every unit |
| `make -f tb/bench.mk bench` | the twelve top-level bench runs |
| `make bench-bins` | the full-store, reset-spacing and SEC-DED runs with NUM_BINS 10 |
| `make gds` | synthesis to GDS, with the ECO stage on the routed block, into `build/flow/` |
| `make handoff` | hand-off views into `build/handoff`: GDS, LEF, netlists, SPEF per corner, SDC per mode, Liberty per mode and corner |
| `make handoff-check` | reads the views back in a test top and compares them with the block's own timing |
| `make handoff-update` | copies the built LEF and models into `handoff/` |
| `make pin-order`, `make port-registers`, `make unit-cells` | regenerate the datasheet tables from the final database and the synthesis |
| `make signoff` | GDS and hand-off views, the sign-off command on `signoff/sandpiper_vws.toml` and the own checks on the final block |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -f model/model.mk cases` | regenerates the expected outputs of the reference cases |

`build/` holds every generated file and is never committed.
