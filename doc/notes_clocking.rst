========================
Clocking and reset notes
========================

1 Clock controller
==================

Each PLL clock reaches its domain through its own on-chip clock controller
(``vws_occ``), one for core_clk and one for dev_clk, placed by the west edge
next to the clock pins. A controller holds a pulse gate and a glitch-free
clock multiplexer. The pulse gate is an ICG cell (``vws_clock_gate``) on the
PLL clock, whose enable comes from the register ``pulse_enable``. The
multiplexer passes either the gated PLL clock or scan_clk::

    clock_out = (pulse_clock and pll_select) or (scan_clock and scan_select)

Each select is a flip-flop clocked on the falling edge of the clock that it
gates. A select therefore changes only while its clock is low, and every pulse
on ``clock_out`` is a whole pulse of one of the two clocks. ``clock_out`` is the
root of the domain's clock tree, so every register, SRAM clock pin and clock
gate of the domain sits behind the controller.

The ports are listed in the following table.

==================  =========  ============  ==============================================
Port                Direction  Timing        Function
==================  =========  ============  ==============================================
pll_clock           input      clock         core_clk or dev_clk from its PLL
scan_clock          input      clock         scan_clk
reset_n             input      asynchronous  raw domain reset (core_rst_n or dev_rst_n)
test_mode           input      scan_clk      test mode, held during a test
test_scan_enable    input      scan_clk      shift when high in test mode
test_trigger        input      scan_clk      a rising edge requests one launch and capture
clock_out           output     clock         domain clock
==================  =========  ============  ==============================================

1.1 Modes
---------

The mode is set by test_mode and test_scan_enable as shown in the following
table. The last three columns give the register values once the mode has been
entered.

=======  =========  ================  ===========================  ==========  ===========  ============
Mode     test_mode  test_scan_enable  clock_out                    pll_select  scan_select  pulse_enable
=======  =========  ================  ===========================  ==========  ===========  ============
func     0          0                 PLL clock at full rate       1           0            1
shift    1          1                 scan_clk                     0           1            0
capture  1          0                 two PLL pulses per trigger   1           0            0
=======  =========  ================  ===========================  ==========  ===========  ============

In capture mode the rising edge of test_trigger is synchronized into the PLL
domain by two flip-flops and detected. ``pulse_enable`` is then high for
exactly two PLL cycles, so the ICG passes one launch and one capture pulse in
consecutive PLL cycles. The ICG latches its enable while the clock is low, so
neither pulse can be cut.

1.2 Handshake between the two sides
-----------------------------------

The scan side opens only after the PLL domain has seen test_mode, which stops
the free-running PLL clock at the pulse gate. That fact (``test_mode_second``)
crosses into the scan domain through two flip-flops (``pll_held_first``,
``pll_held_second``) before it reaches ``scan_select``. It stays set while
test_mode is high, so a change between shift and capture costs no scan_clk
cycle.

The scan side closes on the falling edge of scan_clk that follows the last
shift edge, through a single falling-edge stage. test_scan_enable is driven
synchronously to scan_clk and changes in the high phase after a rising edge,
so that falling edge already sees it low, and the next rising edge of scan_clk
never reaches the registers. A rising-edge stage in front of ``scan_select``
would pass that edge, and every register would capture functional data before
the launch pulse.

The PLL side of the select is asynchronous to the PLL clock. It is
synchronized by two rising-edge stages (``pll_request_first``,
``pll_request_second``) in front of the falling-edge stage ``pll_select``.
The state of the scan side crosses into the PLL domain through
``scan_closed_first`` and ``scan_closed_second``. A trigger is taken only with
the PLL side open and the scan side closed, and the pulse gate opens for
functional mode only once the scan side is closed. The multiplexer therefore
changes input only while both inputs are gated off.

The PLL must run whenever test_mode changes, because the handshake is clocked
by both clocks.

2 Flip-flops
============

The controller contains the 15 flip-flops listed in the following table. None
of them is on a scan chain, and all take the asynchronous controller reset
described in section 4.1.

