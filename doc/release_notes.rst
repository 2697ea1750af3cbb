.. ============================================================================
.. release_notes.rst : versions of the block and their state
.. ============================================================================

===========================
Sandpiper-VWS release notes
===========================

1 Version 1.0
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

1.1 Closed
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

1.2 Open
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

2 Rebuilding the views
======================

Every view is rebuilt from a checkout by ``make signoff``, which runs
synthesis, layout, the ECO stage, the hand-off views, the sign-off command
and the own checks into build/. ``make handoff`` alone rebuilds the views
from an existing final database, and ``make handoff-check`` reads them back.
The tools are listed in the README.
