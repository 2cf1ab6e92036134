Run 38: release 1.6
===================

Release 1.6 is commit ``8d4f7af``. This run is one ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of that commit beside the locked
limits, with an empty build folder, end to end and with no other heavy run
beside it: the block, ECO 1, ``make release-defs``, the grade, the
derivative, the low-power build, the spare-cell base and ECO 2, each with
its views and own checks. It took 4 hours 1 minute (14,433 s), against 96 minutes for release 1.5's
five configurations; the parts were not timed one by one.

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   build/layout/final.def: OK
   build/eco/final.def: OK
   build/grade_150mhz/layout/final.def: OK
   build/grade_150mhz/timing_eco/final.def: OK
   build/4windows/layout/final.def: OK
   build/lowpower/layout/final.def: OK
   build/spares/layout/final.def: OK
   build/eco2/layout/final.def: OK
   build/release_defs/build/layout/final.def: FAILED
   build/release_defs/build/grade_150mhz/timing_eco/final.def: FAILED
   build/release_defs/build/4windows/layout/final.def: FAILED
   build/release_defs/build/lowpower/layout/final.def: FAILED
   build/release_defs/build/spares/layout/final.def: FAILED
   build/release_defs/build/eco2/layout/final.def: FAILED
   SIGNOFF PASS blumenau_spec_150mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_4windows: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_spares: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco2: 31 passed; not applicable: rebuilt, levels, faults

The six FAILED lines are the planted bytes of ``make release-defs``, which
must fail. The base's and ECO 2's DEFs, rebuilt from the clean clone, equal
runs 36 and 37's to the byte, and releases 1.1 to 1.5 equal theirs.
Every status that ``make signoff`` collects was 0: the sign-off command,
the views and the own checks of each configuration, and the release DEFs.

============================= ======================= ========================= ==================
Configuration                 Sign-off command        Thinnest input hold in    clk minus cfg_clk,
                                                      the views, fast           slow and fast
============================= ======================= ========================= ==================
Block (release 1.1)           PASS, 30 checks         ``scan_in[1]`` +0.246 ns  -95, -26 ps
ECO 1 (release 1.2)           PASS, 31 checks         ``scan_in[1]`` +0.247 ns  -107, -33 ps
Grade (release 1.3)           PASS, 31 checks         ``scan_en`` +0.223 ns     -51, -7 ps
Derivative (release 1.4)      PASS, 30 checks         ``scan_in[1]`` +0.251 ns  +21, +16 ps
Low-power build (release 1.5) PASS, 30 checks         ``scan_in[0]`` +0.325 ns  +35, +15 ps
Spare-cell base (1.6)         PASS, 30 checks         ``scan_in[1]`` +0.360 ns  +78, +40 ps
ECO 2 (release 1.6)           PASS, 31 checks         ``scan_in[1]`` +0.363 ns  +80, +41 ps
============================= ======================= ========================= ==================

The base's and ECO 2's release figures, lock, record and frozen check
included:

.. code-block:: text

   spares  lock    files            0 of 7 locked files are missing or changed
   spares  record  power_mw         34.067, recorded as 34.067 (within 0.681)
   spares  record  setup_slack_ns   0.65112, recorded as 0.65112 (within 0.15)
   spares  record  hold_slack_ns    0.050884, recorded as 0.050884 (within 0.15)
   eco2    lock    files            0 of 7 locked files are missing or changed
   eco2    record  power_mw         34.023, recorded as 34.023 (within 0.68)
   eco2    frozen  base_layers      0 changes
   eco2    frozen  clock_tree       0 changes
   eco2    goals   cells_added      0 (at most 0)

The ``clk`` skew at the slow corner is 278 ps on the base and 284 ps on
ECO 2, as in runs 36 and 37, since the layouts are the same to the byte.

