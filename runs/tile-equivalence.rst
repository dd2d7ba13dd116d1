Tile final-netlist proof after the walk change
==============================================

The tile's final netlist had been proved equal to its RTL (``make tile-final-equivalence``) on the RTL of the first freeze, with every x of the RTL matched. On the RTL of the walk change (commit 88f08b8) the same proof ended with no answer, and the release run's ``make signoff`` listed it as a miss.

Cause
-----

The walk change raised the tile's read tags from eight to twelve. The node buffer keeps a word, a sphere mask and a level for each tag in arrays of twelve entries and selects them by the four-bit tag, so the RTL reads x for tags 12 to 15. The reference that the proof builds from the RTL names these selects (``u_walk.u_node_buffer.offer_mask``, ``fetch_word`` and ``fetch_level``). With every x matched, the netlist must agree with every value that such an x could take, which holds only because no tag above 11 is ever given out, and the search found no relation between the registers that shows it. It named the 17 outputs of ``node_req_addr`` as the points it could not settle, and found no run in which the two designs differ.

What was run
------------

Each attempt proves ``build/edgecheck_tile/final.v`` of the release layout against the tile's RTL, with the scan outputs taken off and ``scan_en`` held at 0, eight threads unless given:

.. list-table::
   :header-rows: 1

   * - attempt
     - time
     - answer
   * - every x matched, as ``make tile-final-equivalence`` was
     - about 10 min
     - none: no relation found between the registers
   * - the same, with the inner stages of synthesis as hints, as the top's proof takes them
     - 13 min
     - none, as above
   * - every x matched, ``core_rst_n`` held low for 8 cycles first (14 threads)
     - 39 min
     - none: the search's share of the hour ran out
   * - the same, with registers that the reset leaves unset chosen after the reset
     - 39 min
     - none: the search's share of the hour ran out
   * - an x may take any value, no hints
     - 18 min
     - none: no relation found between the registers
   * - an x may take any value, with the inner stages as hints
     - 13 s
     - equivalent

Fix
---

The tile's proof now takes the last settings, the top's own since its first proof (commit 8c81531). The changed-gate copy is still refused (not equivalent, in under two minutes). Both run in CI again.

What stays open
---------------

The claim is weaker than before: where the RTL gives x, the netlist may do anything. The proper fix is in the RTL, a select over the twelve existing entries only, as was done for the commit and APB selects. The RTL is frozen for the release, so it is listed among the README's open items. Sign-off's own ``equiv`` check (final netlist against the synthesized one) and ``rtl`` check (final netlist against the RTL, by proof and over random cycles) passed in the release run.
