.. ============================================================================
.. release_notes.rst : versions of the block and their state
.. ============================================================================

===========================
Sandpiper-VWS release notes
===========================

1 Version 1.1, run 14
=====================

Version 1.1 as handed over is the block of run 14 (runs/14_extent_tlast.rst):
run 13's RTL with the extent reader repaired, laid out anew from the RTL.
Ports, pin order, outline, register map, IDENT (version byte 0x02), clocks,
modes, budgets and targets are unchanged. The repairs since version 1.1 was
first released are the following (interface datasheet, sections 3.4, 5.1,
7 and 8):

* resets whose low times do not overlap at the pins are each a reset alone,
  however close together, so a dev reset just after a core reset's release
  (or the reverse) keeps the count of pages awaiting completion (run 13);
* a full store (512 victims) closes every open generation whatever the
  drain registers hold, so no setting can hang the victim stream (run 13);
* a page whose extent FIFO word is uncorrectable, and every page after it,
  is not offered until a core_clk reset; the pages of its extent before it
  form an extent of their own whose last page carries extent_tlast, so every
  extent that the block begins on the extent stream ends with extent_tlast
  unless a dev_clk reset cuts it (run 14).

Its sign-off run gave SIGNOFF PASS with 29 checks passing, and the release
run on the same database SIGNOFF PASS with 30. It is **not signed
off**: the project's own clock check still fails on the core_clk tree stage
budget.

1.1 Closed
----------

The following results hold for run 14:

* function: bench (twelve runs), the ten-bin runs of the repairs, the
  reference cases, coverage (99.8 % of lines, 99.3 % of branches), mutants
  (28 of 30, 19 of 20), equivalence, the register matching of the rtl
  check, crossings, the sign-off command's gate-level simulation, the
  four-state run, the scan shift through all 11 chains and the stand-in's 96
  runs.
* throughput: 1.672, 1.569 and 1.587 core cycles per page at
  EXTENT_BOUNDARY 5, 4 and 0 (at most 2.0).
* timing: setup (+10.2 ps at SS) and hold (+6.7 ps at FF) in every mode and
  corner, slew and capacitance, clock slew (31.8 ps at TT), clock skew
  (55.8 ps core_clk), insertion delay (348.6 ps core_clk, 269.2 ps dev_clk)
  and the controller pulses (narrowest phase 48.7 %).
* layout: routing with no violations, DRC on the drawn windows, LVS as far
  as the kit allows, macros and grid, static IR drop (0.55 % VDD, 0.83 %
  VSS).
* hand-off: every view is built, the LEF equals version 1.0's, the models
  equal the committed ones, the pin order is unchanged, and the read-back in
  a test top passes 8,488 checks.

1.2 Open
--------

The open items are listed in the following table, each with its best figure.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure in run 14
     - Cause
   * - core_clk tree and clock gate stage
     - 229.1 ps at SS against a stage budget of 160 ps (own clock check); the whole insertion meets 350 ps, by 1.4 ps
     - the stage holds the H-tree and branch buffers, the tree builder's three levels below the taps and the clock gate
   * - DRC window coverage
     - 273 of 345 windows judged, all passing, over the sign-off run and seeds 1 to 16; 72 not judged
     - the check draws a fifth of the windows per run, and the last eight seeds added 1 to 7 new windows each; further seeds were not run

2 Version 1.1, run 13
=====================

Run 13 (runs/13_repairs.rst) was version 1.1's RTL with the repairs of
three defects, laid out anew from the RTL. It has the extent stream defect
that run 14 repairs: the pages before an uncorrectable extent FIFO word left
without extent_tlast, so the next extent continued their packet. Ports, pin order, outline, register map, IDENT (version byte 0x02),
clocks, modes, budgets and targets are those of version 1.1 as first
released. The repairs are the following (interface datasheet, sections
3.4, 7 and 8):

* resets whose low times do not overlap at the pins are each a reset alone,
  however close together, so a dev reset just after a core reset's release
  (or the reverse) keeps the count of pages awaiting completion;
* a full store (512 victims) closes every open generation whatever the
  drain registers hold, so no setting can hang the victim stream;
* a page whose extent FIFO word is uncorrectable is never offered; the
  pages of its extent before it were left without extent_tlast, which run 14
  repairs.

Its sign-off run gave SIGNOFF PASS with 29 checks passing, and the release
run on the same database SIGNOFF PASS with 30. It was not signed off: the
project's own clock check failed on the core_clk tree stage budget.

2.1 Closed
----------

The following results held for run 13:

* function: bench (twelve runs, reset_spacing among them), the ten-bin
  runs of the repairs, the reference cases, coverage (99.7 % of lines,
  99.1 % of branches), mutants (28 of 30, 19 of 20), equivalence, the
  register matching of the rtl check, crossings, the sign-off command's
  gate-level simulation, the four-state run, the scan shift through all 11
  chains and the stand-in's 96 runs.
