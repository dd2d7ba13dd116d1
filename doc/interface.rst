Interface
=========

The engine has two clocks. ``core_clk`` runs everything but the APB slave and its register file, which run on ``pclk``. The two are asynchronous. Every port below is listed with its clock, and all data ports are sampled on the rising edge.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.952 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchroniser
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, released through a synchroniser
   * - ``edge_valid``, ``edge_ready``, ``edge_data``
     - in, out, in
     - 1, 1, 64
     - core_clk
     - edge stream from graph search
   * - ``verdict_valid``, ``verdict_ready``, ``verdict_data``
     - out, in, out
     - 1, 1, 32
     - core_clk
     - verdict stream to graph search
   * - ``load_valid``, ``load_ready``, ``load_addr``, ``load_data``
     - in, out, in, in
     - 1, 1, 12, 128
     - core_clk
     - tree and vertex writes from the DMA
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - pclk
     - APB requester side
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB completer side
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: clock gates open, scan chains complete
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - core_clk, pclk (chain 16)
     - scan chains; chain 2t + k runs through chain k of tile t and then through spine core_clk flops, and chain 16 holds the spine's pclk flops

A transfer on a valid/ready stream happens in a cycle where both are high. A sender never drops ``valid`` or changes data before the transfer, and ``valid`` never waits for ``ready``.

Edge word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [9:0]
     - vertex index of the start configuration (t = 0)
   * - [25:16]
     - vertex index of the end configuration (t = 1)
   * - [47:32]
     - edge identifier, returned in the verdict; identifiers need not be unique, and each verdict carries its own edge's identifier
   * - others
     - ignored

Verdict word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - edge identifier
   * - [16]
     - 1 for a collision, 0 for a free edge
   * - [24:17]
     - for a collision, the start of the colliding depth-8 interval in units of 1/256 of the edge; 0 for a free edge
   * - [31:25]
     - 0

Verdicts may leave in a different order from the edges. Every accepted edge gets exactly one verdict, unless a core reset intervenes. The verdict is the same as the recursive bisection of the specification gives, whatever the order in which tiles return their results.

Load word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``load_addr``
     - target
     - ``load_data``
   * - 0x000 to 0x7FF
     - tree node n = addr[10:0]; bank n[2:0], row n[10:3]
     - node word
   * - 0x800 to 0xBFF
     - vertex v = addr[9:0]; bank v[1:0], row v[9:2]
     - vertex word
   * - 0xC00 to 0xFFF
     - none; the write is accepted and dropped, and STATUS.LOAD_ERROR is set
     -

Node word: bounds and links of one box of the obstacle tree. Node 0 is the root.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0], [31:16], [47:32]
     - x, y and z lower bounds, signed length units
   * - [63:48], [79:64], [95:80]
     - x, y and z upper bounds, signed length units
   * - [106:96]
     - index of the first child
   * - [109:107]
     - number of children minus one (1 to 8 children, stored one after another)
   * - [110]
     - 1 for a leaf, whose child fields are ignored
   * - [127:111]
     - 0

A tree has at most 10 levels below the root. The children of a node lie at consecutive indices and never wrap past node 2047.

Vertex word: joint j (0 to 6) at bits [16j+15:16j], as a binary angle. Bits [127:112] are 0.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - angle
     - 16-bit binary angle, one turn is 65,536 units (96 urad a unit)
   * - length
     - 16-bit two's complement, 1/16 mm a unit (range about +-2.05 m)
   * - radius, margin
     - 16-bit unsigned length units
   * - reach
     - 16-bit unsigned, ceil(2 pi R / 16) for a largest distance R (length units) from the joint's axis to any sphere centre beyond it
   * - score
     - 8-bit unsigned, higher is picked first

Flow control and reset
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - high when
   * - ``edge_ready``
     - core out of reset, GEO_VALID set, MBIST idle, and fewer than 512 edges queued
   * - ``load_ready``
     - core out of reset, MBIST idle, and STATUS.IDLE set with CTRL.HOLD set; a load word is written only in a cycle in which it is transferred
   * - ``verdict_valid``
     - a verdict is waiting; always low while the core is in reset

Registers
---------

