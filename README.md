# Blumenau-SPEC

Blumenau-SPEC is the multi-window tunable spectrometer core of a single-dish
line-survey back end. One 8-bit ADC stream is downconverted in three windows
(NCO, mixer, CIC decimator), the frames of each window are transformed on
two shared radix-2 FFT engines, and their power spectra are rebinned and
integrated in two accumulator banks, which flag every slot whose sums
clipped. Spectra leave on a 32-bit AXI4-Stream, and settings and status sit
behind AXI4-Lite. The core is hardened flat on IHP SG13G2 in an L-shaped
outline with seven SRAMs, and the chip places it twice, mirrored. Seven
configurations are built here: the block at 133 MHz (release 1.1), ECO 1 on
its layout (release 1.2), a 150 MHz grade in the same frame (release 1.3),
a four-window derivative with eight SRAMs in an outline of its own
(release 1.4), a low-power build of release 1.2 in release 1.1's frame
(release 1.5), and that build laid out again with 43 clusters of spare
cells, the base that the chip tapes out, with ECO 2 made from its spares in
metal and vias only (release 1.6). Release 1.7 mends two reset defects of
the configuration block in ECO 2's layout, from the same spares; the other
configurations keep them.

![Routed layout of ECO 2](runs/images/eco2_40.png)

ECO 2 with the reset mend on the spare-cell base (run 40): the windows in rows A and B, the FFT
memories in row F, the banks in the foot, the notch left to the chip. The
spares that ECO 2 and the mend took and their new wires are shaded, the free spares
lighter. The other layouts are in `doc/images/` and `runs/images/`.

## Releases

Each release is signed off from a clean checkout of its commit with `make
signoff SIGNOFF_ARGS=--release` and builds again from that commit.

| Release | Commit | Sign-off run | What it brought |
|---|---|---|---|
| 1.0 | `817e4ee` | 09 | clock gating throughout, the views check |
| 1.1 | `544e16d` | 11 | decap cells inside the block, 0.2 ns of input hold in the views, scan chains that start at their ports, every bench run passing in both simulators |
| 1.2 | `e0de69f` | 13 | the saturation flags (`SATURATED`, `PARAMS` revision 1), made as ECO 1 on the routed release 1.1 database, and the ECO stage |
| 1.3 | `cbdcce4` | 19 | the 150 MHz speed grade of release 1.2, laid out in full in release 1.1's frame, with a timing ECO stage; releases 1.1 and 1.2 rebuilt byte for byte |
| 1.3.1 | `421366f` | 25 | releases 1.1 to 1.3 unchanged to the byte (`make release-defs` now holds the grade too); the four-window derivative's first pass, signed off under the release bars (not a release of its own) |
| 1.4 | `cdf2f76` | 29 | the four-window derivative at its locked outline, with no split strap pair in its grid, its clocks balanced after routing and window 3 in every bench run that concerns it; all four configurations signed off in one release run, and `make release-defs` holding 1.1 to 1.4 |
| 1.5 | `29a596e` | 33 | a low-power build of release 1.2 at 33.79 mW on the workload (35.96 mW before), drop-in in release 1.1's frame, cycle-equal at every port |
| 1.6 | `8d4f7af` | 38 | the spare-cell base and ECO 2 (`DROPPED`, `PARAMS` revision 2) in metal only; a test for each surviving mutant; seven configurations in one release run, `make release-defs` holding 1.1 to 1.6 |
| 1.7 | `d76063c` | 41 | the reset mend in ECO 2's layout, in metal only (the AXI4-Lite handshake closed at either reset's assertion, both clears reset at one timed edge); the rate with 256-point frames measured and listed as a miss; seven configurations signed off in two lanes, `make release-defs` holding 1.1 to 1.7 |

## Targets and results

The block's, ECO 1's, the grade's and the derivative's figures stand at
release 1.4 (`cdf2f76`, run 29 rebuilt them to the byte), the low-power
build's at run 32, whose layout release 1.5 rebuilt to the byte. The base's
come from run 36 at commit `ce0e21f`, whose DEF release 1.6 (`8d4f7af`, run
38) rebuilt to the byte. ECO 2's come from run 40 at `403fb8b`, with the
reset mend, whose DEF release 1.7 (`d76063c`, run 41) rebuilt to the byte and
signed off with all seven configurations in 2 hours 19 minutes, and the rate
with 256-point frames from run 39. Later commits change documents and run
records only. Each column takes its figures from the run in its
heading unless a cell names another; notes on each row are in
`runs/index.rst`.

