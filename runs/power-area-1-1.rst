Power and area of release 1.1
=============================

This is the "before" of release 1.2. Both levels of release 1.1 were rebuilt on 23 December 2026 from a clean clone of commit 13bd9a8 (``make tile top``, eight layout threads, the thread count of the release call). The rebuild matches the release record: 1,511 and 4,744 cells named ``hold*`` in the tile's and the top's final netlists, cell area 7,844.4 and 9,494.7 um2, and sign-off's power check read 8.3421 mW at the tile and 167.55 mW at the top, as in record Release 1.1 sign-off. Power came from ``signoff run ... --only power,size,placement`` at each level (the top's run took the tile's power report from the tile's run). The tables come from ``make census`` run on those layouts and runs, that is from ``flow/power/power_groups.tcl``, ``flow/power/cell_classes.tcl`` and ``flow/check/hold_census_tile.tcl`` / ``hold_census_top.tcl``.

Power
-----

Power is the router's power analysis at TT on the inputs of sign-off's power run: its TT extraction, its port file and its activity, which sign-off counts from the bench's workload between 6,420 and 9,549 ns (RTL simulation without cell delays, so glitches are left out). Every instance of sign-off's own per-instance table was found in the layout, and the totals agree to 0.001% at the tile and 0.097% at the top. The register clock pins are the registers' internal power computed again with every other register pin at zero toggles. Register data is the rest of their internal power and their switching power. Leakage stands in its own rows.

.. list-table::
   :header-rows: 1

   * - group, mW
     - tile
     - top
   * - clock tree buffers and gates
     - 3.320
     - 6.231
   * - register clock pins
     - 2.263
     - 5.848
   * - register data
     - 0.732
     - 1.338
   * - combinational logic
     - 1.718
     - 4.848
   * - hold buffers
     - 0.111
     - 0.330
   * - leakage, LVT
     - 0.063
     - 0.083
   * - leakage, SLVT
     - 0.136
     - 0.184
   * - SRAMs, from their Liberty
     -
     - 41.968
   * - top nets driven by the tiles
     -
     - 0.059
   * - SRAMs, configured (12 x 3.0 and 2 x 2.0 mW)
     -
     - 40.0
   * - tiles, configured (8 x 8.34 mW)
     -
     - 66.72
   * - total
     - 8.342
     - 167.61

The spine's own cells take 18.86 mW (the top's 60.89 mW of instances less the SRAMs' 41.97 mW and the tile nets). The SRAM and tile figures that sign-off's configuration adds are taken as given. Sign-off's top figure of 167.55 mW leaves out the 0.059 mW that the router puts on the top's nets driven by tile outputs.

The clock takes most of the tile: 3.32 mW in its tree and 2.26 mW at the register clock pins, against 2.45 mW for all data. The three largest masters by dynamic power are the scan flop SDFHx1 (10,962 cells, 2.71 mW), the tree's BUFx12f, LVT (164 cells, 1.06 mW) and SLVT (943 cells, 0.68 mW), and BUFx24 (26 cells, 0.63 mW).

Hold buffers by path class
--------------------------

Each chain of hold buffers is classed by the worst hold path at FF through its first buffer, on the final netlist and its extraction (a chain that starts at a buffer not driven by another and takes every hold buffer behind it). A register's gate is the clock gate that its clock pin reaches back through buffers, or none.

.. list-table::
   :header-rows: 1

   * - path class
     - tile
     - top
   * - spine register to a tile input
     -
     - 1,176
   * - input port to a register
     - 821
     - 1,190
   * - register to an output port
     - 37
     - 81
   * - gated register to a register of another gate
     - 17
     - 1,144
   * - between gated and free registers
     - 380
     - 121
   * - free to free
     - 17
     - 28
   * - register to an SRAM
     -
     - 489
   * - tile output to a register
     -
     - 140
   * - scan input, registers of one gate
     - 30
     - 58
   * - scan input, registers of different gates or none
     - 209
     - 317
   * - total
     - 1,511
     - 4,744

The top's classes are close to those of record Clock margins, counted there by a different script on another netlist (1,204, 1,202 and 1,185 in the first three spine classes). This count follows each chain's worst path to its end, so most of what record Clock margins had as ending in logic falls into the register and SRAM classes here. At the top, 558 of the 1,144 buffers between gates run from a tree bank's return words into its tile link's response registers. At the tile, every input port chain ends in ``u_ports``, all of the inputs' registers are free (no gate), and the tile's ports take 15 ps at the earliest after the tile's mean arrival.

Cells and cell area
-------------------

.. list-table::
   :header-rows: 1

   * - class
     - tile cells
     - tile um2
     - top cells
     - top um2
   * - registers
     - 11,293
     - 4,128.8
     - 11,768
     - 4,289.9
   * - clock tree (buffers, gates, the top's 159 lockup latches)
     - 1,368
     - 468.7
     - 1,801
     - 409.8
   * - hold buffers
     - 1,511
     - 125.8
     - 4,744
     - 393.0
   * - logic
     - 26,196
     - 3,121.1
     - 42,521
     - 4,402.0
   * - cell area
     - 40,368
     - 7,844.4
     - 60,834
     - 9,494.7

Tap, fill and decap cells and the macros stand outside the cell area, as in sign-off's figure, which both totals equal. The SLVT share is 13.9% of the tile's cells (8.8% of their area) and 15.5% of the spine's (13.1%), where the specification allows 28%. In the tile 939 of the tree's 1,119 buffers are SLVT.
