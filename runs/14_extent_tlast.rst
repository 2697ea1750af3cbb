.. ============================================================================
.. 14_extent_tlast.rst : extent ended at an uncorrectable FIFO word, new run
.. ============================================================================

====================================================================
Run 14: the extent before an uncorrectable FIFO word ends with TLAST
====================================================================

1 Run
=====

Run 13's repair of the uncorrectable extent FIFO word kept a page with a
wrong address or frame off the extent stream, but it ended the extent
before that word in a way that breaks the stream's protocol. The reader
offered a queued page as soon as it was in its queue, so when the word
behind it was found uncorrectable the page that should have ended the
extent had already left without extent_tlast. In the recovery that followed
the core_clk reset, the reader then cleared its open pages without any beat
carrying extent_tlast. The extent stream is on dev_clk and shows nothing of
a core_clk reset, so a hub took the next beat (the first page of the
controller's resend) as part of the same packet. The block was laid out
again from the RTL with the repair: ``make gds`` and ``make handoff`` from
an empty build folder with 8 threads, RTL of commit 9e242d7 and the flow of
commit 7b28cf9, as in run 13 (FLOW_THREADS 8). The sign-off run and the own
checks were started with the commands that ``make signoff`` runs.

2 Repair
========

A page that does not end its extent now leaves the reader's queue only
once the FIFO word behind it has been decoded and found usable, in the
cycle in which that word enters the queue or later. When the word behind it
is uncorrectable, reading stops there as before, and the page leaves in the
next cycle with its last bit set, so the pages read before the word form an
extent that ends with extent_tlast. That extent is handed off, counted and
completed as usual. The core side frees the extent's recorded length when
its hand-off count arrives; the dev side stays stopped at the word, so
neither side reads or frees anything more until the drop at the end of the
core_clk recovery clears both counts. The recovery cut of run 13 is
removed. The page queue keeps four places: a page is released in the cycle
in which its follower is queued, so the wait adds no latency in steady
state. The interface datasheet (sections 5.1, 5.3, 7 and 8.2) and the
specification (section 4.6) state the rule.

The bench figures are those of run 13: 1.672 core cycles per page on the
workload, 1.978 on the sequential stream, 3.122 in one bin, and 1.587 and
1.569 at EXTENT_BOUNDARY 0 and 4. A variant that released a page one cycle
after its follower was queued (with eight places) passed the twelve bench
runs and gave 1.999 on the sequential stream, which is within the limit of
2.0 but shows the latency; no test separates the two variants other than
that figure (section 8).

3 Tests
=======

The top-level bench's hub model no longer drops an open extent when a
core_clk recovery ends, since a hub sees only the extent stream and
dev_rst_n. A recovery that ends with an extent open on the stream is an
extent_shape error, and so are pages before an uncorrectable word that
leave without extent_tlast on the last of them. Each page of an open packet
must follow the one before it by address inside one aligned range, as
before. The secded run's sweep arms ERROR_INJECT 0x0E 16 to 64 core cycles
after the watermark releases a 32-page extent and now fails unless the
error lands on the first page, on a middle page and on the last page at
least once; each case requires every victim handed off exactly once after
the reset and the resend, and no page offered from the stop to the reset.

The results are listed in the following table, with the first errors on
run 13's RTL (commit e36dc79).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Run
     - Run 13's RTL
     - Repaired RTL
     - First errors on run 13's RTL (six bins)
   * - bench secded, seed 8, six and ten bins
     - fails
     - passes
     - ``17831.875 ns extent_shape: 1 pages before an uncorrectable extent FIFO word left without extent_tlast on the last of them``, then ``17886.875 ns extent_shape: recovery ended with an extent of 1 pages open on the extent stream without extent_tlast``
   * - hand-off unit bench, double_error, seeds 1 to 3
     - fails
     - passes
     - ``recovery ended with 13 pages of an extent open without extent_tlast`` (seed 1)

On the repaired RTL the sweep stopped the stream at the first page eight
times, at every position from 1 to 31, and missed the extent ten times, at
six bins and at ten. All twelve bench runs and ``make bench-bins`` pass.

The hand-off unit bench accepts an extent handed off short only when it
holds the pages read before an uncorrectable word, in order, with
extent_tlast on the last of them; its controller model then sends only the
pages behind them again. Every scenario passes (``make unit-handoff``), with
8 extents ended early in each double_error run. Its seeded faults now
include the page before the word left without its last bit, a page that
does not wait for the word behind it, and a wait that the stop does not
release; 32 of 32 faults are caught (``bash
tests/unit/handoff/handoff_faults.sh``).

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
     - 82,057
   * - placement and repair
     - estimated, ideal clocks
     - +0.3
     -
     -
     -
   * - clock tree and repair
     - estimated
     - +0.7
     - +10.0
     - 335.4
     - 92,764
   * - global route
     - global route
     - +8.4
     - +11.5
     - 348.7
     - 93,229
   * - detailed route
     - extracted
     - +11.2
     - -1.0 (3 endpoints)
     -
     - 93,229
   * - ECO stage
     - extracted
     - +10.2
     - +6.7
     - 348.6
     - 93,409

Synthesis gave 53 cells more than run 13 (82,004), 109 of them in the
extent FIFO unit with its reader. The global route had no overflow. The
detailed route took 35.3 minutes on 8 threads with a peak of 30.0 GB and
ended with no violation (584,376 um of wire). The ECO stage's report
(build/flow/reports/5_3_eco_changes.txt) reads::

    Cells resized              4
    Cells added              180  BUFx2_ASAP7_75t_SL 14, BUFx2_ASAP7_75t_L 19, BUFx3_ASAP7_75t_L 4, BUFx4f_ASAP7_75t_L 2, BUFx2_ASAP7_75t_R 141
    Cells removed              0
    Nets changed             352
    Nets on old guides     88756
    Route violations           0
    Stage time              2670 s

Its route peaked at 34.4 GB. The worst setup path after the ECO stage is
the merge's head select loop (merge/head_select[13] to head_select[11]),
as in earlier runs; dev_clk setup is +81.7 ps at SS. The same flow as run
13 gave 29 ps less setup slack and 7.4 ps more core_clk insertion here:
the placement differs with the netlist, and the global route's insertion
(348.7 ps against 346.4 ps in run 13) carried through to the end.

5 Sign-off
==========

``signoff run signoff/sandpiper_vws.toml -j 8 --record --out
build/signoff/full`` ran on commit 4099fc6 (the committed hand-off models
of this run). Its last line was::

    SIGNOFF PASS sandpiper_vws: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
     - capture
   * - setup at SS (ps)
     - +10.2
     - +881.3
     - +10.2
   * - hold at FF (ps)
     - +6.7
     - +6.7
     - +6.7
   * - hold at SS (ps)
     - +31.5
     - +9.4
     - +31.5

Clock slew 31.8 ps at TT, static IR drop 0.55 % on VDD and 0.83 % on VSS,
power 58.9 mW at TT on the workload (typical SRAM views, an estimate),
584,473 um of wire, 82,057 synthesized cells, die 32,516 um2. Coverage by
the top-level bench is 99.8 % of lines and 99.3 % of branches (99.7 % and
99.1 % in run 13: the removed recovery cut had lines of its own); mutants
28 of 30 and 19 of 20. The rtl check proved 41,589 of 43,653 compare points
and found no difference in 64 random runs of 20,000 cycles. The drc check
ran on 69 of the die's 345 windows; 29,528 markers lie in 16 rules that
stock blocks break too and are not judged.

6 Own checks
============

The project's own checks ran on the final database of this run, beside the
sign-off run. Their results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make clock-check
     - FAIL on the core_clk tree stage only: 229.1 ps against 160 in every mode at SS (170.9 at FF); insertion 348.6 ps in capture, 347.7 ps in func, 341.9 ps in shift at SS (limit 350), skew 55.8 ps; controller 59.4 ps, trunk 60.1 ps (capture); dev_clk 269.2 ps, skew 33.5 ps; SLVT 4.0 %
   * - make scan-shift
     - PASS, 11 chains
   * - make occ-sim
     - PASS, two pulses per trigger at SS and FF, narrowest phase 48.7 %
   * - make xcheck (final netlist)
     - PASS
   * - make gatesim-standin
     - PASS, 96 runs (twelve bench runs from three random starts and all ones, on the synthesized and the final netlist), 0 failed
   * - make handoff-check
     - PASS, 8,488 checks in six mode and corner runs, 0 failures
   * - make pin-order, make pin-order-check
     - PASS, table unchanged

The port slack table and the cells per unit in the datasheets were written
again from this run (make port-registers, make unit-cells).

7 Other runs
============

The two Murphi models (``make model``) passed: vws_messages 2,702,572
states in 85 s, vws_pipeline 140,520 states in 54 s. The trial syntheses of
the front and hand-off units (``make unit-front-synth``,
``make unit-handoff-synth``) met their slow-corner budgets without wires;
the extent FIFO unit's dev_clk register slack was 147.9 ps (107.7 ps with
run 13's reader). The scheduler units have no trial-synthesis target, so
none ran for them. The hand-off trial synthesis took its library folder
from a variable of flow.mk with the same name and had not run since that
variable was added; the variable is renamed.

8 Not run and weaknesses
========================

The release run and the further drc draws are given in section 9. The front
unit bench's seeded faults (``make unit-front-faults``) were not run again;
the front units did not change. The tree stage budget of the clock check
stays missed (signoff/pending); this run's tree stage is 229.1 ps, against
220.9 ps in run 13, and its insertion delay meets the 350 ps limit by 1.4 ps.

Weaknesses found by reasoning and by the variant of section 2:

* Nothing checks that a page leaves in the cycle in which the word behind
  it is queued rather than one cycle later; the variant with that cycle
  gave 1.999 core cycles per page on the sequential stream and passed the
  twelve bench runs.
* The reader also counts the extent ended before an uncorrectable word as
  read whole. That count is not used while reading is stopped, and the drop
  or a dev_clk reset sets it again, so no test at the ports or in the unit
  bench can see it; no seeded fault is listed for it.
* The bench's hub does not check the datasheet's rule that extent_tvalid
  stays high from the first page of an extent to its last (section 5.1),
  nor its exceptions, among them the one cycle before the last page of an
  extent ended at an uncorrectable word.

9 Release run and further DRC draws
===================================

``signoff run signoff/sandpiper_vws.toml -j 8 --release --out
build/signoff/release`` ran on commit ad3e821 (the recorded figures
committed) and the same database. Its last line was::

    SIGNOFF PASS sandpiper_vws: 30 passed; not applicable: frozen, antenna, levels, faults

The record check, which compares the figures with runs/signoff.csv, was
among the 30.

Further drc draws ran as ``signoff run signoff/sandpiper_vws.toml -j 2
--only drc --seed N --out build/signoff/drc_seed_N``, N = 1 to 16, up to four at a
time. Each draws 69 of the 345 windows. The reports do not name the windows,
so each window was told by the centre of its V1 shapes in its window GDS,
rounded to 2 um, by a one-off script that is not part of the project. Over
the sign-off draw and seeds 1 to 16 the draws judged 273 different windows
of 345; 72 were not judged. The last eight seeds added 1 to 7 windows each.
The results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
   * - sign-off and release runs (default draw)
     - PASS, 29,528 markers in 16 rules that stock blocks break too, not judged; 69 windows
   * - seed 1
     - PASS, 28,895 markers in 16 such rules, not judged; 48 new windows
   * - seed 2
     - PASS, 28,806 markers in 16 such rules, not judged; 36 new windows
   * - seed 3
     - PASS, 30,676 markers in 16 such rules, not judged; 27 new windows
   * - seed 4
     - PASS, 29,093 markers in 16 such rules, not judged; 21 new windows
   * - seed 5
     - PASS, 28,413 markers in 16 such rules, not judged; 19 new windows
   * - seed 6
     - PASS, 29,406 markers in 16 such rules, not judged; 9 new windows
   * - seed 7
     - PASS, 31,258 markers in 15 such rules, not judged; 6 new windows
   * - seed 8
     - PASS, 28,977 markers in 16 such rules, not judged; 8 new windows
   * - seed 9
     - PASS, 27,857 markers in 16 such rules, not judged; 7 new windows
   * - seed 10
     - PASS, 27,859 markers in 16 such rules, not judged; 5 new windows
   * - seed 11
     - PASS, 28,186 markers in 16 such rules, not judged; 5 new windows
   * - seed 12
     - PASS, 29,055 markers in 16 such rules, not judged; 2 new windows
   * - seed 13
     - PASS, 29,144 markers in 16 such rules, not judged; 1 new windows
   * - seed 14
     - PASS, 26,869 markers in 15 such rules, not judged; 6 new windows
   * - seed 15
     - PASS, 28,832 markers in 17 such rules, not judged; 3 new windows
   * - seed 16
     - PASS, 30,033 markers in 14 such rules, not judged; 1 new windows
