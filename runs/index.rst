Runs
====

One row per run that decided something. Timing is at the slow corner, with
5% derates and 225 ps of setup uncertainty; placed figures use placement
parasitics and ideal clocks, routed figures the extracted parasitics of the
sign-off command, and routed hold is the worst over both corners. DRC counts
the router's markers at global placement and the kit's deck after GDS. Area
is standard cells and macros.

==== ======== =================== ========= ======= ========= ======== ========= ===============
Run  Commit   Stage reached       WNS ns    TNS ns  Hold ns   Overflow DRC       Area um2
==== ======== =================== ========= ======= ========= ======== ========= ===============
01   cead58d  synthesis, no SDC   -         -       -         -        -         1,034,483
02   c733998  global placement    +0.601    0       -         0        -         1,186,416
03   c733998  GDS, sign-off       +0.841    0       +0.072    0        0         1,217,985
04   bb4282f  GDS, clock report   -         -       -         0        0 router  -
05   13af912  whole sign-off      +0.795    0       +0.061    0        0         1,214,509
06   4bfe99c  make signoff, clean +0.795    0       +0.061    0        0         1,214,509
07   ade2f32  rebin 8 bench run   -         -       -         -        -         -
08   5834509  clock gating        +0.843    0       +0.070    0        0         1,214,228
09   817e4ee  release 1.0, clean  +0.843    0       +0.070    0        0         1,214,228
10   3f9d100  decap, input hold   +0.844    0       +0.075    2        0         1,221,287
11   544e16d  release 1.1, clean  +0.844    0       +0.075    2        0         1,221,287
12   f13bc3f  ECO 1, sign-off     +0.524    0       +0.074    -        0         1,224,901
13   e0de69f  release 1.2, clean  +0.524    0       +0.074    -        0         1,224,901
14   c830d25  grade, synthesis    -         -       -         -        -         1,067,082
15   c830d25  grade, placement    +0.323    0       -         -        -         1,201,178
16   c830d25  grade, route, power +0.627    0       +0.056    -        -         -
17   c830d25  grade, timing ECO   -         -       -         -        0 router  -
18   c830d25  grade, sign-off     +0.627    0       +0.056    -        0         1,245,863
19   cbdcce4  release 1.3, clean  +0.627    0       +0.056    -        0         1,245,863
20   0ca523c  4-window synthesis  -         -       -         -        -         1,225,539
21   e46def8  4-window placement  +0.810    0       -         -        -         1,377,074
22   e46def8  4-window route      +0.744    0       +0.055    8        0 router  -
23   1d66308  4-window sign-off   +0.767    0       +0.053    -        0         1,409,690
24   0ca523c  grade, skew, drop   -         -       -         -        -         -
25   421366f  release 1.3.1       +0.767    0       +0.053    -        0         1,409,690
26   a776e08  4-window grid       +0.961    0       +0.062    -        0         1,419,226
27   a776e08  4-window bench      -         -       -         -        -         -
28   4c5b64b  4-window clocks     +0.866    0       +0.061    -        0         1,421,482
29   cdf2f76  release 1.4, clean  +0.866    0       +0.061    -        0         1,421,482
30   c871cc2  release 1.2 power   -         -       -         -        -         -
31   b1e6b0d  low-power trials    -         -       -         -        -         -
32   3147c6f  low-power sign-off  +0.834    0       +0.049    -        0         1,233,171
33   29a596e  release 1.5, clean  +0.834    0       +0.049    -        0         1,233,171
34   ea53b92  mutant tests        -         -       -         -        -         -
35   37284c9  ECO 2 function      -         -       -         -        -         1,067,202
36   ce0e21f  spare base sign-off +0.651    0       +0.051    -        0         1,238,424
37   ce0e21f  ECO 2 sign-off      +0.651    0       +0.051    -        0         1,238,424
38   8d4f7af  release 1.6, clean  +0.651    0       +0.051    -        0         1,238,424
39   403fb8b  256-point rate      -         -       -         -        -         -
40   403fb8b  reset mend sign-off +0.651    0       +0.051    -        0         1,238,424
41   d76063c  release 1.7, clean  +0.651    0       +0.051    -        0         1,238,424
42   1ded684  reset mend layouts  +0.541    0       +0.043    -        -         1,222,026
43   e865ca6  release 1.8, cut    -         -       -         -        0         -
44   39a708a  decap targets       +0.541    0       +0.055    -        -         -
45   f40e3ba  release 1.9, clean  +0.541    0       +0.043    -        0         -
46   c52cf7f  release 1.9.1, docs +0.541    0       +0.043    -        0         -
==== ======== =================== ========= ======= ========= ======== ========= ===============

