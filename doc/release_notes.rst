.. ============================================================================
.. release_notes.rst : versions of the block and their state
.. ============================================================================

===========================
Sandpiper-VWS release notes
===========================

1 Version 1.0
=============

Version 1.0 is the block of run 07, built from commit 25e30e6 (RTL of commit
ae3603d), with the hand-off models committed in 1977ba5. It is **not signed
off**. The sign-off run of run 07 gave SIGNOFF FAIL, and the sign-off run with
``--release`` on the same database gave SIGNOFF FAIL with 26 checks passing
(failed: gatesim, slack, electrical; runs/08_release.rst). The release bars
allow nothing open, and the items below are open.

1.1 Closed
----------

The following results hold for version 1.0 (runs/07_closure_pass.rst):

* function: bench (15 runs), coverage 99.7 % of lines and 99.1 % of
  branches, mutants 28 of 30 and 19 of 20, equivalence, crossings, the
  register matching of the rtl check, the four-state run and the scan shift
  through all 11 chains.
* timing: setup in every mode and corner (+27.7 ps worst at SS), clock slew
  (34.1 ps at TT), clock skew (54.5 ps core_clk, 30.7 ps dev_clk) and port
  skew.
* layout: routing with no violations, DRC, LVS as far as the kit allows,
  macros and grid, static IR drop (0.74 % VDD, 1.09 % VSS) and the outline
  (32,516 um2).
* hand-off: every view is built, and the LEF and models equal the committed
  ones and read back within 0.5 ps of the block's own timing.

1.2 Open
--------

The open items are listed in the following table, each with its best figure.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Best figure
     - Cause
   * - hold at FF
     - -1.5 ps on two endpoints in shift, -0.66 ps on one in func and capture
     - hold repair runs on estimated wires only, and the ECO stage on extracted parasitics does not complete
   * - slew
     - 402.5 ps at SS on one merge pin, 348 ps at TT on the test enables of split clock gates (limit 320 ps)
     - as above, no repair after routing
   * - core_clk insertion
     - 356 ps at SS against 350
     - seven buffer levels and a clock gate below the controller
   * - gate-level check of the sign-off command
     - capture run fails in the command's simulator build (tool row); the project's stand-in passes all 80 runs
     - the simulator's DFG optimisation holds a reset bypass gate at a stale value

2 Rebuilding the views
======================

Every view is rebuilt from a checkout by ``make signoff``, which runs
synthesis, layout, the hand-off views, the sign-off command and the own
checks into build/. ``make handoff`` alone rebuilds the views from an existing
final database, and ``make handoff-check`` reads them back. The tools are
listed in the README.
