Run 15: the 150 MHz grade, first placement in release 1.1's frame
==================================================================

This run is ``make grade-place`` (floorplan, macros and pins from the
frame, global and detailed placement, the placement checks in both modes)
on the tree of commit ``c830d25``, then ``make grade-check-floorplan``,
``make grade-frame-check`` and ``make grade-worst-paths-early``.

The frame
---------

The grade's band areas (176,411 um2 above row B, 202,377 um2 below) would
put row B at y = 689.79 um before snapping to the rows, which rounds to
release 1.1's 687.96 um: synthesis grew the grade by 0.9%, not the 5 to 15%
that would move the row. The frame (written from release 1.1's routed DEF)
sets the row anyway, and the macro script confirms every position:

.. code-block:: text

   Outline: box 2021.76 x 1443.96 um, L area 2189505 um2, utilization 53.0%
   Macros: row B at y 687.96 um, from flow/grade_150mhz/frame.txt
   Macros: all 7 at their frame positions
   Pins: 174 placed from flow/grade_150mhz/frame.txt, of 176 ports

A first attempt stopped in the macro step: the comparison of each macro's
place with the frame formatted the frame's numbers through an expression,
which dropped their trailing zeros, so equal places read as different. The
script now compares formatted strings.

The frame check compared the placed DEF with release 1.1's routed DEF
(outline, seven macros, 174 signal pins) and passed; with the planted fault
(window 2's SRAM one site east, ``adc_data[0]`` one track north) it failed
and named both. Its first fault run reported only the macro, since the
planted pin edit looked for a PLACED pin and the grade's pins are FIXED; the
fault file now matches either.

Utilization and timing
----------------------

.. code-block:: text

   utilization over the L: 54.9% (cells and macros 1201178 um2, L 2189505 um2, target 53%)
   floorplan check passed: 0 failures

Release 1.1's placed layout has 54.3%. The grade's settings set the floorplan
check's own bound at 55% (``FLOORPLAN_UTILIZATION``), with the block's 5
points either way.

The classes with wires estimated from placement and ideal clocks, at the slow
corner:

==================== ================== ==================
Class                Release 1.1,       Grade,
                     7.5 ns             6.666 ns
==================== ================== ==================
All paths            +0.810 ns          +0.323 ns
CIC integrator       +0.857 ns          +0.512 ns
FFT butterfly        +0.810 ns          +0.446 ns
Accumulate loop      +1.402 ns          +1.067 ns
Window buffer read   +0.869 ns          +0.327 ns
Bank read            +0.868 ns          +0.323 ns
==================== ================== ==================

Placement and its repair, aimed at 6.666 ns with the block's 0.5 ns margin,
kept the CIC integrator and the butterfly about 0.5 ns clear, against the
+0.008 and +0.032 ns that the same layout at the shorter period would have
had. The worst placed path is now the bank read (SRAM clock to output
3.20 ns at this reading, then a buffer to the capture register), which does
not depend on synthesis. The placement checks of the flow (``func.txt``)
gave +0.27 ns with their own estimate. Nothing called for a fix before
routing.
