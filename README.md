# Blumenau-SPEC

Blumenau-SPEC is the multi-window tunable spectrometer core of a single-dish
line-survey back end. One 8-bit ADC stream is downconverted in three windows
(NCO, mixer, CIC decimator), the frames of each window are transformed on
two shared radix-2 FFT engines, and their power spectra are rebinned and
integrated in two accumulator banks, which flag every slot whose sums
clipped. Spectra leave on a 32-bit AXI4-Stream, and settings and status sit
behind AXI4-Lite. The core is hardened flat on IHP SG13G2 in an L-shaped
outline with seven SRAMs, and the chip places it twice, mirrored. Seven
configurations are built here: the block at 133 MHz, ECO 1 (the saturation
flags) laid out in the block's frame, a 150 MHz grade in the same frame, a
four-window derivative with eight SRAMs in an outline of its own, a
low-power build in the block's frame, and that build laid out again with 43
clusters of spare cells, the base that the chip tapes out, with ECO 2 made
from its spares in metal and vias only. In every configuration the AXI4-Lite
slave closes as either reset asserts, and the clears of the flags take a
configuration reset at one timed `cfg_clk` edge.

**The design is not signed off.** The rate with 256-point frames is missed
in every configuration (16.00 cycles per sample against at most 10), the row
`rate-256` of `signoff/pending` stands, and `make signoff` fails on it.
While that row stands, no release below is signed off, whatever the sign-off
command's verdict on each configuration.

![Routed layout of ECO 2](runs/images/eco2_40.png)

ECO 2 with the reset mend on the spare-cell base (run 40): the windows in rows A and B, the FFT
memories in row F, the banks in the foot, the notch left to the chip. The
spares that ECO 2 and the mend took and their new wires are shaded, the free spares
lighter. The other layouts are in `doc/images/` and `runs/images/`.

## Releases

Each release's run is `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of its commit, and each release builds again from its commit. The
sign-off command's verdicts are per configuration; the design is signed off
only when they pass and every own check and target is met, so no release is
signed off.

| Release | Commit | Release run | Signed off | What it brought |
|---|---|---|---|---|
| 1.0 | `817e4ee` | 09 | no: the rate with 256-point frames misses | clock gating throughout, the views check |
| 1.1 | `544e16d` | 11 | no: as 1.0 | decap cells inside the block, 0.2 ns of input hold in the views, scan chains that start at their ports, every bench run passing in both simulators |
| 1.2 | `e0de69f` | 13 | no: as 1.0 | the saturation flags (`SATURATED`, `PARAMS` revision 1) as ECO 1 on the routed release 1.1 database |
| 1.3 | `cbdcce4` | 19 | no: as 1.0 | the 150 MHz speed grade, laid out in full in release 1.1's frame, with a timing ECO stage |
| 1.3.1 | `421366f` | 25 | no: as 1.0 | releases 1.1 to 1.3 unchanged to the byte; the four-window derivative's first pass |
| 1.4 | `cdf2f76` | 29 | no: as 1.0 | the four-window derivative at its locked outline |
| 1.5 | `29a596e` | 33 | no: as 1.0 | a low-power build at 33.79 mW on the workload, drop-in in release 1.1's frame |
| 1.6 | `8d4f7af` | 38 | no: as 1.0 | the spare-cell base and ECO 2 (`DROPPED`, `PARAMS` revision 2) in metal only |
| 1.7 | `d76063c` | 41 | no: as 1.0; the rate was measured from here on, and the reset defects stood in six configurations | the reset mend in ECO 2's layout; the rate with 256-point frames measured |
| 1.8 | `e865ca6` | 43, stopped after the block, ECO 1 and the low-power build passed | no: the rate with 256-point frames misses, and ECO 1's and the grade's droops were over 10% | the reset mend in every configuration: new layouts of the block, ECO 1, the grade, the derivative and the low-power build, the base mended in metal from its spares; `make signoff` runs and judges the rate with 256-point frames |
| 1.9 | `f40e3ba` | 45 | no: the rate with 256-point frames misses | decap targets of ECO 1 and the grade from their own power, and a droop check in every configuration's own checks; the other five layouts are release 1.8's to the byte |
| 1.9.1 | `c52cf7f` | 46 | no: the rate with 256-point frames misses | documents alone: the integration notes give each layout's figures once, with the chip's share of the IR-drop limit for each configuration; the bank update and ECO cell targets back in the table below; every layout release 1.9's to the byte |

## Targets and results

