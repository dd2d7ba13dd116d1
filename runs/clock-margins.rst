Clock margins
=============

The slowest tile flop's clock arrived 647.0 ps after the clock pin with the late derate (602.9 ps without), 3 ps inside the 650 ps limit, and the spine held 4,577 hold buffers. We aimed for at least 30 ps in hand (620 ps derated) with both skew limits kept, and for fewer hold buffers through the tree rather than through hold margins.

Both levels were rebuilt at four threads from the scripts before and after the change (RTL of commit b0f27e0), each through detailed routing, the routed ECO and the final results, and the engine was then measured flat with ``make flat-clock``. The rebuild before the change gave the flat clock figures of record Flat timing of the engine (second run) and the same 4,577 hold buffers, and the "before" figures below are that rebuild's.

Insertion
---------

Most of the insertion was in buffers, not wire. The trunk from the corner to the root had eight buffers about 45 um apart, each 22 to 25 ps at SS with almost nothing of it in the wire, and the tile's tree was seven to eight levels deep. In the tile nearly every flop is gated, and the builder reached the first gate 145 ps after the pin and then spent about 110 ps behind the two widest gates (1,188 and 888 registers), padding the rest of the tree to match.

Two changes, with the spine's three delay buffers left as they were:

- The tile builds its gated branches first, with 16x and 24x buffers, and then the main tree, which counts the delay behind each gate. The tree from the pin is 212 to 234 ps instead of 237 to 252 ps, five to seven levels.
- The top's trunk takes a buffer about every 90 um, four to the root instead of eight. A 90 um stage takes about 30 ps, and the root's clock comes at 146 ps (early, SS) instead of 200 ps.

.. code-block:: text

   make flat-clock, before
   core_clk   spine         9240    538.4    555.4    572.5     34.2
   core_clk   u_tile_7     11835    576.0    586.2    602.9     26.9
   PASS core_clk largest insertion 602.9 (late 647.0) at u_tile_7/u_ports.node_rsp_word_q[0]$_DFF_P_/CLK, limit 650

   make flat-clock, after
   core_clk   spine         9240    481.8    504.4    534.8     53.0
   core_clk   u_tile_3     11835    498.0    509.3    523.9     25.9
   core_clk   engine      103920    478.3    499.4    534.8     56.5
   PASS core_clk largest insertion 534.8 (late 571.9) at u_tree.g_return[6].return_word[1]$_DFF_P_/CLK, limit 650

The late insertion is now 571.9 ps, 78 ps inside the limit. The latest flop is a spine register, and the spine's spread grew from 34 to 53 ps on the new top netlist, so the spine now sets the insertion.

Hold buffers
------------

We counted the hold buffers of the routed top by the register or port that starts and ends the path they sit on (a script outside the flow, run at FF on the ECO stage):

.. list-table::
   :header-rows: 1

   * - path
     - before
     - after
   * - spine register to a tile input
     - 1,293
     - 1,204
   * - input port to a spine register
     - 1,223
     - 1,202
   * - gated register to a register of another gate
     - 751
     - 1,185
   * - between gated and free registers
     - 67
     - 155
   * - free to free (pclk included)
     - 291
     - 396
   * - register to an SRAM
     - 156
     - 80
   * - ending in logic, start not traced
     - 796
     - 822
   * - other
     -
     - 36
   * - total
     - 4,577
     - 5,080

Paths between gated and free branches hold few of them. The largest groups are the spine's link registers into the tiles, whose input hold time is the tile's own clock latency (117 ps at FF before the change), and the input ports, whose minimum delay counts from the mean arrival and whose capture clock carries the 5% derate over the whole insertion. Among the gated paths, 644 of the 1,185 run from a tree bank's return words to its tile link's response registers, two gates that stand a few um apart but sit on different branches of the register tree.

The register tree itself is as the plan had it not be. Each gate stands at the median of its registers, but the eight edge-table slot gates each clock 261 registers spread over about 150 by 117 um, so their branches take 135 to 204 ps (120 to 156 ps after the change), and the builder reaches them 175 ps (160 ps) before its last register and pads everything else to match: 8 to 10 levels and 268 buffers (6 to 9 and 228), of which 134 have a single load in both. It also builds every gated branch of SLVT buffers while the register tree and the free branches are LVT, so the balance made at SS does not hold at FF.

None of the changes that we tried in the tree lowered the count. On one netlist, the hold buffers that the tree stage put in:

