Run 07: bank figures of the rebin 8 run
=======================================

The requirements accept the accumulator bank on a testbench run at rebin 8
in which both FFT engines feed one bank. The run must show one channel update
per cycle per bank and no lost update. Until now the ``rebin8`` run inferred
this from the ``ENGINE_CYCLES`` registers, which had to lie within two cycles
of one bank operation per cycle. It now counts the traffic at the engines and
the banks over the whole run and states the result as two figures.

Probes
------

One probe is bound into each FFT engine and one into each accumulator bank.
They sample at the falling edge of ``clk`` and count:

- bins sent, at the engine's readout into its power unit,
- updates taken by the bank's arbiter, and sums written on port B of the macro,
- cycles in which both engines hold an update for the same bank, and how many
  of them take an update. A cycle given to a dump read is counted apart,
  because the arbiter may give the dump every other cycle.

``rebin8_updates_per_cycle`` is the updates taken over those cycles, summed
over both banks and rounded down to two places. No bank takes more than one
update in a cycle, so the sum reaches 1.00 only when every bank does.
``rebin8_updates_lost`` is the bins sent less the sums written. The run fails
below one update per cycle, on any lost update, and when the bins sent are not
256 for every frame read out (the ``FRAMES`` registers).

The sign-off command fails a bench that reaches inside the design. Its design
check named both binds under ``bench/inside`` while they stood in the bench
file (commit ``e41f0ec``), and it also runs the bench on the flat netlists,
which have no engine or bank module. The probes therefore stand in
``tb/bank_probes.sv``, outside the bench's file list. ``make bench-run`` binds
them in the simulator, and ``make bank-figures`` runs ``+test=rebin8`` that
way and fails unless both figures are printed. Without the probes the run
says that it takes no bank figures and checks the rest as before.

Results
-------

``make bank-figures`` at commit ``ade2f32``:

.. code-block:: text

   rebin 8: 6 frames read out, 1536 bins sent, 1536 updates taken, 1536 written
   rebin 8: both engines waited at a bank in 944 cycles, 944 of them took an update, 0 went to dump reads
   FIGURE rebin8_updates_per_cycle 1.00
   FIGURE rebin8_updates_lost 0
   BENCH PASS

============================ ============== ==========================
Figure                       Limit          Run 07
============================ ============== ==========================
``rebin8_updates_per_cycle`` at least 1.0   1.00 (944 of 944 cycles)
``rebin8_updates_lost``      0              0 (1,536 of 1,536 bins)
============================ ============== ==========================

The 944 cycles are two overlaps of 472. Window 2 starts 20 cycles after a
frame of window 1, so in each overlap 236 bins of each engine meet at bank 1.
This agrees with the ``ENGINE_CYCLES`` of 4,899 = 4,663 + 256 - 20, which the
run still checks. No dump read fell in a cycle in which both engines waited.

At commit ``e41f0ec`` the same probes, then bound from the bench file, ran
under Verilator in the sign-off command's bench check and printed the same
lines.

The check seen to fail
----------------------

``+bank_fault=drop`` makes the bank probe miss the first sum written, and
``+bank_fault=throttle`` makes it miss every other update taken while both
engines wait. ``make bench-run PLUSARGS="+test=rebin8 +bank_fault=drop"`` and
the same with ``throttle`` failed at commit ``ade2f32``:

.. code-block:: text

   FIGURE rebin8_updates_per_cycle 1.00
   FIGURE rebin8_updates_lost 1
   BENCH FAIL cycle 40961: 1536 bins sent, 1535 updates written

   FIGURE rebin8_updates_per_cycle 0.50
   FIGURE rebin8_updates_lost 0
   BENCH FAIL cycle 40961: the bank took 472 updates in 944 cycles in which both engines waited

Both failed alike under Verilator at commit ``e41f0ec``, with the plusarg
given to the bench that the sign-off command had built. A rebin 8 run without
the probes passes the bench, and the missing figure lines then fail
``make bank-figures``. No run of the sign-off command passes the plusarg, and
no fault entry was added to the sign-off configuration.

Sign-off bench
--------------

At commit ``ade2f32``, with four cores:

======================================= ==============================================
Check                                   Result
======================================= ==============================================
design, bench, coverage, mutants        pass; lines 99.9%, branches 99.7%, mutants
(``make function``'s set)               29 of 30 and 20 of 20. Lock not applicable,
                                        since this clone has no locked files beside it
bench alone                             16 of 16 items, 31 s (29 s before the change)
gatesim                                 24 of 24 items, both netlists; the rebin 8
                                        runs say that they take no bank figures
======================================= ==============================================

Not checked
-----------

- The figures do not reach the sign-off command's report, because the bench
  that it runs may not hold the probes.
- The rate is summed over both banks. Only bank 1 takes updates in this run.
- In the four-state simulator with the kit's memory models, ``+test=mix256``
  fails ("the 256-point mix 16/32/128 lost no frame of window 1") with this
  bench and with the bench before the change. It passes under Verilator. The
  other eleven runs pass in the simulator through ``make bench-run`` at
  commit ``ade2f32``.
