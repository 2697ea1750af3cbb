.. ============================================================================
.. 09_trials.rst : ECO, clock tree and wire RC trials on run 07
.. ============================================================================

==============================================
Run 09: ECO, clock tree and wire RC trials
==============================================

1 Trials
========

Three changes were tried side by side on run 07's databases (commit 25e30e6,
RTL ae3603d), each in a build folder of its own, before the closing run. The
ECO sequence was tried on run 07's routed database, the clock tree change
from run 07's placed database to the tree stage, and the fitted wire RC of
run 06 from run 07's stitched database to global route. Figures are in ps, at
SS for setup and slew and at FF for hold, with the flow's constraints unless
a line says otherwise. Nothing of this run was detail-routed to the end or
signed off.

2 ECO on run 07's routed database
=================================

The repair was run on the extracted parasitics of the routed block, with the
resizer reading them for every net it leaves alone. It found what sign-off
had reported on run 07. The repair is listed in the following table.

.. list-table::
   :header-rows: 1

   * - Step
     - Found
     - Changed
     - After
   * - before the repair
     - setup +27.7, hold -2.1 on 13 endpoints, slew over on 40 pins (SS) and 64 (FF)
     -
     -
   * - repair_design, 15 % margin
     - 21 nets over the slew limit
     - 26 buffers
     - 3 pins over at SS, 0 at FF
   * - repair_timing -hold, 4 ps margin
     - 45 endpoints
     - 53 buffers
     - hold +4.1
   * - repair_timing -setup, 5 ps margin
     - no violation
     - none
     - setup +27.7

The three pins left are inputs of the new buffers, whose driving nets still
carry the parasitics of the whole net they were cut from. No global route ran
ahead of the repair. With one, the resizer stopped on its first net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'bin_units\[3\].bin_unit/_10190_/Y' and net 'bin_units\[3\].bin_unit/_05185_'
    at grid (130245, 123975): found route to 1 pins, expected 10

Extraction of run 07's routed database wrote the nodes of 42 clock nets under
the names of the buffers that share their names, so those nets had no
parasitics (STA-1652, "pin core_clock_root_east:30 not found"). The ECO
stage now renames those nets before it extracts, which the fill stage did
before.

Routing only the 152 changed nets did not serve. With guides for every net,
the router routed the block again over its own wires and had 1,252,409
violations at 40 % of its first pass, with 36 GB in use, when the kernel
ended it. With guides for the changed nets only, the first attempt stopped at
50 % of the first pass on a pin without access point::

    [ERROR DRT-1231] Pin inflight/entry_group\[5\].frame\[0\]\[0\]$_DFFE_PP_/SE does not have access point

and the second read 829 violations after its first pass and 246 to 265 from
the 10th pass to the 37th, against wires that it could not move. It was
stopped there. The ECO stage therefore routes the whole block again from new
guides after the repair, as the detailed route stage does.

3 Clock tree
============

Run 07's latest core_clk register (merge/run_entries[15].address[32], 348.0
at the tree stage in capture) was reached through one more buffer than every
other clock gate. The tap core_clock_gate_tap_1 fed 372 gate parts of the
merge's run entries, and the tree builder puts the sinks of a net of about
200 or more behind leaf buffers of its own. The tap balance then padded 22 of
29 taps up to that register with BUFx4 chains that it counted at 20 ps a
buffer, while the chain measured 24.5 ps a buffer. The path read:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival
   * - controller output
     - 62.7
   * - trunk end
     - 100.5
   * - H-tree root
     - 133.4
   * - branch buffer
     - 175.0
   * - builder root
     - 213.5
   * - builder level 2
     - 244.3
   * - builder leaf
     - 279.7
   * - clock gate
     - 310.9
   * - register
     - 348.0

The tree stage now splits a gate tap of more than 150 gates by location into
taps on a second branch buffer beside the first, and counts 25 ps a padding
buffer. Four trials were run, and the fourth is the one committed. Its
figures after the tree stage's repair (estimated wires) are listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Trial
   * - core_clk insertion, capture / func / shift
     - 348.0 / 347.1 / 341.3
     - 332.5 / 331.5 / 325.8
   * - core_clk skew
     - 47.4
     - 40.9
   * - dev_clk insertion
     - 266.6
     - 266.6
   * - core_clk setup / hold
     - +0.4 / +9.8
     - +0.2 / +9.9
   * - hold buffers / padding buffers
     - 1,796 / 31
     - 1,627 / 7
   * - worst clock gate test-enable slew
     - 222.0
     - 48.2

Larger branch buffers (BUFx24) made the branch stage 3 ps slower at FF and
were dropped. The test-enable nets of the split clock gates read 2.05 to 2.18
times their placement estimate after extraction on run 07 (net2049, 56 gates
over 60 um: 174.8 estimated, 359.1 extracted at FF), so no slew margin would
have caught them. The tree stage now groups them by location, at most 16
gates within 20 um behind a BUFx4 and those buffers at most 8 within 60 um.
Nets that drive only such buffers read 0.93 to 1.20 times their estimate.
The worst of them estimates 221.8 after the trial, about 266 if that ratio
holds, which only the closing run's extraction shows. Seven clock gate
enable nets still estimate over 240 (worst 316.5, bin_units[3] insert_accept)
and were not changed.

4 Wire RC
=========

Run 06 fitted a signal and clock wire RC to run 05's worst paths. Run 07's
routed netlist was timed with each estimate and compared with its extracted
slack endpoint by endpoint (core_clk setup at SS, 29,365 endpoints). The
result is listed in the following table, as estimate minus extracted slack
(positive is optimistic).

.. list-table::
   :header-rows: 1

   * - Estimate
     - WNS
     - Mean gap, worst 100
     - Within 15 ps, worst 100
   * - platform RC
     - +36.3
     - +6.4
     - 92 %
   * - fitted RC
     - -86.9
     - -62.0
     - 0 %
   * - extracted
     - +27.7
     - 0
     - 100 %

Run 05's gap came from the merge's detoured wires, which the RTL changes of
run 07 removed. Most of run 07's worst paths end at the bins' open_maximum
registers, which the platform RC reads within 1.2 on average and the fitted
RC 59.6 too slow. Taken through repair, the tree and global route, the fitted
RC gave +56.1 setup at global route against run 07's +2.9, but 620 hold
buffers there against 64 and 1,292 repair buffers at placement against 824.
It acts as a 60 ps guard band rather than an estimate, so it was not adopted,
and flow/wire_rc.tcl is removed. The repair margins at placement and after
the tree stay at 0. The placed netlist of run 07 reads its worst 100
endpoints 29.3 pessimistic on average with the platform RC, because the
SLVT swap and hold buffers of global route came later and were not in it.

5 Gate-level sign-off check
===========================

The gatesim check was run again with signoff 1.6d on run 07's netlists
(`--only gatesim`). It failed the capture run on both netlists as before,
from all four start states::

    ERROR 38676.875 ns liveness: capture without triggers: block not quiet after
    30000 cycles (beats 0, answers 0, victims 1, device 0, extent open 0, recovery 0)

The command's Verilator build is unchanged (no -fno-dfg), so the row stays
with its stand-in.

6 Not run
=========

The ECO trial's routing was stopped, so no database of it was extracted or
signed off. The clock tree and wire RC trials were not routed. TT was not
measured in any trial.
