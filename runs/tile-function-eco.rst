Tile functional ECO
===================

Release 1.0 left one RTL item open: the tile's node buffer selected its word, sphere mask and level from twelve entries by a four-bit tag, so the RTL read x for tags 12 to 15, and the tile's final-netlist proof could settle only by letting that x take any value (record Tile final-netlist proof after the walk change). Commit 45eef1d writes the selects as muxes over the twelve entries, which read zero for a tag past 11, and does the same for the walk's read of a response's stale flag. We brought the released tile layout to that RTL by a functional ECO instead of a new implementation. Every figure here comes from the dev build of commit bed1d09 on 2026-12-23, and the release build of that flow reproduced them (record Release 1.1 sign-off).

Search for other selects
------------------------

The equivalence reference of each level lists every read that can pass the end of its vector (warning SV-276 of the reference build). On the 1.0 RTL it named four, all in the tile: ``mask``, ``node`` and ``level`` in ``ec_tile_node_buffer.sv`` and ``tag_stale`` in ``ec_tile_walk.sv``. On the RTL of 45eef1d both levels' references build with no warning. Verilator's lint with ``-Wall`` over both levels reports no ``SELRANGE`` or ``WIDTH`` warning, before or after. The top's three such selects had been fixed in commit d5a0b5d.

What changed in the netlist
---------------------------

The stale-flag select needs no gate: a response with a tag past 11 enables no entry of the node buffer, whatever the flag reads. The offer select needs none either, because its tag is a priority encoding of twelve ready flags. The fetch select does. Release 1.0's netlist builds it from decode lines, and for tags 12 to 15 some decoders ignore the upper tag bits and pick entries 4 to 7 again.

``flow/eco/select_patch.py`` finds this on 1.0's final netlist. It takes each of the 115 select outputs (111 word bits and 4 level bits) as the net whose fan-in is exactly the twelve entries' bit and the fetch tag, and checks it against the select by simulation. It then traces the 70 tag-only lines behind them to 21 decoder gates, and keeps the decoders that pick an entry at a tag up to 11 and again at the same tag plus 8:

::

   select_patch: 115 select outputs, 70 decode lines from 21 gates
   select_patch: 9 decoders pick an entry again for a tag past 11, 9 patched: _11694_ _13862_ _13870_ _13875_ _13883_ _13884_ _13887_ _13964_ _13965_
   select_patch: tags 12 to 15 read zero at 3587 of 7360 outputs before the patch and at all after it

One decoder (``_13875_``) also feeds a gate outside the select, which stays on the unpatched decoder, so that only the select changes.

The ECO stage
-------------

``make tile`` builds release 1.0's layout from the 1.0 RTL (the present RTL with ``flow/eco/release_1_0_rtl.patch`` taken back), which gives 1.0's GDS byte for byte (``6a9e442b...``). Stage ``12_eco`` then runs three sessions:

#. ``function_eco.tcl`` takes out fill, adds a NOR and an OR of the two upper tag bits' QN (high past 11, and high below 12), and puts a gate behind each decoder. A decoder that picks with a high level is ANDed with the term for tags below 12, and one that picks low is ORed with the term past 11. The gate takes over the decoder's net and its loads, and is sized by them (x2 up to four loads, x4 above). The new cells start at their decoders and are legalized with every other cell locked. Fill comes back with its name and place wherever no new cell sits, and new fill closes the gaps.
#. ``eco_route.tcl`` reads that design from DEF, turns every other net into special wiring with exactly its wires and vias, and routes the 22 touched nets. The router left no violation (512 um of wire, 693 vias, 14 s).
#. ``splice_routes.py`` copies those nets' wiring into the patched DEF, and ``eco_join.tcl`` reads it back as the stage.

The patch went through these trials:

.. list-table::
   :header-rows: 1

   * - patch
     - routing
     - result
   * - an OR gate behind each of the 115 select outputs (125 cells, 242 nets)
     - in the scratch design
     - 1,790 violations, and the router stopped at once
   * - the same
     - in the full design, other nets marked dont_touch
     - 3,333 violations, 2,331 of them between nets that the patch had not touched
   * - gates behind the nine decoders, x2, at the decoders
     - in the scratch design
     - clean, but setup at SS 26 ps worse in the flow's timing (-14.7 ps)
   * - the same, x2, x4 and x6 by load
     - in the scratch design
     - 32 shorts on M2 around the x6 gates
   * - the same, started halfway to the loads
     - in the scratch design
     - 25 shorts, and 19 with x4 at most
   * - x2 and x4 by load, at the decoders
     - in the scratch design
     - clean, +1.4 ps in the flow's timing
   * - the same with an OR2x4 for the below-12 term
     - in the scratch design
     - clean, -6.0 ps, so the term stayed x2

