.. ============================================================================
.. README.rst : table of the implementation runs
.. ============================================================================

==========
Run table
==========

Each run that decided something has a record beside this table. Timing is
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
