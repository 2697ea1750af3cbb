.. ============================================================================
.. interface.rst : ports, beats, registers and ordering rules
.. ============================================================================

===================================
Sandpiper-VWS interface datasheet
===================================

1 Overview
==========

Sandpiper-VWS takes dirty page victims from the eviction engine, holds each
one until the log writer reports its page LSN durable, and hands the pages to
the device interface in address order, merged into extents of contiguous
pages. It holds each frame from hand-off until the device completes the page.
This document gives everything that is seen at the ports and registers, to
the level that a testbench needs. Internal structure is described in the
block specification.

All core_clk interfaces are sampled on the rising edge of core_clk, and all
dev_clk interfaces on the rising edge of dev_clk. A transfer takes place in a
cycle in which both valid and ready are high. The streams follow the AXI4
stream rules: once valid is asserted, the beat is held until it is accepted.

2 Ports
=======

The ports are listed by interface in the following table. Directions are
seen from the block.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 44

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - victim_tvalid
     - in
     - 1
     - core_clk
     - victim or configuration beat offered
   * - victim_tready
     - out
     - 1
     - core_clk
     - beat accepted when high with victim_tvalid
   * - victim_tdata
     - in
     - 128
     - core_clk
     - beat contents (section 3)
   * - victim_tuser
     - in
     - 1
     - core_clk
     - 1 for a configuration beat, 0 for a victim
   * - status_tvalid
     - out
     - 1
     - core_clk
     - answer to a configuration beat offered
   * - status_tready
     - in
     - 1
     - core_clk
     - answer accepted
   * - status_tdata
     - out
     - 64
     - core_clk
     - answer contents (section 4)
   * - reuse_request_valid
     - in
     - 1
     - core_clk
     - frame reuse check requested
   * - reuse_request_ready
     - out
     - 1
     - core_clk
     - high outside core reset
   * - reuse_request_frame
     - in
     - 16
     - core_clk
     - frame to check
   * - reuse_response_valid
     - out
     - 1
     - core_clk
     - answer, one cycle, three cycles after the request
   * - reuse_response_hold
     - out
     - 1
     - core_clk
     - 1 when the frame is held, 0 when it is free
   * - watermark_valid
     - in
     - 1
     - core_clk
     - watermark_lsn is valid (a level, section 6)
   * - watermark_lsn
     - in
     - 64
     - core_clk
     - highest durable page LSN
   * - completion_valid
     - in
     - 1
     - dev_clk
     - device completion offered
   * - completion_ready
     - out
     - 1
     - dev_clk
     - completion accepted; low during dev_clk reset and while the completion crossing is full
   * - completion_tag
     - in
     - 7
     - dev_clk
     - tag of the completed page
   * - extent_tvalid
     - out
     - 1
     - dev_clk
     - page beat offered
   * - extent_tready
     - in
     - 1
     - dev_clk
     - page beat accepted
   * - extent_tdata
     - out
     - 128
     - dev_clk
     - page contents (section 5)
   * - extent_tlast
     - out
     - 1
     - dev_clk
     - last page of an extent
   * - core_clk
     - in
     - 1
     -
     - 800 MHz core clock from the controller PLL
   * - dev_clk
     - in
     - 1
     -
     - 1.0 GHz device clock, asynchronous to core_clk
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz test clock, shift clock and slow reference
   * - core_rst_n
     - in
     - 1
     - async
     - core_clk domain reset, active low
   * - dev_rst_n
     - in
     - 1
     - async
     - dev_clk domain reset, active low
   * - test_mode
     - in
     - 1
     - static
     - 1 in the scan modes
   * - test_scan_enable
     - in
     - 1
     - scan_clk
     - 1 to shift the scan chains
   * - test_trigger
     - in
     - 1
     - async
     - each rising edge gives one launch and one capture pulse
   * - test_scan_in
     - in
     - 11
     - scan_clk
     - scan chain inputs (10 core_clk chains, chain 10 on dev_clk)
   * - test_scan_out
     - out
     - 11
     - scan_clk
     - scan chain outputs; defined only in shift mode, since outside it each shows the last flip-flop of its chain, which has no reset

In functional use test_mode, test_scan_enable, test_trigger and test_scan_in
are held at 0.

3 Victim stream
===============

3.1 Victim beat
---------------

A beat with victim_tuser at 0 carries one victim. Its fields are listed in
the following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:0]
     - block_address
     - device block address of the page
   * - [55:40]
     - frame
     - buffer frame that holds the page
   * - [119:56]
     - lsn
     - page log sequence number
   * - [127:120]
     - opcode
     - must be 0 in a victim beat

