Release 1.1 sign-off
====================

Both levels read SIGNOFF PASS with the release bars, and every step of the release passed. One ``make release`` ran on a clean clone of commit 13bd9a8, at eight threads for layout and sign-off, on 23 December 2026 from 15:32 to 17:19 UTC. A CI dry run on a clean clone of commit bb3c409, with an empty environment, ran beside it for its first 53 minutes and passed in 69 minutes. The call rebuilt the tile as release 1.0's layout with the functional ECO of record Tile functional ECO, and the top with release 1.0's layout, timed with the present tile views. It recorded each level's figures in ``runs/signoff.csv``, ran each level's whole sign-off with ``--release``, then the final-netlist proofs and the project's own scripts, and then the hand-off views, their timing and the GDS rebuild check. The call ended with status 0 and no miss listed.

An earlier call on commit 16f26d6 stopped in the tile's sign-off, because ``make tile`` did not yet synthesize the present RTL, which sign-off takes as the tile's synthesized netlist (``size``, ``equiv`` and ``gatesim`` could not run). Commit 13bd9a8 adds it to ``make tile``.

Sign-off
--------

.. code-block:: text

   edgecheck_tile
   PASS  frozen       6 of 6 items passed, 155 s
   PASS  equiv        5 of 5 items passed, 169 s
   PASS  bench        15 of 15 items passed, 844 s
         note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1139 s
         26 of 30 caught over all modules (86.7%), 17 of 20 in control logic (85%)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS edgecheck_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

   edgecheck
   PASS  ir           drop/VDD 1.4979 % (at most 1.76), drop/VSS 1.4743 % (at most 1.76)
   PASS  mutants      27 of 30 caught over all modules (90%), 17 of 20 in control logic (85%)
   SIGNOFF PASS edgecheck: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - top 1.1
   * - setup slack, func SS / TT / FF
     - +21.7 / +269.8 / +308.5 ps
     - +10.4 / +269.8 / +307.5 ps
     - +13.5 / +133.3 / +197.9 ps
   * - hold slack, func FF / TT / SS
     - +9.8 / +17.5 / +24.4 ps
     - +9.8 / +17.5 / +26.0 ps
     - +10.1 / +16.9 / +30.8 ps
   * - frozen: cells added, removed, resized, moved; nets rerouted
     -
     - 11, 0, 0, 0; 22
     -
   * - power under the workload, TT
     - 8.34 mW
     - 8.34 mW
     - 167.5 mW
   * - static drop at the virus, VDD / VSS
     - 0.226% / 0.235%
     - 0.226% / 0.235%
     - 1.498% / 1.474%
   * - cells at synthesis
     - 35,570 (1.0 RTL)
     - 35,734 (present RTL)
     - 45,739
   * - mutants caught
     - 26 of 30, 14 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - bench simulation (limit 40 s)
     - 37.2 s
     - 45.5 s beside the CI run; 52.4 s alone
     - 38.7 s beside the CI run; 46.3 s alone

The top's figures are release 1.0's, since its layout is. Its mutant draw moved with the RTL: one fewer caught in control logic, with one more proved equivalent. The bench's check passes with a note over 40 s, but the bar of 40 s for the twelve runs is not met. The times alone come from ``signoff run ... --only bench -j 8`` at 18:00 UTC with nothing else running (a second tile run read 53 s). Earlier the same day the same runs read 32.3 s and 33.4 s, and release 1.0's 37.2 s and 37.7 s, and no change to the bench or the RTL accounts for the difference. Its cause was not found.

Own checks on the same layouts
------------------------------

.. code-block:: text

   TILE-PORTS PASS: every bench run passes with the tile monitors on
   TILE-PORTS PASS: self-test, a read under tag 12, a lost response, ... and a free result with a score fail
   RESET-X PASS: netlist of 2 files
   MBIST PASS: netlist of 2 files, plain macros give MBIST_RESULT 0000, a stuck bit in every 256x128 macro gives MBIST_RESULT 3ffc
   SCAN-SHIFT PASS: edgecheck, 17 chains (0: 6260 true, 1: 6259 inverted, ...)
   make tile-final-equivalence: EQUIVALENT, every x matched
   make top-final-equivalence: EQUIVALENT, every x matched

   flat func SS setup 1.5 hold 30.6
   flat func TT setup 115.4 hold 17.4
   flat func FF setup 176.2 hold 10.2
   flat shift SS setup 698.4 hold 30.6
   SS: PASS core_clk skew within u_tile_0 22.8, limit 60        (the same in every tile)
   SS: PASS core_clk skew across the engine 48.8, limit 120
   SS: PASS core_clk largest insertion 555.5 (late 595.3), limit 650
   FF: PASS core_clk skew within u_tile_0 24.8, limit 60
   FF: PASS core_clk skew across the engine 60.0, limit 120

   edgecheck_flat VDD: worst 2.032 % (14.22 mV), u_edge_queue.g_bank\[1\].u_sram.u_macro
   edgecheck_flat VDD: u_tile_7 worst 1.289 % over 40368 pins
   edgecheck_flat VSS: worst 1.729 % (12.10 mV), clkbuf_0__013705_

Flat timing on the router's parasitics lost 1.1 ps of setup at SS against release 1.0 (+1.5 ps, from +2.6 ps), on the tile paths that the ECO slowed. Hold, the clock and the drop are within 0.1 of release 1.0's figures.

Hand-off
--------

``make handoff`` wrote ``build/handoff/MANIFEST.txt``, naming commit 13bd9a8 with ``tree modified: runs/signoff.csv``, the file that the record runs rewrite. The GDS rebuild gave the same bytes at both levels (tile ``6bf60437...``, top ``7cdff891...``). ``make handoff-timing`` wrote ``runs/handoff-timing.rst``: each level alone and the engine flat on the hand-off parasitics meet every path at every corner in both modes. The flat engine has +9.8 ps of setup at SS and +9.8 ps of hold at FF there, and the ``verdict_data`` outputs +74.6 ps of hold alone.

Not run or open
---------------

- The tile's setup slack at SS fell from +21.7 ps to +10.4 ps with the ECO (record Tile functional ECO), and the flat engine's on the router's parasitics from +2.6 ps to +1.5 ps.
- The bench's twelve runs took 52.4 s (tile) and 46.3 s (top) alone after the call, over the 40 s bar, for a cause not found.
- Crosstalk is not analysed, and the kit has one RC rule set for every corner.
- The top's DRC ran on a sample of its windows, and the kit has no LVS deck or antenna rules.
