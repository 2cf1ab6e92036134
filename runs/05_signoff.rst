Run 05: whole sign-off at RTL freeze
====================================

The frozen RTL and outline (commit ``13af912``) were built to GDS with the
flow of that commit and judged by the whole sign-off command, with
``--record``. The layout is the same, byte for byte, as that of run 04: the
outline fixed at freeze equals the one the flow derived before.

The verdict was SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge (no ECO, no committed views, no
hardened partition, no listed fault, and the record was being written). The
run took 39 minutes on 12 cores, 36 of them in the deck.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  gatesim      24 of 24 items passed, 379 s
   PASS  mutants      2 of 2 items passed, 382 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  ir           2 of 2 items passed, 713 s
   PASS  lvs          11 of 11 items passed, 837 s
   PASS  rtl          7 of 7 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 2348 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS blumenau_spec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================== ===================
Figure                                      Value
=========================================== ===================
Setup slack, functional, slow corner        +0.795 ns
Setup slack, functional, fast corner        +2.796 ns
Hold slack, both modes, fast corner         +0.061 ns
Hold slack, both modes, slow corner         +0.201 ns
Setup slack, shift, slow corner             +26.47 ns
Clock skew (sign-off's figure)              129 ps
Skew at port registers                      64 ps
Power, workload run                         63.7 mW
Static IR drop, worst rail                  0.140% (1.68 mV)
Synthesized cells                           39,461
Placed cells, with fill left out            46,168
Standard-cell area                          774,533 um2
Die (bounding box) area                     2,919,341 um2
Line and branch coverage                    99.9%, 99.7%
Mutants caught, all and control             96.7%, 100%
transform_cycles, cycles_per_sample         4,672, 9.85
=========================================== ===================

The IR drop was fed at the crossings of the assumed chip grid (integration
notes). The mutant check's one survivor, a lost reset of the stream output's
window register, cannot reach an output: the register is loaded at the start
of every dump, before any data that it tags.

The project's own checks were run on the same layout by run 06.
