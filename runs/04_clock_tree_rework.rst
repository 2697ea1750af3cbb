.. ============================================================================
.. 04_clock_tree_rework.rst : controller drivers, clock gates, tree trials
.. ============================================================================

==========================================
Run 04: clock tree rework and tree trials
==========================================

1 Run
=====

The placement of run 03's flow, rebuilt with constraints/flow.sdc, was taken
through the tree stage alone (flow/cts.tcl) in trial copies, four threads
each, to judge changes to the clock tree before a full pass. Each trial was
measured from the clock port to every register and SRAM clock pin, on
estimated wires with the clock RC of M5 and M6, at SS and FF. The chosen
version then went into the full pass of run 05.

2 Diagnosis
===========

The path to the latest core_clk register of run 03 is listed below. The
tree builder put three wire buffers on the long net from the controller at
the west edge to the middle of the core, because the controller's output
multiplexer (an OAI22x1) drove it directly. Every gated register sat behind
an ICGx1 with a 121 ps edge, and the builder then delayed the free registers
by up to seven buffers to match the gated branches. Two tree buffers stood on
the port net ahead of each controller's pulse gate::

    core_occ/_38_/Y (OAI22x1_ASAP7_75t_SL)                     18.0   735.7
    wire2031/Y (BUFx6f_ASAP7_75t_SL)                           28.5   764.2
    wire2030/Y (BUFx12f_ASAP7_75t_SL)                          28.9   793.0
    wire2029/Y (BUFx6f_ASAP7_75t_SL)                           29.9   822.9
    ...
    merge/run_entries[5].spare_gate/gate/GCLK (ICGx1_ASAP7_75t_SL)  61.6  1084.3

On dev_clk the multiplexer drove the 26 fF root net itself, with a 189 ps
edge and 154 ps to the root buffer's output.

3 Changes
=========

The tree stage now takes the placement repair buffers off the clock nets,
gives each controller output one BUFx16f beside the multiplexer, upsizes the
135 clock gates outside the controllers to ICGx4, and takes the tree
buffers on the port nets ahead of the pulse gates out after the tree is
built. Each SRAM's own leaf buffer is a BUFx16f instead of a BUFx8.

4 Results
=========

The insertion delay of each trial at SS, from the clock port, is listed in
the following table (ps, estimated wires, func mode).

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk insertion
     - core_clk skew
     - dev_clk insertion
     - dev_clk skew
   * - run 03, stock tree on the controller outputs
     - 478 to 540
     - 61
     - 357 to 410
     - 52
   * - driver, ICGx4, port buffers out
     - 356 to 408
     - 52
     - 239 to 292
     - 52
   * - as above, sink clusters of 30 within 80 um
     - 357 to 408
     - 50
     - 237 to 305
     - 68
   * - as above, sink clusters of 12 within 30 um
     - 362 to 408
     - 45
     - 237 to 290
     - 53
   * - chosen (second row, SRAM leaf BUFx16f)
     - 356 to 408
     - 52
     - 239 to 292
     - 52

dev_clk now meets 350 ps. core_clk misses it by about 58 ps in every
version. Its stages at SS are 69 ps in the controller, 60 ps of trunk and
274 ps of tree and clock gate, against budgets of 90, 100 and 160 ps
(make clock-check on the trial database). A gated register still sits five
buffer levels below the root, behind its gate and two more levels, and the
builder balances the free registers to that depth. The balance option
(-balance_levels) gave the same tree as the default.

5 Open
======

The core_clk insertion delay stays open with its best figure. The trials
changed the tree's drivers and clustering only. Gating at the trunk, with
fewer and larger clock gates placed near the root, was not tried, because
it changes the RTL's gate structure after the bench and mutant runs.
