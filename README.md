# Blumenau-SPEC

Blumenau-SPEC is the multi-window tunable spectrometer core of a single-dish
line-survey back end. One 8-bit ADC stream at 133 or 150 MHz is downconverted in
three windows (NCO, mixer, CIC decimator), frames of each window are
transformed on two shared radix-2 FFT engines, and their power spectra are
rebinned and integrated in two accumulator banks, which flag every slot whose
sums clipped. Finished spectra leave on a 32-bit AXI4-Stream, and settings
and status sit behind AXI4-Lite. The block is hardened flat on IHP SG13G2,
with about 38,000 standard cells, 489 clock gates, 1,677 pF of decap cells
and seven SRAM macros in an L-shaped outline, and is placed twice on the
chip, mirrored. It comes in two speed grades with the same function, pins,
outline and macro positions: 133 MHz (releases 1.1 and 1.2) and 150 MHz
(release 1.3).

![Routed layout](doc/images/layout.png)

The routed layout of release 1.2 (run 12): window buffers in rows A and B
and the FFT data memories in row F of the west arm, the two accumulator banks
back to back in the foot, and the northeast quarter left to the chip's
formatter. Standard cells, decap cells and wires are drawn faint. Release 1.2
is release 1.1's layout with the saturation flags added as an ECO: the map of
its cells is in `runs/12_eco.rst`, the decap map in `runs/10_decoupling.rst`.
The 150 MHz grade of release 1.3 has the same outline, macros and pins
(run 18, `make grade-finished-layout-picture`):

![Routed layout of the 150 MHz grade](doc/images/layout_150mhz.png)

## Releases

Each release is signed off from a clean checkout of its commit with `make
signoff SIGNOFF_ARGS=--release`, and builds again from that commit.

| Release | Commit | Sign-off run | What it brought |
|---|---|---|---|
| 1.0 | `817e4ee` | 09 | clock gating throughout, the views check |
| 1.1 | `544e16d` | 11 | decap cells inside the block, 0.2 ns of input hold in the views, scan chains that start at their ports, every bench run passing in both simulators |
| 1.2 | `e0de69f` | 13 | the saturation flags (`SATURATED`, `PARAMS` revision 1), made as ECO 1 on the routed release 1.1 database, and the ECO stage |
| 1.3 | `cbdcce4` | 19 | the 150 MHz speed grade of release 1.2, laid out in full in release 1.1's frame, with a timing ECO stage; releases 1.1 and 1.2 rebuilt byte for byte |

## Targets and results

