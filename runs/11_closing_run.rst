.. ============================================================================
.. 11_closing_run.rst : closing run with the ECO stage on kept guides
.. ============================================================================

==========================================
Run 11: closing run to GDS and sign-off
==========================================

1 Run
=====

The block was taken from a clean checkout of commit c35dbe4 through
synthesis, layout and the detailed route with ``make route``. The ECO stage
was then changed (commits 43c49ff and 1dc9e63), the two commits were pulled
into the checkout, and ``make -j2 handoff FLOW_THREADS=8`` ran the ECO
stage, fill, GDS and the hand-off views. No stage ahead of the ECO stage
changed between the two commits, so the stamps of those stages kept their
content and they did not run again. The RTL is that of commit ae3603d, as in
runs 07 and 10.

Synthesis, placement, the tree, global route and the detailed route of this
run gave the same figures as run 10 (the detailed route's wire length,
584,031 um, and its 999,229 vias are equal), so the measurement below on
run 10's detailed route database holds for this run.

2 Cause in run 10
=================

Run 10's ECO stage repaired hold to +6 ps on its parasitics, then routed the
whole block again from a new global route, and read -7.8 ps on 48 endpoints
afterwards. The clock check was run on run 10's detailed route database,
extracted (the nets named like buffers renamed first, as the ECO stage
does), which run 10 had not done. Its figures are listed in the following
table.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Detailed route, extracted
     - After run 10's ECO stage
   * - core_clk insertion, capture / func / shift
     - 349.8 / 348.9 / 343.7
     - 363.7 / 362.7 / 357.6
   * - core_clk skew
     - 55.6
     - 66.9
   * - dev_clk insertion, capture
     - 260.6
     - 261.8

So the 13.9 ps of insertion and 11.3 ps of skew came from the ECO stage.
Its repair touched no clock net, so the reroute is the cause, most likely
through the new guides that its global route gave the clock nets; the
wires themselves were not compared.

3 ECO stage trials
==================

Two ways of keeping the clock routing were tried on run 10's detailed route
database, with the repair of run 10 (66 cells, 120 changed nets).

* Clock nets keep their wires and lose their guides, every other net is
  routed again from a new global route (1,723 clock nets kept). The router
  stopped at the end of its first pass::

      [ERROR DRT-0206] checkConnectivity error.

  after reporting clock nets with pins not reached (``core_clock_branch_0_net
  7 pin not visited #guides = 85``) and breaks in the clock gates' output
  nets. The log gives 85 guides for a net whose guides had been cleared,
  so the router appears to build guides from such a net's wires and route
  it again, and the wires were not kept. The trial ended there.
* Every net keeps the guides of the global route stage, which the database
  still holds (89,073 of 89,394 nets), the changed nets get new guides from
  a global route, and every wire is routed again. This was run up to the
  detailed route on run 10's database (120 nets on new guides, 89,018 on
  the old ones, no overflow) and then in this run.

The ECO stage now does the second. Its hold margin was raised from 6 to
10 ps, since a reroute of every wire on kept guides moved slack by up to
7 ps on another asap7 block, and the new nets' wires come on top.

4 Stages
========

