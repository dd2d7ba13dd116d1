Integration
===========

The engine (``edgecheck``) goes into the processor as one hard block. Inside it, eight ``edgecheck_tile`` instances stand in two rows of four and face a spine that holds the scheduler, the edge queue, the vertex table, the tree banks and their crossbar, the load port, the APB registers, the memory BIST and all 14 SRAMs. Graph search sends edges and takes verdicts on the west edge, the DMA writes trees and vertices on the north edge, and software reaches the registers over APB. The engine runs on two asynchronous clocks, core_clk at 0.952 ns and pclk at 10 ns.

``make top`` builds the block's hand-off views under ``build/edgecheck/views``: the LEF abstract, the GDS, a Liberty view for each corner (SS, TT and FF), the netlist, the SPEF and the SDC of both modes. ``make handoff`` gathers both levels under ``build/handoff`` with a SPEF for each corner from sign-off's extraction, constraints that read without the project's helpers, and a manifest with each file's SHA-256. Ports, registers and word formats are in the interface document. The specification derives the sizes, budgets and shares that this document uses.

The RTL is that of the release 1.4 freeze, commit 400fd61. Both levels' layouts are new in release 1.4, built from the mended RTL (record Release 1.4 sign-off). A tile's walk goes depth first once its stored items and reads in flight reach the take limit, with a 64-entry item store, eight request credits and twelve tags (specification, section Tree walk). In the bench's workload run the engine makes about 23,300 sphere-box tests and 7,760 tree-bank reads per 1,000 cycles, against goals of 22,500 and 7,500 (record Workload cycles), and the release runs' bench read 23,560 and 7,837 in its measured window. The top's final-netlist proof matches every x of the RTL, and found the top's final netlist equivalent to its RTL, spares included.

Measured figures come from the release sign-off runs of both levels and the layouts they judged (record Release 1.4 sign-off, commit 7b9e7b3) unless a table names another record. The outlines are those of release 1.3, with the tile 107.19 um square and the top's spine 133.92 um tall, so the top's outline and bump grid did not move. The tile's clock tree path behind core_clk is 185 to 256 ps (minimum) and 224 to 294 ps (maximum) at SS over the views' tables, 143 to 197 and 172 to 228 ps at TT, and 118 to 162 and 144 to 190 ps at FF. The tile draws 7.89 mW under the workload (7.60 mW at release 1.3) and the engine 162.4 mW with each tile configured at 7.89 mW. Timed flat on the router's parasitics, the engine's setup at SS is +8.7 ps, and on the hand-off parasitics +15.4 ps. Both levels' release sign-off runs read SIGNOFF PASS, and every one of the project's own checks that follow them passed, the hand-off timing of each level and of the engine flat included. Figures that rest on the SRAMs' abstract views, their typical-only Liberty or their assumed power are marked as estimates.

Outline and pins
----------------

The block's origin is its south-west corner. The tile rows sit against the core's south and north edges, the south row mirrored, and the spine fills the band between them with its 14 macros in one row. The crossbar column stands just east of the middle of that row, with tree banks 0 to 2 to its west and 3 to 7 to its east, each facing it, and the banks east of it fill the row's east end (specification, section Floorplan).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - die
     - 463.158 x 350.46 um (162,318 um2)
     - LEF abstract, record Release 1.4 sign-off
   * - spine height
     - 133.92 um
     - top floorplan check, record Release 1.4 sign-off
   * - tile
     - 107.19 x 107.19 um (11,490 um2)
     - tile LEF abstract, record Release 1.4 sign-off

The abstract obstructs every layer from M1 to M9 over the whole outline, so the processor routes nothing across the block. Inside the block, M8 and M9 carry power alone.

.. list-table::
   :header-rows: 1

   * - pins
     - side
     - layer
     - count
   * - ``core_clk``
     - west, 2.08 um above the south-west corner
     - M4
     - 1
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - M4
     - 36
   * - ``core_rst_n``, ``presetn``, ``pclk``
     - west
     - M4
     - 3
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - west
     - M4
     - 81
   * - ``edge_valid``, ``edge_ready``, ``edge_data``
     - west
     - M4
     - 66
   * - ``verdict_valid``, ``verdict_ready``, ``verdict_data``
     - west
     - M4
     - 34
   * - ``load_valid``, ``load_ready``, ``load_addr``, ``load_data``
     - north, centred
     - M7
     - 142
   * - ``VDD``, ``VSS``
     - top face, straps over the whole block
     - M9
     - 92 straps each

