.. ============================================================================
.. 01_first_synthesis.rst : first full synthesis and the bin count
.. ============================================================================

==================================
Run 01: first synthesis, NUM_BINS
==================================

1 Run
=====

The full RTL at the plan's size (NUM_BINS = 8) was synthesized with the
flow's own settings (flow/config.mk: ABC speed script after flip-flop
mapping, no adder map, RVT first, hierarchy kept) at commit 88d6887. The
cells per unit were read from the synthesis statistics, with the SEC-DED
coders counted apart because they are modules of their own.

2 Cells per unit
================

The synthesized cells per unit at eight bins, against the plan's figures, are
listed in the following table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Plan (cells)
   * - vws_bin
     - 8
     - 48,271
     - 8,000
     - 26,400
   * - vws_merge
     - 1
     - 17,410
     - 3,321
     - 8,200
   * - vws_inflight
     - 1
     - 6,374
     - 1,189
     - 4,000
   * - vws_store (with free lists)
     - 1
     - 5,267
     - 1,007
     - 6,000
   * - vws_ingress
     - 1
     - 2,992
     - 644
     - 1,500
   * - vws_coalesce
     - 1
     - 2,612
     - 485
     - 2,500
   * - vws_extent_fifo (with reader)
     - 1
     - 4,164
     - 873
     - 2,000
   * - vws_drain
     - 1
     - 2,029
     - 329
     - 1,000
   * - vws_config
     - 1
     - 1,633
     - 285
     - 3,000
   * - vws_extent_out
     - 1
     - 622
     - 132
     - 800
   * - vws_completion_cdc
     - 1
     - 492
     - 91
     - 300
   * - SEC-DED coders
     - 15
     - 3,537
     - 0
     - (in the units)
   * - clocks, resets, synchronizers
     -
     - about 160
     - 56
     - 200
   * - Total
     -
     - 95,801
     - 16,412
     - 56,000

Standard-cell area was 12,688 um2 and macro area 5,960 um2 (18,648 um2 in
all), against the plan's 8,800 and 6,170 um2.

3 Decision
==========

Each bin costs about 6,200 cells with its encoder, so the requirement's range
of 6 to 10 bins gives about 83,000 to 108,000 cells. Six bins come nearest
the planned 50,000, and NUM_BINS was set to 6. The block then holds 10 SRAMs
(two store banks, six run buffers, two FIFO register files).

The design stays about 1.7 times the planned cell count at six bins. The plan
underestimated the flip-flops (16,400 against 12,500) and the logic of the
bin and merge, whose sorter, write buffer, order matrix and three entries per
run are sized as the plan states. The locked ceiling of 100,000 cells is met.
No logic was removed to reach a size.
