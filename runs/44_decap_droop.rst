Run 44: decap targets of ECO 1 and the grade, and the droop check
=================================================================

Run 42 left two droops of the average workload cycle over the 10% target of
the specification's Decoupling section, both computed by hand from its
figures: ECO 1's 36.67 mW on the block's 1,677 pF (10.23%), since ECO 1 is
now laid out in full with the block's settings, and the grade's 40.62 mW on
the 1,692 pF derived from release 1.3's 40.60 mW (10.002%). No check of the
project computed the droop, so neither miss failed a run.

The check
---------

``scripts/droop.py`` takes ``power_mw`` and ``period_ns`` from the
configuration's sign-off ``report.json``, counts the decap cells in the DEF
that the configuration's sign-off file names (the finished DEF, after any
timing ECO or metal change), weighs each with its slow-corner capacitance
from ``DECAP_CELLS``, and fails above 10%. It fails too when a figure is
missing, when the DEF has no ``COMPONENTS`` section, or when the section
holds another number of components than its header states. ``make droop``
runs it, and ``make droop-fault`` first runs it, then runs it again on a
copy of the DEF in which every ``decap_8`` is a ``fill_8``, which must
fail. Each configuration's own checks run ``droop-fault`` after its
sign-off run (commit ``8b44bff``).

The targets
-----------

The targets follow the rule of the derivative's (specification,
Derivative, Budgets): nine times the switched capacitance of the measured
workload power, here with 2% for the power that the layout itself moves
(commit ``39a708a``).

=============== ============ ============= ========== ===========================
Configuration   Power, run   C_sw a cycle  9 x C_sw   Target
                42
=============== ============ ============= ========== ===========================
ECO 1           36.67 mW     191.0 pF      1,719 pF   1,754 pF, in
                                                      ``flow/eco1/config.mk``
Grade, 150 MHz  40.62 mW     188.1 pF      1,693 pF   1,727 pF, in
                                                      ``flow/grade_150mhz/``
                                                      ``config.mk``
=============== ============ ============= ========== ===========================

ECO 1 now reads the block's settings and frame through a file of its own,
which holds only the target, so its layout keeps release 1.1's frame.

The layouts
-----------

Both layouts were built again from their flows in one tree, beside run 43
(8 threads each, about 3 minutes each). The decap step placed each target
in full:

.. code-block:: text

   ECO 1:  target 1754.0 pF, placed 1754.0 pF in 55294 cells, 6160 slots left to plain fill
           utilization over the L: cells and macros 56.3%, decap 30.4%, together 86.7%
   Grade:  target 1727.0 pF, placed 1727.0 pF in 54730 cells, 5796 slots left to plain fill
           utilization over the L: cells and macros 56.9%, decap 29.9%, together 86.8%
           Timing ECO: decap capacitance: 1727.0 pF before, 1727.0 pF after

ECO 1's routed layout with its decap cells shaded (``make
eco-decap-picture``, 55,294 cells); the layout itself is
``doc/images/layout_eco1.png`` (``make eco-layout-picture``):

.. image:: images/decap_44.png

The new decap cells take slots that plain fill held before, after global
routing, so the routing hardly moves: ECO 1's wire length grew from
2.05753e6 to 2.05755e6 um, and the timing figures are run 42's to the
picosecond.

Sign-off
--------

``make eco-signoff`` and ``make grade-signoff`` ran one after the other
with ``SIGNOFF_ARGS='--record --only ...'`` naming every check but
coverage, mutants, drc, lvs and faults. The sign-off command passed all
that it ran (ECO 1 25 checks, the grade 26; verdict PARTIAL) and wrote their
rows of ``signoff.csv``; views and every own check passed.

=========================== =============== ===============
Figure                      ECO 1           Grade
=========================== =============== ===============
Setup, slow                 +0.963 ns       +0.541 ns
Hold, fast                  +0.055 ns       +0.069 ns
Power, workload, typical    36.67 mW        40.62 mW
Static IR drop, VDD         0.185%          0.359%
Views, thinnest input hold  0.244 ns        0.257 ns
clk skew, slow              200 ps          171 ps
Decap in the signed-off DEF 1,754.0 pF      1,727.0 pF
Droop of the average cycle  9.820%          9.818%
Droop with decap_8 as fill  62.263%, fails  60.277%, fails
=========================== =============== ===============

``runs/release_defs.sha256`` took the hashes of ECO 1's final DEF and the
grade's routed and timing-ECO DEFs from this build, and the record and the
hashes make release 1.9 (commit ``f40e3ba``).

Run 45, the release run of 1.9, ran the droop check in every
configuration: 9.930% for the block, 9.520% for the low-power build, 9.568%
for the base and 9.557% for ECO 2. The derivative's 42.06 mW on 1,972 pF
gives 9.998%, with 0.5 pF of decap to spare: it meets the target, and a
layout change that raised its power by 0.03% would not.