| Target | Limit | Block, 11 | ECO 1, 12 | 150 MHz, 18 | Four windows, 28 | Low power, 32 | Base, 36 | ECO 2, 40 |
|---|---|---|---|---|---|---|---|---|
| Setup, functional, slow | slack >= 0 | +0.844 ns | +0.524 ns | +0.627 ns | +0.866 ns | +0.834 ns | +0.651 ns | +0.651 ns |
| Accumulate loop, slow | slack >= 0 | +1.350 ns (12) | +1.239 ns | +0.971 ns | +1.557 ns | +1.350 ns | +1.315 ns | +1.296 ns |
| CIC integrator, FFT butterfly, slow | slack >= 0 | +0.842, +0.866 ns (09) | - | +0.649, +0.669 ns | +0.973, +0.865 ns | +0.990, +0.847 ns | +0.758, +0.728 ns | +0.758, +0.720 ns |
| Hold, both modes, fast | slack >= 0 | +0.075 ns | +0.074 ns | +0.056 ns | +0.061 ns | +0.049 ns | +0.051 ns | +0.051 ns |
| Setup, scan shift, slow | slack >= 0 at 50 ns | +25.71 ns | +25.63 ns | +25.82 ns | +25.65 ns | +25.55 ns | +25.46 ns | +24.85 ns |
| 256-point transform | at most 4,800 cycles | 4,672 | 4,672 | 4,672 | 4,672 | 4,672 | 4,672 | 4,672 |
| Workload mix, cycles per sample | at most 10 | 9.85 | 9.85 | 9.85 | 9.85 | 9.85 | 9.85 | 9.85 |
| Two windows at 256 points, cycles per sample | at most 10 | 16.00 (39) | 16.00 | 16.00 | 16.00 | 16.00 | 16.00 | 16.00 |
| Bank updates, rebin 8 | 1 per cycle, none lost | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 |
| Standard cells | at most 48,000 (four windows 67,500) | 38,345 | 38,517 | 38,874 | 43,731 | 37,453 | 37,453 | 37,475 |
| Outline, placed share of the L | 2,919,341 um2 (four windows 3,362,447) | 2,021.76 x 1,443.96 um, 54.3% | same box | same, 54.9% (15) | 2,169.60 x 1,549.80 um, 54.6% (21) | same box, 54.6% | same box, 55.0% | same box and cells |
| Clock gates, flops behind one | every group of 8 bits or more | 488, 97.2% | 489, 96.9% | 479, 96.9% | 516, 97.1% | 503, 96.9% | 503, 96.9% | 503, 96.8% |
| Decap, droop of the average cycle | at most 10% | 1,677 pF, 9.98% | 1,677 pF | 1,692 pF, 10.0% (16) | 1,972 pF, 9.91% (29) | 1,677 pF, 9.50% | 1,677 pF, 9.57% | 1,677 pF, 9.56% |
| Static IR drop, VDD, VSS | at most 3% with the chip | 0.115%, 0.109% | 0.115%, 0.108% | 0.225%, 0.132% | 0.117%, 0.104% | 0.117%, 0.103% | 0.105%, 0.105% | 0.106%, 0.105% |
| DRC with the kit's extra rules, LVS | clean, match | clean (10), match | clean, match | clean, match | clean, match | clean, match | clean, match | clean, match |
| Line, branch coverage | 90% each | 99.9%, 97.3% | 99.9%, 97.2% | 99.9%, 97.2% | 99.9%, 97.2% | 99.9%, 97.1% | 99.9%, 97.1% | 99.4%, 96.8% |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 90.0%, 100% (34) | 90.0%, 100% | 90.0%, 95.0% |
| Skew, clk and cfg_clk, slow | at most 300 ps | 155, 75 ps | 156, 233 ps | 225, 42 ps | 213, 59 ps | 287, 79 ps | 278, 53 ps | 284, 47 ps |
| clk against cfg_clk, slow, fast | at most 150 ps | -95, -26 ps | -107 ps, - | -51, -7 ps | +21, +16 ps | +35, +15 ps | +78, +40 ps | +80, +41 ps |
| Scan shift, reset check, views | every chain, no unknown, every item | pass | pass | pass | pass | pass | pass | pass |
| Bus closed at a reset's assertion, clears reset at one timed edge | both | no | no | no | no | no | no | yes |
| Ports equal to the earlier RTL | every cycle | the freeze's | release 1.1's | RTL is 1.2's | 1.2's, window 3 off | 1.2's | 1.5's | 1.5's but 0x004, 0x00C, handshake in resets |
| Frame equal to release 1.1's | equal | - | frozen | equal | own outline | equal, straps too | equal, straps too | equal; frozen to the base |
| Input hold in the views | at least 0.2 ns | 0.246 ns | 0.248 ns | 0.223 ns | 0.251 ns | 0.325 ns | 0.360 ns | 0.363 ns |
| Power, workload, typical | at most 34.16 mW (low power, base, ECO 2) | 35.70 mW | 35.96 mW | 40.60 mW | 41.64 mW | 33.79 mW | 34.07 mW | 34.02 mW |
| ECO cells added, removed, moved | ECO 1: 600, 300, 2,400; ECO 2: 0 each | - | 431, 197, 0 | 5, 0, 0 | - | - | - | 0, 0, 0 |

