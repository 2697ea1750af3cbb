.. ============================================================================
.. design_review.rst : review findings against the plan and their cover
.. ============================================================================

=========================
Sandpiper-VWS plan review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through the
plan later. Each finding below held for the plan. The table gives the failing
case, its severity, the fix taken into the specification, and the test or run
that covers it. Bench runs are named by their plusargs
(tb/sandpiper_vws_tb.sv), and the status of each cover is given in section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The watermark compare is one cycle old. A victim with LSN 180 enters a bin in the cycle that registers eligible on a maximum of 100 and a watermark of 100, and is drained before its LSN is durable.
     - serious
     - Generations. A drain condition closes the open generation in one cycle and freezes its maximum. Only the closed generation is compared and drained.
     - Second Murphi model; bench run test=review (arrival in the compare cycle)
   * - R2
     - Equal addresses ordered by a plain arrival count or a fixed tie rule leave out of order after a wrap or a region reuse, so the device keeps stale data.
     - serious
     - Ties go to the older run by a 5-bit run sequence, exact for 16 runs. The sorter keeps arrival order within a run.
     - Bench runs test=corners and test=review (equal addresses in two runs, region reuse, sequence wrap)
   * - R3
     - A bin with 16 written runs and a partial run cannot flush, so the merge cannot start and the in-order stream stops.
     - serious
     - A bin accepts a victim only while a region is free for its sorter's contents.
     - Bench runs test=corners and test=review (129 victims into one bin with the watermark held, then released)
   * - R4
     - A sequential stream into one bin costs a write and a read on one single-port run buffer, and a sorter that cannot take victims while writing gives 2.25 cycles per page.
     - serious
     - Granules of 32 pages, a sorter that takes a victim every cycle while writing, three entries per run in the merge. Traffic confined to one bin is bounded at 2.0 cycles per page, as the interface datasheet states.
     - Bench runs test=workload, test=sequential and test=one_bin (figures)
   * - R5
     - A bin fed every two cycles with LSNs durable 100 cycles later never falls below the watermark, never drains, and stops the stream.
     - serious
     - Generations (as R1). A closed generation waits for the watermark while the open one fills.
     - Bench run test=workload (watermark trailing by 100 cycles)
   * - L1
     - A core reset alone clears the in-flight table while the device still writes a frame. A reuse request then answers free, a stale completion clears a newer entry, and an extent cut mid-way joins the next one without TLAST.
     - serious
     - Hand-off at the accepted TLAST beat, whole extents across the FIFO, and a dev side count of pages handed off and not completed. Until recovery ends, reuse answers hold, nothing is allocated and completions are dropped. Every extent begun on the stream ends with TLAST unless a dev_clk reset cuts it; at an uncorrectable extent FIFO word the page before it carries TLAST.
     - Bench runs test=resets, test=reset_min and test=secded (an uncorrectable extent FIFO word at the first, a middle and the last page of a 32-page extent); the bench's hub ends a packet only at TLAST or a dev_clk reset
   * - L2
     - A dev reset alone drops queued pages whose entries stay held, so the table fills and the stream stops.
     - serious
     - Superseded by case S2: nothing is dropped by a dev reset alone.
     - Bench runs test=resets and test=review (dev reset with the FIFO full and extent_tready low)
   * - L3
     - Same case as R3, reached with the watermark stalled.
     - serious
     - As R3.
     - As R3
   * - L4
     - An 8-bit arrival count wraps within one drain, so the newer of two victims of one address leaves first.
     - serious
     - As R2.
     - As R2
   * - L5
     - The controllers' select passes through flip-flops, so case analysis on test_mode and test_scan_enable never reaches the multiplexer. Both clocks reach every register in every mode.
     - serious
     - Case analysis on the select flip-flops' outputs, found by query, in each mode's SDC. The pulse gate enable comes from a register and is never set by case analysis.
     - signoff timing in all three modes; controller simulation on the routed netlist
   * - B1
     - dev_clk from the west edge to the north-east corner in RVT gives about 440 ps of insertion against 350.
     - serious
     - SLVT on every clock-path cell, clock wire RC on M5 and M6, clock pins at the north end of the west edge, stage budgets of 90, 100 and 160 ps.
     - Insertion delay script per domain, mode and corner (after the clock tree)
   * - B2
     - A four-level comparison tree for the merge takes about 1640 ps at SS against 1212 ps.
     - serious
     - A 16-run order matrix, one compare of the new head with 15 others per cycle.
     - Placed timing at SS (runs/)
   * - B3
     - Same traffic as R4 from the budget side.
     - serious
     - As R4.
     - As R4
   * - B4
     - Two 64x64 register files side by side with pins facing west leave no room for the second one's pins and hold buffers.
     - serious
     - One column, pins west, with a 10 um channel and the read paths round the north end.
     - Floorplan check in CI; global route overflow
   * - B5
     - The cell total leaves out hold buffers on 1,016 macro inputs, and the per-bin figures disagree.
     - minor
     - Per-bin figure of 3,300 with its parts, total about 56,000 at eight bins before hold buffers and clock cells.
     - Cell count per unit at the first synthesis (runs/)
   * - S1
     - Gray-coded FIFO pointers published at extent boundaries jump by a whole extent. From 0 to 5 three bits change at once, and dev_clk can sample 0000100, which decodes to 7, so two unwritten words are sent.
     - serious
     - Counts of whole extents cross in each direction and step by one. The dev side finds extent ends from the stored last bit, the core side from its own record of extent lengths.
     - Hand-off unit test (extents of 1 to 32 pages); bench run test=reset_min (resets in each cycle of a crossing)
   * - S2
     - After a dev reset alone the controller cannot tell which victims were dropped. Resending all of them holds 300 pages twice, and a second copy can write a refilled frame to an old address.
     - serious
     - A dev reset alone drops nothing. The extent being sent is sent again whole, the FIFO frees words only at hand-off, and the hand-off position survives a dev reset alone.
     - Bench run test=resets (dev reset mid-extent, nothing lost, extent resent whole)
   * - S3
     - The count that protects a core reset can be zero while old pages are active: (a) an extent half sent with extent_tready low, (b) a count cleared by an earlier dev reset alone.
     - serious
     - Recovery ends only when the count is zero and no extent is in progress on the dev side. The count is cleared only by both resets together, decided from eight dev cycles with both reset pipelines high, so resets that do not overlap at the pins never clear it.
     - Bench runs test=resets, test=reset_min and test=reset_spacing (a dev reset every half dev cycle from 0 to 8 dev cycles after a core reset's release, and the reverse)
   * - S4
     - A watermark update sent as a pulse during a core reset is lost, and the reset clears the stored watermark, so no generation becomes eligible and the stream stops.
     - serious
     - watermark_valid and watermark_lsn are levels, sampled every cycle, so the first cycles after a reset restore the value.
     - Bench run test=resets (watermark held constant across a core reset)
   * - S5
     - Switching from shift to capture lets one more scan_clk edge reach every register with scan enable low, so the launch starts from functional data.
     - serious
     - The scan side closes on the falling edge of scan_clk after the last shift edge, with test_scan_enable changed in the high phase.
     - Controller unit test (load, capture, unload), make unit-infra
   * - S6
     - A completion limit of 150 ns from hand-off leaves out extent assembly, so a sequential stream of 32-page extents runs at about 2.5 cycles per page.
     - serious
     - The bound is derived from allocation to clear in the interface datasheet (section 10): 75 ns mean from hand-off to completion for 32-page extents.
     - Bench run test=sequential at that bound
   * - S7
     - After a core reset the controller resends the victims that it has not seen handed off, while the dev side may still finish an extent that holds some of them, so a page can be handed off twice.
     - minor
     - victim_tready stays low until recovery ends, and the interface datasheet tells the controller to resend only then.
     - Bench run test=resets
   * - E1
     - Version 1.1, EXTENT_BOUNDARY. With the boundary tested only on the page that ends a range, a write from 5 to 2 under traffic lets page 3, read under 5, continue into page 4, read under 2, so the extent crosses the new 4-page boundary.
     - serious
     - A page that starts its range under the value in force when it is read never continues an extent (interface datasheet section 5.3), so no boundary in force for either page lies inside an extent.
     - Bench run test=boundary (k changed under traffic, every pair of pages held to the settings open to it); reference case extent_boundary
   * - E2
     - Version 1.1. At k = 0 every page is an extent of its own, so the extent FIFO's crossing counts and the in-flight table see one extent per page; if the dev side lost a cycle per extent the rate would fall below one page per two core cycles.
     - serious
     - None needed in the design; the rate is held to the specification's figure at every setting.
     - Bench run test=boundary prints and bounds cycles per page at k = 0 and 4, test=workload at 5

2 Status of the covers
======================

The covers that have run are listed in the following table, with their
result at the commit named in the row, or at commit 40c5d6a or later. A cover that is not listed has not run
yet.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Findings
     - Cover that ran
     - Result
   * - R1
     - second Murphi model (make model), seeded fault of an arrival in the compare cycle; scheduler unit test compare_cycle (LSN 180 at every offset from -6 to +12 cycles around the close)
     - pass; the seeded fault is caught
   * - R2, L4
     - scheduler unit test order (2,776 ties, 10 to 12 drains across a sequence wrap, regions reused out of order); reference case equal_address
     - pass
   * - R3, L3
     - scheduler unit tests full_bin and full_close; reference case full_bin (129 victims into one bin held, then released, and a full bin with every threshold off)
     - pass after the full-bin close of commit 745edd8; the case had deadlocked before
   * - R4, R5, B3
     - scheduler unit test sustained (1.63 cycles per page sequential, 1.62 spread); top-level bench runs test=workload and test=sequential
     - pass: 1.672 and 1.978 core cycles per page (bench at commit 5b21d53)
   * - L1, S3, S7
     - hand-off unit tests core_reset, both_reset, mixed and sweep (330 resets across one crossing); first Murphi model
     - pass
   * - L1
     - bench run test=secded at six and ten bins (an uncorrectable extent FIFO word swept from the first to the last page of a 32-page extent; every packet on the extent stream must end with TLAST); hand-off unit test double_error (first, middle and last page, with the port open and held)
     - pass at commit 9e242d7; both fail on the RTL of run 13 (an extent left open without TLAST at the end of recovery)
   * - L2, S2
     - hand-off unit test dev_reset (resets mid-extent, extent resent whole, nothing lost)
     - pass
   * - S1
     - hand-off unit test traffic (extents of 1 to 32 pages across the crossing)
     - pass
   * - S5
     - controller unit test (make unit-infra), load, capture and unload; a copy with the scan side closed on the rising edge fails it
     - pass
   * - L5
     - case analysis on the select flip-flops in each mode's SDC; sign-off timing on the routed block in func, shift and capture (run 05); controller simulation with SS and FF delays on the routed netlist (make occ-sim, run 05)
     - constraints, exceptions and the controller simulation pass (runs 07, 10 and 11); sign-off slack passes in func, shift and capture in run 11: setup +7.0 ps at SS, hold +8.3 ps at FF (run 05 missed setup by 120.7 ps; run 10 missed hold by 7.8 ps after its ECO stage routed the clock nets again)
   * - B2
     - placed timing at SS (runs 02, 05, 07, 10 and 11) and sign-off timing on the routed block (runs 05, 07, 10 and 11)
     - run 05 missed by 120.7 ps on the merge loop; with the registered room flag and head select and an SLVT swap at global route, runs 07 to 11 meet setup in every mode at SS (sign-off +7.0 ps in run 11): pass
   * - B4
     - floorplan check on the placed database (make ci-place); global and detailed routing (runs 05, 07, 10 and 11)
     - pass: no global route overflow, detailed route clean (runs 05, 07, 10 and 11)
   * - B5
     - cell count per unit at the first synthesis (run 01) and at six bins (make unit-cells, specification section 1.2)
     - done; the planned size is the measured figure at six bins, 81,891 cells in run 07 (82,279 in run 05; first estimate 50,000), within the ceiling of 100,000
   * - B1
     - own clock check on the routed block, per domain, mode and corner (make clock-check, runs 05, 07, 10 and 11)
     - dev_clk 261 ps at SS against 350: pass; core_clk 349.8 ps in capture at SS in run 11 (418 ps in run 05, 356 ps in run 07, 363.7 ps in run 10): pass; the core_clk tree and clock gate stage, 231.9 ps against its budget of 160 ps: open
   * - S4, S6
     - bench runs test=resets (watermark held as a level across core_clk resets) and test=sequential at the completion bound
     - pass (bench at commit 5b21d53)
   * - E1, E2
     - bench run test=boundary and reference case extent_boundary on version 1.1's RTL
     - pass: no extent crosses a boundary in force; 1.587, 1.569 and 1.672 core cycles per page at k = 0, 4 and 5
