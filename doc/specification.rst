.. ============================================================================
.. specification.rst : block specification of Sandpiper-VWS
.. ============================================================================

=================================
Sandpiper-VWS block specification
=================================

1 Design
========

Sandpiper-VWS is the victim write-back ordering scheduler of the storage
offload controller. The eviction engine sends it dirty page victims (block
address, frame, page LSN) on a 128-bit stream. The block parks each victim's
descriptor in a store, sorts the victims by address in bins, and holds them
until the log writer reports their LSNs durable. It then drains a bin in
address order, merges contiguous pages into extents of up to 32 pages, and
passes them through a two-clock FIFO to the device interface. A 64-entry
in-flight table holds each frame from hand-off until the device completes the
page, and answers the controller's frame reuse checks. The controller carries
two copies of the block, one for each back-end half.

The block is one hardened level, implemented flat in ASAP7. The top module,
the sign-off configuration and the limits are named ``sandpiper_vws``. The
ports, beats, registers, reset behaviour and ordering rules are given in the
interface datasheet (doc/interface.rst). This document gives the structure
behind them.

1.1 Units
---------

The units are listed in data-flow order in the following table. One module is
written in each file. SRAMs, clock gates, synchronizers and the clock
controllers are reached only through wrappers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - vws_ingress
     - skid buffer, beat decode, bin selection, stream order
   * - vws_config
     - registers, counters, status answers
   * - vws_store
     - two 256x128 banks, a free list per bank, SEC-DED (128,120)
   * - vws_bin (x NUM_BINS)
     - 8-entry insertion sorter, region table, two LSN maxima, watermark compare, run buffer
   * - vws_drain
     - watermark register, close conditions, choice of an eligible bin
   * - vws_merge
     - three entries per run for up to 16 runs, order matrix, run buffer reads, SEC-DED (64,57)
   * - vws_coalesce
     - store read, extents of up to 32 pages, in-flight allocation, FIFO write
   * - vws_inflight
     - 64-entry frame table, reuse match, completion clear
   * - vws_extent_fifo
     - two 64x64 register files, extent counts in Gray code, SEC-DED (64,57)
   * - vws_completion_cdc
     - 8-entry flip-flop FIFO with Gray-coded pointers
   * - vws_extent_out
     - dev_clk output register slice
   * - vws_occ (x2), vws_reset_sync, vws_reset_pipe
     - clock controllers and resets

NUM_BINS is the sizing parameter (6 to 10, package ``vws_pkg``). It is six,
the smallest value allowed, because eight bins gave 95,801 synthesized cells
at the first synthesis (run 01).

1.2 Size
--------

The planned size of the block is the synthesized figure at six bins given in
the following table, within the ceiling of 100,000 cells. The first estimate
of about 50,000 cells under-counted the flip-flops of the bin sorters and the
merge entries and the logic that compares and orders them, so it was replaced
by the measured figure. No function was cut and nothing was padded. The table
is written by scripts/unit_cells.py (make unit-cells) from the statistics of
the synthesis that the README's figures come from. Clock gates are counted in
their unit, and the ten SRAMs apart.

.. include:: unit_cells.rst

2 Clocks and modes
==================

The three clocks are listed in the following table. The SDC clock names equal
the port names.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Use
   * - core_clk
     - 1.25 ns
     - controller PLL
     - main domain
   * - dev_clk
     - 1.00 ns
     - device-interface PLL
     - FIFO read side, extent stream, completions
   * - scan_clk
     - 10.0 ns
     - chip test controller
     - shift clock, slow reference of both controllers

core_clk and dev_clk are asynchronous. Each passes through its own on-chip
clock controller (``vws_occ``), placed by the west edge next to the clock
pins. Every register, SRAM clock pin and clock gate of a domain sits behind
its controller, so insertion delay is counted from the clock port through the
controller. The controller, its flip-flops and the test sequencing are
described in the clocking notes (doc/notes_clocking.rst).

