Run 06: make signoff from a clean checkout
==========================================

``make signoff`` was run in a fresh clone of commit ``4bfe99c``, with an empty
build folder. It rebuilt every stage from the committed files (synthesis,
floorplan, placement, clock tree, routing, GDS, the hand-off views), ran the
whole sign-off command, and then the project's own checks. The rebuilt
``final.def`` is the same, byte for byte, as those of runs 04 and 05.

The sign-off command gave SIGNOFF PASS, now with the record check comparing
17 figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 494 s
   PASS  mutants      2 of 2 items passed, 813 s
   PASS  rtl          7 of 7 items passed, 1191 s
   PASS  drc          3 of 3 items passed, 2433 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks all passed:

=============================== ==================================================
Check                           Result
=============================== ==================================================
Four-state reset check          no control output unknown after either reset
Floorplan check                 54.2% over the L, 0 failures
Scan shift                      all eight chains pass (seven of 867 or 868 flops
                                on clk, 338 on cfg_clk)
Scan shift with chain 3 cut     the tracer reports the fork and the simulation
                                fails on chain 3 alone (449 wrong bits)
Clock report, slow              skew 139 ps clk, 60 ps cfg_clk; clk minus cfg_clk
                                at the crossing registers -123 ps
Clock report, fast              skew 61 ps clk, 26 ps cfg_clk; -33 ps
=============================== ==================================================

The whole run took 50 minutes on this machine, 41 of them in the sign-off
command and 36 of those in the DRC deck with the kit's extra rules.
