Run 43: release 1.8 at e865ca6
==============================

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of ``e865ca6``
beside the locked limits, with an empty build folder, twice, and neither
run reached its end, so release 1.8 has no release verdict for all seven
configurations.

The first run started at 14:16 UTC on 22 December and was stopped early
with no result kept.

The second started at 16:07 UTC. It built every layout from scratch, and in
40 minutes the sign-off command passed three configurations under the
release bars, each with its views and every own check:

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco1: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC, LVS, coverage (the block 99.3% of lines and 97.0% of branches) and
mutants (the block 28 of 30 and 20 of 20, the low-power build 27 of 30 and
20 of 20) passed on those three layouts, and ``make rate-256`` printed
``RATE MISS: 16.00 cycles per sample with 256-point frames, above 10`` and
failed on each, as it must. The run was stopped at 16:47, with the base in
its sign-off run and the grade, the derivative and ECO 2 not begun, because
run 44 had given ECO 1 and the grade new decap targets, so release 1.9's
run (run 45) took the machine. The block's, the low-power build's, the
derivative's, the base's and ECO 2's DEFs of release 1.8 are release 1.9's
to the byte, so run 45 judges them again.
