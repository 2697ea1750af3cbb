# Sandpiper-VWS

Sandpiper-VWS is the victim write-back ordering scheduler of a database storage offload controller. It takes dirty page victims from the eviction engine on a 128-bit stream, holds each one until the log writer reports its page LSN durable, and hands the pages to the device interface in address order, merged into extents of up to 32 contiguous pages, or of an aligned 2 to 16 pages where the EXTENT_BOUNDARY register narrows them (version 1.1). A 64-entry in-flight table holds each frame until the device completes its page and answers the controller's frame reuse checks. The block is written in SystemVerilog and implemented flat in ASAP7 at 800 MHz (core_clk) and 1 GHz (dev_clk), with an on-chip clock controller in each clock path and three modes (func, shift, capture).

![Final block, run 12](runs/final_run12.png)

The picture shows the routed block of version 1.1, run 12 (north up): the fabric hub's ports along the north edge, clock and test ports at the north end of the west edge, six run buffers in the south-west, the two store banks in the middle of the south half and the extent FIFO column at the east edge.

## Targets

The figures below come from run 12, version 1.1: the ECO of commits bfd1af8 and 6559fe7 on version 1.0's final database as run 11 built it, with the sign-off run and the own checks on commit ac156f2 (section Status says how this differs from the clean rebuild that `make signoff` makes). Sign-off figures are those of the sign-off command, the others of the project's own checks.

| Target | Specification | Measured (run 12) | State |
|---|---|---|---|
| Setup at SS, 5 % OCV, 3 % uncertainty, every mode | slack at least 0 | +21.5 ps worst (core_clk, func and capture); +881.7 ps in shift | met |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +6.8 ps worst (FF, every mode) | met |
| Slew on data pins | at most 320 ps | no pin over the limit at SS, TT or FF | met |
| Clock slew at TT | at most 60 ps | 35.7 ps | met |
| Clock skew per domain, every mode | at most 80 ps | core_clk 53.9 ps, dev_clk 29.6 ps at SS (own clock check) | met |
| Insertion delay with the controller | at most 350 ps | core_clk 348.6 ps (capture), 347.7 ps (func), 342.6 ps (shift); dev_clk 260.7 ps at SS | met, by 1.4 ps |
| Insertion budget by stage | controller 90, trunk 100, tree and clock gate 160 ps | core_clk 58.0, 60.0 and 230.7 ps at SS (own clock check; the H-tree counted in the tree); dev_clk 60.3, 85.9, 114.5 ps | core_clk tree stage missed |
| Controller pulses | two per trigger, phases at least 45 % | two per trigger at SS and FF, narrowest phase 48.5 % (own controller simulation) | met |
| Global route overflow | none | 0 in the ECO's global route | met |
| Detailed route and DRC | clean, no class beyond a stock block's | 0 router violations; DRC passes (0 judged markers) on every window drawn: 69 of 345 in the sign-off run, 235 of 345 over it and seven further seeds | met |
| Static IR drop | 3 % per rail | 0.74 % VDD, 1.09 % VSS | met |
| SLVT share | at most 32 % of cells | 3.5 % (3,320 of 93,863) | met |
| Size | ceiling 100,000 cells; planned size as measured (specification, section 1.2) | 81,891 synthesized cells in version 1.0; the ECO added 463 and removed 193 | met |
| Outline | at most 32,520 um2, about 1.6:1 | die 226.80 x 143.37 um (32,516 um2), unchanged | met |
| Utilization | | 60.2 % routed (fill excluded) | |
| Power | | 59.1 mW at TT on the workload (typical SRAM views: estimate) | |
| Sustained output | at most 2.0 core cycles per page, at every EXTENT_BOUNDARY setting | 1.672 at k = 5 (workload), 1.569 at k = 4 and 1.587 at k = 0 (boundary run), 1.978 sequential | met |
| Reuse answer | within 4 core cycles | 3 cycles, every answer checked by the bench | met |
| Coverage | 90 % of lines and branches | 99.7 % of lines, 99.1 % of branches by the top-level bench (99.8 % and 99.3 % with the reference cases) | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | met |

