Top slew ECO
============

Sign-off's electrical check failed the top on slew after the walk change and the 120 um spine: 43 pins over the cells' limit of 0.32 ns at SS, the worst ``u_tree.g_return[5].return_word[92]$_DFF_P_/D`` at 0.541 ns. Setup, hold, capacitance and the router were clean. This record is the slew class of the burn-down.

Cause
-----

The failing pins sit in the spine between the tree banks and the crossbar column. Each is the one load of a net 20 to 35 um long, driven by a one-times complex gate (OR3x1, AO332x1 and the like) that synthesis chose for a short estimated wire, plus a few buffer nets of 50 to 85 um (BUFx2 to BUFx10) along the response buses. After the walk change the crossbar and the response registers are wider and the 120 um spine packs them closer to the banks, so the wires are longer than placement assumed. The routed ECO stage only repaired timing, and nothing after placement repaired slew on extracted wires.

What did not serve: ``repair_design`` in the ECO stage. It also buffers every net into or over a tile against crosstalk, which no limit asks for; on this top it put in 4,135 buffers and left 33,516 router violations after the incremental route.

Fix
---

The routed ECO stage (``flow/top/eco.tcl``) now reads the slew violators from the timer on the routed database's extracted wires and mends each net on its own, aiming at 300 ps, 20 ps under the limit, because sign-off's extraction differs from the router's by a few ps:

- the driver is swapped for a stronger cell of the same function, up to four times its drive (40 drivers);
- a net still over 300 ps then gets a BUFx4 halfway between its driver and the load (8 nets).

Timing and hold repair, legalisation and the incremental detailed route follow as before.

Figures
-------

RTL and scripts of commit 00becc7 at eight threads, both levels rebuilt with ``make tile`` and ``make top``, then ``signoff run signoff/edgecheck.toml --only slack,electrical``.

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - pins over 0.32 ns, router's extraction
     - 48
     - 0
   * - pins over 0.30 ns, router's extraction
     - 82
     - 0
   * - worst slew, router's extraction
     - 541.5 ps at ``u_tree.g_return[5].return_word[92]$_DFF_P_/D``
     - 303.0 ps at ``_058290_/B1``
   * - sign-off electrical, slew at SS
     - FAIL, 43 pins over
     - PASS, worst 0.3016 ns at ``_056684_/A1``
   * - sign-off electrical, slew at TT and FF
     - 
     - PASS, worst 0.2929 and 0.2935 ns
   * - flow setup at SS, ECO stage
     - +2.6 ps
     - +2.7 ps
   * - flow hold, ECO stage
     - +10.2 ps
     - +10.2 ps
   * - router violations after the ECO
     - 0
     - 0
   * - sign-off setup at SS, hold at FF
     - 
     - +13.5 ps, +10.1 ps

.. code-block:: text

   signoff run signoff/edgecheck.toml --only slack,electrical (after)
   PASS  electrical   13 of 13 items passed, 190 s
   PASS  slack        42 of 42 items passed, 190 s
   figures: period_ns=0.952 setup_slack_ns=0.013496 hold_slack_ns=0.010093

The "before" sign-off figures come from the electrical check of the top built from the walk change's RTL with the scripts before this fix; that run's log is not kept. The rest of the whole run is in record Release 1.0 sign-off.