A victim beat whose bits [127:120] are not 0 is malformed. It is accepted
and dropped, MALFORMED_COUNT is incremented and ERROR_STATUS bit 3 is set.
No answer is sent for it.

Each victim is placed in bin (block_address[39:5] mod NUM_BINS), so an
address range of 32 pages (a granule) always goes to one bin. NUM_BINS is
read from the IDENT register.

3.2 Configuration beat
----------------------

A beat with victim_tuser at 1 is a configuration beat. Its fields are listed
in the following table. Bits not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - value
     - register value for WRITE
   * - [39:32]
     - register
     - register index (section 7)
   * - [127:120]
     - opcode
     - 0x01 READ, 0x02 WRITE, 0x03 FLUSH

Configuration beats are processed in stream order with the victims. Every
configuration beat gets exactly one status answer, and answers leave in the
order of their beats.

FLUSH asks every bin to close its open generation. A flush applies to every
victim accepted before it. A bin that holds a closed generation when the
flush arrives closes its open generation as soon as the closed one has been
drained. A flush has no effect on a bin whose open generation is empty when
it arrives. The answer is sent when the flush has been registered, and does
not wait for the drains.

A WRITE to a drain threshold takes effect for every close decision after the
answer is sent. A WRITE to EXTENT_BOUNDARY takes effect as section 5.3 gives.

3.3 Acceptance
--------------

victim_tready is low while core_clk logic is in reset and during the recovery
that follows a core_clk reset (section 8.2). Ingress holds up to four beats
in its pipeline. A victim waits at the head of ingress, in stream order, when
the store is full (512 victims held). A victim waits when its bin has no free
region for its sorter's contents with that victim. The beats behind a waiting
beat fill the pipeline, so at most three more beats are accepted before
victim_tready falls. A malformed beat is dropped when it is decoded and takes
no place in the pipeline, so it is not counted among the three. After a
configuration beat is accepted, victim_tready stays low until its answer has
been accepted on the status stream. A bin holds at most 128 victims, fewer
when earlier closes have left partial runs.

3.4 Generations
---------------

Each bin collects its victims in an open generation. The open generation is
closed when one of the following conditions holds, and only while the bin
holds no closed generation:

- it holds DRAIN_RUNS written runs of eight victims;
- DRAIN_AGE core cycles have passed since its first victim;
- the store holds at least STORE_LIMIT victims;
- the store is full (512 victims held), whatever STORE_LIMIT holds;
- a FLUSH arrived while it held a victim;
- all 16 run regions of the bin hold written runs.

An open generation with no victim is never closed. A close takes effect at
most 8 core cycles after its condition first holds, and the victims inserted
into the bin in those cycles belong to the closing generation. A closed
generation is drained once its highest LSN is at or below the stored
watermark. A bin's generations are drained in the order in which they were
closed.

4 Status stream
===============

Each answer is one 64-bit beat, laid out as in the following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - data
     - register value after the operation (READ, WRITE); 0 for FLUSH and errors
   * - [39:32]
     - zero
     -
   * - [47:40]
     - register
     - register index of the beat; 0 for FLUSH
   * - [55:48]
     - result
     - 0x00 done, 0x01 unknown opcode, 0x02 unknown register, 0x03 register is read-only
   * - [63:56]
     - opcode
     - opcode of the beat

A WRITE answer returns the register as stored, with unused bits at 0. A
WRITE to a read-only register changes nothing and answers 0x03. A WRITE to
ERROR_STATUS answers the value after the clear.

5 Extent stream and completions
===============================

5.1 Page beat
-------------

Each beat on the extent stream carries one page, laid out as in the following
table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:0]
     - block_address
     - as in the victim beat
   * - [55:40]
     - frame
     - as in the victim beat
   * - [61:56]
     - tag index
     - in-flight entry of the page
   * - [62]
     - tag generation
     - flips at each allocation of that entry
   * - [127:63]
     - zero
     -

An extent is a run of pages with consecutive block addresses (each one more
than the one before) inside one aligned range of 2^k pages, where k is the
boundary setting held in EXTENT_BOUNDARY (section 5.3). At the reset value
of 5 the range is the 32-page granule. extent_tlast is high on its last
page. A page is handed off when the beat that carries
extent_tlast of its extent is accepted. Every extent that the block begins
ends with a page that carries extent_tlast, unless a dev_clk reset cuts it;
the hub discards an extent so cut. extent_tvalid stays high from the first
page of an extent to its last, except while the dev side finishes an extent
during a core_clk reset, and for up to one cycle before the last page of an
extent that ends at an uncorrectable extent FIFO word (section 7).

