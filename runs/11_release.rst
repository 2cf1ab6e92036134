Run 11: release 1.1
===================

Release 1.1 is commit ``544e16d``. In a fresh clone of that commit, beside the
locked limits, with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt every stage from the committed files, wrote
the hand-off views and checked them, ran the whole sign-off command with the
release bars and then the project's own checks. All three parts exited 0. The
run took 30 minutes. The routed ``final.def`` is the same as run 10's, and so
is every figure below.

Sign-off command
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  clocks       16 of 16 items passed, 290 s
   PASS  power        4 of 4 items passed, 459 s
   PASS  lvs          11 of 11 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1175 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1271 s
   PASS  mutants      2 of 2 items passed, 1389 s
   PASS  rtl          7 of 7 items passed, 1465 s
   PASS  routing      6 of 6 items passed, 1598 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_transform_cycles=4672 bench_cycles_per_sample=9.85 synth_cells=38345
   die_area_um2=2.9193e+06 core_area_um2=2.86e+06 cell_area_um2=7.8131e+05 wire_length_um=2.0859e+06
   power_mw=35.703 period_ns=7.5 setup_slack_ns=0.84443 hold_slack_ns=0.074539 timed_endpoints=33171
   exceptions=7 excepted_endpoints=18 max_delays_ns=3.75
   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other checks (size, structure, placement, antenna, crossings, parasitics,
electrical, corners, grid, constrained, exceptions, sdc, macros) also passed.
The deck ran 590 rules here, M1.b among them. With the kit's extra rules it
runs 862, and those ran in run 10 on the same layout and found nothing. The record check held the figures to ``runs/signoff.csv``, which
run 10 wrote.

Decoupling and input hold
-------------------------

The decap report of this build:

.. code-block:: text

   total                             46247       6752       1677.0       636377
   target 1677.0 pF, placed 1677.0 pF in 52999 cells, 9483 slots left to plain fill
   utilization over the L: cells and macros 55.8%, decap 29.1%, together 84.8%

============================================ =================== ===================
Figure                                       Release 1.0 (run 09) Release 1.1 (run 11)
============================================ =================== ===================
Decap cells, capacitance at the slow corner  0                   52,999, 1,677 pF
Power, workload run, typical corner          35.76 mW            35.70 mW
Leakage, typical corner                      10.5 uW             49.9 uW
Setup, functional, slow                      +0.843 ns           +0.844 ns
Hold, both modes, fast                       +0.070 ns           +0.075 ns
Static IR drop, VDD / VSS                    0.11% / 0.11%       0.115% / 0.109%
DRC, LVS                                     clean, match        clean, match
Thinnest input hold in the views, fast       +0.004 ns           +0.246 ns
                                             (``scan_in[6]``)    (``scan_in[1]``)
============================================ =================== ===================

The release 1.0 leakage figure is from release 1.0 built again and signed off
in run 10's "before" column. Run 10 holds the whole before-and-after table,
the decap map and the ten thinnest margins of each release's views.

The views check of this run, ten thinnest margins beyond the uncertainty:

.. code-block:: text

   thinnest   fast   hold             scan_in[1]           on clk      +0.246 ns
   thinnest   fast   hold             scan_in[0]           on clk      +0.247 ns
   thinnest   fast   hold             scan_in[2]           on clk      +0.296 ns
   thinnest   fast   hold             m_axis_tready        on clk      +0.301 ns
   thinnest   fast   hold             adc_data[5]          on clk      +0.304 ns
   thinnest   fast   hold             adc_data[0]          on clk      +0.309 ns
   thinnest   fast   hold             adc_data[2]          on clk      +0.313 ns
   thinnest   fast   hold             adc_data[7]          on clk      +0.323 ns
   thinnest   fast   hold             adc_data[6]          on clk      +0.324 ns
   thinnest   fast   hold             adc_data[4]          on clk      +0.325 ns
   VIEWS PASS

Project's own checks
--------------------

================================ ===============================================
Check                            Result
================================ ===============================================
Views as the chip reads them     VIEWS PASS, every input at least 0.2 ns of hold;
                                 planted faults fail (``views-fault``)
Clock gating                     pass; the stripped group fails
Four-state reset check           pass on the RTL and on the routed netlist; both
                                 fail with the resets never asserted
Frozen RTL against git           the committed copy equals what git gives
Lockstep against the frozen RTL  six seeds, 900,000 clk and 450,000 cfg_clk
                                 cycles, every port equal; the planted fault
                                 stops it
Rebin 8 bank figures             1.00 updates per cycle, 0 lost
Floorplan                        54.3% over the L, chains of 868 or 867 flops on
                                 ``clk`` and 338 on ``cfg_clk``
Scan shift                       all eight chains pass; the cut chain 3 fails
Clock report, slow               skew 155 ps ``clk``, 75 ps ``cfg_clk``;
                                 ``clk`` minus ``cfg_clk`` -95 ps
Clock report, fast               skew 93 ps ``clk``, 28 ps ``cfg_clk``; -26 ps
================================ ===============================================

CI
--

``.ci/run`` in a shallow clone of ``544e16d`` with an empty ``HOME`` passed in
7 minutes. Its ``make equivalence`` proved the placed netlist equivalent to
the RTL with ``scan_en`` held low.

Not checked
-----------

- Dynamic drop. The decap amount rests on a charge-sharing estimate over the
  workload's average cycle (design review rows R4-1, R4-3, R4-4).
- The kit's extra DRC rules at this run, which leaves them out by design.
  They ran in run 10 on the same layout.
- Density is not checked by the deck, and the SRAMs are black boxes to DRC
  and LVS (the kit's views).
- The faults check has no project fault listed, and the levels and rebuilt
  checks do not apply to this flat block.