Apart from core_clk, the west pins run along the spine's edge from south to north in the order of the table, starting 3 um above the spine's south side. They are spaced evenly to fill that edge with a gap of four pitches between groups, so the pitch follows the spine height. With the 133.92 um spine, 220 pins and 20 gap pitches share 127.92 um, which gives 0.533 um, rounded down to eleven M4 tracks: the pitch is 0.528 um, and the pins run from 111.28 um to 235.36 um above the origin. The load pins lie on M7, the only signal layer that crosses the north tiles, at a pitch of 0.256 um from 213.39 um to 249.49 um. The power grid's stage moves each load pin that falls on the track of an M7 strap to the nearest free track (22 pins), so the spacing of neighbouring load pins varies. The LEF abstract gives every position.

The full pin list with coordinates is in the LEF abstract. The top's layout flow writes it at its last stage (``flow/top/final.tcl``) to ``build/edgecheck/edgecheck.lef`` and copies it into the views. ``flow/top/pins.tcl`` places the pins.

Clocks
------

core_clk enters at the south-west corner, which the specification puts next to the package's clock bump. A trunk with a buffer about every 90 um runs north along the west edge to the spine and east along its centre line to a root midway between the outer tile pins. One register tree under the root carries every spine register, clock gate, lockup latch, SRAM clock pin and the eight tile clock pins. The tree builder takes each tile pin as a sink with the tile's own latency from its timing view, so the tiles' flops arrive with the spine's registers. Each tile's own tree builds the branches behind its clock gates first and then balances the gates by the delay behind each. Every tree is of LVT cells. pclk enters on the west edge beside the resets and has a small tree of its own for the APB register file.

Every port budget counts from the mean clock arrival at the engine's registers, so the clock's insertion delay inside the engine cancels. The processor must therefore deliver each clock to the neighbours' registers at the engine's mean arrival, not at the engine's pin. The Liberty views give the clock tree path behind ``core_clk`` and ``pclk`` (minimum and maximum) for the processor's tree to balance against.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
     - source
   * - core_clk mean arrival at the spine's registers
     - 530.2 ps at SS, 400.9 ps at TT, 328.1 ps at FF
     -
     - record Release 1.4 sign-off
   * - largest offset of a core_clk port register from that mean, SS
     - 14.3 ps
     - 47.6 ps (5% of the period)
     - record Release 1.4 sign-off
   * - pclk mean arrival, SS
     - 115.4 ps
     -
     - record Release 1.4 sign-off
   * - core_clk skew across the engine (spine and tiles timed flat), SS and FF
     - 45.3 ps at SS, 36.0 ps at FF
     - 120 ps
     - record Release 1.4 sign-off
   * - core_clk skew within a tile, SS and FF
     - 22.4 ps at SS, 17.5 ps at FF
     - 60 ps
     - record Release 1.4 sign-off
   * - largest insertion delay, clock pin to any flop, SS
     - 560.5 ps, 601.5 ps with the late derate
     - 650 ps
     - record Release 1.4 sign-off

Port budgets
------------

Each budget is the share of the period that the processor uses outside the engine, as the engine's input delay (before an input) and output delay (after an output). Input and output shares are equal in every group. Minimum delays are 0 throughout, so the processor may change an input from the clock edge on, and its registers must accept an output that changes from the clock edge on. The engine was timed with its inputs driven by a BUFx4 and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mission mode
     - shift mode (both clocks at 10 ns)
   * - ``edge_*``, ``verdict_*``
     - core_clk
     - 40% (380.8 ps)
     - 40% (4 ns)
   * - ``load_*``
     - core_clk
     - 55% (523.6 ps)
     - 40% (4 ns)
   * - ``apb_*``
     - pclk
     - 50% (5 ns)
     - 50% (5 ns)
   * - ``scan_in[0:15]``, ``scan_out[0:15]``
     - core_clk
     - 40% (380.8 ps)
     - 30% (3 ns)
   * - ``scan_in[16]``, ``scan_out[16]``
     - pclk
     - 50% (5 ns)
     - 30% (3 ns)
   * - ``core_rst_n``, ``presetn``
     - asynchronous
     - one core_clk period from the pin to its synchroniser, no hold check
     - the same
   * - ``test_mode``, ``scan_en``
     - static
     - held at 0
     - held at 1

