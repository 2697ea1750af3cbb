.. ============================================================================
.. 12_eco_extent_boundary.rst : version 1.1 as an ECO on version 1.0
.. ============================================================================

=========================================================
Run 12: EXTENT_BOUNDARY as an ECO on version 1.0 (1.1)
=========================================================

1 Run
=====

Version 1.1 adds the EXTENT_BOUNDARY register (interface datasheet,
sections 5.3 and 7) and sets IDENT's version byte to 0x02. The RTL and bench
changes are patches in eco/extent_boundary/, applied by make to a copy in
build/eco/src. Version 1.0's sources and scripts are unchanged, so make
still rebuilds its final database.

The run started from version 1.0's final database as run 11 built it (a
clean checkout of commit c35dbe4 to the detailed route, the ECO stage and
fill from commit 1dc9e63, 8 threads), linked into build/flow/db of the
working checkout with its content stamps. The ECO stages ran from commits
bfd1af8 (synthesis, cones, patch) and 6559fe7 (route, fill, GDS, views);
make was told to take version 1.0's database and netlist as built
(``-o``), since the clean rebuild of them did not finish
(section 6). The sign-off run and the own checks ran on commit ac156f2,
which added only the hand-off models.

2 Patch
=======

The new RTL was synthesized by the block's own settings, from the folder of
the patched copy. A first synthesis from the project root came out with
every module restructured, the SEC-DED decoders too, because Yosys names
each source by its path and those names order its passes; ABC then could not
prove the decoders' outputs equal to version 1.0's within its limits (one
output took 240 s of SAT). From the copy's folder only the merge unit and
the four SEC-DED decoders still differed, so flow/eco_splice.py keeps
version 1.0's netlist for every module whose source is unchanged and takes
vws_config, vws_coalesce and the top from the new run. That netlist is the
ECO configuration's files.synth.

flow/eco_cones.py then compared the two netlists endpoint by endpoint (every
register and macro pin and output port) with registers, ports and macro
outputs as cut points. 28,446 endpoints have cones of the same structure;
the other 2,106 went to ABC (fraiging, up to 1,000,000 backtracks), which
proved 2,087 equal. The changed endpoints are listed in the following
table.

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - coalesce/queue_terminal[0..6], coalesce/queue_continues[0..6]
     - next state reads the boundary
   * - configuration/answer_result[1], configuration/answer_has_value
     - index 0x10 is known and writable
   * - configuration/status_tdata[0..2]
     - IDENT version byte, EXTENT_BOUNDARY read
   * - configuration/extent_boundary[0..2]
     - new

flow/eco_patch.tcl copied their cones, 460 gates, into version 1.0's final
database by query, with new names (eco_cell_N, eco_net_nN), and swept the
193 gates left without a load (115 in coalesce, 77 in configuration, one in
inflight). The three new registers are SDFHx1 scan cells, inserted ahead of
bin_units[3].bin_unit/closed_first_sequence[3] in core_clk chain 6
(1,371 to 1,374 registers) and clocked from that register's leaf,
clknet_leaf_8_core_clock_tap_12, which is ungated. They stand at (118.6,
104.5), (137.5, 90.7) and (128.8, 96.1) um, between the coalescer and the
configuration registers. Every other cell was locked during legalization;
the largest move of a new cell was 10.6 um. The repair on version 1.0's
extracted parasitics found no setup or hold violation and changed nothing.

.. code-block:: text

   Registers added            3
   Cells added              463
   Cells removed            193
   Start cells resized        0
   Start cells moved          0
   Nets changed             801

3 Route
=======

flow/eco_route.tcl routed every wire again: the 801 changed nets on new
guides and the 88,772 others on the guides that version 1.0's database
kept. The global route had no overflow; the detailed route ended with 0
violations after 3,760 s for the stage. A first attempt was stopped by the
machine's out-of-memory killer in the third optimization pass, while other
jobs ran beside it; the run was repeated alone.

.. code-block:: text

   Nets on new guides       801
   Nets on kept guides    88772
   Route violations           0
   setup  worst     21.5 ps, failing endpoints      0
   hold   worst      6.8 ps, failing endpoints      0

Those figures are the flow's constraints at both corners in one session;
the sign-off figures follow.

4 Sign-off and own checks
=========================

``signoff run signoff/sandpiper_vws_eco.toml -j 6 --record`` on the final
database gave SIGNOFF PASS: 30 checks passed, and antenna, levels, faults
and record were not applicable. gatesim, open since run 07 as a fault of
the command's simulator build, passed on both netlists from every start
(section 5 gives the cause). The figures are listed in the following table
against run 11.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 11 (1.0)
     - Run 12 (1.1)
   * - setup slack, worst (SS, func and capture)
     - +7.0 ps
     - +21.5 ps
   * - hold slack, worst (FF)
     - +8.3 ps (shift), +8.6 ps (func, capture)
     - +6.8 ps (every mode)
   * - clock slew at TT
     - 36.0 ps
     - 35.7 ps
   * - static IR drop, VDD / VSS
     - 0.74 / 1.10 %
     - 0.74 / 1.09 %
   * - power at TT on the workload
     - 59.1 mW
     - 59.1 mW
   * - wire length
     - 584,130 um
     - 587,790 um
   * - DRC on the drawn windows
     - pass, 26,593 stock markers
     - pass, 26,770 stock markers
   * - frozen: cells added / removed / resized / moved
     - (no frozen check)
     - 463 / 193 / 0 / 0
   * - frozen: nets rerouted
     - 
     - 47,452
   * - coverage, lines / branches (own bench)
     - 99.7 / 99.1 %
     - 99.7 / 99.1 %
   * - mutants, all / control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - verdict
     - SIGNOFF OPEN (gatesim)
     - SIGNOFF PASS

