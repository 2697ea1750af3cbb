.. ============================================================================
.. README.rst : table of the implementation runs
.. ============================================================================

==========
Run table
==========

Each run that decided something has a record beside this table. The file
signoff.csv beside it is written by ``signoff run --record`` and holds the
figures of the last recorded sign-off run (run 14, version 1.1 with four
RTL repairs). Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 3% setup
uncertainty. Figures before the clock tree use ideal clocks and estimated
wires. The runs are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of RTL
     - Stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01 first synthesis, 8 bins
     - 88d6887
     - synthesis
     -
     -
     -
     -
     -
     - 18,648
   * - 02 placement, 6 bins
     - 8279c7c
     - placement and repair
     - +0.1
     - 0
     - +0.5 (FF)
     - not run
     - not run
     - 17,909
   * - 03 clock tree and global route
     - 2da7c0d
     - global route (repair stopped)
     - -131.5 (CTS), -154 (GRT)
     - -2,983 (CTS)
     - +9.8 (FF)
     - 0
     - not run
     - 19,232
   * - 04 clock tree trials
     - b93e4a6
     - clock tree (trial copies)
     - not measured (insertion 408 ps core_clk, 292 ps dev_clk)
     - not measured
     - not measured
     - not run
     - not run
     - not measured
   * - 05 first full pass
     - b93e4a6
     - GDS and full sign-off
     - +0.4 (placed), +0.3 (CTS), -75.4 (GRT), -120.7 (routed, extracted)
     - -22,195 (routed)
     - -1.8 (FF, func); -22.6 (FF, shift output hold)
     - 0
     - 0 in the router; 8,114 M4.W.3 in sign-off
     - 13,145 cells, 32,516 die
   * - 06 wire estimate against extraction
     - b93e4a6
     - measurement on run 05's databases
     - placed estimate 104.5 ps optimistic on the worst 100 paths (platform RC), 5.7 ps with the measured RC
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 07 closure pass
     - ae3603d
     - GDS and full sign-off
     - +3.5 (placed), +0.4 (CTS), +2.9 (GRT, after the SLVT swap), +27.7 (routed, extracted)
     - 0 (routed)
     - -1.5 (FF, shift); -0.66 (FF, func)
     - 0
     - 0 in the router; sign-off drc passes
     - 81,891 synthesized cells, 32,516 die
   * - 08 release run of version 1.0
     - ae3603d
     - sign-off with the release bars on run 07's database
     - +27.7 (routed, extracted)
     - 0
     - -1.5 (FF, shift)
     - 0
     - passes
     - as run 07
   * - 09 ECO, clock tree and wire RC trials
     - ae3603d
     - trials on run 07's databases, none routed to the end
     - +0.2 (tree stage, new tree); +27.7 before and after the ECO repair (run 07, extracted)
     - 0
     - +4.1 after the ECO repair, before routing (run 07, extracted)
     - not applicable
     - not applicable
     - not applicable
   * - 10 closing run
     - ae3603d
     - GDS, ECO stage and full sign-off
     - +3.5 (placed), +0.2 (CTS), +6.6 (GRT), +24.9 (routed), +3.0 (after the ECO stage, extracted)
     - 0
     - -7.8 (FF, every mode, 24 scan-input endpoints)
     - 0
     - 0 in both routes; sign-off drc passes
     - 81,891 synthesized cells, 32,516 die
   * - 11 closing run, ECO stage on kept guides
     - ae3603d
     - GDS, ECO stage and full sign-off
     - +3.5 (placed), +0.2 (CTS), +6.6 (GRT), +24.9 (routed), +7.0 (after the ECO stage, sign-off)
     - 0
     - +8.3 (FF, shift); +8.6 (FF, func and capture)
     - 0
     - 0 in both routes; sign-off drc passes
     - 81,891 synthesized cells, 32,516 die
   * - 12 version 1.1, EXTENT_BOUNDARY as an ECO on version 1.0
     - ae3603d with eco/extent_boundary/rtl.patch
     - ECO on the final database, GDS and full sign-off
     - +21.5 (after the ECO route, extracted, flow constraints); +21.5 (sign-off)
     - 0
     - +6.8 (FF, every mode)
     - 0
     - 0 router violations; sign-off drc passes
     - 463 cells added and 193 removed by the ECO, 32,516 die
   * - 13 version 1.1 with three RTL repairs, first attempt
     - d0fdfe6
     - detailed route (stopped at the ECO stage)
     - +0.2 (CTS), +2.8 (GRT), +19.2 (routed, extracted)
     - 0
     - -1.5 (FF, 2 endpoints, routed)
     - 0
     - 0 router violations
     - 82,004 synthesized cells, 32,516 die; core_clk insertion 378.8 ps at GRT
   * - 13 version 1.1 with three RTL repairs, resistance-aware global route
     - d0fdfe6 (flow of 7b28cf9)
     - GDS, ECO stage and full sign-off
     - +0.6 (placed), +0.2 (CTS), +0.7 (GRT), +29.2 (routed), +39.1 (after the ECO stage, sign-off)
     - 0
     - +5.1 (FF, capture); +5.7 (func), +6.4 (shift)
     - 0
     - 0 in both routes; sign-off drc passes
     - 82,004 synthesized cells, 32,516 die
   * - 14 version 1.1, extent ended before an uncorrectable FIFO word with TLAST
     - 9e242d7 (flow of 7b28cf9)
     - GDS, ECO stage and full sign-off
     - +0.3 (placed), +0.7 (CTS), +8.4 (GRT), +11.2 (routed), +10.2 (after the ECO stage, sign-off)
     - 0
     - +6.7 (FF, every mode)
     - 0
     - 0 in both routes; sign-off drc passes
     - 82,057 synthesized cells, 32,516 die; core_clk insertion 348.6 ps
