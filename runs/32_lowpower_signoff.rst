Run 32: the low-power build's sign-off
======================================

This run is ``make lowpower-signoff SIGNOFF_ARGS=--record`` in the working
tree at commit ``3147c6f`` (no release bars, so with the kit's extra DRC
rules). It took 33 minutes, beside CI in a clean clone. ``--record`` wrote
the build's row of ``runs/signoff.csv``. The layout is trial K of run 31,
rebuilt to the same tree (1,456 ``clk`` buffers by the tree builder's count,
6 balance buffers) and the same power.

A first pass of the same target at ``b1e6b0d`` with trial F's flow settings
passed the sign-off command (29 checks, 32.62 mW) and every own check but
the clock report, which gave 424 ps of ``clk`` skew and -154 ps at the
crossing registers at the slow corner. Run 31 says how that was mended.

Figures
-------

.. code-block:: text

   SIGNOFF PASS blumenau_spec_lowpower: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   size    cells      37453 cells (at most 48000), buffers and ties aside; 32000 planned
   ir      drop/VDD   0.11683 % (at most 3), 1.4 mV at _45341_ (673.44, 1017.31)
   ir      drop/VSS   0.10275 % (at most 3), 1.23 mV at clkbuf_leaf_2__00313_ (653.717, 1013.34)
   drc     deck       ran 862 KLayout rules
   lvs     top        compared 126577 instances, 46980 nets and 176 ports
   goals   power_mw   33.79 (at most 34.16)
   power_mw 33.788  workload_ns 1,023,487.5  workload_energy_nj 34,581.2

Every own check passed (``make lowpower-checks``): clock gating and its
fault (503 gates, 96.9% of 6,438 flops behind one), both four-state reset
checks with their faults, the rebin 8 bank figures, the floorplan check
(54.6% over the L), scan shift through all eight chains with the cut chain
failing, the clock report, the views check with its faults, the worst paths,
the frame check against release 1.1 with both planted faults, and the
lockstep runs with their fault. From ``make lowpower-clock-report``:

.. code-block:: text

   Clock arrival, slow corner, extracted parasitics, no derates
   clock    sinks                 count    min ns   mean ns    max ns  spread ps
   clk      registers              6091     1.812     1.956     2.099        287
   clk      crossing registers     2397     1.825     1.954     2.058        233
   cfg_clk  registers               347     1.841     1.901     1.921         79
   cfg_clk  crossing registers       32     1.916     1.919     1.921          5
   clk mean minus cfg_clk mean at the crossing registers +35 ps, limit 150 ps, pass
   (fast corner: +15 ps, skews 121 and 36 ps)

From ``make lowpower-frame-check``, on the routed DEF against release 1.1's:

.. code-block:: text

   Frame of build/lowpower/layout/final.def against build/layout/final.def: outline,
   7 macros, 176 signal pins, 242 straps (VDD, VSS), 2 supply pins
   FRAME PASS

The views check passed with the thinnest input hold ``scan_in[0]`` at
0.325 ns beyond the uncertainty (fast corner), and the LEF's pins and
outline equal release 1.1's. The lockstep compared 136,433 ``clk`` cycles
of the workload run and 103,377 of the resets run with no port different,
and read all 29 registers back equal.

Power before and after
----------------------

Release 1.2 is run 30. By group, in mW:

=========================== ========== ========== ==========
Group                       Release    Low-power  Change
                            1.2                   
=========================== ========== ========== ==========
Clock buffers and nets      6.941      6.024      -0.917
Clock gates                 1.152      1.175      +0.023
Flops                       14.763     13.800     -0.962
Combinational cells         6.521      6.202      -0.318
SRAM macros                 6.534      6.536      +0.002
Leakage                     0.050      0.050      0.000
Total                       35.960     33.788     -2.172
=========================== ========== ========== ==========

By unit, the largest first, in mW:

================================ ========== ========== ==========
Unit                             Release    Low-power  Change
                                 1.2
================================ ========== ========== ==========
Engine 0                         5.162      4.927      -0.235
Engine 1                         4.967      4.734      -0.233
Clock trunk                      3.543      2.827      -0.716
Window 0 CIC integrators         2.776      2.374      -0.401
Window 2 CIC integrators         2.772      2.776      +0.003
Window 1 CIC integrators         2.598      2.398      -0.200
Window 0 combs and output        1.902      1.586      -0.317
Window 0 NCO and mixer           1.789      1.769      -0.020
Window 2 NCO and mixer           1.645      1.630      -0.016
Bank 0                           1.643      1.553      -0.091
Window 1 NCO and mixer           1.626      1.630      +0.004
Window 1 combs and output        0.943      0.851      -0.093
Stream output                    0.766      0.766      0.000
Other units                      3.827      3.967      +0.140
================================ ========== ========== ==========

The other units are the frame writers, scheduler, crossbar, power units,
bank 1, configuration registers, resets and the ADC register, and the fill
and tie cells; the largest rise among them is the resets and ADC register
(+0.08 mW), whose clock now comes through a longer tree.

Timing
------

=========================== ========== ==========
Figure                      Release    Low-power
                            1.2
=========================== ========== ==========
Setup, functional, slow     +0.524 ns  +0.834 ns
Hold, both modes, fast      +0.074 ns  +0.049 ns
Setup, scan shift, slow     +25.63 ns  +25.55 ns
CIC integrator, slow        -          +0.990 ns
FFT butterfly, slow         -          +0.847 ns
Accumulate loop, slow       +1.239 ns  +1.350 ns
Skew, clk and cfg_clk, slow 156, 233   287, 79 ps
clk against cfg_clk, slow   -107 ps    +35 ps
=========================== ========== ==========

Not run
-------

- The ``--release`` bars were not applied here, since a release run cannot
  write the record; release 1.5's run applies them.
- The mutants of this run were drawn again on the same RTL as at
  ``b1e6b0d`` and gave the same four survivors.
