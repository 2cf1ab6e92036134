Run 08: clock gating throughout
===============================

The frozen RTL gated only whole windows and whole FFT engines, five gates in
all, so a busy block clocked every register on every cycle. The change gates
every register group of eight bits or more that holds its value on some
cycles (Clock gating in the specification). Before it was made, the plan was
reviewed against the requirements and the specification alone. The nine
findings are rows R3-1 to R3-9 of the design review, and each has its fix or
reason there.

What changed
------------

- Synthesis infers a gate for every enable shared by eight bits or more
  (``tools/synth.tcl``). It would not gate behind the reset's delay limit, so
  synthesis alone times the reset release to each reset's clock
  (``RESETS_TIMED`` in ``constraints/func.sdc``).
- The RTL instantiates gates where synthesis left a multiplexer: the DDC
  settings, comb section and output, the frame writers, the configuration
  registers on ``cfg_clk``, the stream output's read state, the status
  counters and the ADC input register.
- Pipeline registers load only when their value is read: the FFT engine's
  twiddle-product and butterfly registers, the power units, the accumulator
  banks, the crossbar and the frame writers' buffer ports.
- The scan swap moves every inferred gate's test enable from its tie cell to
  ``scan_en``, and the placement checks trace every gate's test enable to
  the port (``make layout-checks-fault`` ties one low and must see it named).
- The layout repairs hold at the inputs with 0.2 ns to spare, and row pieces
  under 12 um at the strip ends are cut, so the grid has no short edge straps
  and the supply pins mirror exactly. Both came from the views check, not
  from the gating itself, and are in the same layout.

Measurement
-----------

"Before" is run 06 (commit ``4bfe99c``, the RTL of the freeze). "After" is
the layout built at commit ``5834509``, whose RTL, constraints, synthesis
script and flow settings are those of the release. Its sign-off ran every
check but DRC and LVS with ``--record`` (26 passed, IR failed on feed points
of the removed edge straps), and then power and IR again with the feed points
regenerated, and DRC with the kit's extra rules and LVS on their own (both
passed, 34 minutes). Run 09 repeats all of it from a clean checkout.

======================================== ================== ==================
Figure                                   Before (run 06)    After
======================================== ================== ==================
Clock gate cells                         5                  488 (441 inferred,
                                                            47 in the RTL)
Flops behind a gate of their own enable  0                  5,095 of 6,413
                                                            (79.4%)
Flops behind any gate                    3,208 (50.0%)      6,233 (97.2%)
Synthesized cells (at most 48,000)       39,461             38,345
Power, workload run, typical corner      63.7 mW            35.8 mW
Power of clock nets and gates            14.3 mW            8.1 mW
Power of sequential cells                35.8 mW            14.7 mW
Standard cell area                       774,533 um2        774,252 um2
Insertion delay of clk, mean, slow/fast  1.530 / 0.671 ns   1.783 / 0.765 ns
Skew of clk, slow/fast                   139 / 61 ps        193 / 87 ps
Skew of cfg_clk, slow/fast               60 / 26 ps         61 / 29 ps
clk minus cfg_clk at crossing registers  -123 / -33 ps      -79 / -29 ps
Setup, functional, slow                  +0.795 ns          +0.843 ns
Hold, both modes, fast                   +0.061 ns          +0.070 ns
Setup, scan shift, slow                  +26.5 ns           +25.95 ns
Static IR drop, VDD / VSS                0.121% / 0.140%    0.11% / 0.11%
DRC with the extra rules, LVS            clean, match       clean, match
Worst setup into a gate enable, slow     +3.610 ns          +1.292 ns
Worst hold into a gate enable, fast      not recorded       +0.238 ns
Utilization over the L                   54.2%              54.2%
Scan shift through every chain           pass               pass
Four-state reset check, RTL              pass               pass
Four-state reset check, routed netlist   not run            pass
Equivalence, netlist with RTL (sign-off) pass               pass
Lockstep, changed RTL against frozen     -                  equal on every
                                                            port, 900,000
                                                            cycles
======================================== ================== ==================

The power figure is the sign-off command's, from a simulation of the routed
netlist on the bench's workload run, so the gated clock nets carry their own
activity. The saving is in the flops (35.8 to 14.7 mW) and in the clock
nets (14.3 to 8.1 mW), since most registers now see a clock edge only on the
cycles that load them. It is not broken down by unit.

The gates deepen the clock tree by one or two levels. Insertion delay rose
by about 0.25 ns at slow and skew by about 50 ps, within the project's 300 ps.
The balance of ``cfg_clk`` against ``clk`` improved, since the configuration
registers now sit behind gates of their own. The worst gate enable is
``m_axis_tready`` into the stream output's gate: the gate is clocked about
1 ns before the registers below it, so its enable has that much less time.
The worst hold into a gate enable has 0.238 ns.

The utilization over the L is unchanged at 54.2% (the outline stays as fixed
at the freeze), and the standard cell area is within 0.1% of before: the
hold multiplexers that synthesis removed pay for the gates and the added
load conditions.

Checks seen to fail
-------------------

- ``make clock-gating-fault`` strips the gate of
  ``u_engine[0].u_power.input_real`` from a copy of the register record, and
  the gating check names that group.
- ``make layout-checks-fault`` ties one gate's test enable low in a copy of
  the placed layout, and the placement checks name the gate.
- ``make reset-check-netlist`` fails on the routed netlist with the resets
  never asserted.
- ``make lockstep-fault`` plants a comb step kept across a disable, and the
  lockstep bench stops on ``m_axis_tdata`` at clk cycle 53,424.

Weaknesses
----------

- Two mutants survive, both without an effect at the ports: ``head_valid``
  held low in a power unit's head-tag load condition (the tags are read only
  while ``head_valid``), and a bank SRAM's port B enable held high (the port
  then reads with nothing using the data).
- The hold branch of the ADC input register cannot be covered, because its
  clock runs only while its enable is set. Branch coverage fell from 99.7%
  to 97.3%.
- The lockstep bench changes its inputs on the falling clock edge only and
  never exercises scan.
