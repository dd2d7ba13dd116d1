Spine floorplan from the node buses
===================================

The routed top of the whole runs had no cells in the spine east of about x = 330 um, over its whole height, and the spine was 140 um tall where the plan had 110 um. Everything stood west of the crossbar's east tree pair: tree banks 4 to 7 stood as two back-to-back pairs between the crossbar and the node pins of tiles 2, 3, 6 and 7, and bank 7 faced its pins east into the empty end, so its data came back over its own macro. Every node bus of the eastern tiles and the data of the eastern banks passed over those four macros, where only M6 runs east-west, or through the bands beside them.

We kept the crossbar column midway between the outer tiles' node pins, with the tree banks on both sides, the edge queue and vertex table in the west next to their ports, and the load port in the crossbar column under its north-edge pins. What changed is that every tree bank now stands alone with its pins towards the crossbar, and the crossbar column takes the width that the west columns leave. Each option was taken from the floorplan through global routing (``make top-grt``, RTL of commit b0f27e0, the tile's views of the whole runs, four threads) and judged there. The worst node-bus path is the least setup slack at SS of the four hops between the tiles' node pins, the spine's link registers and the crossbar's registers, which the stage report now lists.

.. list-table::
   :header-rows: 1

   * - option
     - spine (um)
     - die (um)
     - overflow after repair (tracks on edges)
     - wire length (um)
     - worst node-bus path (ps)
     - WNS at SS (ps)
   * - 0: the whole runs' floorplan
     - 140.13
     - 466.56 x 358.29 (167,164 um2)
     - 245 on 219
     - 1,002,769
     - +252.5
     - +24.7
   * - 0 at 110 um
     - 109.89
     - 466.56 x 328.05 (153,055 um2)
     - 23,967 on 21,194, not removed in 100 rounds
     - 1,234,053
     - +205.2 (see below)
     - -100.1
   * - A: banks alone facing the crossbar, crossbar column 63 um, scheduler column 12 um
     - 109.89
     - 466.56 x 328.05 (153,055 um2)
     - 12,290 on 10,037 (7,159 before repair)
     - 1,250,889
     - +150.9
     - -139.2
   * - B: scheduler column 22 um, bank columns 6 um, crossbar column 31 um
     - 125.01
     - 466.56 x 343.17 (160,109 um2)
     - 884 on 844
     - 1,094,442
     - +232.0
     - +3.2
   * - C: as B with 10 um columns east of the crossbar
     - 119.88
     - 466.56 x 338.04 (157,716 um2)
     - 970 on 938
     - 1,109,647
     - +196.0
     - -11.3

Overflow is counted against the capacity after the flow's 25% layer adjustment, and in options 0, B and C every edge over it still has free tracks. The worst node-bus path of option 0 at 110 um leaves out the hop from the request link registers to the crossbar, which that run's report did not yet separate from the scan path to ``scan_out[6]`` (+99.8 ps).

Option 0 at 110 um reproduced the shortfall that made the spine taller. Its congestion map is solid over tree banks 4 to 7 and the column between banks 5 and 6, where two banks' pins and the return registers of tiles 2, 3, 6 and 7 shared 6 um. Option A halved the overflow at the same height, but what was left sat over tree banks 3, 4 and 5 and in the south band beside them, and the 12 um scheduler column pushed the edge table and admission logic out among the tree banks (their nets were among the overflowing ones). B gave the scheduler 22 um and the banks 6 um pin columns and went to 125 um, which left only the load bus at the north edge and the pin columns of banks 4 and 5. C widened the pin columns east of the crossbar, where the spine has room to spare, and went to 120 um with about the same overflow. Its tightest place is the load bus where it enters the channel between tiles 5 and 6, 116% of what detailed routing can fill, as in option 0 (option 0 read 116% there too).

C was taken on through detailed routing, the ECO, fill and the results (``make top``). Timing is from the flow's stage reports on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
     - router violations
   * - detailed route
     - -21.6
     -
     -
     - +6.9
     - 0
   * - ECO
     - +0.2
     - +30.7
     - +173.9
     - +6.9
     - 0

The spine east of tree bank 7 (x above about 356 um) still holds few cells, only the port registers of tiles 3 and 7 and the buses to them, because the tree banks must flank the crossbar and the rest of the logic is drawn to the west ports and the crossbar. The detailed router wrote 932,380 um of wire after the ECO, against 893,335 um on the whole runs' floorplan. The worst node-bus path is +190.0 ps after routing, from a response link register to tile 0's ``node_rsp_data[23]``. The miss after detailed routing was closed by the ECO's repair, and +0.2 ps is thin, so the next whole run must be watched for setup at SS. The floorplan check passes at 120 um (its spine bound is now 115 to 125 um) and still refuses a turned tile.

.. figure:: pictures/spine_floorplan.png

   The routed top with the 120 um spine, north up. The SRAMs have no layout in the kit and show empty: tree banks 0 to 3 face east and 4 to 7 face west into the crossbar column at the centre.

Not run: sign-off of this layout, flat timing and the flat drop, and a new TT view. The RTL of commit b0f27e0 was used, so the wider tile tags and credits and the deeper crossbar queues now being written were not in these runs. The floorplan finds its macros by their owners and the report finds the link registers from the tile pins, so neither depends on those widths. The ``make top`` call also rebuilt the tile's layout, because the stamps record the thread count and the tile's had been made at eight.