The release run met every budget in both modes at SS, TT and FF. Over all paths the worst setup slack was +21.8 ps (mission, SS) and the worst hold slack +3.4 ps (mission, FF), and shift had +0.77 ns of setup at SS (record Release 1.4 sign-off). Timed flat on the router's parasitics, with every tile linked from its own netlist, the engine has +8.7 ps of setup at SS and +5.1 ps of hold at FF in mission mode, and no failing path in either mode at any corner; on the hand-off parasitics it has +15.4 ps and +3.4 ps. Paths that touch an SRAM are estimates, because the SRAMs have a typical view only, derated by 10% each way for the corners.

Every pin of the block is within the cells' slew limit of 0.32 ns. The top's routed ECO mends each net over it at its driver, with a stronger cell of the same function and, where that is not enough, a buffer halfway to the load (record Top slew ECO). In the release run the worst pin reads 0.301 ns at SS and 0.294 ns at FF (record Release 1.0 sign-off).

Paths between core_clk and pclk stay inside the engine. Each ends on a two-flop synchroniser or on a word held under a synchronised request, so the processor needs no phase or frequency relation between the two clocks.

A neighbour that is timed before the engine's views are linked takes the engine's share of the period as its own output and input delay. In this example the port names stand for the neighbour's own ports that face those engine pins, and the clocks are the clocks as they reach the neighbour's registers:

