Run 34: tests for the surviving mutants
=======================================

Four mutants of the low-power RTL survived the sign-off command's draw at
release 1.5 (run 32), two of them also in the block's draw. Three of them
change no port in any run, and the fourth changes one only at a decimation
that no run gave window 0. With the bench lock lifted after release 1.5,
each now has a test that fails on it, and ``make mutant-tests`` applies each
mutant as a small patch (``tests/cases/mutant_N.patch``) to a copy of the RTL
and requires that its test fails on the copy and passes on the RTL as it is.
The RTL itself is unchanged.

========== ============================================ ========================================
Mutant     Change                                       Test
========== ============================================ ========================================
2          ``head_valid`` stuck at 0 in the load        proof that engine 0's power unit with
           condition of engine 0's ``head_channel``     the mutant gives the design's outputs
                                                        on every cycle (``mutant-2``)
11         test enable of window 0's segment 2          segment probe in ``first_frame``
           integrator gate stuck at 1                   (``lowpower-mutant-11``)
13         bank 0's SRAM write enable stuck at 1        bank write probe in ``first_frame``
                                                        (``mutant-13``)
18         comb result bit 39 stuck at 1 into window    ``decim16_256`` against the model
           0's segment 2 comb value                     (``lowpower-mutant-18``)
========== ============================================ ========================================

The ``decim16_256`` run ends with a new phase, window 0 at decimation 128 and
256 points, two spectra matched to the model. Only decimation 128 takes comb
bits up to 40 into the output, and no run gave window 0 that decimation
before. The run's watchdog went from 200,000 to 300,000 cycles. ECO 1's and
the derivative's bench patches were written again for the moved lines, and
all twelve runs pass under the sign-off command on the block's, ECO 1's, the
grade's, the derivative's and the low-power RTL. The bench still has twelve
runs, and all of them together took 4.8 to 10.4 s of simulation per
configuration (the derivative's the longest), against the limit of 40 s.

Mutants 11 and 13 change nothing at a port: a segment that loads while its
decimation does not use it only carries bits that the rounding drops, and a
bank that writes its sum register back on idle cycles writes the value that
the channel already holds. Both are checked from the specification by probes
that the simulator runs of the Makefile bind, since the sign-off bench may
not reach inside the design. ``tb/bank_probes.sv`` now also requires each
bank's SRAM write enable to be high exactly in the cycles that write an
update taken four cycles before (address, read, data and sum stages).
``tb/segment_probes.sv``, bound only in the low-power build, requires every
upper segment of each window's integrators, comb value, comb delays and
pending Q value to hold at a decimation that does not use it, but at start.
Both report what they checked, and ``bench-run`` and the rebin 8 figures
pass with them on the block, the grade, the derivative and the low-power
build.

Mutant 2 is equivalent. The load it removes refreshes ``head_channel`` from
the head's position and the frame's slot and rebin while the queue holds
bins, and gives the value it already holds, since the engine changes those
settings only while it is free, when the unit's queue and readout pipeline
are empty. The proof runs on open tools (Yosys with read_slang, SBY,
Yices), after the equivalence checker gave no answer on the whole RTL against
the mutant's in its reset mode, at 679 s of a 900 s budget (Tools, Log
excerpts). In a copy of the RTL with the mutant patch, engine 0's power unit
holds the design's unit and the mutant's side by side on the same inputs,
and all 46 output bits of the two must be equal on every step from both
resets (``tests/mutant_2_proof.sv``). The SRAMs are cut out, and so are the
configuration registers, the windows, the crossbar, the banks, the stream
output and engine 1 where they feed the scheduler, engine 0 and its power
unit, so all their outputs are free inputs of the proof. The design's unit drives the block, so equal
outputs on every step mean that the mutant's block runs alike. The claim is
proved by k-induction at a depth of 8 steps (four ``clk`` cycles), together
with lemmas that are proved with it: every register of the mutant's unit
equals the design's, the head's tags are fresh while the queue holds a bin,
the readout pipeline and queue are empty outside the readout, and the bins
issued, in flight, queued and credited add up. A copy whose mutant resets
``bin_credit`` to 1 (``tests/cases/mutant_2_proof_fault.patch``) must fail
the same proof. To repeat it: ``make mutant-2`` on the block's RTL and ``make
lowpower-mutant-2`` on the low-power RTL.

Reports
-------

``make mutant-tests`` at commit ``555a656``, 1 min 49 s (2 min 38 s at
``ea53b92`` on a busier machine):

.. code-block:: text

   mutant 2 (blumenau_spec_lowpower): proved equal to the design at every output of engine 0's power unit in 49 s
   mutant 2 (blumenau_spec_lowpower): the faulty copy fails the proof in 4 s
   mutant 11 (blumenau_spec_lowpower): first_frame passes without it in 1 s
   mutant 11 (blumenau_spec_lowpower): first_frame fails on it in 1 s
   mutant 13 (blumenau_spec_lowpower): first_frame passes without it in 1 s
   mutant 13 (blumenau_spec_lowpower): first_frame fails on it in 1 s
   mutant 18 (blumenau_spec_lowpower): decim16_256 passes without it in 2 s
   mutant 18 (blumenau_spec_lowpower): decim16_256 fails on it in 1 s
   mutant 2 (blumenau_spec): proved equal to the design at every output of engine 0's power unit in 42 s
   mutant 2 (blumenau_spec): the faulty copy fails the proof in 3 s
   mutant 13 (blumenau_spec): first_frame passes without it in 0 s
   mutant 13 (blumenau_spec): first_frame fails on it in 1 s

