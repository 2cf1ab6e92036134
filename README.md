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
(release 1.3). A derivative with four windows and eight SRAMs, in a larger
outline of its own, has passed its first full pass to GDS and sign-off.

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

The four-window derivative (run 23, `make 4windows-layout-picture`): windows
2 and 3 share row B with a channel between them, in a box of 2,169.60 x
1,549.80 um, 7% wider and taller than the block's.

![Routed layout of the four-window derivative](doc/images/layout_4windows.png)

## Releases

Each release is signed off from a clean checkout of its commit with `make
signoff SIGNOFF_ARGS=--release`, and builds again from that commit; release
1.3.1's parts ran in clean clones of two earlier commits (run 25).

| Release | Commit | Sign-off run | What it brought |
|---|---|---|---|
| 1.0 | `817e4ee` | 09 | clock gating throughout, the views check |
| 1.1 | `544e16d` | 11 | decap cells inside the block, 0.2 ns of input hold in the views, scan chains that start at their ports, every bench run passing in both simulators |
| 1.2 | `e0de69f` | 13 | the saturation flags (`SATURATED`, `PARAMS` revision 1), made as ECO 1 on the routed release 1.1 database, and the ECO stage |
| 1.3 | `cbdcce4` | 19 | the 150 MHz speed grade of release 1.2, laid out in full in release 1.1's frame, with a timing ECO stage; releases 1.1 and 1.2 rebuilt byte for byte |
| 1.3.1 | `421366f` | 25 | releases 1.1 to 1.3 unchanged to the byte (`make release-defs` now holds the grade too); the four-window derivative's first pass, signed off under the release bars (not a release of its own) |

## Targets and results