equiv proved all 14,429 registers, 200 outputs and 1,010 macro inputs of
the final netlist equal to version 1.1's synthesized netlist. rtl proved
12,178 of 14,162 registers equal to the RTL and rests 2,041 compare points
(the store banks' write data through the SEC-DED encoders among them) on
20,000 random cycles, as in version 1.0. The release run on the same
database (``--release``) gave SIGNOFF PASS with 31 checks passing (record
among them) and antenna, levels and faults not applicable.

The clock tree is version 1.0's apart from the three new sinks on
clknet_leaf_8_core_clock_tap_12 (13,741 to 13,744 core_clk sinks). The own
clock check on the final database, extracted, is compared with run 11 in
the following table (SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (1.0)
     - Run 12 (1.1)
   * - core_clk insertion, capture / func / shift (ps)
     - 349.8 / 348.8 / 343.7
     - 348.6 / 347.7 / 342.6
   * - core_clk skew (ps)
     - 55.3
     - 53.9
   * - core_clk controller / trunk / tree stage (ps)
     - 58.0 / 59.9 / 231.9
     - 58.0 / 60.0 / 230.7
   * - dev_clk insertion, capture (ps)
     - 260.6
     - 260.7

The four-state run (make xcheck on the final netlist), the scan shift
through all 11 chains (chain 6 now 1,374 registers, against the chain
report that flow/eco_patch.tcl writes), the controller simulation (narrowest
phase 48.5 %), the hand-off read-back (8,480 checks within 0.5 ps) and the
pin order table (unchanged) pass. The clock check fails only on the
core_clk tree stage budget, as in version 1.0 (signoff/pending). The gate-level stand-in (make gatesim-standin with the ECO
configuration) passed all 88 runs on both netlists.

5 Gate-level trial with the kit's cell models
=============================================

Run 05 had recorded a trial with the kit's own cell models that failed the
resets run at 30245.625 ns (reuse_request_ready high during core_clk reset).
The trial was built again on version 1.0's final netlist. The bench does not
compile in Icarus (unpacked structs and array pattern defaults), so the
trial, like run 05's, is a Verilator build with -fno-dfg, the netlist
prepared by scripts/sim_netlist.py with the kit's RVT models. It failed at
the same time from three random starts and from all ones. The waveform at
the failure shows core_rst_n low at the reset synchronizers' RESETN pins
while their stored state stays released: the kit's DFFASRHQNx1 model takes
its asynchronous reset as a level row of its primitive, and Verilator does
not schedule logic that reads a level on a write made in a task that it
does not inline. The bench wrote core_rst_n, dev_rst_n, test_mode and
test_trigger from such tasks. The cause is the bench; the design, the kit's
models and the netlist preparation were not at fault (a 90-line reduction
with two kit cells fails the same way in Verilator and passes in Icarus).
Version 1.1's bench writes copies from those tasks and drives the ports from
edge-controlled processes. With that bench the trial's resets run passes on
version 1.0's final netlist from three random starts and from all ones. Only
the resets run was repeated with the kit's models, since each run takes
about 25 minutes there.

6 Not done
==========

* The clean rebuild (make signoff on an empty build folder) was started on
  a fresh checkout and stopped at version 1.0's detailed route, when the
  machine's out-of-memory handler ended it while other runs shared the
  machine; it was not run again. Version 1.1's stages therefore ran on run
  11's version 1.0 database, not on one rebuilt with them.
* The unit tests were run on version 1.0's RTL only; the patched copy has no
  unit test of its own beyond the top-level bench and the reference cases.
* The Murphi models were not run again; the protocol they model is
  unchanged.
* DRC coverage: the sign-off run's own draw and seven further draws
  (``signoff run signoff/sandpiper_vws_eco.toml --only drc --seed N``,
  N = 1 to 7, each with its own --out) all passed with 0 judged markers
  (stock markers 26,770, then 27,191, 25,896, 27,799, 27,085, 25,992,
  26,607 and 28,177). The check's reports do not name the windows they
  judged, and each window GDS keeps the die outline; each window was matched
  to the 10 um grid square (23 columns by 15 rows) that holds its shapes.
  The eight draws judged 235 of the die's 345 windows (69, then 46, 38, 26,
  23, 18, 7 and 8 new). The draw favours windows with more wiring, so the
  110 that were never judged lie mostly at the west and east ends of the
  south half and along the die's edges; further seeds were not run.
