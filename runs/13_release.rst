Run 13: release 1.2 from a clean checkout
=========================================

This run is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
commit ``e0de69f``, placed beside the locked limits so that the lock check
compared them. It rebuilt release 1.1 from RTL to GDS, wrote and checked its
views and signed it off, ran the project's own checks, then ran the ECO on
that database, wrote and checked the ECO's views and signed off the ECO with
its own checks. It took 69 minutes on 8 threads.

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco1: 31 passed; not applicable: rebuilt, levels, faults

Both runs passed the lock (two locked limits files, unchanged and included)
and the record (the figures of runs 10 and 12 within 2%). The views check,
the comparison of the ECO's LEF pins and outline with the release's, and
every own check of both passed. The release bars left the kit's extra DRC
rules out (590 rules ran on each GDS); they ran in run 10 on the release
layout and in run 12 on the ECO's.

The two layouts equal those of run 12 to the byte (``final.def`` of the
release and of the ECO), so the figures of runs 11 and 12 stand for release
1.2.
