# Blumenau-SPEC

Blumenau-SPEC is the multi-window tunable spectrometer core of a single-dish
line-survey back end. One 8-bit ADC stream is downconverted in three windows
(NCO, mixer, CIC decimator), the frames of each window are transformed on
two shared radix-2 FFT engines, and their power spectra are rebinned and
integrated in two accumulator banks, which flag every slot whose sums
clipped. Spectra leave on a 32-bit AXI4-Stream, and settings and status sit
behind AXI4-Lite. The core is hardened flat on IHP SG13G2 in an L-shaped
outline with seven SRAMs, and the chip places it twice, mirrored. Five
configurations are built here: the block at 133 MHz (release 1.1), ECO 1 on
its layout (release 1.2), a 150 MHz grade in the same frame (release 1.3),
a four-window derivative with eight SRAMs in an outline of its own,
2,169.60 x 1,549.80 um (release 1.4), and a low-power build of release 1.2
in release 1.1's frame, drop-in for release 1.2's views (release 1.5).

![Routed layout of the block](runs/images/eco_12.png)

The routed layout of release 1.2 (run 12) holds the windows in rows A and B,
the FFT memories in row F and the banks in the foot, and leaves the notch to
the chip. ECO 1's cells are shaded. The grade's, the derivative's and the
low-power build's layouts are in `doc/images/`.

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
| 1.5 | `29a596e` | 33 | a low-power build of release 1.2 at 33.79 mW on the workload (35.96 mW before), drop-in in release 1.1's frame, cycle-equal at every port; all five configurations signed off in one release run, and `make release-defs` holding 1.1 to 1.5 |

## Targets and results

The block's, ECO 1's, the grade's and the derivative's figures stand at
release 1.4, commit `cdf2f76`, whose release run (run 29) rebuilt the block's,
ECO 1's and the grade's layouts to the byte. The low-power build's figures
come from run 32 at commit `3147c6f`, whose layout release 1.5 (commit
`29a596e`, run 33) rebuilt to the byte in one `make signoff
SIGNOFF_ARGS=--release` from a clean clone, which signed off all five
configurations in 96 minutes. Later commits change documents and run
records only.
Each column takes its figures from the run in its heading unless a cell
names another; the derivative's run 28 layout differs from release 1.4's
only in 34 pF more decap. Notes on each row are in `runs/index.rst`.

| Target | Limit | Block, run 11 | ECO 1, run 12 | 150 MHz, run 18 | Four windows, run 28 | Low power, run 32 |
|---|---|---|---|---|---|---|
| Setup, functional, slow | slack >= 0 | +0.844 ns | +0.524 ns | +0.627 ns | +0.866 ns | +0.834 ns |
| Accumulate loop, slow | slack >= 0 | +1.350 ns (run 12) | +1.239 ns | +0.971 ns | +1.557 ns | +1.350 ns |
| CIC integrator, FFT butterfly, slow | slack >= 0 | +0.842, +0.866 ns (run 09) | - | +0.649, +0.669 ns | +0.973, +0.865 ns | +0.990, +0.847 ns |
| Hold, both modes, fast | slack >= 0 | +0.075 ns | +0.074 ns | +0.056 ns | +0.061 ns | +0.049 ns |
| Setup, scan shift, slow | slack >= 0 at 50 ns | +25.71 ns | +25.63 ns | +25.82 ns | +25.65 ns | +25.55 ns |
| 256-point transform | at most 4,800 cycles | 4,672 | 4,672 | 4,672 | 4,672 | 4,672 |
| Workload mix, cycles per sample | at most 10 | 9.85 | 9.85 | 9.85 | 9.85 | 9.85 |
| Bank updates, rebin 8 | 1 per cycle, none lost | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 | 1.00, 0 |
| Standard cells | at most 48,000 (derivative 67,500) | 38,345 | 38,517 | 38,874 | 43,731 | 37,453 |
| Outline, placed share of the L | 2,919,341 um2 (derivative 3,362,447 um2) | 2,021.76 x 1,443.96 um, 54.3% | same box | same box, 54.9% (run 15) | 2,169.60 x 1,549.80 um, 54.6% (run 21) | same box, 54.6% |
| Clock gates, flops behind one | every group of 8 bits or more | 488, 97.2% | 489, 96.9% | 479, 96.9% | 516, 97.1% | 503, 96.9% |
| Decap, droop of the average cycle | at most 10% | 1,677 pF, 9.98% | 1,677 pF | 1,692 pF, 10.0% (run 16) | 1,972 pF, 9.91% (run 29) | 1,677 pF, 9.50% |
| Static IR drop, VDD, VSS | at most 3% with the chip | 0.115%, 0.109% | 0.115%, 0.108% | 0.225%, 0.132% | 0.117%, 0.104% | 0.117%, 0.103% |
| DRC, LVS | clean, match | clean, match | clean, match | clean, match | clean, match | clean, match |
| DRC, kit's extra rules | clean | clean (run 10) | clean | clean | clean | clean |
| Line, branch coverage | 90% each | 99.9%, 97.3% | 99.9%, 97.2% | 99.9%, 97.2% | 99.9%, 97.2% | 99.9%, 97.1% |
| Mutants caught | 85% of 30, 70% of 20 | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 86.7%, 100% |
| Skew, clk and cfg_clk, slow | at most 300 ps | 155, 75 ps | 156, 233 ps | 225, 42 ps | 213, 59 ps | 287, 79 ps |
| clk against cfg_clk, slow, fast | at most 150 ps | -95, -26 ps | -107 ps, - | -51, -7 ps | +21, +16 ps | +35, +15 ps |
| Scan shift, eight chains | every chain | pass | pass | pass | pass | pass |
| Control outputs known after reset | no unknown | pass | pass | pass | pass | pass |
| Ports equal to the earlier RTL | every cycle | the freeze's | release 1.1's | RTL is release 1.2's | release 1.2's, window 3 off | release 1.2's |
| Hand-off views | every item | pass | pass | pass | pass | pass |
| Frame equal to release 1.1's | equal | - | frozen | equal | own outline | equal, straps too |
| Input hold in the views | at least 0.2 ns | 0.246 ns | 0.248 ns | 0.223 ns | 0.251 ns | 0.325 ns |
| Power, workload, typical | at most 34.16 mW (low power) | 35.70 mW | 35.96 mW | 40.60 mW | 41.64 mW | 33.79 mW |
| ECO cells added, removed, moved | at most 600, 300, 2,400 | - | 431, 197, 0 | 5, 0, 0 | - | - |

