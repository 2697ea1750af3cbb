.. ============================================================================
.. 13_repairs.rst : version 1.1 with three RTL repairs, new run from RTL
.. ============================================================================

===========================================================
Run 13: three RTL repairs of version 1.1, new run from RTL
===========================================================

1 Run
=====

Three defects of version 1.1 (RTL of commit 03fa3cc with the
extent_boundary patch) lost or corrupted data, or hung the block, with
input that the interface datasheet allows. Their repairs change the RTL of
four units, so the block was laid out again. The run is a new run from the
RTL rather than an ECO on run 12's database: that database was not at hand,
and an ECO would first have rebuilt version 1.0 and its ECO (about five
hours), where a new run takes about three. Version 1.1's RTL, so far kept as
patches in eco/extent_boundary/, now stands in rtl/ and tb/ with the
repairs. The ECO scripts and patches stay in the tree and run at commit
03fa3cc.

``make gds`` and ``make handoff`` ran from an empty build folder with 8
threads, with the RTL of commit d0fdfe6 and the flow of commit 7b28cf9 (the
first attempt, section 4, used the flow of d0fdfe6 up to the detailed
route, and the run went on from its global route stage). The sign-off run
and the own checks were then started with the commands that ``make
signoff`` runs.

2 Defects and repairs
=====================

2.1 Resets close together
-------------------------

The count of pages awaiting completion (extent reader) and the completion
crossing's write pointer were cleared whenever dev_reset and core_reset_dev,
the two dev_clk reset pipelines, were high in the same cycle. A reset
asserts its pipeline two edges after its input falls and releases it four
to five edges after its input rises, so a dev reset that started within
about two dev cycles of a core reset's release (or the reverse) overlapped
the other for one to three cycles, although the pins never overlapped. The
block then ended recovery with pages still at the device, and their late
completions cleared newer entries of the same tags.

The new unit vws_joint_reset counts a joint reset only after eight
consecutive cycles with both pipelines high. A reset of both domains
together keeps them high together for at least 16 cycles, and the core side
is then still in reset when the write pointer is cleared, so the crossing
stays consistent in either order. Interface datasheet section 8.1 states
that resets whose low times do not overlap at the pins are each a reset
alone.

2.2 Full store with no close rule in force
------------------------------------------

