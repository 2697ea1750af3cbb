.. ============================================================================
.. 10_closing_run.rst : closing run with the ECO stage and the new tree
.. ============================================================================

==========================================
Run 10: closing run to GDS and sign-off
==========================================

1 Run
=====

The block was taken from a clean checkout of commit b967911 through
synthesis, layout and the ECO stage with ``make -j2 handoff FLOW_THREADS=8``.
Commit c8e011d, which changed only the ECO stage's margins and the run
records, was pulled into the checkout before the ECO stage began, so every
stage ran from the scripts of c8e011d. The RTL is that of commit ae3603d, as
in run 07. The changes since run 07 were tried on run 07's databases first
(run 09). They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Area
     - Report in run 07 or run 09
     - Change
   * - clock tree
     - core_clk insertion 356 ps at SS; the merge's 372 clock gates one buffer level deeper than every other gate tap
     - gate taps of more than 150 gates split onto a second branch buffer; padding counted at 25 ps a buffer
   * - clock tree
     - slew up to 359 ps at FF on the test enables of split clock gates, 2.05 to 2.18 times the estimate
     - test-enable nets grouped by location behind two levels of BUFx4
   * - ECO stage
     - hold -0.66 and -1.5 ps at FF and slew over 320 ps on 40 to 64 pins, with no repair after routing
     - repair on extracted parasitics, full reroute from new guides, re-extraction, in the main chain
   * - extraction
     - 42 clock nets named like buffers lost their parasitics in extraction
     - nets renamed at the start of the ECO stage
   * - wire estimate
     - fitted wire RC 62 ps pessimistic on run 07's worst 100 paths, platform RC 6.4 ps optimistic
     - fitted RC not adopted, flow/wire_rc.tcl removed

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
     - estimated, ideal clocks
     - +3.5
     -
     -
     -
     -
   * - clock tree and repair
     - estimated
     - +0.2 (run 07: +0.4)
     - +60.0
     - +9.9
     - 332.5 (run 07: 348.0)
     - 92,953
   * - global route, after the SLVT swap
     - global route
     - +6.6 (run 07: +2.9)
     - +101.4
     - +11.5
     - 350.4 (run 07: 360.5)
     - 93,380
   * - detailed route
     - extracted
     - +24.9
     -
     - -3.7 (2 endpoints)
     - not measured
     - 93,380
   * - ECO stage
     - extracted
     - +3.0
     - +101.9
     - -7.8 (48 endpoints)
     - 363.7
     - 93,445

The SLVT swap at global route took two rounds and 1,059 cells (run 07: four
rounds, 1,227), and SLVT ends at 3.6 % of the cells. Global route had no
overflow. The detailed route took 53.5 minutes on 8 threads with a peak of
30.6 GB and ended with no violation after 8 passes.

3 ECO stage
===========

The ECO stage's report (build/flow/reports/5_3_eco_changes.txt) reads::

    Cells resized              1
    Cells added               65  BUFx2_ASAP7_75t_SL 20, BUFx2_ASAP7_75t_L 18, BUFx2_ASAP7_75t_R 27
    Nets changed             120
    Route violations           0
    Repair time              233 s
    Stage time              4743 s

    Before (flow constraints, extracted)
    setup  worst     24.9 ps, failing endpoints      0
    hold   worst     -3.7 ps, failing endpoints      2
    slew and capacitance at slow: 2 pins over
    slew and capacitance at fast: 0 pins over

    After
    setup  worst      3.0 ps, failing endpoints      0
    hold   worst     -7.8 ps, failing endpoints     48
    slew and capacitance at slow: 0 pins over
    slew and capacitance at fast: 0 pins over

