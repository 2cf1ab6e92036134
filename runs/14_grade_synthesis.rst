Run 14: the 150 MHz grade, first synthesis at 6.666 ns
======================================================

The speed grade synthesizes release 1.2's RTL (``rtl/`` with the ECO 1
patches) with the project's synthesis script and the grade's functional
constraints, whose two clocks are at 6.666 and 13.332 ns (see Speed grade in
the specification). This run is ``make grade-synth`` on the tree of commit
``c830d25`` (the synthesis inputs are unchanged there). The same RTL at
7.5 ns is the ECO's synthesis (``make eco-synth``), taken as "before".

.. code-block:: text

   Note: [FLOW-040] 38881 cells, 6440 of them registers, area 1067081.5; the clock of 6.67 ns
         is met with 0.13 ns to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_window[2].u_ddc.integrator_q[83]$_DFF_PP0_/Q
         to u_window[2].u_ddc.integrator_q[122]$_DFF_PP0_/D

================================= ============== ==============
Figure                            7.5 ns         6.666 ns
================================= ============== ==============
Cells                             38,524         38,881
Registers                         6,440          6,440
Area, cells and macros            1,063,817 um2  1,067,082 um2
Slack by synthesis's estimate     +0.13 ns       +0.13 ns
================================= ============== ==============

Synthesis at the grade's period adds 357 cells (0.9%) and 3,265 um2, far
below the 5 to 15% that the architecture allowed for: the adders of the
ECO's synthesis were already of the fast kind in most places, and only the
longest carry chains were rebuilt.

The two classes that the budget puts within 0.05 ns were read on the
synthesized netlist with ideal wires and clocks at the slow corner (``make
grade-worst-paths-early``, and ``make worst-paths-early`` on release 1.1's
netlist for comparison):

==================== =========================== ===========================
Class                Release 1.1 at 7.5 ns       Grade at 6.666 ns
                     slack, arrival              slack, arrival
==================== =========================== ===========================
CIC integrator       +1.508, 5.573 ns            +1.380, 4.862 ns
FFT butterfly        +1.589, 5.468 ns            +1.468, 4.772 ns
Accumulate loop      +2.229, 4.834 ns            +2.407, 3.837 ns
Window buffer read   +1.691, 5.380 ns            +0.857, 5.380 ns
Bank read            +1.555, 5.515 ns            +0.721, 5.515 ns
==================== =========================== ===========================

Both tight classes arrive about 0.7 ns earlier, which is the loss that the
budget table foresaw at the shorter period, so they keep their slack. The
SRAM reads do not change with synthesis; their slack falls by the 0.834 ns of
the period. The "all paths" row of this reading is the unbuffered reset
tree (some 6,000 loads), which synthesis leaves to layout, so it says
nothing here. No RTL change was called for.
