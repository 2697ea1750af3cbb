.. ============================================================================
.. 07_closure_pass.rst : second full pass with the closure fixes
.. ============================================================================

==========================================
Run 07: closure pass to GDS and sign-off
==========================================

1 Run
=====

The block was taken from a clean checkout through synthesis, layout, the
hand-off views, the sign-off command and the project's own checks with
``make -j2 signoff FLOW_THREADS=8 SIGNOFF_JOBS=8``. The flow commit is
490d36c for every stage up to detailed routing, and b3ce67e from the clock
reroute stage on, which changed nothing before it. The RTL is that of commit
ae3603d. A trial of the first merge change (commit 4e0136e) was taken to
global route beforehand and is reported in section 3.

The changes since run 05, each with the report that called for it, are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Area
     - Report in run 05 or the trial
     - Change
   * - merge RTL
     - setup -120.7 ps at SS, merge/output_valid[1] to merge/picked_address[29], 375 endpoints
     - registered output-room flag; picked registers load every cycle (4e0136e)
   * - merge RTL
     - trial at global route: -84.2 ps, merge/phase to the order matrix, 22 levels, 223 endpoints
     - registered one-hot head select in place of the order-matrix AND (ae3603d)
   * - synthesis
     - rtl check: 1,293 of 13,225 registers paired wrongly after opt_mem_widen
     - arrays mapped to flip-flops before the memory passes (flow/synth_memories.tcl)
   * - floorplan
     - the merge change gave a die of 32,639 um2 against the outline goal of 32,520 um2
     - outline fixed at run 05's die
   * - supply grid
     - 8,114 M4.W.3 markers at the core grid's M2 to M5 stacks
     - own cut pitch for the SRAM grid's M4 to M5 via
   * - constraints
     - shift hold -22.6 ps (extent_tdata) and -19.0 ps (clear_tag) unseen by the flow
     - interface budgets against scan_clk in the flow SDC; the completion entries' hold exception narrowed to dev_clk
   * - clock tree
     - core_clk insertion 418 ps at SS, tree and gate 299 ps
     - trunk to the sinks' centre, H-tree to 16 taps, clock gates split by place (flow/cts.tcl)
   * - global route
     - trial: -84.2 ps after hold repair
     - SLVT swap of the cells on paths under 60 ps (flow/vt_swap.tcl)
   * - routing
     - this run: about 158 Rect Only violations left on the wide clock nets
     - clock reroute stage at the default width (flow/clock_reroute.tcl)

2 Stages
========

Timing at each stage at SS (core_clk setup) and FF (hold) is listed in the
following table, from the flow's stage reports with constraints/flow.sdc.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - core_clk setup (ps)
     - dev_clk setup (ps)
     - Hold at FF (ps)
     - core_clk insertion at SS (ps)
     - Cells
   * - synthesis
     -
     -
     -
     -
     -
     - 81,891
   * - placement and repair
     - placement estimate, ideal clocks
     - +3.5
     -
     -
     -
     -
   * - clock tree and repair
     - placement estimate
     - +0.4
     - +60.0
     - +9.8
     - 348.0
     - 92,959
   * - global route, SLVT swap and hold repair
     - global route
     - -64.0 before the swap, +2.9 after
     - +99.8
     - +10.4
     - 360.5
     - 93,397
   * - detailed route, fill and extraction
     - extracted
     - +27.7
     - +109.0
     - -0.7 (1 endpoint, core_clk); -2.1 (12 endpoints, scan_clk)
     - 356.0
     - 93,397

Detailed routing took 48 minutes on eight threads (peak 30 GB) and ended
with no violations after the sixth iteration (31,262, 4,647, 3,316, 93, 2, 2,
0). A first attempt kept the trunk's double width and spacing rule and stalled
at about 150 Rect Only violations on those ten nets from the 15th iteration to
the 34th, when it ran out of memory beside another job. The rule is now taken
off before detailed routing.

