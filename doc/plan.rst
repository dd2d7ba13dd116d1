Edge validation engine
======================

The engine takes roadmap edges from graph search and tells whether the straight joint-space motion between the two vertex configurations of each edge is free of obstacles. It works by bisection in the edge parameter t. Each test places the robot's 16 link spheres at the midpoint of a sub-interval, inflates them by a bound on how far any sphere can move within that sub-interval, and walks the obstacle box tree against them. A free answer proves the whole sub-interval free. A hit splits it further, and a hit at the last depth is a collision, which ends the edge.

Eight identical tiles do the kinematics and the tests. A spine between the two rows of tiles holds the edge queue, the vertex table, the scheduler, the eight tree banks with their crossbar, the load port, the APB registers and the memory BIST controller. Ports, registers and formats are given in the interface document (Interface).

Subdivision
-----------

An edge runs from configuration A (t = 0) to configuration B (t = 1). For each joint j the motion is the signed difference

.. math:: \Delta_j = ((\theta^B_j - \theta^A_j) \bmod 2^{16}) \text{ read as a signed 16-bit number}

so every joint takes the shorter way round.

A sub-interval at depth d (0 to 8) has width 2^-d and an 8-bit start s, in units of 1/256, with s a multiple of 2^(8-d). The whole edge is depth 0, start 0. Its midpoint is the 9-bit number

.. math:: m = 2s + 2^{8-d}

in units of 1/512, so depth 8 reaches every odd 1/512 position. The pose at the midpoint is, for each joint,

.. math:: \theta_j = (\theta^A_j + ((\Delta_j \cdot m + 256) \gg 9)) \bmod 2^{16}

where ``>>`` is an arithmetic shift (floor).

Motion bound
~~~~~~~~~~~~

Turning joint j by an angle moves any sphere centre beyond it by at most R_j times the angle, where R_j is the largest distance from the joint's axis to such a centre. R_j is taken over all poses, and any upper bound of it is safe. The test cases use |a_j| plus the lengths sqrt(d^2 + a^2) of the later links plus the sphere's offset. The reach word holds ceil(2 pi R_j / 16), so with angles in binary units a sphere moves at most reach_j |Delta_j| / 4096 length units over the whole edge. The edge's bound is

.. math:: B = \min\left(2^{20}-1,\ \sum_j \left\lceil \frac{reach_j\,|\Delta_j|}{4096} \right\rceil\right)

computed once, when the edge is admitted. Every point of a depth-d sub-interval lies within 2^-(d+1) of its midpoint, so no sphere moves more than B / 2^(d+1) from its midpoint position. The margin sent with a task is

.. math:: margin = \min(65535,\ (B \gg (d+1)) + G)

with G = 32 length units (2 mm). G covers the floor of the shift (one unit) and the error of the fixed-point pose; the section Guard derives it.

Verdict
~~~~~~~

The reference verdict is the recursive one. A test of a sub-interval is free when no sphere, inflated by the margin, touches any leaf box reached through boxes that it also touches. A free test ends that sub-interval. A hit at depth below 8 tests both halves. A hit at depth 8 is a collision, and its start goes into the verdict. The edge collides when some depth-8 sub-interval hits and every test of an interval that contains it hits as well; when several do, the verdict names one of them (any). The engine gives this verdict in every case, whatever order the tiles answer in.

Scheduler
---------

The pending list holds 16 sub-intervals in flops. Each entry has a valid bit, an edge slot (3 bits), a start (8 bits), a depth (4 bits) and a score (8 bits). F is the number of free entries.

Pick. In every cycle in which a tile has a task credit and an in-flight entry is free, the scheduler picks the best eligible entry and, in the same cycle, removes it and writes its two halves (depth d + 1, starts s and s + 2^(7-d)) with the parent's score. An entry at depth d below 8 is eligible when F is at least 8 - d. An entry at depth 8 is always eligible, and writes nothing back. The best entry has the largest key {score, depth}; among equal keys the lowest entry index wins. The lower half takes the place of the picked entry and the upper half goes into the lowest free entry.

Admission. A new edge enters the list as one depth-0 entry with score 128. It needs at least 9 free entries after that cycle's pick, a free edge slot, GEO_VALID, and no HOLD. Admission reads both vertices, computes B, and writes the edge table: the identifier, the angles of vertex A, the Delta_j and B.

This work is done for the head of the edge queue before the head is popped, one edge at a time. The head is popped in the cycle in which its entry is written into the highest free list entry, so every condition above is checked in that cycle. The core asks for 10 free entries at the start of the cycle, which covers any pick. HOLD or a clear GEO_VALID drops the work, and it starts again from the vertex reads once both allow it. The first vertex read follows one cycle after the core sees HOLD clear. The cycle between the fall of the load enable and the release of admission (Load port) is therefore made before HOLD reaches the core.

Progress. We claim that whenever the list holds an entry, some entry is eligible. Write N(e) for the number of entries strictly deeper than e. Every operation keeps the invariant

.. math:: F + N(e) \ge 8 - d_e \quad \text{for every entry } e

- Admission needs F >= 9, so afterwards F >= 8 >= 8 - d for every entry, and the new entry has depth 0.
- A legal pick at depth d < 8 takes F down by one. Entries at depth d + 1 or more keep N, and 8 - d_x <= 7 - d <= F - 1 because F >= 8 - d. The new halves need 7 - d <= F - 1. Entries at depth d or less gain at least one deeper entry, which pays for the lost free entry.
- A pick at depth 8, a deletion of k entries and a score update never lower F + N(e).

The deepest entry has N = 0, so F >= 8 - d for it, and it is eligible. Results always come back, because tiles finish every task, so the list always drains. The bench holds the design to this with an assertion that, while any entry is valid and a tile credit and an in-flight entry are free, a pick happens in that very cycle.

Tasks and results
~~~~~~~~~~~~~~~~~

A picked entry goes to the pose unit, which computes the midpoint pose and the margin, and then as a task to a tile with a free credit. The task's tag is the index of its in-flight entry (16 entries). The in-flight entry holds the edge slot, start, depth, a dead bit and a held bit. It and the tile's credit are freed only when the task's result returns.

The tile and the in-flight entry are chosen at the pick, and the task is on the tile pins four cycles later, after two stages of the pose unit, the task register and the transport register at the tile edge. The pick prefers a tile that holds both of its credits, and otherwise takes one that holds a single credit, lowest tile index first. The lowest free in-flight entry gives the tag. Results are registered at the spine side, where they return their credits, and are written into their in-flight entries. The result unit then takes one entry a cycle, round robin over those with a result waiting or a held bit set, and acts on the list and the in-flight table as the table below says.

.. list-table::
   :header-rows: 1

   * - result
     - action
   * - any result of a dead task
     - dropped
   * - free, depth d
     - deletes every list entry of that edge inside the interval (depth above d, same start bits [7:8-d]) and marks every in-flight task inside it dead
   * - hit, depth below 8, hint h
     - sets the score of every list entry of that edge inside the interval to h
   * - hit, depth 8, an ancestor task in flight and live
     - the entry stays in flight with its held bit set, and the tile credit is returned
   * - hit, depth 8, no live ancestor in flight
     - collision: the edge's list entries are deleted, its tasks in flight are marked dead, and a collision verdict with this start is queued

