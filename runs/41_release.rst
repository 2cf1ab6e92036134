Run 41: release 1.7
===================

Release 1.7 is commit ``d76063c``. This run is one ``make signoff
SIGNOFF_ARGS=--release`` in a clean clone of that commit beside the locked
limits, with an empty build folder and no other heavy run beside it. The
configurations ran in ``make signoff``'s two lanes, the block with ECO 1,
the grade and the derivative, and the low-power build with the base and
ECO 2, each with its views and own checks, then ``make release-defs``. It
took 2 hours 19 minutes (8,318 s), against 4 hours 1 minute for release
1.6's one lane; the parts were not timed one by one.

A first attempt at ``7e2922e`` started the lanes with ``make -j 2``. The job
server reached the flow's own make, which then ran the low-power build's
synthesis import and floorplan side by side, and the floorplan found no
database. That run was stopped; ``d76063c`` starts the lanes as background
shell jobs.

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_spares: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_150mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_4windows: 30 passed; not applicable: frozen, rebuilt, levels, faults
   build/eco2/layout/final.def: OK
   build/eco2/resets/final.def: OK
   build/release_defs/build/eco2/resets/final.def: FAILED

``make release-defs`` found all nine DEFs equal to their hashes, release
1.6's ECO 2 DEF and the reset mend's among them, and caught all seven
planted bytes (the FAILED lines, which must fail). Every status that ``make
signoff`` collects was 0. The own rows of ``signoff/pending`` (the surviving
mutants and ``rate-256``) are the project's and leave every verdict at
SIGNOFF PASS.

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
ECO 2 with the mend (1.7)     PASS, 31 checks         ``scan_in[1]`` +0.363 ns  +80, +41 ps
============================= ======================= ========================= ==================

ECO 2's release figures, lock, record and frozen check included:

.. code-block:: text

   eco2  lock    files            0 of 7 locked files are missing or changed
   eco2  record  power_mw         34.024, recorded as 34.024 (within 0.68)
   eco2  record  setup_slack_ns   0.65112, recorded as 0.65112 (within 0.15)
   eco2  frozen  base_layers      0 changes
   eco2  frozen  clock_tree       0 changes
   eco2  goals   cells_added      0 (at most 0)
   eco2  mutants all 27 of 30 caught, control 19 of 20
   clear reset register spare_06_cfgflop_1
   timed u_config.clear_toggle$_DFFE_PP_/D: cfg_clk to cfg_clk, slack 9.771 ns

ECO 2's own checks ran the reset tests on the mended and unmended sources,
the lockstep with both planted bugs and the clear paths at the sign-off's
parasitics, with release 1.6's layout failing them. The six other
configurations' layouts are their releases' to the byte, so they keep both
reset defects.
