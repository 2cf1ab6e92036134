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

The picture shows the routed layout of commit `bb4282f`: rows of window
buffers and FFT data memories in the west arm, the two accumulator banks back
to back in the foot, and the northeast quarter left to the chip's formatter.

## Targets and results

The design is **not signed off yet**: no single sign-off run has covered every
check on one layout. The figures below come from the runs named, on the
commits named.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, functional, slow corner | slack >= 0 at 7.5 ns | +0.841 ns | run 03 | `c733998` |
| Hold, both modes, fast corner | slack >= 0 | +0.072 ns | run 03 | `c733998` |
| Setup, scan shift, slow corner | slack >= 0 at 50 ns | +26.8 ns | run 03 | `c733998` |
| Transform time, 256 points | at most 4,800 cycles | 4,672 cycles | bench, workload run | `73fecf8` |
| Throughput, workload mix | at most 10 cycles per sample | 9.85 | bench, workload run | `73fecf8` |
| Standard cells | 64,000 planned, 96,000 at most | 39,461 | run 03 | `c733998` |
| Utilization over the L | 53% fixes the outline | 54.2% placed | run 02 | `c733998` |
| Static IR drop per rail | 3% (aim near 1%) | 0.14%, fed over every pin shape | run 03 | `c733998` |
| DRC (kit deck with extra rules), LVS | no marker, match | clean, match | run 03 | `c733998` |
| Skew within a clock | 300 ps (own limit) | 139 ps clk, 60 ps cfg_clk | run 04 | `bb4282f` |
| clk against cfg_clk at crossing registers | 150 ps (own limit) | -123 ps slow, -33 ps fast | run 04 | `bb4282f` |
| Scan shift through all eight chains | every chain | pass | run 04 | `bb4282f` |
| Control outputs known after each reset | no unknown | pass | reset check | `bb4282f` |
| Line and branch coverage | 90% each | 99.9% lines, 99.7% branches | sign-off coverage | `73fecf8` |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 90% (six survivors) | sign-off mutants | `73fecf8` |

Runs are recorded in `runs/` (`runs/index.rst` holds the table).

### Closed

- The whole RTL at full size passes its twelve bench runs under the sign-off
  command, with both figures printed.
- The routed layout of run 03 passed all 22 logic, timing, layout and deck
  checks of the sign-off command.
- The project's own checks pass: four-state reset check, scan shift through
  every chain, clock report, floorplan check.

### Open

- A whole sign-off run, function checks and gate-level simulation included,
  on one layout, and its `runs/signoff.csv`.
- IR drop fed where the chip's TopMetal2 straps cross ours (run 03 fed every
  TopMetal1 pin shape).
- Hand-off views (LEF, Liberty at slow and fast, SPEF, SDC) and the full
  `make signoff` rebuild.
- Six surviving mutants get sharper bench runs.
- RTL freeze, and with it the outline's area as a locked goal.

## Using the repository

Required tools: the installed sign-off command `signoff`, and the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`, with
OpenROAD-flow-scripts, Verilator, KLayout and the IHP SG13G2 PDK under
`$PDK_ROOT`. Python 3.11 with pytest runs the model tests.

The test command, which CI runs, is:

    make ci

It runs the model and script tests, the bench under the sign-off command,
the four-state reset check, synthesis and the flow through global placement
with its constraint, macro and supply checks, the floorplan check,
equivalence of the placed netlist with the RTL, and the early sign-off.

Other targets: `make final` (layout to GDS), `make scan-shift`,
`make clock-report`, `make layout-picture`, `make test`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `blumenau_spec` |
| `tb/` | self-checking top-level testbench and its port of the model |
| `model/` | bit-exact reference model and the frame-scheduling model |
| `tests/` | model and script tests, reset and scan benches, `cases/` |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | layout settings and hook scripts (floorplan, macros, pins, grid, scan, clock, routing) |
| `scripts/` | floorplan check, scan chain tracer, clock report |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script, versions and log excerpts |