A held entry is looked at again each time the round robin reaches it, at least once every 16 cycles. If it has been marked dead, because an ancestor returned free or the edge ended, it is freed. Once no live ancestor is in flight, it ends the edge as a collision. This gives the recursive verdict: a depth-8 hit counts only when every test that contains it has hit.

An edge ends free when no list entry and no live in-flight task names it and it has not collided. Its verdict is queued then. An edge slot is reused only when its verdict is queued and no in-flight entry, dead or live, names it. When a free result or a collision and a pick meet on one entry or edge in one cycle, the result wins: the picked task is sent dead and its halves are not written. When a hit below depth 8 meets a pick of an entry inside its interval, the halves are written with the new score.

Ended edges queue their verdicts one a cycle, lowest edge slot first, into a queue of four verdicts in front of ``verdict_ready``. An edge that ends while that queue is full keeps its slot until there is room. The core's idle flag and its event pulses (an edge admitted, a verdict sent, a collision verdict sent) come from registers, one cycle after the state or handshake that they report.

Kinematics
----------

The tile turns a pose into 16 sphere centres in fixed point. Every operation below is exact integer arithmetic in two's complement, with the widths given. ``rnd(x, k)`` is ``(x + 2^(k-1)) >> k`` with an arithmetic shift, and a result is wrapped to its width.

Sine and cosine
~~~~~~~~~~~~~~~

For each joint angle theta, read as a signed 16-bit number q:

1. If q > 16384 or q < -16384, set flip = 1 and q = (q + 32768) wrapped to signed 16 bits; otherwise flip = 0.
2. Start with x = 39797, y = 0 (18-bit signed, 2^16 is 1.0) and z = 16 q (21-bit signed, 2^20 units a turn).
3. For i = 0 to 15: if z >= 0, then x, y, z become x - (y >> i), y + (x >> i), z - A_i; otherwise x + (y >> i), y - (x >> i), z + A_i. A_i = round(atan(2^-i) 2^20 / 2 pi) is the table in the package.
4. cos = x and sin = y, both negated when flip = 1.

Frames
~~~~~~

A frame is a 3x3 rotation R (18-bit signed entries, 2^16 is 1.0, columns u, v, w) and an origin p (22-bit signed, 16 units a length unit). Frame 0 has R = I and p = 16 times the base position. For joint j = 1 to 7, with c and s from the angle, d, a and the twist code alpha:

