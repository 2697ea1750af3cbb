.. ============================================================================
.. 02_placement.rst : first placement with timing repair at six bins
.. ============================================================================

======================================
Run 02: placement and repair, six bins
======================================

1 Run
=====

The block at NUM_BINS = 6 was taken through the flow's own stages to
placement with timing repair (``make -f flow/flow.mk place``, eight threads)
with constraints/flow.sdc. The RTL was that of commit 8279c7c, before the
full-bin close of commit 745edd8, which adds 13 lines to vws_bin. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 3% uncertainty,
on estimated wires with ideal clocks.

2 Results
=========

The figures of the run are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized cells
     - 82,913 (11,035 um2, with 5,444 um2 of macros)
   * - core
     - 222.91 x 139.32 um, aspect 1.600
   * - utilization at the floorplan, after repair
     - 53.06 %, 57.74 %
   * - cells after repair
     - 90,170
   * - threshold voltage mix
     - RVT 77.1 %, LVT 22.7 %, SLVT 0.2 %
   * - scan
     - 14,358 flip-flops swapped, 10 core_clk chains of 1,371, one dev_clk chain of 648
   * - setup WNS at SS, core_clk
     - +0.1 ps (-512 ps after global placement, before repair)
   * - setup WNS at SS, dev_clk
     - +65.6 ps
   * - hold WNS, core_clk
     - +7.6 ps at SS, +0.5 ps at FF
   * - run time
     - 12 to 14 minutes

Some lines of the repair report::

    core_clk   setup  slow         -0.1         -0.1          1
    dev_clk    setup  slow        139.9          0.0          0
    Utilization 57.67 % (cells 12465 um2, macros 5444 um2)

3 Notes
=======

Timing-driven global placement was turned off, because its first net
reweighting ran over six minutes without finishing an iteration. Placement is
wirelength and routability driven, and timing is repaired afterwards. The
scan enable was one net of about 16,000 pins and stalled repair's Steiner
estimates, so the stitching stage builds a two-level buffer tree along the
chains. Repair ran with no setup margin, so the clock tree is expected to
take the core_clk figure negative.

Every stage of this run read an old development SDC in build/ in place of
constraints/flow.sdc (found in run 03): plain clock references, asynchronous
clock groups in place of the crossing bounds, and 560 ps on the watermark
inputs. The timing figures above rest on it and are to be repeated.

Not checked in this run: routing, clock tree, port register distance from the
pins, and the channel room for hold buffers.
