.. ============================================================================
.. 03_clock_tree_global_route.rst : clock tree and global route, first pass
.. ============================================================================

==============================================
Run 03: clock tree and global route, first pass
==============================================

1 Run
=====

The block at commit 2da7c0d was taken from synthesis through the clock tree
(``make -f flow/flow.mk cts``, eight threads) and through global routing with
timing repair. The repair after global routing made no progress in 23 minutes
and was stopped, so detailed routing, fill and the GDS were not run. The
clock-tree database (4_1_cts) is the furthest clean stage.

2 Results
=========

Timing at the clock-tree stage, on estimated wires with propagated clocks, is
listed in the following table (ps, WNS and TNS).

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - core_clk
     - -131.5 / -2,983 (73 endpoints)
     - +29.5
     - +294
     - +9.8
   * - dev_clk
     - -14.1 / -16.6 (5 endpoints)
     - +26.3
     - +173
     - +10.3
   * - scan_clk
     - +3,631
     - +26.3
     - +3,672
     - +9.8

The clock trees, measured from the clock port to the register and SRAM clock
pins, are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Domain
     - Corner
     - Insertion (ps)
     - Skew (ps)
   * - core_clk
     - SS
     - 478 to 540
     - 61
   * - core_clk
     - FF
     - 303 to 341
     - 38
   * - dev_clk
     - SS
     - 357 to 410
     - 52
   * - dev_clk
     - FF
     - 211 to 252
     - 42

The block held 102,669 cells with taps at 62.2 % utilization, with 3,828
SLVT cells (3.7 %). All 3,348 clock-path cells are SLVT. Global routing had
no overflow on any layer (M2 49 %, M3 40 % used) and 798,722 um of wire.
Some lines of the reports::

    core_clk   setup  slow       -131.5      -2983.4         73
    core_clk   slow   tree          13736    478.5    540.0    505.9     61.4
    Total          4153598       1072563           25.82%             0 /  0 /  0
    0* | ... | -154.238 | -8114.5 | -18377.0 | 644 | ingress/port_data\[111\]$_DFF_P_/D

3 Diagnosis
===========

The setup misses at the slow corner sit on chains of hold buffers at the
input ports (victim_tdata[111] alone carries 32). Every OpenROAD stage after
synthesis had read an old development SDC in build/ instead of
constraints/flow.sdc. ORFS appends to its vars.tcl on every run, and a line
from an early run that named that file on its command line outlived the run,
so it replaced the SDC that flow.mk passes to each stage. That file gave the
port budgets plain ``-clock`` references, with no reference pin after the
tree, asynchronous clock groups in place of the crossing bounds, 560 ps on the
watermark inputs and 1,000 ps scan budgets. After the tree, input ports
therefore appeared to arrive about 330 ps early at FF, and hold repair added
10,014 buffers, mostly on the inputs. Every log that read it carries the
warning STA-0440 on victim_tready. The same file was read in run 02, so run
02's figures rest on it too.

Before and after the fix, in one session on the tree database, through
victim_tdata[111], are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Stale SDC
     - constraints/flow.sdc
   * - input delay as read back
     - ``-clock core_clk``
     - ``-reference_pin`` on a register clock pin
   * - launch latency, FF / SS
     - 0 (ideal edge)
     - 267.3 / 494.5 ps
   * - hold slack at FF
     - -319.3 ps
     - -52.1 ps

The fix (flow/flow.mk) removes vars.tcl before ORFS writes it again. The
repair stage alone was then rerun, with eight threads, on the same tree
database and the right constraints, as listed in the following table. The
tree itself was built under the stale SDC, so this is a check of the cause,
not a clean pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 03
     - Repair rerun
   * - setup core_clk at SS
     - -131.5 ps (73 endpoints)
     - +1.7 ps
   * - setup dev_clk at SS
     - -14.1 ps
     - +87.1 ps
   * - hold at FF, core / dev
     - +9.8 / +10.3 ps
     - +9.8 / +10.8 ps
   * - hold buffers
     - 10,014
     - 4,465
   * - cells, utilization
     - 102,669, 62.2 %
     - 97,119, 60.9 %

The worst hold endpoints are now scan_clk paths from dev_clk registers into
core_clk synchronizer first stages (-95 ps at FF before repair), from 124 ps
between the two trees, because the flow SDC leaves test mode free.

Insertion delay misses the 350 ps limit in both domains. The controllers'
own registers sit at 87 ps. On core_clk the tree builder adds about 80 ps to
the free registers to match the clock-gate branches, and about 50 ps of
buffering lies between the controller and the tree root. Skew meets 80 ps.

Not run: a full pass from the floorplan with the right constraints, detailed
routing, DRC, fill, GDS, parasitic extraction and every sign-off check after
placement.
