Run 33: release 1.5
===================

Release 1.5 is commit ``29a596e``. This run is one ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of that commit beside the locked
limits, with an empty build folder, end to end and with no other heavy run
beside it: the block, ECO 1, ``make release-defs``, the grade, the
derivative and the low-power build, each with its views and own checks. It
took 96 minutes (real 96m05s, user 601m).

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   build/layout/final.def: OK
   build/eco/final.def: OK
   build/grade_150mhz/layout/final.def: OK
   build/grade_150mhz/timing_eco/final.def: OK
   build/4windows/layout/final.def: OK
   build/lowpower/layout/final.def: OK
   build/release_defs/build/layout/final.def: FAILED
   build/release_defs/build/grade_150mhz/timing_eco/final.def: FAILED
   build/release_defs/build/4windows/layout/final.def: FAILED
   build/release_defs/build/lowpower/layout/final.def: FAILED
   SIGNOFF PASS blumenau_spec_150mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_4windows: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four FAILED lines are the planted bytes of ``make release-defs``, which
must fail. The low-power build's DEF, rebuilt from the clean clone, equals
run 32's to the byte. Every status that ``make signoff`` collects was 0: the
sign-off command, the views and the own checks of each configuration, and
the release DEFs.

============================= ======================= ========================= ==================
Configuration                 Sign-off command        Thinnest input hold in    clk minus cfg_clk,
                                                      the views, fast           slow and fast
============================= ======================= ========================= ==================
Block (release 1.1)           PASS, 30 checks         ``scan_in[1]`` +0.246 ns  -95, -26 ps
ECO 1 (release 1.2)           PASS, 31 checks         ``scan_in[1]`` +0.247 ns  -107, -33 ps
Grade (release 1.3)           PASS, 31 checks         ``scan_en`` +0.223 ns     -51, -7 ps
Derivative (release 1.4)      PASS, 30 checks         ``scan_in[1]`` +0.251 ns  +21, +16 ps
Low-power build (release 1.5) PASS, 30 checks         ``scan_in[0]`` +0.325 ns  +35, +15 ps
============================= ======================= ========================= ==================

The low-power build's release figures, lock and record included:

.. code-block:: text

   lock    files      0 of 20 locked files are missing or changed
   lock    pending    0 pending rows are not on the locked list
   size    cells      37453 cells (at most 48000), buffers and ties aside; 32000 planned
   ir      drop/VDD   0.11683 % (at most 3), 1.4 mV at _45341_ (673.44, 1017.31)
   ir      drop/VSS   0.10275 % (at most 3), 1.23 mV at clkbuf_leaf_2__00313_ (653.717, 1013.34)
   drc     deck       ran 590 KLayout rules
   power   annotated  100 % (at least 95), of 165365 pins
   power   total      33.79 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   record  power_mw   33.788, recorded as 33.788 (within 0.676)
   record  setup_slack_ns  0.83352, recorded as 0.83352 (within 0.15)
   record  hold_slack_ns   0.048834, recorded as 0.048834 (within 0.15)
   goals   power_mw   33.788 (at most 34.16)

``tb/pending`` holds the four surviving mutants under the project's own
keys, and the release bars accepted them: the lock passed, and no sign-off
item is open. The mutants of the release run were drawn on the same RTL and
gave the same 26 of 30, with the same survivors.

Not run
-------

- The release bars leave the kit's 272 extra DRC rules out for a block of
  this size. They ran on the low-power layout in run 32 (862 rules, clean),
  which this run rebuilt to the byte.
