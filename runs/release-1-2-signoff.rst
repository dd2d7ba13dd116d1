Release 1.2 sign-off
====================

Both levels read SIGNOFF PASS with the release bars, and every step of the release passed: the final-netlist proofs with every x matched, the simulations on the final netlists, flat timing and clock, the drop maps and the flat drop, the hand-off timing, the view check and the GDS rebuild check. Two targets of this release are missed and stand in ``signoff/pending``: the spine's hold buffers (2,783 against at most 2,372) and the spine's own power (18.06 against at most 16.9 mW).

Both levels were built anew from the RTL frozen at commit 4ffe4bb, with no ECO stage, by one ``make release`` on a clean clone of commit bcdf179, at eight threads for layout and sign-off, on 23 and 24 December 2026 (from 23:53 to 01:21 UTC, 85 minutes). The call recorded each level's figures in ``runs/signoff.csv``, ran each level's whole sign-off with ``--release``, then the final-netlist proofs and the project's own scripts, and then the hand-off views, their timing and the GDS rebuild check. The "before" figures are those of record Power and area of release 1.1, taken the same way on release 1.1 rebuilt at its commit. Power, cells and hold buffers by class come from ``make census`` on the release layouts and their whole sign-off runs.

What changed
------------

The causes are those of record Clock margins and of the census of release 1.1.

- Every clock tree is of LVT cells. The tree builder had sized 939 of the tile's 1,119 tree buffers up to SLVT while the rest stayed LVT, and a tree balanced at SS came apart at FF. SLVT is barred while each tree is built.
- Hold repair pads only the ends that miss its margin. By default it also kept slack in hand at ends that met it, and the tile's tree and global-route stages took 615 and 1,148 buffers where they now take 481 and 643 with the 5 ps margin, and 410 and 503 with 2 ps. The tile keeps 2 ps on estimated wires and 5 ps at the routed ECO; the top keeps 5 ps at every stage.
- The top's tile pins are sinks of the spine's register tree, with the tile's own latency from its timing view. Hand-built strip trunks to the tile pins, with three delay buffers ahead of the register root, had been matched to the tile at SS. On the first tile built with LVT trees, whose tree was about 40 ps longer at SS than release 1.1's, they left 4,524 hold buffers on the link registers into the tiles at global routing; the builder's tree left 8, and the final netlist none.
- Each edge-table slot has three clock gates with one enable, one beside each group of its registers (review finding E2). Both final-netlist proofs stay structural and match every x.
- After the routed ECO a scripted stage returns SLVT cells to LVT where setup slack allows, with the clock network left alone and the worst setup slack held at 20 ps or where it stands. On the release tile it swapped 4,412 of 5,497 SLVT cells, and at the top 6,635 of 7,597.
- The routed ECOs keep 15 ps of setup in hand, the top's by sizing alone. Allowed to buffer, the top's repair met a miss of -12.6 ps with one resize, then put in 5,951 buffers to keep slack in hand, ripped up 3,687 routed nets and left 6,384 router violations.
- The top's routed ECO moves each clock buffer of 16x or more that stands within 2 um of an SRAM's side 3 um away (26 buffers). A BUFx16f and a BUFx24 one above the other against tree bank 6 had drawn VSS down by 2.03% at the virus, against the top's 1.76%.

