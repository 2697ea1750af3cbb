# Sandpiper-VWS

Sandpiper-VWS is the victim write-back ordering scheduler of a database storage offload controller. It takes dirty page victims from the eviction engine on a 128-bit stream, holds each one until the log writer reports its page LSN durable, and hands the pages to the device interface in address order, merged into extents of up to 32 contiguous pages. A 64-entry in-flight table holds each frame until the device completes its page and answers the controller's frame reuse checks. The block is written in SystemVerilog and implemented flat in ASAP7 at 800 MHz (core_clk) and 1 GHz (dev_clk), with an on-chip clock controller in each clock path and three modes (func, shift, capture).

![Final block, run 05](runs/final_run05.png)

The picture shows the routed block of run 05 (north up): the fabric hub's ports along the north edge, clock and test ports at the north end of the west edge, six run buffers in the south-west, the two store banks in the middle of the south half and the extent FIFO column at the east edge.

## Status

The block is **not signed off**. The last completed sign-off run (run 05) gave SIGNOFF FAIL, and the figures below come from it. Since then every open class has a fix at its cause in the RTL, synthesis, constraints or flow (runs/07_closure_pass.rst lists each with its report): the merge loop (registered room flag and head select), the rtl check (arrays mapped before synthesis's memory passes), DRC (the macro grid's via), shift-mode hold (budgets against scan_clk in the flow SDC), the clock structure (trunk, H-tree and clock gates split by place), an SLVT swap at global route, and the gate-level stand-in. Run 07 takes them from a clean checkout through `make signoff`. It routed with no violations, and the flow's extracted timing reads core_clk setup +27.7 ps at SS, hold -0.7 ps (one endpoint) and -2.1 ps in shift (12 endpoints) at FF, and core_clk insertion 356 ps against 350; its sign-off run was in progress at this update. Each open item stands in `signoff/pending` with its figure and cause.

**RTL:** frozen at commit b93e4a6 for run 05. Two merge changes followed, each called for by a timing report quoted in its commit (4e0136e, ae3603d); the bench, coverage and mutants were rerun on each.

The figures below come from run 05, made with the RTL of commit b93e4a6 and the flow and checks of commit aaecf3a. Flat timing across a hierarchy does not apply, because the block is a single flat level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty, func and capture | slack at least 0 | core_clk -120.7 ps (375 endpoints, merge loop); dev_clk +89.3 ps: missed | 05 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | -1.8 ps at FF in func and capture (9 endpoints); -19.0 ps hold and -22.6 ps output hold at FF in shift: missed | 05 |
| Placed timing, func, SS | within 5 % of the period | core_clk +0.4 ps, dev_clk +91.2 ps (ideal clocks, estimated wires) | 05 |
| Clock skew per domain, every mode | at most 80 ps | core_clk 68.2 ps, dev_clk 49.9 ps at SS (own clock check, extracted) | 05 |
| Insertion delay with the controller | at most 350 ps | core_clk 418 ps (shift 433 ps), dev_clk 277 ps (shift 288 ps) at SS: core_clk missed | 05 |
| Controller pulses | two per trigger, phases at least 45 % | two per trigger at SS and FF, narrowest phase 48.8 % | 05 |
| Global route overflow | none | 0 on every layer | 05 |
| Detailed route | clean | 0 violations, 0 antenna violations | 05 |
| DRC | no class beyond a stock block's | 8,114 M4.W.3 markers at SRAM supply vias: missed | 05 |
| Static IR drop | 3 % per rail | 0.55 % VDD, 0.79 % VSS (supplies ideal at the M6 pins) | 05 |
| SLVT share | at most 32 % of cells | 3.8 % (3,625 of 95,791) | 05 |
| Size | ceiling 100,000 cells; planned size 82,279 at six bins (specification, section 1.2) | 82,279 synthesized cells at six bins | 05 |
| SRAMs | two store banks, one run buffer a bin, two FIFO register files | 10 at six bins (12 at eight) | 05 |
| Outline | about 1.6:1, long side north | die 226.80 x 143.37 um (32,516 um2), core 222.48 x 139.05 um, 1.600 | 05 |
| Utilization | 53 % at the floorplan | 53 % at the floorplan, 60.5 % routed (fill excluded) | 05 |
| Power | | 58.0 mW (workload activity, typical SRAM views: estimate) | 05 |
| Sustained output | at most 2.0 core cycles per page | 1.672 (workload run) | bench, 5b21d53 |
| Sequential stream at the completion bound | at most 2.0 | 1.978 | bench, 5b21d53 |
| Reuse answer | within 4 core cycles | 3 cycles, every answer checked by the bench | bench, 5b21d53 |
| Coverage | 90 % of lines and branches | 99.7 % of lines, 99.1 % of branches | 05 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | 05 |

Figures that involve the SRAMs rest on their typical-only timing views and the project's own models, so they are estimates.

The first size estimate of about 50,000 cells under-counted the flip-flops and the ordering logic of the bins and the merge. The specification (section 1.2) now gives the measured figure with its per-unit table, written by `make unit-cells` from the synthesis statistics.

Own checks and their state on the final block of run 05:

| Check | Command | State |
|---|---|---|
| unit tests of every unit | `make unit` | pass |
| Murphi models | `make model` | pass (2.7 million and 140,000 states) |
| reference cases | `make case-bench` | pass |
| four-state reset run, RTL and final netlist | `make xcheck`, `make xcheck NETLIST=build/flow/db/6_final.v` | pass; scan outputs, undefined outside shift mode, are counted but not judged |
| scan shift through every chain | `make scan-shift SCAN_DB=build/flow/db/6_final.odb` | pass (11 chains) |
| controller simulation with SS and FF delays | `make occ-sim` | pass |
| insertion, skew and stage budgets per domain, mode and corner; SLVT share; utilization | `make clock-check` | fails on core_clk insertion (418 ps) and its tree budget |
| floorplan and scan targets | `make ci-place` | pass |
| gate-level stand-in: every bench run on both netlists | `make gatesim-standin` | pass on run 05's netlists (80 runs) |
| hand-off read-back: LEF and models in a test top, each mode and corner | `make handoff-check` | fails on run 05's shift FF output hold (-16.5 ps), the block's own miss |
| pin order against the hub order | `make pin-order-check` | pass |

The sign-off command's gate-level check fails the capture run on both netlists because of its simulator build: Verilator's DFG optimisation leaves the core reset synchronizer's test bypass gate at a stale value when test_mode rises (run 05, section 5). The item is open with a reason that starts with 'tool:'. The project's stand-in, `make gatesim-standin` (part of `make signoff`), builds every bench run on the synthesized and the final netlist from the Liberty cell functions with -fno-dfg and runs each from three random starts and from all ones; it passed all 80 runs on run 05's netlists. An earlier trial built from the kit's cell models failed the resets run because Verilator dropped the asynchronous reset branch of the kit's DFFASRHQNx1 model in the full netlist.

Known weaknesses: three mutants of the sign-off draw survive because no specified use shows them at the ports (listed with the reason in the specification, section 10); one of them points at a term of vws_bin that is likely dead logic. The ECO stage (`flow/eco.tcl`) does not complete (run 05). Clock-path slew is not limited by the project's SDC, so no own slew script is needed; the sign-off command's own clock-slew check fails on 6 pins.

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