``signoff.csv`` holds the main figures of the last whole sign-off run of each
configuration, written by the sign-off command's ``--record`` (run 10 for the
block, run 12 for the ECO, run 18 for the 150 MHz grade, run 28 for the
four-window derivative, run 32 for the low-power build, run 36 for the
spare-cell base, run 40 for ECO 2, then run 42 for all seven layouts of the
reset mend and run 44 for ECO 1 and the grade with their decap targets);
later runs are held to it within 2%. Runs 14 to 19
time the grade at 6.666 ns. Runs 20 to 23, 26 and 28 are the four-window
derivative in its own outline, and the rows of runs 25 and 29 give the
derivative's figures. Run 27 changed the derivative's bench and took its
figures from run 26. Run 29's derivative differs from run 28's only in 34
pF more decap (see run 28's record). Runs 30 to 32 are the low-power build:
run 30 breaks release 1.2's power down, and run 31's trials each changed the
flow settings of a whole layout. Run 34 gives each surviving mutant a test
that fails on it and draws the mutants of the block and the low-power build
again (27 of 30 caught on the low-power RTL, 28 of 30 on the block's). Run 35
is ECO 2's function alone, and its area is that of its synthesis. Run 36 is
the spare-cell base, the low-power build laid out again with 43 spare
clusters, and run 37 is ECO 2 made from its spares in metal only, each
signed off at ``ce0e21f``. Run 39 measures the rate with 256-point frames on
every configuration's RTL, and run 40 is the reset mend, made on ECO 2's
layout from the same spares and signed off in its place. Run 42 lays the
block, ECO 1, the grade, the derivative and the low-power build out again
with the reset mend, and mends the base in metal; run 44 gives ECO 1 and
the grade decap targets of their own; run 46 is run 45's build again at a
commit that changes documents alone. The rows of runs 42, 44, 45 and 46 give
the worst setup and hold over the configurations that they signed off.
ECO 1 up to release 1.7 and ECO 2 route incrementally on the global route
of their base, so they have no overflow figure of their own.

Records: ``01_trial_synthesis.rst``, ``02_first_placement.rst``,
``03_first_route.rst``, ``04_clock_balance.rst``, ``05_signoff.rst``, ``06_release.rst``,
``07_bank_figures.rst``, ``08_clock_gating.rst``, ``09_release.rst``,
``10_decoupling.rst``, ``11_release.rst``, ``12_eco.rst``, ``13_release.rst``,
``14_grade_synthesis.rst``, ``15_grade_placement.rst``, ``16_grade_route.rst``,
``17_grade_timing_eco.rst``, ``18_grade_signoff.rst``, ``19_release.rst``,
``20_derivative_synthesis.rst``, ``21_derivative_placement.rst``,
``22_derivative_route.rst``, ``23_derivative_signoff.rst``,
``24_grade_clock_and_drop.rst``, ``25_release.rst``,
``26_derivative_grid.rst``, ``27_derivative_bench.rst``,
``28_derivative_clock_balance.rst``, ``29_release.rst``,
``30_lowpower_breakdown.rst``, ``31_lowpower_trials.rst``,
``32_lowpower_signoff.rst``, ``33_release.rst``, ``34_mutant_tests.rst``,
``35_eco2_function.rst``, ``36_spares_signoff.rst``, ``37_eco2_signoff.rst``, ``38_release.rst``,
``39_rate_256.rst``, ``40_reset_mend.rst``, ``41_release.rst``,
``42_reset_mend_layouts.rst``, ``43_release.rst``, ``44_decap_droop.rst``,
``45_release.rst``, ``46_release.rst``.

Releases
--------

Each release's run is ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of its commit. The verdicts below are the sign-off command's, per
configuration. No release is signed off, since the rate with 256-point
frames misses in every one (``rate-256`` in ``signoff/pending``).

======= ======== ============ ==============================================
Release Commit   Sign-off run Verdict
======= ======== ============ ==============================================
1.0     817e4ee  09           SIGNOFF PASS under the release bars
1.1     544e16d  11           SIGNOFF PASS under the release bars
1.2     e0de69f  13           SIGNOFF PASS under the release bars, for the
                              block and for its ECO
1.3     cbdcce4  19           SIGNOFF PASS under the release bars, for the
                              block, its ECO and the 150 MHz grade
1.3.1   421366f  25           SIGNOFF PASS under the release bars, for the
                              block, its ECO and the derivative, in clean
                              clones of 5328b72 and 9f3fd0b; the grade is
                              release 1.3's layout to the byte
1.4     cdf2f76  29           SIGNOFF PASS under the release bars, for the
                              block, its ECO, the grade and the derivative,
                              in one run from a clean clone
1.5     29a596e  33           SIGNOFF PASS under the release bars, for the
                              block, its ECO, the grade, the derivative and
                              the low-power build, in one run from a clean
                              clone
1.6     8d4f7af  38           SIGNOFF PASS under the release bars, for all
                              seven configurations, the spare-cell base and
                              ECO 2 included, in one run from a clean clone
1.7     d76063c  41           SIGNOFF PASS under the release bars, for all
                              seven configurations, ECO 2 with the reset
                              mend, in one run from a clean clone
1.8     e865ca6  43           stopped after SIGNOFF PASS under the
                              release bars for the block, ECO 1 and the
                              low-power build
1.9     f40e3ba  45           SIGNOFF PASS under the release bars, for all
                              seven configurations, in one run from a
                              clean clone
1.9.1   c52cf7f  46           SIGNOFF PASS under the release bars, for all
                              seven configurations, in one run from a
                              clean clone
======= ======== ============ ==============================================

Release 1.3.1 is commit ``421366f``: releases 1.1 to 1.3 unchanged to the
byte and the four-window derivative's first pass. Its release run (run 25)
was ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``5328b72``
beside the locked limits, which passed the block (30 checks) and ECO 1 (31)
with every own check and both ``final.def`` files equal to release 1.2's,
and ``make 4windows-signoff SIGNOFF_ARGS=--release`` in a clean clone of
``9f3fd0b``, which passed the derivative (30 checks, lock and record
included) with its views and every own check. The grade of ``5328b72``
carried the rails to the notch-side strap and passed the sign-off command
(31 checks) but not its views check (``scan_en`` hold 0.187 ns), so
``421366f`` gave the grade back release 1.3's layout. ``make release-defs``
holds its DEFs to run 19's hashes, and its figures are release 1.3's. Apart
from the grade's rails, no input of any configuration differs between those
clones and ``421366f``. ``make signoff`` was not run end to end at
``421366f``.

The derivative is not a release of its own at 1.3.1, because its locked
limits hold no outline goal yet.

Release 1.4 is commit ``cdf2f76``: the four-window derivative at its locked
outline, with releases 1.1 to 1.3 unchanged to the byte. Its release run
(run 29) was one ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of
that commit beside the locked limits, end to end in 86 minutes: the block
(30 checks), ECO 1 (31), ``make release-defs`` (five DEFs equal to their
hashes, three planted bytes caught), the grade (31) and the derivative (30,
lock and record included), each with its views and every own check.

Release 1.5 is commit ``29a596e``: the low-power build of release 1.2, with
releases 1.1 to 1.4 unchanged to the byte. Its release run (run 33) was one
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of that commit
beside the locked limits, end to end in 96 minutes: the block (30 checks),
ECO 1 (31), ``make release-defs`` (six DEFs equal to their hashes, four
planted bytes caught), the grade (31), the derivative (30) and the low-power
build (30, lock and record included, 33.79 mW against 34.16), each with its
views and every own check.

Release 1.6 is commit ``8d4f7af``: the spare-cell base and ECO 2 in metal
only, with releases 1.1 to 1.5 unchanged to the byte. Its release run (run
38) was one ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of that
commit beside the locked limits, end to end in 4 hours 1 minute: the block (30
checks), ECO 1 (31), ``make release-defs`` (eight DEFs equal to their hashes,
six planted bytes caught), the grade (31), the derivative (30), the
low-power build (30), the base (30) and ECO 2 (31), each with its views and
every own check.

Release 1.7 is commit ``d76063c``: the reset mend in ECO 2's layout, with
releases 1.1 to 1.6 unchanged to the byte. Its release run (run 41) was one
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of that commit
beside the locked limits, in two lanes, end to end in 2 hours 19 minutes:
all seven configurations passed (the block 30 checks, ECO 1 31, the grade
31, the derivative 30, the low-power build 30, the base 30, ECO 2 31), each
with its views and every own check, and ``make release-defs`` found nine
DEFs equal to their hashes and caught seven planted bytes.

Release 1.8 is commit ``e865ca6``: the reset mend in every configuration,
with new layouts of the block, ECO 1, the grade, the derivative and the
low-power build, the base mended in metal, and ECO 2's layout release 1.7's
to the byte. Its release run (run 43) passed the block, ECO 1 and the
low-power build under the release bars, each with its views and every own
check, and was stopped before the others, since release 1.9 followed; its
figures are run 42's, on the same DEFs (see run 42's record). ECO 1's and
the grade's decap left droops of 10.23% and 10.002%.

Release 1.9 is commit ``f40e3ba``: ECO 1 and the grade laid out again with
decap targets from their own power, and the droop check in every
configuration's own checks, with the block's, the derivative's, the
low-power build's, the base's and ECO 2's DEFs release 1.8's to the byte.
Its release run (run 45) was one ``make signoff SIGNOFF_ARGS=--release`` in
a clean clone of that commit beside the locked limits, in two lanes, end to
end in 72 minutes: all seven configurations passed (the block 30 checks,
ECO 1 30, the grade 31, the derivative 30, the low-power build 30, the
base 31, ECO 2 31), each with its views and every own check, ``make
release-defs`` found twelve DEFs equal to their hashes and caught eleven
planted bytes, and ``make rate-256`` failed on every configuration, so
``make signoff`` ended with status 2.

Notes to the README's targets
-----------------------------

The README's targets table takes every figure from run 45, the release run
of 1.9, on one build of its commit, unless a cell names another run. The
notes below give what did not fit in its cells. Where a note names an older
run's figure, that figure describes the layout of that run, and the
README's figure is the current one.

================================ ==============================================
Target                           Detail
================================ ==============================================
Accumulate loop, CIC integrator, Classes of ``make worst-paths`` at the slow
FFT butterfly                    corner on each configuration's signed-off
                                 layout and extracted parasitics.
Workload mix                     The derivative's mix is four windows at
                                 decimations 16, 64, 64 and 128.
Bank updates, rebin 8            Both engines on one bank. The figures come
                                 from ``make bank-figures`` in each
                                 configuration's own checks, which fails
                                 unless the bench run prints both figures.
Standard cells                   The plan was 32,000 cells with a ceiling of
                                 48,000, and 45,000 and 67,500 for the
                                 derivative. The derivative's synthesis held
                                 45,594 cells with buffers and ties (run 20).
Outline                          The block's box (2,919,341 um2) is frozen.
                                 The derivative's was derived at 53% from its
                                 own synthesis (3,362,446 um2), and since
                                 release 1.4 its locked limits hold it to at
                                 most 3,362,447 um2. The placed share over the L is 54.3% for
                                 the block, 54.9% for the grade against its own
                                 bound of 55% +-5 (run 15) and 54.6% for the
                                 derivative (run 21).
Clock gating                     Every register group of 8 bits or more that
                                 holds its value is gated (``make
                                 clock-gating`` on each synthesis): 97.2% of
                                 6,413 flops in the block, 96.9% of 6,441 in
                                 ECO 1 and in the grade, 97.1% of 7,591 in
                                 the derivative, 96.9% of 6,439 in the
                                 low-power build and the base, and 96.8% of
                                 6,447 in ECO 2.
Decoupling                       Own target, by charge sharing, computed by
                                 ``make droop`` in every configuration since
                                 release 1.9 (``make droop-fault`` shows a
                                 DEF without its ``decap_8`` cells failing).
                                 The block, the low-power build and the base
                                 hold 1,677 pF. ECO 1's 1,754 pF and the
                                 grade's 1,727 pF (release 1.9, run 44) and
                                 the derivative's 1,972 pF (release 1.4)
                                 are derived from their own power; the
                                 derivative's leaves 0.5 pF to spare.
Static IR drop                   The 3% per rail is shared with the chip, and
                                 we aim near 1%.
DRC with the kit's extra rules   A ``--release`` run of a block over 10,000
                                 cells leaves these 862 rules out, so they ran
                                 in runs 10, 12, 18, 23, 26 and 28, without
                                 the release bars.
Skew, clk against cfg_clk        Own limits of 300 and 150 ps (``make
                                 clock-report``).
Scan shift                       In every configuration a cut chain fails.
Ports against the earlier RTL    The block against the RTL of the freeze over
                                 900,000 cycles. ECO 1 against release 1.1
                                 over 900,000 cycles, with reads of 0x004 and
                                 0x008 left out. The grade's RTL is release
                                 1.2's, so it needs no lockstep. The
                                 derivative with window 3 off against release
                                 1.2 over 900,000 cycles, with reads of
                                 ``PARAMS`` and window 3 left out (``make
                                 4windows-lockstep``). The low-power RTL
                                 against release 1.2 over the bench's
                                 workload and resets runs (239,810 cycles),
                                 then all 29 registers read back (``make
                                 lowpower-lockstep``).
Hand-off views                   The LEF pins and outline of ECO 1, the
                                 grade, the low-power build, the base and
                                 ECO 2 equal the block's, which keeps release
                                 1.1's frame. The derivative's views are held
                                 to its own box.
Frame                            ECO 1's was held by the sign-off's frozen
                                 check up to release 1.7, and since release
                                 1.8 by ``make eco-frame-check``. The grade's equals release 1.1's at
                                 placement, route and timing ECO, and a
                                 planted move fails (``make
                                 grade-frame-check``). The low-power build's
                                 equals release 1.1's with its supply straps
                                 and pins as well, and a moved strap fails
                                 (``make lowpower-frame-check``).
Input hold in the views          Beyond the uncertainty at the fast corner,
                                 own limit 0.2 ns. In run 45 the thinnest
                                 input is ``scan_in[2]`` in the block,
                                 ``scan_in[0]`` in ECO 1, the derivative and
                                 the low-power build, ``scan_en`` in the
                                 grade and ``scan_in[1]`` in the base and
                                 ECO 2.
Power                            In run 45 leakage is 50 uW in the block,
                                 the low-power build, the base and ECO 2,
                                 51 uW in the grade, 52 uW in ECO 1 and
                                 59 uW in the derivative. The low-power
                                 build's goal of 34.16 mW is in its locked
                                 limits, with the power run's mode and
                                 corner; its ``workload_ns`` equals release
                                 1.2's (1,023,487.5 ns), and its workload
                                 energy is 34,581 nJ against 36,805 nJ
                                 (runs 30 and 32).
ECO cells                        The sign-off command's counts against the
                                 DEF that the frozen check starts from: the
                                 base as laid out for the base's reset mend
                                 and for ECO 2, whose goals are 0
                                 each; the grade's routed DEF for its timing
                                 ECO, which has no limit. The grade's stage
                                 report counts 8 cells added (7 hold buffers
                                 and a tie cell), none removed and 10 decap
                                 cells moved; the one cell that the sign-off
                                 command counts as removed was not traced.
                                 ECO 1 is laid out in full and has no ECO
                                 stage.
================================ ==============================================

Closed at release 1.5
---------------------

- The low-power build of release 1.2 (``make lowpower-X`` for any block
  target X, ``signoff/blumenau_spec_lowpower.toml``), from ECO 1's patches
  and a low-power patch of its own (``lowpower/rtl.patch``), in release 1.1's
  frame. Its sign-off passed every check (run 32, 29 passed, without the
  release bars) with every own check, at 33.79 mW on the workload at the
  typical corner against the locked goal of 34.16 mW and release 1.2's
  35.96 mW.
- Release 1.2's power broken down by group and by unit on the sign-off's own
  activity (run 30, ``scripts/power_breakdown.py``), and the changes named
  in the specification with their planned (2.3 mW) and measured (2.17 mW)
  savings: the integrators' and combs' bits above 31 + 3 * decim held at the
  decimations that do not use them (1.01 mW), the butterfly multipliers'
  operands held outside the real pass (0.33 mW), a clock tree of ``buf_1``
  to ``buf_4`` leaves under ``buf_8`` at most, with leaves at 100 ps of slew
  (0.89 mW), and a repair margin of 0.3 ns.
- Run 31's trials: power recovery after the tree, slack spent on power and
  a repair margin of 0.2 ns saved nothing; a tree of ``buf_4`` and smaller
  throughout saved 0.8 mW more but spread ``clk`` over 350 to 440 ps at the
  slow corner, which no skew limit, no purposeful skew and no timing-blind
  tree mended.
- The ``cfg_clk`` balance of the low-power build aims 150 ps later, since
  with its tree the routed gap fell 140 to 200 ps short of the estimate;
  its crossing registers meet ``clk`` within +35 ps (slow) and +15 ps (fast).
- The lockstep of the low-power RTL against release 1.2's inside a wrapper
  of the block's name, under the locked bench's workload and resets runs,
  with every output compared on every edge of both clocks, a replay of the
  recorded inputs and all 29 registers read back, and a planted fault in an
  upper integrator segment's enable that stops both runs (``make
  lowpower-lockstep-fault``).