Figures that involve the SRAMs rest on their typical-only timing views and the project's own models, so they are estimates. The bench's one-bin run gives 3.122 core cycles per page; the interface datasheet (section 10) gives its cause, the watermark delay that the run applies to each generation.

## Status

The sign-off command passes version 1.1: the sign-off run of run 12 (`signoff run signoff/sandpiper_vws_eco.toml --record`, recorded in runs/signoff.csv) gave **SIGNOFF PASS** with 30 checks passing and antenna, levels, faults and record not applicable. The release run on the same database (`signoff run signoff/sandpiper_vws_eco.toml --release`) gave **SIGNOFF PASS** with 31 checks passing, the record check among them. The block is still **not signed off** by the requirements' rule, for two reasons. The project's own clock check fails on one item, the core_clk tree and clock gate stage (230.7 ps against the specification's 160 ps budget; signoff/pending), while the whole insertion delay (348.6 ps) and skew (53.9 ps) meet their limits; attempts: builder settings (runs 03 to 05), an own trunk and H-tree (run 07), split gate taps and grouped test enables (run 10), and an ECO keeps the tree as it is. And run 12 is not the clean rebuild that `make signoff` makes: it started from version 1.0's final database as run 11 built it. The clean rebuild was started on a fresh checkout and stopped at version 1.0's detailed route, killed by the machine's out-of-memory handler while other runs shared the machine; it was not run again, so `make signoff` from an empty build folder has not yet been shown to reach version 1.1.

The sign-off command's gatesim check, open since run 07 as a suspected fault of its simulator build, passes in run 12. Its cause was the bench: it wrote the reset and test ports from tasks that Verilator does not inline, and Verilator does not schedule logic that reads a level on such writes, so cells that take an asynchronous reset or a test mode as a level (the kit's asynchronous-reset flip-flop, the reset bypass gate) kept stale values. Version 1.1's bench drives those ports from edge-controlled processes (runs/12_eco_extent_boundary.rst, section 5). Version 1.0 keeps its bench, so a sign-off run of version 1.0's configuration would still fail that check; the pending row for it is removed, since no configuration in use fails it.

Version 1.1 is an ECO on version 1.0's final database (eco/, flow/eco_*.py and flow/eco_*.tcl): the changed registers' cones, 460 gates, were copied in by query, the 193 gates they replaced were swept, three scan registers joined core_clk chain 6 on an existing leaf, and every wire was routed again, the 801 changed nets on new guides and the others on their kept guides. The frozen check against version 1.0's final database passes (pins, pin order, outline and placement, 463 cells added, 193 removed and listed, none resized or moved). equiv proves the final netlist against version 1.1's synthesis and rtl against its RTL. doc/release_notes.rst lists what is closed and open in each version.

Own checks and their state for run 12, on version 1.1's final block:

