Run 20: four-window derivative, first synthesis and outline
===========================================================

The derivative is release 1.2's RTL with four windows: ``make
4windows-synth`` on the sources that ``make 4windows-source`` writes (``rtl/``
with ECO 1's patches, then ``derivative/rtl.patch``), with the project's
synthesis script and the block's constraints at 7.5 ns. The RTL was that of
commit ``0ca523c``; later commits of this job change no synthesis input.
The same RTL at three windows is ECO 1's synthesis (``make eco-synth``),
taken as "before".

.. code-block:: text

   Note: [FLOW-040] 45594 cells, 7590 of them registers, area 1225539.4; the clock of 7.50 ns
         is met with 0.15 ns to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_window[1].u_ddc.comb_value[0]$_DFFE_PP0P_/Q
         to u_window[1].u_ddc.rounding_q[16]$_DFFE_PP0P_/D

==================================== ============== ============== ===========
Figure                               Three windows  Four windows   Change
==================================== ============== ============== ===========
Cells                                38,524         45,594         +7,070
Registers                            6,440          7,590          +1,150
Area, cells and macros               1,063,817 um2  1,225,539 um2  +161,722
Slack by synthesis's estimate        +0.13 ns       +0.15 ns
==================================== ============== ============== ===========

Window 3 itself (its DDC and frame writer) is 6,484 cells and 87,817 um2,
the same as each of the other three. The rest of the growth is in the shared
units: the configuration registers (+666 cells, +11,278 um2, the fourth
window's registers and counter reads), the scheduler (+845, +9,139 um2, a
fourth deadline and its counters), the crossbar (+108) and the top (+45).
The sign-off counts 43,731 of these cells with buffers and ties aside
(run 23), 3% under the derivative's estimate of 45,000 in its limits and far
inside the bound of 67,500.

Outline
-------

The floorplan script sized the box from this netlist at 53%, as the block's
was sized from the frozen netlist, with ``BOX_HEIGHT`` left empty:

.. code-block:: text

   Outline: cells with scan 846438 um2, macros 489464 um2, 53% gives a box height of 1549 um
   Outline: box 2169.60 x 1549.80 um, L area 2521835 um2, utilization 53.0%
   Notch: x from 1084.80 um, y from 774.90 um, rows end at x 1074.72 um below y 767.34 um

The L of a box of height ``H`` is ``1.05 H^2``, so 1,335,902 um2 / 0.53 /
1.05 gives ``H`` = 1,549.4 um, snapped to 205 double rows (1,549.80 um),
and the width of 1.4 ``H`` snapped to pairs of sites (2,169.60 um). The box
is 3,362,446 um2, the L 2,521,835 um2. The height is now fixed in the
derivative's settings (``flow/4windows/config.mk``).

Path classes with ideal wires
-----------------------------

Read at the slow corner with ideal wires and clocks (``make
4windows-worst-paths-early``, and ``make worst-paths-early`` for release
1.1's netlist):

==================== ================== ==================
Class                Release 1.1,       Derivative,
                     slack, arrival     slack, arrival
==================== ================== ==================
CIC integrator       +1.508, 5.573 ns   +1.612, 5.471 ns
FFT butterfly        +1.589, 5.468 ns   +1.700, 5.358 ns
Accumulate loop      +2.229, 4.834 ns   +2.592, 4.480 ns
Window buffer read   +1.691, 5.380 ns   +1.691, 5.380 ns
Bank read            +1.555, 5.515 ns   +1.555, 5.515 ns
Scheduler grant      +4.964, 2.081 ns   +4.713, 2.347 ns
Crossbar select      +5.413, 1.666 ns   +5.449, 1.625 ns
Window counter read  +5.888, 1.088 ns   +5.763, 1.212 ns
cfg_clk to clk       +3.814, 3.159 ns   +3.934, 3.027 ns
==================== ================== ==================

The new loads cost little at this reading: the scheduler's fourth deadline
adds 0.27 ns to the grant, and the read of twelve counters 0.12 ns. The
"all paths" row is the unbuffered reset tree again, which synthesis leaves to
layout. No report called for an RTL change.