5.2 Completion
--------------

The device returns completion_tag equal to bits [62:56] of the page beat once
it has written the page. The device completes a page only after its
hand-off. A completion clears the in-flight entry with the same
index and generation. A completion that matches no valid entry is dropped,
STRAY_COMPLETION_COUNT is incremented and ERROR_STATUS bit 5 is set.
completion_ready is high outside dev_clk reset while the completion crossing,
which holds eight completions, has room. The crossing drains at one
completion per core cycle, so a burst at the full dev_clk rate sees
completion_ready fall for about one cycle in five.

5.3 Extent boundary
-------------------

EXTENT_BOUNDARY holds k, and the aligned range of a page is the 2^k pages
that share its block address bits [39:k]. The values 6 and 7 act as 5, and
k = 0 makes every page an extent of its own. A page ends its extent only when
the next page's address is not its address plus one, when its address is the
last of its aligned range, when the next page's address is the first of its
aligned range, at the end of a drain, or when the extent FIFO word of the
next page is uncorrectable (section 7).

Each page takes the value of k in force when its descriptor is read from the
store. Pages are read from the store in the order in which they leave on the
extent stream. A write therefore takes effect from the next page read after
it: an extent under way ends at the new boundary if its next page would
cross it, and pages already read keep the boundary under which they were
read. Two consecutive pages of one extent never have a boundary between them
that is in force for either page. The pages of every victim accepted after
the configuration beat that writes EXTENT_BOUNDARY take the new value. A page
of a victim accepted before that beat may take the old or the new value, and
once one page has taken the new value every later page on the extent stream
takes it too.

6 Watermark
===========

The log writer drives watermark_valid and watermark_lsn as levels: it holds
watermark_valid high and watermark_lsn at its latest durable LSN at all times
once it has one. The block samples them in every cycle in which
watermark_valid is high and keeps the highest value seen. A lower value is
ignored and sets ERROR_STATUS bit 4. A core_clk reset sets the stored
watermark to 0, and it is loaded again from the port in the first cycles
after the reset. A page whose LSN is above every watermark value that the
block has sampled is never handed off. The stored watermark is 0 until the
first sample, so a page of LSN 0 can be handed off before it.

7 Registers
===========

The registers are listed in the following table. All are 32 bits wide as
read. A core_clk reset restores the reset values and clears every counter.
Counters count in the core_clk domain, and the saturating ones stop at
0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 8 24 8 14 46

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - IDENT
     - RO
     - 0x5657_nn02
     - [31:16] 0x5657, [15:8] NUM_BINS, [7:0] version 0x02
   * - 0x01
     - DRAIN_RUNS
     - RW
     - 8
     - [4:0] close a bin's open generation when it holds this many written runs; 0 or above 16 never closes by this rule
   * - 0x02
     - DRAIN_AGE
     - RW
     - 1024
     - [15:0] close an open generation this many core cycles after its first arrival; 0 disables the rule
   * - 0x03
     - STORE_LIMIT
     - RW
     - 448
     - [9:0] close every open generation while the store holds at least this many victims; 0 disables the rule
   * - 0x04
     - ERROR_STATUS
     - RW1C
     - 0
     - sticky flags: [0] store uncorrectable, [1] run buffer uncorrectable, [2] extent FIFO uncorrectable, [3] malformed beat, [4] watermark moved backwards, [5] stray completion, [6] extent FIFO corrected; bits 2 and 6 are cleared only by a core_clk reset
   * - 0x05
     - ERROR_INJECT
     - RW
     - 0
     - [1:0] target (0 store, 1 run buffer, 2 extent FIFO), [2] double error, [3] armed; the armed bit clears when the error has been written
   * - 0x06
     - CORRECTED_COUNT
     - RO
     - 0
     - [15:0] single errors corrected in the store and run buffers, saturating
   * - 0x07
     - UNCORRECTABLE_COUNT
     - RO
     - 0
     - [15:0] double errors found in the store and run buffers, saturating
   * - 0x08
     - MALFORMED_COUNT
     - RO
     - 0
     - [15:0] malformed victim beats, saturating
   * - 0x09
     - STRAY_COMPLETION_COUNT
     - RO
     - 0
     - [15:0] completions that matched no entry, saturating
   * - 0x0A
     - VICTIM_COUNT
     - RO
     - 0
     - [31:0] victims accepted, malformed beats not counted, wrapping
   * - 0x0B
     - EXTENT_COUNT
     - RO
     - 0
     - [31:0] extents written into the extent FIFO, wrapping
   * - 0x0C
     - STORE_OCCUPANCY
     - RO
     - 0
     - [9:0] victims held in the store
   * - 0x0D
     - INFLIGHT_OCCUPANCY
     - RO
     - 0
     - [6:0] valid in-flight entries
   * - 0x0E
     - WATERMARK_LOW
     - RO
     - 0
     - [31:0] stored watermark bits [31:0]
   * - 0x0F
     - WATERMARK_HIGH
     - RO
     - 0
     - [31:0] stored watermark bits [63:32]
   * - 0x10
     - EXTENT_BOUNDARY
     - RW
     - 5
     - [2:0] k, every extent lies inside one aligned range of 2^k pages (section 5.3); other bits read 0