* throughput: 1.672, 1.569 and 1.587 core cycles per page at
  EXTENT_BOUNDARY 5, 4 and 0 (at most 2.0).
* timing: setup (+39.1 ps at SS) and hold (+5.1 ps at FF) in every mode and
  corner, slew and capacitance, clock slew (31.1 ps at TT), clock skew
  (46.7 ps core_clk), insertion delay (341.2 ps core_clk, 266.5 ps dev_clk)
  and the controller pulses (narrowest phase 48.5 %).
* layout: routing with no violations, DRC on the drawn windows, LVS as far
  as the kit allows, macros and grid, static IR drop (1.13 % VDD, 0.64 %
  VSS).
* hand-off: every view is built, the LEF equals version 1.0's, the models
  equal the committed ones, the pin order is unchanged, and the read-back in
  a test top passes 8,512 checks.

2.2 Open
--------

The open items are listed in the following table, each with its best figure.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure in run 13
     - Cause
   * - core_clk tree and clock gate stage
     - 220.9 ps at SS against a stage budget of 160 ps (own clock check); the whole insertion meets 350 ps
     - the stage holds the H-tree and branch buffers, the tree builder's three levels below the taps and the clock gate
   * - DRC window coverage
     - 250 of 345 windows judged, all passing, over the sign-off run and seeds 1 to 9; 95 not judged
     - the check draws a fifth of the windows per run, and each seed adds fewer new ones; further seeds were not run

3 Version 1.1, run 12
=====================

Run 12 was version 1.1's first layout, an ECO on version 1.0's final
database. It has the three defects that run 13 repairs. Its scripts and
patches run at commit 03fa3cc.

Version 1.1 adds the EXTENT_BOUNDARY register (index 0x10, reset 5), which
narrows every extent to an aligned range of 2^k pages for devices that split
commands at a smaller boundary, and sets IDENT's version byte to 0x02
(interface datasheet, sections 5.3 and 7). Ports, pin order, outline,
clocks, modes, budgets and targets are those of version 1.0.

It was made as an ECO on version 1.0's final database (runs/12_eco_extent_boundary.rst):
the changed registers' cones, 460 gates, were copied from the new
synthesis into the routed block, the 193 gates they replaced were swept,
three scan registers were added on an existing core_clk leaf, and every
wire was routed again, the 801 changed nets on new guides and the others on
their kept guides. The frozen check against version 1.0's final database
passes: pins, pin order, outline and placement unchanged apart from the 193
listed removals.

Run 12's sign-off run gave SIGNOFF PASS with 30 checks passing. It was
not signed off: the project's own clock check failed on the core_clk tree
stage budget, and run 12 started from version 1.0's final database as run 11 built
it rather than from the clean rebuild that ``make signoff`` makes, which
was started and stopped at version 1.0's detailed route by the machine's
out-of-memory handler. The release run on the same database gave
SIGNOFF PASS with 31 checks passing.

3.1 Closed
----------

The following results held for run 12:

* function: bench (eleven runs, the boundary run among them), the reference
  cases of version 1.1, coverage (99.7 % of lines, 99.1 % of branches by the
  top-level bench), mutants (28 of 30, 19 of 20), equivalence with version
  1.1's synthesis, the register matching of the rtl check, crossings, the
  sign-off command's gate-level simulation on both netlists, the four-state
  run, the scan shift through all 11 chains and the stand-in's 88 runs.
* throughput: 1.672, 1.569 and 1.587 core cycles per page at
  EXTENT_BOUNDARY 5, 4 and 0 (at most 2.0).
* timing: setup (+21.5 ps at SS) and hold (+6.8 ps at FF) in every mode and
  corner, slew and capacitance, clock slew (35.7 ps at TT), clock skew
  (53.9 ps core_clk), insertion delay (348.6 ps core_clk, 260.7 ps dev_clk)
  and the controller pulses (narrowest phase 48.5 %).
* layout: routing with no violations, DRC on the drawn windows, LVS as far
  as the kit allows, macros and grid, static IR drop (0.74 % VDD, 1.09 %
  VSS), and the frozen check against version 1.0 (pins, pin order, outline
  and placement).
* hand-off: every view is built, the LEF equals version 1.0's, the models
  equal the committed ones, the pin order is unchanged, and the read-back in
  a test top agrees with the block within 0.5 ps on 8,480 checks.
* the gate-level trial with the kit's own cell models, which failed version
  1.0's resets run at 30245.625 ns, passes that run with version 1.1's bench
  on version 1.0's final netlist. Its cause was the bench (run 12, section
  5).

3.2 Open
--------

