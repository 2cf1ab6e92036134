Run 31: low-power layout trials
===============================

Each trial is a whole layout of the low-power source at the state of commit
``b1e6b0d`` (synthesis to GDS, about 80 seconds on 8 threads), measured with
``signoff run ... --only power`` on its routed DEF (about 2.5 minutes) and
split by ``scripts/power_breakdown.py``. From trial H on, ``make
clock-report`` ran on each layout too. Two trials ran side by side. Each
trial's flow settings sat in a scratch file that included
``flow/lowpower/config.mk``; the settings that were kept are now in that file.
Setup slack is the flow's own figure after routing (slow corner, extracted
wires). Clock buffers count every buffer and inverter of both clock trees in
the routed netlist.

Power
-----

Power in mW, on the workload run at the typical corner. SRAM power stayed
at 6.53 to 6.54 mW and leakage at 0.05 mW in every trial, and the workload
took 1,023,487.5 ns in each, as in release 1.2.

===== ============================================= ======= ======= ====== ====== ====== ======= =======
Trial Change                                        Power   Clock   Gates  Flops  Logic  Clock   Setup
                                                                                          buffers slack ns
===== ============================================= ======= ======= ====== ====== ====== ======= =======
R12   release 1.2 (run 30)                          35.960  6.941   1.152  14.763 6.521  1,191   0.52
A     low-power RTL, the block's flow settings      34.923  7.006   1.181  13.811 6.343  1,959   -
B     A, tree of ``buf_2`` and ``buf_4``            33.831  6.042   1.166  13.809 6.230  1,793   0.69
C     A, power recovery after the tree              34.978  7.006   1.181  13.823 6.384  1,959   0.77
D     B with ``buf_1``, setup margin 0.3 ns         33.255  5.570   1.162  13.763 6.174  1,833   0.49
E     B, leaves aim at 120 ps of slew               33.239  5.481   1.157  13.761 6.256  1,535   0.60
F     D and E together                              32.623  5.034   1.160  13.717 6.128  1,453   0.52
G     F, slack beyond the target for power          32.580  5.031   1.158  13.733 6.072  1,483   0.36
H     F, skew limit 200 ps, balance aim 100 ps      32.865  5.172   1.163  13.825 6.122  1,565   0.25
I     F, skew limit 250 ps, balance aim 100 ps      32.977  5.135   1.161  13.830 6.266  1,547   0.50
J     I with ``buf_8`` above the leaves, aim 150 ps 33.867  6.050   1.176  13.811 6.246  1,473   0.48
K     J, leaves aim at 100 ps of slew               33.788  6.024   1.175  13.800 6.202  1,562   0.46
L     H, no skew on purpose, aim 150 ps             33.023  5.171   1.162  13.842 6.263  1,564   0.49
M     H, tree built without timing, aim 150 ps      32.884  5.113   1.157  13.801 6.227  1,571   0.71
N     K, setup margin 0.2 ns                        33.885  6.155   1.177  13.805 6.161  1,722   0.29
===== ============================================= ======= ======= ====== ====== ====== ======= =======

Clocks
------

``make clock-report`` at the slow and the fast corner: the spread of
``clk``'s register arrivals (at most 300 ps) and ``clk``'s mean arrival minus
``cfg_clk``'s at the crossing registers (within 150 ps). Trial F's figures
come from its sign-off (run 32's first pass), which rebuilt the same layout.

===== ================ ================= ================ =================
Trial Skew, slow       Crossing, slow    Skew, fast       Crossing, fast
===== ================ ================= ================ =================
F     424 ps, fail     -154 ps, fail     171 ps           -64 ps
H     442 ps, fail     -150 ps           182 ps           -63 ps
I     350 ps, fail     -74 ps            145 ps           -33 ps
J     259 ps           +85 ps            113 ps           +29 ps
K     287 ps           +35 ps            121 ps           +15 ps
L     423 ps, fail     -6 ps             169 ps           -2 ps
M     387 ps, fail     -36 ps            150 ps           -14 ps
N     246 ps           +104 ps           105 ps           +51 ps
===== ================ ================= ================ =================

What each trial showed
----------------------

- A: the RTL changes alone take 1.04 mW off. Windows 0 and 1's integrators
  and combs fall from 8.22 to 7.24 mW, and the engines' logic from 1.64 to
  1.34 mW. Window 2, at decimation 128, keeps every bit and gains 0.06 mW
  from its new gates. The tree builder made 1,959 buffers and inverters, 768
  more than release 1.1's flow had left in release 1.2, with ``buf_8`` and
  ``buf_16`` at the upper levels.
- B: with only ``buf_2`` and ``buf_4`` the tree has fewer, smaller cells at
  the top, and the trunk falls from 3.65 to 2.51 mW, although the insertion
  delay grows from about 1.1 to 1.6 ns.
- C: power recovery by the repair step after the tree sized 691 cells up and
  845 down and saved nothing. It was dropped.
- D: ``buf_1`` serves leaves of one to three sinks, and the repair's setup
  margin of 0.3 ns leaves fewer repair buffers.
- E: the libraries' pace gives an aim of 84 ps at the registers. At 120 ps
  (slow corner) the tree needs 258 fewer buffers, and the flops draw no
  more.
- F: the settings of D and E together, 3.34 mW under release 1.2. Its
  sign-off passed, but the own clock report failed: 12 levels of small
  buffers bring ``clk`` to its registers at 1.97 to 2.39 ns at the slow
  corner, and the routed gap to ``cfg_clk`` fell 139 ps short of the
  balance's estimate.
- H, I: a skew limit for the tree builder did not help. It reported that the
  limit left less than its own reserve for routing (about 270 ps) and built
  the same kind of tree. The early registers are some 80 free-running flops
  of the frame writers and the scheduler, the late ones the gated groups
  deepest in the tree.
- L, M: with no skew spent on purpose (L's tree is exactly H's), or with the
  tree built without timing, the spread stayed at 390 to 420 ps. The spread
  comes from the tree's depth, not from skew that the builder chose.
- J, K: ``buf_8`` above the leaves brings the insertion delay back to 1.8
  to 2.2 ns and the spread under 300 ps, for 0.8 to 0.9 mW more than I.
  The balance aim of 150 ps puts the crossing gap within 85 ps at both
  corners. K, with the leaves at 100 ps, draws the least of the trials that
  pass the clock report, and is the build's flow.
- N: a setup margin of 0.2 ns saved nothing over K, and left 0.29 ns of
  slack. It was dropped.

Before these trials, a build with SRAM wrappers whose ``WEN`` and ``REN``
follow the enable gave 32.05 mW on the block's flow settings, 2.7 mW of it
in the SRAMs. Run 30 says why that figure was not taken.

Not run
-------

- No trial moved the clock gates or the sink clusters, and none delayed the
  early free-running flops of trial I by hand, which might have kept its
  0.8 mW.
- Each trial ran once. Trial F rebuilt to the same tree, and K rebuilt to
  the same tree and balance in run 32. The spread between two different
  netlists was not measured; the plan allows 0.4 mW for it.
