Release 1.3 sign-off
====================

Both levels read SIGNOFF PASS with the release bars, and every step of the release passed: the final-netlist proofs with every x matched and the spares in, the simulations on the final netlists, flat timing and clock, the drop maps and the flat drop, the hand-off timing, the view check and the GDS rebuild check. Both levels now carry spare cells for metal-only ECOs, the top's global route left 22 tracks of overflow against 3,803, and the worst drop at the virus is 0.977% at the top (1.718% at release 1.2) and 0.226% in the tile. Three targets are missed and stand in ``signoff/pending``: the top's global route still ends with 22 tracks over the adjusted capacity (none asked), the tile has 625 hold buffers (at most 540 asked), and the spine's own power is 18.39 mW (at most 18.06 mW asked, and release 1.2's target of 16.9 mW).

Both levels were built anew from the RTL frozen at commit 4ffe4bb by one ``make release`` on a clean clone of commit b43d16f, at eight threads for layout and sign-off, on 24 December 2026 (from 06:35 to 07:49 UTC, 75 minutes). The call recorded each level's figures in ``runs/signoff.csv``, ran each level's whole sign-off with ``--release``, then the final-netlist proofs and the project's own scripts, and then the hand-off views, their timing and the GDS rebuild check. The "before" figures are those of record Release 1.2 sign-off (commit bcdf179). Power, cells and hold buffers by class come from ``make census`` on the release layouts and their whole sign-off runs. Trial builds named below were made at eight threads as well, each from a copy of the tile's views, and judged at global routing unless the text says otherwise.

What changed
------------

Spare cells. Both levels carry groups of tied-off spare cells for metal-only ECOs (specification, section Spare cells): 9 groups of four sets in each tile and 53 groups of one set at the top, every placeable site within 45 um of a group. The floorplan stage places them FIXED and dont_touch before any placement, from the rows, macros and taps that it finds, and each level's floorplan check holds the grid on the placed and the final layout. The tile's outline counts them: 68% of the synthesized cells and the spares gives a die of 107.19 um, against 106.65 um, and the top's die follows at 463.158 x 350.46 um.

Routing margin at the top. In release 1.2 global routing left 3,803 tracks of overflow after its repair, nearly all over the tree bank on each side of the crossbar and in the bands beside them, where every bus into the crossbar passes on M6 or in the bands. Judged at global routing on trial builds (specification, section Floorplan, table of arrangements):

- Banks 3 to 7 stand east of the node pins of tiles 2 and 6, in the east end that release 1.2 left empty, so tiles 2 and 6 reach the crossbar without crossing a bank. Bank 3 stands 25 um east of those pins: at 12 um its read data, which leaves the macro's west edge in the lowest 37 um, met tile 2's node bus in the south band.
- The spine is 134 um tall, with the macro row 2 um north of the middle and the macros west of the crossbar a further 2.7 um, since the south band there carries the tasks to the east tiles and the node buses of tiles 0 and 1 past tile 1's pins.
- The north channels have no rows, and the strip above the north tiles has no M2 to M5. The load bus's port buffers had gone into the channel between tiles 5 and 6, and global routing ran the bits along the die's edge to it. Load pins on the track of an M7 strap move to the nearest free track once the grid is built (22 pins).
- The first 2.7 um of the spine along each tile row has no rows, where every tile pin turns east or west.

Drop margin. The top's M8 and M9 straps are 1.4 um wide every 5 um for each net, against 1.6 um every 10 um. Signals stop at M7, so no M2 to M6 track is taken from the node buses or the test-unit rows, and no other strap changed at either level.

Tile hold margin. The tile's hold repair on estimated wires pads only the ends that miss (0 ps, against 2 ps); the routed ECO still holds every end to 5 ps on extracted wires.

Tried and dropped, each judged at global routing: padding of one site beside gates with five inputs or more (the crossbar's return multiplexers; 142 tracks, the overflow moved to bank 3's pin edge), a placement density of 0.55 or 0.50 (719 and 114), padding of every cell (128), M6 straps every 10.8 um instead of 5.4 um (58), the east banks mirrored so that their read data leaves at the top (38, the hot spot moved with it), strips of 4.05 um along the tile rows (37 and 55), spines of 130 and 136 um (150 and 138), and the macro row lifted without the east move (53). Global placement's routability option changed nothing at either call.

Sign-off
--------

