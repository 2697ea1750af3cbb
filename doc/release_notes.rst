.. ============================================================================
.. release_notes.rst : versions of the block and their state
.. ============================================================================

===========================
Sandpiper-VWS release notes
===========================

1 Version 1.0
=============

Version 1.0 is the block of run 10, built from commit b967911 with the stage
scripts of commit c8e011d (RTL of commit ae3603d), with the hand-off models
and open list of commit 3e81960. It is **not signed off**. The sign-off run
of run 10 gave SIGNOFF OPEN with 26 checks passing (open: gatesim, slack), and the sign-off run with ``--release`` on the
same database gave SIGNOFF FAIL with 27 checks passing (failed: gatesim, slack) (runs/10_closing_run.rst). The release bars
allow nothing open, and the items below are open.

An earlier candidate, the block of run 07 (commit 25e30e6), was released to
its own release run, which failed on gatesim, slack and electrical
(runs/08_release.rst). It missed hold by at most 1.5 ps and insertion by
6 ps, both less than version 1.0, but broke the slew limit on 40 to 64
pins, and the flow at this version no longer builds it.

1.1 Closed
----------

The following results hold for version 1.0 (runs/10_closing_run.rst):

* function: bench, coverage, mutants, equivalence, crossings, the register
  matching of the rtl check, the four-state run on the final netlist and the
  scan shift through all 11 chains.
* timing: setup in every mode and corner (+3.0 ps worst at SS in the flow's
  extracted view), slew and capacitance on every pin at SS, TT and FF, clock
  skew (66.9 ps core_clk, 30.0 ps dev_clk) and the controller pulses.
* layout: routing with no violations, DRC, LVS as far as the kit allows, macros and grid, static IR drop (0.74 % VDD, 1.10 % VSS) and the outline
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
   * - hold at FF
     - -7.8 ps on 24 scan-input endpoints in every mode (run 07: -1.5 ps on three)
     - the ECO stage routes the whole block again after its hold repair, clock nets included, which most likely moved the clock arrivals
   * - core_clk insertion
     - 363.7 ps at SS against 350 (run 07: 356 ps)
     - 332.5 ps at the tree stage and 350.4 ps at global route; the rest came after global route, most likely from the ECO stage's reroute of the clock nets
   * - gate-level check of the sign-off command
     - capture run fails in the command's simulator build (tool row); the project's stand-in passes all 80 runs
     - the simulator's DFG optimisation holds a reset bypass gate at a stale value

2 Rebuilding the views
======================

Every view is rebuilt from a checkout by ``make signoff``, which runs
synthesis, layout, the ECO stage, the hand-off views, the sign-off command
and the own checks into build/. ``make handoff`` alone rebuilds the views
from an existing final database, and ``make handoff-check`` reads them back.
The tools are listed in the README.