Every figure comes from run 45, the release run of 1.9 (`make signoff
SIGNOFF_ARGS=--release` in a clean clone of `f40e3ba`), in which the
sign-off command passed all seven configurations under the release bars
with every views and own check, and `make signoff` failed on the rate with
256-point frames alone. Run 46, the release run of 1.9.1 (`c52cf7f`), gave
the same verdicts and every sign-off figure again but the RTL simulation's
run time. The block's, the derivative's and the low-power
build's layouts are release 1.8's to the byte, the base's and ECO 2's
release 1.6's and 1.7's before their metal mends.
Notes on each row are in `runs/index.rst`.

| Target | Limit | Block | ECO 1 | 150 MHz | Four windows | Low power | Base | ECO 2 |
|---|---|---|---|---|---|---|---|---|
| Setup, functional, slow | slack >= 0 | +0.703 ns | +0.963 ns | +0.541 ns | +0.795 ns | +0.702 ns | +0.651 ns | +0.651 ns |
| Accumulate loop, slow | slack >= 0 | +1.193 ns | +1.399 ns | +1.371 ns | +1.392 ns | +1.388 ns | +1.314 ns | +1.296 ns |
| CIC integrator, FFT butterfly, slow | slack >= 0 | +1.032, +1.026 ns | +1.045, +0.962 ns | +0.626, +0.693 ns | +0.871, +0.795 ns | +0.802, +0.704 ns | +0.758, +0.728 ns | +0.758, +0.720 ns |
| Hold, both modes, fast | slack >= 0 | +0.051 ns | +0.055 ns | +0.069 ns | +0.056 ns | +0.043 ns | +0.051 ns | +0.051 ns |
| Setup, scan shift, slow | slack >= 0 at 50 ns | +25.71 ns | +25.21 ns | +25.59 ns | +24.74 ns | +25.58 ns | +25.42 ns | +24.85 ns |
| 256-point transform | at most 4,800 cycles | 4,672 | 4,672 | 4,672 | 4,672 | 4,672 | 4,672 | 4,672 |
| Workload mix, cycles per sample | at most 10 | 9.85 | 9.85 | 9.85 | 9.85 | 9.85 | 9.85 | 9.85 |
| Two windows at 256 points, cycles per sample | at most 10 | **16.00, missed** | **16.00, missed** | **16.00, missed** | **16.00, missed** | **16.00, missed** | **16.00, missed** | **16.00, missed** |
| Bank updates, rebin 8, both engines on one bank | 1 per cycle, none lost | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 |
| Standard cells, synthesis | at most 48,000 (four windows 67,500) | 38,318 | 38,557 | 38,928 | 45,617 | 38,955 | 38,955 | 39,098 |
| Outline | 2,919,341 um2 (four windows 3,362,447) | 2,021.76 x 1,443.96 um | same box | same box | 2,169.60 x 1,549.80 um | same box | same box | same box |
| Clock gates, flops behind one | every group of 8 bits or more | 481, 97.2% | 473, 96.9% | 473, 96.9% | 516, 97.1% | 503, 96.9% | the low-power build's | the low-power build's |
| Decap, droop of the average cycle | at most 10% | 1,677 pF, 9.930% | 1,754 pF, 9.820% | 1,727 pF, 9.818% | 1,972 pF, 9.998% | 1,677 pF, 9.520% | 1,677 pF, 9.568% | 1,677 pF, 9.557% |
| Static IR drop, VDD, VSS | at most 3% with the chip | 0.158%, 0.122% | 0.185%, 0.127% | 0.359%, 0.146% | 0.127%, 0.105% | 0.117%, 0.104% | 0.105%, 0.105% | 0.106%, 0.105% |
| DRC (590 rules), LVS | clean, match | clean, match | clean, match | clean, match | clean, match | clean, match | clean, match | clean, match |
| Line, branch coverage; mutants caught | 90% each; 85% of 30, 70% of 20 | 99.3%, 97.0%; 28, 20 | 99.3%, 96.9%; 28, 20 | 99.3%, 96.9%; 28, 20 | 99.3%, 96.9%; 28, 20 | 99.4%, 96.8%; 27, 20 | 99.4%, 96.8%; 27, 20 | 99.4%, 96.8%; 27, 19 |
| Skew, clk and cfg_clk, slow | at most 300 ps | 195, 46 ps | 200, 71 ps | 171, 66 ps | 232, 85 ps | 244, 100 ps | 279, 52 ps | 284, 47 ps |
| clk against cfg_clk, slow, fast | at most 150 ps | -19, +6 ps | +14, +18 ps | -6, +10 ps | -28, +8 ps | +132, +65 ps | +78, +40 ps | +80, +41 ps |
| Scan shift, reset check, views | every chain, no unknown, every item | pass | pass | pass | pass | pass | pass | pass |
| Bus closed at a reset's assertion, clears reset at one timed edge | both | yes | yes | yes | yes | yes | yes | yes |
| Input hold in the views | at least 0.2 ns | 0.292 ns | 0.244 ns | 0.257 ns | 0.240 ns | 0.337 ns | 0.360 ns | 0.363 ns |
| Power, workload, typical | at most 34.16 mW (low power, base, ECO 2) | 35.50 mW | 36.67 mW | 40.62 mW | 42.06 mW | 33.88 mW | 34.07 mW | 34.02 mW |
| ECO cells added, removed, moved | 0 each (base, ECO 2) | - | - | 8, 1, 0 (timing ECO, no limit) | - | - | 0, 0, 0 | 0, 0, 0 |

