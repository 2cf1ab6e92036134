# Blumenau-SPEC

Blumenau-SPEC is the multi-window tunable spectrometer core of a single-dish
line-survey back end. One 8-bit ADC stream at 133 MHz is downconverted in
three windows (NCO, mixer, CIC decimator), frames of each window are
transformed on two shared radix-2 FFT engines, and their power spectra are
rebinned and integrated in two accumulator banks. Finished spectra leave on a
32-bit AXI4-Stream, and settings and status sit behind AXI4-Lite. The block is
hardened flat on IHP SG13G2, with about 38,000 standard cells, 488 clock gates
and seven SRAM macros in an L-shaped outline, and is placed twice on the chip,
mirrored.

![Routed layout](doc/images/layout.png)

The routed layout of release 1.0 (run 09): window buffers in rows A and B
and the FFT data memories in row F of the west arm, the two accumulator banks
back to back in the foot, and the northeast quarter left to the chip's
formatter. Standard cells and wires are drawn faint.

## Targets and results

**Release 1.0, signed off.** Release 1.0 is commit `817e4ee`, tagged `v1.0`.
`make signoff SIGNOFF_ARGS=--release` in a clean checkout of it rebuilt the
block from RTL to GDS, gave SIGNOFF PASS under the release bars (30 checks
passed; frozen, rebuilt, levels and faults not applicable), and every project
check passed (run 09). A plain `signoff run signoff/blumenau_spec.toml
--release` on the same build gave the same verdict. Later commits change only
documents and run records.
Figures are those of run 09 unless a row names another run; run 08 holds the
before-and-after table of the clock gating change. The records are in `runs/`
(`runs/index.rst` holds the table).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, slow corner | slack >= 0 at 7.5 ns | +0.843 ns | 09 |
| Hold, both modes, fast corner | slack >= 0 | +0.070 ns | 09 |
| Setup, scan shift, slow corner | slack >= 0 at 50 ns | +25.95 ns | 09 |
| Transform time, 256 points | at most 4,800 cycles | 4,672 cycles | 09, bench workload run |
| Throughput, workload mix | at most 10 cycles per sample | 9.85 | 09, bench workload run |
| Bank updates, rebin 8, both engines on one bank | 1 per cycle, none lost | 1.00, 0 lost | 09, `make bank-figures` |
| Standard cells | 32,000 planned, 48,000 at most | 38,345 | 09 |
| Outline | 2,919,341 um2 at most (frozen box) | 2,021.76 x 1,443.96 um box, 2,919,341 um2; 54.2% placed over the L | 09 |
| Clock gating | every register group of 8 bits or more that holds | 488 gates; 97.2% of 6,413 flops behind a gate, 79.4% behind a gate of their own enable | 09, `make clock-gating` |
| Static IR drop per rail | 3% with the chip, aim near 1% | 0.11% VDD, 0.11% VSS | 09 |
| DRC with the extra rules, LVS | no marker, match | clean, match | 09 |
| Line and branch coverage | 90% each | 99.9%, 97.3% | 09 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 100% | 09 |
| Skew within a clock | 300 ps (own limit) | 193 ps clk, 61 ps cfg_clk (slow) | 09, `make clock-report` |
| clk against cfg_clk at crossing registers | 150 ps (own limit) | -79 ps slow, -29 ps fast | 09, `make clock-report` |
| Scan shift through all eight chains | every chain | pass; a cut chain fails | 09 |
| Control outputs known after each reset | no unknown | pass | 09 |
| Ports of the changed RTL against the frozen RTL | equal on every cycle | equal over 900,000 cycles | 09, `make lockstep` |
| Hand-off views as the chip reads them | every item | pass | 09, `make check-views` |
| Power, workload run | none | 35.8 mW (63.7 mW before clock gating) | 09 |

### Closed in this release

- Clock gating throughout (runs 08 and 09): gates inferred by synthesis for every
  shared enable of eight bits or more and instantiated in the RTL where
  synthesis left a multiplexer, every test enable on `scan_en`. The design
  review of the change is rows R3-1 to R3-9 of `doc/design_review.rst`.
- The outline of the freeze is a locked goal on `die_area_um2`, and the
  planned size is 32,000 cells.
- The views check (`make check-views`), the rebin 8 bank figures, the worst
  path of each class (`make worst-paths`) and the congestion map
  (`make congestion-map`).

### Open

- The IR figure rests on an assumed chip grid (TopMetal2 straps at a 75.6 um
  pitch, see `doc/integration.rst`). The chip must confirm it.
- The SRAM timing uses the kit's Liberty views at the slow and fast corners.
  No characterization of our own stands behind them.
- Three windows means seven SRAM macros, not the eight of the requirements'
  scope. The window count is the one nearest the planned 32,000 cells
  (run 01).
- `+test=mix256` fails in the four-state simulator (`make bench-run`): the
  run expects window 1 to lose a frame in the 16/32/128 mix, which depends on
  the random enable offsets, and the simulator draws other offsets than
  Verilator. It passes in the sign-off command's bench. The test stays as it
  is and this miss is listed until the expectation is tied to the offsets.
- The rebin 8 bank figures come from the project's own check
  (`make bank-figures`), not from the sign-off report, because the bench
  that the command runs may not reach inside the design.
- Two mutants survive without an effect at the ports (a power unit's head-tag
  load condition, a bank SRAM's port B enable), and the hold branch of the
  ADC input register cannot be covered, since its clock runs only while it
  loads (run 09).
- The thinnest margin of the views check is the hold of `scan_in[6]`, 4 ps
  beyond the 50 ps uncertainty at the fast corner (run 09).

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
`make test`, `make bench-run PLUSARGS=+test=NAME` (one bench run in the
simulator) and `make bank-figures`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `blumenau_spec` |
| `tb/` | self-checking top-level testbench and its port of the model |
| `model/` | bit-exact reference model and the frame-scheduling model |
| `tests/` | model and script tests, reset, scan and lockstep benches, the frozen RTL for the lockstep, `cases/` |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout settings and hook scripts (floorplan, macros, pins, grid, scan, clock, routing) |
| `scripts/` | floorplan, views and clock gating checks, scan chain tracer, clock report, worst paths |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions and log excerpts |
