Run 18: the 150 MHz grade, whole sign-off
=========================================

This run is ``make grade-signoff SIGNOFF_ARGS=--record`` in a clean worktree
of commit ``c830d25``, outside the project's usual place, so the lock check
had nothing to compare (N/A). It rebuilt release 1.1 to GDS (for the frame
check; its ``final.def`` equals release 1.2's to the byte), built the grade
from its sources to GDS, ran the timing ECO (run 17), wrote and checked the
grade's views, compared its LEF with release 1.1's, ran the whole sign-off of
``blumenau_spec_150mhz`` without the release bars (so the kit's extra DRC
rules ran) and then the project's own checks on the grade. It took 63
minutes, 55 of them in the sign-off, most of that in DRC with the extra
rules.

.. code-block:: text

   SIGNOFF PASS blumenau_spec_150mhz: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: cells_added 5, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9

The record check wrote the grade's 15 main figures into ``runs/signoff.csv``
(the block's and the ECO's rows are unchanged). The grade's final DEF is the
same, byte for byte, as the one built in the project's own folder.

The grade's finished layout (``make grade-finished-layout-picture``) keeps
release 1.1's outline, macros and pins.

.. image:: ../doc/images/layout_150mhz.png

Figures
-------

==================================== ============== ==============
Figure                               Release 1.2    Grade
                                     (ECO, run 12)  (run 18)
==================================== ============== ==============
Clock period                         7.5 ns         6.666 ns
Setup, functional, slow              +0.524 ns      +0.627 ns
Accumulate loop, slow                +1.239 ns      +0.971 ns
CIC integrator, slow                 -              +0.649 ns
FFT butterfly, slow                  -              +0.669 ns
Bank read, slow                      -              +0.835 ns
Hold, fast                           +0.074 ns      +0.056 ns
Setup, scan shift, slow              +25.63 ns      +25.82 ns
Clock skew within clk, slow          156 ps         225 ps
Clock skew within cfg_clk, slow      233 ps         42 ps
clk against cfg_clk, slow and fast   -107 ps        -51, -7 ps
Power, workload, typical             35.96 mW       40.60 mW
Static IR drop, VDD and VSS          0.115, 0.108%  0.225, 0.132%
Decap capacitance                    1,677 pF       1,692 pF
Cells in synthesis                   38,517         38,874
Cell area                            784,926 um2    805,888 um2
Wire length                          2,140,190 um   2,109,485 um
DRC with extra rules, LVS, routing   clean, match   clean, match
Thinnest input hold in the views     0.248 ns       0.223 ns
Line and branch coverage             99.9, 97.2%    99.9, 97.2%
Mutants caught                       93.3, 100%     93.3, 100%
==================================== ============== ==============

The class rows of the grade come from ``make grade-worst-paths`` with this
run's extraction; release 1.1's CIC integrator and butterfly were +0.842
and +0.866 ns at 7.5 ns (run 09), so each gave up about 0.2 ns of the
0.834 ns that the period took, and synthesis and repair made good the rest.
The worst setup path (+0.627 ns in the sign-off, +0.629 ns in ``make
grade-worst-paths``) starts at ``scan_in[3]``, whose port budget of 3.75 ns
leaves 2.69 ns inside the block; the worst hold path is the block's
(``sram_write_data[14]`` into the engine's data SRAM, +0.056 ns at fast).
The thinnest input hold of the views is now ``scan_en`` (+0.223 ns beyond
the uncertainty, against the own limit of 0.2 ns). ``clk``'s skew grew from
156 to 225 ps (own limit 300 ps); the grade's tree is the block's script
on its own placement.

Own checks
----------

=========================== ================================================
Check                       Result
=========================== ================================================
Views                       every item passes; the LEF's pins and outline
                            equal release 1.1's (``make grade-lef-compare``)
Frame                       placed, routed and timing ECO DEFs equal release
                            1.1's outline, 7 macros and 174 signal pins; the
                            planted fault fails with both items named
Constraints                 equal the block's but for the two clocks; a copy
                            with one budget changed fails
Clock gating                479 gates, 96.9% of 6,440 flops behind a gate;
                            the stripped group fails
Reset, RTL and netlist      pass; fails with the resets never asserted
Rebin 8 bank figures        1.00 updates a cycle, 0 lost
Floorplan                   54.9% over the L against the grade's 55%
Scan shift                  eight chains pass; a cut chain 3 fails
Clock report                225 and 42 ps (slow), 83 and 20 ps (fast)
Views fault                 every planted fault named
Worst paths                 written at both corners
=========================== ================================================

No ``tb/pending`` row is needed: every bench run passes on the grade's
sources, and the bench and its data are the locked ones.