Timing at each stage at SS (core_clk setup) and FF (hold) is listed in the
following table, from the flow's stage reports with constraints/flow.sdc.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - core_clk setup (ps)
     - Hold at FF (ps)
     - core_clk insertion at SS (ps)
     - Cells
   * - synthesis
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
   * - clock tree and repair
     - estimated
     - +0.2
     - +9.9
     - 332.5
     - 92,953
   * - global route, after the SLVT swap
     - global route
     - +6.6
     - +11.5
     - 350.4
     - 93,380
   * - detailed route
     - extracted
     - +24.9
     - -3.7 (2 endpoints)
     - 349.8 (run 10's database)
     - 93,380
   * - ECO stage
     - extracted
     - +7.0 (run 10: +3.0)
     - +8.6 (run 10: -7.8)
     - 349.8 (run 10: 363.7)
     - 93,593

The detailed route took 46.4 minutes on 8 threads with a peak of 30.6 GB and
ended with no violation.

5 ECO stage
===========

The ECO stage's report (build/flow/reports/5_3_eco_changes.txt) reads::

    Cells resized              1
    Cells added              213  BUFx2_ASAP7_75t_SL 20, BUFx2_ASAP7_75t_L 18, BUFx2_ASAP7_75t_R 175
    Cells removed              0
    Cells moved only           0
    Nets changed             415
    Nets on old guides     88871
    Route violations           0
    Repair time              205 s
    Stage time              3539 s

    Before (flow constraints, extracted)
    setup  worst     24.9 ps, failing endpoints      0
    hold   worst     -3.7 ps, failing endpoints      2
    slew and capacitance at slow: 2 pins over
    slew and capacitance at fast: 0 pins over

    After
    setup  worst      7.0 ps, failing endpoints      0
    hold   worst      8.6 ps, failing endpoints      0
    slew and capacitance at slow: 0 pins over
    slew and capacitance at fast: 0 pins over

At its 10 ps margin the hold repair found 172 endpoints and took 175
buffers (run 10: 26 and 27 at 6 ps). The reroute on the kept guides took
45.3 minutes with a peak of 34.4 GB and ended clean; its global route for
the changed nets had no overflow. The repair works to a margin of 10 ps;
after the reroute the worst hold read +8.6 ps at FF, and setup had lost
17.9 ps against the detailed route (run 10: 21.9 ps).

6 Sign-off
==========

The hand-off models of this run and the open list were committed first
(5854b04) and pulled into the checkout. ``make signoff SIGNOFF_JOBS=6``
found every stage and view up to date, ran the sign-off command with
``--record`` and then the own checks of section 7. The command's last line
was::

    SIGNOFF OPEN sandpiper_vws (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, antenna, levels, faults, record

The open check is the gatesim row of signoff/pending, whose reason starts
with 'tool:'. The command's gate-level runs failed as before on the capture
run of both netlists (BENCH FAIL, block not quiet after 30000 cycles) and
passed the other 18 items. The sign-off figures are listed in the following
table, beside run 10's.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - Run 11
   * - slack, setup at SS
     - +3.0 ps
     - +7.0 ps, func and capture (merge/head_select[15] to head_select[10])
   * - slack, hold at FF
     - -7.8 ps in every mode, 24 endpoints
     - +8.3 ps in shift (extent_out/output_page[12] to the output extent_tdata[12]), +8.6 ps in func and capture: pass
   * - electrical
     - pass
     - pass
   * - clocks, clock slew at TT
     - 41.7 ps
     - 36.0 ps
   * - clocks, port skew core_clk at SS
     - 31.9 ps (limit 62.5)
     - 19.8 ps (limit 62.5)
   * - ir
     - 0.74 % VDD, 1.10 % VSS
     - 0.74 % VDD, 1.10 % VSS
   * - power at TT, workload
     - 59.1 mW
     - 59.1 mW
   * - drc
     - pass (26,772 markers in rules that stock blocks break, not judged)
     - pass (26,593 such markers, not judged)
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - rebuilt
     - pass, 13 of 13
     - pass, 13 of 13
   * - gatesim
     - open (tool row)
     - open (tool row)

The release run on the same database and checkout,
``signoff run signoff/sandpiper_vws.toml -j 4 --release --out build/signoff/release``,
ran beside it. Its last line was::

    SIGNOFF FAIL sandpiper_vws (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, antenna, levels, faults

It passed 28 checks, among them the record check (20 of 20 items), which
compares the figures with runs/signoff.csv there, and failed on gatesim
alone. The lock check read not applicable in both runs, because the
checkout was a clone outside the project tree.

7 Own checks
============

The project's own checks ran on the final database of this run. The
four-state run, the scan shift, the clock check and the controller
simulation were also run once ahead of ``make signoff``, with the same
results. Their results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make clock-check
     - FAIL on the core_clk tree stage only: 231.9 ps against 160 in every mode at SS (174.9 at FF); insertion 349.8 ps in capture, 348.8 ps in func, 343.7 ps in shift at SS (limit 350), skew 55.3 ps; controller 58.0 ps, trunk 59.9 ps; dev_clk 260.6 ps, skew 29.2 ps; SLVT 3.5 %
   * - make scan-shift
     - PASS, 11 chains
   * - make occ-sim
     - PASS, two pulses per trigger at SS and FF, narrowest phase 48.5 %
   * - make xcheck (final netlist)
     - PASS
   * - make gatesim-standin
     - PASS, 80 runs (ten bench runs from three random starts and all ones, on the synthesized and the final netlist), 0 failed
   * - make handoff-check
     - PASS, 8,480 checks in six mode and corner runs, models and block within 0.5 ps; the models' clock latency equals the block's (core_clk up to 331.8 ps at SS in capture to the test top's reference pins). The test top's own hold at the extent outputs reads -25.5 ps at FF in shift mode (run 10: -27.7 ps), with a hub register right at the pin; the port budget, which the check judges, leaves that hold to the hub and is met
   * - make pin-order (final database)
     - PASS, 452 ports, table unchanged

The datasheet tables were written again from this run's final database
(make pin-order, make port-registers): the pin order is unchanged, and the
port slack figures of doc/port_registers.rst are this run's.

8 Not run
=========

The unit tests, the Murphi models and the reference cases were not run
again, since the RTL is unchanged since run 07. The four-state run was made
on the final netlist only. The ECO stage's trial with the clock nets' wires
kept was stopped at its first error and not repeated. How much of the ECO
stage's setup loss (17.9 ps) comes from its new buffers and how much from
the reroute was not measured apart.
