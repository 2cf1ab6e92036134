# Blumenau-SPEC

Blumenau-SPEC is the multi-window tunable spectrometer core of a single-dish
line-survey back end. One 8-bit ADC stream at 133 MHz is downconverted in
three windows (NCO, mixer, CIC decimator), frames of each window are
transformed on two shared radix-2 FFT engines, and their power spectra are
rebinned and integrated in two accumulator banks, which flag every slot whose
sums clipped. Finished spectra leave on a 32-bit AXI4-Stream, and settings
and status sit behind AXI4-Lite. The block is hardened flat on IHP SG13G2,
with about 38,000 standard cells, 489 clock gates, 1,677 pF of decap cells
and seven SRAM macros in an L-shaped outline, and is placed twice on the
chip, mirrored.

![Routed layout](doc/images/layout.png)

The routed layout of release 1.2 (run 12): window buffers in rows A and B
and the FFT data memories in row F of the west arm, the two accumulator banks
back to back in the foot, and the northeast quarter left to the chip's
formatter. Standard cells, decap cells and wires are drawn faint. Release 1.2
is release 1.1's layout with the saturation flags added as an ECO: the map of
its cells is in `runs/12_eco.rst`, the decap map in `runs/10_decoupling.rst`.

## Releases

Each release is signed off from a clean checkout of its commit with `make
signoff SIGNOFF_ARGS=--release`, and builds again from that commit.

| Release | Commit | Sign-off run | What it brought |
|---|---|---|---|
| 1.0 | `817e4ee` | 09 | clock gating throughout, the views check |
| 1.1 | `544e16d` | 11 | decap cells inside the block, 0.2 ns of input hold in the views, scan chains that start at their ports, every bench run passing in both simulators |
| 1.2 | `e0de69f` | 13 | the saturation flags (`SATURATED`, `PARAMS` revision 1), made as ECO 1 on the routed release 1.1 database, and the ECO stage |

## Targets and results

**Release 1.2, signed off.** Release 1.2 is commit `e0de69f`, release 1.1
with ECO 1. `make signoff SIGNOFF_ARGS=--release` in a clean checkout of it,
beside the locked limits, gave SIGNOFF PASS for the block (30 checks) and for
the ECO (31 checks, lock and record included), and every project check
passed on both (run 13, 69 minutes). Later commits change documents and run
records, and move the ECO's one command that only our router has into a hook
in `tools/`; `make eco` then gives the same `final.def` byte for byte.

