Run 27: window 3 in every run of the derivative's bench
========================================================

Four runs of the derivative's bench (``mix256``, ``first_frame``,
``buffer_share`` and ``reconfigure``) left window 3 idle, and no run took
four windows at 256 points (DV-3 in the design review). The bench patch
``derivative/bench.patch`` now gives each of them a phase with window 3 in
the role that the run checks. The bench keeps its twelve runs, and
``rtl/``, ``tb/``, ``eco/`` and the block's ``design.json`` are unchanged.

What each run does with window 3
--------------------------------

========================= ===========================================================
Run                       Window 3
========================= ===========================================================
``mix256``                last phase: all four windows at 256 points, ``R = 64``,
                          offsets 0, 64, 128 and 192, enables 6 cycles apart; two
                          frames an integration, bit-exact, every ``DROPS`` register
                          unchanged
``first_frame``           the rebin-8 phase again on windows 2 and 3, window 3 as the
                          slow window that loses its integration's first frame; its
                          settings and counters read from the first configuration
                          cycle after its enable
``buffer_share``          a second pass with window 3 as the fast window, in the slow
                          windows' bank, two frames an integration
``reconfigure``           a second pass with window 3 reconfigured during its readout
                          and during its transform, beside windows 1 and 2
========================= ===========================================================

The four-window 256-point case is the scheduling model's (``python3
model/schedule.py --windows 4``). The model was run again at the exact
enable phases of the bench, and the case stays drop-free and repeats its
grants. Its first phase (the 16, 32 and 128 mix with drops) and the phases
at three windows still leave window 3 idle, as in release 1.2's bench.

A frame on another window's channels shows only where an integration holds
two frames. With one frame a spectrum, readout admission keeps the frame
consistent with its own dump, and the first form of the channels fault
passed ``mix256`` that way. The four runs therefore integrate two frames in
their window-3 phases.

The resets run keeps window 1 at decimation 32. At release 1.2's decimation
of 16 beside window 3 the model loads the engine pool to 1.18 and drops
frames at all 200 random phases; at 32 the load is 0.92 and no phase drops.
The specification's earlier figure of about 1.95 engines did not match the
model and was replaced.

Faults
------

``make 4windows-bench-fault`` runs the four runs on a copy of the
derivative's RTL, where they must pass, and then on three copies with a
deliberate bug each (``tests/cases/bench_4windows_*_fault.patch``):

=============================================== ================ ==================================================
Fault                                           Run              First failure
=============================================== ================ ==================================================
window-3 frame granted window 2's bank and slot ``mix256``       window 2 sent 128 words, expected 64 channels
                                                ``first_frame``  window 2 spectrum 0, 7 of 8 channels differ
                                                ``buffer_share`` window 2 spectrum 3, 64 of 64 channels differ
                                                ``reconfigure``  window 3 spectrum 1, 64 of 64 channels differ
window-3 frame never cancelled at its disable   ``reconfigure``  window 3 sent 64 words, expected 32 channels
window 3 read as off while window 2 is off      ``first_frame``  window 3 right after its enable: register 160
                                                                 reads 00000000, expected 00000001
bench copy reading window 3's counters late     ``first_frame``  register 174 reads 00000007, expected 00000006
=============================================== ================ ==================================================

The second fault's frame completes under the new settings, a frame early.
The bench copy reads window 3's counters 20,000 cycles after its enable.

The first two RTL bugs do not reach the reads right after window 3's
enable. The third, added after release 1.4 (commit ``40044a4``), reads
window 3's enable back as 0 while window 2 is disabled, which is the case
when ``first_frame`` reads window 3's settings in the first configuration
cycle after its enable; the run fails on that read first. No RTL bug here
reaches the counter half of those reads, so the last row uses a copy of the
bench. The second bug is broad (its frame is never cancelled), one reading of a
reconfiguration that takes effect a frame early.

Figures
-------

The derivative's sign-off run 26 ran the bench, coverage and mutants on the
derivative's sources. The bench's time is the sign-off command's bench check
alone (``make 4windows-bench``), run once at each commit one after the
other on the same machine, beside a sign-off run:

================================= ============== ==============
Figure                            Run 23         Run 26
================================= ============== ==============
Bench check, twelve runs          14 s           15 s
                                  (``1d66308``)  (``a776e08``)
Line coverage                     99.93%         99.93%
Branch coverage                   97.20%         97.20%
Mutants caught, all               93.3%          93.3%
Mutants caught, control           100%           100%
================================= ============== ==============

The budget is 40 s.

The same two mutants survive as in every release since run 08: ``head_valid``
held low in a power unit's head-tag load condition and a bank SRAM's port B
enable held high. Run 08 found neither to change a port, since the tags are
read only while ``head_valid`` is set and the port B data goes unused while
the port is idle. No formal proof of that was run, and no bench change can
catch a mutant that changes no port.

Not run: the window-3 phases in the block's bench, which has three windows.