## Closed at release 1.7

- In ECO 2's layout the AXI4-Lite ready and valid outputs fall as either reset asserts, and both clears take a configuration reset from a register on `cfg_clk`, so a toggle and its mask reset at one timed edge; 13 spares in metal, equivalence and frozen checks passing (run 40).
- `bus_resets` and `clear_resets` fail on ECO 2's sources without the mend and pass with it, and `make eco2-clear-paths` fails on release 1.6's layout (run 40).
- The rate with 256-point frames is measured (run 39) and listed as a miss.
- All seven configurations passed the sign-off under the release bars in one run from a clean clone of `d76063c`, the own rows of `signoff/pending` leaving every verdict at SIGNOFF PASS, and `make release-defs` holds releases 1.1 to 1.7 (run 41).

## Open

- Two 256-point windows at decimations 16 and 128 complete one sample in 16.00 cycles, not 10: a 256-word window buffer holds one 256-point frame, which can wait only R - 8 cycles for an engine held about 4,700 cycles, a limit of the required memories (run 39, `rate-256` in `signoff/pending`).
- The block, ECO 1, the grade, the derivative, the low-power build and the base keep both reset defects: a core reset reaches the AXI4-Lite handshake at the next `cfg_clk` edge, and the clears' masks can take a configuration reset one edge after their toggles in silicon. The integration notes give the rules that avoid the first.
- Power is 0.09 mW under the 34.16 mW goal on the base: a spare flop draws about 5.3 uW, twice the plan's figure, so `clk` spare flops stand in 22 clusters, not in all 43 (run 36).
- The spare flop is `sdfrbpq_1`, the design's own scan flop, not the plan's `sdfrbp_1`; 1.29% of logic cells lie beyond 140 um of a cluster.
- ECO 2's longest new connection is 439.7 um, beyond the plan's 400 um; the reset mend's is 434.0 um. One `cfg_clk` spare flop is left.
- Mutants 11 and 13 are caught only by probes that see inside the design; ECO 2's mutant 106 survives with no proof.
- The power check weighs the SRAMs' pin states as independent, so SRAM enables (about 0.37 mW) were left out (run 30).
- `clk` skew at the slow corner is 278 to 287 ps in the low-power build, base and ECO 2, under the own 300 ps limit.
- The derivative's bench leaves window 3 idle in some phases, its lockstep sees only logic shared with release 1.2, and its layout is not drop-in.
- The releases' rails above the notch end 45 to 55 um past their last strap; the frame files must be written again if release 1.1's layout changes.
- The clock balance aims rest on few layouts: the derivative's on three, the low-power build's on run 31's trials.
- The grade's `scan_en` input hold is 23 ps above the own limit (run 18); the timing ECO has not closed a real miss.
- Test patterns of the grade, low-power build, base and ECO 2 must come from their own scan netlists.
- ECO 1's worst path is its own event path (+0.52 ns), its read-data cones copy four `scan_mode` multiplexers, and its `cfg_clk` skew is 233 ps.
- Dynamic drop is not analysed; the IR figures rest on an assumed chip grid; the SRAM timing rests on the kit's Liberty views alone.
- The rebin 8 bank figures come from an own check; a sum of exactly 0xFFFF_FFFF is reached by the bank-level bench only; one hold branch cannot be covered.
- `signoff/pending` holds, under the project's own keys, the surviving mutants and the rate with 256-point frames.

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
SIGNOFF_ARGS=--release` applies the release bars. Every block target X runs
on the grade as `make grade-X`, on the derivative as `make 4windows-X`, on
the low-power build as `make lowpower-X` and on the base as `make spares-X`;
ECO 2 has `make eco2-layout`, `eco2-checks`, `eco2-signoff`,
`eco2-reset-tests` and `eco2-clear-paths`.
Other targets: `make final` (GDS), `make views`, `make test`, `make
lockstep`, `make scan-shift`, `make clock-report`, `make worst-paths`, `make
bank-figures`, `make rate-256`, `make eco`, `make release-defs` and `make
bench-run PLUSARGS=+test=NAME`. What `make ci` and `make signoff` run, and the other
targets, are listed in `runs/index.rst`. The integration notes are in
`doc/integration.rst`.