The three modes are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - test_scan_enable
     - Clocks at the registers
   * - func
     - 0
     - 0
     - core_clk and dev_clk at full rate
   * - shift
     - 1
     - 1
     - scan_clk in both domains
   * - capture
     - 1
     - 0
     - one launch and one capture pulse of the PLL clock per rising edge of test_trigger, in each domain

The multiplexer select of each controller passes through flip-flops, so a
constant on test_mode or test_scan_enable never reaches the multiplexer in the
timer. Each mode's SDC sets case analysis on the outputs of the select
flip-flops, found by query. The pulse gate enable is never set by case
analysis, because OpenSTA passes no edge through an ASAP7 ICG whose enable is
held at 1.

3 Resets
========

Each domain has an active-low asynchronous reset input (core_rst_n,
dev_rst_n). Each passes a reset synchronizer (asynchronous assertion,
release on the second rising edge) and a two-stage distribution pipeline,
which gives the synchronous, active-high reset of the domain. ASAP7 scan
flip-flops have no asynchronous reset, so every register other than those of
the synchronizers and controllers takes that synchronous reset. In test mode
the synchronizer is bypassed by the reset port.

core_rst_n also reaches the dev_clk domain through its own synchronizer and
pipeline (``core_reset_dev``), because the dev side must see a core reset to
finish its extent and drop the rest of the FIFO. What each reset clears, and
the recovery after a core reset, are given in the interface datasheet
(section 8). The registers that survive one reset alone are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Register group
     - Domain
     - Reset by
   * - dev side hand-off position (committed FIFO read position, handed-off extent count)
     - dev_clk
     - core_reset_dev
   * - count of pages handed off and not completed
     - dev_clk
     - joint reset (dev reset and core_reset_dev high together for eight dev cycles)
   * - completion crossing, both sides
     - dev_clk and core_clk
     - joint reset; during a core reset alone the read side empties the crossing by following the write pointer
   * - extent stream slice, uncommitted read position
     - dev_clk
     - dev reset
   * - everything else in the core_clk domain
     - core_clk
     - core reset

The two reset pipelines of a domain pair must stay within about 3 ns of each
other, so that a reset of both domains together reaches the dev side count
and the core side in the same window. Both pipelines have two stages.

A reset asserts the pipelines two edges after its input falls and releases
them four to five edges after it rises, so resets that do not overlap at the
pins can keep dev reset and core_reset_dev high together for up to three dev
cycles. ``vws_joint_reset`` therefore counts a joint reset only after eight
cycles high together. A reset of both domains together keeps them high
together for at least 16 cycles, and the core side is still in reset when
the completion write pointer is cleared, so it follows the cleared pointer.

The minimum reset length is 16 cycles of every clock that a reset must clear.
Assertion reaches the pipelines at once, and the two pipeline stages and the
deepest unit pipeline (the store read, three cycles) clear within eight
cycles. The far-side synchronizer adds two cycles of the other clock. The
remaining cycles are margin against the phase of the two clocks.

4 Data flow
===========

4.1 Ingress and store
---------------------

Ingress registers every beat at the port in a skid buffer, decodes it, and
computes the bin (block_address[39:5] mod NUM_BINS) in its pipeline. A victim
is written into the store and inserted into its bin in the same cycle, and
only when both can take it, so the stream stays in order. A configuration beat
passes to vws_config only after every earlier victim is in its bin.

The store holds 512 descriptors in two single-port banks of 256 words. Each
word is a (128,120) SEC-DED codeword of {lsn, frame, block_address}. Each bank
has its own free list. A write takes a free slot from the bank that the
coalescer does not read in that cycle, so a read and a write never meet on one
bank. A read returns the corrected descriptor three cycles later and frees the
slot.

4.2 Bins
--------

Bins interleave by address in granules of 32 pages, the longest extent. An
extent therefore never crosses a granule, and a sequential stream moves to the
next bin every 32 pages, so one bin's run buffer is written while another's is
read.

Each bin's insertion sorter keeps up to eight entries in address order, equal
addresses in arrival order, and writes a full run, lowest address first, into
one free 8-entry region of its 128x64 run buffer under SEC-DED (64,57). A run
entry is {slot, block_address}. The sorter takes a new victim in every cycle,
also while writing a run, because each write frees a place for the next run.
A bin holds up to 16 runs, and accepts a victim only while a region is free
for its sorter's contents, so a partial run can always be written.