- The frame check compares supply straps and supply pins too, so the
  low-power build's grid is held to release 1.1's; a strap moved by one
  TopMetal1 pitch fails. The grade's layouts pass it unchanged.
- Mutants drawn on the low-power RTL as it first landed (``b1e6b0d``): 26 of
  30 caught (86.7%, bar 85%), 20 of 20 control. The four survivors are
  listed in ``signoff/pending`` with their reasons.
- ``make release-defs`` holds the low-power build's final DEF too, with a
  planted byte of its own.

Closed at release 1.4
---------------------

- The four-window derivative is a release of its own: its locked limits hold
  its outline goal (``die_area_um2`` at most 3,362,447 um2), ``signoff lock``
  passes, and one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone
  of ``cdf2f76`` signed off the block, ECO 1, the grade and the derivative
  with every views and own check (run 29).
- The derivative's grid has no split strap pair. Where a row end split a
  pair, the missing supply's rails hung 45 and 55 um past their last strap;
  ``flow/notch_rails.tcl`` adds a strap beside the reaching one with its
  mirror image (four straps, all pins, with feed points). VSS's drop fell
  from 0.153% to 0.104% and VDD's from 0.122% to 0.117%, and the views'
  thinnest input hold went from 0.240 to 0.251 ns (runs 26 and 28;
  ``scripts/rail_ends.py`` gives the rail ends).