The open items are listed in the following table, each with its best figure.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure in version 1.1
     - Cause
   * - core_clk tree and clock gate stage
     - 230.7 ps at SS against a stage budget of 160 ps (own clock check); the whole insertion meets 350 ps
     - the stage holds the H-tree and branch buffers, the tree builder's three levels below the taps and the clock gate; the ECO keeps version 1.0's tree
   * - clean rebuild by make signoff
     - not completed; stopped at version 1.0's detailed route
     - the machine's out-of-memory handler ended the route while other runs shared the machine
   * - DRC window coverage
     - 235 of 345 windows judged, all passing, over the sign-off run and seeds 1 to 7; 110 not judged
     - the check draws a fifth of the windows per run, favouring dense wiring, so each seed adds fewer new windows; further seeds were not run
   * - gate-level trial with the kit's models
     - resets run passes on version 1.0's final netlist; the other runs and version 1.1's netlists were not run
     - each run takes about 25 minutes with those models

4 Version 1.0
=============

Version 1.0 is the block of run 11: a clean checkout of commit c35dbe4
through the detailed route, with the ECO stage, fill, GDS and the hand-off
views run from commit 1dc9e63 (no earlier stage changed between the two),
and the hand-off models and open list of commit 5854b04 (RTL of commit
ae3603d). It is **not signed off**. The sign-off run of run 11 gave SIGNOFF
OPEN with 27 checks passing and one open, gatesim, a row of the sign-off
command's own simulator build (tool row), and the sign-off run with
``--release`` on the same database gave SIGNOFF FAIL with 28 checks passing
(failed: gatesim) (runs/11_closing_run.rst). The release bars allow nothing
open.

Two earlier candidates were taken to release runs and are not released:
run 07 (commit 25e30e6, runs/08_release.rst), which missed hold by 1.5 ps
and broke the slew limit on 40 to 64 pins, and run 10 (commit 3e81960,
runs/10_closing_run.rst), which missed hold by 7.8 ps and insertion delay by
13.7 ps after its ECO stage routed the clock nets again. The flow at this
version no longer builds either.

4.1 Closed
----------

The following results hold for version 1.0 (runs/11_closing_run.rst):

* function: bench, coverage (99.7 % of lines, 99.1 % of branches), mutants
  (28 of 30, 19 of 20), equivalence, crossings, the register matching of the
  rtl check, the four-state run on the final netlist and the scan shift
  through all 11 chains.
* timing: setup (+7.0 ps at SS) and hold (+8.3 ps at FF) in every mode and
  corner, slew and capacitance on every pin at SS, TT and FF, clock slew
  (36.0 ps at TT), clock skew (55.3 ps core_clk, 29.2 ps dev_clk), insertion
  delay (349.8 ps core_clk, 260.6 ps dev_clk) and the controller pulses.
* layout: routing with no violations, DRC, LVS as far as the kit allows,
  macros and grid, static IR drop (0.74 % VDD, 1.10 % VSS) and the outline
  (32,516 um2).
* hand-off: every view is built, the LEF and models equal the committed
  ones, and the read-back in a test top agrees with the block within 0.5 ps on 8,480 checks.

4.2 Open
--------

The open items are listed in the following table, each with its best figure.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Figure in version 1.0
     - Cause
   * - gate-level check of the sign-off command
     - capture run fails in the command's simulator build (tool row); the project's stand-in passes all 80 runs
     - the simulator's DFG optimisation holds a reset bypass gate at a stale value
   * - core_clk tree and clock gate stage
     - 231.9 ps at SS against a stage budget of 160 ps (own clock check); the whole insertion meets 350 ps
     - the stage holds the H-tree and branch buffers, the tree builder's three levels below the taps and the clock gate

4.3 Rebuilding version 1.0
--------------------------

A clean rebuild of version 1.0 (``make signoff`` on a clean checkout of
commit 6f24604 with an empty build folder, 8 threads) reproduced run 11's
figures exactly, but its verdict was SIGNOFF FAIL, not OPEN: the rebuilt
check passed 9 of 13 views. The four capture models listed core_rst_n's two
setup_rising timing groups, related to core_clk and dev_clk, in the other
order than the committed models, with equal values. write_timing_model
orders a pin's groups differently from one session to the next, so the
release verdict of version 1.0 cannot be reproduced from its commit. The
generator sorts each pin's groups from commit 141f15a on (two builds of the
twelve models are then byte-identical), and version 1.1's models are
written that way.

5 Rebuilding the views
======================

Every view is rebuilt from a checkout by ``make signoff``, which runs
synthesis, layout, the ECO stage, the hand-off views, the sign-off command
and the own checks into build/. ``make handoff`` alone rebuilds the views
from an existing final database, and ``make handoff-check`` reads them back.
The tools are listed in the README.
