Run 46: release 1.9.1 at c52cf7f
================================

Release 1.9.1 changes documents alone: the integration notes give each
configuration's figures once, from run 45, with the chip's share of the
IR-drop limit for each configuration and rail, and the README's targets
table has its rows of bank updates at rebin 8 and of ECO cells again. No
input of any layout, check or configuration differs from release 1.9's.

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of ``c52cf7f``
beside the locked limits, with an empty build folder, in its two lanes,
from 20:45 to 21:59 UTC on 22 December (4,416 s). It built every layout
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

``make release-defs`` found the twelve DEFs equal to their hashes and
caught all eleven planted bytes. ``make bank-figures`` printed 1.00 update
per cycle and 0 lost in all seven configurations. ``make rate-256`` and
its six forms printed ``RATE MISS: 16.00 cycles per sample with 256-point
frames, above 10`` and failed, so ``make signoff`` ended with status 2, as
it must while that row of ``signoff/pending`` stands:

.. code-block:: text

   full, views, checks, eco, release_defs, grade, 4windows_all,
   lowpower_all, spares_all, eco2_all: status 0
   rate_256 and its six other forms: status 2

Every figure of the seven sign-off reports equals run 45's but the RTL
simulation's run time, and so do the droop reports, the views checks'
reports and ECO 2's reset mend report (compared file by file with run
45's build folder). The figures of the README and the integration notes
therefore stand for release 1.9.1 as well.

``make ci`` passed in a clean clone of ``c52cf7f`` with an empty ``HOME``
in 998 s, beside this run.