- The derivative's ``cfg_clk`` balance aims 100 ps later at the tree, since
  its routed gap fell 87 to 116 ps short of the estimate; run 26's layout had
  left ``clk`` 157 ps ahead at the crossing registers, and run 28's leaves it
  21 ps behind (design review DV-7).
- The derivative's decap target follows its release power (1,972 pF, droop
  9.91%; 1,938 pF would have left 10.07%).
- Every derivative bench run whose purpose concerns window 3 drives it
  (``mix256``, ``first_frame``, ``buffer_share``, ``reconfigure``), ``mix256``
  ends with all four windows at 256 points inside the model's envelope,
  bit-exact with no drop, and ``make 4windows-bench-fault`` sees a window-3
  frame on window 2's channels and a reconfiguration a frame early fail
  (run 27). After the release, a third fault shows the settings read right
  after window 3's enable failing on a bad read-back.
- ``make release-defs`` holds releases 1.1 to 1.4, each with a planted byte.

Closed at release 1.3.1
-----------------------

- The four-window derivative, first full pass (``make 4windows-X`` for any
  block target X, ``signoff/blumenau_spec_4windows.toml``). It is release
  1.2's function with ``NUM_WINDOWS`` = 4, as patches of its own
  (``derivative/``) applied after ECO 1's, so ``rtl/``, ``tb/`` and ``eco/``
  are unchanged. Its whole sign-off passed every check in run 23 (28 passed,
  without the release bars), and every own check passed, the views after the
  fix recorded in run 23. It passed again under the release bars in run 25.
