Release 1.0 sign-off
====================

Both levels read SIGNOFF PASS with the release bars, and every step of the release passed. One ``make release`` ran on a clean clone of commit 3b34c55, at eight threads for layout and sign-off, 23 December 2026, from 07:12 to 08:48 UTC, with nothing else running: both levels rebuilt from the committed files to GDS, each level's figures recorded in ``runs/signoff.csv`` by a sign-off run of their own (sign-off refuses to record in a release run), each level's whole sign-off run with ``--release``, the final-netlist proofs and the project's own scripts, and then the hand-off views, their timing and the GDS rebuild check::

   signoff run signoff/edgecheck_tile.toml --only bench,size,placement,routing,power,slack,constrained,exceptions -j 8 --record
   signoff run signoff/edgecheck_tile.toml -j 8 --release
   signoff run signoff/edgecheck.toml --only bench,size,placement,routing,power,slack,constrained,exceptions -j 8 --record
   signoff run signoff/edgecheck.toml -j 8 --release

The call ended with status 0 and no miss listed. It replaces the release call on commit 76d6b59 (03:05 to 05:03 UTC the same day), which passed both sign-off runs but whose flat engine, timed on the hand-off parasitics, missed hold at FF by 5.7 ps on six ``verdict_data`` outputs (Hand-off below). Between the two, the top's routed ECO takes the core_clk outputs with 45 ps more hold (commit 27e6cb8), the hand-off manifest names the files of a modified tree, and the flat clock check runs at FF as well as SS. The tile's layout is the same: its GDS has the same SHA-256 in both calls.

Sign-off
--------

