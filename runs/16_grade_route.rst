Run 16: the 150 MHz grade routed, its slack, power and IR drop
==============================================================

This run is ``make grade-final`` on the tree of commit ``c830d25`` with the
block's decap target (1,677 pF) still in force, then the sign-off command on
the grade's configuration with ``--only slack,electrical`` and
``--only power,ir`` on that layout. The flow settings are the block's, with
only the grade's netlist, constraints and frame added: the tree, repair
margins (0.5 ns setup, 0.1 ns hold, 0.35 ns port hold) and routing are as in
release 1.1. The whole flow from RTL to GDS took 2 minutes 10 seconds on 8
threads.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 137 s
   PASS  slack        36 of 36 items passed, 138 s
   figures: period_ns=6.666 setup_slack_ns=0.62746 hold_slack_ns=0.055528
   PASS  power        4 of 4 items passed, 243 s
           total: 40.6 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   PASS  ir           2 of 2 items passed, 837 s
           drop/VDD: 0.22508 % (at most 3), 2.7 mV at rebuffer7258 (989.74, 979.511)
           drop/VSS: 0.13225 % (at most 3), 1.59 mV at _40780_ (973.493, 997.59)

The grade met every setup and hold check of the sign-off at its first route,
so no setting of the flow changed and no RTL change was needed. The three
attempts that the architecture allows before a miss is declared were not
used.

Power and decoupling
--------------------

The workload draws 40.60 mW at 150 MHz (30.29 mW internal, 10.26 mW
switching, 0.05 mW leakage; 9.17 mW of it in the clock network and 7.35 mW
in the SRAMs), against 35.96 mW for release 1.2 at 133 MHz (run 12). The
architecture's 40.5 mW for the same netlist at the faster clock is met
within 0.3%, since synthesis added only 0.9% of cells. The decap target
follows as in Decoupling in the specification:

``C_sw = 40.60 mW / (1.44 V^2 x 150 MHz) = 188.0 pF``, ``C_d >= 9 C_sw = 1,692 pF``

The grade's settings now carry ``DECAP_TARGET_PF = 1692``. With the block's
target the rows had taken 1,677 pF with 7,298 slots left to plain fill; with
the grade's target the decap step placed 1,692.0 pF in 53,648 cells with
6,852 slots left (run 17), so the droop of the average workload cycle is
188.0 / (188.0 + 1,692.0) = 10.0%. Utilization over the L at the decap step
is 56.9% for cells and macros and 29.3% for decap (release 1.1: 55.8% and
29.1%).

IR drop
-------

The static drop is 0.225% on VDD and 0.132% on VSS, against 0.115% and 0.109%
for release 1.1 at 35.70 mW. VSS grew about as the power did. VDD's worst
point is a repair buffer at (989.7, 979.5) um, 20 um west of the notch's
west edge in the upper half of the west arm; why VDD nearly doubled there
was not analysed further. Both stay far under the 3% limit and under the 1%
share that the block aims at. The feed points are the block's, since the
grid and outline are the block's.