The repair found 23 nets over the slew limit at its 20 % margin and 26 hold
endpoints at its 6 ps margin, and took 38 and 27 buffers. Its detailed route
of the whole block took 59.9 minutes with a peak of 32.9 GB and ended clean.
Slew came within the limit, and sign-off's electrical check passes. The
reroute cost 21.9 ps of setup and made hold worse than before the stage: the
misses are scan-input paths with no logic between the registers (worst
store free_map[78] QN to free_map[74] SI, capture clock 66.9 ps after
launch at FF), and core_clk insertion read 363.7 ps after extraction where
global route had estimated 350.4 ps (run 07: 360.5 estimated, 356
extracted). The stage routes the clock nets again with everything else, and
that is the most likely cause of both. It was not measured apart, because
the clock check was not run on the detailed route's database. The stage
should keep the clock nets' wires and route only the signal nets again, or
route only the changed nets once the router converges on that (run 09).
Neither was run here.

4 Own checks
============

The project's own checks were run on the final database of this run, each in
a session of its own beside the sign-off run. Their results are listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make clock-check
     - FAIL: core_clk insertion 363.7 ps in capture, 362.7 ps in func, 357.6 ps in shift at SS (limit 350), skew 66.9 ps; tree stage 245.7 ps against 160; dev_clk 261.8 ps, skew 30.0 ps
   * - make scan-shift
     - PASS, 11 chains
   * - make occ-sim
     - PASS, two pulses per trigger at SS and FF, narrowest phase 48.3 %
   * - make xcheck (final netlist)
     - PASS
   * - make gatesim-standin
     - PASS, 80 runs
   * - make handoff-check
     - PASS, 8,480 checks in six mode and corner runs, models and block within 0.5 ps

5 Sign-off
==========

The hand-off models of this run and the open list were committed first
(3e81960) and pulled into the checkout. ``make signoff SIGNOFF_JOBS=6`` then
found every stage and view up to date and started the sign-off command with
``--record``. The make was stopped once the command had started, since the
own checks of section 4 had already been run on the same database, and the
command ran on to its end. Its last line was::

    SIGNOFF OPEN sandpiper_vws (not signed off): 26 passed; open: gatesim, slack; not applicable: lock, frozen, antenna, levels, faults, record

The two open checks are rows of signoff/pending. The sign-off figures are
listed in the following table, beside run 07's.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 07
     - Run 10
   * - slack, setup at SS
     - +27.7 ps
     - +3.0 ps (merge/head_select[15] to head_select[10])
   * - slack, hold at FF
     - -1.5 ps (shift), -0.66 ps (func, capture), 3 endpoints
     - -7.8 ps in every mode, 24 endpoints (store free_map[78] QN to free_map[74] SI)
   * - electrical
     - 40 pins over at SS, 36 at TT, 64 at FF (worst 402.5 ps)
     - pass
   * - clocks, clock slew at TT
     - 34.1 ps
     - 41.7 ps
   * - clocks, port skew core_clk at SS
     -
     - 31.9 ps (limit 62.5)
   * - ir
     - 0.74 % VDD, 1.09 % VSS
     - 0.74 % VDD, 1.10 % VSS
   * - power at TT, workload
     - 59.1 mW
     - 59.1 mW
   * - drc
     - pass
     - pass (26,772 markers in rules that stock blocks break, not judged)
   * - rebuilt
     - fail (models of run 05)
     - pass, 13 of 13
   * - gatesim
     - open (tool row)
     - open (tool row)

The release run on the same database and checkout,
``signoff run signoff/sandpiper_vws.toml -j 4 --release --out build/signoff/release``,
ran beside it. Its last line was::

    SIGNOFF FAIL sandpiper_vws (not signed off): 27 passed; failed: gatesim, slack; not applicable: lock, frozen, antenna, levels, faults

It passed 27 checks, among them the record check, which compares the figures
with runs/signoff.csv there, and failed on the two open items. The lock check read not applicable in both runs,
because the checkout was a clone outside the project tree.

6 Not run
=========

The unit tests, the Murphi models and the reference cases were not run
again, since the RTL is unchanged since run 07. The four-state run was made
on the final netlist only. The clock check was not run on the detailed
route's database, so the insertion delay before the ECO stage is known only
as the global route's estimate. The ECO stage's global route was run without
its verbose report, so its overflow is not listed (the detailed route that
followed ended clean).
