Design review
=============

The plan was reviewed twice before design work, from the requirements and the plan alone, by working concrete cases through it. The second round took the corrected plan. Each row gives the failing case, its severity, the fix, and the test or run that covers it. Bench runs are named by their plusargs (for example ``+test=list_fill``), and model checks by their test in the model's suite.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sixteen list entries at depth 6 or less and two tasks in flight that both return shallow hits leave the list full and every entry needing a second free slot, so the scheduler deadlocks.
     - high
     - A pick at depth d below 8 needs 8 - d free entries, a depth-8 pick none, and admission 9. The specification proves the invariant F + N(e) >= 8 - d(e), so the deepest entry is always eligible.
     - ``+test=list_fill`` with a bound on cycles between verdicts; the scheduler's one-cycle pick assertion in every run
   * - R2
     - With one generation bit, a late free result of a collided edge deletes the sub-intervals of a later edge in the same slot, which is then reported free.
     - high
     - The tag is the in-flight index. Entry and credit are freed only on the result, flushed and deleted tasks are marked dead and their results dropped, and an edge slot is reused only when no in-flight entry names it.
     - ``+test=reuse`` against the model; the slot-reuse assertion in the scheduler
   * - R3
     - An 8-bit midpoint truncates 3/512 to 1/256, so an obstacle touched only for t in (3/512, 4/512) is missed.
     - high
     - 8-bit start and 9-bit midpoint.
     - ``+test=thin_odd``; the model's check that a truncating variant misses the case
   * - R4
     - Half a unit of angle rounding at 1 m is 0.34 mm over seven joints, more than the margin B/512 of a short edge.
     - medium
     - Margin = (B >> (d + 1)) + G with G = 32 length units, derived in the specification (Guard).
     - the model's guard check against double-precision centres; every bench run compares verdicts with the bit-exact model
   * - R5
     - A breadth-first queue of (node, mask) items would need 27,648 flops for a full-hit walk, and a smaller one drops items or deadlocks.
     - high
     - Items are (first child, count, mask, level) in one bounded store, with a proven bound (see S1 below).
     - ``+test=full_tree`` with the store and level assertions
   * - R6
     - A 16-sphere mask keeps 4 units busy for 4 cycles on one read, so the virus reads each bank a quarter of the time, and one request credit gives a 3-cycle loop.
     - high
     - The virus scene has TEST_UNITS spheres on each subtree below the root, and four request credits cover the loop. The bench prints bank reads a cycle.
     - ``+test=workload`` (tests_per_kcycle and bank_reads_per_kcycle); the power check on that run
   * - R7
     - A core reset alone in mid-traffic cannot open a closed clock gate, so a list entry keeps its valid bit and later emits a stale verdict.
     - high
     - The clock-gate wrapper's enable includes the local reset, and valid bits are never behind a gate that reset cannot open.
     - ``+test=core_reset``
   * - R8
     - After a core reset alone, edges are accepted and judged on zero radii before the geometry is rewritten.
     - high
     - GEO_VALID in the core is cleared by the core reset and set by a commit; ``edge_ready`` stays low until it is set.
     - ``+test=core_reset`` offers an edge in the first cycle after reset
   * - R9
     - With single-port queue banks, a push and a pop on the same bank in one cycle lose or duplicate an edge.
     - medium
     - Two-entry head buffer. The push wins its bank, the head reads ahead from the other bank, and it is bypassed when empty.
     - ``+test=random`` runs push and pop at every occupancy parity, empty and full
   * - R10
     - A synchronous reset on every flop costs about 6,000 gates a tile, and a gate on the pick path.
     - medium
     - Only control state is reset. Datapath and configuration flops are unreset and unread until valid.
     - the four-state reset simulation; gate-level runs from random starts
   * - R11
     - One pin map cannot put every tile's node pins near the crossbar, so tile 3's node bus runs about 250 um.
     - medium
     - Node pins at the centre of the tile edge, and the return stage timed for 250 um.
     - placed timing of the top with all eight tiles; the round-trip assertion in the crossbar
   * - R12
     - The reset synchronisers' second stages have no scan twin.
     - low
     - Both stages are unscanned and listed.
     - scan chain report and scan shift simulation
   * - R13
     - Output budgets seemed to fail once insertion delay is counted.
     - rejected
     - None. Budgets count from the mean clock arrival at the registers, so insertion cancels, and port registers sit within 5% of the period of that mean.
     - sign-off timing (clocks and sdc) on the routed top

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A stack sized by tree depth times fanout overflows when eight reads are in flight, because several items are expanded before the first answer returns, so a subtree can be lost.
     - high
     - One last-in first-out store of 64 items. The walk takes an item freely only while items plus reads in flight number fewer than 47, and otherwise walks depth first, one read at a time, which holds the store to 63 items (specification, Tree walk).
     - ``+test=full_tree``, which walks the full tree and then the store_fill tree, with the store-full and level assertions; the model's store tests (``test_walk_store``)
   * - S2
     - The split IR sign-off sees only each tile's total power at the top, so a test-unit row drawing twice the mean density can exceed 3% while both levels pass.
     - high
     - The top's run must load each tile with the current distribution found in the tile's own run, and the routed engine is also solved flat, holding every cell to 3% per rail at 1.25 times the virus.
     - ``make flat-ir`` (record Flat drop of the engine): both levels merged flat, each tile copy's cells drawing the tile run's power cell by cell; 1.973% (VDD) and 1.790% (VSS) at 1.25 times the virus, tiles at most 0.700%. Sign-off's own top run can load a tile only with its total (6.56 mW), so the spread by the tile's own run is in the flat solve alone
   * - S3
     - A new tree or geometry can be written under edges still being checked, so a walk mixes old and new nodes.
     - high
     - CTRL.HOLD stops admission; ``load_ready``, a commit and an MBIST start are allowed only once the engine is idle.
     - ``+test=update``
   * - S4
     - A core reset shorter than a pclk period during a commit leaves the first words cleared while the end of the commit sets GEO_VALID.
     - high
     - The core sets an abort flag on every reset, the first word of a commit clears it, and the last word sets GEO_VALID only if it is still clear, else COMMIT_ERROR.
     - ``+test=core_reset`` (reset between the first and last word)
   * - S5
     - Halves run before their parent's result, so a depth-8 hit caused by pose error can end an edge as a collision although its depth-0 test is free, depending on which result returns first.
     - medium
     - A depth-8 hit is held while any live ancestor is in flight, dropped if one returns free, and ends the edge only once all of them have hit.
     - ``+test=update`` runs the order_hold case
   * - S6
     - An MBIST start is decided on an empty queue, but the edge port stays open for one more cycle and an edge taken in the deciding cycle is not yet counted, so an edge can be written into a queue bank that the memory test then overwrites.
     - high
     - An edge taken in the deciding cycle refuses the start, and the port enable falls at the clock edge that accepts it.
     - ``+test=update``, where MBIST starts under HOLD meet one edge offered a core cycle later in each attempt, until a start is accepted