**Release 1.3, signed off.** Release 1.3 is commit `cbdcce4`. `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of it, beside the locked limits,
gave SIGNOFF PASS for the block (30 checks), for ECO 1 (31) and for the
150 MHz grade (31, lock and record included), every project check passed on
all three, and release 1.1's and ECO 1's `final.def` equal release 1.2's
byte for byte (run 19, 89 minutes). Later commits change documents and run
records only.

Release 1.3 adds a speed grade: release 1.2's function at
`clk` 150 MHz (6.666 ns) and `cfg_clk` 75 MHz, synthesized and laid out in
full in release 1.1's outline, macro positions and pins, so the chip swaps
its views without touching its floorplan. `make signoff` rebuilds release
1.1 from RTL to GDS and signs it off (`signoff/blumenau_spec.toml`), runs
ECO 1 on that database and signs off the result
(`signoff/blumenau_spec_eco1.toml`), holds both `final.def` files to release
1.2's hashes (`make release-defs`), then builds the grade and signs it off
(`signoff/blumenau_spec_150mhz.toml`, with the grade's locked limits), with
the project's own checks on each. Run 18 (`make grade-signoff
SIGNOFF_ARGS=--record` in a clean worktree of `c830d25`, without the release
bars) gave SIGNOFF PASS for the grade with 29 checks passed and every own
check passing. Release 1.1's figures are run 11's and the ECO's run 12's;
the layouts of both are unchanged to the byte. The records are in `runs/`
(`runs/index.rst` holds the table).

| Target | Limit | Release 1.1 (133 MHz) | Release 1.2 (ECO, 133 MHz) | Grade 150 MHz | Run |
|---|---|---|---|---|---|
| Setup, functional, slow corner | slack >= 0 at the grade's period | +0.844 ns | +0.524 ns | +0.627 ns | 11, 12, 18 |
| Accumulate loop, slow corner | slack >= 0 | +1.350 ns | +1.239 ns | +0.971 ns | 12, 18, `make worst-paths` |
| CIC integrator, FFT butterfly, slow | slack >= 0 | +0.842, +0.866 ns (run 09) | - | +0.649, +0.669 ns | 09, 18, `make grade-worst-paths` |
| Hold, both modes, fast corner | slack >= 0 | +0.075 ns | +0.074 ns | +0.056 ns | 11, 12, 18 |
| Setup, scan shift, slow corner | slack >= 0 at 50 ns | +25.71 ns | +25.63 ns | +25.82 ns | 11, 12, 18 |
| Transform time, 256 points | at most 4,800 cycles | 4,672 cycles | 4,672 cycles | 4,672 cycles | 11, 12, 18, bench workload run |
| Throughput, workload mix | at most 10 cycles per sample | 9.85 | 9.85 | 9.85 | 11, 12, 18, bench workload run |
| Bank updates, rebin 8, both engines on one bank | 1 per cycle, none lost | 1.00, 0 lost | 1.00, 0 lost | 1.00, 0 lost | 11, 12, 18, `make bank-figures` |
| Standard cells (synthesis) | 32,000 planned, 48,000 at most | 38,345 | 38,517 | 38,874 | 11, 12, 18 |
| Outline | 2,919,341 um2 at most (frozen box) | 2,021.76 x 1,443.96 um; 54.3% placed over the L | the same outline | the same outline; 54.9% placed over the L (own bound 55% +-5) | 11, 12, 15, 18 |
| Clock gating | every register group of 8 bits or more that holds | 488 gates; 97.2% of 6,413 flops behind a gate | 489 gates in the layout; 96.9% of 6,440 flops behind a gate | 479 gates; 96.9% of 6,440 flops behind a gate | 11, 12, 18, `make clock-gating` |
| Decoupling | droop of the average workload cycle at most 10% (own target, charge sharing) | 1,677 pF in 52,999 decap cells; 9.98% | 1,677 pF in the same cells, 482 of them moved | 1,692 pF in 53,648 decap cells, derived from the grade's power; 10.0% | 11, 12, 16, 18 |
| Static IR drop per rail | 3% with the chip, aim near 1% | 0.115% VDD, 0.109% VSS | 0.115% VDD, 0.108% VSS | 0.225% VDD, 0.132% VSS | 11, 12, 16, 18 |
| DRC, LVS | no marker, match | clean, match | clean, match | clean, match | 11, 12, 18 |
| DRC with the kit's extra rules | no marker | clean (862 rules) | clean (862 rules) | clean (862 rules) | 10, 12, 18 |
| Line and branch coverage | 90% each | 99.9%, 97.3% | 99.9%, 97.2% | 99.9%, 97.2% | 11, 12, 18 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 11, 12, 18 |
| Skew within a clock | 300 ps (own limit) | 155 ps clk, 75 ps cfg_clk (slow) | 156 ps clk, 233 ps cfg_clk (slow) | 225 ps clk, 42 ps cfg_clk (slow) | 11, 12, 18, `make clock-report` |
| clk against cfg_clk at crossing registers | 150 ps (own limit) | -95 ps slow, -26 ps fast | -107 ps slow | -51 ps slow, -7 ps fast | 11, 12, 18, `make clock-report` |
| Scan shift through all eight chains | every chain | pass; a cut chain fails | pass; a cut chain fails | pass; a cut chain fails | 11, 12, 18 |
| Control outputs known after each reset | no unknown | pass | pass | pass | 11, 12, 18 |
| Ports against the earlier RTL, every cycle | equal | equal to the freeze over 900,000 cycles | equal to release 1.1 over 900,000 cycles, 0x004 and 0x008 aside | the RTL is release 1.2's (no lockstep needed) | 11, 12, `make lockstep`, `make eco-lockstep` |
| Hand-off views as the chip reads them | every item | pass | pass; LEF pins and outline equal release 1.1's | pass; LEF pins and outline equal release 1.1's | 11, 12, 18, `make check-views`, `make grade-views` |
| Frame: outline, macros, pins equal release 1.1's | equal | - | frozen by the sign-off | equal at placement, route and timing ECO; a planted move fails | 12, 18, `make grade-frame-check` |
| Input hold in the views, beyond the uncertainty | 0.2 ns (own limit) | 0.246 ns at least (`scan_in[1]`, fast) | 0.248 ns at least (`scan_in[1]`, fast) | 0.223 ns at least (`scan_en`, fast) | 11, 12, 18 |
| Power, workload run, typical corner | none | 35.70 mW, of it 50 uW leakage | 35.96 mW, of it 50 uW leakage | 40.60 mW, of it 51 uW leakage | 11, 12, 18 |
| ECO: cells added, removed, moved | 600, 300, 2,400 at most (ECO 1 only) | - | 431, 197, 0 (482 decap cells moved, not counted) | timing ECO: 5, 0, 0 (5 decap cells moved, not counted) | 12, 17, 18 |
| ECO: nets routed again | 1,500 at most (ECO 1 only) | - | 1,163 | 9 | 12, 18 |

A `--release` run of a block over 10,000 cells leaves the kit's extra DRC
rules out, so they ran in runs 10, 12 and 18 without the release bars.

### Closed in this release

- The 150 MHz grade (`make grade-X` for any block target X): release 1.2's
  RTL synthesized and laid out at 6.666 ns with the block's settings plus
  only its netlist, constraints, frame, floorplan check bound and decap
  target. It met every sign-off check at its first route; no RTL change was
  needed. Synthesis at the grade's period added 0.9% of cells and brought
  the CIC integrator and the butterfly 0.7 ns earlier (runs 14 and 15).
- The frame: macro positions and all 174 signal pins come from a file written
  from release 1.1's routed DEF (`make grade-frame`), and `make
  grade-frame-check` and `make grade-lef-compare` hold the grade's DEFs and
  LEF to release 1.1's, each with a planted fault.
- The grade's constraints are the block's with only the two clocks changed,
  every port budget still in nanoseconds (`make grade-constraints-check`).
- Power 40.60 mW at 150 MHz; the decap target derived again from it
  (1,692 pF, droop 10.0%) and placed in the outline with room left.
- A scripted timing ECO stage on the routed database (`make
  grade-timing-eco`), one corner a pass and with the sign-off's functional
  constraints; on the grade it added five hold buffers and moved nothing
  else.
- `make worst-paths-early` reads the path classes after synthesis and after
  placement; the routed report gains a bank read class.
- Release 1.1 and ECO 1 rebuild to the same `final.def` as release 1.2
  (`make release-defs`, a planted byte fails).
- CI adds the grade: the bench on its configuration, its flow through global
  placement with the placement, floorplan, frame and constraints checks,
  equivalence of its placed netlist and its early sign-off.

### Open

- The grade's thinnest input hold in the views is `scan_en` at 0.223 ns
  beyond the uncertainty, 23 ps above the own limit, and its worst hold is
  +0.056 ns into an engine's data SRAM at the fast corner.
- `clk`'s skew in the grade is 225 ps at the slow corner (own limit 300 ps),
  against 156 ps in the block; the cause was not analysed.
- The grade's static drop on VDD (0.225%) is about twice the block's; its
  worst point is a repair buffer beside the notch's west edge, and why the
  drop concentrates there was not analysed. It is far under the limit.
- The timing ECO had one real endpoint to mend on the grade, by the router's
  extraction only; the stage has not been seen to close a sign-off miss,
  since the grade had none.
- The grade's scan chains are stitched by its own placement, so test
  patterns must come from its own scan netlist.
- The frame file is generated and committed; if release 1.1's layout ever
  changes, `make grade-frame-check` fails until the frame is written again.
- The ECO's worst path is its own event path (+0.52 ns): the stage placed
  the event registers about 300 um from their decode gates, between those and
  the flags, because it weighs every data net alike. It meets with margin.
- The read-data cones copy the reset synchronizers' `scan_mode`
  multiplexers (four cells) instead of reading the synchronized resets; the
  equivalence check proves the result.
- `cfg_clk`'s skew in the ECO grew from 75 to 233 ps (own limit 300 ps): the
  clear mask's flops arrive 0.2 ns early.
- Dynamic drop is not analysed. The decap amount rests on a charge-sharing
  estimate over the workload's average cycle. A 10% droop at the slow corner
  lies below the voltage at which setup is signed off, busier cycles (both
  banks reading and writing) droop further, and the SRAMs' keep-outs hold no
  decap (design review rows R4-1, R4-3 and R4-4). The chip's dynamic analysis
  must confirm the drop, at either grade.
- The IR figure rests on an assumed chip grid (TopMetal2 straps at a 75.6 um
  pitch, see `doc/integration.rst`). The chip must confirm it.
- The SRAM timing uses the kit's Liberty views at the slow and fast corners.
  No characterization of our own stands behind them.
- Three windows means seven SRAM macros, not the eight of the requirements'
  scope. The window count is the one nearest the planned 32,000 cells
  (run 01).
- The rebin 8 bank figures come from the project's own check
  (`make bank-figures`), not from the sign-off report, because the bench
  that the command runs may not reach inside the design.
- Two mutants survive without an effect at the ports (a power unit's head-tag
  load condition, a bank SRAM's port B enable), and the hold branch of the
  ADC input register cannot be covered, since its clock runs only while it
  loads. The sign-off's draw placed no mutant in the ECO's logic; nine made
  by hand were caught.
- A sum of exactly 0xFFFF_FFFF and a clip at a chosen `clk` edge are beyond
  the ports' reach in a bench run; the bank-level bench covers them.
- No `signoff/pending` or `tb/pending` row: nothing fails.

## Using the repository

Required tools: the installed sign-off command `signoff`, and the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD-flow-scripts, Verilator, KLayout and the IHP SG13G2 PDK under
`$PDK_ROOT`. Python 3.11 with pytest runs the model tests.

The test command, which CI runs, is:

    make ci

It runs the model and script tests, the bench under the sign-off command,
the four-state reset check, the lockstep comparison of the working RTL with
the RTL of the freeze (`make lockstep`, with `make lockstep-fault` showing
that a planted difference fails), the rebin 8 bank figures, synthesis with
the clock gating check and its fault run, the flow through global placement
with its constraint, macro, supply and gate test enable checks (and a fault
run of the last), the floorplan check, equivalence of the placed netlist with
the RTL, and the early sign-off; then, for the ECO, the patched sources'
bench, coverage and mutants under the sign-off command, their early
sign-off, a proof of their synthesis, the model tests, the lockstep against
release 1.1 and the bank-level bench, each with its fault; then, for the
150 MHz grade (`make grade-ci`), the lock, design and bench checks of the
sign-off command on the grade's configuration (the same bench and RTL as the
ECO's, under the grade's clocks), its flow through global placement with the
placement checks and their fault, the floorplan check with the grade's own
bound, the frame check against the committed frame with its fault, the
constraints check, equivalence of the placed netlist with the RTL and the
early sign-off. It takes about 15 minutes.

`make signoff` rebuilds every stage from the committed files, writes the
hand-off views (`make views`: GDS, LEF, Liberty at slow and fast, scan
netlist, SPEF, SDC of each mode) and checks them as the chip reads them
(`make check-views`), runs the whole sign-off command and the project's own
checks, and fails if any of the three fails; it then does the same for the
ECO (`make eco-signoff`: `make eco`, `make eco-views`, the sign-off of
`blumenau_spec_eco1` and `make eco-checks`), holds both layouts to release
1.2's (`make release-defs`), and does the same for the grade (`make
grade-signoff`: the grade's flow and timing ECO, `make grade-views`, the
sign-off of `blumenau_spec_150mhz` and `make grade-checks`). `make signoff
SIGNOFF_ARGS=--release` applies the release bars to all three. Every block
target X runs on the grade as `make grade-X` (its build folder is
`build/grade_150mhz`), and `make grade-finished-X` runs a check of the
finished layout on the timing ECO's database. Other targets: `make final`
(layout to GDS), `make scan-shift`, `make clock-report`, `make worst-paths`,
`make congestion-map`, `make views-fault`, `make layout-picture`,
`make decap-picture`, `make decap-capacitance` (the decap cells'
capacitance and leakage in the circuit simulator), `make eco` (the ECO's
database, views source and GDS), `make eco-picture`, `make eco-rerouted`,
`make eco-frozen` (writes the removed cells into the ECO's frozen
exceptions), `make eco-function`, `make grade-timing-eco`, `make
grade-frame` (writes the grade's frame file from release 1.1's layout), `make
worst-paths-early`, `make test`, `make
bench-run PLUSARGS=+test=NAME` (one bench run in the simulator) and `make
bank-figures`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `blumenau_spec` (release 1.1) |
| `eco/` | the RTL, bench and model change of ECO 1 (release 1.2), as patches; the 150 MHz grade applies them too |
| `tb/` | self-checking top-level testbench and its port of the model |
| `model/` | bit-exact reference model and the frame-scheduling model |
| `tests/` | model and script tests, reset, scan and lockstep benches, the frozen RTL for the lockstep, `cases/` |
| `constraints/` | SDC of the functional and scan-shift modes; `grade_150mhz/` the grade's functional mode |
| `flow/` | layout settings and hook scripts (floorplan, macros, pins, grid, scan, clock, decap, routing), the ECO stage, the timing ECO stage; `grade_150mhz/` the grade's settings and frame |
| `scripts/` | floorplan, views, frame and clock gating checks, scan chain tracer, clock report, worst paths, decap cell simulation |
| `signoff/` | sign-off configurations of the block, the ECO and the 150 MHz grade, their shared settings and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions and log excerpts |
