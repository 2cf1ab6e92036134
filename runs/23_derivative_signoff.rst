Run 23: four-window derivative, second route and first whole sign-off
=====================================================================

This run is ``make 4windows-signoff SIGNOFF_ARGS=--record`` in a clean
worktree of commit ``1d66308`` (a build folder of its own, without the
release bars, so with the kit's extra DRC rules): the derivative's flow from
synthesis to GDS, its views, the sign-off command on
``signoff/blumenau_spec_4windows.toml`` in every mode, and every own check
(``make 4windows-checks``). It took 112 minutes beside other runs. Two inputs
changed since run 22:

- ``DECAP_TARGET_PF`` = 1,938, derived from run 22's power.
- The rails of the rows above the notch's south edge are carried to the VDD
  strap that stands in the notch's margin (``flow/notch_rails.tcl``, run 24
  gives the cause): 102 VDD rails; no VSS strap stands in that margin.

Its first form left 96 minimum-area markers of the router on Metal3, one at
each new via stack: the two via enclosures on Metal3 coincide at 0.14 um2,
under the layer's 0.144 um2. A Metal3 patch 0.76 um wide at each stack
cleared them, and the router then left no marker.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS blumenau_spec_4windows: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   size    cells      43731 cells (at most 67500), buffers and ties aside; 45000 planned
   ir      drop/VDD   0.12175 % (at most 3), 1.46 mV at clkbuf_leaf_0__000348_ (502.628, 903.86)
   ir      drop/VSS   0.15258 % (at most 3), 1.83 mV at _051377_ (1059.89, 937.77)
   drc     deck       ran 862 KLayout rules
   power   total      41.35 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

The lock reads N/A in a worktree away from the locked limits; ``--record``
wrote the derivative's first row into ``runs/signoff.csv``, so its record
check had nothing to compare yet.

========================================== ==================== ==================
Figure                                     Run 22 (first route) Run 23
========================================== ==================== ==================
Setup, functional, slow                    +0.744 ns            +0.767 ns
Hold, worst of both modes, fast            +0.055 ns            +0.053 ns
Decap placed                               1,677 pF             1,938 pF, 61,689
                                                                cells, 10,379
                                                                slots left
Cells and macros, decap over the L         55.9%, 25.3%         55.9%, 29.2%
Static drop, VDD                           0.156%               0.122%
Static drop, VSS                           0.152%               0.153%
Power, workload, typical                   41.34 mW             41.35 mW
Droop of the average workload cycle        11.4%                10.0%
========================================== ==================== ==================

The rails moved the VDD worst point away from the notch to a clock leaf in
window 0's band (0.156 to 0.122%). VSS has no strap in the notch's margin,
so its upper rails still hang from the strap at x = 1,029.80 um, and its
worst point stays at the row ends (0.153%). All figures are far under the
3% limit.

The derivative's routed layout (``make 4windows-layout-picture``) holds
windows 2 and 3 side by side in row B with a channel between them, in a box
of 2,169.60 x 1,549.80 um, 7% wider and taller than the block's.

.. image:: ../doc/images/layout_4windows.png

Own checks
----------

================================ ===============================================
Check                            Result
================================ ===============================================
Clock gating                     516 gates, 97.1% of flops behind a gate; the
                                 fault run named ``u_engine[0].u_power.input_real``
Reset checks, RTL and routed     pass; fail with the resets never asserted
netlist
Bank figures, rebin 8            1.00 updates per cycle per bank, 0 lost
Floorplan                        pass (bands 51.2% and 47.0%, utilization 54.6%)
Scan shift                       eight chains (seven of 1,018 to 1,024 flops on
                                 ``clk``, 428 on ``cfg_clk``) pass; chain 3 cut
                                 fails in the tracer and the simulator
Clock report, slow               ``clk`` skew 179 ps, ``cfg_clk`` 70 ps,
                                 crossing -92 ps (fast: 77, 31, -38 ps)
Lockstep                         six seeds equal to release 1.2; ``PARAMS``
                                 0x1224 and 0x1223; the three faults fail
Views                            failed at ``1d66308``; pass at ``6efa97b``
                                 (see below)
================================ ===============================================

The views check failed on the outline, grid and placement items because it
read the block's bounding box from the specification: the derivative's views
were held to 2,021.76 x 1,443.96 um, so every pin near the notch seemed to
lie in it. Its fault run then failed as well, since the clean views already
reported the faults. The check now takes the box from a named section of
the specification (``--spec-section``) and settings from several files, and
``make 4windows-views`` and ``make 4windows-views-fault`` pass at
``6efa97b`` on the same layout (the DEF's hash is run 23's). Every other own
check passed in the run.

Worst paths
-----------

Classes at the slow corner with the sign-off's extraction (``make
4windows-worst-paths``):

==================== ================== ==================
Class                Release 1.1,       Derivative,
                     slack              slack
==================== ================== ==================
CIC integrator       +0.842 ns (run 09) +0.767 ns
FFT butterfly        +0.866 ns (run 09) +0.779 ns
Accumulate loop      +1.350 ns          +1.554 ns
Window buffer read   -                  +1.218 ns
Bank read            -                  +1.555 ns
Scheduler grant      -                  +2.907 ns
Crossbar select      -                  +3.730 ns
Window counter read  -                  +3.700 ns
cfg_clk to clk       -                  +1.203 ns
m_axis inputs        -                  +1.095 ns
==================== ================== ==================

The worst hold is +0.053 ns into engine 0's data SRAM at the fast corner,
as in the releases. The thinnest input hold in the views is ``scan_in[0]``
at 0.240 ns beyond the uncertainty.

Not checked here
----------------

- The lock, against the locked limits, which this worktree does not sit
  beside (the release run checks it).
- The derivative has no outline goal in its locked limits yet, so no goal
  bounds its die area.