**Release 1.3.1.** Release 1.3.1 is commit `421366f`: releases 1.1 to 1.3
unchanged to the byte, and the four-window derivative's first pass. Its
release sign-off (run 25) ran `make signoff SIGNOFF_ARGS=--release` in a
clean clone of `5328b72` beside the locked limits, which gave SIGNOFF PASS
for the block (30 checks) and for ECO 1 (31), every own check passing and
both `final.def` files equal to release 1.2's, and `make 4windows-signoff
SIGNOFF_ARGS=--release` in a clean clone of `9f3fd0b`, which gave SIGNOFF
PASS for the derivative (30, lock and record included) with its views and
every own check passing. The grade of `5328b72` carried the rails to the
notch-side strap and passed the sign-off command (31) but not its views
check (`scan_en` hold 0.187 ns), so `421366f` gave the grade back release
1.3's layout: `make release-defs` holds its DEFs to run 19's hashes, and its
figures below are release 1.3's. Apart from the grade's rails, no input of
any configuration differs between those clones and `421366f`; `make
signoff` was not run end to end at `421366f`. Later commits change documents and run records only.

The derivative (`signoff/blumenau_spec_4windows.toml`, `make 4windows-X`)
is release 1.2's function with four windows and eight SRAMs at 133 MHz, in
an outline derived again at 53% from its own synthesis and now fixed:
2,169.60 x 1,549.80 um, 3,362,446 um2 (run 20). Its first whole sign-off,
without the release bars (run 23), and its release run (run 25) passed every
check. It is not a release of its own: its locked limits hold no outline
goal yet. `make signoff` rebuilds and signs off release 1.1, ECO 1, the
grade and the derivative, with the project's own checks on each. The
records are in `runs/` (`runs/index.rst` holds the table).

| Target | Limit | Release 1.1 (133 MHz) | Release 1.2 (ECO, 133 MHz) | Grade 150 MHz | Four windows, first pass | Run |
|---|---|---|---|---|---|---|
| Setup, functional, slow corner | slack >= 0 at the grade's period | +0.844 ns | +0.524 ns | +0.627 ns (run 18) | +0.767 ns | 11, 12, 25, 23 |
| Accumulate loop, slow corner | slack >= 0 | +1.350 ns | +1.239 ns | +0.971 ns (run 18) | +1.554 ns | 12, 18, 23, `make worst-paths` |
| CIC integrator, FFT butterfly, slow | slack >= 0 | +0.842, +0.866 ns (run 09) | - | +0.649, +0.669 ns (run 18) | +0.767, +0.779 ns | 09, 18, 23 |
| Hold, both modes, fast corner | slack >= 0 | +0.075 ns | +0.074 ns | +0.056 ns (run 18) | +0.053 ns | 11, 12, 25, 23 |
| Setup, scan shift, slow corner | slack >= 0 at 50 ns | +25.71 ns | +25.63 ns | +25.82 ns (run 18) | +25.62 ns | 11, 12, 18, 23 |
| Transform time, 256 points | at most 4,800 cycles | 4,672 cycles | 4,672 cycles | 4,672 cycles | 4,672 cycles | 11, 12, 18, 23 |
| Throughput, workload mix | at most 10 cycles per sample | 9.85 | 9.85 | 9.85 | 9.85 (four windows, 16/64/64/128) | 11, 12, 18, 23 |
| Bank updates, rebin 8, both engines on one bank | 1 per cycle, none lost | 1.00, 0 lost | 1.00, 0 lost | 1.00, 0 lost | 1.00, 0 lost | 11, 12, 18, 23, `make bank-figures` |
| Standard cells | 32,000 planned, 48,000 at most (derivative: 45,000, 67,500) | 38,345 | 38,517 | 38,874 | 43,731 (synthesis 45,594 with buffers and ties) | 11, 12, 18, 20, 23 |
| Outline | 2,919,341 um2 at most (frozen box); derivative: derived at 53%, no goal yet | 2,021.76 x 1,443.96 um; 54.3% placed over the L | the same outline | the same outline; 54.9% placed over the L (own bound 55% +-5) | 2,169.60 x 1,549.80 um (3,362,446 um2); 54.6% placed over the L | 11, 12, 15, 20, 21 |
| Clock gating | every register group of 8 bits or more that holds | 488 gates; 97.2% of 6,413 flops behind a gate | 489 gates in the layout; 96.9% of 6,440 flops behind a gate | 479 gates; 96.9% of 6,440 flops behind a gate | 516 gates; 97.1% of 7,590 flops behind a gate | 11, 12, 18, 23, `make clock-gating` |
| Decoupling | droop of the average workload cycle at most 10% (own target, charge sharing) | 1,677 pF in 52,999 decap cells; 9.98% | 1,677 pF in the same cells, 482 of them moved | 1,692 pF, derived from the grade's power; 10.0% | 1,938 pF in 61,689 decap cells, derived from its power; 10.0% | 11, 12, 16, 22, 23 |
| Static IR drop per rail | 3% with the chip, aim near 1% | 0.115% VDD, 0.109% VSS | 0.115% VDD, 0.108% VSS | 0.225% VDD, 0.132% VSS (run 18) | 0.122% VDD, 0.153% VSS | 11, 12, 25, 23 |
| DRC, LVS | no marker, match | clean, match | clean, match | clean, match | clean, match | 11, 12, 25, 23 |
| DRC with the kit's extra rules | no marker | clean (862 rules) | clean (862 rules) | clean (862 rules, run 18) | clean (862 rules) | 10, 12, 18, 23 |
| Line and branch coverage | 90% each | 99.9%, 97.3% | 99.9%, 97.2% | 99.9%, 97.2% | 99.9%, 97.2% | 11, 12, 18, 23 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 93.3%, 100% | 11, 12, 18, 23 |
| Skew within a clock | 300 ps (own limit) | 155 ps clk, 75 ps cfg_clk (slow) | 156 ps clk, 233 ps cfg_clk (slow) | 225 ps clk, 42 ps cfg_clk (slow, run 18) | 179 ps clk, 70 ps cfg_clk (slow) | 11, 12, 25, 23, `make clock-report` |
| clk against cfg_clk at crossing registers | 150 ps (own limit) | -95 ps slow, -26 ps fast | -107 ps slow | -51 ps slow, -7 ps fast (run 18) | -92 ps slow, -38 ps fast | 11, 12, 18, 23 |
| Scan shift through all eight chains | every chain | pass; a cut chain fails | pass; a cut chain fails | pass; a cut chain fails | pass; a cut chain fails | 11, 12, 25, 23 |
| Control outputs known after each reset | no unknown | pass | pass | pass | pass | 11, 12, 25, 23 |
| Ports against the earlier RTL, every cycle | equal | equal to the freeze over 900,000 cycles | equal to release 1.1 over 900,000 cycles, 0x004 and 0x008 aside | the RTL is release 1.2's (no lockstep needed) | equal to release 1.2 over 900,000 cycles with window 3 off, reads of `PARAMS` and window 3 aside | 11, 12, 23, `make 4windows-lockstep` |
| Hand-off views as the chip reads them | every item | pass | pass; LEF pins and outline equal release 1.1's | pass; LEF pins and outline equal release 1.1's | pass, against its own box | 11, 12, 25, `make 4windows-views` |
| Frame: outline, macros, pins equal release 1.1's | equal | - | frozen by the sign-off | equal at placement, route and timing ECO; a planted move fails | - (an outline of its own) | 12, 25, `make grade-frame-check` |
| Input hold in the views, beyond the uncertainty | 0.2 ns (own limit) | 0.246 ns at least (`scan_in[1]`, fast) | 0.248 ns at least (`scan_in[1]`, fast) | 0.223 ns at least (`scan_en`, fast, run 18) | 0.240 ns at least (`scan_in[0]`, fast) | 11, 12, 25, 23 |
| Power, workload run, typical corner | none | 35.70 mW, of it 50 uW leakage | 35.96 mW, of it 50 uW leakage | 40.60 mW, of it 51 uW leakage | 41.35 mW, of it 58 uW leakage | 11, 12, 18, 23 |
| ECO: cells added, removed, moved | 600, 300, 2,400 at most (ECO 1 only) | - | 431, 197, 0 (482 decap cells moved, not counted) | timing ECO: 5, 0, 0 (5 decap cells moved, not counted; run 18) | - | 12, 25 |

A `--release` run of a block over 10,000 cells leaves the kit's extra DRC
rules out, so they ran in runs 10, 12, 18 and 23 without the release bars.

### Closed in this job

- The four-window derivative, first full pass (`make 4windows-X` for any
  block target X, `signoff/blumenau_spec_4windows.toml`): release 1.2's
  function with `NUM_WINDOWS` = 4 as patches of its own (`derivative/`),
  applied after ECO 1's, so `rtl/`, `tb/` and `eco/` are unchanged. Its
  whole sign-off passed every check in run 23 (28 passed, without the
  release bars), and every own check passed (the views after the fix below).
- Its outline, derived at 53% from its first synthesis and fixed in its
  settings: box 2,169.60 x 1,549.80 um, 3,362,446 um2, L 2,521,835 um2
  (run 20). Window 3 joins row B beside window 2; the floorplan check now
  compares the fill of the arm's two bands (51.2% and 47.0%).
- The bench patch keeps all twelve runs and drives window 3 (workload at four
  windows, rebin 8 on bank 1 from both engines, each reset with window 3
  active, four spectra queued behind a stopped stream, registers over 0x160
  to 0x17C); coverage 99.9% and 97.2%, mutants 93.3%.
- The lockstep of the derivative with window 3 off against release 1.2 fixed
  at three windows, with `PARAMS` shown as 0x1224 and 0x1223 and three
  planted faults (`make 4windows-lockstep-fault`).
- The scheduling model at four windows: the workload mix drop-free at 200
  random phases and started together, 9.846 cycles per sample, engine margin
  2,520 cycles per 128-point frame, and the 256-point envelope (see the
  specification's Throughput).
- IR feed points per outline: the block's list in `signoff/power_block.toml`
  (the block's drop unchanged, 0.115% and 0.109%), the derivative's written
  from its own layout into `signoff/power_4windows.toml`.
- The causes of the grade's `clk` skew and VDD drop (run 24). The skew comes
  from the grade's own tree shape and routing, so the flow keeps it. The drop
  comes from a flow defect: the strap next to the notch stands past the ends
  of the upper rows and no rail reaches it. `flow/notch_rails.tcl` carries
  those rails to it in the derivative (VDD 0.156% to 0.122%). The grade built
  with it (run 25) dropped 0.127% on VDD but left `scan_en` 0.187 ns of hold
  in its views, under the own 0.2 ns, so the grade keeps release 1.3's layout
  and its 0.225%, far under the limit.
- `make release-defs` also holds the grade's routed and timing-ECO DEFs to
  their hashes, with a planted byte of their own; release 1.1 and ECO 1 still
  rebuild byte for byte.
- The views check takes the outline from a named section of the
  specification, so the derivative's views are held to its own box; worst
  paths gained the scheduler grant, crossbar select and window counter read
  classes.
- CI adds the derivative's bench, flow through placement with its checks,
  equivalence and early sign-off. To stay near 20 minutes, the ECO's mutants
  moved from CI to `make signoff` (the ECO's whole sign-off runs them).

### Open

- The derivative's outline goal (`die_area_um2` of 3,362,446 um2) is not in
  its locked limits yet, so no bar holds its box; its release (1.4) follows
  once it is.
- The derivative's VSS drop is worst at the ends of the rows above the
  notch's south edge (0.153%), since no VSS strap stands in the notch's
  margin. The block, ECO 1 and the grade keep the notch gap on VDD, so that
  they rebuild exactly (0.115% and 0.225%); a grade with the rails needs hold
  repair on `scan_en`'s input path to the views' margin first (run 24).
- Four bench runs (`mix256`, `first_frame`, `buffer_share`, `reconfigure`)
  leave window 3 idle, and no bench run takes four windows at 256 points;
  the scheduling model covers that envelope. In the derivative's resets run
  window 1 runs at decimation 32, since four windows at the old settings
  would drop frames.
- The derivative's lockstep sees only shared logic: with window 3 off, a bug
  in window 3's own path shows in the bench alone.
- The derivative's scan chains and views are its own; nothing of its layout
  is drop-in for the releases' (see the integration notes).
- The grade's thinnest input hold in the views is `scan_en` at 0.223 ns
  beyond the uncertainty, 23 ps above the own limit; the grade's layout with
  the rails to the notch-side strap left it at 0.187 ns (run 25), which is
  why the grade kept release 1.3's layout. Its worst hold is into an
  engine's data SRAM at the fast corner, as in every configuration.
- The timing ECO has not been seen to close a real sign-off miss, since the
  grade had none; its endpoints were misses by the router's extraction only.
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
  must confirm the drop, in every configuration.
- The IR figure rests on an assumed chip grid (TopMetal2 straps at a 75.6 um
  pitch, see `doc/integration.rst`). The chip must confirm it.
- The SRAM timing uses the kit's Liberty views at the slow and fast corners.
  No characterization of our own stands behind them.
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
early sign-off; then, for the four-window derivative (`make 4windows-ci`),
the lock, design and bench checks on its configuration, its synthesis and
flow through global placement with the placement checks and their fault, the
floorplan check with the two bands' fill, equivalence of its placed netlist
and its early sign-off. It took 17 minutes in a clean clone with an
empty HOME at commit `421366f`, on an idle machine. The ECO's mutants run
in `make signoff` (the ECO's whole sign-off) rather than in CI, to keep CI
near 20 minutes.

`make signoff` rebuilds every stage from the committed files, writes the
hand-off views (`make views`: GDS, LEF, Liberty at slow and fast, scan
netlist, SPEF, SDC of each mode) and checks them as the chip reads them
(`make check-views`), runs the whole sign-off command and the project's own
checks, and fails if any of the three fails; it then does the same for the
ECO (`make eco-signoff`: `make eco`, `make eco-views`, the sign-off of
`blumenau_spec_eco1` and `make eco-checks`), holds both layouts to release
1.2's (`make release-defs`), and does the same for the grade (`make
grade-signoff`: the grade's flow and timing ECO, `make grade-views`, the
sign-off of `blumenau_spec_150mhz` and `make grade-checks`), then does the
same for the four-window derivative (`make 4windows-signoff`: its flow,
`make 4windows-views`, the sign-off of `blumenau_spec_4windows` and `make
4windows-checks`, which adds its lockstep against release 1.2). `make signoff
SIGNOFF_ARGS=--release` applies the release bars to all four. Every block
target X runs on the grade as `make grade-X` (its build folder is
`build/grade_150mhz`), and `make grade-finished-X` runs a check of the
finished layout on the timing ECO's database. In the same way `make
4windows-X` runs target X on the derivative (build folder `build/4windows`),
such as `make 4windows-final`, `make 4windows-scan-shift-fault` or `make
4windows-ir-sources`; `make 4windows-lockstep` and `make
4windows-lockstep-fault` are its own. Other targets: `make final`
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
| `eco/` | the RTL, bench and model change of ECO 1 (release 1.2), as patches; the 150 MHz grade and the derivative apply them too |
| `derivative/` | the four-window derivative's RTL and bench patches, applied after ECO 1's |
| `tb/` | self-checking top-level testbench and its port of the model |
| `model/` | bit-exact reference model and the frame-scheduling model |
| `tests/` | model and script tests, reset, scan and lockstep benches (the derivative's among them), the frozen RTL for the lockstep, `cases/` |
| `constraints/` | SDC of the functional and scan-shift modes; `grade_150mhz/` the grade's functional mode |
| `flow/` | layout settings and hook scripts (floorplan, macros, pins, grid, rails to the notch-side strap, scan, clock, decap, routing), the ECO stage, the timing ECO stage; `grade_150mhz/` the grade's settings and frame; `4windows/` the derivative's settings |
| `scripts/` | floorplan, views, frame and clock gating checks, scan chain tracer, clock report, worst paths, decap cell simulation, IR feed points, clock-sink and drop analysis |
| `signoff/` | sign-off configurations of the block, the ECO, the 150 MHz grade and the derivative, their shared settings, the IR feed points of each outline and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions and log excerpts |