Each bin has an open generation, which takes arrivals, and at most one closed
generation. A drain condition closes the open generation in one cycle: its
partial run is written and its LSN maximum is frozen. The conditions are
listed in the following table, with the registers that set them.

.. list-table::
   :header-rows: 1

   * - Condition
     - Register
     - Reset value
   * - the open generation holds DRAIN_RUNS written runs
     - DRAIN_RUNS
     - 8
   * - DRAIN_AGE core cycles have passed since its first arrival
     - DRAIN_AGE
     - 1024
   * - the store holds at least STORE_LIMIT victims (every bin)
     - STORE_LIMIT
     - 448
   * - a FLUSH beat (every bin)
     - none
     -
   * - the store is full, 512 victims (every bin)
     - none
     -

A bin that holds a closed generation closes its open one only after the
closed one has drained. The closed generation becomes eligible when its
frozen maximum is at or below the stored watermark, while arrivals fill a new
open generation with its own maximum. An arrival in the cycle of the close
goes to the new open generation, so no entry reaches a drain that its compare
did not cover.

4.3 Drain and merge
-------------------

vws_drain registers the watermark port, keeps the highest watermark seen, and
picks one eligible bin at a time, round robin. The merge keeps three entries
for each run of the draining bin (head, next and one in flight) and an order
matrix that records, for every pair of runs, whose head goes first. A
registered one-hot select holds the run whose head goes before every other
head, and that run is chosen in each cycle. Its next entry becomes its head and
is compared with the other 15 heads to rewrite its row and column. The select
moves to the chosen run again if its new head still goes first, or else to
the run in second place, found from the same registers. A read
of the following entry is issued to the single-port run buffer. The corrected
read data lands two cycles after the choice, so one run can be chosen in
every cycle. On equal addresses the older run goes first, by a 5-bit run
sequence number that is exact for 16 runs. Heads are loaded one run per cycle
at the start of a drain. At the end of the drain the closed generation's
regions are freed.

Every page is written once and read once on its bin's single-port run buffer,
so traffic confined to one bin is limited to one page per two cycles. For
traffic spread over bins the drain peaks at one page per cycle.

4.4 Coalescer and hand-off
--------------------------

The coalescer reads each chosen slot's descriptor from the store, which frees
the slot, and holds one page back so that it knows whether the next page
continues the extent. A page ends its extent when the next page's address is
not its address plus one, when its address ends its aligned range of 2^k
pages (bits [k-1:0] all ones), when the next page's address starts one (bits
[k-1:0] all zeros), or at the end of the drain. k is the EXTENT_BOUNDARY
register, 5 at reset, so the range is the granule unless software narrows it.
Both tests are made as a page arrives from the store, with the value of k in
that cycle, and their results are kept with the page in the queue. A page whose descriptor is uncorrectable is
dropped.

Each page is given an in-flight entry in the same cycle as it is written into
the extent FIFO. A page waits while the in-flight table is full or while the
core side recovers from a reset.

4.5 In-flight table
-------------------

The in-flight table holds 64 entries of {valid, generation, frame}. A reuse
request is registered at the port, matched against all 64 entries in the next
cycle, with that cycle's insert and clear bypassed into the match, and
answered from a register three cycles after the request. Completions enter on
dev_clk, cross in vws_completion_cdc, and clear the entry whose index and
generation match. Groups of eight entries sit behind clock gates.

4.6 Extent FIFO
---------------

The extent FIFO holds 64 pages in two 64x64 register files, written on
core_clk and read on dev_clk. Each word is a (64,57) SEC-DED codeword. The
first carries {last, tag, block_address}, the second the frame.

