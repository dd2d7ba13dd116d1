Metal-only ECO
==============

A metal-only ECO changes a released level's logic without touching its base layers, so that only the masks from M1 up are made again. The stage reads the level's routed and filled database and a small gate-level change, and maps each new gate of the change onto a free spare cell of the same function. It works by rewiring alone: the spare's inputs leave their tie net for the named nets, its output takes over the loads that the change moves, and a spare flop's clock pin goes to the nearest leaf of the clock that the change names. No cell is added, removed, moved or resized, and the fillers stay where they are. Only the touched nets are routed again, incrementally, after which the new GDS is compared with the level's released GDS on every base layer, and that comparison must pass.

Spares are the fixed cells whose instance names begin with ``spare_``. A spare is free while every data input sits on a net driven by a tie cell (TIELO or TIEHI) and no output drives anything. Its function is the master name up to the drive strength, so ``NAND2x1_ASAP7_75t_L`` is a NAND2 and ``SDFHx1_ASAP7_75t_L`` an SDFH.

Change file
-----------

A change file is plain text with one statement a line. A ``#`` starts a comment. Names are those of the level's netlist, and ``INST/PIN`` names a pin of a cell.

.. list-table::
   :header-rows: 1

   * - statement
     - meaning
   * - ``gate NAME FUNCTION PIN=NET ... [out=NET] [clock=PORT]``
     - a new gate of FUNCTION (INV, BUF, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, AO22, XOR2 or SDFH) whose input pins read the named nets; its output drives a new net, ``eco_NAME`` unless ``out=`` names it
   * - ``load NAME INST/PIN ...``
     - input pins that leave their present net for the output of gate NAME
   * - ``insert NAME FUNCTION INST/PIN``
     - a one-input gate (INV or BUF) between a pin and the net that it reads now
   * - ``insert NAME FUNCTION PORT``
     - the same in front of an output port: the gate drives the port's own net, and the pins that were on that net (its driver and any other loads) move to ``eco_NAME``

An input may read the output of another new gate of the same file, and after an insert in front of a port the port's net carries the new gate's output. Every input of a logic gate must be named. A flop needs D and its clock: either ``clock=PORT``, the clock port whose tree it joins, or ``CLK=NET``, a leaf net of that tree (for a flop that must sit behind the same clock gate as the registers it works with). Its scan pins stay on their tie net (SE low, so the flop captures D). ASAP7's scan flop has only an inverted output (QN), and a synchronous reset goes through a spare gate on D. For example, this adds a NAND2 of nets ``a`` and ``b`` that drives ``u1/A`` and ``u2/B`` in place of their present nets, and puts an inverter in front of ``u3/D``::

   gate fix0 NAND2 A=a B=b
   load fix0 u1/A u2/B
   insert fix1 INV u3/D

A 2:1 multiplexer is an AO22 with an inverter on its select. Here ``u4/A`` reads ``b`` where ``s`` is high and ``a`` where it is low::

   gate select_n INV A=s
   gate mux AO22 A1=a A2=eco_select_n B1=b B2=s
   load mux u4/A

Mapping
-------

Gates are mapped in the order of the file. A gate's place is the mean position of its input nets' drivers and its loads, where a gate that reads another new gate counts that gate's spare as the driver. In front of a port the gate's place is the port's present driver. It takes the free spare of its function with the smallest Manhattan distance from its place (the cells' origins, ties broken by name), and that spare is no longer free for the gates that follow. A flop with ``clock=PORT`` takes the nearest leaf net of that port's tree, that is, a net from a buffer or inverter of the tree to register clock pins whose root, through the tree's cells and clock gates, is the port. The top has two clocks, and the nearest leaf may belong to the other one. A leaf behind a clock gate only ticks while the gate is open, so the nearest free-running leaf is taken, and a gated one only where the clock has none. A flop without either clock setting is refused. The chosen spares, their distances and the clock leaves are written to ``mapping.txt``.

The stage fails before any edit when a net, instance or pin that the file names does not exist, when a load is not an input pin or is moved twice, when an output net already exists, or when no free spare of a needed function is left. After routing it fails when the router reports a violation or leaves a touched net unrouted, naming the nets and the router's report.

Results
-------

Each level writes into ``build/LEVEL/metal_eco``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``final.odb``, ``final.def``, ``final.v``
     - the changed level, written ahead of extraction
   * - ``final.gds``
     - merged with the cells' layouts as the flow merges the level's own GDS
   * - ``final.spef``
     - extracted parasitics
   * - ``timing.txt``
     - worst setup and hold slack at SS and FF with the level's constraints, and the paths through each used spare
   * - ``router.txt``, ``router.drc``
     - the router's violation count, the touched and unrouted nets, and its violation report
   * - ``mapping.txt``
     - each gate's spare, place and distance, and each flop's clock leaf
   * - ``base_layers.log``
     - the base-layer comparison against the level's released GDS

The base-layer comparison (``flow/check/base_layers.py``) compares the two GDS files layer by layer, from the wells to V0, the threshold implants and the cell boundary, and the die outline as well. It fails on any difference, printing each differing layer with its first regions, on a layer that its list does not know, on a file that cannot be read and on a different top cell. It works on the cell hierarchy, so the engine top takes about a minute.

Targets
-------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make tile-metal-eco``, ``make top-metal-eco``
     - the stage on one level, from ``TILE_ECO_CHANGE`` or ``TOP_ECO_CHANGE`` (the examples ``flow/eco/example_tile.eco`` and ``flow/eco/example_top.eco`` by default)
   * - ``make tile-metal-eco-selftest``
     - the tile's example, held to no router violation, equal base layers, a netlist that differs from the final one by the change alone and the nearest free spares (``flow/eco/eco_check.py``); then a change that asks for an XNOR2, which no spare group has, and one that names a missing net, both of which the stage must refuse
   * - ``make base-layers-selftest``
     - the base-layer comparison on the released tile against itself, which must pass, on a copy with one cell moved by a site (0.054 um) in the database and merged as the flow merges, which must fail, and on a missing file, which must fail

The final-netlist proof against the RTL does not hold after such a change, so the self-test does not run it. The examples only test the mechanism. They name ports and port nets alone, so that they hold when a level is laid out again.