.. code-block:: text

   edgecheck_tile
   PASS  mutants      2 of 2 items passed, 1091 s
         26 of 30 caught over all modules (86.7%), 14 of 20 in control logic (70%)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS edgecheck_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   edgecheck
   PASS  ir           2 of 2 items passed, 725 s
         drop/VDD 1.4979 % (at most 1.76), drop/VSS 1.4743 % (at most 1.76)
   PASS  mutants      2 of 2 items passed, 2165 s
         27 of 30 caught over all modules (90%), 18 of 20 in control logic (90%)
   PASS  drc          3 of 3 items passed, 2185 s
         note: the deck ran on 313 of the die's 1564 windows
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
         bench_tests_per_kcycle 23551 (at least 22500), bench_bank_reads_per_kcycle 7839 (at least 7500),
         die_area_um2 1.5393e+05 (at most 1.6716e+05)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS edgecheck: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` reads not applicable in a clone, which has no locked originals beside it to compare; ``signoff lock`` in the working tree reads LOCK PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, func SS / TT / FF
     - +21.7 / +269.8 / +308.5 ps
     - +13.5 / +133.3 / +197.9 ps
   * - hold slack, func FF / TT / SS
     - +9.8 / +17.5 / +24.4 ps
     - +10.1 / +16.9 / +30.8 ps
   * - setup slack, shift SS
     - +9.07 ns
     - +0.70 ns
   * - worst slew, SS
     - 
     - 0.301 ns (limit 0.32)
   * - clock: mean arrival at SS, skew, largest port offset
     - 211.8 ps, 25.4 ps, 11.6 ps
     - 527.0 ps, 61.9 ps, 15.3 ps
   * - power under the workload, TT
     - 8.34 mW (clock 3.40 mW)
     - 167.5 mW, of which 148.7 mW in the tiles and SRAMs
   * - static drop at the virus, VDD / VSS
     - 0.226% / 0.235% (limit 0.64%)
     - 1.498% / 1.474% (limit 1.76%)
   * - cells at synthesis, placed
     - 35,570, 40,357
     - 45,739, 60,834 (spine)
   * - die
     - 106.38 x 106.38 um (11,317 um2)
     - 459.756 x 334.8 um (153,926 um2)
   * - wire, router violations, DRC
     - 233,326 um, 0, 0
     - 986,290 um, 0, 0
   * - lines and branches covered
     - 100%, 100%
     - 99.2%, 98.8%
   * - mutants caught
     - 26 of 30, 14 of 20
     - 27 of 30, 18 of 20
   * - bench simulation (limit 40 s)
     - 37.2 s
     - 37.7 s

The workload run gave 23,551 sphere-box tests and 7,839 bank reads per 1,000 cycles, and the tile-load check gave ``FIGURE unit_busy_pct 98``, with every tile holding a task in every window cycle. The surviving mutants are listed in the testbench's README.

Own checks on the same layouts
------------------------------

.. code-block:: text

   RESET-X PASS: netlist of 2 files
   MBIST PASS: netlist of 2 files, plain macros give MBIST_RESULT 0000, a stuck bit in every 256x128 macro gives MBIST_RESULT 3ffc
   SCAN-SHIFT PASS: edgecheck, 17 chains (0: 6260 true, 1: 6259 inverted, ... 16: 1966)
   TILE-LOAD PASS: rtl, FIGURE unit_busy_pct 98
   make tile-final-equivalence: proved equal, an x of the RTL free to take any value
   make top-final-equivalence: proved equal, every x matched

   flat func SS setup 2.6 hold 30.6
   flat func TT setup 114.2 hold 17.4
   flat func FF setup 175.4 hold 10.2
   flat shift SS setup 698.4 hold 30.6
   flat shift TT setup 774.6 hold 17.4
   flat shift FF setup 816.5 hold 10.2
   SS: PASS core_clk skew within u_tile_0 22.8, limit 60        (the same in every tile)
   SS: PASS core_clk skew across the engine 48.7, limit 120
   SS: PASS core_clk largest insertion 555.5 (late 595.2) at u_tile_2/u_walk.u_node_buffer.g_tag[9].word_value[12]$_DFF_P_/CLK, limit 650
   FF: PASS core_clk skew within u_tile_0 24.8, limit 60        (the same in every tile)
   FF: PASS core_clk skew across the engine 59.9, limit 120
   FF: PASS core_clk largest insertion 369.3 (late 396.1) at u_tile_2/u_walk.u_node_buffer.g_tag[8].word_value[97]$_DFF_P_/CLK, limit 650

Flat timing (``make flat-timing``) takes the router's parasitics for both levels. Its hold at FF rose from +0.2 ps in the earlier call to +10.2 ps, now set by the spine's scan path that also sets the top's own +10.1 ps. The flat clock check now runs at FF as well: there the tiles' flops lie later against the spine's than at SS (the engine's spread is 59.9 ps against 48.7 ps), well inside the limit of 120 ps. The largest insertion with the late derate is 595.2 ps, 55 ps inside the limit.

Drop at 1.25 times the virus
----------------------------

.. code-block:: text

   edgecheck_tile VDD: worst 0.283 % (1.98 mV) at (51.4, 69.4) um, clkbuf_leaf_8_core_clk
   edgecheck VDD: worst 1.872 % (13.11 mV) at (199.2, 171.4) um, clkbuf_1_0__f__013705_
   edgecheck VSS: worst 1.843 % (12.90 mV) at (219.2, 149.6) um, clkbuf_0__013705_
   tile copies' power scale: u_tile_0 1.0000, u_tile_1 1.0000, u_tile_2 1.0026, ... u_tile_7 1.0026
   flat_def: 383704 cells that draw power, 8 tiles; spine and SRAMs 100.829 mW, tiles 66.828 mW
   edgecheck_flat VDD: worst 2.032 % (14.22 mV) at (25.4, 189.6) um, u_edge_queue.g_bank\[1\].u_sram.u_macro
   edgecheck_flat VDD: u_tile_7 worst 1.288 % over 40357 pins
   edgecheck_flat VSS: worst 1.729 % (12.10 mV) at (219.2, 149.6) um, clkbuf_0__013705_

Every cell of the flat engine is within 3% on both rails, each tile copy drawing the tile run's power cell by cell, scaled by its own test count in the top's workload window. The top alone is within its 2.2% share and the tile within its 0.8%. No grid change was needed, so there is no hot-spot record. The figures are estimates, because the SRAMs draw the specification's assumed power on an abstract view. Maps: ``pictures/ir_*.png``.

Hand-off
--------

``make handoff`` wrote 22 files with their SHA-256 into ``build/handoff/MANIFEST.txt``, which names commit 3b34c55 with ``tree modified: runs/signoff.csv``, the file that the record runs had just rewritten. The GDS rebuild gave the same bytes at both levels (tile ``6a9e442b...``, top ``77ddeb2c...``). ``make handoff-timing`` wrote ``runs/handoff-timing.rst``: each level alone and the engine timed flat on the hand-off parasitics (sign-off's own extraction at each corner) meet every path at every corner in both modes.

.. code-block:: text

   run         setup WNS  setup TNS  failing   hold WNS   hold TNS  failing
   flat func FF    172.8        0.0        0        9.8        0.0        0
   verdict             out hold      38.9     0.0  func FF  u_subdivide.u_verdicts.word[23]$_DFFE_PP_/QN -> verdict_data[23]   (flat)
   verdict             out hold      74.6     0.0  func FF  u_subdivide.u_verdicts.word[23]$_DFFE_PP_/QN -> verdict_data[23]   (top alone)

In the earlier call the flat engine missed hold at FF by 5.7 ps on six ``verdict_data`` outputs (TNS -23.0 ps), where the top alone had +23.5 ps on the same path. The constraints count an output's budget from the register nearest the mean clock arrival, and flat that mean takes in the tiles' flops: at FF the reference was a tile register clocked at 374.4 ps, against a mean of 325.5 ps over the top's own registers, with the verdict registers clocked at 294.8 ps. The top's ECO now repairs hold on every core_clk output against a minimum delay 45 ps under its budget, which with the repair's 5 ps margin covers that 48.9 ps offset, and then sets the budget back. It added 87 hold buffers (4,744 cells named as hold buffers in the final netlist, against 4,657) and moved the top's worst setup slack by under 0.1 ps and its worst hold slack not at all, as both paths lie inside the spine. The tile's views agree with the tile inside the flat engine within 4.6 ps at every pin and corner.

Not run or open
---------------

- The top's final netlist holds 4,744 hold buffers (cells that the repair named so), 87 of them for the outputs above; record Clock margins counted 5,080 by path before. The tree was not changed since.
- Crosstalk is not analysed, and the kit has one RC rule set for every corner.
- The top's DRC ran on a sample of its windows, and the kit has no LVS deck or antenna rules.
