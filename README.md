# Sandpiper-VWS

Sandpiper-VWS is the victim write-back ordering scheduler of a database storage offload controller. It takes dirty page victims from the eviction engine on a 128-bit stream, holds each one until the log writer reports its page LSN durable, and hands the pages to the device interface in address order, merged into extents of up to 32 contiguous pages. A 64-entry in-flight table holds each frame until the device completes its page and answers the controller's frame reuse checks. The block is written in SystemVerilog and implemented flat in ASAP7 at 800 MHz (core_clk) and 1 GHz (dev_clk), with an on-chip clock controller in each clock path and three modes (func, shift, capture).

![Block after the clock tree, run 03](runs/cts_run03.png)

The picture shows the block after the clock tree in run 03 (north up): the fabric hub's ports along the north edge, clocks and test ports on the west edge, six run buffers in the south-west, the two store banks in the centre and the extent FIFO column in the north-east.

## Status

The block is **not signed off**. It is placed, stitched and has its clock trees; global routing has no overflow. Detailed routing, the GDS and the full sign-off run are open, and so is a clean pass from the floorplan with the project's constraints (run 03). The RTL is not frozen. Every open item stands in `signoff/pending` with its reason.

The figures below come from commit 06e4c05 and the runs named in each row (records in `runs/`). Bench figures come from the top-level bench at that commit. The tree of run 03 was built while the flow read an old development SDC; only its repair was rerun with the project's constraints, so its timing is a check of that fix, not a clean pass, and a full pass from the floorplan is the next run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 3% uncertainty | 1.25 ns, slack at least 0 | +1.7 ps after the clock tree and repair with constraints/flow.sdc (estimated wires) | 03 (repair rerun) |
| dev_clk setup at SS | 1.0 ns, slack at least 0 | +87.1 ps after the clock tree and repair | 03 (repair rerun) |
| Hold at FF | slack at least 0, 8 ps uncertainty | +9.8 ps core_clk, +10.8 ps dev_clk, 4,465 hold buffers | 03 (repair rerun) |
| Setup and hold in func, shift and capture after routing | met | not run: no routed database | |
| Clock skew per domain | at most 80 ps | 61 ps core_clk, 52 ps dev_clk at SS (func) | 03 |
| Insertion delay per domain | at most 350 ps | 540 ps core_clk, 410 ps dev_clk at SS: missed | 03 |
| Global route overflow | none | 0 on every layer | 03 |
| Size | about 50,000 cells (ceiling 100,000) | 82,913 synthesized cells at six bins | 01, 02 |
| SRAMs | 12 at eight bins | 10 at six bins (NUM_BINS set from the first synthesis) | 01 |
| Utilization at the floorplan | 53 % | 53.06 % (62.2 % after the clock tree) | 02, 03 |
| Outline | about 1.6:1, long side north | 222.91 x 139.32 um core, 1.600 | 02 |
| SLVT share | at most 32 % of cells | 3.7 % with the clock tree | 03 |
| Static IR drop | 3 % per rail | not run | |
| Sustained output | at most 2.0 core cycles per page | 1.649 (workload run) | bench |
| Sequential stream at the completion bound | at most 2.0 | 1.978 | bench |
| Reuse answer | within 4 core cycles | 3 cycles by design, unit test `unit-handoff` | |

The plan's size of about 50,000 cells is missed: at the smallest bin count that the requirements allow, the bins and the merge alone are about 55,000 cells (run 01). Flat timing across a hierarchy does not apply, because the block is a single flat level.

Own checks and their state:

| Check | Command | State |
|---|---|---|
| unit tests of every unit | `make unit` | pass |
| Murphi models | `make model` | pass (2.7 million and 140,000 states) |
| reference cases | `make -f model/model.mk case-bench` | pass |
| four-state reset run, RTL | `make xcheck` | pass |
| four-state reset run, netlists | `make xcheck NETLIST=...` | fails: `test_scan_out` carries data registers without reset in func mode |
| scan shift through every chain | `make scan-shift` | pass on the stitched database (11 chains) |
| floorplan and scan targets | `make ci-place` | pass |
| controller simulation on the routed netlist, insertion and skew script, IR drop | | not written or not run: no routed database |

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
| `doc/` | specification, interface datasheet, clocking notes, review table |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and, for `make model` only, Debian's rumur.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run: unit tests, the sign-off function checks on the RTL, the flow through global placement with its floorplan check, and the early sign-off run |
| `make unit` | unit tests of every unit |
| `make -f flow/flow.mk place` | synthesis to placement with timing repair, into `build/flow/` |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make -f model/model.mk cases` | regenerates the expected outputs of the reference cases |

`build/` holds every generated file and is never committed.