APB accesses take a 32-bit word at ``apb_paddr[11:2]``. ``apb_paddr[1:0]`` is ignored. Registers in the pclk domain complete in the access phase with no wait state. A write to a pclk register takes effect at the pclk edge that ends its setup phase, before the access completes, so HOLD can reach the core before the CTRL write completes. Bits outside the listed fields read 0 and writes to them are ignored, so CTRL keeps only HOLD. Registers in the core domain (marked core) take a few pclk cycles, through a request/acknowledge crossing. A CMD write that sets MBIST_START or CLEAR_ERRORS needs the core's answer, so it takes the crossing too and may add wait states. While presetn is low, and until the registered pclk reset tree has released the completer after it, the completer takes no access and writes no register, and ``apb_pready`` and ``apb_pslverr`` stay low. An access in progress when presetn falls, or started before the release, waits in its access phase and completes normally after the release. The access is taken again at that point, so a CTRL write of 1 that meets presetn leaves CTRL.HOLD set. A CMD write that the core had already carried out before presetn fell is taken again too, and is judged as a new one. An MBIST start then completes with ``apb_pslverr``, because presetn cleared HOLD, while the march it started runs on, so after a presetn software reads STATUS rather than trust the outcome of a CMD write that it met. An access to an unmapped address, a write to a read-only register, and any access to a core register or to CMD while the core is in reset, or after ``core_rst_n`` rises until CORE_UP reads 1, complete with ``apb_pslverr`` and change nothing. A read of CMD returns 0. With the core up, a CMD write with no command bit set completes without ``apb_pslverr`` and does nothing. A CMD write is taken as a whole, so if one of its bits is refused, it completes with ``apb_pslverr`` and none of them takes effect. The pclk side learns of a core reset through a two-flop synchroniser, so an access that has already been handed to the core when the reset arrives also completes with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - domain
     - access
     - fields
   * - 0x000
     - ID
     - pclk
     - RO
     - 0x4543_4B01
   * - 0x004
     - CTRL
     - pclk
     - RW
     - [0] HOLD: stop admission and, once idle, open the load port and allow commits and MBIST
   * - 0x008
     - CMD
     - pclk
     - WO
     - [0] COMMIT: send the geometry to the core; [1] MBIST_START: test all 14 macros; [2] CLEAR_ERRORS: clear COMMIT_ERROR and LOAD_ERROR
   * - 0x00C
     - STATUS
     - pclk
     - RO
     - [0] CORE_UP, [1] GEO_VALID, [2] IDLE, [3] COMMIT_BUSY, [4] COMMIT_ERROR, [5] MBIST_BUSY, [6] MBIST_DONE, [7] MBIST_FAIL, [8] LOAD_ERROR
   * - 0x010
     - MBIST_RESULT
     - core
     - RO
     - [13:0] one fail bit a macro, in the order below; reads 0 after a core reset until a march ends
   * - 0x014
     - EDGE_COUNT
     - core
     - RO
     - edges accepted since core reset, modulo 2^32
   * - 0x018
     - VERDICT_COUNT
     - core
     - RO
     - verdicts sent since core reset
   * - 0x01C
     - COLLISION_COUNT
     - core
     - RO
     - collision verdicts sent since core reset
   * - 0x020
     - TEST_COUNT
     - core
     - RO
     - sphere-box tests finished by all tiles since core reset, modulo 2^32
   * - 0x024
     - BANK_READ_COUNT
     - core
     - RO
     - tree bank reads since core reset, modulo 2^32; the memory test's reads are not counted
   * - 0x028
     - QUEUE_LEVEL
     - core
     - RO
     - [9:0] edges waiting in the queue
   * - 0x100 + 4k
     - GEO[k], k = 0 to 110
     - pclk
     - RW
     - [15:0] geometry word k; [31:16] read 0

STATUS bits other than COMMIT_BUSY and LOAD_ERROR come from the core through synchronisers, so they lag the core by up to three pclk cycles. CORE_UP, GEO_VALID, IDLE and COMMIT_ERROR take one synchroniser each, and the three MBIST bits are decoded from the core's MBIST state (MBIST). CORE_UP is 0 while the core is in reset. LOAD_ERROR is held on the pclk side. It is set when the core reports a dropped load write, survives a core reset, and is cleared by CLEAR_ERRORS and by presetn. A dropped write whose report has not yet left the core when ``core_rst_n`` falls is not reported. IDLE is 1 when admission is stopped (by HOLD, by GEO_VALID clear, or by MBIST), no edge is active, and no task is in flight, including dead ones. An edge counts as active until its verdict has entered the verdict queue of four, so IDLE, and with it ``load_ready``, waits for graph search to take verdicts.