.. math::

   u' &= rnd(c\,u + s\,v,\ 16) \\
   v' &= rnd(c\,v - s\,u,\ 16) \\
   p_j &= p_{j-1} + rnd(d\,w,\ 12) + rnd(a\,u',\ 12)

element by element, with each rnd over one product or one sum of two. Joint j takes its angle from pose field j - 1 and its d, a and alpha from geometry words 4(j - 1) to 4(j - 1) + 2. The twist then sets frame j's columns:

.. list-table::
   :header-rows: 1

   * - alpha
     - u
     - v
     - w
   * - 0
     - u'
     - v'
     - w
   * - 1 (90 degrees)
     - u'
     - w
     - -v'
   * - 2 (180 degrees)
     - u'
     - -v'
     - -w
   * - 3 (270 degrees)
     - u'
     - -w
     - v'

This is the Denavit-Hartenberg step Rz(theta) Tz(d) Tx(a) Rx(alpha) with the twist limited to quarter turns, which covers the usual arms.

Spheres
~~~~~~~

Sphere k with frame f, offset (ox, oy, oz) and radius r has the centre, for each axis,

.. math:: c = \mathrm{sat}_{16}(rnd(p_f + rnd(ox\,u_f + oy\,v_f + oz\,w_f,\ 12),\ 4))

where the inner rnd is over the sum of three products and sat16 clamps to the signed 16-bit range. Nothing inside sat16 wraps: the sum of the three products takes 35 bits, the inner rnd 23 and its sum with p_f 24, and all are exact.

Sphere-box test
~~~~~~~~~~~~~~~

For a centre c, effective radius r_e = r + margin (17 bits) and a box with lower bound lo and upper bound hi, each axis gives

.. math:: \delta = \begin{cases} lo - c & c < lo \\ c - hi & c > hi \\ 0 & \text{otherwise} \end{cases}

and the sphere touches the box when the sum of the three squares is at most r_e squared. The test is exact.

Guard
~~~~~

G bounds the distance between a sphere centre from this arithmetic and the exact centre at the same midpoint t. The midpoint angle is rounded to half a unit (48 urad). The sine and cosine carry about 3 units of 2^-16 each. The composition rounds each matrix entry to 2^-17 and each origin step to 1/32 of a length unit, over seven joints. G = 32 leaves one unit for the shift of B. The reference model holds its fixed-point centres to double-precision ones over random poses and geometries whose every centre stays within 2^15 units on each axis, and fails when any differs by more than 31 units.

Over 3,000 such poses (random arms of up to 1.8 m with all four twist codes, random vertex angles and random depth and start) the largest distance was 3.24 length units, so G has a wide margin. Over all 65,536 angles the sine and cosine differ from exact values by less than 4 units of 2^-16 at 86 % of angles and by at most 11.2 units at any angle.

Tree walk
---------

A tile walks the tree once for each task. An item is (first child, child count, sphere mask, level). The walk starts with the root alone, as an item of level 0 with all 16 spheres. Each child of an item is read from the tree banks, and each sphere in the item's mask is tested against its box, TEST_UNITS tests a cycle, in ascending sphere order. A leaf that some sphere touches makes the task a hit, and the walk stops once all the leaf's tests are done. Its result goes out at once. Reads still out keep their tags until they are answered and their words are dropped, so the next walk can start in the next cycle. An inner node that some sphere touches adds one item: its children, the spheres that touched it, and its level plus one. The walk is free when no item and no read is left.

Items are kept in one store of 64 entries, used last in first out. The walk takes the item at the top of the store as its current item and reads its children one a cycle, all of them before it takes the next item. The children of a node lie at consecutive indices, so a tile that reads at full rate visits the banks in turn, and the tiles settle into different phases of that turn after their first bank conflicts. A read counts as in flight from its request until the last test of its node is done, because only then is its item known, and each read in flight can still add one item.

The walk takes an item freely while the items in the store plus the reads in flight number fewer than 64 - 10 - 8 + 1 = 47. The taken item adds at most 8 reads, so once every read that has been issued has added its item, the store holds at most 64 - 10 = 54. Otherwise the walk waits until no read is in flight, takes the top item and walks it depth first, one read at a time. When the node that comes back is an inner node that some sphere touches, the rest of the current item goes back onto the store and the child becomes the current item, still depth first. Each such step goes one level deeper, and no item lies below level 10, so a depth-first walk adds at most 9 items above the point where it began, plus one child that is pushed when it came from the last child of its item. From at most 53 items after the take, the store therefore never holds more than 63 items. The bench asserts that no item finds the store full and that no item goes below level 10.

Two bounds end a walk on a tree that breaks the interface's rules. A touched inner node at level 10, whose children would lie below level 10, ends the walk as a hit, and so does a read that would be the walk's 2,049th. A walk of a legal tree reads each of the 2,048 nodes at most once and meets neither bound, so its verdicts are unchanged. A tree that loops, such as the mixed tree that a presetn leaves when it cuts an update (Resets), still ends every task within 2,048 node reads, and a walk caught in the loop ends as a hit.

A depth-first item has only its one read out. If that read is still out when the item has no child left and the walk takes its next item freely, the read adds its item like any other, since the free take counted it. Only while the current item is depth first does a returned child take its place. When a walk ends on a touched leaf, its reads still out no longer count as in flight for the store rule or for the end of the next walk. They keep only their tags until their words come back and are dropped.

For example, the workload's tree has eight children a node, and the three spheres of its mask touch every inner node and just miss every leaf. A tile then reads one node and tests it in every cycle, holds at most 27 items and never leaves free mode. The full 2,047-node tree of fanout 2 reaches the limit of 47 and walks part of its deepest levels depth first.

Credits and tags set the read rate. A request credit goes from the walk through the tile's port register, the transport register and the spine's request register to the grant, and comes back through the credit register, the transport register and the tile's port register, so it is usable seven cycles after the request that spent it. Eight credits keep one read a cycle going with one cycle to spare for a bank conflict. A tag is busy from the request until the last test group of its node has fetched the word, about eleven cycles at full rate, so the tile has twelve tags. The node buffer holds a word, a sphere mask and a level for each tag. Its selects are muxes over the twelve entries, so a four-bit tag past 11, which is never given out, reads all zeros rather than an undefined value. Both counts assume exactly one transport register each way between a tile and the spine, so the floorplan must not add another. With two each way the loop is nine cycles, and the tile would need about twelve credits, a twelve-entry spine queue and fourteen tags. Measured on the workload before this change (four credits, eight tags and a store rule that left free mode at 25 items), a tile spent 42% of the window with every test unit busy, 25% waiting on the store rule and 9% waiting on credits (record Workload cycles).

The result carries a score hint: 16 times the number of spheres that touch the root with the task's margin, at most 255, for a hit, and 0 for a free result.

``result_tests`` gives the number of tests whose outcome came out of the test units in each cycle. Tests still in the units when a leaf stops the walk are dropped and not counted, so the count depends on the order of the responses.

Memories
--------

The spine holds all 14 SRAM macros: two 256x64 banks for the edge queue, four 256x128 banks for the vertex table and eight 256x128 banks for the tree. Each macro sits in a wrapper that also holds its part of the memory BIST. A macro returns the addressed word in the cycle after its enable, and on a write it returns the old word.

Edge queue
~~~~~~~~~~

Queue position bit 0 selects the bank and bits 8 to 1 the row, so consecutive edges alternate banks. The queue head is a buffer of two entries in flops, which ``head_valid`` and ``head_data`` show directly. An accepted edge goes from the port straight into a push register, because the edge port's input budget leaves too little of the cycle for the bank and head buffer decisions. In the next cycle the push register always writes its bank. The head buffer reads the oldest stored edge ahead whenever it will still have a free entry once the read in flight lands, and skips the read in a cycle in which the push register writes that same bank. When the banks hold nothing, no read is in flight and the head buffer has room, the push register fills the head buffer instead, so an edge pushed into an empty queue can be popped two cycles after its transfer.

The level counts every edge held, in the push register, in the banks, in flight and in the head buffer, and the queue is full at 512. The queue's ready output, which drives ``edge_ready``, is a registered room flag gated by the accept enable (core up, GEO_VALID set, MBIST idle). It is low in every cycle in which the enable is low or 512 edges are held, and it never depends on a push or pop of the same cycle.

With a push and a pop in every cycle and an even number of edges in the banks, the push register keeps the bank that the next read wants. The head buffer then misses one read, ``head_valid`` can be low for one cycle, and after that the banks hold an odd number and both go on in every cycle. No edge is lost, read twice or reordered in any case.

Vertex table
~~~~~~~~~~~~

Vertex v is in bank v[1:0], row v[9:2]. A read request drives the macro at once, and the word passes a bank multiplexer into a register, so ``rd_data`` is valid two cycles after the request. Reads and writes share the row bus, so a write must never come in the same cycle as a read. The RTL asserts this.

Tree banks and crossbar
~~~~~~~~~~~~~~~~~~~~~~~

Every tile has a request register at its edge and an eight-entry request queue behind it. The queue head, or the request register when the queue is empty, bids for bank n[2:0]. Each bank grants one bid a cycle, in round-robin order over the tiles starting after the tile it granted last (tile 0 first after reset). The bank reads row n[10:3] in the cycle of the grant, and the word passes the return multiplexer into the tile's return register in the next cycle. The round trip therefore follows the interface document (Tile ports). A tile has only one bidder, so it gets at most one word a cycle. Requests of one tile leave in their order of arrival.

``req_credit`` pulses in the cycle after the grant. ``bank_reads`` is registered in the same way, so it gives in each cycle the number of banks granted in the cycle before. The RTL asserts that an uncontended queue head is granted at once, that every grant returns its word and tag exactly two cycles later, and that no request queue overflows.

Load port
~~~~~~~~~

``load_ready`` rises one cycle after the enable and falls in the cycle in which the enable falls (HOLD cleared, presetn or an MBIST start). A word is written only when it is transferred, with ``load_valid`` and ``load_ready`` both high, and it is written in the cycle after the transfer, from registers. Nothing is written for a word offered in the cycle in which the enable falls. If the enable first reads low in cycle e, the last transfer was in cycle e - 1 and its word is written in cycle e, so no vertex or node read may reach a bank before cycle e + 1. Admission must therefore be released at least one cycle after the load enable falls.

Memory BIST
~~~~~~~~~~~

One controller tests all 14 macros at once with March C- over rows 0 to 255 and solid backgrounds:

.. math:: \Uparrow(w0)\ \Uparrow(r0, w1)\ \Uparrow(r1, w0)\ \Downarrow(r0, w1)\ \Downarrow(r1, w0)\ \Uparrow(r0)

A write sets every bit of the row to the background bit, and a read expects every bit to equal it. One operation is issued a cycle, so the march takes 2,560 cycles. The controller drives a registered bus to every wrapper:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``mbist_en``
     - the wrapper ignores its functional pins and drives the macro from the bus; high from the cycle after start until the result is latched
   * - ``mbist_we``
     - write ``mbist_value`` into every bit of row ``mbist_addr``
   * - ``mbist_re``
     - read row ``mbist_addr`` and compare every bit with ``mbist_value``
   * - ``mbist_value``
     - the background bit, written by a write and expected by a read
   * - ``mbist_addr``
     - the row, 0 to 255
   * - ``mbist_clear``
     - one-cycle pulse before the first operation, which clears every fail flag
   * - ``mbist_fail``
     - one sticky fail flag for each macro, set by any read that differs from its expected word

``mbist_we`` and ``mbist_re`` are never high together and only while ``mbist_en`` is high. A wrapper registers the bus next to its macro, drives the macro in the following cycle and compares the word in the cycle after that. The controller waits eight cycles after the last read for these stages and its own register of the fail flags, and then latches the flags into MBIST_RESULT in the bit order of the interface document (MBIST).

A start pulse clears the result, MBIST_DONE and MBIST_FAIL, and busy rises in the next cycle. Done rises 2,570 cycles after the start pulse, together with the result, and stays set until the next start or a core reset. MBIST_FAIL is the OR of the result bits. A start while the test runs is ignored. The test leaves every row of every macro at 0.

The controller's state crosses to pclk as three bits, each from a core register through its own synchroniser: run (a march started since the core reset), pass (done without a failure) and fail (done with a failing macro). Idle reads 000, busy 100, pass 110 and fail 101, and a new start goes back to 100, so every change of state flips exactly one bit and a STATUS read sees either the old state or the new one. The pclk side decodes MBIST_BUSY as run and neither pass nor fail, MBIST_DONE as pass or fail, and MBIST_FAIL as fail.

Resets
------

core_rst_n is asserted asynchronously and released through a two-flop synchroniser in the spine. Every other core_clk flop, in the spine and the tiles, has a synchronous reset from that synchroniser, distributed by a registered tree, so the tiles leave reset a few cycles after the spine. presetn is synchronised to pclk in the same way. Only control state is reset: valid bits, pointers, counters, credits and state machines. Datapath and configuration flops have no reset, and nothing reads them before a valid bit says so.

The edge, load and verdict ports are closed by the synchroniser's output itself, so ``edge_ready``, ``load_ready`` and ``verdict_valid`` fall together with core_rst_n and do not wait for the tree. The APB completer is closed in the same way by the pclk synchroniser's output, and opens only once the pclk reset tree has released it. core_rst_n must stay low for at least eight core_clk cycles with the clock running, so that the tree reaches every tile register, and presetn for at least four pclk cycles.

A clock gate that holds a register with reset state opens when that register's local reset is asserted, whatever its functional enable, so a reset reaches every valid bit. Valid bits are never behind a gate that reset cannot open.

A core reset alone clears GEO_VALID and the core's copy of HOLD, drops every queued and active edge, and leaves the tiles' geometry copies unread until the next commit. ``edge_ready`` stays low until a commit sets GEO_VALID again. A reset of the pclk side alone clears CTRL and ends any commit in progress. GEO_VALID then stays clear if the commit's first word had cleared it.

A presetn that cuts a tree update clears HOLD, and admission can start again on a tree that mixes old and new nodes and may loop. The edges judged on it get verdicts that mean nothing, but every walk ends within its bounds (Tree walk). Once the core sees HOLD set again no edge is admitted, and at most 8 active edges of at most 511 tests each (depths 0 to 8) leave at most 4,088 tasks, each of at most 2,048 node reads.

A read costs the most when the walk must wait for it before its next read can leave, as in a depth-first walk or a chain of items with one child each. Such a read leaves the walk in cycle 0 and bids for its bank in cycle 3, behind the tile's port register, the transport register and the spine's request register. A tile has only one bidder and each bank grants in round-robin order, so the seven other tiles are granted before it at most once each, and the grant comes by cycle 10. The word reaches the walk four cycles after the grant, through the return register, the transport register and the tile's port register, so by cycle 14. The node is taken in the next cycle, its at most 16 spheres leave the selector in at most 6 groups of 3, and the last group's result comes 5 cycles after it left, so the node is done by cycle 26. The next read leaves in cycle 27 when a touched child takes the current item's place, or in cycle 28 when it comes from the item store. Reads that overlap cost less each, since every bid is granted within 8 cycles and a node's tests take at most 6. A task's walk therefore takes at most 2,048 x 28 = 57,344 cycles, and T = 57,600 cycles bounds the whole task on its tile, with the kinematics (79 steps), the task's and the result's transport, and up to 8 reads of the tile's previous walk still queued ahead of its first read. The bench's fan-out mix, whose walks end at the read bound, takes about 39 us a task at its clock of 0.952 ns, 20 cycles a read (Engine testbench, section Updates and resets): this count with no bank wait.

The tiles need not share the tasks evenly, so the cycles until IDLE are counted in three kinds. In a cycle in which every tile holds a task, all eight are at work, and each task holds its tile for at most T cycles of its own, so there are at most 4,088 T / 8 = 511 T such cycles. A cycle in which some tile holds no task and a pick is made comes at most once a task, 4,088 times. In a cycle in which some tile holds no task and no pick is made, the list is empty or all 16 in-flight entries are taken, since a pick is made in every cycle with a free credit and a free in-flight entry while the list holds an entry (Scheduler). Every entry taken at such a cycle is free 2 T + 32 cycles later: its task waits on its tile behind at most one other, and a held entry waits for its ancestors, which are then on tiles or waiting for the result unit, and then at most 16 cycles for the result unit and 16 more for its own turn. Take stretches of 2 T + 32 cycles, each starting at the first such cycle after the last stretch ends. Each frees the entries of the 16 tasks that held them at its start, and no other stretch counts those tasks, so while the list holds an entry these cycles lie in at most 4,088 / 16, that is 255, stretches. Once the list is empty nothing is written into it again, and the tasks left end within one more stretch. In all the engine reaches STATUS.IDLE under HOLD within 511 T + 256 (2 T + 32) + 4,088 cycles, about 1,023 T or 59 million core cycles (56 ms at 1.05 GHz), while ``verdict_ready`` takes the verdicts, since an edge whose verdict cannot be queued stays active. The update must then be run again from its start.

Updates during operation
~~~~~~~~~~~~~~~~~~~~~~~~

A new tree or new geometry must never meet a walk or an edge in progress. Software sets CTRL.HOLD, which stops admission. Edges already admitted run to their verdicts, and STATUS.IDLE rises once no edge is active and no task is in flight. Only then does ``load_ready`` rise, and only then is a commit or an MBIST start accepted. Clearing HOLD starts admission again. Edges that wait in the queue during the update are judged against the new tree and geometry.

The pclk side accepts a CMD.COMMIT only when STATUS.IDLE reads 1, COMMIT_BUSY is clear, and CTRL.HOLD is set or GEO_VALID reads 0. It reads the pclk register of HOLD, not a synchronised copy, because IDLE still reads 1 for a few cycles after HOLD is cleared. The core checks again at the commit's first word. If admission is not stopped in that core cycle (by HOLD or by GEO_VALID clear), or an edge is active, the whole commit is dropped: none of its words reaches the tiles or the scheduler, GEO_VALID keeps its value with the old geometry in force, and the last word sets COMMIT_ERROR. Otherwise the first word clears GEO_VALID, which stops admission from the next cycle, and the last word sets it. HOLD should stay set until COMMIT_BUSY reads 0, but clearing it earlier is safe, since the commit then either completes as usual or ends with COMMIT_ERROR and the old geometry.

A commit that a core reset interrupts must not leave part of the geometry marked valid. The core sets an abort flag on every core reset, and the first word of a commit clears it. The last word sets GEO_VALID only if the flag is still clear, and sets COMMIT_ERROR otherwise.

Clock-domain crossings
----------------------

Every signal that passes between core_clk and pclk is either a level through its own two-flop synchroniser (ec_sync2), whose first stage sees that signal alone and straight from a flop or a port, or a word that is held stable in a register and copied into the other domain only under such a synchronised level. Nothing else crosses.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - kind
   * - core_rst_n (port)
     - async
     - pclk
     - synchroniser, read as CORE_UP
   * - GEO_VALID, IDLE, COMMIT_ERROR
     - core_clk
     - pclk
     - one synchroniser each, from a core register
   * - MBIST state: run, pass, fail
     - core_clk
     - pclk
     - one synchroniser each, from a core register; every change of state flips exactly one bit
   * - CTRL.HOLD
     - pclk
     - core_clk
     - synchroniser, reset with the core
   * - register exchange: req, ack
     - pclk, core_clk
     - core_clk, pclk
     - synchroniser each
   * - register exchange: register index and CMD bits, read value and refusal
     - pclk, core_clk
     - core_clk, pclk
     - held words
   * - commit exchange: req, ack
     - pclk, core_clk
     - core_clk, pclk
     - synchroniser each
   * - commit exchange: group index and three geometry words, refusal
     - pclk, core_clk
     - core_clk, pclk
     - held words
   * - load error exchange: req, ack
     - core_clk, pclk
     - pclk, core_clk
     - synchroniser each

Exchanges
~~~~~~~~~

Accesses to core registers, the geometry words of a commit and the reports of dropped load writes each travel over their own four-phase request/acknowledge exchange. The rules are the same for all three:

1. The requesting side loads its request word and raises req in the same cycle, and only when its synchronised copy of ack reads low. It holds the word until it lowers req.
2. The answering side takes a request when its synchronised req is high, its own ack is low, and it has seen req low at least once since its own reset. It copies the request word, answers, holds the answer word in a register and raises ack. It lowers ack once req reads low.
3. A request that is already high when the answering side leaves reset is never executed. The answering side raises ack at once with the refusal bit set, so the requesting side is not left waiting.
4. The requesting side lowers req when ack reads high and copies the answer word in that cycle. It starts the next exchange only after ack reads low again.
5. The pclk side abandons a core exchange as soon as the synchronised core_rst_n reads low, ends it as failed and lowers req. It starts none while that synchroniser reads low.
6. The synchronisers of req and ack are not reset, so each side sees the other's true level in its first cycle out of reset.

A failed or refused register access completes with ``apb_pslverr``. The outcome of a reset in the middle of an exchange follows from these rules:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core reset before the core takes the request
     - abandoned by the pclk side, or refused by the core after its reset; never executed, pslverr
   * - core reset after the core has taken the request
     - pslverr, unless the pclk side saw ack before it saw the reset
   * - core reset too short for the pclk synchroniser to see
     - a request still high is refused after the reset, pslverr; CORE_UP may stay 1
   * - presetn alone
     - req falls with the pclk reset; the core finishes a request it has taken and lowers ack; no new exchange starts until ack reads low

A register access therefore never waits for more than one exchange, and the core never executes a request that was raised before its last reset.

Commit and load errors
~~~~~~~~~~~~~~~~~~~~~~

The commit sequencer sends the geometry words in 37 groups of three, one exchange a group, because each exchange costs two synchroniser round trips of several pclk cycles. The core puts the three words on the cfg bus in consecutive cycles and answers after the third. When an exchange fails or is refused, the sequencer waits until the core is up and sends the same group again. COMMIT_BUSY stays set until the group of word 110 has been answered or presetn arrives, so a core reset does not end a commit. A reset that falls between two exchanges is caught by the abort flag. GEO_VALID is therefore set only when all 111 words reached the core after its last reset and the first found admission stopped with no edge active. A reset anywhere after the first word was answered, or a first word that finds admission running or an edge active, ends the commit with COMMIT_ERROR.

A dropped load write sets a pending flag in the core, which is sent as one exchange towards pclk. Errors that arrive during an exchange fold into the next one, and a report refused after presetn is sent again.

Constraints bound the path of every held word and of every synchroniser input to one core_clk period, which keeps a held word settled before the synchronised level that qualifies it.

Floorplan
---------

Tile
~~~~

A tile is square and placed at 68% utilisation. Its side follows from the synthesized cell area, scan flops included, times 1.04 for taps, port buffers and repair, plus its spare cells: 7,117.7 um2 of cells and 84.0 um2 of spares give a core of 105.03 um and a die of 107.19 um (record Release 1.4 sign-off). Every pin sits on M5 along the spine-facing edge, which is the south edge in the tile's own frame, three tracks apart. core_clk is at the west end, so that in both rows the clock pin is the corner nearest the clock entry. Then come the reset and test pins, the configuration bus and the task bus, the node request and response pins in the middle of the edge, and the result pins. One pin map serves every copy, so the node pins are centred to keep the farthest tile's node bus short. Tile signals use M1 to M6.

Top
~~~

Four tiles stand in each row, tiles 0 to 3 in the south row from west to east and tiles 4 to 7 in the north row. The north row is placed R0 and the south row MX, so that every tile faces its pins into the spine. A tile's x must lie on both the site grid and its pins' M5 tracks, so tile origins step by 0.432 um, and the channels between tiles are 8 um less the remainder of that step (7.99 um with the first tile).

The spine runs the full die width between the rows and is 134 um tall. Its 14 macros stand upright in one row, never rotated (R0 or MY). From west to east: the port logic, APB, MBIST controller and synchronisers, the two edge-queue banks stacked in one column (a 256x64 macro is only 42 um tall), the four vertex-table banks in two back-to-back pairs, the edge table, scheduler and pose unit, tree banks 0 to 2, the crossbar column, and tree banks 3 to 7. The edge queue and vertex table thus stand next to the west-edge ports that feed them.

The node buses set the rest. Each tile's node pins sit in the middle of its spine-facing edge, so the four pin groups of a row lie about 116 um apart, and every bus runs from its group to the crossbar. Each tree bank stands alone with its pins towards the crossbar, so no bank's data has to pass over its own macro. The crossbar column runs from bank 2 to 25 um east of the node pins of tiles 2 and 6 (about 113 um), and banks 3 to 7 stand east of it with 10 um pin columns, in the east end that release 1.2 left empty. The longest node bus, from tile 0 or 4 to the middle of the crossbar column, is 262.3 um, and the floorplan check holds it to 270 um. The tile's port budget (Timing budgets) allowed for 250 um; at 270 um the outside of a port path takes about 356 ps of the 500 ps budget, which still leaves over 90 ps in hand. The load port stands in the crossbar column too, under its north-edge pins, which lie centred on the die.

Only M6 runs east-west over the macro row, so every bus into the crossbar passes over the bank beside the crossbar on M6 or in the bands above and below the macro row. In release 1.2, with four banks on each side and the crossbar column 26 um wide, those two banks and the bands beside them held nearly all of the 3,803 tracks of overflow that global routing left (record Release 1.3 sign-off). On the east side, tiles 2 and 6 now reach the crossbar without crossing a bank, and the eastward buses cross bank 3 only for tiles 3 and 7 and banks 4 to 7. Bank 3 moved east as well, because with it west of the crossbar the overflow gathered at its pin edge in three runs of four. Bank 3's read data leaves its west edge in the lowest 37 um of the macro; 12 um from tile 2's node pins it met that tile's bus in the south band, and 25 um clears it.

The bands above and below the macro row also hold the per-tile port registers. The spine's height and the macro row's place in it follow from global routing of these arrangements, with overflow counted against the capacity after the 25% layer adjustment and after the global-route stage's repair:

.. list-table::
   :header-rows: 1

   * - arrangement (release 1.3)
     - spine (um)
     - overflow (tracks)
   * - release 1.2: four banks each side, crossbar column 26 um
     - 120
     - 3,803
   * - the same, 130 um
     - 130
     - 984
   * - banks 4 to 7 moved 56 um east
     - 120
     - 1,289
   * - the same, 130 um
     - 130
     - 150
   * - the same, north channels without rows and load pins off the straps
     - 130
     - 181
   * - the same, macro row 2 um north, 134 um
     - 134
     - 68
   * - the same, no rows in the first 2.7 um along the tile rows
     - 134
     - 35
   * - the same, bank 3 east of the crossbar as well
     - 134
     - 59
   * - the same with spares (release 1.3's first build)
     - 134
     - 54
   * - the same, bank 3 25 um east of tile 2's node pins
     - 134
     - 45
   * - the same, the macros west of the crossbar 2.7 um further north
     - 134
     - 22

Each of these is one run at 8 threads, and small changes move the overflow by tens of tracks either way, so the table gives the trend rather than exact figures. The band along the south tiles carries more than the north one (the edge table spills into it and the tasks to the east tiles run in it), hence the macro row's 2 um lift, and a further 2.7 um for the macros west of the crossbar, where the south band also carries the node buses of tiles 0 and 1 past tile 1's pins.

Two features of the periphery made the rest. The load pins stand over the north tiles, and their port buffers went into the channel between tiles 5 and 6, the nearest rows, so global routing ran the bits along the die's edge to that channel. The north channels therefore have no rows, and the 1.08 um strip above the north tiles has no M2 to M5, so that each bit runs straight down on M7 over its tile. A load pin on the track of an M7 strap moves to the nearest free track once the grid is built. Every tile pin rises on M5 at the tile's edge and turns east or west within a few microns, where the gcells along both tile rows overflowed by a few tracks in every run, so the first 2.7 um of the spine along each tile row holds no rows.

Global routing still stops about two rounds after no gcell edge is short of raw tracks, and leaves up to a few tens of tracks over the adjusted capacity (5 at release 1.4), all on edges with free tracks. The record gives the figure of each release run.

The die is 463.158 x 350.46 um (162,318 um2), within the die-area goal of 167,164 um2.

The core reset synchroniser stands in the north band, midway between the pins of edge_ready and load_ready, because its output closes both ports within the cycle.

The edge, verdict, APB, clock, reset and scan pins are on the west edge, core_clk at its south end, next to the package's clock bump. The load port is on the north edge. Top signals route up to M7, and M8 and M9 carry power only.

Timing budgets
--------------

Port delays count from the mean clock arrival at the registers, so the clock's insertion delay cancels. The edge and verdict streams take 40% of the period on each side, the load port 55% and APB 50% of the pclk period. A tile port is registered at both ends, and the top routes up to about 250 um between the spine's port register and a tile pin. At SS a spine flop launches in 58 ps and 250 um of M5 with two BUFx8 adds 206 ps with derates, so with the spine's setup and up to 120 ps of skew between the ends the outside takes about 340 ps. The tile's budget is therefore 500 ps on each side of every port, which leaves both sides over 100 ps in hand.

Crossings between core_clk and pclk are bounded by one core_clk period with set_max_delay, ignoring clock latency, and carry no hold check, because every one ends on a synchroniser or on data held by a synchronised request.

Clocking
--------

core_clk enters at the southwest corner. A trunk runs north along the west edge to the spine and east along its centre line to a root midway between the outer tile pins, with a buffer about every 90 um, the ones on the way east in logic columns. A buffer drives 90 um of wire in about 30 ps at SS, against 22 to 25 ps for 45 um, since most of a stage's delay is in the buffer itself; spans of 160 um and more are slower again, because the wire then sets the time. The trunk buffers stand in the spine and along the west edge, not over the test-unit rows.

Every clock tree of the engine is built of LVT cells alone. The tree builder would otherwise size most leaf buffers up to SLVT while the cells above them stay LVT, and a tree balanced at SS then comes apart at FF, where the two thresholds speed up by different amounts. SLVT cells are barred while the trees are built and allowed again for repair.

Inside a tile the tree is built with a skew bound, in two passes. The branches behind the clock gates are built first, with 16x and 24x buffers, and the main tree then balances each gate by the delay behind it. Nearly every tile flop is gated, and the two widest gates (the kinematics datapath and the test units, about 1,000 registers each) set the depth: built in one pass their branches took about 110 ps and the tree 252 ps, and built first they take three levels. The tile's latency behind its clock pin, which its timing view gives as min_ and max_clock_tree_path, is 160 to 250 ps at SS and 100 to 155 ps at FF over the range of pin slews (release 1.2). The first tile built of LVT cells alone had a tree some 40 ps longer at SS than release 1.1's, and release 1.3's tile about 10 ps shorter. Release 1.4's tile, with 12 registers more, took 241 to 263 ps at the tree stage against release 1.3's 224 to 249 ps, so placement moves the latency by tens of ps, and the threshold class is not what sets it.

The spine's registers, clock gates, lockup latches and the eight tile clock pins hang on one register tree under the root. The builder takes each tile pin as a sink with the tile's own latency from its view, so the tree balances the tiles' flops, not their pins, with the spine's registers, and a link register that launches into a tile does so with the flops that capture it. The gated branches are built first and the register tree then counts the time behind each gate, which balances gated registers against free ones. Each clock gate stands at the median of its registers. Each edge-table slot has three clock gates with one enable, one beside each group of its registers (the motion words, the start angles and the identifier), because a single gate for a slot's 261 registers, spread over about 150 by 117 um, made a branch of 120 to 160 ps that set the depth of the whole tree. The SRAM clock pins hang on the register tree rather than on a macro tree of their own.

Hold repair pads only the paths that miss its margin. A repair that also kept slack in hand at paths that already met the margin more than doubled the tile's hold buffers. In the tile the margin is 0 ps on estimated wires at the tree and global-route stages, so that only ends that miss are padded there, and 5 ps on extracted wires at the routed ECO, which has the last word. With the spares and the larger outline of release 1.3, 2 ps on estimated wires took 678 hold buffers and 0 ps 625. The top keeps 5 ps at every stage, because 2 ps there saved buffers at the tree stage and lost them at global routing.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - flat engine at SS
   * - insertion delay, clock pin to any flop
     - 650 ps, and 620 ps with the late derate to keep 30 ps in hand
     - 560.5 ps, 601.5 ps with the late derate
   * - skew within a tile
     - 60 ps
     - 22.4 ps (17.5 ps at FF)
   * - skew across the engine
     - 120 ps
     - 45.3 ps (36.0 ps at FF)
   * - port registers from the mean arrival
     - 5% of the period (48 ps)
     - 14.3 ps (top, SS), 7.2 ps (tile, SS)

The figures are those of record Release 1.4 sign-off, measured flat on the routed engine (``make flat-clock``); the port-register window is sign-off's. The latest flop is a sphere register of tile 5, 560.5 ps after the pin at SS and 601.5 ps with the late derate, inside the 620 ps the plan aims for. The spine's registers now follow the tiles' flops, so the tile's latency and the top's path to its pin set the insertion together.

Power
-----

The tile grid has M1 and M2 rails and straps on M5 (2.7 um pitch) and M6 (5.4 um pitch), with its power pins on M6. Straps on M3 and M4 broke the direct M2-to-M5 via stacks and quadrupled the drop, so the tile has none. The top adds M7 straps, over the tiles too, between the signal tracks, and M8 and M9 straps. VDD and VSS bumps sit at 50 um pitch over the whole outline, at (25 + 50i, 25 + 50j) um from the die origin, VDD where i + j is even and VSS where it is odd. Each bump is a 20 um square landing on M9, and its feed points are where that bump's own-net M9 straps cross the landing. A script writes the feed list from the outline.

The drop limit of 3% a rail at 1.25 times the virus power is shared between the levels, because their drops add. Static drop is linear in current, so the limit at the virus is the limit at 1.25 times it divided by 1.25.

.. list-table::
   :header-rows: 1

   * - level
     - share at 1.25 x virus
     - limit at the virus
   * - top, bumps to tile pins and spine cells
     - 2.2%
     - 1.76%
   * - tile, its pins to its cells
     - 0.8%
     - 0.64%

Each level keeps at least 10% of its share in hand, so that an ECO that wakes spares, or an SRAM that draws a little more than its model, does not cross it: the top at most 1.584% a rail at the virus, the tile at most 0.576%, and the flat engine at most 2.7% at 1.25 times the virus.

In release 1.2 the top's worst drop was 1.718% on VSS at the virus, at a clock leaf buffer beside tree bank 6, where the nearest VSS bumps are about 35 um away. Most of that drop lay in the thin top metals between the bumps and the spine. The top's M8 and M9 straps are therefore 1.4 um wide every 5 um for each net, VDD and VSS 2.5 um apart, where release 1.2 had 1.6 um every 10 um. That is twice the metal on both layers and four straps of each net under every bump landing, and 1.4 um is the widest strap that keeps the 1 um spacing that the rules ask between straps wider than 1 um. On a trial build of the new floorplan the drop at the virus went from 1.24% to 1.06% on VDD and from 1.38% to 0.76% on VSS. In the release run the top reads 0.969% (VDD) and 0.809% (VSS) at the virus, the tile 0.247% and 0.187%, and the flat engine 1.339% and 1.153% at 1.25 times the virus (record Release 1.4 sign-off). Signals stop at M7, so this change takes no signal track. M2 to M7 keep the straps of release 1.2, so no M2 to M6 track is taken from the node buses or the test-unit rows. The clock buffers of 16x and more that stood within 2 um of an SRAM's side are still moved 3 um away by the top's routed ECO.

The virus is the bench's workload run. The SRAMs draw 3 mW each (256x128) and 2 mW (256x64), read every cycle. Its figures are averages over the run's measured window, which lies inside the tiles' walks. Every test unit busy and every bank read in every cycle cannot hold at the start and end of each walk, where the root's 16 spheres take six cycles and the last reads drain, so the goals ask for 93.75% of the ceiling. The scheduler stays full in that window: every tile holds at least one task in every cycle and both of its tasks in at least 99% of the cycles, counted at the tile ports as tasks sent less results returned. A tile is one task short for nine cycles after each result (spine result register, in-flight entry, pick, pose, task register and transport register), so all eight hold two at once in about 98.5% of the cycles.

A split analysis can pass at both levels while a cell misses the total. The tile's run feeds its cells from ideal pins, and a top run that sees only each tile's total current spreads it evenly, so a hot test-unit row that draws twice the mean density is missed at the top. The top's analysis must therefore load each tile's power pins with the currents that the tile's own run finds there, and the routed engine is also solved flat, holding every cell of the engine to 3% a rail at 1.25 times the virus power. The second is the project's own script, since sign-off judges each level apart.

Test
----

Scan flops replace the plain flops after the floorplan, and the chains are stitched by location after the first global placement, ordered first by clock gate. Every flop is scanned except the four flops of the two reset synchronisers and the spare flops, whose clock pins are tied low (section Spare cells). A tile has two chains. The top has 17: chain 2t + k runs from its input port through chain k of tile t and then through spine flops near that tile to its output port, with a lockup latch wherever it passes from one clock tree of the spine to another, and chain 16 holds the pclk register file. A tile's chain end thus drives a spine flop nearby, whose clock comes well before the tile's, and never a port across the die. ASAP7's scan flop has only an inverted output, so a chain may invert. Every clock gate takes test_mode as its test enable.

Spare cells
-----------

Both levels carry groups of spare cells, so that a fix found after tape-out can be made in metal alone. A group is a small block of cells FIXED on legal sites in their rows' orientation, with every input tied low by the group's own TIELO cells and every output left open. One script places the groups for both levels in the floorplan stage, after the taps and before any placement. It finds the core, the rows, the macros with their halos, the taps, the endcaps and any placement blockage in the database, so it keeps working when the macros move.

Mix
~~~

A group holds whole sets of the cells that metal-only ECOs usually need. Every cell is LVT at drive x1 or x2.

.. list-table::
   :header-rows: 1

   * - kind (name)
     - cell
     - in a set
     - typical use
   * - inv1, inv2
     - INVx1_ASAP7_75t_L, INVx2_ASAP7_75t_L
     - 2, 1
     - a polarity fix, or a stronger inverter on a longer wire
   * - buf2
     - BUFx2_ASAP7_75t_L
     - 2
     - a split or rebuffered net (the kit has no BUFx1)
   * - nand2, nor2
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 2, 2
     - gating a signal with an enable, or a synchronous reset on a spare flop
   * - aoi21, oai21, aoi22, oai22
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1 (_ASAP7_75t_L)
     - 1 each
     - a term added to or taken from an existing function
   * - mux, muxsel
     - AO22x1_ASAP7_75t_L with INVx1_ASAP7_75t_L
     - 1, 1
     - a 2:1 mux
   * - xor2
     - XOR2x1_ASAP7_75t_L
     - 1
     - a compare, a parity bit or a polarity under control
   * - sdfh
     - SDFHx1_ASAP7_75t_L
     - 2
     - a state bit, such as a sticky flag or a pipeline stage
   * - tielo, tiehi
     - TIELOx1_ASAP7_75t_L, TIEHIx1_ASAP7_75t_L
     - 1, 1
     - the tie of the set's inputs, and a logic one for the ECO

ASAP7 has no mux cell, so the set's 2:1 mux is an AO22x1 with an INVx1 on the select: with the select S on A1 and its inverse on B1, Y = S·A2 + S̄·B2. A set is 20 cells and 2.33 um2 (160 sites, 8.64 um of row). The tile's groups hold four sets and the top's one, as derived below.

Distance bound
~~~~~~~~~~~~~~

An ECO that uses a spare adds two wires: one from the net that it taps to the spare's input, and one from the spare's output to the pin that it drives. We allow such an ECO about a tenth of the 0.952 ns period for those wires at SS, and take a drive-x1 cell driving each leg. The platform's wire estimate is 32.3 ohm and 0.173 fF a um. INVx1 at SS has an input capacitance of 0.60 fF and drives with about 5.06 kOhm (the slope of its rising delay table between 5.76 and 11.52 fF at 20 ps input slew), so a leg of length L (um) into one such pin takes about

   t(L) = 5.06 x (0.173 L + 0.60) + 0.0323 x 0.60 L + 0.0323 x 0.173 L² / 2 = 3.0 + 0.895 L + 0.0028 L² ps

D = 45 um is the largest Manhattan distance from any placeable site to the centre of the nearest group, at both levels. A 45 um leg takes 49.0 ps, so the two legs of a gate at the farthest site take 98 ps, 10.3% of the period, and their output slew of about 100 ps is far inside the 320 ps limit. A bound of 40 um, which would keep each leg under 5% of the period, leaves no spot for a group within reach of the middle of the 5 um logic column between the vertex-table pairs, where the nearest rows that hold a group lie 44 um away in the bands. The bound does not cover the spare's own delay, which the change brings with its logic, nor a first leg driven by a cell weaker than x1 (the xp33 and xp5 gates are up to three times weaker). Such a tap takes a spare buffer first or is made only on a path with the slack for it, and the stage times every ECO at every corner before it is taken.

Grid and coverage
~~~~~~~~~~~~~~~~~

The groups start on a regular grid over the core, with as many columns and rows as a pitch of 40 um needs and each point at the centre of its cell. Within a cell of the grid no point lies more than 40 um from its centre, which leaves 5 um for moving the point to the nearest spot where the group fits. A point whose nearest spot is more than 10 um away stands over a tile or an SRAM and is dropped, as is one that lands within 20 um of a group already placed. Then every row is sampled on a 1 um grid, and while a sample lies more than D from every group, a group is added within 0.9 D of the farthest sample, at the spot that covers the most samples still too far.

A group is made of lines no wider than 2.7 um, one a row, because the top's strips beside the tile rows hold only 3.24 um of sites between the tiles' halos and the endcaps. The top's three south channels and four strips run the height of a tile (107.19 um), more than the 90 um that one group can cover along them, so each needs two groups of its own. The north channels have no rows (section Floorplan), so they need none. The 5 um logic column between the vertex-table pairs is too narrow for a group, and takes the two groups beside it.

Counts and area
~~~~~~~~~~~~~~~

About 1% of a level's cell area goes to spares, and never more than 2%. The tile's core needs 3 x 3 groups for D, so with the 78 um2 that 1% gives, a group holds 78 / 9 / 2.33 = 3.7, that is four sets. The top's count is set by its channels and strips and by the narrow columns between the macros, so its groups hold one set, the least that keeps the whole mix.

.. list-table::
   :header-rows: 1

   * - level
     - groups (grid, added)
     - sets a group
     - cells
     - area (um2)
     - share of the release 1.2 cell area
     - farthest site from a group
   * - tile
     - 9 (9, 0)
     - 4
     - 720
     - 84.0
     - 1.08% of 7,780.9 um2
     - 35.1 um
   * - top
     - 53 (34, 19)
     - 1
     - 1,060
     - 123.6
     - 1.36% of 9,104.4 um2
     - 44.7 um

The tile's outline counts the spares. The floorplan adds the area of the grid's groups to the synthesized area times 1.04 before it sizes the core at 68%: 7,117.7 um2 of cells and 84.0 um2 of spares give a core of 105.03 um and a die of 107.19 um (11,490 um2, the same as in release 1.3). The top's die follows the tile and the 134 um spine and is 463.158 x 350.46 um (162,318 um2). Both stay inside the die-area goals of 11,664 and 167,164 um2. Sign-off reads the tile's cell area as 7,869.7 um2 with the spares, and the top's as 9,085.0 um2.

The figures are those of record Release 1.4 sign-off.

Names
~~~~~

Every spare instance is named spare_gNN_KIND_K, where NN is the group, KIND the kind of the table above and K counts that kind within the group (spare_g07_nand2_1, or spare_g07_tielo_2 for the TIELO of the group's second set). The tie net of set S is spare_gNN_lo_S. The floorplan writes each group's centre to reports/spares.txt of the level.

Keeping spares out of the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare and every tie net is dont_touch, which the database keeps through every stage, and the final stage of each level stops if one has lost it. Repair, sizing and hold repair leave them alone, leakage recovery skips every dont_touch cell, and the scan stitch of both levels skips the spares. A spare flop has its clock pin tied low, so the tree builder sees no clock on it and builds the trees as before. Repair warns that the tie nets hold many pins (RSZ-9918) and leaves them.

Using a spare in an ECO
~~~~~~~~~~~~~~~~~~~~~~~

The ECO first clears dont_touch on the spares that it uses and on their tie nets, since the database refuses to connect a pin of a dont_touch cell. It takes the inputs that it needs off the tie net, leaves the other inputs tied, and takes a logic one from the group's TIEHI. A spare flop gets its clock in metal from a leaf net of the tree of the clock that the change names, the nearest free-running one, so that it arrives with the registers about it. The top has two clocks, so the nearest leaf alone could put the flop on pclk beside a core_clk register and make a crossing that nothing synchronises. A flop that must work with registers behind one clock gate names that gate's leaf net instead, and one that names neither is refused. ASAP7's scan flop has no reset pin, so a synchronous reset goes through a spare gate on D: D = data AND rst_n, built as a NAND2 and an inverter or as a NOR2 of the inverted data and the inverted reset, with rst_n taken from the same stage of the reset tree as the registers it works with. The flop has only an inverted output, so a true output costs one more spare inverter. Its SE and SI stay on the tie net, so it stays off the chains and no chain length changes: a flop added by an ECO is not scanned, and the ECO's record must list it with the faults behind it that scan no longer reaches, or stitch it into the nearest chain in metal (SE to scan_en, SI from the chain, the next flop's SI from its QN) and give the new chain length. The stage does not stitch. The ECO is then timed with the rest of the level at every corner, and only a path with the slack for the added wires and gate may take a spare.

Checks
~~~~~~

Each level's floorplan check holds the spares on the placed and on the final layout. Every group of the floorplan's record must stand where it was put, FIXED, with exactly its mix and with every input on a tie net of its own group and no output connected. The spares must be at most 2% of the cell area, and every row site, sampled on a 1 um grid at each row's mid-height, within D of a group. A copy of the final DEF without group g02 must fail the check (``make tile-spare-check-fault`` and ``make top-spare-check-fault``). The census counts the spares as a class of their own, with their cells, area and leakage. Both final-netlist proofs match every key point with the spares in the netlist, since nothing reads their outputs.
