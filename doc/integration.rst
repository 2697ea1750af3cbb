=====================================
Sandpiper-VWS integration datasheet
=====================================

1 Block and views
=================

Sandpiper-VWS is a flat hard block in ASAP7 that orders victim write-backs
for the storage offload controller. It abuts the fabric hub on its north
edge, takes its clocks, resets and test controls on its west edge, and has
no pins on the east and south edges. The die is 226.80 x 143.37 um. Routing
uses M2 to M7, and the supply pins VDD and VSS are straps on M6.

Version 1.1 adds the EXTENT_BOUNDARY register (index 0x10) and reads 0x02
in IDENT's version byte (interface datasheet, sections 5.3 and 7). Software
that drives a device which splits commands at an aligned 16-page boundary
writes 4 to EXTENT_BOUNDARY once after each core_clk reset; the reset value
of 5 keeps version 1.0's 32-page extents. Nothing else at the ports changes:
the LEF of version 1.1 equals version 1.0's, the pin order is unchanged, and
the timing models were built from the final database of run 14 and are
committed under handoff/.

The views that the block is handed over with are listed in the following
table. Each is built by ``make handoff`` from the final database into
build/handoff. The LEF and the six Liberty models are also committed under
handoff/, and every sign-off run checks that the committed files equal the
views just built.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - View
     - File
     - Content
   * - Layout
     - sandpiper_vws.gds
     - merged layout of the final database
   * - Abstract
     - sandpiper_vws.lef
     - size, pins with layer and shape, obstructions on M1 to M7, supply pins on M6
   * - Netlist
     - sandpiper_vws.v, sandpiper_vws_sim.v
     - final netlist, and the same without fill, tap and decap cells for simulation
   * - Parasitics
     - sandpiper_vws_ss.spef, sandpiper_vws_ff.spef
     - extracted for the SS and FF corners
   * - Constraints
     - sandpiper_vws_MODE.sdc
     - one self-contained file per mode (func, shift, capture)
   * - Timing models
     - sandpiper_vws_MODE_CORNER.lib, sandpiper_vws_MODE_CORNER_min.lib
     - one model per mode and corner (ss, ff), each written with one corner loaded, and a model of the earliest paths

Each timing model gives the latest path of every arc. OpenSTA keeps only one
of two plain arcs between the same pins, so the earliest output paths are
written to a second model, which is read with ``read_liberty -min``. Without
it, output hold at the top reads up to 33 ps optimistic. Input setup and hold
values carry the block's 5 % derates.

The port budgets in each SDC are numbers against the clock arrival at one
reference register of the domain (``-reference_pin``), the register whose
arrival is nearest the domain's mean. A single latency figure cannot stand
for both corners, because the mean arrival differs by about 115 ps between
SS and FF. The comment above each budget gives the mean arrival at both
corners. No file of the sign-off installation is read by these SDCs.

The views are read back by ``make handoff-check``. It places the block from
its LEF in a test top with hub registers on both sides of every interface,
times it in each mode at both corners from the models, and compares every
check and the clock latency with the block's own timing.

2 Clocks
========

The block has three clock inputs. core_clk and dev_clk are asynchronous to
each other and each passes through its own on-chip clock controller, so the
insertion delay below is counted from the clock pin through the controller
to the register clock pins. scan_clk reaches both domains through the same
controllers in shift mode. The clocking notes (doc/notes_clocking.rst)
describe the controllers.

The measured insertion delay and skew are listed in the following table, for
balancing at the hub. They come from the project's clock check on the
extracted final block of run 14.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock at the pin
     - Domain
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
   * - func
     - core_clk
     - core
     - 348
     - 243
     - 56
   * - func
     - dev_clk
     - dev
     - 268
     - 183
     - 34
   * - capture
     - core_clk
     - core
     - 349
     - 243
     - 56
   * - capture
     - dev_clk
     - dev
     - 269
     - 184
     - 34
   * - shift
     - scan_clk
     - core
     - 342
     - 239
     - 56
   * - shift
     - scan_clk
     - dev
     - 259
     - 178
     - 34

The timing models carry the same latency on their clock pins. The hub
balances each clock to the mean arrival at the block's registers, which is
also the reference of the port budgets in section 4.

3 Resets and test modes
=======================

core_rst_n and dev_rst_n are asynchronous active-low resets, synchronized
inside the block. Each is held low for at least the minimum length of the
interface datasheet, section 8.1. The reset of one domain alone and the joint
reset are given in its section 8.

The modes are set by test_mode and test_scan_enable, which the chip test
controller drives on scan_clk:

* func: both low, PLL clocks at full rate.
* shift: both high, scan_clk reaches every register through the controllers.
  The block has 11 scan chains (test_scan_in[10:0] to test_scan_out[10:0]),
  ten in core_clk and one in dev_clk.
* capture: test_mode high and test_scan_enable low. Each rising edge of
  test_trigger gives one launch and one capture pulse of each PLL clock,
  three to four PLL cycles after the trigger.

The rules for the order and spacing of these inputs are given in the clocking
notes (doc/notes_clocking.rst, section 3).

4 Port budgets
==============

Each port is budgeted against the mean clock arrival at the block's
registers. The budgets of the north-edge interfaces are listed in the
following table. Minimum delays are 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Inputs, max delay (ps)
     - Outputs, max delay (ps)
   * - victim stream
     - core_clk
     - 560
     - 500
   * - status stream
     - core_clk
     - 500
     - 500
   * - reuse check
     - core_clk
     - 500
     - 500
   * - watermark
     - core_clk
     - 650
     - none
   * - completions
     - dev_clk
     - 450
     - 500
   * - extent stream
     - dev_clk
     - 500
     - 500
   * - scan in and out, shift
     - scan_clk
     - 4000
     - 4000

The register behind each port, the cells on its worst path and its slack
inside the block at SS in func mode, on version 1.1's final database (run
12), are listed in the following table.

.. include:: port_registers.rst

5 Supply and power
==================

VDD (0.7 V) and VSS enter on M6 straps across the block. The power at the
workload activity is 58.9 mW at TT (run 14, typical SRAM views, an estimate).
The static IR drop inside the block is 0.55 % of VDD and 0.83 % on VSS with
the supplies ideal at the M6 pins, which is the share that the block takes
of the chip's drop budget.

6 Known limits and open items
=============================

The block is not signed off. The open items, each with its best figure and
cause, are listed in the README and in signoff/pending. The items that an
integrator must allow for are:

* hold inside the block is met by 6.7 ps at FF in every mode (run 14). Flat
  timing at a top has read hold inside an asap7 block 4 to 6 ps worse than
  the block alone, which would leave +0.7 to +2.7 ps, so the top should time
  the block flat.
* core_clk insertion is 348.6 ps at SS in capture, 1.4 ps under the block's
  limit; the tree and clock gate stage takes 229.1 ps of it against a stage
  budget of 160 ps.
* the figures that involve the SRAMs rest on typical-only timing views, with
  a 10 % derate, and are estimates.
* the scan outputs are undefined outside shift mode.

7 Pin order
===========

The pins are listed in the following table, the west edge from its north
corner and the north edge from its west corner. Positions are pin centres.
Every signal pin is 0.024 um wide and 0.24 um deep.

.. include:: pin_order.rst
