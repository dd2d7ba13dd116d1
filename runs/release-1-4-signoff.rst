Release 1.4 sign-off
====================

Both levels read SIGNOFF PASS with the release bars, built anew from the RTL frozen at commit 400fd61, which mends five faults at the engine's ports (review findings R1.4-1 to R1.4-5). The final-netlist proofs matched every x, and the project's own checks, flat timing and clock, the drop maps, the flat drop and the hand-off steps passed on the same layouts. Release 1.3's three misses stay listed with this release's figures, and three more are listed: the tile's power (7.89 against 7.71 mW), the tile's cell area (4.8 um2 over its bar) and the bench's run time (81 s against 40 s).

Both levels were built by one ``make release`` on a clean clone of commit 7b9e7b3, at eight threads for layout and sign-off, on 25 December 2026 (from 00:08 UTC). The call recorded each level's figures in ``runs/signoff.csv``, ran each level's whole sign-off with ``--release``, then the final-netlist proofs and the project's own scripts, and then the hand-off views, their timing and the GDS rebuild check. The "before" figures are those of record Release 1.3 sign-off. Power, cells and hold buffers by class come from ``make census`` on the release layouts and their whole sign-off runs. The flow is release 1.3's, with no setting changed; the top configures each tile at the 7.89 mW that the tile's own run measures.

What changed
------------

Tests of the engine at its ports found five faults in release 1.3's RTL (review findings R1.4-1 to R1.4-5). Each mend went in with a bench phase or an own check that failed on release 1.3's RTL and passes on the mended RTL; the commit of each test gives its failing line.

.. list-table::
   :header-rows: 1

   * - finding
     - mend (commit)
     - check, and its line on release 1.3's RTL
   * - R1.4-1 load word written in the cycle ``load_ready`` falls
     - the load port accepts on ``load_valid`` and ``load_ready`` (07d38ac)
     - ``+test=update``, load port phase: ``edge 0001 judged free, expected collision``, and LOAD_ERROR set by a reserved word that was never transferred
   * - R1.4-2 presetn in the middle of a tree update leaves the engine stuck
     - a walk ends as a hit at a touched inner node on level 10 and at its 2,049th read (9f98431)
     - ``+test=apb_reset``, cut-update phase: ``STATUS.IDLE did not return within 1600 ns of setting HOLD after presetn cut the update to cut_update_b``; its fan-out variant catches a read counter that never counts (``... within 240000 ns ... fan_update_b``)
   * - R1.4-3 commit accepted right after HOLD is cleared
     - HOLD of the register file's own CTRL in the commit check, and the core's check at the first word (5924a9f)
     - ``+test=update``, commit phase: ``a commit written right after CTRL.HOLD was cleared completed without apb_pslverr`` and ``edge 0001 judged a collision at start 64, which neither geometry gives``
   * - R1.4-4 APB accesses complete while presetn is low
     - the completer closed by the pclk reset synchroniser's output (8b12e6a)
     - ``+test=apb_reset``, access phase: ``the ID read saw apb_pready or apb_pslverr high ... while presetn was low``
   * - R1.4-5 MBIST_DONE and MBIST_FAIL disagree in one read
     - the MBIST state crosses as run, pass and fail, one bit a change (400fd61)
     - memory BIST check, late runs: ``seed 2, stuck bit: STATUS 065 has MBIST_DONE set with MBIST_FAIL 0, the result gives 1``

Two things came up on the way. Sign-off's design check refuses system tasks in the RTL, so the late synchroniser model of the memory BIST check lives in the check and is spliced into a copy of the synchroniser. Sign-off's coverage build let the bench's APB requester, woken by a rising pclk edge, change ``apb_psel`` and ``apb_penable`` before the register file had sampled them, so every pclk access read as a wait state; the requester now drives and reads the port on falling edges only (commit 7b9e7b3), and the new phases still fail on release 1.3's RTL.

Sign-off
--------

.. code-block:: text

   edgecheck_tile
   PASS  bench        15 of 15 items passed, 700 s
           note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           drop/VDD 0.24743 % (at most 0.64), drop/VSS 0.18729 % (at most 0.64)
   PASS  mutants      26 of 30 caught over all modules (86.7%), 16 of 20 in control logic (80%)
   PASS  clocks       port_skew/func/SS/core_clk 0.0071736 ns (at most 0.0476); slew/func/TT 27.1 ps (at most 60)
   figures: synth_cells=35851 die_area_um2=11490 cell_area_um2=7869.7 power_mw=7.8904 setup_slack_ns=0.021902 hold_slack_ns=0.004599
   SIGNOFF PASS edgecheck_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   edgecheck
   PASS  bench        16 of 16 items passed, 364 s
           note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
   PASS  ir           drop/VDD 0.96871 % (at most 1.76), drop/VSS 0.80886 % (at most 1.76)
   PASS  mutants      27 of 30 caught over all modules (90%), 18 of 20 in control logic (90%)
   PASS  clocks       port_skew/func/SS/core_clk 0.014316 ns (at most 0.0476); slew/func/TT 25.874 ps (at most 60)
   figures: synth_cells=45415 die_area_um2=1.6232e+05 cell_area_um2=9085 power_mw=162.37 setup_slack_ns=0.021751 hold_slack_ns=0.003367
   SIGNOFF PASS edgecheck: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Sign-off's mutant survivors at the tile are its numbers 12, 21, 25 and 26 over all modules and 90, 93, 96 and 108 in control logic (the item store's entry 60, the stale-flag select of the response tag, a tag's data flag on allocation, the kinematics' side-sum operation and the root score's level), and at the top 12, 13 and 26 over all modules and 90 and 101 in control logic (the in-flight table's arrival match, the list's pick depth, the pick's group 3 key, a tile's tag release and a credit's return). A read counter of the walk that never counts survived the first draw on the mended RTL and is caught by the cut update's fan-out variant.