| Check | Command | State |
|---|---|---|
| unit tests of every unit | `make unit` | pass on version 1.0's RTL (run in CI; the units are not run on the patched copy) |
| Murphi models | `make model` | pass (not run again for version 1.1; the protocol is unchanged) |
| reference cases, both versions | `make case-bench`, `make case-bench CASE_VERSION=1.1` | pass (4 runs on version 1.1, extent_boundary among them) |
| four-state reset run on the final netlist | `make xcheck NETLIST=build/eco/db/6_final.v` | pass; scan outputs, undefined outside shift mode, are counted but not judged |
| scan shift through every chain | `make scan-shift SCAN_DB=build/eco/db/6_final.odb SCAN_REPORT=build/eco/reports/scan_chains.txt` | pass (11 chains; chain 6 holds 1,374 registers with the three new ones) |
| controller simulation with SS and FF delays | `make occ-sim OCC_DB=build/eco/db/6_final.odb` | pass (narrowest phase 48.5 %) |
| insertion, skew and stage budgets per domain, mode and corner; SLVT share; utilization | `make clock-check` on build/eco/db | fails on the core_clk tree stage only (230.7 ps against 160); insertion 348.6 ps and skew 53.9 ps pass |
| gate-level stand-in: every bench run on both netlists | `make gatesim-standin` with the ECO configuration | pass (88 runs, eleven bench runs from four starts on each netlist) |
| hand-off read-back: LEF and models in a test top, each mode and corner | `make handoff-check` with build/eco/handoff | pass (models and block within 0.5 ps on 8,480 checks) |
| pin order against the hub order | `make pin-order PIN_DB=build/eco/db/6_final.odb`, `make pin-order-check` | pass; table unchanged from version 1.0 |
| floorplan and scan targets | `make ci-place` | pass in CI, on version 1.0's placement, which version 1.1 keeps |

Known weaknesses: hold is met by 6.8 ps at FF (8.3 ps in version 1.0), and the core_clk insertion by 1.4 ps. The rtl check proves 12,178 of 14,162 registers and rests 2,041 compare points on 20,000 random cycles, as in version 1.0. Three mutants of the sign-off draw survive because no specified use shows them at the ports (specification, section 10). The sign-off run's DRC judges 69 of the die's 345 windows; with seven further draws (`--only drc --seed N`, N = 1 to 7, all passing) 235 windows were judged and 110 were not (runs/12_eco_extent_boundary.rst, section 6). The bench's one-bin run gives 3.122 core cycles per page, above the bound of 2.0, because the run holds the watermark 100 cycles behind every generation (interface datasheet, section 10). The boundary rule is checked at the ports only: when a page's descriptor was read from the store is inferred from victim acceptance and extent output, so a write's window of effect is checked as loosely as those events allow.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block's RTL of version 1.0, one module per file; `sandpiper_vws.sv` is the top |
| `eco/` | version 1.1: the RTL and bench patches (`eco/extent_boundary/`), its design description and the make rules of the ECO |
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
| `make test` | the CI run: unit tests, the sign-off function checks on version 1.1's RTL (bench, coverage, mutants), version 1.0's flow through global placement with its floorplan check, and the early sign-off run |
| `make unit` | unit tests of every unit |
| `make eco-src` | version 1.1's sources: rtl/ and tb/ copied to build/eco/src and patched from eco/extent_boundary/ |
| `make -f tb/bench.mk bench` | the ten top-level bench runs of version 1.0 (version 1.1's eleven run in `make test`) |
| `make gds` | version 1.0: synthesis to GDS, with its ECO stage on the routed block, into `build/flow/` |
| `make eco-gds` | version 1.1: version 1.0's final database, then synthesis of the patched RTL, the cone patch, the route, fill and GDS into `build/eco/` |
| `make eco-handoff` | hand-off views of version 1.1 into `build/eco/handoff`: GDS, LEF, netlists, SPEF per corner, SDC per mode, Liberty per mode and corner (`make handoff` builds version 1.0's) |
| `make handoff-check HANDOFF_DB=build/eco/db HANDOFF_DIR=build/eco/handoff HANDOFF_CHECK=build/eco/handoff_check` | reads version 1.1's views back in a test top and compares them with the block's own timing |
| `make handoff-update` with the same settings | copies the built LEF and models into `handoff/` |
| `make pin-order`, `make port-registers`, `make unit-cells` | regenerate the datasheet tables from the final database and the synthesis |
| `make signoff` | version 1.1 to GDS and its hand-off views, the sign-off command on `signoff/sandpiper_vws_eco.toml` and the own checks on the final block |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -f model/model.mk cases` | regenerates the expected outputs of the reference cases of both versions |

`build/` holds every generated file and is never committed.