==================  ================  ===========  ==============================================
Register            Clock edge        Reset value  Function
==================  ================  ===========  ==============================================
test_mode_first     pll_clock rise    0            test_mode synchronizer, first stage
test_mode_second    pll_clock rise    0            test_mode synchronizer, second stage
pll_request_first   pll_clock rise    1            PLL select request, first stage
pll_request_second  pll_clock rise    1            PLL select request, second stage
pll_select          pll_clock fall    1            PLL side of the multiplexer select
scan_closed_first   pll_clock rise    1            scan side closed, first stage
scan_closed_second  pll_clock rise    1            scan side closed, second stage
trigger_first       pll_clock rise    0            test_trigger synchronizer, first stage
trigger_second      pll_clock rise    0            test_trigger synchronizer, second stage
trigger_previous    pll_clock rise    0            trigger edge detection
capture_pending     pll_clock rise    0            second cycle of the pulse pair
pulse_enable        pll_clock rise    1            pulse gate enable
pll_held_first      scan_clk rise     0            pulse gate held, first stage
pll_held_second     scan_clk rise     0            pulse gate held, second stage
scan_select         scan_clk fall     0            scan side of the multiplexer select
==================  ================  ===========  ==============================================

The five first stages (``test_mode_first``, ``pll_request_first``,
``scan_closed_first``, ``trigger_first`` and ``pll_held_first``) take
asynchronous data, and the timer treats scan_clk and the PLL clocks as
asynchronous. ``pll_select`` samples ``pll_request_second`` half a PLL cycle
after it is launched, and ``scan_select`` samples test_mode and
test_scan_enable half a scan_clk cycle after the rising edge that launches
them.

2.1 Select flip-flops and case analysis
---------------------------------------

``pll_select`` and ``scan_select`` carry the multiplexer select. Synthesis
names each flip-flop instance after its register, for example
``pll_select$_DFF_NN1_`` and ``scan_select$_DFF_NN0_`` inside each controller
instance, so the constraints find them by the register name within the two
controller instances. Both are mapped to DFFASRHQNx1, which has only the
inverted output QN. The value set on QN is therefore the inverse of the
register value, as given for each mode in the following table.

=======  ==========  ===========  =================  ==================
Mode     pll_select  scan_select  QN of pll_select   QN of scan_select
=======  ==========  ===========  =================  ==================
func     1           0            0                  1
shift    0           1            1                  0
capture  1           0            0                  1
=======  ==========  ===========  =================  ==================

With these values the timer sees only the PLL clock at the registers in func
and capture mode, and only scan_clk in shift mode. ``pulse_enable`` is never
set by case analysis, because OpenSTA passes no edge through an ASAP7 ICG
whose enable is held at 1. The multiplexer gates are checked as AND-type clock
gates, and both selects are launched by the falling edge of the clock that
they gate.

3 Test sequencing
=================

The test inputs are driven by the chip test controller on scan_clk (10 ns).
The rules that the controller needs are listed in the following table. The
unit testbench drives every test input between 0.5 ns and 4 ns after a rising
edge of scan_clk.

==============================================  ====================================================
Event                                           Rule or response
==============================================  ====================================================
test_mode, test_scan_enable, test_trigger       change in the high phase of scan_clk after a
                                                rising edge
func to shift (both inputs rise)                the third rising edge of scan_clk is the first
                                                shift edge, the first two do not pass
capture to shift (test_scan_enable rises)       the next rising edge of scan_clk is the first
                                                shift edge
shift to capture (test_scan_enable falls)       no further scan_clk edge passes until
                                                test_scan_enable rises again
test_trigger rises                              at least one scan_clk cycle after
                                                test_scan_enable falls or test_mode rises
launch pulse                                    three to four PLL cycles after test_trigger rises
capture pulse                                   one PLL cycle after the launch pulse
test_trigger high and low                       at least one scan_clk cycle each
test_scan_enable rises                          at least one scan_clk cycle after test_trigger rises
trigger in shift mode                           ignored, no PLL pulse
test_mode falls                                 PLL clock at full rate by the next rising edge of
                                                scan_clk, which keeps running until then
