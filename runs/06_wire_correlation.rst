.. ============================================================================
.. 06_wire_correlation.rst : wire estimate against extraction on run 05
.. ============================================================================

==============================================
Run 06: wire estimate against extraction
==============================================

1 Run
=====

Run 05 met setup at placement (+0.4 ps on core_clk at SS), read -75.4 ps at
global route and -120.7 ps after extraction. This run measures that gap on
run 05's own databases, without building anything new. Each estimate was
timed on the same netlist: the global route database, whose cells and places
are those of the routed block, and the placed database before the tree. Both
were timed with constraints/flow.sdc at SS in func mode, clocks propagated on
the routed netlist and ideal on the placed one. The reference is the SPEF of
the final database, extracted with the kit's rules as the fill stage does.

The worst 300 core_clk endpoints by extracted slack were compared, each with
its worst path. Net by net, the extracted resistance and capacitance were set
against the routed length on each layer (from the detailed route) and against
the Steiner length of the placement estimate. Per-layer figures are a least
squares fit over all 88,628 signal nets.

2 Per-layer RC
==============

The extracted resistance and capacitance per um of routed wire are listed in
the following table, beside the platform's layer values, which the global
route estimate uses. Lengths are of signal nets in the detailed route.

.. list-table::
   :header-rows: 1

   * - Layer
     - Length (um)
     - Share
     - R extracted (ohm/um)
     - R platform (ohm/um)
     - C extracted (fF/um)
     - C platform (fF/um)
   * - M2
     - 136,554
     - 24.8 %
     - 30.9
     - 46.2
     - 0.162
     - 0.185
   * - M3
     - 205,850
     - 37.4 %
     - 31.8
     - 36.3
     - 0.157
     - 0.154
   * - M4
     - 127,677
     - 23.2 %
     - 18.4
     - 20.3
     - 0.176
     - 0.189
   * - M5
     - 33,102
     - 6.0 %
     - 19.1
     - 19.3
     - 0.170
     - 0.172
   * - M6
     - 46,039
     - 8.4 %
     - 12.0
     - 11.9
     - 0.181
     - 0.176
   * - M7
     - 1,545
     - 0.3 %
     - 12.7
     - 12.5
     - 0.170
     - 0.147

Weighted by these shares, a routed um of signal wire has 26.0 ohm and
0.166 fF, against the platform's signal estimate of 32.3 ohm and 0.173 fF.
The wire itself is therefore not the cause. The detailed route has 1.0 million
vias on signal nets (1.8 per um of wire, 557,000 of them V2), which carry
54 % of the nets' extracted resistance, and each adds about 0.007 fF. The
placement estimate has no vias beyond 13 ohm at each pin. Global routing
placed 263,000 um on M2 where the detailed route has 137,000, and counted
548,000 vias.

3 Wire per net
==============

The extracted RC of each net was divided by the Steiner length of its
placement estimate, which gives the per-um figures that a placement estimate
would need. The populations are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Routed / Steiner length
     - C per Steiner um (fF)
     - R per Steiner um (ohm)
     - Placement C / extracted
     - Global route C / extracted
   * - all signal nets
     - 88,628
     - 1.05
     - 0.183
     - 52.3
     - 0.95
     - 1.15
   * - on the worst 300 paths
     - 890
     - 1.19
     - 0.234
     - 49.4
     - 0.74
     - 0.90
   * - merge order rows (240 of the 300 paths)
     - 677
     - 1.22
     - 0.243
     - 52.4
     - 0.71
     - 0.89
   * - clock nets
     - 2,085
     - 1.04
     - 0.176
     - 44.9
     - 0.99
     - 1.15

The worst paths run through the merge, where the router detours 22 % over
the Steiner length, against 5 % over the block. Their nets therefore carry a
third more capacitance than the placement estimate gives them, and half as
much again resistance. Global routing reads them closer (0.90 of the extracted
capacitance, 1.00 of the resistance), but its layer choice and via count
differ from the detailed route's, so it is still 40 ps optimistic.

On clock nets the platform's 51 ohm/um is what the leaf nets need, since they
reach the registers on M2 and M3 with many vias. The tree's delay, however, is
set by its M5 and M6 trunks, and with the flow's M5 and M6 values the
estimate read the insertion 12 to 15 ps above extraction at both ends of the
worst paths, with the same skew to 2 ps. The measured per-layer values of M5 and M6
agree with the platform's to 2 % in resistance and 3 % in capacitance.

4 Path correlation
==================

The estimated slack minus the extracted slack on the worst core_clk endpoints
is listed in the following table (ps, positive is optimistic). The new signal
RC is 52.3 ohm and 0.210 fF per um (section 5).

.. list-table::
   :header-rows: 1

   * - Estimate
     - Database
     - WNS
     - Mean, worst 50
     - Mean, worst 100
     - 84th percentile, worst 100
     - Within 15 ps, worst 100
   * - placement, platform RC
     - placed
     - +0.4
     - +110.7
     - +104.5
     - +113.5
     - 0 %
   * - placement, platform RC
     - routed
     - +0.3
     - +111.2
     - +106.0
     - +115.1
     - 0 %
   * - global route, platform RC
     - routed
     - -75.4
     - +40.8
     - +40.3
     - +49.2
     - 0 %
   * - placement, new RC
     - placed
     - -165.4
     - +11.2
     - +5.7
     - +20.0
     - 65 %
   * - placement, new RC
     - routed
     - -164.5
     - +10.6
     - +7.7
     - +19.3
     - 68 %
   * - extracted
     - routed
     - -120.7
     - 0
     - 0
     - 0
     - 100 %

On the worst 50 paths the platform's estimate gave 48 ps of wire delay and
1,008 ps in cells, against 88 ps and 1,082 ps extracted. The missing
capacitance slows the drivers more than the wires. The placed and the routed
netlists read alike, so the tree and the cells added after placement change
little on these paths.

The new RC is too pessimistic where the router does not detour. Of the 300
worst endpoints in the new estimate, 60 are the bins' open_maximum registers,
whose nets detour 2 % and carry 0.157 fF per Steiner um. They read 86 ps
slower than extracted, and 758 endpoints fail in the estimate against 375
after extraction. A single per-um figure cannot serve both populations. With
40 ohm and 0.210 fF the WNS came within 2 ps of extraction, but the worst 50
merge paths were left 34 ps optimistic.

5 Settings
==========

flow/wire_rc.tcl sets the signal wires to 52.3 ohm and 0.210 fF per um of
Steiner length, fitted to the worst paths, and the clock wires to the
measured M6 (horizontal) and M5 (vertical) values. It is to be sourced after
the platform's setRC.tcl wherever the flow estimates wires: in load_stage and
load_built.tcl, after the clock wiring. The platform's layer values are kept,
since the global route estimate's gap comes from its layer choice and via
count, not from them.

The margins left for the spread are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Repair
     - Setup margin (ps)
     - From
   * - placement (flow/repair.tcl)
     - 20
     - 84th percentile of the gap, worst 100, placed
   * - after the tree
     - 20
     - 84th percentile of the gap, worst 100, routed netlist

6 Not checked
=============

The flow was not rerun with these settings: run 07 still used the
platform's RC and a placement margin of 0 ps, and flow/wire_rc.tcl is not yet
sourced by any stage. Their effect on placement repair (run time, area, SLVT
share) is therefore not known. Hold was not correlated,
nor the fast corner. The figures rest on run 05, whose worst paths are in
the congested merge. After the change of the merge's head choice the
calibration must be measured again.