Before and after
----------------

Power is at TT under the workload's window, as sign-off's activity gives it; the spine's rows are the router's power analysis on sign-off's inputs (``make census``), without the tiles' and SRAMs' configured figures.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.3
     - tile 1.4
     - top 1.3
     - top 1.4
   * - global-route overflow after repair (tracks)
     - 0
     - 0
     - 22
     - 5 (12 at the first route)
   * - detailed-route violations, final
     - 0
     - 0
     - 0
     - 0
   * - worst drop at the virus, VDD / VSS (sign-off)
     - 0.226% / 0.218%
     - 0.247% / 0.187%
     - 0.977% / 0.818%
     - 0.969% / 0.809%
   * - worst drop at 1.25 x the virus, flat engine, VDD / VSS
     - 
     - 
     - 1.351% / 1.166%
     - 1.339% / 1.153%
   * - setup at SS, sign-off
     - +20.0 ps
     - +21.9 ps
     - +22.3 ps
     - +21.8 ps
   * - hold, worst corner, sign-off
     - +4.2 ps (SS)
     - +4.6 ps (FF)
     - +4.1 ps (FF)
     - +3.4 ps (FF)
   * - setup at SS / hold at FF, flat engine
     - 
     - 
     - +10.9 / +5.1 ps
     - +8.7 / +5.1 ps
   * - power, whole level (sign-off)
     - 7.60 mW
     - 7.89 mW (bar 7.71 mW, missed)
     - 161.81 mW (tiles at 7.71)
     - 162.37 mW (tiles at 7.89)
   * - power, the spine's own cells (census)
     - 
     - 
     - 18.39 mW
     - 17.44 mW
   * - clock tree buffers and gates (census)
     - 2.79 mW
     - 3.09 mW
     - 6.80 mW
     - 6.15 mW
   * - cell area (sign-off)
     - 7,851.4 um2
     - 7,869.7 um2 (bar 7,864.9, missed)
     - 9,197.5 um2
     - 9,085.0 um2 (bar 9,228.0)
   * - hold buffers
     - 625
     - 602 (bar 540, missed)
     - 1,339
     - 2,231 (bar 2,922)
   * - SLVT share of cells by count
     - 3.0%
     - 3.0%
     - 1.9%
     - 1.5%
   * - clock skew within a tile / across the engine at SS, flat
     - 
     - 
     - 32.7 / 59.8 ps
     - 22.4 / 45.3 ps
   * - insertion at SS (late derate), flat
     - 
     - 
     - 535.2 (573.7) ps
     - 560.5 (601.5) ps
   * - synthesized cells
     - 35,734
     - 35,851
     - 45,472
     - 45,415
   * - die
     - 107.19 um square
     - 107.19 um square
     - 463.158 x 350.46 um
     - 463.158 x 350.46 um

Hold buffers by path class at the top: input ports to registers 873 (886 at release 1.3), register to an SRAM 612 (241), between registers of different gates 487 (53), scan inputs 168 (96), register to an output port 48, between gated and free registers 23 (32), the rest 20. The top's layout moved with its netlist, and the tree builder placed the SRAMs' and the gated branches' clocks further apart; the count stays under the bar and release 1.2's target of 2,372. In the tile: input ports 417 (454), between gated and free registers 118 (73), scan inputs 63 (60), the rest 4.

The tile's clock tree took 0.30 mW more than at release 1.3. On the placement of the mended netlist, 12 registers more (the walk's read counter), the tree builder put 14 BUFx24 and 59 BUFx16f on the gated branches, against 3 and 34, with an insertion of 241 to 263 ps at the tree stage against 224 to 249 ps (release 1.3 rebuilt at its commit for the comparison); register clock pins, register data and logic are within 0.01 mW of release 1.3. No setting was changed to win it back, and the miss is listed in ``signoff/pending``.

Spares are as at release 1.3: 9 groups, 720 cells and 84.0 um2 in the tile, farthest site 35.1 um; 53 groups, 1,060 cells and 123.6 um2 at the top, farthest site 44.7 um.

What was not run or is open
---------------------------

- The metal-only ECO stage and the base-layer comparison ran in CI on this commit's builds, not in the release call.
- The top's global route still ends with 5 tracks over the adjusted capacity, all on edges with free tracks, and detailed routing ends with no violation.
- The listed misses stand in ``signoff/pending``: the top's global-route overflow, the tile's hold buffers, power and cell area, the spine's power against release 1.2's target of 16.9 mW, and the bench's run time.
- A CI run of ``.ci/run`` on a clean clone of 7b9e7b3 with an empty HOME passed in 75 minutes, beside the release call.
- Hand-off: the engine flat on sign-off's extraction meets setup by +15.4 ps at SS and hold by +3.4 ps at FF in both modes (``runs/handoff-timing.rst``).

Pictures
--------

.. image:: pictures/top_routed_1_4.png
   :width: 480
   :alt: the routed engine top of release 1.4

.. image:: pictures/tile_routed_1_4.png
   :width: 240
   :alt: the routed tile of release 1.4

Drop maps at 1.25 x the virus (``make ir-maps`` and ``make flat-ir``): ``pictures/ir_top_VDD_1_4.png``, ``ir_top_VSS_1_4.png``, ``ir_tile_VDD_1_4.png``, ``ir_tile_VSS_1_4.png``, ``ir_flat_VDD_1_4.png`` and ``ir_flat_VSS_1_4.png``.
