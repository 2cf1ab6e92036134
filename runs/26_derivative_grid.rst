Run 26: the derivative's grid at split strap pairs, and its sign-off
====================================================================

This run is ``make 4windows-signoff SIGNOFF_ARGS=--record`` in a clean
worktree of commit ``a776e08`` (a build folder of its own, without the
release bars, so with the kit's extra DRC rules): the derivative's flow from
synthesis to GDS, its views, the sign-off command on
``signoff/blumenau_spec_4windows.toml`` in every mode, and every own check
(``make 4windows-checks``). It took 31 minutes, beside a CI run and a
build of run 23's layout. Its routed DEF has the hash that ``make
release-defs`` holds (``cd0adbcb...``), so the flow repeats the layout of
commit ``a9771d1`` to the byte.

Cause
-----

The derivative's TopMetal1 straps come in pairs, VDD and VSS 10 um apart,
and the pairs are centred on the box's centre line, which is also the
notch's west edge. A pair that a row end splits leaves one supply's strap
over the rails and the other's beyond their end, so that supply's rails hang
from the pair before. ``scripts/rail_ends.py`` reads each Metal1 rail of a
routed DEF, joins the extensions that ``flow/notch_rails.tcl`` adds, and
gives the distance from each end to the rail's last via to the grid. On
run 23's layout (built again from ``1d66308``) two row ends split a pair:

=========================================== ====== ========== ========== ==========
Row ends                                    Rows   VDD,       VSS,       VSS,
                                                   run 23     run 23     run 26
=========================================== ====== ========== ========== ==========
Notch's west edge, x = 1,074.72 um, rows    103    2.50 um    44.92 um   4.92 um
above the notch's south edge
Bank SRAMs' west edge, x = 1,444.80 um      37     5.00 um    55.00 um   15.00 um
=========================================== ====== ========== ========== ==========

The VDD rails above the notch reach their strap through the extensions of
run 23. VDD is the same in both layouts. The other row ends (the die's east and west
edges and the row A and row F macro edges) lie 24 to 60 um from their last
via on both supplies, with the two supplies 10 um apart as a pair is, in
run 23 and run 26 alike; they are the block's plan and were not changed.

The notch's VDD strap stands in the notch's margin and reaches the rails
only through ``flow/notch_rails.tcl`` (run 23); its VSS partner stands in
the notch and stops below it. Beside the bank SRAMs the VDD strap at x =
1,439.80 um crosses the rails, and the VSS strap at 1,449.80 um lies over the
SRAMs.

Fix
---

``flow/notch_rails.tcl``, section STRAPS AT SPLIT PAIRS, finds the straps by
query: for each row end it takes the nearest strap of each supply inside the
rails, and where one supply's is a pair's spacing or more further from the
end than the other's, it adds a TopMetal1 strap of that supply 10 um beside
the reaching one, over the split rows only, with the grid's via stack on
each rail. Its mirror image about the centre line carries the other supply,
so that the views' strap symmetry (each supply's straps on the other's
lines in the mirrored copy) still holds; where the image would stand in the
notch it moves over the foot. All four are pins, and ``make
4windows-ir-sources`` wrote the feed points again (VDD 562 points, VSS 534).

========== ============ ============================== ======
Strap      x            y span                         Rails
========== ============ ============================== ======
VSS        1,069.80 um  768.62 to 1,544.74 um          103
VDD        1,099.80 um  7.34 to 773.26 um (image)      101
VSS        1,429.80 um  231.86 to 546.82 um            37
VDD        739.80 um    231.86 to 546.82 um (image)    41
========== ============ ============================== ======

The first form (commit ``e165b0b``) added only the notch's VSS strap and
its image. A VSS strap without an image failed the views check's strap
symmetry, and left ``scan_in[0]`` with 0.201 ns of input hold, so the image
stayed. With the notch mended the worst VSS point moved to the bank SRAMs'
west edge, which led to the general form.

Drop before and after
---------------------

Static drop at the workload's power, from the sign-off command's IR check
(``--only ir`` for run 23's layout and for the first form; this run for the
final one). The maps (``scripts/ir_map.py``, bins of two rows, red at 1.9
mV) are in ``images/``: ``ir_26_vdd_before.png``, ``ir_26_vss_before.png``,
``ir_26_vss_notch_only.png``, ``ir_26_vdd_after.png`` and
``ir_26_vss_after.png``.

