Run 03: first route to GDS and sign-off of the layout checks
============================================================

The outline of run 02 was taken through the clock tree, routing, fill and
GDS (commit ``c733998``). The router finished with no violation and no
antenna fault. The sign-off command then ran every logic, timing, layout and
deck check on that layout (``--only logic,timing,layout,decks``).

All 22 checks passed: size, structure, equiv, rtl, crossings, placement,
macros, grid, antenna, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions. The deck took 37
minutes, with the kit's extra rules. The function checks ran separately.

Lines from the sign-off report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   figures: synth_cells=39461 die_area_um2=2.9193e+06 setup_slack_ns=0.841
            hold_slack_ns=0.071637 power_mw=63.585

================================== ==========
Figure                             Value
================================== ==========
Setup slack, functional, slow      +0.841 ns
Hold slack, functional, fast       +0.072 ns
Setup slack, shift, slow           +26.8 ns
Die (bounding box) area            2,919,341 um2
Standard-cell area                 778,009 um2
Power, workload run                63.6 mW
Static IR drop                     0.14%
Router violations                  0
================================== ==========

The project's clock report then showed that the two trees were far apart.
The ``clk`` tree has about eleven buffer levels and the ``cfg_clk`` tree four,
so at the registers that exchange data ``clk`` arrived 777 ps after
``cfg_clk`` at the slow corner and 350 ps after it at the fast corner. The
sign-off timing passed, since it times the paths between the clocks with the
real arrivals, but the plan asks for trees balanced to the same insertion
delay, and our own limit is 150 ps. Run 04 fixes it.

The IR drop of this run was fed over all 38 TopMetal1 pin shapes of each
rail, which the review found too kind (DR-13); the feed at the chip's
TopMetal2 crossings came later.
