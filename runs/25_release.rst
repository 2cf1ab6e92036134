Run 25: release 1.3.1
=====================

Release 1.3.1 is commit ``421366f``. It keeps releases 1.1 to 1.3 byte for
byte and adds the four-window derivative's first pass. Its release sign-off
ran in two clean clones beside the locked limits, side by side to fit the
time, and a last change withdrew the rails from the grade:

- ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of ``5328b72``,
  whose grade carried the rails to the notch-side strap (run 24). It was
  stopped after the grade's checks, once it began the derivative's part,
  which the second clone ran.
- ``make 4windows-signoff SIGNOFF_ARGS=--release`` in a clean clone of
  ``9f3fd0b``, which differs from ``5328b72`` only in documents, the CI list
  and the derivative's recorded figures in ``runs/signoff.csv`` (55 minutes).
- ``421366f`` takes the rails out of the grade's settings. ``make
  release-defs`` at that commit shows the grade's routed and timing-ECO DEFs
  equal to release 1.3's (run 19), and the block's and ECO 1's equal to
  release 1.2's. No other input of any configuration changed between the
  clones and ``421366f``.

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blumenau_spec_eco1: 31 passed; not applicable: rebuilt, levels, faults
   build/layout/final.def: OK
   build/eco/final.def: OK
   SIGNOFF PASS blumenau_spec_150mhz: 31 passed; not applicable: rebuilt, levels, faults
   FAIL timing: fast: scan_en hold on clk leaves 0.187 ns, less than the 0.200 ns that every input keeps
   SIGNOFF PASS blumenau_spec_4windows: 30 passed; not applicable: frozen, rebuilt, levels, faults

============================= ============================== ====================================
Configuration                 Sign-off command               Views and own checks
============================= ============================== ====================================
Block (release 1.1)           PASS, 30 checks                pass
ECO 1 (release 1.2)           PASS, 31 checks                pass
Grade with the rails          PASS, 31 checks                views fail (``scan_en`` hold
                                                             0.187 ns); own checks pass
Grade at ``421366f``          release 1.3's layout to the    as run 19: pass
                              byte, so run 19's PASS
Derivative                    PASS, 30 checks, lock and      pass
                              record included
============================= ============================== ====================================

The grade with the rails met every check of the sign-off command (setup
+0.579 ns, hold +0.072 ns, VDD drop 0.127% and VSS 0.172%) but lost 36 ps of
``scan_en``'s input hold in its views, which fell under the project's 0.2 ns.
Its old drop of 0.225% needed no mending, so the grade went back to release
1.3's layout (run 24 gives the figures). The derivative's release run
reproduced run 23's DEF to the byte and its figures: setup +0.767 ns, hold
+0.053 ns, 41.35 mW, drop 0.122% and 0.153%, and its own checks passed,
the views (thinnest input hold 0.240 ns) and the lockstep among them.

Not run: ``make signoff`` end to end at ``421366f``. Each of its parts ran
under the release bars on inputs equal to that commit's, as listed above.