The crossing follows the Gray-coded pointer FIFO of the case study on fault
tolerance techniques in VHDL (section 3.1.4, FIFO memory), with one change.
A Gray code is safe only for steps of one, and a pointer that is published
at extent boundaries would jump by a whole extent. The counts that cross are
therefore counts of extents, which step by one. The core side counts whole
extents written and crosses that count to dev_clk. The dev side starts an
extent only when a whole one is available, finds its end from the stored last
bit, and counts extents handed off, which it crosses back. The core side keeps
its own record of extent lengths, so that it knows how many words each
handed-off extent frees. The dev side therefore sees only whole extents, and
the FIFO frees words only at hand-off. A page that does not end its extent
leaves the reader's queue only once the word behind it has been decoded and
found usable. A word whose page or frame half is uncorrectable is not
queued, and the reader stops at it until the drop at the end of a core_clk
recovery. The page queued before it, if its extent goes on, leaves with the
last bit set, so the pages read before the word form a whole extent with
extent_tlast on its last page, which is handed off and counted as usual;
the core side frees that extent's recorded length, and the dev side reads
nothing more until the drop clears both sides' counts.

The SEC-DED code of every memory is the extended Hamming code of the same
case study (section 3.3), with an overall parity bit, in a systematic layout
(data, then check bits, then the overall parity bit).

5 Memories
==========

The SRAMs are listed in the following table. At six bins there are ten: two
store banks, six run buffers and two extent FIFO register files (the plan's
twelve were counted at eight bins). All are
single-corner (typical) views, timed with a 10% derate, so figures that rest
on them are estimates.

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Ports
     - Power for IR
   * - Descriptor store
     - 2
     - fakeram_256x128
     - 16.72 x 84.00
     - single port, core_clk
     - 1.6 mW each
   * - Run buffer
     - NUM_BINS
     - fakeram7_128x64
     - 16.72 x 21.60
     - single port, core_clk
     - 0.7 mW each
   * - Extent FIFO
     - 2
     - fakeregfile_64x64
     - 8.36 x 28.00
     - write on core_clk, read on dev_clk
     - 0.6 mW each

The project keeps its own simulation models of the three macros (macros/),
since the kit ships a stub for the 128x64 SRAM and a model with other ports
for the register file. All macro pins lie on the left edge on M4, so each
macro is oriented to face the logic that it serves.

6 Floorplan
===========

The outline is fixed by the floorplan stage (flow/floorplan.tcl) at a die of
226.80 x 143.37 um (32,516 um2) and a core of 222.48 x 139.05 um, which is
515 rows of 0.27 um with an aspect of 1.600. It was sized in run 05 from the
netlist at six bins, with the ten macros' 5,444 um2, at a starting
utilization of 53 %. The die adds a margin of 2.16 um on each side.
A later netlist changes the utilization, never the outline.

Data flows west to east, from the victim pins at the north-west corner to
the extent pins at the north-east corner. The fabric hub abuts the north edge,
so every wide interface sits there in the hub's order, west to east: victim
stream, status, reuse check, watermark, completions, extent stream. Clocks,
resets and test ports enter on the west edge, with the clock pins at its
north end next to the two clock controllers.

The macros are placed by query, as listed in the following table. Every
macro pin lies on the left edge on M4, so the orientation decides which side
faces the logic.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Macros
     - Placement
   * - run buffers (6)
     - the south-west, in facing pairs, each pair sharing a channel where its two sorters sit
   * - store banks (2)
     - a facing pair in the centre, between ingress and coalescer
   * - FIFO register files (2)
     - one column under the extent pins, F0 above F1, unrotated, pins facing west, the top at least 14 um below the north edge, a channel of about 10 um on the west side

Macros lie one halo (2.16 um) from the core edge or at least 14 um from it,
because rows under 14 um beside a macro get no taps. The north band behind
the pins holds the interface registers. Signals route on M2 to M7.

7 Power grid
============

The grid has M1 and M2 followpins, M5 vertical and M6 horizontal straps, and
a ring with straps around every macro. The supply pins are on the M6 straps.
The static drop limit is 3 % of the supply on each rail, with the macros
taken at 1.6 mW (256x128), 0.7 mW (128x64) and 0.6 mW (64x64). The block is
the only level, so it takes the whole limit.

8 Clock tree and scan
=====================