.. code-block:: text

   edgecheck_tile
   PASS  bench        15 of 15 items passed, 224 s
   PASS  ir           drop/VDD 0.22586 % (at most 0.64), drop/VSS 0.21829 % (at most 0.64)
   PASS  mutants      26 of 30 caught over all modules (86.7%), 17 of 20 in control logic (85%)
   PASS  clocks       port_skew/func/SS/core_clk 0.014981 ns (at most 0.0476); slew/func/TT 26.239 ps (at most 60)
   figures: synth_cells=35734 die_area_um2=11490 cell_area_um2=7851.4 power_mw=7.6029 setup_slack_ns=0.020032 hold_slack_ns=0.004152
   SIGNOFF PASS edgecheck_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   edgecheck
   PASS  electrical   13 of 13 items passed, 250 s
   PASS  ir           drop/VDD 0.97714 % (at most 1.76), drop/VSS 0.81786 % (at most 1.76)
   PASS  mutants      27 of 30 caught over all modules (90%), 18 of 20 in control logic (90%)
   PASS  clocks       port_skew/func/SS/core_clk 0.013903 ns (at most 0.0476); slew/func/TT 27.399 ps (at most 60)
   figures: synth_cells=45472 die_area_um2=1.6232e+05 cell_area_um2=9197.5 power_mw=161.81 setup_slack_ns=0.02233 hold_slack_ns=0.004092
   SIGNOFF PASS edgecheck: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

A first call of ``make release`` on commit 855f410 (05:14 to 06:33), with bank 3 12 um east of tile 2's node pins and the west macros not lifted, passed everything but the top's electrical check: ``port_buffers 1 ports meet logic with no buffer or pad between: verdict_ready``, whose buffer setup repair had taken out in placement. Commit b43d16f moved the macros (54 tracks of overflow to 22) and b129124 has the top's routed ECO restore such buffers (verdict_ready's and scan_en's here); the release call above is on b129124.

Before and after
----------------

Power is at TT under the workload's window, as sign-off's activity gives it; the spine's rows are the router's power analysis on sign-off's inputs (``make census``), without the tiles' and SRAMs' configured figures. Release 1.3's bars are release 1.2's figures, plus the spares' area and power where the row says so, and for hold buffers plus 5%.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.2
     - tile 1.3
     - top 1.2
     - top 1.3
   * - spare cells (groups, cells, area, leakage)
     - none
     - 9, 720, 84.0 um2, 0.0007 mW
     - none
     - 53, 1,060, 123.6 um2, 0.0010 mW
   * - global-route overflow after repair (tracks)
     - 0
     - 0
     - 3,803
     - 22
   * - worst drop at the virus, VDD / VSS (sign-off)
     - 0.230% / 0.223%
     - 0.226% / 0.218%
     - 1.394% / 1.718%
     - 0.977% / 0.818%
   * - worst drop at 1.25 x the virus, flat engine, VDD / VSS
     - 
     - 
     - 2.035% / 2.351%
     - 1.351% / 1.166%
   * - setup at SS, sign-off
     - +22.6 ps
     - +20.0 ps
     - +17.5 ps
     - +22.3 ps
   * - hold, worst corner, sign-off
     - +4.6 ps
     - +4.2 ps (SS)
     - +4.9 ps
     - +4.1 ps (FF)
   * - setup at SS / hold at FF, flat engine
     - 
     - 
     - +4.8 / +5.3 ps
     - +10.9 / +5.1 ps
   * - power, whole level (sign-off)
     - 7.71 mW
     - 7.60 mW
     - 161.73 mW
     - 161.81 mW
   * - power, the spine's own cells (census)
     - 
     - 
     - 18.06 mW
     - 18.39 mW (bar 18.06 mW, missed)
   * - clock tree buffers and gates (census)
     - 2.88 mW
     - 2.79 mW
     - 6.46 mW
     - 6.80 mW
   * - cell area (sign-off)
     - 7,780.9 um2
     - 7,851.4 um2 (bar 7,864.9)
     - 9,104.4 um2
     - 9,197.5 um2 (bar 9,228.0)
   * - hold buffers
     - 515
     - 625 (bar 540, missed)
     - 2,783
     - 1,339 (bar 2,922)
   * - SLVT share of cells by count
     - 2.7%
     - 3.0%
     - 1.7%
     - 1.9%
   * - clock skew within a tile / across the engine at SS, flat
     - 
     - 
     - 29.3 / 60.7 ps
     - 32.7 / 59.8 ps
   * - insertion at SS (late derate), flat
     - 
     - 
     - 558.4 (597.0) ps
     - 535.2 (573.7) ps
   * - die
     - 106.65 um square
     - 107.19 um square
     - 461.322 x 335.34 um
     - 463.158 x 350.46 um

