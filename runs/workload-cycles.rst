Workload cycles
===============

The whole runs of both levels measured 10,152 sphere-box tests and 3,388 bank reads per 1,000 cycles in the workload run, 42% of the virus's 24 tests and 8 bank reads a cycle at three test units a tile. The goals are now 22,500 and 7,500. Before changing anything we counted where each tile's cycles go.

What was run
------------

``tests/walk_cycles/run.sh`` runs the bench's workload run once to find its measured window, and then again with a probe beside the bench that puts every cycle of each tile in the window into one class, the first that applies:

.. list-table::
   :header-rows: 1

   * - class
     - the tile's state in that cycle
   * - all units busy
     - every test unit starts a test
   * - some units busy
     - a node's last group uses fewer than three units
   * - no task
     - no walk and no pose in progress
   * - pose
     - the kinematics are placing the spheres and no walk runs
   * - store rule
     - the walk is held by its rule on the item store (items plus reads in flight at or above the free limit)
   * - crossbar
     - the tile's oldest request waits in the spine for its bank
   * - credits or tags
     - the walk has a child to read but no request credit or free tag
   * - read in flight
     - reads are out and no word has come back to test
   * - other
     - anything else (the walk's first and last cycles)

The probe reads the walk's and the crossbar's own signals, so it belongs to this measurement and not to the bench, which judges the engine by its ports.

Before the change
-----------------

RTL of commit e2d826d (store of 96 items, free limit 25 items plus reads in flight, four request credits, eight tags). Window of 10,282 cycles:

.. code-block:: text

   class                   0      1      2      3      4      5      6      7
   all units busy      40.4%  40.4%  42.4%  42.4%  43.2%  43.2%  43.2%  43.2%
   store rule          26.5%  26.5%  25.0%  25.0%  23.5%  23.5%  23.5%  23.5%
   crossbar             2.9%   2.9%   0.7%   0.7%   0.5%   0.5%   0.5%   0.5%
   credits or tags      9.7%   9.7%   8.4%   8.4%   8.8%   8.8%   8.8%   8.8%
   read in flight      20.4%  20.4%  23.2%  23.2%  23.8%  23.8%  23.8%  23.8%
   other                0.1%   0.1%   0.1%   0.1%   0.1%   0.1%   0.1%   0.1%

The other classes read 0.0%: the tiles always had a task and the pose never held a walk. Three causes stand out.

- The store rule. The workload's tree has eight children a node and every node is touched, so a depth-first walk keeps about 25 items, and the old rule left free mode at 25 items plus reads in flight. Below that the walk read one item's children and then waited for all of them, which left the units idle for a round trip per item (the read-in-flight share).
- Credits. A credit comes back seven cycles after the request that spent it (tile port register, transport register, spine request register, grant, credit register, transport register, tile port register), so four credits allow four reads in seven cycles.
- Tags. A tag stays busy from the request until its node's last test group fetches the word, about eleven cycles, so eight tags allow about 0.7 reads a cycle.

With the store rule relaxed alone the workload read 13,583 tests per 1,000 cycles (credits 14% of cycles). With eight credits added, 15,807 (tags). With twelve tags as well, 23,322. Sixteen tags gave the same as twelve.

The change
----------

The plan's section Tree walk gives the new rule and its bound. The store has 64 entries. An item is taken freely while items plus reads in flight number fewer than 47, and otherwise the walk goes depth first, one read at a time, with a touched inner child taking the place of the rest of its parent. The store then never holds more than 63 items. The tile has eight request credits and twelve tags, and the spine's request queues hold eight. The smaller store pays for the tags: the tile's outline fell from 108.00 to 106.38 um at the same 68% (11,317 um2 against the frozen 11,664).

After the change
----------------

RTL of the walk change, same window and tree:

.. code-block:: text

   class                   0      1      2      3      4      5      6      7
   all units busy      97.3%  97.3%  97.0%  97.0%  97.0%  97.0%  97.5%  97.5%
   some units busy      0.0%   0.0%   0.1%   0.1%   0.1%   0.1%   0.0%   0.0%
   no task              0.0%   0.0%   0.1%   0.1%   0.1%   0.1%   0.0%   0.0%
   pose                 0.0%   0.0%   0.2%   0.2%   0.2%   0.2%   0.0%   0.0%
   store rule           0.0%   0.0%   0.0%   0.0%   0.0%   0.0%   0.0%   0.0%
   crossbar             0.1%   0.1%   0.1%   0.1%   0.0%   0.0%   0.0%   0.0%
   credits or tags      0.2%   0.2%   0.1%   0.1%   0.0%   0.0%   0.0%   0.0%
   read in flight       2.2%   2.2%   2.5%   2.5%   2.5%   2.5%   2.2%   2.2%
   other                0.1%   0.1%   0.1%   0.1%   0.1%   0.1%   0.1%   0.1%

The workload run read 23,322 tests and 7,758 bank reads per 1,000 cycles (goals 22,500 and 7,500). What is left is the walk's own start and end, where the root's 16 spheres take six cycles and the last reads drain, and the first bank conflicts before the tiles fall into step. The tiles never left free mode: a tile held at most 27 items.

Not measured here
-----------------

The probe's classes are the walk's view. It does not separate a conflict that delays a word from one that delays a credit, and it counts only tile 0's cycles for the window length, which every tile shares.
