Run 29: release 1.4
===================

Release 1.4 is commit ``cdf2f76``. This run is one ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of that commit beside the locked
limits, with an empty build folder, end to end and with no other heavy run
beside it: the block, ECO 1, ``make release-defs``, the grade and the
derivative, each with its views and own checks. It took 86 minutes (real
86m07s, user 543m). ``signoff lock`` passed in the clone before it started.

A first start of the release run at ``dd361db`` was stopped after three
minutes, in the block's placement, when the derivative's droop was found
over the own 10% (see run 28's record); ``cdf2f76`` raised the derivative's
decap target, and the release run began again from the start.

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   build/layout/final.def: OK
   build/eco/final.def: OK
   build/grade_150mhz/layout/final.def: OK
   build/grade_150mhz/timing_eco/final.def: OK
   build/4windows/layout/final.def: OK
   build/release_defs/build/layout/final.def: FAILED
   build/release_defs/build/grade_150mhz/timing_eco/final.def: FAILED
   build/release_defs/build/4windows/layout/final.def: FAILED
   SIGNOFF PASS blumenau_spec_150mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_4windows: 30 passed; not applicable: frozen, rebuilt, levels, faults

The three FAILED lines are the planted bytes of ``make release-defs``, which
must fail. Every status that ``make signoff`` collects was 0: the sign-off
command, the views and the own checks of each configuration, and the
release DEFs.

============================= ======================= ========================= ==================
Configuration                 Sign-off command        Thinnest input hold in    clk minus cfg_clk,
                                                      the views, fast           slow and fast
============================= ======================= ========================= ==================
Block (release 1.1)           PASS, 30 checks         ``scan_in[1]`` +0.246 ns  -95, -26 ps
ECO 1 (release 1.2)           PASS, 31 checks         ``scan_in[1]`` +0.247 ns  -107, -33 ps
Grade (release 1.3)           PASS, 31 checks         ``scan_en`` +0.223 ns     -51, -7 ps
Derivative (release 1.4)      PASS, 30 checks         ``scan_in[1]`` +0.251 ns  +21, +16 ps
============================= ======================= ========================= ==================

The derivative's release figures, lock and record included:

.. code-block:: text

   lock    files      0 of 4 locked files are missing or changed
   size    cells      43731 cells (at most 67500), buffers and ties aside; 45000 planned
   ir      drop/VDD   0.117 % (at most 3), 1.4 mV at _047190_ (26.525, 1107.85)
   ir      drop/VSS   0.10358 % (at most 3), 1.24 mV at _043606_ (1045.87, 1141.15)
   drc     deck       ran 590 KLayout rules
   power   total      41.64 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   record  setup_slack_ns  0.86603, recorded as 0.86603 (within 0.15)
   record  hold_slack_ns   0.060671, recorded as 0.060671 (within 0.15)
   record  power_mw        41.64, recorded as 41.64 (within 0.833)

Its die area is 3,362,446 um2, under the locked goal of 3,362,447 um2. The
extra decap of ``cdf2f76`` changed none of run 28's figures that the
sign-off command records (decap cells are fill to it and draw no static
current), and the droop is 216.9 / (216.9 + 1,972) = 9.91%. The block's,
ECO 1's and the grade's layouts are those of releases 1.2 and 1.3 to the
byte. ECO 1's thinnest input hold reads 0.247 ns here against 0.248 ns in
run 12; the README keeps run 12's figure.

Not run
-------

- The kit's 272 extra DRC rules: a ``--release`` run of a block over 10,000
  cells leaves them out. They ran on the derivative in runs 26 and 28 (862
  rules, clean); release 1.4's layout adds only decap cells of the kinds
  those runs held, placed by the same step.
- Dynamic drop, in any configuration.