Hold buffers by path class at the top: input ports to registers 886 (1,215 at release 1.2), register to an SRAM 241 (433), between registers of different gates 53 (793), between gated and free registers 32 (66), scan inputs 96 (173), the rest 31. In the tile: input ports 454 (400), between gated and free registers 73 (14), scan inputs 60 (65), register to an output port 24 (28), the rest 14.

Spares
------

Each level's floorplan check held the grid on the placed and on the final layout: every group of the floorplan's record present, FIXED where it was put, of its mix, every input on its own group's tie net and no output connected, the spares within 2% of the cell area, and every row site (sampled on a 1 um grid) within 45 um of a group's centre. Every spare and tie net was still dont_touch at the final stage. The census counts them as a class of their own.

.. list-table::
   :header-rows: 1

   * - level
     - groups (grid, added)
     - sets a group
     - cells
     - area
     - share of the cell area
     - farthest site
     - leakage at TT
   * - tile
     - 9 (9, 0)
     - 4
     - 720
     - 84.0 um2
     - 1.07%
     - 35.1 um
     - 0.0007 mW
   * - top
     - 53 (34, 19)
     - 1
     - 1,060
     - 123.6 um2
     - 1.34%
     - 44.7 um
     - 0.0010 mW

Both final-netlist proofs matched every key point with the spares in, and refused the copies with one gate changed. The metal-only ECO stage and the base-layer comparison were run on release builds of this layout, not in the release call (``make tile-metal-eco-selftest`` and ``make base-layers-selftest`` in ``make ci``): the tile's example took the nearest free INV (31.0 um from its pins) and SDFH (3.1 um), routed 6 nets with no violation, left every instance and master as it was, and kept all 20 compared layers equal, and the stage refused a function no spare has, a missing net and a flop without a clock. The top's stage (``make top-metal-eco``) was run only on a scratch copy with four groups of its own.

Routing margin
--------------

Global routing at the 25% layer adjustment of release 1.2 (M2 to M7), tracks over the adjusted capacity by layer, first route and after the stage's repair:

.. list-table::
   :header-rows: 1

   * - layer
     - top 1.2, first
     - top 1.2, repaired
     - top 1.3, first
     - top 1.3, repaired
   * - M2
     - 572
     - 459
     - 4
     - 4
   * - M3
     - 14
     - 20
     - 0
     - 2
   * - M4
     - 1,155
     - 994
     - 11
     - 10
   * - M5
     - 1
     - 10
     - 1
     - 0
   * - M6
     - 2,161
     - 2,312
     - 7
     - 6
   * - M7
     - 4
     - 8
     - 0
     - 0
   * - total
     - 3,907
     - 3,803
     - 23
     - 22

The tile's global route ends with no overflow on any layer, first and after its repair, in release 1.3 as in release 1.2 (release 1.2's tile stage run again with the table printed). The top's 22 tracks lie on 22 gcell edges, every one with free tracks, scattered over the south band west of the crossbar and the corners of banks 3 and 4, with no more than 6 in any 20 um square. The router stops about two rounds after no edge is short of raw tracks, while the overflow against the adjusted capacity is still halving each round, so the target of none is missed and stands in ``signoff/pending``. Detailed routing ended with no violation at the route stage and after the routed ECO.

With release 1.1's tile outline (106.38 um, forced in a trial build of the tile from the same netlist and spares) the same top flow left 44 tracks at the first route and 29 after repair, with setup +26.1 ps at global routing. The top's die was then 459.756 x 348.84 um.

