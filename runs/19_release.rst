Run 19: release 1.3 from a clean checkout
=========================================

This run is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit ``cbdcce4``, placed beside the locked limits so that the lock check
compared them. It rebuilt release 1.1 from RTL to GDS, wrote and checked its
views, signed it off and ran its own checks; ran ECO 1 on that database and
signed it off with its own checks; held both ``final.def`` files to release
1.2's hashes (``make release-defs``); then built the 150 MHz grade from its
sources to GDS with its timing ECO, wrote and checked its views, compared
its frame and LEF with release 1.1's, signed it off and ran its own checks.
It took 89 minutes on 8 threads.

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   build/layout/final.def: OK
   build/eco/final.def: OK
   SIGNOFF PASS blumenau_spec_150mhz: 31 passed; not applicable: rebuilt, levels, faults

All three passed the lock (17 locked files unchanged, each configuration
including its locked limits, no pending row) and the record (the figures of
runs 10, 12 and 18 within 2%). The views checks, the ECO's and the grade's
LEF comparisons with release 1.1, the grade's frame check (placed, routed
and timing ECO DEFs, with the planted fault failing), its constraints check
and every own check of all three passed, and ``make release-defs`` failed
its planted one-byte fault as it must. The release bars left the kit's extra
DRC rules out (590 rules ran on each GDS); they ran in run 10 on release
1.1, in run 12 on the ECO and in run 18 on the grade.

Moving the sign-off modes out of the shared settings, the frame options of
the macro and pin scripts and the other changes of this release left
release 1.1's and the ECO's layouts as they were: both ``final.def`` files
equal release 1.2's to the byte. The grade's ``final.def`` equals run 18's,
so the figures of runs 11, 12 and 18 stand for release 1.3.