=================== ================================ ================================ ================================
Net                 Run 23's layout                  First form, ``e165b0b``          Run 26
=================== ================================ ================================ ================================
VDD                 1.461 mV, 0.122%, clock leaf at  1.412 mV, 0.118%, west edge      1.404 mV, 0.117%, window 0's
                    (502.63, 903.86)                 (22.03, 1,107.05)                CIC at (22.03, 1,107.05)
VSS                 1.831 mV, 0.153%, window 1's DDC 1.744 mV, 0.145%, bank SRAMs'    1.229 mV, 0.102%, window 1's
                    at (1,059.30, 937.14), notch row west edge (1,425.54, 280.02)     CIC at (1,033.38, 1,141.86)
                    ends
=================== ================================ ================================ ================================

The worst drop near each of the two row ends, from the same voltage files:

=================================== ============ ============ ============
Region                              Net          Run 23's     Run 26
                                                 layout
=================================== ============ ============ ============
Notch's row ends, x = 1,030 to      VDD          1.158 mV     1.286 mV
1,085 um, y = 771 to 1,546 um       VSS          1.831 mV     1.229 mV
Bank SRAMs' west edge, x = 1,400    VDD          0.574 mV     0.988 mV
to 1,445 um, y = 230 to 548 um      VSS          0.724 mV     1.079 mV
=================================== ============ ============ ============

At the bank SRAMs' edge both supplies drop more than before though their
rails now reach a strap: the first form moved the worst VSS point there
(1.744 mV), and the final form brought it down to 1.079 mV, but the
straps' new currents leave both supplies above run 23's figures there,
within a third of the worst point's drop.

VSS now drops less than VDD, and its worst point lies between two straps
rather than at a row end. VDD's worst point stays at the die's west edge,
which both supplies share with the block's plan.

.. image:: images/ir_26_vss_before.png
   :width: 45%
.. image:: images/ir_26_vss_after.png
   :width: 45%

Views
-----

The views check reads the derivative's views at route. Its thinnest input
hold, fast, beyond the uncertainty:

=============================== ======================== =========
Layout                          Thinnest input           Margin
=============================== ======================== =========
Run 23                          ``scan_in[0]``           +0.240 ns
Notch VSS strap alone           ``scan_in[0]``           +0.201 ns
                                (and strap symmetry
                                FAIL)
First form, with its image      ``scan_in[0]``           +0.248 ns
Run 26                          ``scan_in[1]``           +0.253 ns
=============================== ======================== =========

Every input keeps 0.2 ns or more, so no hold path needed repair.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS blumenau_spec_4windows: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   size    cells      43731 cells (at most 67500), buffers and ties aside; 45000 planned
   ir      drop/VDD   0.117 % (at most 3), 1.4 mV at _047190_ (26.525, 1107.85)
   ir      drop/VSS   0.10242 % (at most 3), 1.23 mV at _043613_ (1014.5, 1141.3)
   drc     deck       ran 862 KLayout rules
   power   total      41.7 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

Setup closed at +0.961 ns and hold at +0.062 ns. The sign-off command's IR
check names other pins than ``scripts/ir_map.py`` at the same drop; both
read the same voltage files. The bench, coverage and mutants figures are in
run 27.

One own check failed: ``make 4windows-checks`` stopped at the clock report,
where ``clk`` reached the crossing registers 157 ps before ``cfg_clk`` at the
slow corner (bound 150 ps; run 23 had 92 ps). The grid change moved
11,419 of the 51,081 instances of the placed DEF (fillers, decaps and taps
aside), the ``cfg_clk`` tree's root stood 300 um from its port, and
the balance buffers at the port ended 50 ps past ``clk``'s estimate. Run 28
mends the balance; its layout keeps this run's grid, and its own drop
figures are in its record. ``--record`` wrote this run's figures into a copy
of ``runs/signoff.csv`` that was not kept, since run 28 replaced the
layout.

Not run
-------

The block, ECO 1 and the grade keep their grid and their layouts to the byte
(``make release-defs``), so none of them was built with the new section.
``scripts/rail_ends.py`` on release 1.1's DEF (built again from this
commit, its hash the one that ``make release-defs`` holds) finds no split
pair there: at the notch's west edge the VDD rails end 54.92 um past their
last via and the VSS rails 44.92 um, and at the bank SRAMs' west edge 51.08
and 41.08 um, the two supplies a pair's spacing apart. ECO 1's and the
grade's timing-ECO DEFs give the same distances. The block's drop is
0.115% on VDD and 0.109% on VSS (run 11). Dynamic drop was not analysed.
