# Blumenau-SPEC

Blumenau-SPEC is the multi-window tunable spectrometer core of a single-dish
line-survey back end. One 8-bit ADC stream at 133 MHz is downconverted in
three windows (NCO, mixer, CIC decimator), frames of each window are
transformed on two shared radix-2 FFT engines, and their power spectra are
rebinned and integrated in two accumulator banks. Finished spectra leave on a
32-bit AXI4-Stream, and settings and status sit behind AXI4-Lite. The block is
hardened flat on IHP SG13G2, with about 38,000 standard cells, 488 clock
gates, 1,677 pF of decap cells and seven SRAM macros in an L-shaped outline,
and is placed twice on the chip, mirrored.

![Routed layout](doc/images/layout.png)

The routed layout of release 1.1 (runs 10 and 11, the same layout): window buffers in rows A and B
and the FFT data memories in row F of the west arm, the two accumulator banks
back to back in the foot, and the northeast quarter left to the chip's
formatter. Standard cells, decap cells and wires are drawn faint; the decap
map is in `runs/10_decoupling.rst`.

## Releases

Each release is signed off from a clean checkout of its commit with `make
signoff SIGNOFF_ARGS=--release`, and builds again from that commit.

| Release | Commit | Sign-off run | What it brought |
|---|---|---|---|
| 1.0 | `817e4ee` | 09 | clock gating throughout, the views check |
| 1.1 | `544e16d` | 11 | decap cells inside the block, 0.2 ns of input hold in the views, scan chains that start at their ports, every bench run passing in both simulators |

## Targets and results

**Release 1.1, signed off.** Release 1.1 is commit `544e16d`. `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of it rebuilt the block from RTL
to GDS and gave SIGNOFF PASS under the release bars (30 checks passed; frozen,
rebuilt, levels and faults not applicable), and every project check passed
(run 11). Later commits change only documents and run records.
Figures are those of run 11 unless a row names another run. The
records are in `runs/` (`runs/index.rst` holds the table).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, slow corner | slack >= 0 at 7.5 ns | +0.844 ns | 11 |
| Hold, both modes, fast corner | slack >= 0 | +0.075 ns | 11 |
| Setup, scan shift, slow corner | slack >= 0 at 50 ns | +25.71 ns | 11 |
| Transform time, 256 points | at most 4,800 cycles | 4,672 cycles | 11, bench workload run |
| Throughput, workload mix | at most 10 cycles per sample | 9.85 | 11, bench workload run |
| Bank updates, rebin 8, both engines on one bank | 1 per cycle, none lost | 1.00, 0 lost | 11, `make bank-figures` |
| Standard cells | 32,000 planned, 48,000 at most | 38,345 | 11 |
| Outline | 2,919,341 um2 at most (frozen box) | 2,021.76 x 1,443.96 um box, 2,919,341 um2; 54.3% placed over the L | 11 |
| Clock gating | every register group of 8 bits or more that holds | 488 gates; 97.2% of 6,413 flops behind a gate | 11, `make clock-gating` |
| Decoupling | droop of the average workload cycle at most 10% (own target, charge sharing) | 1,677 pF in 52,999 decap cells; 9.98% | 11, decap report |
| Static IR drop per rail | 3% with the chip, aim near 1% | 0.115% VDD, 0.109% VSS | 11 |
| DRC, LVS | no marker, match | clean, match | 11 |
| DRC with the kit's extra rules | no marker | clean (862 rules, M1.b among them) | 10 |
| Line and branch coverage | 90% each | 99.9%, 97.3% | 11 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 11 |
| Skew within a clock | 300 ps (own limit) | 155 ps clk, 75 ps cfg_clk (slow) | 11, `make clock-report` |
| clk against cfg_clk at crossing registers | 150 ps (own limit) | -95 ps slow, -26 ps fast | 11, `make clock-report` |
| Scan shift through all eight chains | every chain | pass; a cut chain fails | 11 |
| Control outputs known after each reset | no unknown | pass | 11 |
| Ports of the changed RTL against the frozen RTL | equal on every cycle | equal over 900,000 cycles | 11, `make lockstep` |
| Hand-off views as the chip reads them | every item | pass | 11, `make check-views` |
| Input hold in the views, beyond the uncertainty | 0.2 ns (own limit) | 0.246 ns at least (`scan_in[1]`, fast) | 11, `make check-views` |
| Power, workload run, typical corner | none | 35.70 mW, of it 50 uW leakage | 11 |

A `--release` run of a block over 10,000 cells leaves the kit's extra DRC
rules out, so they ran in run 10, on the same layout, without the release
bars.

### Closed in this release

- Decap cells inside the block (run 10): placed before detailed routing,
  next to clock gates and clock buffers, beside the SRAMs and in dense flop
  groups first, up to the 1,677 pF that the specification derives from the
  workload's switched charge and a 10% droop. Rule M1.b stays clean. The
  capacitance of each cell comes from the circuit simulator (`make
  decap-capacitance`).
- Input hold in the views: `scan_in[6]` had 4 ps because its chain began
  1,070 um from its pin and repair trusted a wire estimate 0.31 ns too slow.
  The chains now start and end near the scan ports, repair keeps 0.35 ns from
  the mean arrival, and the views check fails any input under 0.2 ns.
- `+test=mix256` passes in the four-state simulator: tuning words now come
  from a generator of their own, so every simulator draws the same case, and
  the enable gaps are set where the scheduling model has window 1 lose its
  frames. All twelve bench runs pass in both simulators.
- The integration notes give this release's power and IR figures and name
  their run, and each release is named by its commit in the table above.

### Open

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
  loads.
- The decap cells share the fill cells' LEF class, so an ECO that removes
  fill by class would remove them too (design review row R4-9).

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
the RTL, and the early sign-off.

`make signoff` rebuilds every stage from the committed files, writes the
hand-off views (`make views`: GDS, LEF, Liberty at slow and fast, scan
netlist, SPEF, SDC of each mode) and checks them as the chip reads them
(`make check-views`), runs the whole sign-off command and the project's own
checks, and fails if any of the three fails. `make signoff
SIGNOFF_ARGS=--release` applies the release bars. Other targets: `make final`
(layout to GDS), `make scan-shift`, `make clock-report`, `make worst-paths`,
`make congestion-map`, `make views-fault`, `make layout-picture`,
`make decap-picture`, `make decap-capacitance` (the decap cells'
capacitance and leakage in the circuit simulator), `make test`, `make
bench-run PLUSARGS=+test=NAME` (one bench run in the simulator) and `make
bank-figures`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `blumenau_spec` |
| `tb/` | self-checking top-level testbench and its port of the model |
| `model/` | bit-exact reference model and the frame-scheduling model |
| `tests/` | model and script tests, reset, scan and lockstep benches, the frozen RTL for the lockstep, `cases/` |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout settings and hook scripts (floorplan, macros, pins, grid, scan, clock, decap, routing) |
| `scripts/` | floorplan, views and clock gating checks, scan chain tracer, clock report, worst paths, decap cell simulation |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions and log excerpts |