- Its outline, derived at 53% from its first synthesis and fixed in its
  settings: box 2,169.60 x 1,549.80 um, 3,362,446 um2, L 2,521,835 um2
  (run 20). Window 3 joins row B beside window 2, and the floorplan check
  compares the fill of the arm's two bands (51.2% and 47.0%, run 21).
- The bench patch keeps all twelve runs and drives window 3: the workload at
  four windows, rebin 8 on bank 1 from both engines, each reset with window 3
  active, four spectra queued behind a stopped stream, and the registers
  over 0x160 to 0x17C. Coverage is 99.9% and 97.2%, mutants 93.3% (run 23).
- The lockstep of the derivative with window 3 off against release 1.2 at
  three windows, with ``PARAMS`` shown as 0x1224 and 0x1223 and three
  planted faults (``make 4windows-lockstep-fault``, run 23).
- The scheduling model at four windows. The workload mix is drop-free at 200
  random phases and started together, at 9.846 cycles per sample, with an
  engine margin of 2,520 cycles per 128-point frame, and the 256-point
  envelope is mapped (see Throughput in the specification).
- IR feed points per outline. The block's list is in
  ``signoff/power_block.toml`` (the block's drop unchanged, 0.115% and
  0.109%), and the derivative's is written from its own layout into
  ``signoff/power_4windows.toml``.
