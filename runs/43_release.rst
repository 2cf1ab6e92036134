Run 43: release 1.8 at e865ca6
==============================

``make signoff SIGNOFF_ARGS=--release`` was started in a clean clone of
``e865ca6`` beside the locked limits, with an empty build folder, at 14:16
UTC, and stopped before its end (it takes about 2 hours 20 minutes in two
lanes), so no result of it is recorded here, and release 1.8 has no release verdict of the sign-off
command. The figures of release 1.8 are run 42's, on the same DEFs.