## Closed at release 1.9.1

- The integration notes give every figure of the current layouts once, in
  one table from run 45: among them the chip's share of the 3% IR-drop
  limit for each configuration and rail, 3% less its own drop (2.641% on
  VDD beside the grade to 2.896% on VSS beside the low-power build), and
  the spares left in ECO 2 after its reset mend (635). The sections on
  each configuration describe the current layouts.
- The targets table has its rows of bank updates at rebin 8 (1.00 per
  cycle, 0 lost in every configuration) and of ECO cells (0 added, removed
  and moved in the base and ECO 2) again.
- Run 46, the release run of `c52cf7f`, passed all seven configurations
  under the release bars with every views and own check, found twelve DEFs
  equal to their hashes and failed on the rate with 256-point frames
  alone. `make ci` passed in a clean clone of `c52cf7f` in 998 s.

## Closed at release 1.9

- ECO 1 and the grade carry decap targets derived from their own workload
  power, with 2% for what the layout moves: 1,754 pF
  (`flow/eco1/config.mk`) and 1,727 pF, for droops of 9.820% and 9.818%
  of the average cycle (run 44), against 10.23% and 10.002% at release 1.8.
  Their new decap cells take slots of plain fill, and their timing is
  release 1.8's to the picosecond.
- `make droop` computes the droop from the sign-off run's power and period
  and the decap cells of the signed-off DEF, and fails above 10%; every
  configuration's own checks run it with its fault (`make droop-fault`, a
  DEF whose `decap_8` cells are fill must fail). In run 45 it passed
  on all seven (9.520% to 9.998%), and each fault run failed.
- Run 45, the release run of `f40e3ba`: the sign-off command passed all
  seven configurations under the release bars (30 or 31 checks each, DRC,
  LVS, coverage and mutants included), views and every own check passed,
  `make release-defs` found twelve DEFs equal to their hashes and caught
  eleven planted bytes, and `make signoff` failed on `make rate-256` alone.
  `make ci` passed in a clean clone of `f40e3ba` in 939 s.

## Closed at release 1.8

- Both reset mends in every configuration's RTL: the AXI4-Lite handshake
  registers take both synchronized resets, combined, on their asynchronous
  reset, and the clears' toggles and masks take the configuration reset from
  `clear_rst_n`, a register on `cfg_clk`. The block, ECO 1, the grade, the
  derivative and the low-power build are laid out again from them; the
  base keeps release 1.6's cells and DEF and is mended in metal from 12
  spares (`spares/resets.tcl`); ECO 2 keeps release 1.7's layout.
- `bus_resets` and `clear_resets` fail on each configuration's sources with
  the mend taken out (`unmended/`) and pass with it, and `make clear-paths`
  in each configuration's form shows every clear input timed from the clear
  reset register, `cfg_clk` to `cfg_clk`, with its fault run failing on the
  base before the mend (run 42).
- The block and ECO 1 keep release 1.1's frame (`flow/block/frame.txt`,
  `make frame-check`); the block and the derivative are finished by the
  timing ECO stage (`make finished`, `make 4windows-finished-X`).
- `make signoff` runs the rate with 256-point frames on every
  configuration, and `make rate-256` fails above 10 cycles per sample.
- In run 42 the sign-off command passed every check it ran on all seven
  configurations (25 each, verdict PARTIAL since coverage, mutants, DRC,
  LVS and faults were left out), with views and every own check passing
  once the clear paths check was mended at `2b6d039`; `make ci` passed in a
  clean clone of `1ded684` in 30 minutes.

## Open