Each domain has its own tree from its controller's output, built with the
clock wire RC of M5 and M6, with at most 350 ps of insertion delay and 80 ps
of skew in every mode. The insertion budget is 90 ps in the controller,
100 ps of trunk and 160 ps of tree and clock gate. Every cell on a clock path
is SLVT, because the same path in RVT estimates at 440 to 500 ps. SRAM clock
pins are hung on the register tree. Clock gates (ICG cells with the test
enable on test_scan_enable) gate the sorter banks, the run heads, groups of
eight in-flight entries and the configuration registers.

Flip-flops are mapped to DFFHQN cells and swapped to SDFH cells after the
floorplan, then stitched by location after global placement into 10 chains
on core_clk and one on dev_clk. SDFH has only QN, so chains invert. The
flip-flops of the clock controllers and reset synchronizers and the first
stage of every synchronizer stay off the chains, and no chain ends on a
synchronizer's first stage. SLVT stays at or below 32 % of all cells, clock
cells included.

9 Timing budgets
================

The slow corner is SS at 0.63 V and 100 C with 5 % derate on cells and nets
and 10 % on the SRAMs, which have typical views only. Setup uncertainty is 3 %
of each period and hold uncertainty 8 ps. The budgets of the critical paths
at core_clk (1250 ps less 37.5 ps of uncertainty) are derived in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Path
     - Budget
     - Plan
   * - port input to first register
     - 690 ps less setup and derate
     - a register at the pin for every input (victim budget 560 ps outside)
   * - register to output port
     - 750 ps
     - every output driven by a register (500 ps outside)
   * - merge choice, head to head
     - one cycle
     - registered head select, select of the next entry, one 41-bit compare with run age, 16-input AND into the head select and the matrix update
   * - run buffer refill
     - two cycles
     - address in cycle one, read, correct and write next in cycle two
   * - store read and correct
     - two cycles
     - SRAM read (240 ps, 264 ps derated) into a register, then the 120-bit decode
   * - reuse match
     - one cycle
     - 64 comparators of 16 bits and an OR tree, request and answer registered
   * - watermark compare
     - one cycle
     - 64-bit compare per bin against the registered watermark

On dev_clk (1000 ps less 30 ps) the FIFO read, its decode and the output
slice each take a cycle of their own.

10 Verification
===============

The interface datasheet, a Python reference model (model/) and two Murphi
models (model/murphi/) come before the RTL. The top-level testbench
(tb/sandpiper_vws_tb.sv) is written from the datasheet and checks ordering,
the watermark rule, extent form, exactly-once hand-off, reuse answers, status
answers and reset behaviour. Its workload run offers a victim every cycle,
with random and sequential addresses, the watermark trailing the arrivals by
100 core cycles, extent_tready high and completions returned within 100 ns,
and prints the figure cycles_per_page, which must be at most 2.0. A second
bench (tb/vws_case_tb.sv) replays the reference model's cases.

A capture run drives the test inputs as a tester would and checks that each
trigger gives each domain two pulses and nothing else, and that the reset
bypass of test mode takes effect within three pulses.

Mutants drawn by the sign-off command that no specified use can reveal at the
ports are listed in the following table, with the reason. Each was also run
against every bench run and survived.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - vws_drain, reset value of the flush flag inverted
     - The flag then stands for a flush taken in the first cycle after a core_clk reset, when every bin is empty. No victim can enter before recovery ends (datasheet sections 3.3 and 8.2), and the flag has lapsed by then.
   * - vws_bin, one bit of the full-sorter constant in the close path inverted
     - The term is read only when an arrival for a closing generation waits on a full sorter while run buffer writes are blocked. Writes are blocked only by merge reads of a bin that holds a closed generation, and such a bin can't close. No bench run reached the state in about 1,900 closes, so the term is likely dead logic; it is kept in the RTL as written.
   * - vws_extent_fifo, the hold of the written count during a core_clk reset stuck off
     - The early zero count needs at least four core_clk and three dev_clk edges to cross, and the core_clk reset reaches the dev side through its own synchronizer in two dev_clk cycles (datasheet section 8.1), after which the dev side no longer reads the count. Only a dev_clk slower than specified would reveal it.
