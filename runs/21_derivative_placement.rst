Run 21: four-window derivative, first placement
===============================================

This run is ``make 4windows-place`` (floorplan from the fixed box, macros,
pins, grid, global and detailed placement, the placement checks in both
modes), then ``make
4windows-check-floorplan``, ``make 4windows-layout-checks-fault``, ``make
4windows-worst-paths-early``, ``make 4windows-equivalence`` and ``make
4windows-early`` on the same placement, all on the layout inputs of commit
``e46def8``. The floorplan, macro, pin, grid,
clock and scan scripts are the block's; the derivative's settings add only
the netlist, the box height and window 3 in the lower band.

Rows and bands
--------------

Row B holds windows 2 and 3 side by side with the 80 um channel between
them, as rows A and F do. With window 3 counted in the lower band, the macro
script puts row B where the two bands' synthesized areas give the same
fill:

.. code-block:: text

   Macros: upper band 177011 um2 of cells in 428 um, lower band 287206 um2 in 692 um, row B at y 839.16 um

The floorplan check now measures the fill of both bands in the placed
layout, over the arm's width, and fails if they are more than 5 points
apart. Its fault run is a copy of a test layout with 600 flops added to the
lower band only (``tests/test_check_floorplan.py``), which fails on the bands
alone. On the derivative and on the releases:

=================== ==================== ==================== ===============
Layout              Upper band           Lower band           Utilization
                                                              over the L
=================== ==================== ==================== ===============
Release 1.1         46.2%                48.1%                54.3%
Grade               50.9%                46.8%                54.9%
Derivative          51.2%                47.0%                54.6%
=================== ==================== ==================== ===============

All three pass, and the derivative's utilization is within the 5 points of
53% that its outline was sized for. The placer spreads cells beyond the
unit boundaries, so the measured fills differ from the synthesized 38% or
so of each band; the check bounds their difference.

Pins follow the block's rules on the new edges (``adc_data`` on the west
edge clear of the strips, ``m_axis_`` on the notch's inner edges near its
corner, clocks, resets, scan and ``s_axil_`` on the south edge), and the
floorplan check passed them.

Classes with wires estimated from placement
-------------------------------------------

==================== ================== ==================
Class                Release 1.1,       Derivative,
                     slack, arrival     slack, arrival
==================== ================== ==================
All paths            +0.810, 6.119 ns   +0.810, 6.110 ns
CIC integrator       +0.857, 6.055 ns   +0.972, 5.940 ns
FFT butterfly        +0.810, 6.119 ns   +0.950, 5.957 ns
Accumulate loop      +1.402, 5.498 ns   +1.628, 5.281 ns
Window buffer read   +0.869, 6.070 ns   +0.810, 6.110 ns
Bank read            +0.868, 6.051 ns   +0.897, 6.031 ns
Scheduler grant      +2.692, 4.086 ns   +2.614, 4.187 ns
Crossbar select      +4.000, 2.943 ns   +3.858, 3.027 ns
Window counter read  +4.207, 2.577 ns   +3.620, 3.126 ns
cfg_clk to clk       +1.140, 5.618 ns   +2.359, 4.431 ns
==================== ================== ==================

The worst placed path is now a window buffer read from row A to the
crossbar, 0.06 ns later than in release 1.1: the arm is 106 um taller, and
the copy wire from row A to the crossbar in the foot grows with it. The read
of twelve window counters lost 0.59 ns against nine, still 3.6 ns clear. No
class called for an RTL change. The flow's own placement check gave a WNS of
+0.781 ns in the functional mode.

Checks on the placement
-----------------------

- The placement checks passed in both modes, and failed as they must on a
  copy with one clock gate's test enable tied low (``clockgate$_1``).
- Equivalence of the placed netlist with the derivative's RTL: equivalent,
  eight macros compared at their pins, scan_en held low (27 s).
- The early sign-off: lock, sdc, constrained and exceptions passed; 39,012
  endpoints timed.
