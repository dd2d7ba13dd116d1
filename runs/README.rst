Runs
====

One row a run that decided something. WNS, TNS and hold are at SS from the flow's own timing unless the record says sign-off; area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - First synthesis
     - tile at 2, 3, 4 test units
     - synthesis
     - +19, +21, +6 (estimate)
     - 0
     -
     -
     -
     - 6,067, 6,466, 6,865
   * - First synthesis
     - spine
     - synthesis
     - met (estimate)
     - 0
     -
     -
     -
     -
   * - Tile from RTL to GDS
     - tile
     - GDS
     - +10.0 (sign-off +17.8)
     - 0
     - +9.9 (sign-off +9.6)
     - 0
     - 0
     - 7,618
   * - Top placement and the first clock tree
     - top
     - clock tree
     - -158 (edge_valid), then +1.2
     - -9,400, then 0
     - +4.4
     -
     -
     -
   * - Top from placement to GDS
     - top
     - GDS
     - +4.1 (sign-off +9.9)
     - 0
     - +10.0 at FF (sign-off +9.3)
     - 0
     - 0
     - spine cells 8,375
   * - First mutant run
     - top
     - bench and mutants
     -
     -
     -
     -
     -
     -
   * - Second mutant run
     - top
     - bench and mutants
     -
     -
     -
     -
     -
     -
   * - Flat timing of the engine (first run)
     - engine, flat
     - GDS
     - -133.3
     - -2,939.4
     - -42.5 (also at FF)
     -
     -
     -
   * - Flat timing of the engine (second run)
     - engine, flat
     - GDS
     - +18.1
     - 0
     - +26.5 (+8.7 at FF)
     -
     -
     -
   * - Flat timing of the engine (third run, with TT)
     - engine, flat
     - GDS
     - +18.1 (+134.0 at TT)
     - 0
     - +26.5 (+14.9 at TT, +8.7 at FF)
     -
     -
     -
   * - Whole sign-off at both levels
     - tile
     - GDS, whole sign-off
     - +27.6 (sign-off)
     - 0
     - +8.9 at FF (sign-off)
     - 0
     - 0
     - 7,930
   * - Whole sign-off at both levels
     - top
     - GDS, whole sign-off
     - +32.2 (sign-off)
     - 0
     - +9.5 at FF (sign-off)
     - 0
     - 0
     - 8,728 (spine)
   * - Clock margins
     - tile
     - final results
     - +10.9
     - 0
     - +9.5 at FF
     -
     -
     -
   * - Clock margins
     - top, and the engine flat
     - final results; flat insertion 534.8 ps (571.9 ps late)
     - +24.7
     - 0
     - +10.2 at FF
     -
     -
     -
   * - Top final-netlist proof
     - top
     - final netlist against its RTL: equivalent
     -
     -
     -
     -
     -
     -
   * - Flat drop of the engine
     - engine, flat
     - drop at 1.25 x virus: 1.973% (VDD), 1.790% (VSS)
     -
     -
     -
     -
     -
     -
   * - Spine floorplan from the node buses
     - top, 120 um spine
     - GDS
     - +0.2
     - 0
     - +6.9 at FF
     - 970 at global route, all on edges with free tracks
     - 0
     - spine cells 9,395
   * - Top slew ECO
     - top
     - GDS; sign-off slack and electrical
     - +2.7 (sign-off +13.5)
     - 0
     - +10.2 at FF (sign-off +10.1)
     -
     - 0
     -
   * - Workload cycles
     - eight tiles, RTL simulation
     - bench workload: 40.4 to 43.2% of cycles with every test unit busy before the walk change, 97.0 to 97.5% after; 23,322 tests and 7,758 bank reads per 1,000 cycles
     -
     -
     -
     -
     -
     -
   * - Tile final-netlist proof after the walk change
     - tile
     - final netlist against its RTL: no answer with every x matched; equivalent with an x free and synthesis's stages as hints
     -
     -
     -
     -
     -
     -
   * - Release 1.0 sign-off
     - tile
     - GDS, whole sign-off with the release bars: PASS
     - +21.7 (sign-off)
     - 0
     - +9.8 at FF (sign-off)
     - 0
     - 0
     - 7,843
   * - Release 1.0 sign-off
     - top
     - GDS, whole sign-off with the release bars: PASS
     - +13.5 (sign-off)
     - 0
     - +10.1 at FF (sign-off)
     - 0
     - 0
     - 9,495 (spine)
   * - Release 1.0 sign-off, first call (commit 76d6b59)
     - engine, flat
     - flat timing, clock and drop; hand-off timing: hold -5.7 at FF on six verdict outputs with the hand-off parasitics
     - +2.6 (+10.8 on the hand-off parasitics)
     - 0
     - +0.2 at FF (-5.7 on the hand-off parasitics)
     -
     -
     -
   * - Release 1.0 sign-off
     - engine, flat
     - flat timing, clock at SS and FF, and drop; hand-off timing met at every corner in both modes
     - +2.6 (+10.8 on the hand-off parasitics)
     - 0
     - +10.2 at FF (+9.8 on the hand-off parasitics)
     -
     -
     -
   * - Tile functional ECO
     - tile
     - release 1.0's layout with 11 new cells and 22 rerouted nets; final netlist proved against the present RTL, every x matched
     - +10.4 (sign-off; +1.5 in the flow)
     - 0
     - +9.8 at FF (sign-off)
     -
     - 0
     - 7,844
   * - Release 1.1 sign-off
     - tile
     - GDS, whole sign-off with the release bars: PASS
     - +10.4 (sign-off)
     - 0
     - +9.8 at FF (sign-off)
     - 0
     - 0
     - 7,844
   * - Release 1.1 sign-off
     - top
     - release 1.0's layout, timed with the present tile views; whole sign-off with the release bars: PASS
     - +13.5 (sign-off)
     - 0
     - +10.1 at FF (sign-off)
     - 0
     - 0
     - 9,495 (spine)
   * - Release 1.1 sign-off
     - engine, flat
     - flat timing, clock at SS and FF, and drop; hand-off timing met at every corner in both modes
     - +1.5 (+9.8 on the hand-off parasitics)
     - 0
     - +10.2 at FF (+9.8 on the hand-off parasitics)
     -
     -
     -
   * - Power and area of release 1.1
     - tile and top
     - release 1.1 rebuilt from its commit; power, cells and hold buffers by class
     - +10.4 / +13.5 (sign-off)
     - 0
     - +9.8 / +10.1 at FF (sign-off)
     - 0
     - 0
     - 7,844 / 9,495
   * - Release 1.2 sign-off
     - tile
     - GDS, whole sign-off with the release bars: PASS
     - +22.6 (sign-off)
     - 0
     - +4.6 at FF (sign-off)
     - 0
     - 0
     - 7,781
   * - Release 1.2 sign-off
     - top
     - GDS, whole sign-off with the release bars: PASS
     - +17.5 (sign-off)
     - 0
     - +4.9 at FF (sign-off)
     - 0
     - 0
     - 9,104 (spine)
   * - Release 1.2 sign-off
     - engine, flat
     - flat timing, clock at SS and FF, and drop; hand-off timing met at every corner in both modes
     - +4.8 (+12.8 on the hand-off parasitics)
     - 0
     - +5.3 at FF (+4.6 on the hand-off parasitics)
     -
     -
     -
   * - Release 1.3 sign-off
     - tile
     - GDS with 9 spare groups, whole sign-off with the release bars: PASS
     - +20.0 (sign-off)
     - 0
     - +4.2 at SS (sign-off)
     - 0
     - 0
     - 7,851
   * - Release 1.3 sign-off
     - top
     - GDS with 53 spare groups, whole sign-off with the release bars: PASS
     - +22.3 (sign-off)
     - 0
     - +4.1 at FF (sign-off)
     - 22
     - 0
     - 9,197 (spine)
   * - Release 1.3 sign-off
     - engine, flat
     - flat timing, clock at SS and FF, and drop; hand-off timing met at every corner in both modes
     - +10.9 (+14.4 on the hand-off parasitics)
     - 0
     - +5.1 at FF (+4.1 on the hand-off parasitics)
     -
     -
     -
   * - Release 1.4 sign-off
     - tile
     - GDS from the mended RTL, whole sign-off with the release bars: PASS
     - +21.9 (sign-off)
     - 0
     - +4.6 at FF (sign-off)
     - 0
     - 0
     - 7,870
   * - Release 1.4 sign-off
     - top
     - GDS from the mended RTL, whole sign-off with the release bars: PASS
     - +21.8 (sign-off)
     - 0
     - +3.4 at FF (sign-off)
     - 5
     - 0
     - 9,085 (spine)
   * - Release 1.4 sign-off
     - engine, flat
     - flat timing, clock at SS and FF, and drop; hand-off timing met at every corner in both modes
     - +8.7 (+15.4 on the hand-off parasitics)
     - 0
     - +5.1 at FF (+3.4 on the hand-off parasitics)
     -
     -
     -