## Closed at release 1.5

The detail, with the runs that show each item, is in `runs/index.rst`.

- A low-power build of release 1.2 draws 33.79 mW on the workload, 6.0% under release 1.2 and under its goal of 34.16 mW (run 32).
- Release 1.2's power is broken down by group and unit (run 30), and each change is named with its planned and measured saving in the specification.
- Its RTL equals release 1.2's at every port on every cycle of the workload and resets runs, with all 29 registers read back (`make lowpower-lockstep`).
- Its outline, macros, pins, supply straps and supply pins equal release 1.1's, and planted differences fail (`make lowpower-frame-check`).
- Every own check passes on it, the clock report after a balance aimed 150 ps later (runs 31, 32).
- All five configurations signed off in one release run from a clean clone, and `make release-defs` holds releases 1.1 to 1.5 (run 33).

## Open

- The power check weighs the SRAMs' pin states as independent, so SRAM enables on `WEN` and `REN` (about 0.37 mW) were left out (run 30).
- Four mutants of the low-power RTL survive, two of them new; their tests wait for the bench lock to lift (`tb/pending`).
- The low-power build's `clk` skew at the slow corner is 287 ps, 13 ps under the own limit, and its tree adds 0.39 ns of insertion delay.
- Some phases of the derivative's bench leave window 3 idle (run 27).
- The derivative's lockstep sees only the logic shared with release 1.2.
- Nothing of the derivative's layout is drop-in for the releases'.
- The releases' rails above the notch end 45 to 55 um past their last strap.
- The derivative's clock balance aim rests on three of its layouts, the low-power build's on run 31's trials.
- The grade's `scan_en` input hold is 23 ps above the own limit (run 18).
- The timing ECO has not yet closed a real sign-off miss.
- The grade's and the low-power build's test patterns must come from their own scan netlists.
- The frame files must be written again if release 1.1's layout changes.
- ECO 1's worst path is its own event path, at +0.52 ns (run 12).
- ECO 1's read-data cones copy four `scan_mode` multiplexers.
- ECO 1's `cfg_clk` skew grew from 75 to 233 ps (run 12).
- Dynamic drop is not analysed in any configuration.
- The IR figures rest on an assumed chip grid.
- The SRAM timing rests on the kit's Liberty views alone.
- The rebin 8 bank figures come from an own check, not the sign-off report.
- Two mutants survive in the other configurations, and one hold branch cannot be covered.
- A sum of exactly 0xFFFF_FFFF is reached by the bank-level bench only.
- `signoff/pending` holds no row; `tb/pending` holds only the surviving mutants, under the project's own keys.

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
on the grade as `make grade-X`, on the derivative as `make 4windows-X` and on
the low-power build as `make lowpower-X`.
Other targets: `make final` (GDS), `make views`, `make test`, `make
lockstep`, `make scan-shift`, `make clock-report`, `make worst-paths`, `make
bank-figures`, `make eco`, `make release-defs` and `make bench-run
PLUSARGS=+test=NAME`. What `make ci` and `make signoff` run, and the other
targets, are listed in `runs/index.rst`. The integration notes are in
`doc/integration.rst`.