Walk change
-----------

The walk's store rule, credits and tags were changed after the RTL freeze, because the workload read 42% of the virus's tests and bank reads (record Workload cycles). The changed part of the plan was reviewed from the requirements and that part alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A depth-first item's last read is out when the walk takes a new item freely. If that read's touched child then replaced the current item, the new item's unread children would be lost.
     - high
     - The plan now says that a read still out when its depth-first item ends adds its item like any other read, which the free take counted, and that only a depth-first current item is replaced by its child.
     - the walk's assertions that a depth-first item has only its own read out and that a swap completes exactly that read; ``+test=full_tree``, whose fanout-2 tree enters depth-first mode
   * - W2
     - With three spheres touching every node, leaves are touched too, so every walk ends at its first leaf and the units are busy about a third of the time.
     - high
     - The plan's workload touches every inner node with the three spheres of its mask and just misses every leaf, as the workload case already does.
     - ``+test=workload`` (tests, bank reads and unit-busy figures)
   * - W3
     - With two transport registers each way the credit loop is nine cycles, and eight credits and twelve tags give about 88% of full rate.
     - medium
     - The plan fixes one transport register each way and gives the sizes that a second one would need.
     - ``+test=workload`` throughput against its goals
   * - W4
     - Reads of a walk that ended on a touched leaf never finish their tests, so by the plan's wording they stay in flight and the next walk can never end.
     - medium
     - A walk's reads stop counting as in flight when it ends and keep only their tags. The RTL already did this.
     - every colliding edge of the bench, where walks end on a leaf with reads out
   * - W5
     - Walk boundaries and the bank conflicts after them leave units and banks idle, so every unit busy and every bank read in every cycle cannot hold over a whole run.
     - medium
     - None in the design. The plan states the goals as averages over the workload's window, at 93.75% of the ceiling.
     - ``+test=workload``
   * - W6
     - A request queued behind one that lost a bank conflict waits up to 13 cycles although its own bank is free.
     - low
     - The interface states that the round-trip bound holds when neither the request nor an earlier one of the same tile waits for a bank.
     - the crossbar's assertion that an uncontended queue head is granted at once
   * - W7
     - A tree outside the interface (an inner node at level 10, or a child index pointing back up) can push items past level 10 or never end.
     - low
     - A touched inner node at level 10 ends the walk as a hit, and so does a read that would be the walk's 2,049th, so every task ends within 2,048 node reads and the engine reaches IDLE under HOLD within the bound of the specification's Resets section. A legal tree meets neither bound.
     - the item store's level assertion in every run; ``+test=apb_reset`` (its cut-update phase, also alone as ``+test=cut_update``), which judges edges on two mixed trees that loop and reads IDLE under HOLD within its own bound: a chain of fan-out one, whose walks end at the level bound, and a mix that fans out by eight, whose walks end at the read bound