- The causes of the grade's ``clk`` skew and VDD drop (run 24). The skew
  comes from the grade's own tree shape and routing, so the flow keeps it.
  The drop comes from a flow defect: the strap next to the notch stands past
  the ends of the upper rows and no rail reaches it. ``flow/notch_rails.tcl``
  carries those rails to it in the derivative (VDD 0.156% to 0.122%, runs 22
  and 23). The grade built with it (run 25) dropped 0.127% on VDD but left
  ``scan_en`` 0.187 ns of hold in its views, under the own 0.2 ns, so the
  grade keeps release 1.3's layout and its 0.225%, far under the limit.
- ``make release-defs`` also holds the grade's routed and timing-ECO DEFs to
  their hashes, with a planted byte of their own. Release 1.1 and ECO 1
  still rebuild byte for byte (run 25).
- The views check takes the outline from a named section of the
  specification, so the derivative's views are held to its own box (run 23).
  The worst paths gained the scheduler grant, crossbar select and window
  counter read classes.
- CI adds the derivative's bench, its flow through placement with its
  checks, equivalence and early sign-off. To stay near 20 minutes, the ECO's
  mutants moved from CI to ``make signoff``, where the ECO's whole sign-off
  runs them.

Open
----

- The power check weighs the SRAM macros' internal power by the product of
  ``MEN``'s, ``WEN``'s and ``REN``'s own probabilities. In the single-port
  wrapper ``REN`` is the inverse of ``WEN``, so the engines' 2.4 mW in both
  release 1.2 and the low-power build is an estimate. Wrappers that gate
  ``WEN`` and ``REN`` with the enable would save about 0.37 mW of idle-edge
  energy, but the check would then drop 2.7 mW of reads and writes that
  still take place, so they were left out (run 30).
- Two mutants that are new to the low-power RTL survive: a segment gate's
  test enable stuck at 1, which makes the build load as release 1.2 did and
  cannot show at a port, and bit 39 of window 0's combs stuck at 1, which
  only decimation 128 uses and no bench run gives window 0. Their tests wait
  for the bench lock to lift. The low-power draw catches 86.7%, 1.7 points
  over the bar.
- The low-power build's ``clk`` skew is 287 ps at the slow corner, 13 ps
  under the own limit, and its tree brings ``clk`` 0.39 ns later than
  release 1.2's. Its hold is +0.049 ns at the fast corner.
- The comb delays shift through six registers at every comb step. Writing
  them in place would save most of the combs' flop power, but it changes how
  the function is stored, which the low-power build does not.
- The low-power build's scan chains are stitched by its own placement, so
  test patterns must come from its own scan netlist.
- In the derivative's bench, ``mix256``'s first phase (the 16, 32 and 128
  mix with drops) and its three-window phases leave window 3 idle (run 27).
  The resets run keeps
  window 1 at decimation 32, since four windows at release 1.2's settings
  drop frames.
- The derivative's lockstep sees only shared logic. With window 3 off, a bug
  in window 3's own path shows in the bench alone.
- The derivative's scan chains and views are its own, and nothing of its
  layout is drop-in for the releases' (see the integration notes).
- The block, ECO 1 and the grade keep release 1.1's grid: their rails above
  the notch end 44.92 um (VSS) and 54.92 um (VDD) past their last via, and
  beside the bank SRAMs 41.08 and 51.08 um, with no pair split
  (``scripts/rail_ends.py`` on each routed DEF, run 26). A grade with the
  rails to the notch-side strap first needed hold repair on ``scan_en``'s
  input path to the views' margin (runs 24 and 25).
- The derivative's ``cfg_clk`` balance aim rests on three layouts of the
  derivative; no balance on routed parasitics was tried.
- The grade's thinnest input hold in the views is ``scan_en`` at 0.223 ns
  beyond the uncertainty, 23 ps above the own limit (run 18). The grade's
  layout with the rails to the notch-side strap left it at 0.187 ns
  (run 25), which is why the grade kept release 1.3's layout. Its worst hold
  is into an engine's data SRAM at the fast corner, as in every
  configuration.
- The timing ECO closes hold misses that the flow's repair on estimated
  wires leaves: one endpoint in the block and five in the derivative's
  first new layout (run 42). The grade's were misses by the router's
  extraction only (run 17).
- The grade's scan chains are stitched by its own placement, so test
  patterns must come from its own scan netlist.
- The frame files are generated and committed, from release 1.1's routed
  layout. The block's flow now places from its own copy, so ``make frame``
  writes the same file again; a change of the frame must be made in the
  frame files themselves.
- Dynamic drop is not analysed. The decap amount rests on a charge-sharing
  estimate over the workload's average cycle. A 10% droop at the slow corner
  lies below the voltage at which setup is signed off, busier cycles (both
  banks reading and writing) droop further, and the SRAMs' keep-outs hold no
  decap (design review rows R4-1, R4-3 and R4-4). The chip's dynamic
  analysis must confirm the drop, in every configuration.
- The IR figures rest on an assumed chip grid (TopMetal2 straps at a 75.6 um
  pitch, see Power in the integration notes). The chip must confirm it.
- The SRAM timing uses the kit's Liberty views at the slow and fast corners.
  No characterization of our own stands behind them.
- The rebin 8 bank figures come from the project's own check (``make
  bank-figures``), not from the sign-off report, because the bench that the
  command runs may not reach inside the design.