.. list-table::
   :header-rows: 1

   * - tree
     - hold buffers at the tree stage
   * - as committed
     - 2,446
   * - trunk buffers every 45 um
     - 2,424
   * - gated branches of LVT buffers only
     - 2,374, and the spine 25 ps later
   * - the same, with two delay buffers
     - 2,713
   * - two delay buffers ahead of the register root
     - 3,534
   * - four delay buffers
     - 2,385, setup -55.7 ps
   * - gates within 25 um and 10 ps of each other under one buffer
     - 2,007, but 3,736 more at global routing (5,900 in the end)

On the earlier netlist, with the 90 um trunk, 16x and 24x buffers in the gated branches gave 2,597 against 2,012, and the slot gates moved under a buffer of their own at the register root gave 4,039. One tree pass for the gated and register nets together left them unbalanced (4,344 against 2,102, with the 45 um trunk). The cure for a gate whose registers span the spine is a copy of the gate beside each group of its registers. The builder's own option for it changed nothing, since each gated net is built from its gate, and a copy made by hand (one gate split in two) left both levels' final-netlist proofs without an answer (INCONCLUSIVE), so no copy was kept. The count rose from 4,577 to 5,080 with the new tile view, which changed the top's synthesis (43,742 cells instead of 43,882) and placement; on one netlist the trunk change alone moved it by 22 buffers.

Timing
------

Worst slack in ps from the flow's own stage reports (SS max, SS min, FF max, FF min). TNS is 0 at every stage after the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - top before
     - top after
     - tile before
     - tile after
   * - clock tree (both corners)
     - -1.2 setup, +5.5 hold
     - -28.1 setup, +5.8 hold
     - +22.8, +12.7, +205.2, +5.3
     - +29.2, +10.1, +205.9, +5.9
   * - global route
     - +24.7, +26.1, +178.5, +8.2
     - +21.7, +30.4, +164.1, +8.1
     - +18.8, +24.0, +197.8, +7.6
     - +10.9, +28.7, +191.6, +7.9
   * - detailed route
     - +18.3, +17.9, +212.2, +7.7
     - +24.7, +25.6, +211.2, +2.1
     - +55.9, -1.5, +273.6, -6.7
     - +55.1, +3.4, +270.5, -3.9
   * - routed ECO
     - +18.3, +31.1, +212.1, +9.8
     - +24.7, +31.2, +211.2, +10.2
     - +18.9, +26.5, +218.1, +8.7
     - +10.9, +31.6, +217.9, +9.5

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - flat insertion at SS, plain (late derate)
     - 602.9 (647.0) ps
     - 534.8 (571.9) ps
   * - skew within a tile, flat
     - 26.9 ps
     - 25.9 ps
   * - skew across the engine, flat
     - 64.6 ps
     - 56.5 ps
   * - pclk insertion, flat (late)
     - 130.8 (142.6) ps
     - 240.8 (257.2) ps
   * - tile tree from its pin (tree stage)
     - 236.7 to 252.1 ps, 7 to 8 levels
     - 212.1 to 233.8 ps, 5 to 7 levels
   * - spine register tree (tree stage)
     - 244.3 to 273.9 ps
     - 247.1 to 284.7 ps
   * - hold buffers, spine
     - 4,577
     - 5,080
   * - hold buffers, tile
     - 1,284
     - 1,153

The tile's setup at SS closes 8 ps tighter (+10.9 ps); the paths were not looked into.

``make flat-timing`` on the new results found no failing path in either mode:

.. code-block:: text

   flat func SS setup 10.8 hold 31.2
   flat func TT setup 146.9 hold 16.9
   flat func FF setup 197.2 hold 9.3
   flat shift SS setup 791.4 hold 31.2
   flat shift TT setup 834.5 hold 16.9
   flat shift FF setup 857.8 hold 9.3

Flat setup at SS is 7 ps tighter than before (+18.1 ps), and hold at FF 0.6 ps looser (+8.7 ps). The pclk tree came out one level deeper (107 buffers instead of 76) on the new placement; it was not changed, and its 241 ps is well inside the limits.

What was not run
----------------

- No sign-off run, not even the slack and electrical subsets; the figures are the flow's own and the flat clock check's.
- The hold-buffer census follows each buffer to its endpoint and asks the timer for the worst path there; 822 buffers end in logic, where no start was traced.
- The port registers' offset from the mean arrival was not checked.
- The equivalence trial of a split gate at the tile ran at eight threads for 16 minutes, and ``make flat-clock`` called without ``LAYOUT_THREADS=4`` rebuilt both levels at eight threads before it measured, because the levels' stamps hold the thread count. The results of those rebuilds equalled the four-thread ones, and the figures above come from four-thread builds of the committed scripts.