Geometry words
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - k
     - word
   * - 4j, j = 0 to 6
     - d of joint j + 1, signed length (offset along the joint axis)
   * - 4j + 1
     - a of joint j + 1, signed length (offset along the rotated x axis)
   * - 4j + 2
     - [1:0] twist of joint j + 1 about x: 0, 90, 180 or 270 degrees; [15:2] ignored
   * - 4j + 3
     - reach of joint j + 1
   * - 28 + 5s, s = 0 to 15
     - [2:0] frame of sphere s: 0 is the base, f is the frame after joint f; [15:3] ignored
   * - 28 + 5s + 1, + 2, + 3
     - x, y and z offset of sphere s in its frame, signed length
   * - 28 + 5s + 4
     - radius of sphere s
   * - 108, 109, 110
     - x, y and z of the base frame's origin, signed length

The GEO registers are the master copy and are never reset. A write to them changes nothing in the core until a commit.

Commit
~~~~~~

A write of CMD.COMMIT is accepted when STATUS.IDLE reads 1, COMMIT_BUSY is clear, and CTRL.HOLD is set or GEO_VALID reads 0. Otherwise it completes with ``apb_pslverr``. An accepted commit sets COMMIT_BUSY and sends the 111 words in order over the crossing, three words an exchange. The core checks again at the first word. If admission is not stopped in that core cycle (by HOLD or by GEO_VALID clear), or an edge is active, the whole commit is dropped: none of its words reaches the tiles or the scheduler, GEO_VALID keeps its value with the old geometry in force, and the last word sets COMMIT_ERROR. Otherwise the core clears GEO_VALID on the first word, which stops admission, and sets it on the last.

CTRL.HOLD should stay set until COMMIT_BUSY reads 0. If it is cleared earlier, the commit either completes as usual or, when its first word finds admission running, ends with COMMIT_ERROR, and the old geometry stays in force with GEO_VALID unchanged.

A core reset does not end a commit. The sequencer sends the group in progress again once the core is up. A core reset that comes after the first word was answered, that is once the sequencer has seen the first group's exchange answered, leaves GEO_VALID clear, and the last word sets COMMIT_ERROR. After an earlier reset the first group is sent again, and the commit can still end with GEO_VALID set and no error. A presetn during a commit ends the sequence, and if the first word had cleared GEO_VALID, it stays clear until the next commit. A write to a GEO register while COMMIT_BUSY is set is refused with ``apb_pslverr`` and leaves the word unchanged.

MBIST
~~~~~

A write of CMD.MBIST_START is accepted when STATUS.IDLE and CTRL.HOLD are set, the edge queue is empty and no edge is taken in the core cycle that decides; otherwise it completes with ``apb_pslverr``. The controller runs March C- on all 14 macros at once and sets MBIST_DONE, with MBIST_FAIL set if any macro failed. MBIST_BUSY is set while it runs, and the edge and load ports are not ready. Counted from the core cycle D that decides the start, ``edge_ready`` is low from D + 1 and ``load_ready`` from D + 2, so no edge is taken once the start is accepted. MBIST_DONE is set in the core in D + 2,571. ``edge_ready`` can rise again in D + 2,572 (with GEO_VALID set) and ``load_ready`` in D + 2,573 (with HOLD and IDLE set), so each stays low for 2,571 cycles. The MBIST state crosses to pclk as three bits, each through its own synchroniser, and every change of state flips exactly one of them, so a STATUS read sees either the old state or the new one. MBIST_DONE therefore never reads 1 with a MBIST_FAIL that is not final, and once the march has been seen busy, MBIST_BUSY and MBIST_DONE do not both read 0 again until a core reset. The test overwrites every macro, so the tree and vertex table must be loaded again afterwards.