Tried and dropped, each judged at the tree and global-route stages: one buffer for each tree bank's return gate and its link's response gate (2,844 hold buffers at global routing against 2,418, and -41 ps of setup), a 30 ps lead of the top's input-port registers built as skew (3,165, with a tree 29 ps later), the same lead of 20 ps for the tile's input-port registers (553 at the tree stage against 615, with a tree 62 ps longer), the top at 2 ps of hold margin (2,521 at global routing against 2,418), the tile's outline kept at release 1.1's 106.38 um (the top's global route then left 10,436 tracks of overflow against 2,890 and missed setup by 160 ps there and by 24 ps after the routed ECO), tile leaves of BUFx8 (1,467 tree buffers against 1,147, and 60 um2 more), and the top's trees without 16x and 24x buffers (the top's detailed route did not close). Starting each tile chain at the flop nearest its scan input moved placement enough that the tile's tree took 61 more BUFx12f leaves and 0.44 mW more (8.19 against 7.71 mW), so it was taken back.

The tile's outline follows its synthesized netlist at 68%, as it always has: the present RTL's netlist is 17 um2 larger than release 1.0's, which gives 106.65 um instead of 106.38 um. The tile fills 72% of its core at placement, above the 67% at which the outline would be derived again, but kept at 106.38 um the top did not close (above). The top's die is 461.322 x 335.34 um and holds 63 bumps, against 54.

Sign-off
--------

.. code-block:: text

   edgecheck_tile
   PASS  bench        15 of 15 items passed, 366 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  mutants      2 of 2 items passed, 918 s
         26 of 30 caught over all modules (86.7%), 17 of 20 in control logic (85%)
   figures: synth_cells=35734 die_area_um2=11374 cell_area_um2=7780.9 power_mw=7.7082 setup_slack_ns=0.022644 hold_slack_ns=0.004601
   SIGNOFF PASS edgecheck_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   edgecheck
   PASS  ir           drop/VDD 1.3944 % (at most 1.76), drop/VSS 1.7181 % (at most 1.76)
   PASS  mutants      27 of 30 caught over all modules (90%), 18 of 20 in control logic (90%)
   PASS  clocks       port_skew/func/SS/core_clk 0.023094 ns (at most 0.0476); slew/func/TT 22.856 ps (at most 60)
   figures: synth_cells=45469 die_area_um2=1.547e+05 cell_area_um2=9104.4 power_mw=161.73 setup_slack_ns=0.017527 hold_slack_ns=0.004865
   SIGNOFF PASS edgecheck: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Before and after
----------------

Release 1.1 is record Power and area of release 1.1 and record Release 1.1 sign-off. Power is at TT under the workload's window, as sign-off's activity gives it, by the router's power analysis on sign-off's inputs (``make census``); the tiles' and SRAMs' configured figures are left out of the spine's rows.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.1
     - tile 1.2
     - top 1.1
     - top 1.2
   * - power, whole level (sign-off)
     - 8.34 mW
     - 7.71 mW
     - 167.55 mW
     - 161.73 mW
   * - clock tree buffers and gates
     - 3.320
     - 2.877
     - 6.231
     - 6.457
   * - register clock pins
     - 2.263
     - 2.265
     - 5.848
     - 5.845
   * - register data
     - 0.732
     - 0.724
     - 1.338
     - 1.353
   * - combinational logic
     - 1.718
     - 1.735
     - 4.848
     - 4.203
   * - hold buffers
     - 0.111
     - 0.021
     - 0.330
     - 0.096
   * - leakage, LVT and SLVT
     - 0.063, 0.136
     - 0.074, 0.014
     - 0.083, 0.184
     - 0.092, 0.014
   * - spine's own cells (top less SRAMs and tile nets)
     -
     -
     - 18.86 mW
     - 18.06 mW
   * - SRAMs from their Liberty; tiles configured
     -
     -
     - 41.97; 8 x 8.34 mW
     - 41.99; 8 x 7.71 mW
   * - hold buffers (cells named hold*)
     - 1,511
     - 515
     - 4,744
     - 2,783
   * - cells (registers, clock tree, hold buffers, logic)
     - 11,293, 1,368, 1,511, 26,196
     - 11,293, 1,355, 515, 26,419
     - 11,768, 1,801, 4,744, 42,521
     - 11,768, 1,929, 2,783, 41,335
   * - cell area
     - 7,844.4 um2
     - 7,780.9 um2
     - 9,494.7 um2
     - 9,104.4 um2
   * - SLVT share of cells
     - 13.9%
     - 2.7%
     - 15.5%
     - 1.7%
   * - setup at SS, sign-off
     - +10.4 ps
     - +22.6 ps
     - +13.5 ps
     - +17.5 ps
   * - hold at FF, sign-off
     - +9.8 ps
     - +4.6 ps
     - +10.1 ps
     - +4.9 ps
   * - static drop at 1.25 x virus, VDD / VSS
     - 0.283% / 0.294%
     - 0.288% / 0.279%
     - 1.872% / 1.843%
     - 1.743% / 2.148%
   * - die
     - 106.38 um square
     - 106.65 um square
     - 459.756 x 334.8 um
     - 461.322 x 335.34 um

Hold buffers by path class, from ``make census``:

.. list-table::
   :header-rows: 1

   * - path class
     - tile 1.1
     - tile 1.2
     - top 1.1
     - top 1.2
   * - spine register to a tile input
     -
     -
     - 1,176
     - 0
   * - input port to a register
     - 821
     - 400
     - 1,190
     - 1,215
   * - register to an output port
     - 37
     - 28
     - 81
     - 58
   * - gated register to a register of another gate
     - 17
     - 4
     - 1,144
     - 793
   * - between gated and free registers
     - 380
     - 14
     - 121
     - 66
   * - free to free
     - 17
     - 4
     - 28
     - 14
   * - register to an SRAM
     -
     -
     - 489
     - 433
   * - tile output to a register
     -
     -
     - 140
     - 31
   * - scan input (one gate; different gates or none)
     - 30; 209
     - 2; 63
     - 58; 317
     - 20; 153
   * - total
     - 1,511
     - 515
     - 4,744
     - 2,783

The engine flat on the router's parasitics (``make flat-timing``, ``make flat-clock``, ``make flat-ir``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - limit
   * - setup at SS, mission
     - +1.5 ps
     - +4.8 ps
     - met
   * - hold at FF, mission
     - +10.2 ps
     - +5.3 ps
     - met
   * - on the hand-off parasitics, setup at SS and hold at FF
     - +9.8 ps and +9.8 ps
     - +12.8 ps and +4.6 ps
     - met
   * - insertion, clock pin to any flop at SS (with the late derate)
     - 555.5 ps (595.3 ps)
     - 558.4 ps (597.0 ps)
     - 650 ps
   * - skew within a tile, SS and FF
     - 22.8 and 24.8 ps
     - 29.3 and 24.0 ps
     - 60 ps
   * - skew across the engine, SS and FF
     - 48.8 and 60.0 ps
     - 60.7 and 33.7 ps
     - 120 ps
   * - drop at 1.25 x virus, VDD / VSS, worst cell
     - 2.032% / 1.729%
     - 2.035% / 2.351%
     - 3%
   * - tiles' cells in the flat drop, worst
     - 1.289%
     - 0.918%
     -

The top's VSS drop is the figure closest to its share: 2.148% at 1.25 times the virus against 2.2%, at a leaf buffer of the register tree beside tree bank 6 (sign-off reads 1.718% at the virus against 1.76%). The flat engine's worst VSS cell is the same buffer, at 2.351%.

The bench's twelve runs take 14.2 s at the tile and 13.0 s at the top, each timed alone with nothing else running after the release call (``signoff run ... --only bench -j 8``, 01:21 UTC), against the 40 s bar; inside the release call they took 18.8 s and 19.9 s. The bench is locked, so no change of it accounts for the difference from release 1.1's 52.4 s and 46.3 s; its cause was not found.

.. figure:: pictures/top_routed.png
   :width: 560

   The routed top: tiles, SRAMs and the spine's cells under the M6 and M7 wires (``make top-routed-picture``).

.. figure:: pictures/tile_final.png
   :width: 260

   The routed tile.

Drop maps: ``pictures/ir_tile_VDD.png``, ``ir_tile_VSS.png``, ``ir_top_VDD.png``, ``ir_top_VSS.png``, ``ir_flat_VDD.png`` and ``ir_flat_VSS.png`` (``make ir-maps`` and ``make flat-ir`` in the release call).

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1
     - release 1.2 target
     - release 1.2
   * - hold buffers, spine
     - 4,744
     - at most 2,372
     - 2,783, missed (``signoff/pending``)
   * - hold buffers, each tile
     - 1,511
     - at most 576
     - 515
   * - tile power under the workload, TT
     - 8.34 mW
     - at most 7.92 mW
     - 7.71 mW
   * - spine's own cells' power
     - 18.86 mW
     - at most 16.9 mW
     - 18.06 mW, missed (``signoff/pending``)
   * - cell area
     - tile 7,844.4, top 9,494.7 um2
     - no larger
     - tile 7,780.9, top 9,104.4 um2
   * - setup at SS, tile / top / flat
     - +10.4 / +13.5 / +1.5 ps
     - no smaller
     - +22.6 / +17.5 / +4.8 ps

Most of the spine's remaining hold buffers sit on its input ports into the load port's and the edge queue's registers (1,215). Their capture clock carries the 5% derate over about 560 ps of insertion, against an input that counts from the mean arrival with no minimum delay, and a lead of those registers inside the 48 ps that sign-off allows cost more buffers than it saved. The spine's power is two thirds clock: the tree (6.46 mW) and the register clock pins (5.85 mW), which a tree that now also reaches the tile pins did not lower.

Not run
-------

- The census scripts (``make census``) were each seen to fail on bad inputs when they were written, by hand; they have no self-test target. The hold census fails on a path class that it does not list, which no layout here has given.
- The MBIST simulation runs on the final netlists without delays; no simulation with delays was run.
- The flat drop counts each tile copy's cells at that tile's own power, scaled by its test count; the tile's 7.71 mW in the top's sign-off configuration is its whole run.
- The hold buffers' stage counts in the text come from runs of the same flow at eight threads before the release commit, not from the release call.

