# Sandpiper-VWS

Sandpiper-VWS is the victim write-back ordering scheduler of a database storage offload controller. It takes dirty page victims from the eviction engine on a 128-bit stream, holds each one until the log writer reports its page LSN durable, and hands the pages to the device interface in address order, merged into extents of up to 32 contiguous pages. A 64-entry in-flight table holds each frame until the device completes its page and answers the controller's frame reuse checks. The block is written in SystemVerilog and implemented flat in ASAP7 at 800 MHz (core_clk) and 1 GHz (dev_clk), with an on-chip clock controller in each clock path and three modes (func, shift, capture).

![Final block, run 11](runs/final_run11.png)

The picture shows the routed block of run 11 (north up): the fabric hub's ports along the north edge, clock and test ports at the north end of the west edge, six run buffers in the south-west, the two store banks in the middle of the south half and the extent FIFO column at the east edge.

## Targets

The figures below come from run 11: a clean checkout of commit c35dbe4 taken through the detailed route, the ECO stage, fill, GDS and the hand-off views run from commit 1dc9e63 (no earlier stage changed between the two), and its sign-off run on commit 5854b04, which added only the hand-off models and the open list (RTL of commit ae3603d). Sign-off figures are those of the sign-off command, the others of the project's own checks.

| Target | Specification | Measured (run 11) | State |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty, every mode | slack at least 0 | +7.0 ps worst (core_clk, func and capture) | met |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +8.3 ps worst (FF, shift); +8.6 ps in func and capture | met |
| Slew on data pins | at most 320 ps | no pin over the limit at SS, TT or FF | met |
| Clock slew at TT | at most 60 ps | 36.0 ps | met |
| Clock skew per domain, every mode | at most 80 ps | core_clk 55.3 ps, dev_clk 29.2 ps at SS (own clock check) | met |
| Insertion delay with the controller | at most 350 ps | core_clk 349.8 ps (capture), 348.8 ps (func), 343.7 ps (shift); dev_clk 260.6 ps at SS | met, by 0.2 ps |
| Insertion budget by stage | controller 90, trunk 100, tree and clock gate 160 ps | core_clk 58.0, 59.9 and 231.9 ps at SS (own clock check; the H-tree counted in the tree); dev_clk 60.3, 85.9, 114.4 ps | core_clk tree stage missed |
| Controller pulses | two per trigger, phases at least 45 % | two per trigger at SS and FF, narrowest phase 48.5 % (own controller simulation) | met |
| Global route overflow | none | 0 at the global route stage and in the ECO stage's global route | met |
| Detailed route and DRC | clean, no class beyond a stock block's | 0 router violations in both routes; DRC passes (0 judged markers) | met |
| Static IR drop | 3 % per rail | 0.74 % VDD, 1.10 % VSS | met |
| SLVT share | at most 32 % of cells | 3.5 % (3,320 of 93,593) | met |
| Size | ceiling 100,000 cells; planned size as measured (specification, section 1.2) | 81,891 synthesized cells at six bins, 10 SRAMs | met |
| Outline | at most 32,520 um2, about 1.6:1 | die 226.80 x 143.37 um (32,516 um2) | met |
| Utilization | | 60.2 % routed (fill excluded) | |
| Power | | 59.1 mW at TT on the workload (typical SRAM views: estimate) | |
| Sustained output | at most 2.0 core cycles per page | 1.672 (workload), 1.978 (sequential) | met |
| Reuse answer | within 4 core cycles | 3 cycles, every answer checked by the bench | met |
| Coverage | 90 % of lines and branches | 99.7 % of lines, 99.1 % of branches | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | met |

Figures that involve the SRAMs rest on their typical-only timing views and the project's own models, so they are estimates.

## Status

The block is **not signed off**: only SIGNOFF PASS is, and the sign-off run of run 11 (`make signoff`, recorded in runs/signoff.csv) gave SIGNOFF OPEN with 27 checks passing and one open, gatesim. The release run on the same database (`signoff run signoff/sandpiper_vws.toml --release`) gave SIGNOFF FAIL with 28 checks passing (the record check among them) and gatesim failing, since the release bars allow nothing open. Every other sign-off check passes, slack and electrical among them. What stays open, each item in `signoff/pending` with its figure and cause:

