Run 30: power breakdown of release 1.2
======================================

This run is ``signoff run signoff/blumenau_spec_eco1.toml --only power`` on
release 1.2's routed database (``build/eco/final.def``, the hash that
``runs/release_defs.sha256`` holds), at commit ``c871cc2``. It took 2 minutes
40 seconds. ``scripts/power_breakdown.py`` then split the power check's
per-instance table (``power/instances.tsv``) by group and by unit, on the
same activity: the bench's workload run (``+test=workload +seed=1``) in
``func`` at ``typ_1p20V_25C``, over the whole run.

.. code-block:: text

   PASS  power        4 of 4 items passed, 159 s
   figures: power_mw=35.96
   internal 26.727  switching 9.184  leakage 0.050  (mW)
   clock 8.094  sequential 14.755  combinational 6.576  macro 6.535
   workload_ns 1,023,487.5  workload_energy_nj 36,805.0

The switching power of a net counts for its driver. A register counts for
the unit that its name gives, a combinational cell for the unit of the first
register or SRAM whose input cone holds it, and a clock buffer or gate for
the unit that every register below it belongs to, else for the clock trunk.
The groups add up to the run's 35.960 mW.

By group
--------

=========================== ========== =======
Group                       mW         Share
=========================== ========== =======
Clock buffers and nets      6.941      19.3%
Clock gates                 1.152      3.2%
Flops                       14.763     41.1%
Combinational cells         6.521      18.1%
SRAM macros                 6.534      18.2%
Leakage                     0.050      0.1%
Total                       35.960
=========================== ========== =======

By unit
-------

In mW. The clock column holds the unit's clock buffers and nets, the gates
column its clock gates.

================================ ======= ======= ======= ======= ======= =======
Unit                             Total   Clock   Gates   Flops   Logic   SRAM
================================ ======= ======= ======= ======= ======= =======
Engine 0                         5.162   0.483   0.191   1.264   0.839   2.385
Engine 1                         4.967   0.491   0.185   1.200   0.797   2.293
Clock trunk                      3.543   3.527   0.016   -       -       -
Window 0 CIC integrators         2.776   0.273   -       1.872   0.630   -
Window 2 CIC integrators         2.772   0.234   -       1.865   0.673   -
Window 1 CIC integrators         2.598   0.272   -       1.720   0.605   -
Window 0 combs and output        1.902   0.287   0.025   1.340   0.250   -
Window 0 NCO and mixer           1.789   0.119   0.002   0.832   0.836   -
Window 2 NCO and mixer           1.645   0.087   0.002   0.781   0.776   -
Bank 0                           1.644   0.240   0.085   0.359   0.024   0.934
Window 1 NCO and mixer           1.626   0.070   0.002   0.791   0.763   -
Window 1 combs and output        0.943   0.138   0.019   0.666   0.119   -
Stream output                    0.766   0.178   0.100   0.467   0.021   -
Window 0 frame writer            0.625   0.036   0.023   0.118   0.008   0.439
Scheduler                        0.465   0.098   0.096   0.269   0.001   -
Power unit 1                     0.428   0.132   0.099   0.174   0.022   -
Bank 1                           0.409   0.022   0.073   0.142   0.007   0.165
Power unit 0                     0.405   0.099   0.099   0.182   0.025   -
Window 1 frame writer            0.382   0.031   0.020   0.097   0.003   0.230
Window 2 combs and output        0.305   0.032   0.017   0.220   0.037   -
Crossbar                         0.299   0.035   0.067   0.170   0.026   -
Window 2 frame writer            0.219   0.017   0.019   0.094   0.001   0.088
Resets and ADC register          0.183   0.011   0.005   0.112   0.056   -
Configuration registers          0.068   0.030   0.008   0.028   0.001   -
Fill, decap, antenna and ties    0.039   -       -       -       -       -
================================ ======= ======= ======= ======= ======= =======

Reading
-------

- The workload runs window 0 at decimation 16, window 1 at 32 and window 2
  at 128. Its integrators load on every cycle, and the rounding takes comb
  bits 15 + 3 * decim to 31 + 3 * decim, so at decimation 16 the top nine
  bits of every integrator and comb register, and at 32 the top six, load
  on every cycle for a result that never reaches an output. The three
  windows' integrators and combs draw 11.3 mW, of which windows 0 and 1
  draw 8.2 mW.
- The butterfly multipliers change their operands three times in each
  four-cycle butterfly and take a result twice, and they follow the read
  register through the readout, when no product is used.
- The clock network draws 8.1 mW. The tree builder chose ``sg13g2_buf_8``
  and ``sg13g2_buf_16`` for 314 of its 1,191 buffers (a ``buf_16`` draws
  four times a ``buf_4`` per edge), and the trunk to the 489 gates and the
  free-running registers draws 3.5 mW.
- Flops draw 14.8 mW. About 940 of them load on every cycle by function
  (NCO phases, mixer pipeline, integrators), and the windows are enabled
  throughout the workload.
- Repair left 4,826 buffers on data paths (0.62 mW), for 0.5 ns of setup
  in hand; the layout closed with 0.52 ns.

What the power check does not see
---------------------------------

The SRAMs' internal power depends on the state of ``MEN``, ``WEN`` and
``REN`` at each clock edge, and the check weighs each state by the product of
the three pins' own probabilities, as if they were independent. In the
single-port wrapper ``REN`` is the inverse of ``WEN``, so the check counts
states that never occur (both high, both low) for 17% of the engines' cycles
each. The engines' 2.4 mW is therefore an estimate that the low-power build
shares, since it keeps the wrappers.

A wrapper whose ``WEN`` and ``REN`` follow the port enable saves what the
macro draws on an idle edge with ``WEN`` or ``REN`` high (0.30 pJ for a
read port, 0.50 pJ for a write port), about 0.37 mW on the workload by the
pins' duty cycles. We tried it on the first low-power layout, and the check
gave 32.05 mW: with ``REN`` equal to ``MEN``, it weighs every read by the
square of the read duty and drops 2.7 mW of SRAM power, most of it reads
and writes that still take place. We left the wrappers as they are, so that
the check keeps measuring what it measured in release 1.2.