The first failure of each mutant's run, with what the run checked without
the mutant:

.. code-block:: text

   mutant 11: PROBE FAIL blumenau_spec_tb.dut.u_window[0].u_ddc.upper_segments: segment 2 changed at
              decimation 16, 00000000000 to 00000000007
   clean:     PROBE upper segments blumenau_spec_tb.dut.u_window[0].u_ddc.upper_segments: held over 7357,
              7357 and 7357 cycles of the running window
   mutant 13: PROBE FAIL blumenau_spec_tb.dut.bank0_write_enable: write enable 1 in a cycle that writes nothing
   clean:     PROBE bank write enable blumenau_spec_tb.dut.bank0_write_enable: 546 write cycles, 58848 idle
              cycles checked
   mutant 18: BENCH FAIL cycle 164551: window 0 sent 64 words, expected 128 channels
              BENCH FAIL cycle 200337: decimation 128, 256 points: window 0 SPECTRA counts 2, 0 spectra arrived
   clean:     decimation 128, 256 points: window 0 spectra 2 frames 2 drops 0, model frames 2, matched 2, missing 0
   mutant 2 fault: failed assertion mutant_2_proof.dut._witness_.check_4442 at mutant_2_proof.sv:55.7-55.49

``make lowpower-lockstep-fault`` passed again at ``ccc5fcf`` with the new
bench, comparing 136,433 and 103,377 ``clk`` cycles of the workload and
resets runs (as in run 32) and reading all 29 registers back, and its
planted fault still stops both runs. ``make test`` passed (91 tests).

Mutant 18's first line names 128 channels because, when no epoch matches a
spectrum, the bench reports against the oldest open epoch of the window,
here window 0's phase at decimation 32. The end of the phase then shows that
none of the two spectra matched.

The sign-off command's draws at ``ea53b92``, each with ``--only
design,bench,coverage,mutants -j 4`` and its own folder
(``build/signoff/mutants_lowpower``, ``build/signoff/mutants_blumenau_spec``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 175 s
           note: survivor 2 (all): .../lowpower/source/rtl/power_unit.sv:192: u_engine[0].u_power.head_valid stuck at 0 ...
           note: survivor 11 (all): .../lowpower/source/rtl/clock_gate.sv:9: ... at pin SCE of u_window[0].u_ddc.g_upper[2].u_integrator_gate.u_cell
           note: survivor 13 (all): .../lowpower/source/rtl/tpram_256x32.sv:22: u_bank[0].u_accumulator.sum_write stuck at 1 at pin B_MEN ...
   18,all,caught,test=decim16_256,".../lowpower/source/rtl/ddc.sv:463: u_window[0].u_ddc.comb_result[39] stuck at 1 ..."

   PASS  mutants      2 of 2 items passed, 148 s
           note: survivor 2 (all): rtl/power_unit.sv:192: u_engine[0].u_power.head_valid stuck at 0 ...
           note: survivor 13 (all): rtl/tpram_256x32.sv:22: u_bank[0].u_accumulator.sum_write stuck at 1 at pin B_MEN ...

Before and after
----------------

The low-power draw before is the same command at ``d7bdd9e``, whose draw
gave the four survivors of run 32. The block's figures before are run 11's.

================================= =============== =============== =============== ===============
Figure                            Low power,      Low power,      Block,          Block,
                                  before          after           before          after
================================= =============== =============== =============== ===============
Mutants caught, all               26 of 30        27 of 30        28 of 30        28 of 30
                                  (86.7%)         (90.0%)         (93.3%)         (93.3%)
Control mutants caught            20 of 20        20 of 20        20 of 20        20 of 20
Survivors with a test that fails  none            11, 13 (probes) none            13 (probe)
on them outside the draw
Survivors proved equivalent       none            2               none            2
Line, branch coverage             99.93, 97.11%   99.93, 97.11%   99.9, 97.3%     99.93, 97.30%
Bench simulation, all runs        8.1 s           6.0 s           -               4.1 s
================================= =============== =============== =============== ===============

The draws only count what the sign-off bench catches, so mutants 11 and 13
still survive there, and mutant 2 as well, since the command's own proof
leaves it undecided. ``tb/pending`` lists these three for the low-power build
and mutants 2 and 13 for the block, each with the target that answers it.
The bench's simulation time moves with the machine's load: the same runs
took 8.6 s in the low-power bench run above.

Not run
-------

- The draws of ECO 1, the grade and the derivative were not made again;
  their RTL shares the power unit and the bank wrapper with the block, and
  their bench runs pass.
- The proof of mutant 2 covers engine 0's power unit with the units around
  the scheduler, engine 0 and the unit cut free, so it holds for any
  behaviour of those units, in functional mode (``scan_en`` and
  ``scan_mode`` at 0). It was not tried on the whole block uncut.
- The bank write probe was seen to fail on a write enable without a write,
  not on a write without its enable.
- ``make ci`` and ``make signoff`` were not run; ``make mutant-tests`` is not
  yet part of ``make ci``.