The first extraction of this run read core_clk insertion 293 ps and hold met.
Its netlist held 42 nets that shared a name with an instance (the tree's tap
padding buffers), which Icarus refused, and whose parasitics had not been
annotated. Once the fill stage renamed those nets, extraction read 356.0 ps
and the hold misses in the table, so the first figures were optimistic and
are not used.

The SLVT swap at global route took four rounds and swapped 1,227 cells (868
paths under 60 ps in the first round), which brought the SLVT share from 2.5 %
to 3.8 %. Global routing had no overflow.

3 Trial of the first merge change
=================================

The trial took commit 4e0136e to global route with the clock tree of run 05.
It read core_clk -84.2 ps at SS after hold repair (514 endpoints), with these
worst groups::

    slack  endpoints  levels  start -> end
    -84.2    223   22  merge/phase[*] -> merge/order_row[*].order_cell[*].pair.first
    -57.8     42   16  merge/order_row[*].order_cell[*].pair.first -> bin_units[*].bin_unit/run_buffer/sram/addr_in[*]
    -48.8     12   24  merge/order_row[*].order_cell[*].pair.first -> merge/order_row[*].order_cell[*].pair.first
    -39.7    384   23  ingress/read_pointer[*] -> bin_units[*].bin_unit/open_maximum[*]
    -33.2    578   17  merge/bin_select[*] -> merge/run_entries[*].next_address[*]

The picked-register paths of run 05 had left the list, so the first change
worked, but the order matrix was next. The head select and the SLVT swap
followed from this report, and the trial was not routed.

4 Sign-off and own checks
=========================

The sign-off command ran on the final database with ``--record`` (figures in
runs/signoff.csv). Its verdict was SIGNOFF FAIL with 21 checks passing. The
checks that did not pass are listed in the following table beside run 05.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Run 05
     - Run 07
   * - slack
     - setup -120.7 ps at SS (375 endpoints), hold -22.6 ps at FF in shift
     - setup met in every mode (+27.7 ps); hold -0.66 ps (1 endpoint, func and capture) and -1.5 ps (2 endpoints, shift) at FF
   * - electrical
     - 2 merge pins at 337 ps slew at SS
     - 40 pins at SS (merge/picked_address[29] D, 402.5 ps), 36 at TT and 64 at FF (clock-gate test enables in the in-flight table, 348 ps at TT)
   * - clocks
     - clock slew 71.1 ps at TT on 6 pins
     - passes (34.1 ps at TT); failed only on its open row
   * - drc
     - 8,114 M4.W.3 markers
     - passes; failed only on its open row
   * - rtl
     - 1,293 registers paired wrongly
     - passes; failed only on its open row
   * - gatesim
     - capture run fails (tool row)
     - unchanged (tool row); the stand-in passes
   * - rebuilt
     - not configured
     - the committed models were still run 05's; equal to run 07's views since 1977ba5

The own checks on the final database gave the following results: four-state
run, scan shift (11 chains), controller simulation, gate-level stand-in (80
runs) and hand-off read-back (8,480 checks, models within 0.5 ps of the
block) passed. The clock check failed on core_clk insertion (356 ps in
capture, 355 ps in func and 350 ps in shift at SS, against 350) and on the
tree stage (238 ps against 160, the H-tree counted in the tree). Skew was
54.5 ps on core_clk and 30.7 ps on dev_clk.

The sign-off run with ``--release`` was run afterwards on the same database
and checkout; its verdict is given in the release notes.

5 Open and not checked
======================

The hold misses and the slew misses would be repaired on extracted
parasitics by the ECO stage, which does not complete yet, so no repair ran
after routing. The test-enable nets of the split clock gates met the slew
limit after the tree on estimated wires and exceeded it after routing. The
core_clk insertion is 6 ps over its limit after extraction, where the
estimate after the tree read 348 ps and global route 360.5 ps. The wire RC
measured in run 06 was not used by this run. The trial of the first merge
change was not routed.
