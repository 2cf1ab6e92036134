Run 28: the derivative's clock balance, and its whole sign-off
==============================================================

This run is ``make 4windows-signoff SIGNOFF_ARGS=--record`` in a clean
worktree of commit ``4c5b64b`` (a build folder of its own, without the
release bars, so with the kit's extra DRC rules). It took 32 minutes,
beside ``make release-defs`` and short bench runs. Its routed DEF (hash
``b7390b80...``) differs from release 1.4's only in its decap cells (see the
end of this record). ``--record`` wrote the derivative's row of
``runs/signoff.csv``, which the release run holds its figures to.

Cause
-----

``cfg_clk`` drives 428 registers and gets a far shallower tree than
``clk``, so ``flow/post_cts.tcl`` inserts ``sg13g2_buf_2`` buffers between
the ``cfg_clk`` port and its tree until ``clk``'s mean arrival at the slow
corner is at most 40 ps later, read with placement parasitics. After
routing, ``make clock-report`` holds the two means at the crossing
registers within 150 ps.

Run 26's grid moved 11,419 placed instances, and the clock tree builder put
``cfg_clk``'s root (``sg13g2_buf_16``) 300 um from the port, at (1,193.28,
302.40) um; in run 23's layout the root was an ``sg13g2_inv_8`` beside the
port. The balance buffers stand at the port, so the last of them drove the
whole way to the root. The balance stopped at 7 buffers with ``clk`` 50 ps
early by its estimate, and the routed gap came out 107 ps further:

======== ========= ======================== ===================== ============
Run      Buffers   Gap at the tree          Gap routed, crossing  Estimate
                   (placement parasitics)   registers, slow       minus routed
======== ========= ======================== ===================== ============
23       9         -5 ps                    -92 ps                87 ps
26       7         -50 ps                   -157 ps (FAIL)        107 ps
28       5         +137 ps                  +21 ps                116 ps
======== ========= ======================== ===================== ============

(The gap is ``clk``'s mean arrival minus ``cfg_clk``'s.) The estimate runs
ahead of the routed gap by 87 to 116 ps in each layout of the derivative,
and in run 26 one buffer moved it by 90 ps or more. A balance that stops at
40 ps or less therefore ends between 40 ps late and some 50 ps early by its
estimate, and between about 60 and 170 ps early after routing.

Fix
---

``flow/post_cts.tcl`` takes ``CLOCK_BALANCE_AIM`` (ns, default 0): it stops
once ``clk`` is at most the aim plus 40 ps later. ``flow/4windows/config.mk``
sets 0.10 from runs 23 and 26. The block's flow leaves it at 0, so release
1.1, ECO 1 and the grade rebuild to the byte (``make release-defs`` passed
at ``4c5b64b``, every hash OK and every planted byte caught).

Figures
-------

.. code-block:: text

   SIGNOFF PASS blumenau_spec_4windows: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   size    cells      43731 cells (at most 67500), buffers and ties aside; 45000 planned
   ir      drop/VDD   0.117 % (at most 3), 1.4 mV at _047190_ (26.525, 1107.85)
   ir      drop/VSS   0.10358 % (at most 3), 1.24 mV at _043606_ (1045.87, 1141.15)
   drc     deck       ran 862 KLayout rules
   power   total      41.64 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

Every own check passed (``make 4windows-checks``), and so did the views
check. From ``make 4windows-clock-report``:

.. code-block:: text

   Clock arrival, slow corner, extracted parasitics, no derates
   clock    sinks                 count    min ns   mean ns    max ns  spread ps
   clk      registers              7162     1.515     1.604     1.728        213
   clk      crossing registers     3190     1.528     1.597     1.667        139
   cfg_clk  registers               428     1.544     1.577     1.603         59
   cfg_clk  crossing registers       32     1.571     1.576     1.584         13
   clk mean minus cfg_clk mean at the crossing registers +21 ps, limit 150 ps, pass
   (fast corner: +16 ps, skews 81 and 21 ps)

========================================== ============ ============ ============
Figure                                     Run 23       Run 26       Run 28
========================================== ============ ============ ============
Setup, functional, slow                    +0.767 ns    +0.961 ns    +0.866 ns
Hold, worst of both modes, fast            +0.053 ns    +0.062 ns    +0.061 ns
Setup, scan shift, slow                    +25.62 ns    +25.63 ns    +25.65 ns
Skew of clk and cfg_clk, slow              179, 70 ps   217, 55 ps   213, 59 ps
clk minus cfg_clk, crossing, slow and fast -92, -38 ps  -157 (FAIL), +21, +16 ps
                                                        -59 ps
Thinnest input hold in the views, fast     +0.240 ns    +0.253 ns    +0.251 ns
                                           scan_in[0]   scan_in[1]   scan_in[1]
Static drop, VDD                           0.122%       0.117%       0.117%
Static drop, VSS                           0.153%       0.102%       0.104%
Power, workload, typical                   41.35 mW     41.70 mW     41.64 mW
Cell area                                  920,226 um2  929,762 um2  932,017 um2
Wire length                                2,465,950 um 2,458,057 um 2,457,249 um
========================================== ============ ============ ============

``make 4windows-worst-paths`` gives the classes at the slow corner: all
paths and the FFT butterfly +0.865 ns, CIC integrator +0.973 ns, accumulate
loop +1.557 ns, window buffer read +1.311 ns, scheduler grant +2.836 ns,
crossbar select +3.892 ns and window counter read +3.460 ns; the worst hold
is +0.061 ns into window 0's buffer SRAM. The cfg_clk to clk class has
+1.579 ns. Rebin 8 makes 1.00
bank updates a cycle with none lost, 97.1% of 7,590 registers sit behind a
clock gate (516 gates), and the lockstep with release 1.2 passed while each of its three
faults failed.

VSS's worst point lies in window 1's CIC between two straps (1.243 mV by
``scripts/ir_map.py``). Near the notch's row ends VDD drops at most 1.267 mV
and VSS 1.243 mV, and at the bank SRAMs' west edge 0.996 and 1.106 mV, as
in run 26 to within 0.03 mV.

Decap after this run
--------------------

With 41.64 mW the workload switches 216.9 pF a cycle, and the 1,938 pF of
decap derived from run 22's 41.34 mW leaves a droop of 216.9 / (216.9 +
1,938) = 10.07%, over the own 10%. Commit ``cdf2f76`` sets the target to
1,972 pF (9 x 216.9 pF and 1% for the power that the layout itself moves),
for a droop of 9.91%. The flow then placed 62,529 decap cells (1,972.0 pF,
8,609 slots left to plain fill) and changed nothing else that these checks
read: the clock report (+21 and +16 ps), the views (thinnest input hold
``scan_in[1]`` +0.251 ns) and ``--only slack,electrical,power,routing``
(setup +0.866 ns, hold +0.061 ns, 41.64 mW, wire length 2,457,200 um) gave
this run's figures again. That layout (hash ``68c2d7a7...``) is release
1.4's, signed off whole in run 29; ``runs/signoff.csv`` keeps this run's
figures.

Not run
-------

The aim rests on three layouts of the derivative; the block's balance was
not changed, and its routed gaps (-95 ps for release 1.1, run 11) stay as
they are. No balance on routed parasitics (an ECO after routing) was
tried.