Any other index answers 0x02. A READ of VICTIM_COUNT or MALFORMED_COUNT
counts every beat accepted before the READ. The other counters and
occupancies are sampled when the READ is processed.

ERROR_INJECT lets a test reach the SEC-DED logic through the ports. When it is
armed, the next word written into the target memory is stored with data bit 0
inverted (single error) or data bits 0 and 1 inverted (double error). Data
bit 0 is bit 0 of the block address in every memory. Errors are handled as in
the following table.

.. list-table::
   :header-rows: 1

   * - Memory
     - Single error
     - Double error
   * - store (descriptor)
     - corrected, counted
     - the page is dropped and its slot freed, counted, ERROR_STATUS bit 0
   * - run buffer (run entry)
     - corrected, counted
     - the entry is dropped, counted, ERROR_STATUS bit 1; its store slot stays allocated until the next core_clk reset
   * - extent FIFO (page word)
     - corrected, ERROR_STATUS bit 6
     - the page and every later page are not offered until a core_clk reset, ERROR_STATUS bit 2; the pages of its extent before it form an extent of their own, whose last page carries extent_tlast, and are handed off and completed as usual

A double error is a fatal condition for the block. The controller is expected
to read ERROR_STATUS and reset the core_clk domain.

8 Resets
========

8.1 Lengths
-----------

Each reset input is asynchronous and active low. The minimum lengths are
listed in the following table. A reset shorter than this leaves the block in
an undefined state. A reset reaches the registers of its domain two cycles
of that domain's clock after the reset input falls, through the reset
pipeline. A transfer accepted before then is handled as outside reset, and a
reuse request accepted then is answered from the in-flight table as it
stands. The ready and valid outputs are registered, so they fall one cycle
after the reset reaches the registers. A transfer in that cycle is
still handled: a hand-off and a completion count, and a reuse request is
answered with hold.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - core_rst_n alone
     - 16 cycles of core_clk and 16 cycles of dev_clk
   * - dev_rst_n alone
     - 16 cycles of dev_clk and 16 cycles of core_clk
   * - both together
     - both low together for 16 cycles of each clock

Resets whose low times do not overlap at the pins are each a reset alone,
however close together. Resets whose low times overlap are a reset of both
together and are low together for 16 cycles of each clock.

Both clocks must run during a reset. Each domain has a two-stage reset
synchronizer and a reset distribution pipeline, and each reset also reaches
the far side of every crossing through its own synchronizer. The 16-cycle
length covers both and leaves margin.

8.2 Reset of core_clk alone
---------------------------

A core_clk reset empties the store, the bins, the merge, the in-flight table
and the write side of the extent FIFO, restores the registers, and clears the
stored watermark. reuse_request_ready is low during it.

The dev side finishes the extent that it had started, if any, and drops the
rest of the extent FIFO. Where reading had stopped at an uncorrectable extent
FIFO word (section 7), the extent of the pages before that word ends with
extent_tlast on the last of them, before the reset or during it, and the word
and every word behind it are dropped. The dev side keeps, in its own domain,
the count of pages handed off and not completed, and drops every completion,
counting the count down, until the count reaches zero. Recovery ends when the
count is zero and no extent is in progress on the dev side.

Until recovery ends, victim_tready stays low, every reuse request is
answered with hold, and no in-flight entry is allocated. A completion from
before the reset can therefore never clear a newer entry. Completions that
were inside the completion crossing when the reset came are discarded and are
not counted as stray.