- **Not signed off.** Two 256-point windows at decimations 16 and 128
  complete one sample in 16.00 cycles, not 10: a 256-word window buffer
  holds one 256-point frame, which can wait only R - 8 cycles for an engine
  held about 4,700 cycles, a limit of the required memories (`rate-256` in
  `signoff/pending`; `make signoff` fails on it).
- The derivative's droop of 9.998% leaves 0.5 pF of its 1,972 pF to spare
  (run 45): a change of its layout that raised its power by 0.03% would
  miss the target, so any new layout of it needs a new decap target.
- The droop figure is the specification's charge-sharing estimate of the
  average cycle; busier cycles droop further, and the slow corner's 10%
  droop lies below the voltage at which setup is signed off (see
  Decoupling in the specification).
- Release 1.8's release run (run 43) was stopped after the block, ECO 1
  and the low-power build had passed, so release 1.8 has no release
  verdict for the grade, the derivative, the base and ECO 2; release 1.9
  carries their DEFs but the grade's, and run 45 passed them.
- Power is 0.09 mW under the 34.16 mW goal on the base: a spare flop draws
  about 5.3 uW, so `clk` spare flops stand in 22 clusters, not in all 43
  (run 36).
- The spare flop is `sdfrbpq_1`, the design's own scan flop, not the plan's
  `sdfrbp_1`; 1.29% of logic cells lie beyond 140 um of a cluster.
- ECO 2's longest new connection is 439.7 um, beyond the plan's 400 um; its
  reset mend's is 434.0 um and the base's 430.4 um. One `cfg_clk` spare flop
  is left in ECO 2.
- The sign-off command counts one cell removed by the grade's timing ECO
  (8, 1 and 0), where the stage's own report counts none removed; the
  difference was not traced (run 45).
- Mutants 11 and 13 are caught only by probes that see inside the design;
  ECO 2's mutant 106 survives with no proof.
- The power check weighs the SRAMs' pin states as independent, so SRAM
  enables (about 0.37 mW) were left out (run 30).
- `clk` skew at the slow corner is 244 to 284 ps in the low-power build,
  base and ECO 2, under the own 300 ps limit.
- The derivative's bench leaves window 3 idle in some phases, its lockstep
  sees only logic shared with ECO 1, and its layout is not drop-in.
- The lockstep benches of the block and ECO 1 leave the handshake out from
  a reset's assertion until both copies agree, within 64 `clk` cycles, since
  their references take a core reset at the next `cfg_clk` edge.
- Test patterns of every configuration must come from its own scan netlist.
- Dynamic drop is not analysed; the IR figures rest on an assumed chip grid;
  the SRAM timing rests on the kit's Liberty views alone.
- The rebin 8 bank figures come from an own check; a sum of exactly
  0xFFFF_FFFF is reached by the bank-level bench only; one hold branch
  cannot be covered.
- ECO 1's former ECO stage (`eco/` scripts in `tools/`) and ECO 2's reset
  patches `eco2/resets*.patch` are no longer built; they ran last at
  `d76063c` (release 1.7).

## Building and testing

Required tools:

- the installed sign-off command `signoff`, which is the project's sign-off
- the synthesis, layout, simulation and equivalence tools and the flow scripts listed in `tools/README.rst`
- KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`
- Python 3.11 with pytest for the model tests

The test command, which CI runs, is:

    make ci

`make signoff` rebuilds every configuration from the committed files, writes
and checks its hand-off views, runs the sign-off command and the project's
own checks, and fails if any of them fails. `make signoff
SIGNOFF_ARGS=--release` applies the release bars. Every block target X runs on ECO 1 as `make eco-X`,
on the grade as `make grade-X`, on the derivative as `make 4windows-X`, on
the low-power build as `make lowpower-X` and on the base as `make spares-X`;
ECO 2 has `make eco2-layout`, `eco2-checks`, `eco2-signoff`,
`eco2-reset-tests` and `eco2-clear-paths`.
The block's layout is finished by the timing ECO stage: `make finished`,
and `make finished-X` runs target X on the finished layout. `make rate-256`
and its form for each configuration fail above 10 cycles per sample.
Other targets: `make final` (GDS), `make views`, `make test`, `make
lockstep`, `make scan-shift`, `make clock-report`, `make worst-paths`, `make
bank-figures`, `make rate-256`, `make droop`, `make release-defs` and `make
bench-run PLUSARGS=+test=NAME`. What `make ci` and `make signoff` run, and the other
targets, are listed in `runs/index.rst`. The integration notes are in
`doc/integration.rst`.