Cells and nets
--------------

.. image:: pictures/tile_eco.png
   :width: 360
   :alt: the new cells and rerouted nets of the ECO, highlighted over the cells around them

``flow/eco/compare_def.py`` compares 1.0's final DEF with the ECO's. Sign-off's frozen check counts the same: 11 cells added, none removed, resized or moved, and 22 nets rerouted.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - what
   * - added
     - 11
     - ``eco_decode_0`` to ``_3`` (AND2x2), ``eco_decode_4``, ``_5``, ``_6``, ``_8`` (OR2x4), ``eco_decode_7`` (OR2x2), ``eco_tag_below_end`` (OR2x2), ``eco_tag_past_end`` (NOR2x2), all within 55.0 to 56.9 um by 32.1 to 34.0 um
   * - fill taken out, fill added
     - 8, 8
     - under and around the new cells
   * - removed, resized, moved
     - 0
     -

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - layers of the new wiring
   * - new: ``eco_decoder_0`` to ``_8`` (decoder to gate), ``eco_below_end``, ``eco_past_end``
     - 11
     - M1 to M3, the two terms to M4
   * - reconnected and rerouted: the nine decoder nets, now driven by the gates
     - 9
     - M1 to M4, ``_13965_`` to M5
   * - rerouted: the QN nets of ``u_tests.fetch_tag[2]`` and ``[3]``, with the two terms as new loads
     - 2
     - M1 to M4
   * - unchanged
     - 43,696
     -

VDD and VSS keep their wiring. The LEF abstract differs from 1.0's only in the order of its pins, since the supply pins now come first.

Timing
------

Sign-off's slack check (``--only slack``) on each layout, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup ECO
     - hold 1.0
     - hold ECO
   * - func SS
     - +21.7
     - +10.4
     - +24.4
     - +26.0
   * - func TT
     - +269.8
     - +269.8
     - +17.5
     - +17.5
   * - func FF
     - +308.5
     - +307.5
     - +9.8
     - +9.8
   * - shift SS
     - +9,069.7
     - +9,058.4
     - +24.4
     - +26.0
   * - shift TT
     - +9,317.8
     - +9,317.8
     - +17.5
     - +17.5
   * - shift FF
     - +9,356.5
     - +9,355.5
     - +9.8
     - +9.8

The ECO costs 11.3 ps of setup at SS, on paths from the fetch tag through the new below-12 term and a patched decoder to the box tests. The flow's own timing reads +1.5 ps there (+11.7 ps before). In the SS timing view, the tile's minimum period moves from 940.9 to 950.5 ps against the 952 ps clock, and one setup arc (``node_rsp_data[66]``) by 1.35 ps. No other arc of any corner moves by 1 ps or more.

Proofs
------

- The final netlist against the RTL of 45eef1d, every x matched (``make tile-final-equivalence``, no hints): equivalent, in 5 minutes on 6 threads.
- Release 1.0's final netlist against the same RTL: no answer (exit 2, no relation found between the registers). The difference lies only at tags past 11, which no state from reset reaches, so the checker finds neither a proof nor a counterexample. The ECO netlist is what lets it close.
- Sign-off's ``equiv`` (final netlist against the present RTL's synthesis) and ``rtl`` checks pass. ``rtl`` rests 707 of 33,912 points, in the kinematics' multipliers, on random cycles, as before.

The engine top
--------------

The top's stages up to fill read release 1.0's tile views and rebuild the released top exactly: each stage DEF and the final DEF match release 1.0's byte for byte. Stage ``10_tile`` then times it with the present tile views and would stop on a miss. It reads setup +2.6 ps at SS, and hold +30.6 ps at SS and +10.2 ps at FF, the figures of 1.0's routed ECO, so no path needed mending. A self-test asks the stage for 200 ps of slack, and it stops.

What was not checked
--------------------

- The held wiring of the scratch design lacks the clock nets' non-default spacing, so the new wires keep the LEF's spacing from clock wires, not the clock rule's.
- Hold was not repaired in the ECO; none of its paths needed it.
