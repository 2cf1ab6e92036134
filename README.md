# Blumenau-SPEC

Blumenau-SPEC is the multi-window tunable spectrometer core of a single-dish
line-survey back end. One 8-bit ADC stream at 133 MHz is downconverted in
three windows (NCO, mixer, CIC decimator), frames of each window are
transformed on two shared radix-2 FFT engines, and their power spectra are
rebinned and integrated in two accumulator banks. Finished spectra leave on a
32-bit AXI4-Stream; settings and status sit behind AXI4-Lite. The block is
hardened flat on IHP SG13G2, with about 40,000 standard cells and seven SRAM
macros in an L-shaped outline, and is placed twice on the chip, mirrored.

![Routed layout](doc/images/layout.png)

The picture shows the routed layout: rows of window buffers and FFT data
memories in the west arm, the two accumulator banks back to back in the foot,
and the northeast quarter left to the chip's formatter.

## Targets and results

**Signed off.** `make signoff` in a clean checkout of commit `4bfe99c`
rebuilt the block from RTL to GDS and gave SIGNOFF PASS (30 checks passed),
and the project's own checks passed (run 06). The RTL is frozen at `73fecf8`
and the outline at `13af912`. Later commits change documents, the reset
check, the simulator command and the testbench; the flow's settings and
scripts are those of `4bfe99c`. Figures come from the runs named, which are
recorded in `runs/` (`runs/index.rst` holds the table).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, slow corner | slack >= 0 at 7.5 ns | +0.795 ns | 05 |
| Hold, both modes, fast corner | slack >= 0 | +0.061 ns | 05 |
| Setup, scan shift, slow corner | slack >= 0 at 50 ns | +26.5 ns | 05 |
| Transform time, 256 points | at most 4,800 cycles | 4,672 cycles | 05, bench workload run |
| Throughput, workload mix | at most 10 cycles per sample | 9.85 | 05, bench workload run |
| Standard cells | 64,000 planned, 96,000 at most | 39,461 | 05 |
| Outline | 53% at RTL freeze | 2,021.76 x 1,443.96 um box, 2,919,341 um2; 54.2% placed | 05 |
| Static IR drop per rail | 3% with the chip, aim near 1% | 0.121% VDD, 0.140% VSS | 05 |
| DRC with the extra rules, LVS | no marker, match | clean, match | 05 |
| Line and branch coverage | 90% each | 99.9%, 99.7% | 05 |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | 05 |
| Skew within a clock | 300 ps (own limit) | 139 ps clk, 60 ps cfg_clk | 06 |
| clk against cfg_clk at crossing registers | 150 ps (own limit) | -123 ps slow, -33 ps fast | 06 |
| Scan shift through all eight chains | every chain | pass; a cut chain fails | 06 |
| Control outputs known after each reset | no unknown | pass | 06 |
| Power, workload run | none | 63.7 mW | 05 |
| Bank updates, rebin 8, both engines on one bank | 1 per cycle, none lost | 1.00, 0 lost | 07, `make bank-figures` |

### Open

- The outline's area becomes a locked goal on `die_area_um2`
  (2,919,341 um2) once the specification's limits are updated.
- The IR figure rests on an assumed chip grid (TopMetal2 straps at a 75.6 um
  pitch, see `doc/integration.rst`); the chip must confirm it.
- The SRAM timing uses the kit's Liberty views at the slow and fast corners;
  no silicon or characterization of our own stands behind them.
- The views check fails on the views of the run 05 layout, so `make views`
  and `make signoff` now fail: the models' input hold constraints at the
  clock ports are positive (up to 1.197 ns at slow), and the short TopMetal1
  straps at the west and east edges do not mirror onto the other supply (see
  Views check in the integration notes).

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
that a planted difference fails), synthesis and the flow through global placement
with its constraint, macro and supply checks, the floorplan check,
equivalence of the placed netlist with the RTL, and the early sign-off.

`make signoff` rebuilds every stage from the committed files, writes the
hand-off views (`make views`: GDS, LEF, Liberty at slow and fast, scan
netlist, SPEF, SDC of each mode) and checks them as the chip reads them
(`make check-views`), runs the whole sign-off command and the project's own
checks. Other targets: `make final` (layout to GDS), `make scan-shift`,
`make clock-report`, `make views-fault`, `make layout-picture`, `make test`,
`make bench-run PLUSARGS=+test=NAME` (one bench run in the simulator) and
`make bank-figures`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `blumenau_spec` |
| `tb/` | self-checking top-level testbench and its port of the model |
| `model/` | bit-exact reference model and the frame-scheduling model |
| `tests/` | model and script tests, reset, scan and lockstep benches, `cases/` |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout settings and hook scripts (floorplan, macros, pins, grid, scan, clock, routing) |
| `scripts/` | floorplan check, scan chain tracer, clock report |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions and log excerpts |