- gatesim, a row whose reason starts with 'tool:'. The command's Verilator build with its DFG optimisation holds the core reset synchronizer's test bypass at a stale value when test_mode rises, so its capture run fails on both netlists (run 07; again with signoff 1.6d in run 09, on run 10's netlists, and in run 11). The project's stand-in, `make gatesim-standin` (part of `make signoff`), builds every bench run on the synthesized and the final netlist from the Liberty cell functions with -fno-dfg and runs each from three random starts and from all ones.
- the core_clk tree and clock gate stage, 231.9 ps against the specification's 160 ps budget (own clock check). The controller (58.0 ps) and trunk (59.9 ps) stay under theirs and the whole insertion delay meets 350 ps, but the stage holds the H-tree and branch buffers, the tree builder's three levels below the taps and the clock gate. Attempts: builder settings (runs 03 to 05), an own trunk and H-tree (run 07), split gate taps and grouped test enables (run 10).

The ECO stage (`flow/eco.tcl`) repairs slew, hold and setup on the routed block's extracted parasitics and routes every wire again on the global route stage's guides, with new guides only for the nets it changed. Run 10 had routed the block from a new global route, which moved the clock nets: insertion rose from 349.8 to 363.7 ps and hold at FF fell to -7.8 ps. The run records give each change with the report that called for it (runs/11_closing_run.rst, runs/10_closing_run.rst, runs/09_trials.rst). doc/release_notes.rst lists what is closed and open in version 1.0.

Own checks and their state for run 11; the six from the four-state run to the hand-off read-back ran in `make signoff` after the sign-off command, on run 11's final block:

| Check | Command | State |
|---|---|---|
| unit tests of every unit | `make unit` | pass (not run again in run 11; RTL unchanged since run 07) |
| Murphi models | `make model` | pass (2.7 million and 140,000 states; not run again in run 11) |
| reference cases | `make case-bench` | pass (not run again in run 11) |
| four-state reset run, RTL and final netlist | `make xcheck`, `make xcheck NETLIST=build/flow/db/6_final.v` | pass on the final netlist; scan outputs, undefined outside shift mode, are counted but not judged |
| scan shift through every chain | `make scan-shift SCAN_DB=build/flow/db/6_final.odb` | pass (11 chains) |
| controller simulation with SS and FF delays | `make occ-sim` | pass (narrowest phase 48.5 %) |
| insertion, skew and stage budgets per domain, mode and corner; SLVT share; utilization | `make clock-check` | fails on the core_clk tree stage only (231.9 ps against 160); insertion 349.8 ps and skew 55.3 ps pass |
| gate-level stand-in: every bench run on both netlists | `make gatesim-standin` | pass (80 runs, ten bench runs from four starts on each netlist) |
| hand-off read-back: LEF and models in a test top, each mode and corner | `make handoff-check` | pass (models and block within 0.5 ps on 8,480 checks; the models' clock latency equals the block's) |
| pin order against the hub order | `make pin-order`, `make pin-order-check` | pass (`make pin-order` on run 11's final database; table unchanged) |
| floorplan and scan targets | `make ci-place` | pass (in CI; not run again in run 11, placement unchanged since run 10) |

Known weaknesses: three mutants of the sign-off draw survive because no specified use shows them at the ports (listed with the reason in the specification, section 10); one of them points at a term of vws_bin that is likely dead logic. Insertion delay meets its limit by 0.2 ps only. The platform's placement wire estimate reads run 07's worst 100 paths within 6.4 ps of extraction on the routed netlist; the fitted estimate of run 06 read them 62 ps pessimistic and is not used (run 09). The trunk's double-width rule is taken off before detailed routing, so the trunk is routed at the default width. The SDC budgets of the hand-off are written against a reference register rather than as bare numbers (doc/integration.rst, section 1).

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