test_trigger in func mode                       held low
==============================================  ====================================================

The pulse pair ends within 5.5 PLL cycles of the trigger (6.9 ns on
core_clk, 5.5 ns on dev_clk), so the pairs of both controllers are over before
test_scan_enable may rise again. The load, capture and unload sequence of one pattern is shown below.
Edge 0 is the last shift edge of the load and edge 4 the first shift edge of
the unload. Edges 1 to 3 do not reach the registers, and L and C are the
launch and capture pulses of the PLL clock::

    scan_clk edge       0     1     2     3     4
    scan_clk          __/~~\__/~~\__/~~\__/~~\__/~~\__
    test_scan_enable  ~~~~\_________________/~~~~~~~~~
    test_trigger      __________/~~~~~~~~~~~\_________
    clock_out         __/~~\_______LC___________/~~\__

4 Reset
=======

4.1 Controller reset
--------------------

The controller's flip-flops are reset asynchronously by reset_n while
test_mode is low (the reset pin is driven by reset_n or test_mode). Their
reset values select functional mode with the pulse gate open, so the PLL clock
reaches the domain at full rate during reset, and the synchronous resets of
the domain see clock edges. In functional mode every flip-flop already holds
its reset value when reset_n rises, with test_trigger low, so the release
changes no state and its recovery and removal timing does not matter.

In test mode the tester drives reset_n as data for the domain registers,
through the bypass of the reset synchronizers. The controller ignores it
there, because its reset state would run the PLL clock at full rate in the
middle of a test. The controller has no state loop, so after power-up in test
mode the inputs set it within three scan_clk cycles, with the PLL running.

Leaving test mode with reset_n low resets the controller at once and can cut
a scan_clk pulse. The test procedure therefore raises reset_n before
test_mode falls, or lowers test_mode while scan_clk is low.

4.2 Reset synchronizers
-----------------------

Each domain reset enters through ``vws_reset_sync``, and reaches the far side
of each crossing through another one on the far clock. The synchronizer
asserts its output as soon as reset_n falls and releases it on the second
rising edge of its clock after reset_n rises, or on the third when the release
falls close to an edge. In test mode its output follows reset_n directly.

Assertion needs no clock edge, only the minimum pulse width of the
DFFASRHQNx1 reset pin (35 ps to 80 ps at the slow corner). The synchronizers
are given one full cycle of each clock that they serve, as listed in the
following table. The specification's reset lengths, which also cover the
domain's pipelines and handshakes, are longer and govern.

=========  ========  ===================================  ======================================
Clock      Period    Minimum reset_n low time             Reset at the registers after release
=========  ========  ===================================  ======================================
core_clk   1.25 ns   1 cycle (1.25 ns)                    2 or 3 rising edges
dev_clk    1.00 ns   1 cycle (1.00 ns)                    2 or 3 rising edges
scan_clk   10.0 ns   none (no reset synchronizer)         not applicable
=========  ========  ===================================  ======================================

A reset that crosses to the other domain must meet the row of both clocks, so
the synchronizers alone need core_rst_n and dev_rst_n low for 1.25 ns. The
reset lengths are given in section 8.1 of the interface datasheet.

5 Clock gates and synchronizers
===============================

Every clock gate of the block is a ``vws_clock_gate``, which holds one
ICGx1_ASAP7_75t_R cell. The cell latches ``enable`` or ``test_enable`` while
the clock is low and passes whole pulses. The functional clock gates take
test_scan_enable on ``test_enable`` so that they are open during shift. The
pulse gate of the controller ties it low.

Every level crossing uses ``vws_sync``, two rising-edge flip-flops
(``first_stage``, ``second_stage``) per bit without reset. The output follows
the input after two or three rising edges, and each bit is synchronized on its
own, so a multi-bit value crosses only Gray-coded or held stable. The extent
FIFO's counts of extents written and handed off (``written_gray``,
``handed_gray``) step by one, except a jump to zero while the far side is in
recovery and tests it only for zero. Scan chains
never end on a ``first_stage`` flip-flop.