`make signoff` rebuilds release 1.1 from RTL to GDS and signs it off
(`signoff/blumenau_spec.toml`), then runs the ECO on that database and signs
off the result (`signoff/blumenau_spec_eco1.toml`, with the same locked
limits, the layout frozen against release 1.1 and the ECO's own targets),
with the project's own checks on both. The figures below are those of run 11
for release 1.1 and of run 12 for the ECO (`make eco-signoff
SIGNOFF_ARGS=--record` in a clean worktree of `f13bc3f`, without the release
bars, SIGNOFF PASS with 29 checks), unless a row names another run; run 13
rebuilt both layouts byte for byte. The records are in `runs/`
(`runs/index.rst` holds the table).

| Target | Limit | Release 1.1 | Release 1.2 (ECO) | Run |
|---|---|---|---|---|
| Setup, functional, slow corner | slack >= 0 at 7.5 ns | +0.844 ns | +0.524 ns | 11, 12 |
| Accumulate loop, slow corner | slack >= 0 | +1.350 ns | +1.239 ns | 12, `make worst-paths` |
| Hold, both modes, fast corner | slack >= 0 | +0.075 ns | +0.074 ns | 11, 12 |
| Setup, scan shift, slow corner | slack >= 0 at 50 ns | +25.71 ns | +25.63 ns | 11, 12 |
| Transform time, 256 points | at most 4,800 cycles | 4,672 cycles | 4,672 cycles | 11, 12, bench workload run |
| Throughput, workload mix | at most 10 cycles per sample | 9.85 | 9.85 | 11, 12, bench workload run |
| Bank updates, rebin 8, both engines on one bank | 1 per cycle, none lost | 1.00, 0 lost | 1.00, 0 lost | 11, 12, `make bank-figures` |
| Standard cells (synthesis) | 32,000 planned, 48,000 at most | 38,345 | 38,517 | 11, 12 |
| Outline | 2,919,341 um2 at most (frozen box) | 2,021.76 x 1,443.96 um; 54.3% placed over the L | the same outline | 11, 12 |
| Clock gating | every register group of 8 bits or more that holds | 488 gates; 97.2% of 6,413 flops behind a gate | 489 gates in the layout; 96.9% of 6,440 flops behind a gate | 11, 12, `make clock-gating` |
| Decoupling | droop of the average workload cycle at most 10% (own target, charge sharing) | 1,677 pF in 52,999 decap cells; 9.98% | 1,677 pF in the same cells, 482 of them moved | 11, 12 |
| Static IR drop per rail | 3% with the chip, aim near 1% | 0.115% VDD, 0.109% VSS | 0.115% VDD, 0.108% VSS | 11, 12 |
| DRC, LVS | no marker, match | clean, match | clean, match | 11, 12 |
| DRC with the kit's extra rules | no marker | clean (862 rules) | clean (862 rules) | 10, 12 |
| Line and branch coverage | 90% each | 99.9%, 97.3% | 99.9%, 97.2% | 11, 12 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 93.3%, 100% | 11, 12 |
| Skew within a clock | 300 ps (own limit) | 155 ps clk, 75 ps cfg_clk (slow) | 156 ps clk, 233 ps cfg_clk (slow) | 11, 12, `make clock-report` |
| clk against cfg_clk at crossing registers | 150 ps (own limit) | -95 ps slow, -26 ps fast | -107 ps slow | 11, 12, `make clock-report` |
| Scan shift through all eight chains | every chain | pass; a cut chain fails | pass; a cut chain fails | 11, 12 |
| Control outputs known after each reset | no unknown | pass | pass | 11, 12 |
| Ports against the earlier RTL, every cycle | equal | equal to the freeze over 900,000 cycles | equal to release 1.1 over 900,000 cycles, 0x004 and 0x008 aside | 11, 12, `make lockstep`, `make eco-lockstep` |
| Hand-off views as the chip reads them | every item | pass | pass; LEF pins and outline equal release 1.1's | 11, 12, `make check-views`, `make eco-views` |
| Input hold in the views, beyond the uncertainty | 0.2 ns (own limit) | 0.246 ns at least (`scan_in[1]`, fast) | 0.248 ns at least (`scan_in[1]`, fast) | 11, 12 |
| Power, workload run, typical corner | none | 35.70 mW, of it 50 uW leakage | 35.96 mW, of it 50 uW leakage | 11, 12 |
| ECO: cells added | at most 600 (from the plan) | - | 431 | 12 |
| ECO: cells removed | at most 300 (from the plan) | - | 197 | 12 |
| ECO: cells moved | at most 2,400 (from the plan) | - | 0 (decap cells are not counted; 482 moved) | 12 |
| ECO: nets routed again | at most 1,500 (from the plan) | - | 1,163 | 12 |

A `--release` run of a block over 10,000 cells leaves the kit's extra DRC
rules out, so they ran in runs 10 and 12 without the release bars.

### Closed in this release

- The saturation flags: `SATURATED` (0x008) holds a sticky flag for each
  bank slot, set by the carry that clips a sum and cleared by writing 1; the
  clear crosses from `cfg_clk` as a toggle and acts in exactly one `clk`
  cycle, in which a clip wins. `PARAMS` reads 0x1223 (revision 1). The RTL,
  bench and model change is `eco/`; `rtl/` stays as released.
- The ECO stage (`make eco`): the patched RTL's new and changed registers
  and their cones go into the routed release 1.1 database, with the event
  registers on the existing clip net through one buffer, new cells in free
  sites near their logic, decap cells that give way put back, new flops on
  clock leaves beside their like and on chains of their clock, and one round
  of repair on the new nets on extracted wires. Every hand-off view comes
  from the ECO's database.
- The decap cells are never removed by class: the ECO takes out plain fill
  by master and makes again any decap cell that the repair takes (design
  review row R4-9).
- CI applies the patches and runs the ECO's bench, coverage and mutants, its
  early sign-off, a proof of its synthesis, the model tests, the lockstep
  against release 1.1 and the bank-level bench.

### Open

- The ECO's worst path is its own event path (+0.52 ns): the stage placed
  the event registers about 300 um from their decode gates, between those and
  the flags, because it weighs every data net alike. It meets with margin.
- The read-data cones copy the reset synchronizers' `scan_mode`
  multiplexers (four cells) instead of reading the synchronized resets; the
  equivalence check proves the result.
- `cfg_clk`'s skew grew from 75 to 233 ps (own limit 300 ps): the clear
  mask's flops arrive 0.2 ns early.
- Dynamic drop is not analysed. The decap amount rests on a charge-sharing
  estimate over the workload's average cycle. A 10% droop at the slow corner
  lies below the voltage at which setup is signed off, busier cycles (both
  banks reading and writing) droop further, and the SRAMs' keep-outs hold no
  decap (design review rows R4-1, R4-3 and R4-4). The chip's dynamic analysis
  must confirm the drop.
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
release 1.1 and the bank-level bench, each with its fault.

`make signoff` rebuilds every stage from the committed files, writes the
hand-off views (`make views`: GDS, LEF, Liberty at slow and fast, scan
netlist, SPEF, SDC of each mode) and checks them as the chip reads them
(`make check-views`), runs the whole sign-off command and the project's own
checks, and fails if any of the three fails; it then does the same for the
ECO (`make eco-signoff`: `make eco`, `make eco-views`, the sign-off of
`blumenau_spec_eco1` and `make eco-checks`). `make signoff
SIGNOFF_ARGS=--release` applies the release bars to both. Other targets: `make final`
(layout to GDS), `make scan-shift`, `make clock-report`, `make worst-paths`,
`make congestion-map`, `make views-fault`, `make layout-picture`,
`make decap-picture`, `make decap-capacitance` (the decap cells'
capacitance and leakage in the circuit simulator), `make eco` (the ECO's
database, views source and GDS), `make eco-picture`, `make eco-rerouted`,
`make eco-frozen` (writes the removed cells into the ECO's frozen
exceptions), `make eco-function`, `make test`, `make
bench-run PLUSARGS=+test=NAME` (one bench run in the simulator) and `make
bank-figures`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `blumenau_spec` (release 1.1) |
| `eco/` | the RTL, bench and model change of ECO 1 (release 1.2), as patches |
| `tb/` | self-checking top-level testbench and its port of the model |
| `model/` | bit-exact reference model and the frame-scheduling model |
| `tests/` | model and script tests, reset, scan and lockstep benches, the frozen RTL for the lockstep, `cases/` |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout settings and hook scripts (floorplan, macros, pins, grid, scan, clock, decap, routing), the ECO stage |
| `scripts/` | floorplan, views and clock gating checks, scan chain tracer, clock report, worst paths, decap cell simulation |
| `signoff/` | sign-off configurations of the block and of the ECO, their shared settings and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions and log excerpts |
