Run 45: release 1.9 at f40e3ba
==============================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of ``f40e3ba``
beside the locked limits, with an empty build folder, in its two lanes,
from 16:47 to 17:59 UTC on 22 December (4,320 s). It built every layout
from scratch, and the sign-off command passed all seven configurations
under the release bars, each with its views and every own check:

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco1: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_150mhz: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_4windows: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock and record checks passed in each. ``make release-defs`` found
the twelve DEFs equal to their hashes and caught all eleven planted bytes.
``make rate-256`` and its six forms printed ``RATE MISS: 16.00 cycles per
sample with 256-point frames, above 10`` and failed, so ``make signoff``
ended with status 2, as it must while that row of ``signoff/pending``
stands:

.. code-block:: text

   full: status 0
   views: status 0
   checks: status 0
   eco: status 0
   release_defs: status 0
   grade: status 0
   4windows_all: status 0
   lowpower_all: status 0
   spares_all: status 0
   eco2_all: status 0
   rate_256: status 2
   (and status 2 for each of the six other rates)

ECO 1 has no frozen check since release 1.8, as it is a full layout held to
release 1.1's frame by ``make eco-frame-check``; it passes 30 checks where
release 1.7's ECO stage passed 31.

======================== ======== ======== ======== ======== ======== ======== ========
Figure                   Block    ECO 1    Grade    4 win.   Low pwr  Base     ECO 2
======================== ======== ======== ======== ======== ======== ======== ========
Setup, slow ns           +0.703   +0.963   +0.541   +0.795   +0.702   +0.651   +0.651
Hold, fast ns            +0.051   +0.055   +0.069   +0.056   +0.043   +0.051   +0.051
Power mW                 35.50    36.67    40.62    42.06    33.88    34.07    34.02
IR drop VDD %            0.158    0.185    0.359    0.127    0.117    0.105    0.106
Decap pF                 1,677    1,754    1,727    1,972    1,677    1,677    1,677
Droop %                  9.930    9.820    9.818    9.998    9.520    9.568    9.557
Droop, decap_8 as fill % 61.113   62.263   60.277   60.999   59.248   59.693   59.662
Views hold ns            0.292    0.244    0.257    0.240    0.337    0.360    0.363
clk mean, slow ns        1.460    1.753    1.665    1.714    1.852    1.832    1.834
clk skew slow ps         195      200      171      232      244      279      284
Lines, branches %        99.3,    99.3,    99.3,    99.3,    99.4,    99.4,    99.4,
                         97.0     96.9     96.9     96.9     96.8     96.8     96.8
Mutants of 30, 20        28, 20   28, 20   28, 20   28, 20   27, 20   27, 20   27, 19
DRC (590 rules), LVS     clean,   clean,   clean,   clean,   clean,   clean,   clean,
                         match    match    match    match    match    match    match
======================== ======== ======== ======== ======== ======== ======== ========

Every timing, power and view figure equals run 42's (and run 44's for ECO 1
and the grade), since the DEFs are the same. The droop row is ``make
droop`` on the DEF that each sign-off file names; the row below it is the
same check on that DEF with every ``decap_8`` cell made fill, which failed
in each configuration, as it must. The derivative's droop of 9.998% leaves
0.5 pF of its 1,972 pF to spare.

``make ci`` passed in a clean clone of ``f40e3ba`` with an empty ``HOME``
in 939 s, beside this run.