.. list-table::
   :header-rows: 1

   * - MBIST_RESULT bit
     - macro
   * - 0, 1
     - edge queue banks 0 and 1 (256x64)
   * - 2 to 5
     - vertex table banks 0 to 3 (256x128)
   * - 6 to 13
     - tree banks 0 to 7 (256x128)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - push and pop on one queue bank in one cycle
     - the registered push writes the bank; the two-entry head buffer is filled ahead from the other bank, so no edge is lost, read twice or reordered
   * - push into an empty queue with a pop waiting
     - the edge passes through the push register into the head buffer and can be popped two cycles after its transfer
   * - several tiles read one tree bank in one cycle
     - one read a cycle a bank, granted round robin over the tiles; the others wait in their request queues
   * - a load while edges are active
     - cannot happen: ``load_ready`` is low until HOLD has stopped admission and every active edge has ended
   * - a load while MBIST runs
     - cannot happen: ``load_ready`` is low
   * - MBIST requested during traffic
     - refused with ``apb_pslverr``
   * - a commit during traffic
     - refused with ``apb_pslverr`` unless HOLD is set (or GEO_VALID reads 0) with IDLE; a commit whose first word still finds admission running or an edge active is dropped whole, ends with COMMIT_ERROR and leaves the old geometry in force
   * - a result for a dead task
     - dropped; it frees its in-flight entry and tile credit and changes nothing else
   * - a free result and a pick of one of its descendants in one cycle
     - the result wins: the picked task is sent marked dead, and its halves are not written
   * - a depth-8 hit while an ancestor task is still in flight
     - held in its in-flight entry until no ancestor is in flight; dropped if an ancestor returns free, otherwise it ends the edge as a collision
   * - a collision and a pick of the same edge in one cycle
     - the collision wins: the picked task is sent marked dead
   * - a hit below depth 8 and a pick of an entry inside its interval in one cycle
     - the pick goes ahead, and both halves take the hit's score hint
   * - APB access to a core register or to CMD while the core is in reset, or after it until CORE_UP reads 1
     - completes with ``apb_pslverr``
   * - an edge offered in the first cycle after core reset
     - not accepted: ``edge_ready`` stays low until a commit sets GEO_VALID
   * - a load offered in the first cycle after core reset
     - not accepted until HOLD is seen and the core is idle
   * - presetn alone
     - resets CTRL and the pclk side of the crossings; the core keeps running, and HOLD reads 0 in the core within four pclk cycles, because CTRL is cleared through the registered pclk reset tree before the core's synchroniser sees it
   * - core_rst_n alone
     - clears every valid bit, queue pointer, credit and counter in the core and the tiles, GEO_VALID and COMMIT_ERROR; verdicts of edges that were active are lost; the GEO registers keep their values

Tile ports
----------

Each of the eight tiles has the same ports, all on its spine-facing edge, and registers every one of them next to its pin, so no combinational path crosses the tile boundary. The reset input is already synchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the spine's reset tree, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the tile's two scan chains
   * - ``task_valid``, ``task_tag``
     - in
     - 1, 4
     - a task and its in-flight index
   * - ``task_angles``
     - in
     - 112
     - the pose, joint j at [16j+15:16j]
   * - ``task_margin``
     - in
     - 16
     - margin added to every sphere's radius
   * - ``result_valid``, ``result_tag``, ``result_hit``, ``result_score``
     - out
     - 1, 4, 1, 8
     - one result for every task
   * - ``result_tests``
     - out
     - 3
     - sphere-box tests finished in the cycle, for TEST_COUNT
   * - ``node_req_valid``, ``node_req_tag``, ``node_req_addr``
     - out
     - 1, 4, 11
     - a node read
   * - ``node_req_credit``
     - in
     - 1
     - one request credit returned
   * - ``node_rsp_valid``, ``node_rsp_tag``, ``node_rsp_data``
     - in
     - 1, 4, 111
     - the node word of an earlier read (bits [110:0] of the bank row), with its tag
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 7, 16
     - geometry word broadcast

Tasks. The spine holds two task credits for each tile and sends a task only with a credit in hand. A credit comes back with the task's result. A tile takes a task in any cycle, holds at most two, and returns each result exactly once, in any order. Results are never refused.

Node reads. After reset the tile holds eight request credits. A request uses one, and the spine returns it on ``node_req_credit`` when the request leaves the spine's eight-entry request queue for that tile. A tile has at most twelve reads in flight, one for each tag, and the spine answers every request exactly once, in any order. Responses are never refused. Tags run from 0 to 11, and the spine returns each request's tag unchanged, so a tag past 11 never crosses either port. A response with such a tag would write no entry of the node buffer, whose selects read an all-zero word, mask and level for it.

Geometry. ``cfg_addr`` is the geometry word index k of the register map, and every tile keeps its own copy of each word. The spine sends words only while the engine is idle.

Round trip. Without a bank conflict, for the request or for an earlier request of the same tile that still waits in the spine's queue, a response for a request that is on the ``node_req`` pins in cycle k is on the ``node_rsp`` pins in cycle k + 3: the spine's request register at the tile edge takes it at the end of cycle k, the bank arbiter presents its address to the SRAM in cycle k + 1, and the SRAM's word passes the return multiplexer into the return register at the end of cycle k + 2. Counted from the tile's request register to its response register, the round trip is five cycles, against a bound of eight. The three spare cycles are held for transport registers that the floorplan may need.