When recovery has ended, no page from before the reset will be handed off.
The controller then sends again every victim whose extent it has not seen
handed off, before any new victim, and keeps victims of one address in their
original order. A dev_clk reset during recovery drops the extent that the dev
side was finishing, and its victims are among those sent again, as are the
victims of the pages from an uncorrectable extent FIFO word on.

8.3 Reset of dev_clk alone
--------------------------

A dev_clk reset drops the extent stream beat being offered, sets
extent_tvalid low and completion_ready low. The extent that was being sent is
sent again, whole, from its first page, after the reset. No page, in-flight
entry or completion is lost: the extent FIFO frees its words only at
hand-off, the hand-off position and the count of pages handed off and not
completed are kept through a dev_clk reset alone, and the completion crossing
is not cleared by it.

8.4 Both together
-----------------

A reset of both domains together clears everything, including the dev side
count and the hand-off position. The block then no longer knows which frames
the device still uses, so both domains may be reset together only while the
device holds no page of the block, or together with a reset of the
controller and the device.

The recovery of section 8.2 also follows a reset of both domains. The dev
side count is already zero, so recovery ends a few core_clk cycles after
core_rst_n rises, once that zero has crossed to core_clk. Until then
victim_tready stays low and every reuse request is answered with hold, as
in section 8.2.

9 Ordering rules
================

The outcome wherever two requests meet one address or resource is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two victims with one block address
     - handed off in arrival order, always in different extents
   * - victims with different addresses in one bin and one generation
     - handed off in address order
   * - victims in different bins or generations
     - order free, subject to the watermark rule
   * - reuse request for a frame while its entry is inserted in the same cycle
     - answered hold
   * - reuse request for a frame while its entry is cleared in the same cycle
     - answered free
   * - reuse request for a frame whose page is in the store or a bin
     - answered free; the controller pins the frame by its own record until hand-off
   * - reuse request for a frame held by an in-flight entry
     - answered hold
   * - store write and store read in one cycle
     - served by different banks; no visible effect
   * - run buffer write and merge read in one bin
     - the read goes first; no visible effect
   * - configuration beat between victims
     - takes effect after every earlier victim is in its bin
   * - watermark lower than the stored one
     - ignored, ERROR_STATUS bit 4
   * - completion for a tag not in flight
     - dropped and counted
   * - malformed victim beat
     - dropped and counted

A reuse request accepted in cycle n is answered in cycle n+3, with
reuse_response_valid high for one cycle. The answer reflects the in-flight
table as updated by every insert and clear up to and including cycle n+1.

10 Throughput
=============

The block takes one beat per core cycle on the victim stream and offers one
page per dev cycle on the extent stream. Over traffic spread across bins it
sustains one page per two core cycles, measured from the first victim
accepted to the last page handed off in steady state, at every
EXTENT_BOUNDARY setting.

The top-level testbench measures the sustained rate on the RTL of version
1.1 at three boundary settings, as given in the following table. Each run
fails above 2.0 core cycles per page.

.. list-table::
   :header-rows: 1

   * - EXTENT_BOUNDARY
     - Core cycles per page
     - Testbench run
   * - 5 (32 pages)
     - 1.672
     - workload, seed 1
   * - 4 (16 pages)
     - 1.569
     - boundary, seed 11
   * - 0 (1 page)
     - 1.587
     - boundary, seed 11

Traffic confined to one bin is bounded at one page per two core cycles,
because every page is written once and read once on that bin's single-port
run buffer. The testbench's one_bin run reports 3.122 core cycles per page
for such traffic (bench_one_bin_cycles_per_page). That run offers a victim
in every core cycle to one bin, with the watermark 100 core cycles behind
acceptance and the drain registers at their reset values. Each generation
closes at eight runs (64 victims) and can drain only when the watermark
reaches its last victim, 100 cycles later. A bin holds one closed
generation, so the open one fills the bin's remaining regions in that time
and the victim stream stalls for about 142 of every 210 cycles. The figure
therefore adds the watermark delay of each generation to the single-port
bound.

The in-flight table has 64 entries. An entry is allocated when its page is
written into the extent FIFO and cleared about 8 core cycles after its
completion. At the sustained rate of 0.4 pages per ns, 64 entries cover a
mean lifetime of 160 ns. A page of a 32-page extent spends on average about
40 ns waiting for the rest of its extent at the sustained rate, 5 ns in the
crossing and 32 ns on the extent stream before its hand-off, so the rate is
sustained while the mean time from hand-off to completion stays below 75 ns.
For single-page extents the bound is about 145 ns.
