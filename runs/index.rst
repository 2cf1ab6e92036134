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
==== ======== =================== ========= ======= ========= ======== ========= ===============

``signoff.csv`` holds the main figures of the last whole sign-off run of each
configuration, written by the sign-off command's ``--record`` (run 10 for the
block, run 12 for the ECO, run 18 for the 150 MHz grade, run 23 for the
four-window derivative); later runs are held to it within 2%. Runs 14 to 19
time the grade at 6.666 ns. Runs 20 to 23 are the four-window derivative in
its own outline, and run 25's row gives the derivative's figures. The ECO
routes incrementally on the released global route, so it has no overflow
figure of its own.

Records: ``01_trial_synthesis.rst``, ``02_first_placement.rst``,
``03_first_route.rst``, ``04_clock_balance.rst``, ``05_signoff.rst``, ``06_release.rst``,
``07_bank_figures.rst``, ``08_clock_gating.rst``, ``09_release.rst``,
``10_decoupling.rst``, ``11_release.rst``, ``12_eco.rst``, ``13_release.rst``,
``14_grade_synthesis.rst``, ``15_grade_placement.rst``, ``16_grade_route.rst``,
``17_grade_timing_eco.rst``, ``18_grade_signoff.rst``, ``19_release.rst``,
``20_derivative_synthesis.rst``, ``21_derivative_placement.rst``,
``22_derivative_route.rst``, ``23_derivative_signoff.rst``,
``24_grade_clock_and_drop.rst``, ``25_release.rst``.

Releases
--------

Each release is signed off from a clean checkout of its commit.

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
======= ======== ============ ==============================================