Release 1.1
-----------

The tile's final-netlist proof after the walk change could settle only by letting an x of the RTL take any value (record Tile final-netlist proof after the walk change). The RTL was reopened for the selects that caused it, and both levels were searched for any other.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The node buffer selects its word, mask and level by a four-bit tag from twelve entries, and the walk reads a response's stale flag the same way, so the RTL gives x for tags 12 to 15. No tag past 11 is given out, but the netlist may return any entry there and a proof cannot match the RTL's x.
     - low
     - All four selects are muxes over the twelve entries, and a tag past 11 reads zero. The released tile layout takes a functional ECO (record Tile functional ECO). The search of both levels, by the reference's findings and the lint, found no other read past the end of a vector.
     - the tile monitors' assertions ``a_request_tag`` and ``a_response_tag`` in every bench run (``tests/tile_ports/run.sh rtl``); both levels' final-netlist proofs with every x matched (``make tile-final-equivalence``, ``make top-final-equivalence``)

Release 1.2
-----------

The changed clock plan of release 1.2 (every tree of LVT cells, the tile pins balanced as sinks with the tile's latency, three clock gates a slot in the edge table, and the hold-repair margins) was reviewed from the requirements and the changed plan alone. E2 is the RTL change that the plan asked for; R1.2-1 to R1.2-12 are the review's failing cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E2
     - One clock gate a slot clocks the edge table's 261 registers of that slot, spread over about 150 by 117 um, so its branch takes 120 to 160 ps and sets the depth of the spine's whole register tree (record Clock margins).
     - medium
     - Each slot has three gates behind the clock-gate wrapper with one enable, one beside each group of registers (motion words, start angles, identifier). The RTL freeze is declared again at that commit.
     - every bench run that fills and reuses the edge table (``+test=reuse``, ``+test=workload`` and the rest of the locked bench); the top's final-netlist proof with every x matched (``make top-final-equivalence``); sign-off's gating checks on the 24 gates at SS and FF
   * - R1.2-1
     - With the tiles' flops balanced against the spine's registers, and the tile's tree 40 ps longer on LVT cells, the latest flop may come near 605 ps at SS and leave little of the 30 ps held back under 650 ps.
     - high
     - The flat insertion is measured on the release layouts at SS and FF, with and without the late derate, and the plan's table takes those figures.
     - ``make flat-clock`` in the release run (record Release 1.2 sign-off)
   * - R1.2-2
     - The builder balances each tile pin to one latency at one corner, while the view's latency spans 210 to 260 ps at SS and 135 to 170 ps at FF, so a link register may miss hold at FF against a tile register at the early end.
     - high
     - The hold of every link-register path is timed flat at FF on extracted wires, and the census counts the hold buffers left on that class.
     - ``make flat-timing`` at SS, TT and FF in both modes; ``make census`` (class "spine register to a tile input")
   * - R1.2-3
     - Paths across a tile pin have almost no common clock path, so 5% OCV on each side is not recovered by CRPR, and the top timed on the view cannot see the tile's part of it.
     - medium
     - Flat timing across the hierarchy applies the same derates and CRPR as each level's sign-off.
     - ``make flat-timing``; ``make handoff-timing`` on sign-off's own extraction
   * - R1.2-4
     - In shift mode at FF the hop from a tile's last scan flop into the spine's next chain flop has no lockup latch, and its skew may now take either sign.
     - high
     - Flat timing covers shift mode at every corner, and the shift simulation runs every chain on the final netlists.
     - ``make flat-timing`` (shift at SS, TT, FF); ``tests/scan_shift/run.sh`` in ``make own-checks-netlist``
   * - R1.2-5
     - The three gates of one slot stand apart, and an enable that meets two gates' checks and misses the third would write a slot in part.
     - high
     - The three gates share one enable in the RTL, which the netlist takes to each gate through buffers of its own, and every gate's clock-gating setup and hold is timed at SS and FF.
     - sign-off's slack check (gating items at SS and FF) on the release layout; the top's final-netlist proof
   * - R1.2-6
     - Synthesis or the tree builder might merge the three gates back into one or clone them further, so the built tree would differ from the plan.
     - medium
     - The gates are instantiated through the wrapper in the RTL, which synthesis keeps, and the tree builder copies no integrated clock gate unless it is asked to.
     - the top's final-netlist proof with every edge-table register matched; the count of slot gates in the final netlist (24)
   * - R1.2-7
     - Repair after the tree may bring SLVT cells back onto the clock network, which would undo the one-threshold balance.
     - medium
     - Repair leaves clock cells alone and the leakage stage never touches a clock path; the cell census counts SLVT cells on the clock network.
     - ``make census`` ("SLVT cells on the clock network", 0 at both levels of the release)
   * - R1.2-8
     - LVT trees are slower, so clock slew, buffer count, clock power and the drop may all grow.
     - medium
     - Slew, power and drop are all measured again on the new trees.
     - sign-off's clocks check (slew at TT), power and ir checks; ``make ir-maps`` and ``make flat-ir`` at 1.25 times the new virus
   * - R1.2-9
     - A 2 ps hold margin on estimated wires may leave many short scan paths failing after extraction, for the routed ECO to mend in a full die.
     - medium
     - The routed ECO pads to 5 ps on extracted wires and routes the touched nets again; its count is recorded.
     - the tile's routed ECO report (hold buffers added, router violations 0); sign-off's hold at FF in both modes
   * - R1.2-10
     - A later change of the tile (a routed ECO, a grid change) moves its latency after the top's tree was balanced to the old view.
     - medium
     - The top's build takes the tile's final views as inputs, so any change of the tile rebuilds the top from synthesis on.
     - the content stamps of ``make top``; ``make flat-timing`` and ``make flat-clock`` on the release layouts
   * - R1.2-11
     - The port registers' distance from the mean arrival is not measured at FF, where the balance made at SS may not hold.
     - medium
     - Sign-off measures the port-register window at SS, TT and FF in both modes at each level.
     - sign-off's clocks check (``port_skew`` items)
   * - R1.2-12
     - The SRAM clock pins hang on the register tree, and FF hold into the macros rests on their models, while the MBIST simulation on the final netlist runs without delays.
     - low
     - Hold into and out of every SRAM is timed at FF by sign-off and flat. The MBIST simulation with delays was not run.
     - sign-off's slack check; ``make flat-timing``; ``tests/mbist/run.sh`` on the final netlists (zero delay)

Release 1.3
-----------

The changed plan of release 1.3 (spare cells at both levels, the top's floorplan for routing margin, the drop margin and the M8 and M9 straps, and the tile's hold margin on estimated wires) was reviewed from the requirements and the changed plan alone. R1.3-1 to R1.3-14 are the review's failing cases. Figures in the last column are from record Release 1.3 sign-off unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1.3-1
     - The leg delay behind the 45 um spare bound left out the driver into the spare's pin, so a leg of 45 um takes 49.0 ps, not 46.0, and a tap driven by a cell weaker than x1, or the spare's own delay, is not in the budget.
     - high
     - The plan counts the pin term and states the budget the bound gives (two 45 um legs take 98 ps, 10.3% of the period), shows why 40 um cannot be held (no group spot within reach of the middle of the vertex-table logic column), and leaves a weaker tap and the spare's delay to the ECO's own timing, which the stage reports at SS and FF before the change is taken.
     - both floorplan checks (farthest site from a group at most 45 um, on the placed and the final layouts); the ECO stage's timing report (``make tile-metal-eco``)
   * - R1.3-2
     - A spare flop clocked from the nearest leaf could take a leaf of the other clock (pclk beside core_clk registers at the top) or of an unrelated clock gate, and its reset from another stage of the reset tree.
     - high
     - The change file names the flop's clock (``clock=PORT``, the nearest free-running leaf of that clock's tree) or the exact leaf net; a flop that names neither is refused. The plan says the reset comes through a spare gate on D from the same reset-tree stage as the registers the flop works with.
     - ``make tile-metal-eco-selftest`` (the example flop with ``clock=core_clk``, and ``no_clock.eco``, which the stage must refuse)
   * - R1.3-3
     - Spare flops break the rule that every flop but the synchronisers is scanned, and a flop that an ECO uses stays off the chains, so the design is no longer full scan after the ECO.
     - medium
     - The Test section names the spare flops, with their clocks tied low, as the other exception. An ECO that uses a flop must stitch it into the nearest chain in metal and give the new length, or list it and the faults it hides in its own record; the stage does not stitch.
     - sign-off's structure and scan-related checks on both release layouts; the scan shift simulation on the final netlists (``make own-checks-netlist``), whose chain lengths the spares do not change
   * - R1.3-4
     - Each set's TIELO drives the set's 42 inputs, and the tie nets are dont_touch, so a fanout or capacitance limit on them would reach sign-off unrepaired.
     - medium
     - The tie nets are held to the same electrical limits as every other net by sign-off; a violation would need a second TIELO per set.
     - sign-off's electrical check (fanout, capacitance and slew) on both release layouts
   * - R1.3-5
     - The plan did not say which layers a metal-only ECO may change or what the ECO may run, while repair, hold repair or antenna diodes would add or move cells.
     - medium
     - The plan and the integration notes name the layers that must not change (wells, fins, gate and gate cut, active, selects, LIG, LISD, V0, SDT, threshold implants, cell boundary). The stage only connects, disconnects and routes the touched nets, and fails if any cell is added, removed, moved or resized.
     - ``make base-layers-selftest`` (same GDS passes, a cell moved by a site fails, a missing file fails); ``make tile-metal-eco-selftest`` (instances and masters unchanged, base layers equal, router violations 0)
   * - R1.3-6
     - Spare flops have no RTL counterpart, so a proof might report them unmatched or pass only under a setting that hides real extra state; an ECO flop would need a name map.
     - medium
     - Both final-netlist proofs run with the spares in and match every key point, since no spare output is read; each level's floorplan check holds every spare output open. An ECO's proof needs the patched RTL and a map from its new register to the spare; the stage does not run a proof.
     - ``make tile-final-equivalence``, ``make top-final-equivalence`` and their ``-fault`` targets in the release run; the floorplan checks' item on open spare outputs
   * - R1.3-7
     - A top group holds one set, so a fix of two state bits with reset and true outputs cannot be made from one group.
     - medium
     - Not fixed. A fix that needs more cells than one set takes them from a second group, which may lie beyond the bound, and no check counts the sets within reach of a site. Listed as an open item.
     - the spare table of record Release 1.3 sign-off (groups and sets by level)
   * - R1.3-8
     - The spare figures came from a build on the superseded top floorplan, and the die figures of the plan disagreed.
     - medium
     - The plan's spare counts, areas, farthest sites and dies are those of the release run.
     - record Release 1.3 sign-off
   * - R1.3-9
     - The far banks (bank 7 about 185 um from the middle of the crossbar) and the longer node buses (up to 270 um against the tile budget's 250 um) might miss setup in the cycle after a grant.
     - high
     - The record reports, on the routed top at SS, the worst read and address paths of every bank and the worst paths through every tile's pins, and the plan derives the tile budget again for 270 um.
     - sign-off's slack check at SS, TT and FF in both modes; ``make flat-timing``; the bank and tile path table of record Release 1.3 sign-off
   * - R1.3-10
     - The spine height, bank 3's move and the rowless strips rest on overflow changes of tens of tracks, which the plan itself calls noise, and none of the arrangements was routed in detail.
     - medium
     - The plan's table gives each arrangement as one run and calls it a trend; the release layout is routed in detail with no violation and timed by sign-off, and the record gives its overflow by layer.
     - the release run's global-route report and detailed-route violation count; sign-off's routing and slack checks
   * - R1.3-11
     - Load pins that move off the M7 straps after the grid is built make the pin positions depend on the grid, so a later strap would move them after hand-off.
     - medium
     - The pins move once, deterministically, in the grid stage, and the LEF abstract written at the final stage is the interface. Any later change of the M7 straps is an interface change and needs a new abstract.
     - the top floorplan check (load pins on the north edge, on M7); ``make handoff-view-check``
   * - R1.3-12
     - The drop figures were from a trial build, with the tiles' currents not stated, and the VDD/VSS asymmetry of the gain could come from the feed model, which puts a source on every own-net strap under a landing.
     - high
     - The release figures come from each level's sign-off run, with the tiles' pins loaded by the tile's own run, and from the flat solve. A bump's landing covers every own-net M9 strap under it, so more straps under a landing are more real contact, not a model effect; the remaining asymmetry follows the bumps' places against the hot spots, which the maps show.
     - sign-off's ir check at both levels; ``make ir-maps``; ``make flat-ir``
   * - R1.3-13
     - The denser M8 and M9 straps were not shown against the rules, the bump landings or timing after the change.
     - medium
     - Sign-off's design-rule check runs on the release GDS with the new grid, and every timing figure of the release is on layouts built after the last grid change. A landing drawn on M9 must touch only its own net's straps; the integration notes say so.
     - sign-off's drc, lvs and slack checks on the release layouts
   * - R1.3-14
     - A 0 ps hold margin on estimated wires might move the padding to the routed ECO, into a full tile.
     - medium
     - The counts compared are final counts, after the routed ECO (625 against 678 at 2 ps), and the routed ECO then holds every end to 5 ps.
     - the tile's routed ECO report; sign-off's hold at FF in both modes (tile)

Release 1.4
-----------

Tests of the engine at its ports, against the interface, the plan and the integration notes, found five faults in the RTL of release 1.3. Each row gives the case, the fix in the RTL, and the check that failed on the old RTL and passes on the new. The bench's new phases run inside existing runs, since sign-off takes at most twelve.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1.4-1
     - A load word offered in the cycle in which ``load_ready`` falls was written, though never transferred, because the load port accepted on its registered ready alone. A held vertex or node word replaced the last one transferred, and a held word to 0xC00 or above set LOAD_ERROR.
     - high
     - The port accepts only where ``load_valid`` and ``load_ready`` are both high, so nothing is written in the cycle in which the enable falls (HOLD cleared, presetn, MBIST start).
     - ``+test=update`` (its load port phase: node 0 alternated by the DMA, and a reserved word offered from the cycle the port closes, after HOLD cleared, presetn and an MBIST start), also alone as ``+test=load_close``
   * - R1.4-2
     - A presetn in the middle of a tree update left a tree that mixes the old and the new and loops, and admission started on it. Walks never ended, IDLE never returned under HOLD, and only ``core_rst_n`` recovered the engine.
     - high
     - A walk ends as a hit at a touched inner node on level 10 and at a read that would be its 2,049th, so every task ends within 2,048 node reads and the engine reaches IDLE under HOLD within the bound of the specification's Resets section. A legal tree meets neither bound.
     - ``+test=apb_reset`` (its cut-update phase: a chain that loops with fan-out one and a tree whose mix fans out by eight, each judged, IDLE under HOLD within its bound, and the update run again), also alone as ``+test=cut_update``; the item store's level assertion in every run
   * - R1.4-3
     - A commit written right after CTRL.HOLD was cleared was accepted on the synchronised IDLE, which lags the core, and its words reached edges that admission had started on the old geometry.
     - high
     - The register file accepts a commit only with HOLD set in its own CTRL register (or GEO_VALID clear), and the core drops a commit whose first word finds admission running or an edge active, with COMMIT_ERROR and the old geometry kept.
     - ``+test=update`` (its commit phase: CTRL cleared then COMMIT, COMMIT then CTRL cleared, and CTRL cleared and set then COMMIT, on two arms whose mix gives wrong verdicts), also alone as ``+test=commit_race``
   * - R1.4-4
     - APB accesses completed while presetn was low, because the register file took its reset from the registered tree, two pclk cycles behind the synchroniser. A CTRL write so completed was lost.
     - medium
     - The register file is closed by the pclk reset synchroniser's own output: no access is taken and ``apb_pready`` stays low until the tree has released it, and the access then completes as one that starts after the release.
     - ``+test=apb_reset`` (its access phase: ID read, CTRL write, GEO write and a core register read, with presetn falling 0 to 2 cycles into the access and low for 4 to 7), also alone as ``+test=access_reset``; the reset X check and its self-test
   * - R1.4-5
     - MBIST_DONE and MBIST_FAIL crossed through separate synchronisers and changed on one core edge, so one STATUS read could show a failing march as done and passing (and MBIST_BUSY and MBIST_DONE both clear).
     - high
     - The MBIST state crosses as three bits (run, pass, fail) of which every change flips one, and STATUS decodes them on the pclk side.
     - the memory BIST check's late runs (seeds 2, 3 and 8, with chosen synchronisers one edge late) and its self-test, which puts pass and fail on one edge again