- Two mutants survive without an effect at the ports (a power unit's
  head-tag load condition, a bank SRAM's port B enable), and the hold branch
  of the ADC input register cannot be covered, since its clock runs only
  while it loads.
- A sum of exactly 0xFFFF_FFFF and a clip at a chosen ``clk`` edge are
  beyond the ports' reach in a bench run. The bank-level bench covers them
  (run 12).
- ``signoff/pending`` lists, under the project's own keys, the mutants
  that survive (the mutant check passes) and the rate with 256-point
  frames, 16.00 cycles per sample against 10 (run 39). ``make signoff``
  runs ``make rate-256`` on every configuration and fails on it, so no
  release is signed off while that row stands.

How the runs are made
---------------------

``make ci`` is the test command that CI runs. It runs the model and script
tests, the bench under the sign-off command, the four-state reset check, the
lockstep comparison of the working RTL with the RTL of the freeze (``make
lockstep``, with ``make lockstep-fault`` showing that two planted
differences fail), the rebin 8 bank figures, the reset tests with their runs
on the unmended sources, synthesis with the clock gating check and
its fault run, the flow through global placement with its constraint,
macro, supply and gate test enable checks (and a fault run of the last), the
floorplan check, equivalence of the placed netlist with the RTL, and the
early sign-off.

For ECO 1 (``make eco-ci``) it then runs the patched sources' bench and
coverage under the sign-off command, the model tests, the lockstep against
the block's RTL and the bank-level bench, each with its fault, the reset
tests with their unmended runs, and ECO 1's flow through global placement
with the placement checks and their fault, equivalence of its placed
netlist and its early sign-off. Each configuration's CI target below runs
its reset tests with their unmended runs too. For the 150 MHz grade (``make grade-ci``) it runs the lock,
design and bench checks of the sign-off command on the grade's
configuration (the ECO's bench and RTL under the grade's clocks), its flow
through global placement with the placement checks and their fault, the
floorplan check with the grade's own bound, the frame check against the
committed frame with its fault, the constraints check, equivalence of the
placed netlist and the early sign-off. For the four-window derivative
(``make 4windows-ci``) it runs the lock, design and bench checks on its
configuration, its synthesis and flow through global placement with the
placement checks and their fault, the floorplan check with the two bands'
fill, equivalence of its placed netlist and its early sign-off. For the
low-power build (``make lowpower-ci``) it runs the lock, design and bench
checks on its configuration (the locked bench on the low-power RTL), its
lockstep against ECO 1's RTL with the fault, its synthesis and flow through
global placement with the placement checks and their fault, the floorplan
check, the frame check against the committed frame with its fault,
equivalence of its placed netlist and its early sign-off. For the
spare-cell base (``make spares-ci``) it runs the lock, design and bench
checks on its configuration and its flow through global placement with the
spare stage and the placement checks; for ECO 2 (``make eco2-ci``) its bench
run, its reset tests with their runs on the unmended sources, and its
lockstep against the low-power RTL with both faults; and
``make mutant-tests`` runs each surviving mutant's test on the mutant, where
it must fail, and mutant 2's proof.

CI took 29 minutes (1,717 s) in a clean clone with an empty HOME at commit
``253434d``, with no other heavy run beside it, and 31 minutes (1,847 s) at
``4889fea`` beside ECO 2's sign-off (run 40), above the 20 minutes it aims
at; its parts were not timed one by one.
At release 1.6 it took 24 minutes (24m21s) at ``08d6ef5`` with no other
heavy run beside it. Before release 1.6 CI took 9 minutes (9m22s) in a clean clone with an empty HOME at commit
``d5c8b49``, on an idle machine, and 13 minutes (12m36s) at ``3147c6f``
beside the low-power build's sign-off (run 32). The ECO's mutants run in ``make signoff``
(the ECO's whole sign-off) rather than in CI, to keep CI near 20 minutes.

``make signoff`` rebuilds every stage from the committed files. For the
block it runs the flow and the timing ECO (``make finished``), writes the
hand-off views of the finished layout (``make finished-views``: GDS, LEF,
Liberty at slow and fast, scan netlist, SPEF, SDC of each mode), checks them
as the chip reads them (``make check-views``), runs the whole sign-off
command and the project's own checks, and the rate with 256-point frames
(``make rate-256``). It then does the same for ECO 1 (``make eco-signoff``:
its flow, ``make eco-views`` with the LEF compared to the block's, the
sign-off of ``blumenau_spec_eco1`` and ``make eco-checks``), the grade
(``make grade-signoff``: the grade's flow and timing ECO, ``make
grade-views``, the sign-off of ``blumenau_spec_150mhz`` and ``make
grade-checks``), the derivative (``make 4windows-signoff``: its flow and
timing ECO, ``make 4windows-views``, the sign-off of
``blumenau_spec_4windows`` and ``make 4windows-checks``, which adds its
lockstep against ECO 1's RTL), the low-power build (``make
lowpower-signoff``: its flow, ``make lowpower-views`` with the LEF compared
to release 1.1's, the sign-off of ``blumenau_spec_lowpower`` and ``make
lowpower-checks``, which adds its frame check and its lockstep against ECO
1's RTL), the spare-cell base (``make spares-signoff``: the base's flow and
its reset mend, ``make spares-layout``) and ECO 2 (``make eco2-signoff``),
each followed by its rate with 256-point frames. Every configuration's
checks run its reset tests without the mend, and those with flags the
clear reset paths. The configurations run in two lanes side by side, the
block with ECO 1, the grade and the derivative, and the low-power build
with the base and ECO 2, and ``make release-defs``, which holds every
released layout to its hashes, comes last. The run fails if the command,
the views, an own check, the release DEFs or a rate fails, in that order.
``make signoff SIGNOFF_ARGS=--release`` applies the release bars to all
seven.

``make finished-X`` runs a check of the block's finished layout on its
timing ECO's database. Every block target X runs on ECO 1 as ``make eco-X``
(build folder ``build/eco``) and on the grade as ``make grade-X`` (build
folder ``build/grade_150mhz``), and ``make grade-finished-X`` runs a check
of the grade's finished layout. In the same way ``make 4windows-X`` runs
target X on the derivative (build folder ``build/4windows``), such as
``make 4windows-final``, ``make 4windows-scan-shift-fault`` or ``make
4windows-ir-sources``, and ``make 4windows-finished-X`` on its finished
layout. ``make 4windows-lockstep`` and ``make 4windows-lockstep-fault`` are
its own. ``make lowpower-X`` runs target X on the low-power build (build
folder ``build/lowpower``), and ``make lowpower-lockstep``, ``make
lowpower-frame-check`` and ``make lowpower-lef-compare`` are its own. ``make
spares-X`` runs target X on the base before its reset mend, and ``make
spares-layout`` adds the mend.

Other targets:

- ``make final`` (layout to GDS), ``make scan-shift``, ``make
  clock-report``, ``make worst-paths``, ``make worst-paths-early``, ``make
  congestion-map``, ``make views-fault`` and ``make test``
- ``make layout-picture`` and ``make decap-picture``
- ``make decap-capacitance`` (the decap cells' capacitance and leakage in
  the circuit simulator)
- ``make eco-function`` (ECO 1's bench, coverage and mutants under the
  sign-off command)
- ``make frame``, ``make grade-frame`` and ``make lowpower-frame`` (write the
  frame files from the block's layout, which keeps release 1.1's frame),
  ``make frame-check``, ``make grade-timing-eco``
- ``make reset-tests``, ``make reset-tests-unmended``, ``make clear-paths``
  and ``make rate-256``, and their forms for each configuration
- ``make bench-run PLUSARGS=+test=NAME`` (one bench run in the simulator)
  and ``make bank-figures``

The repository holds:

================= ============================================================
Folder            Content
================= ============================================================
``rtl/``          SystemVerilog, one module per file, top ``blumenau_spec``
``eco/``          the RTL, bench and model change of ECO 1 (release 1.2) as
                  patches, which the grade, the derivative and the low-power
                  build apply too
``unmended/``     patches that take the reset mend out of each form of the
                  configuration block, for the base's cells and the tests
                  that must fail without the mend
``spares/``       the base's reset mend as a spare-cell gate netlist
``derivative/``   the four-window derivative's RTL and bench patches, applied
                  after ECO 1's
``lowpower/``     the low-power build's RTL patch, applied after ECO 1's
``eco2/``         ECO 2's RTL and bench patches, applied after the low-power
                  patch, and the spare-cell gate netlists of ECO 2 and its
                  reset mend; ``resets.patch`` and ``resets_bench.patch``, the
                  mend's patches of release 1.7 (``d76063c``), are folded into
                  the others and no longer applied
``tb/``           self-checking top-level testbench and its port of the model
``model/``        bit-exact reference model and the frame-scheduling model
``tests/``        model and script tests, reset, scan and lockstep benches
                  (the derivative's among them), the frozen RTL for the
                  lockstep, ``cases/``
``constraints/``  SDC of the functional and scan-shift modes, and the grade's
                  functional mode in ``grade_150mhz/``
``flow/``         layout settings and hook scripts (floorplan, macros, pins,
                  grid, rails to the notch-side strap, scan, clock, decap,
                  routing), the timing ECO stage and the spare-cell ECO
                  stage, the block's frame in ``block/``, the grade's
                  settings and frame in ``grade_150mhz/``, the derivative's
                  settings in ``4windows/``, the low-power build's in
                  ``lowpower/`` and the base's in ``spares/``; the ECO stage
                  of releases 1.2 to 1.7 (``eco.tcl``, ``eco_cones.tcl``,
                  ``eco_registers.tcl``, ``eco_common.tcl``) is kept but no
                  longer built
``scripts/``      floorplan, views, frame and clock gating checks, scan chain
                  tracer, clock report, worst paths, decap cell simulation,
                  IR feed points, clock-sink and drop analysis, IR maps,
                  rail ends
``signoff/``      sign-off configurations of the seven configurations, their
                  shared settings, the IR feed points of each outline, the
                  locked limits and the pending list
``doc/``          specification, interface, design review, integration notes
``runs/``         run table and records
``tools/``        tool commands, synthesis script, versions and log excerpts
================= ============================================================

Release 1.9.1 is commit ``c52cf7f``: release 1.9 with its documents
mended (the integration notes' figures of the current layouts, the chip's
share of the IR-drop limit, the README's targets of bank updates and ECO
cells), every layout release 1.9's to the byte. Its release run (run 46)
was one ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of that
commit beside the locked limits, in two lanes, end to end in 74 minutes:
all seven configurations passed with the same check counts as run 45, each
with its views and every own check, ``make release-defs`` found twelve DEFs
equal to their hashes and caught eleven planted bytes, every sign-off
figure but the RTL simulation's run time equalled run 45's, and ``make
rate-256`` failed on every configuration, so ``make signoff`` ended with
status 2.