With DRAIN_RUNS 0 or above 16, DRAIN_AGE 0 and STORE_LIMIT 0 or above 512
(or DRAIN_RUNS above a bin's share of the store), the store could fill with
every generation open. The next victim then waited at the head of ingress,
and the FLUSH behind it never arrived, so nothing closed. The drain now
closes every open generation while the store is full (512 victims), whatever
STORE_LIMIT holds (datasheet section 3.4).

2.3 Uncorrectable extent FIFO word
----------------------------------

The extent reader queued a decoded word whatever its SEC-DED result, so a
page whose word was uncorrectable left with a wrong address (or frame) and
was handed off. The reader now queues no such word and stops reading at it
until the drop that ends a core_clk recovery. In that recovery the pages
read before the word leave the port, and the extent is cut after them
without extent_tlast, so its victims are among those the controller sends
again (datasheet sections 7 and 8.2).

3 Tests
=======

Each repair has a test in the top-level testbench that fails on version
1.1's RTL as released and passes on the repaired RTL. The results at six
bins (the design's size) and at ten (``make bench-bins``) are listed in the
following table, with the first error on the released RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Run
     - Released RTL
     - Repaired RTL
     - First error on the released RTL (six bins)
   * - reset_spacing, seed 12
     - fails (6 and 10 bins)
     - passes
     - ``178.125 ns recovery: victim_tready high while 5 pages from before the reset are not completed``
   * - corners, seed 7 (full-store cases)
     - fails (6 and 10 bins)
     - passes
     - ``44521.875 ns liveness: victim stream blocked for 20000 cycles with 7 beats waiting``
   * - secded, seed 8 (extent FIFO double error)
     - fails (6 and 10 bins)
     - passes
     - ``4721.779 ns origin: page of frame 0013 carries address 02c4b524cf, the victim had 02c4b524cc``

reset_spacing holds 2 to 12 pages at the device, resets core_clk for
20 ns and starts a dev reset 1 ps and then every half dev cycle up to
8 dev cycles after the release, and the same in the reverse order. The
full-store cases (within corners, since the sign-off command takes at most
twelve bench runs) set DRAIN_RUNS, DRAIN_AGE and STORE_LIMIT to 0/0/0,
17/0/1023, 11/0/513 (8/0/513 at ten bins) and 31/0/0, send 512/NUM_BINS + 2
victims to each bin and a FLUSH, and require the FLUSH answered and every
victim handed off. The secded run arms ERROR_INJECT 0x0E with one victim,
and then sweeps the arming 16 to 64 cycles after the watermark releases a
32-page extent; on the repaired RTL the sweep stopped the stream at every
position from 1 to 31, eight times at position 0, and missed the extent ten
times, and the run fails unless a middle and a last-page case occur.

The hand-off unit bench has two new scenarios, double_error (the bad word
on the first, a middle and the last page of an extent, with the port open
and stalled) and close_resets (a dev reset at each half dev cycle from 0 to
8 ns after a core reset's release and the reverse, with a four- and a
five-edge release), and its controller now resends every extent not handed
off. With the joint-reset filter bypassed, close_resets fails on seeds 1, 2
and 3 (first: ``recovery ended with 8 old completions still in the
device``). Eight new seeded faults (reader stop, recovery cut, filter) are
caught, with the 22 earlier ones. Two further faults on the cut condition
(the cut before the queue drains, the cut without the stop) are caught by
no scenario; no reachable state was found where they differ, which was
reasoned and not proven.

The scheduler unit bench models the full-store close; no scheduler scenario
fills the store, so that rule is exercised only by the top-level bench. The
sign-off function group on the repaired RTL (commit 70045ec) passed: bench
17 of 17, coverage 99.7 % of lines and 99.1 % of branches by the top-level
bench, mutants 28 of 30 and 19 of 20, with the same three survivors as
version 1.1 (specification, section 10).

4 First attempt and the global route
====================================

The first attempt (flow of commit d0fdfe6) reached the detailed route with
setup +19.2 ps and hold -1.5 ps (2 endpoints) on extracted parasitics, but
its global route stage read core_clk insertion of 378.8 ps at SS, against
335.6 ps after the tree and 350 ps allowed. The latest 160 registers (store
free lists, merge order cells) hang on one leaf of tap 6, whose stage took
88.1 ps against 48.1 ps in the placement estimate::

    10   44.30   23.38   24.16  283.38 ^ clkbuf_1_1__f_core_clock_tap_6/Y (BUFx16f_ASAP7_75t_SL)
    20   13.97   25.27   88.05  371.43 ^ clkbuf_leaf_10_core_clock_tap_6/Y (BUFx16f_ASAP7_75t_SL)

The leaf's feed, clknet_1_1__leaf_core_clock_tap_6, runs from (125.7,
44.0) to (154.8, 68.9) um with nine other leaves. The global router gave
it 116.9 um of wire, partly on M2 and M3, where the tree builder and the
tap balance had assumed about 60 um on M5 and M6. The same global route
with ``-resistance_aware``, run on the tree stage's database, gave that net
79.8 um, the latest register 346.4 ps and setup before repair -34.2 ps
(-94.8 ps without), with no overflow. The attempt was stopped at the start
of its ECO stage, and the run went on from the global route with that
option (commit 7b28cf9).

5 Stages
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
     - 82,004
   * - placement and repair
     - estimated, ideal clocks
     - +0.6
     -
     -
     -
   * - clock tree and repair
     - estimated
     - +0.2
     - +6.5
     - 335.6
     - 92,809
   * - global route, first attempt
     - global route
     - +2.8
     - +11.2
     - 378.8
     - 93,304
   * - global route, resistance-aware
     - global route
     - +0.7
     - +11.4
     - 346.4
     - 93,293
   * - detailed route
     - extracted
     - +29.2
     - +0.7
     -
     - 93,293
   * - ECO stage
     - extracted
     - +39.1
     - +6.4
     - 341.2
     - 93,505

The detailed route took 37.2 minutes on 8 threads with a peak of 30.4 GB
and ended with no violation (590,761 um of wire). The ECO stage's report
(build/flow/reports/5_3_eco_changes.txt) reads::

    Cells resized              9
    Cells added              212  BUFx2_ASAP7_75t_SL 15, BUFx2_ASAP7_75t_L 20, BUFx3_ASAP7_75t_L 6, BUFx6f_ASAP7_75t_L 1, BUFx4f_ASAP7_75t_L 3, BUFx2_ASAP7_75t_R 167
    Cells removed              0
    Nets changed             432
    Nets on old guides     88778
    Route violations           0
    Stage time              2895 s

Its route peaked at 34.8 GB.

6 Sign-off
==========

``signoff run signoff/sandpiper_vws.toml -j 8 --record --out
build/signoff/full`` ran on commit 0851f50 (the committed hand-off models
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
     - +39.1
     - +877.4
     - +39.1
   * - hold at FF (ps)
     - +5.7
     - +6.4
     - +5.1
   * - hold at SS (ps)
     - +37.1
     - +15.4
     - +36.2

Clock slew 31.1 ps at TT, static IR drop 1.13 % on VDD and 0.64 % on VSS,
power 58.7 mW at TT on the workload (typical SRAM views, an estimate),
587,604 um of wire, 82,004 synthesized cells, die 32,516 um2. The drc check
ran on 69 of the die's 345 windows.

7 Own checks
============

The project's own checks ran on the final database of this run, beside the
sign-off run. Their results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make clock-check
     - FAIL on the core_clk tree stage only: 220.9 ps against 160 in every mode at SS (163.0 at FF); insertion 341.2 ps in capture, 340.2 ps in func, 335.1 ps in shift at SS (limit 350), skew 46.7 ps; controller 59.3 ps, trunk 61.0 ps; dev_clk 266.5 ps, skew 31.0 ps; SLVT 4.3 %
   * - make scan-shift
     - PASS, 11 chains
   * - make occ-sim
     - PASS, two pulses per trigger at SS and FF, narrowest phase 48.5 %
   * - make xcheck (final netlist)
     - PASS
   * - make gatesim-standin
     - PASS, 96 runs (twelve bench runs from three random starts and all ones, on the synthesized and the final netlist), 0 failed
   * - make handoff-check
     - PASS, 8,512 checks in six mode and corner runs, 0 failures
   * - make pin-order, make pin-order-check
     - PASS, table unchanged

The port slack table and the cells per unit in the datasheets were written
again from this run (make port-registers, make unit-cells).

8 Not run
=========

The release run and the further drc draws are given in section 9. The Murphi models were not run again; the protocol they model is
unchanged, and their notes now call the unanswered reuse request at a core
reset a simplification of the model. The unit benches' trial syntheses
(make unit-front-synth, unit-handoff-synth; the scheduler units have none)
were not run.
The tree stage budget of the clock check stays missed (signoff/pending);
this run's tree stage is 220.9 ps, against 230.7 ps in run 12.

9 Release run and further DRC draws
===================================

``signoff run signoff/sandpiper_vws.toml -j 8 --release --out
build/signoff/release`` ran on commit 3e2ea85 (the recorded figures
committed) and the same database. Its last line was::

    SIGNOFF PASS sandpiper_vws: 30 passed; not applicable: frozen, antenna, levels, faults

The record check, which compares the figures with runs/signoff.csv, was
among the 30.

Further drc draws ran as ``signoff run signoff/sandpiper_vws.toml -j 2
--only drc --seed N --out build/signoff/drc_seed_N``. Each draws 69 of the
345 windows. The reports do not name the windows, so each window was told
by the centre of its V1 shapes in its window GDS, rounded to 2 um, by a
one-off script that is not part of the project. Over the sign-off draw and
seeds 1 to 9 the draws judged 250 different windows of 345; 95 were not
judged. The later seeds added 7 to 9 windows each. The results are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
   * - sign-off and release runs (default draw)
     - PASS, 30,360 markers in 15 rules that stock blocks break too, not judged; 69 windows
   * - seed 1
     - PASS, 28,956 markers in 16 such rules, not judged; 47 new windows
   * - seed 2
     - PASS, 28,742 markers in 16 such rules, not judged; 37 new windows
   * - seed 3
     - PASS, 30,904 markers in 16 such rules, not judged; 26 new windows
   * - seed 4
     - PASS, 29,449 markers in 16 such rules, not judged; 21 new windows
   * - seed 5
     - PASS, 28,433 markers in 16 such rules, not judged; 18 new windows
   * - seed 6
     - PASS, 29,420 markers in 14 such rules, not judged; 9 new windows
   * - seed 7
     - PASS, 30,684 markers in 15 such rules, not judged; 7 new windows
   * - seed 8
     - PASS, 28,915 markers in 16 such rules, not judged; 9 new windows
   * - seed 9
     - PASS, 29,212 markers in 16 such rules, not judged; 7 new windows