.. code-block:: tcl

   # Neighbours of the engine (ps)
   set core_period 952
   set apb_period 10000

   # Graph search: edge stream out, verdict stream in
   set to_engine [get_ports {edge_valid edge_data[*] verdict_ready}]
   set from_engine [get_ports {edge_ready verdict_valid verdict_data[*]}]
   set_output_delay -clock core_clk -max [expr {0.60 * $core_period}] $to_engine
   set_output_delay -clock core_clk -min 0 $to_engine
   set_input_delay -clock core_clk -max [expr {0.60 * $core_period}] $from_engine
   set_input_delay -clock core_clk -min 0 $from_engine

   # DMA: load port
   set to_engine [get_ports {load_valid load_addr[*] load_data[*]}]
   set from_engine [get_ports load_ready]
   set_output_delay -clock core_clk -max [expr {0.45 * $core_period}] $to_engine
   set_output_delay -clock core_clk -min 0 $to_engine
   set_input_delay -clock core_clk -max [expr {0.45 * $core_period}] $from_engine
   set_input_delay -clock core_clk -min 0 $from_engine

   # APB bridge
   set to_engine [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
   set from_engine [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
   set_output_delay -clock pclk -max [expr {0.50 * $apb_period}] $to_engine
   set_output_delay -clock pclk -min 0 $to_engine
   set_input_delay -clock pclk -max [expr {0.50 * $apb_period}] $from_engine
   set_input_delay -clock pclk -min 0 $from_engine

Once the views are linked, the processor's mission constraints hold the engine's test pins and leave its resets to the engine's synchronisers (here for an instance named ``u_edgecheck``):

.. code-block:: tcl

   # Engine instance, mission mode
   set_case_analysis 0 [get_pins {u_edgecheck/test_mode u_edgecheck/scan_en}]
   # The views time both resets as if they were synchronous, but the engine synchronises them itself.
   set_false_path -to [get_pins {u_edgecheck/core_rst_n u_edgecheck/presetn}]

Supply
------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its pins are the M9 straps, 1.4 um wide and running the full height of the block, every 5 um for each net with the two nets 2.5 um apart (1.6 um every 10 um until release 1.2). Below them the top's grid has M8 straps at the same pitch, M7 straps between the signal tracks, over the tiles as well, M5 and M6 straps in the spine and channels, and M1 and M2 rails. A tile's own grid ends in M6 pins, which the M7 straps take from above.

The drop analysis assumes flip-chip bumps over the whole outline at a 50 um pitch, at (25 + 50i, 25 + 50j) um from the block's origin. A bump carries VDD where i + j is even and VSS where it is odd. Each bump is a 20 um square landing on M9 and feeds the grid where its own net's M9 straps cross the landing, four or five straps a bump and four points along each. A landing drawn on M9 must touch only its own net's straps: the other net's straps that pass under it must be cut there or the landing made of vias to the own-net straps alone. The present outline holds 63 bumps (32 VDD and 31 VSS) with 640 feed points on VDD and 496 on VSS: each VDD landing crosses three of its straps and overlaps the edges of two more, which the feed list counts as well, and each VSS landing crosses four. ``flow/power/bumps.py`` writes the feed list from the top's power grid (``make top-bumps``) into ``flow/power/edgecheck_sources.toml``, and every top build compares the committed list with a fresh one. If the processor's bumps do not land there, the drop figures below do not hold.

The specification holds every cell of the engine to 3% of the supply on each rail at 1.25 times the power virus, which is the bench's workload run. Its power section splits that limit between the engine's two levels, because their drops add: 2.2% for the top (bumps to tile pins and spine cells) and 0.8% for a tile (its pins to its cells). The engine's own share is therefore the whole 3%. The analysis takes the bumps as ideal sources, so the plan leaves no share for the package or the processor's grid.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - static drop at 1.25 times the virus, every cell of the engine solved flat
     - 1.339% (VDD), 1.153% (VSS); tile cells at most 0.593% (VDD) and 0.658% (VSS)
     - record Release 1.4 sign-off, estimate
   * - static drop of the top alone at 1.25 times the virus, each tile drawing 7.89 mW at its pins
     - 1.211% (VDD), 1.011% (VSS), against the top's 2.2%
     - record Release 1.4 sign-off, estimate
   * - static drop of the tile alone at 1.25 times the virus, from ideal pins
     - 0.309% (VDD), 0.234% (VSS), against the tile's 0.8%
     - record Release 1.4 sign-off, estimate
   * - power under the workload, TT
     - 162.4 mW, of which 144.9 mW in the eight tiles (configured at 7.89 mW each) and the 14 SRAMs
     - record Release 1.4 sign-off, estimate

They are estimates because the SRAMs draw the specification's assumed power on top of their Liberty view (3 mW for a 256x128 macro and 2 mW for a 256x64, read every cycle). In the top's own drop analysis each tile draws 7.89 mW at its power pins, the power that the tile's own release run measures in the workload's 3,000-cycle window. The flat solve loads each tile copy's cells one by one with the tile run's power, scaled by that copy's own test count in the same window of the top's workload, so each copy draws its share of the engine's work. Whatever the flat solve leaves of the 3% unused is headroom and not an allocation.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchroniser on their own clock, so the processor may drive them from any source. No order is needed between them. The four-phase exchanges between the two sides refuse any request that was raised before the answering side's last reset, so either side may come out of reset first. At power-up we assert both while the clocks start, hold each for at least its minimum with its clock running, release them, and poll STATUS until it reads 0x005 (CORE_UP and IDLE).

.. list-table::
   :header-rows: 1

   * - reset
     - low for at least
     - alone, it
   * - ``core_rst_n``
     - 8 core_clk cycles with core_clk running, so that the registered reset tree reaches every tile register
     - closes ``edge_ready``, ``load_ready`` and ``verdict_valid`` at once, clears every valid bit, pointer, credit and counter in the spine and the tiles, and clears GEO_VALID, COMMIT_ERROR and the core's copy of HOLD. Queued and active edges are dropped with their verdicts. The GEO registers and LOAD_ERROR keep their values. While it is low CORE_UP reads 0, and until CORE_UP reads 1 again every access to a core register or to CMD ends with ``apb_pslverr``. A commit in progress goes on once the core is up and, if its first word had already been answered, ends with COMMIT_ERROR. ``edge_ready`` stays low until the next commit sets GEO_VALID.
   * - ``presetn``
     - 4 pclk cycles with pclk running
     - clears CTRL, so HOLD reads 0 in the core within four pclk cycles and admission can start again. It ends any commit in progress, which leaves GEO_VALID clear if the commit's first word had cleared it, and clears LOAD_ERROR. The GEO registers keep their values and the core keeps running. While presetn is low, and until the registered reset tree has released the APB completer, no access is taken, no register is written, and ``apb_pready`` and ``apb_pslverr`` stay low. An access in progress when presetn falls, or started before the release, waits in its access phase and completes normally after it. A write is performed at that point, so a CTRL write of 1 that presetn met leaves HOLD set.

A presetn alone in the middle of an update clears HOLD before the new tree and geometry are complete. The tree it leaves mixes old and new nodes and may loop, and admission can start again on it. A walk on such a tree that reaches a touched inner node at level 10, or would make its 2,049th node read, ends there as a hit, so every task ends, although the verdicts of those edges mean nothing. Once HOLD is set again, the engine reaches IDLE under HOLD within the bound that the specification derives (section Resets), and the update must then be run again from its start. Software that polls for IDLE waits that long before it treats the engine as stuck. After a core reset alone, we run the whole update procedure below before any edge is sent.

Loading a tree and geometry
---------------------------

A new tree, new vertices or new geometry must never meet an edge in progress. Software sets CTRL.HOLD, which stops admission, and waits for STATUS.IDLE. Edges already admitted run to their verdicts, and edges still in the queue wait and are later judged against the new data. ``load_ready`` rises only once IDLE and HOLD are both set, and a commit is accepted only while IDLE is set and HOLD is set (or GEO_VALID reads 0). HOLD stays set until COMMIT_BUSY reads 0, because a commit whose first word finds admission running after an early clear is dropped whole and ends with COMMIT_ERROR, with the old geometry still in force. The tree and vertex words go in through the load port, and the 111 geometry words go in through the GEO registers and a commit. The two can run at the same time.

A full update, as an APB sequence:

.. list-table::
   :header-rows: 1

   * - step
     - access
     - value
     - then
   * - 1
     - write GEO[k] (0x100 + 4k), k = 0 to 110
     - geometry word k in bits [15:0]
     - nothing changes in the core until the commit
   * - 2
     - write CTRL (0x004)
     - 0x1 (HOLD)
     -
   * - 3
     - read STATUS (0x00C)
     -
     - repeat until IDLE (bit 2) reads 1, after which ``load_ready`` is high
   * - 4
     - the DMA writes every node (``load_addr`` 0x000 to 0x7FF) and vertex (0x800 to 0xBFF)
     -
     - wait until the DMA has finished and its last transfer was taken
   * - 5
     - write CMD (0x008)
     - 0x1 (COMMIT)
     - ``apb_pslverr`` if IDLE is clear, HOLD is clear while GEO_VALID reads 1, or a commit is still busy
   * - 6
     - read STATUS
     -
     - repeat until COMMIT_BUSY (bit 3) reads 0 and GEO_VALID (bit 1) or COMMIT_ERROR (bit 4) reads 1. A presetn ends the commit without setting either bit, and a core reset after its last word clears both, so after either reset the update is run again from its start (Resets)
   * - 7
     - read STATUS
     -
     - COMMIT_ERROR (bit 4) and LOAD_ERROR (bit 8) must read 0
   * - 8
     - write CTRL
     - 0x0
     - admission starts again

COMMIT_BUSY is held on the pclk side, while GEO_VALID and COMMIT_ERROR reach STATUS through synchronisers of their own (interface, Registers), so step 6 waits for the commit's outcome as well as for COMMIT_BUSY. The core sets GEO_VALID or COMMIT_ERROR in the cycle in which it answers the last group, and COMMIT_BUSY clears two pclk cycles after that answer has passed its own synchroniser, so the read that ends step 6 already shows COMMIT_ERROR when a dropped commit left GEO_VALID set. A write to a GEO register during a commit ends with ``apb_pslverr`` and leaves the word unchanged. If COMMIT_ERROR is set, either a core reset interrupted the commit, which leaves GEO_VALID clear, or its first word found admission running, which leaves GEO_VALID and the geometry in force as they were. LOAD_ERROR means a load to an address from 0xC00 up, which the engine takes and drops. Either is cleared by writing 0x4 (CLEAR_ERRORS) to CMD, after which the failed step is run again, or the whole update after a core reset (Resets). The DMA's loads and the commit can run at the same time. An update of the geometry alone leaves out step 4, and an update of the tree alone leaves out steps 1, 5 and 6. The commit's length was not measured. It takes 37 exchanges of three words, each costing two synchroniser round trips between the clocks.

Scan
----

Every flop is a scan flop except the four of the two reset synchronisers. In scan test ``test_mode`` is held at 1, which opens every clock gate, and ``scan_en`` at 1 shifts the chains. Both clocks shift at 10 ns. ``scan_en`` is held by case analysis in both timing modes, so its own path is not timed, and the tester must let it settle well inside a cycle.

The top has 17 chains. Chain 2t + k (t = 0 to 7, k = 0 or 1) runs from ``scan_in[2t + k]`` straight into chain k of tile t and then through spine flops near that tile to ``scan_out[2t + k]``, all on core_clk. Chain 16 holds the pclk register file. In the spine, a lockup latch stands wherever a chain passes from one branch of the clock tree to another. ASAP7's scan flop has only an inverted output, so a chain may invert.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - tile part
     - spine part
     - length
   * - 2t, t = 0 to 7
     - core_clk
     - 5,653
     - 613
     - 6,266
   * - 2t + 1, t = 0 to 7 except chain 7
     - core_clk
     - 5,652
     - 613
     - 6,265
   * - 7
     - core_clk
     - 5,652
     - 604
     - 6,256
   * - 16
     - pclk
     -
     - 1,966
     - 1,966

The lengths are those of the release layouts (record Release 1.4 sign-off, from the scan shift check of the release call). The lockup latches on the 16 core_clk chains add no shift cycle. The layout flows write each level's part on its final netlist, ``build/edgecheck/reports/scan_lengths.txt`` for the spine and ``build/edgecheck_tile/reports/scan_lengths.txt`` for the tile's two chains. The scan shift check shifted every chain of the release's final netlists with exactly these lengths, the odd core_clk chains inverting. No capture mode is timed, and no test patterns have been generated.

Memory BIST
-----------

One controller tests all 14 macros at once with March C- over every row, started through CMD and followed through STATUS. The start is refused while any edge waits in the queue, and HOLD keeps queued edges from draining, so graph search must stop sending edges, and the queue must empty, before HOLD is set. The edge source stays stopped until the test and the reload are over.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - value
     - then
   * - 1
     - stop the edge source, and read QUEUE_LEVEL (0x028)
     -
     - repeat until it reads 0
   * - 2
     - write CTRL (0x004)
     - 0x1 (HOLD)
     -
   * - 3
     - read STATUS (0x00C)
     -
     - repeat until IDLE (bit 2) reads 1
   * - 4
     - write CMD (0x008)
     - 0x2 (MBIST_START)
     - ``apb_pslverr`` if refused, in which case clear HOLD and go back to step 1
   * - 5
     - read STATUS
     -
     - repeat until MBIST_DONE (bit 6) reads 1
   * - 6
     - read MBIST_RESULT (0x010)
     -
     - bit n set means macro n failed, and STATUS.MBIST_FAIL (bit 7) is their OR
   * - 7
     - reload the tree and vertex table through the load port (step 4 of the update), then write CTRL
     - 0x0
     - admission starts again, and the edge source may resume

MBIST_DONE is set in the core 2,571 core_clk cycles after the cycle that decides the start, about 2.45 us, and the edge and load ports are closed for 2,571 cycles each (Interface, MBIST). The project's memory BIST check on the release's final netlists read MBIST_DONE and the result 2,510 ns after its start write completed. While the test runs, MBIST_BUSY (bit 5) is set and neither the edge port nor the load port is ready. The test leaves every row of every macro at 0, which is why step 7 reloads them.

.. list-table::
   :header-rows: 1

   * - MBIST_RESULT bits
     - macros
     - instances
   * - 0, 1
     - edge queue banks 0 and 1 (256x64)
     - ``u_edge_queue.g_bank[n].u_sram.u_macro``
   * - 2 to 5
     - vertex table banks 0 to 3 (256x128)
     - ``u_vertex_table.g_bank[n].u_sram.u_macro``
   * - 6 to 13
     - tree banks 0 to 7 (256x128)
     - ``u_tree.g_bank[n].u_sram.u_macro``

Spare cells and metal-only ECOs
-------------------------------

Both levels carry groups of spare cells, so that a fix found after tape-out can be made in the metal layers alone. A group holds whole sets of 20 LVT cells: two INVx1, an INVx2, two BUFx2, two NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1 and OAI22x1, an AO22x1 with an INVx1 for its select (the kit has no mux cell), an XOR2x1, two SDFHx1 scan flops, and a TIELO and a TIEHI. Every input is tied low through its set's TIELO and every output is left open. The groups are FIXED and dont_touch, outside the scan chains, the clock trees and every repair. Every placeable site of each level lies within 45 um (Manhattan) of a group's centre (specification, section Spare cells).

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - sets a group
     - cells
     - area
   * - tile (each of the eight)
     - 9
     - 4
     - 720
     - 84.0 um2
   * - top (spine, channels and strips)
     - 53
     - 1
     - 1,060
     - 123.6 um2

Spare instances are named ``spare_gNN_KIND_K`` (group NN, kind as in the list above, for example ``spare_g07_nand2_1``), and their tie nets ``spare_gNN_lo_S``, so the prefix ``spare_`` marks them in the netlist, the DEF and the SPEF of the hand-off. Their outputs drive nothing, so they add no function, and both levels' final-netlist proofs match every key point with them in. They draw leakage only, which the power figures include.

A metal-only ECO is made by the project's ECO stage (``flow/eco``, its README gives the change file): each new gate of a gate-level change is mapped onto the nearest free spare of its function, its inputs are lifted off the tie net onto the named nets, its output takes the loads that the change moves, and a spare flop is clocked from a leaf of the clock that the change names. No cell is added, moved or resized. Only the touched nets are routed again, and the stage then compares the new GDS with the released one on every base layer, which must match. A metal-only ECO may change M1 to M9 and the vias V1 to V9 with their pin and label shapes. It must not change the wells, fins, gate and gate cut, active, the n and p selects, the local interconnects LIG and LISD, V0, SDT, the threshold implants and the cell boundary, which is what the comparison holds. A spare flop used by an ECO stays off the scan chains unless the ECO stitches it in, and the ECO's own record must then say so.

Open items
----------

- The SRAMs are the kit's placeholder macros, with an abstract LEF, a typical-only Liberty view and no layout. Their paths are timed on that view with a 10% derate each way, the power and drop figures take their assumed power, the block's GDS leaves them empty, and design-rule and layout checks take them as boxes with pins. Every figure that rests on them is an estimate. The real macros need new views, a new layout run and a new drop solve.
- The plan gives the whole 3% drop limit to the engine and none to the package or the processor's grid. The processor team must either set a limit for those above the engine's 3% or agree a share of the engine's unused headroom (Supply).
- The drop is static only. No dynamic drop was solved and current density was not judged.
- Flat timing reads one RC extraction for every corner, because the kit has one set of rules, and analyses no crosstalk. Any change to the layout of either level must be timed flat again before hand-off.
- The top's design-rule check ran on a sample of its windows. The kit has no layout-versus-schematic deck, so that check traces metal and vias to the cells' pins without extracting devices, and it has no antenna rules.
- A metal-only ECO on the spares is timed by the ECO stage but not proved: its final-netlist proof needs the patched RTL and a map from each new register to its spare flop, and a flop it uses stays off the scan chains unless the ECO stitches it in (Spare cells and metal-only ECOs).
- The die-area goal caps the block at 167,164 um2 and the present outline lies 4,846 um2 inside it. Any change of outline moves the west pins, changes the bump count and needs a new feed list.