.. code-block:: text

   6_grt.log (release 1.3 top)
   [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
   7_route.log, 8_eco.log
   [INFO DRT-0199]   Number of violations = 0.
   2_floorplan.log
   floorplan: die 463.158 x 350.460 um (162318 um2), spine 133.920 um tall, channels 7.722 um, crossbar column 113.195 um at x 257.438 um

Drop
----

The drop at the virus, each level's own sign-off run, with the tiles' pins at the top loaded by the tile's per-pin currents (each tile configured at 7.71 mW):

.. list-table::
   :header-rows: 1

   * - rail
     - level
     - 1.2
     - 1.3
     - 1.3 bar (90% of the share)
     - worst place in 1.3
   * - VDD
     - top
     - 1.394%
     - 0.977%
     - 1.584%
     - edge-queue bank 0's pins (25.4, 159.2 um)
   * - VSS
     - top
     - 1.718%
     - 0.818%
     - 1.584%
     - edge-queue bank 1's pins (25.4, 201.8 um)
   * - VDD
     - tile
     - 0.230%
     - 0.226%
     - 0.576%
     - a leaf buffer of the tile's tree (29.8, 35.4 um)
   * - VSS
     - tile
     - 0.223%
     - 0.218%
     - 0.576%
     - a leaf buffer of the tile's tree (86.6, 14.6 um)

Release 1.2's top hot spot, VSS at a clock leaf buffer beside tree bank 6 (289.1, 173.3 um), lay in the thin top metals between the bumps and the spine. It was cleared by the one grid change of this release, M8 and M9 straps of 1.4 um every 5 um for each net instead of 1.6 um every 10 um, four straps of each net under every bump landing: on a trial build of the new floorplan without it the top read 1.24% and 1.38% (VDD and VSS), with it 1.06% and 0.76%. Signals stop at M7, so the change takes no M2 to M6 track from the node buses or the test-unit rows, nor any M7 track; the M5, M6 and M7 straps, the tiles' grids and the rails are those of release 1.2. Every layout judged here was built after that change, and the bank and clock-buffer moves of the floorplan came with it. The worst drop now lies at the edge queue's banks in the spine's west end, where the nearest bumps of each net stand about 35 um away. The flat engine at 1.25 times the virus reads 1.351% (VDD) and 1.166% (VSS) against the 2.7% asked, its tile cells at most 0.629% and 0.685%.

.. image:: pictures/ir_top_VSS_1_3.png
   :width: 380
   :alt: VSS drop map of the top at 1.25 times the virus, worst 1.022% at the edge queue

Maps: ``pictures/ir_top_VDD_1_3.png``, ``ir_top_VSS_1_3.png``, ``ir_tile_VDD_1_3.png``, ``ir_tile_VSS_1_3.png``, ``ir_flat_VDD_1_3.png`` and ``ir_flat_VSS_1_3.png`` (``make ir-maps`` and ``make flat-ir`` in the release call, at 1.25 times the virus).

Timing of the far banks and the node buses
------------------------------------------

Worst setup slack at SS on the final top (router's extraction, the top's func constraints), by tree bank and through the tile pins; the read paths end in the wrapper's BIST compare or a return register, the address paths start in the request queues:

.. list-table::
   :header-rows: 1

   * - bank
     - read
     - address
   * - 0
     - +244.3 ps
     - +34.2 ps
   * - 1
     - +231.8 ps
     - +40.9 ps
   * - 2
     - +176.3 ps
     - +85.7 ps
   * - 3
     - +223.8 ps
     - +111.6 ps
   * - 4
     - +128.2 ps
     - +115.7 ps
   * - 5
     - +83.7 ps
     - +73.3 ps
   * - 6
     - +59.6 ps
     - +95.8 ps
   * - 7
     - +52.9 ps
     - +23.8 ps

Bank 7, now at the east end, has the least slack on both its read and address paths. Every path through a tile's pins has +62.8 ps or more (tile 3's inputs, from its scan input); the longest node bus, tile 0's or 4's to the middle of the crossbar column, is 262.3 um by the floorplan check. The worst paths of the level are sign-off's and flat timing's in the table above.

Pictures
--------

.. image:: pictures/top_routed_1_3.png
   :width: 600
   :alt: the routed top, with its tiles, SRAMs, spine cells, the 53 spare groups outlined and the M6 and M7 wires

.. image:: pictures/tile_routed_1_3.png
   :width: 300
   :alt: the routed tile, with its cells, the 9 spare groups outlined and the M5 and M6 wires

The pictures are ``make top-routed-picture`` and ``make tile-routed-picture`` on the release layouts, with each spare group outlined in green.

Not run or not met
------------------

- Missed, in ``signoff/pending``: the top's global-route overflow (22 tracks, 29 with release 1.1's tile outline), the tile's hold buffers (625 against 540), the spine's own power (18.39 mW against 18.06 mW, and release 1.2's target of 16.9 mW).
- The tiles are still configured at release 1.2's 7.71 mW in the top's power and drop analysis, while the tile's own run measures 7.60 mW; with 7.60 mW the level's total would be about 0.9 mW lower. It was not changed, since the release had been called.
- The metal-only ECO stage was not run in the release call, and its top target only on a scratch copy; no ECO was timed through sign-off or proved.
- The bench's twelve runs took 18.8 s at the tile and 18.3 s at the top, each alone after the release call (``signoff run ... --only bench -j 8``, 07:50 UTC), against the 40 s bar, and 18.0 s and 16.7 s inside it. Release 1.2 read 14.2 s and 13.0 s alone; the cause of the difference was not looked for.
- The trial builds named above were judged at global routing, at one run each; the overflow moved by tens of tracks between runs that differed in one setting.
- The far-bank paths are timed on the router's extraction only in the table above, and by sign-off and flat timing as part of every path.
