.. ============================================================================
.. 05_first_full_pass.rst : synthesis to GDS and the full sign-off run
.. ============================================================================

==========================================
Run 05: first full pass to GDS and sign-off
==========================================

1 Run
=====

The RTL of commit b93e4a6 was taken from synthesis to GDS with
``make -f flow/flow.mk gds`` (eight threads), with the clock tree of run 04.
The sign-off command then ran on the result in every mode at SS, TT and FF
(``signoff run signoff/sandpiper_vws.toml --record``), and the project's own
checks ran on the final database (make xcheck, scan-shift, clock-check and
occ-sim). Stage times were 3 minutes for synthesis, 8 for floorplan to
placement repair, 2 for the tree, 18 for its repair, 12 for global routing
with hold repair, 42 for detailed routing and 5 for fill, extraction and the
GDS.

2 Stages
========

Timing at each stage at SS (core_clk setup) and FF (hold) is listed in the
following table, from the flow's own stage reports with constraints/flow.sdc.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - core_clk setup (ps)
     - dev_clk setup (ps)
     - Hold at FF (ps)
     - Cells
   * - placement and repair
     - placement estimate, ideal clocks
     - +0.4
     - +91.2
     - +0.4
     - 89,460
   * - clock tree and repair
     - placement estimate
     - +0.3
     - +71.9
     - +9.6
     - 95,376
   * - global route and hold repair
     - global route
     - -75.4 (490 endpoints)
     - +49.9
     - +7.2
     - 95,791
   * - detailed route
     - extracted
     - -120.7 (375 endpoints)
     - +89.3
     - -1.8 (9 endpoints)
     - 95,791

Global routing had no overflow on any layer (M2 47 %, M3 39 % used).
Detailed routing went from 36,828 violations after the first pass to 0 after
the tenth, with 596,328 um of wire and 1,071,613 vias, and no antenna
violation.

3 Diagnosis
===========

The setup misses are all in the merge's two-cycle head choice (finding B2),
for example::

    fail setup/func/SS: -0.12069 ns (at least 0), merge/output_valid[1]$_SDFF_PP0_/QN
         to merge/picked_address[29]$_DFFE_PP_/D; 375 of 29660 endpoints miss

Repair before routing works on the platform's wire estimate and saw these
paths meet. The global-route estimate read them 75 ps worse, and extraction
45 ps worse again. Setup repair at global routing was taken out after it made
no progress in 20 minutes (flow/global_route.tcl), and the ECO stage meant
to repair on extracted parasitics did not complete: with incremental global
routing the resizer stopped on RSZ-0074 (a routed database has no guides),
and without it OpenROAD crashed in the global router's database callback on
the first cell swap::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'merge/_15052_/Y'
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)

The fill stage therefore reads the detailed route directly. A repair of the
tree database with a setup margin of 120 ps, the gap between the estimate
and extraction in this run, was then tried in a scratch copy: it found 1,322
endpoints under the margin and had not finished its first pass after 25
minutes, so it was stopped. The merge loop needs a change of structure or a
closer wire estimate rather than more repair.

The DRC markers (M4.W.3, 8,114 in the 69 windows that the deck ran) sit at
2.7 um steps in y along the SRAMs' M4 supply rails, at the M4 to M5 vias of
the macro grid (flow/pdn.tcl).

4 Sign-off and own checks
=========================

The recorded sign-off run gave SIGNOFF FAIL with 22 checks passed, six open
(gatesim, rtl, drc, slack, clocks, electrical) and the antenna check not
applicable, since the kit has no antenna rules. The checks that are not met
are listed in the following table. signoff/pending holds each
with its figure.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -120.7 ps in func and capture at SS; hold -1.8 ps at FF; in shift mode hold -19.0 ps and output hold -22.6 ps at FF
   * - electrical
     - two merge pins at 337 ps slew against 320 ps at SS
   * - clocks
     - clock slew 71.1 ps against 60 ps at TT on 6 of 14,413 pins
   * - drc
     - 8,114 M4.W.3 markers (SRAM supply vias)
   * - gatesim
     - the capture run fails on both netlists, from a fault of the simulator build that the command uses (section 5); it passes on the RTL
   * - rtl
     - 1,293 registers differ by the command's register matching, while equiv passes in func mode
   * - own clock check
     - core_clk insertion 418 ps at SS against 350, tree and gate 299 ps against 160; dev_clk 277 ps passes; skew 68 and 50 ps pass

The passing checks include equivalence, crossings, LVS (metal traced to the
cells' pins, since the kit has no LVS deck), power (58.0 mW), static IR drop
(0.55 % on VDD and 0.79 % on VSS, supplies ideal at the M6 pins), routing,
antennas, macros and grid. The four-state run on the final netlist, the scan
shift through all 11 chains of the final database and the controller
simulation at SS and FF on the extracted netlist passed (narrowest phase
487.6 ps, 48.8 % of the period, dev_clk at SS). Each own check was seen to
fail on a bad input: the clock check on this block's core_clk insertion, the
controller simulation on a netlist with the pulse gate's enable stuck and on
one with an inverter slowed by 60 ps, and the scan shift on a chain report
with two registers of chain 0 swapped::

    SCAN-NETLIST FAIL: chain 0 differs from the report at position 0

5 Gate-level capture run
========================

In the command's netlist build, Verilator's DFG optimisation moves the term
core_rst_n & test_mode of the core reset synchronizer's test bypass (an AO21
computing test_mode ? core_rst_n : second_stage) into a temporary that is
recomputed only on core_clk edges. When the bench raises test_mode at
146.000 ns, the gate's output reads 0 for 875 ps with all three inputs at 1,
both core reset pipelines take the false 0, and the core domain is reset
just before its clock stops for capture mode. The victim is lost and the run
ends on its liveness check::

    ERROR 38676.875 ns liveness: capture without triggers: block not quiet after
    30000 cycles (beats 0, answers 0, victims 1, device 0, extent open 0, recovery 0)

The clock controllers change state at the same times as on the RTL. The same
netlist, bench and plusargs pass when the build adds -fno-dfg, from every
start state tried (builds made by hand for this diagnosis), so the item stays
open as a fault of the tool. A project script that builds those runs on the
final netlist with -fno-dfg, to stand in for the check, is not in place yet.
A trial of such a script, with the kit's own cell models, passed the capture
run from three start states but failed the resets run from all three::

    ERROR 30245.625 ns reset_ports: reuse_request_ready high during core_clk reset

The command's netlist build with -fno-dfg passed that run, so the difference
lies in the cell models or in the netlist preparation; it was not found, and
the trial script was not committed.

6 Hand-off views
================

The hand-off views were then written from the final database (make handoff):
GDS, LEF abstract, Liberty timing models at SS and FF from sessions of one
corner each, netlist, SPEF and one SDC per mode with the port budgets
resolved to reference pins. They were not read back into a test top.

Not run: the ECO stage to completion.
