Run 10: decoupling inside the block, and input hold in the views
================================================================

Release 1.0 had no decap cells. Placed after detailed routing, as fill, they
had broken rule M1.b of the kit's deck, so the rows held plain fill only and
the block's switching charge came from the cells' own capacitance and the
grid's. The views check also showed the hold of ``scan_in[6]`` only 4 ps
beyond the uncertainty at the fast corner, while the other inputs had about
0.16 to 0.25 ns.

This run is ``make signoff SIGNOFF_ARGS=--record`` in a clean worktree of
commit ``3f9d100``, outside the project's usual place, so the lock check had
nothing to compare (N/A). Every other check ran without the release bars,
which keeps the kit's extra DRC rules in. "Before" is release 1.0 built again
at ``00d18bf`` and signed off the same way. Its sign-off figures equal run
09's, and its skew row is run 09's clock report.

Decoupling
----------

``flow/decap.tcl`` runs before detailed routing. It cuts each row gap into
the widest decap cells that fit and fills the slots in order of what switches
near them, until the 1,677 pF of the specification stand (see Decoupling
there). The decap report of the flow:

.. code-block:: text

   group                        sg13g2_decap_8 sg13g2_decap_4  capacitance         area
                                     cells      cells           pF          um2
   by switching: clock               20416       3924        756.4       287778
   by switching: sram                 5511        423        193.3        73064
   by switching: flops                 386         69         14.2         5403
   by switching: other               19934       2336        713.0       270132
   by region: west arm, north        13909       2114        505.8       191998
   by region: west arm, south        17768       2666        645.5       245017
   by region: foot                   14570       1972        525.7       199363
   total                             46247       6752       1677.0       636377
   target 1677.0 pF, placed 1677.0 pF in 52999 cells, 9483 slots left to plain fill
   utilization over the L: cells and macros 55.8%, decap 29.1%, together 84.8%

The map below shades the decap cells. Plain fill is left in the quiet areas,
such as the west edge between rows A and B and the middle of the west arm.

.. image:: images/decap_10.png

A first layout with only this step added to release 1.0 (rounded cell
values, 33.8 and 17.1 fF, since corrected) routed with no violation and
passed DRC with the extra rules, LVS and the routing check, and its timing in
the flow's final report did not move. The decap cells placed before detailed
routing therefore keep M1.b clean, as the deck confirms here.

A planted target of 2,500 pF, more than the rows hold (1,990 pF), wrote
``DECAP SHORT`` into the report, which fails the final stage.

Input hold
----------

The cause was the scan chain, not the capture flop's clock. Chain 6 was the
top slice of one snake through all ``clk`` flops, so its first flop
(``u_window[0].u_ddc.comb_delay[163]``) sat 1,070 um north of its pin, and the
pins sat under the engines' strips on the south edge. The input buffer stood
1,288 um from the pin. Before routing, the estimate led that wire round the
closed layers of the strips and put its delay 0.31 ns above the routed value,
so hold repair saw +0.21 ns and added nothing. Routed, the flow's own final
report showed the path at -0.05 ns against its 0.2 ns port margin, and the
views kept 4 ps. ``scan_in[5]`` had the same cause on a shorter wire.

The fix:

- Each ``clk`` chain takes a vertical strip with a seventh of the flops, up
  its west half and down its east half, so both ends lie at the bottom.
- The scan ports moved from under the engines' strips to the open south edge
  just east of the clock pins, and the AXI4-Lite ports moved 380 um east.
- The views time inputs from the midpoint of the clock tree path, about
  0.12 ns before the mean register arrival that the constraints use at fast.
  Repair now works to 0.35 ns of port hold from the mean, and the views
  check fails any input below 0.2 ns. On the release 1.0 views it fails 14
  inputs (``scan_in[6]``, ``scan_in[5]``, the ADC bus and others).
- A first layout with these changes met setup by only 0.33 ns in the flow's
  final report. An 800 um net from an FFT engine's read register to a power
  unit stayed unbuffered on a ``_1`` flop (0.8 ns slew), because repair stops
  at zero slack. Repair now keeps 0.5 ns of setup in hand
  (``SETUP_SLACK_MARGIN``).

Ten thinnest margins of the views check, beyond the 50 ps uncertainty:

== ============================= ============================
#  Before (release 1.0)          After (run 10)
== ============================= ============================
1  fast hold ``scan_in[6]`` +0.004 fast hold ``scan_in[1]`` +0.246
2  fast hold ``scan_in[5]`` +0.058 fast hold ``scan_in[0]`` +0.247
3  slow hold ``scan_in[6]`` +0.065 fast hold ``scan_in[2]`` +0.296
4  fast hold ``scan_en`` +0.133    fast hold ``m_axis_tready`` +0.301
5  fast hold ``adc_data[2]`` +0.160 fast hold ``adc_data[5]`` +0.304
6  fast hold ``adc_data[6]`` +0.166 fast hold ``adc_data[0]`` +0.309
7  fast hold ``adc_data[1]`` +0.173 fast hold ``adc_data[2]`` +0.313
8  fast hold ``adc_data[4]`` +0.173 fast hold ``adc_data[7]`` +0.323
9  fast hold ``scan_in[4]`` +0.174  fast hold ``adc_data[6]`` +0.324
10 fast hold ``m_axis_tready`` +0.174 fast hold ``adc_data[4]`` +0.325
== ============================= ============================

Before and after
----------------

======================================== =================== ===================
Figure                                   Before (release 1.0) After (run 10)
======================================== =================== ===================
Decap cells                              0                   46,247 ``decap_8``,
                                                             6,752 ``decap_4``
Decap capacitance, slow corner           0                   1,677 pF
Decap area                               0                   636,377 um2
Droop of the average workload cycle,     not bounded         9.98%
charge sharing
Utilization over the L, placed           54.2%               54.3%
Utilization over the L, after the tree   55.5%               55.8%, 84.8% with
                                                             decap
Standard cell area (sign-off)            774,252 um2         781,311 um2
Wire length                              1,970,760 um        2,085,914 um
Power, workload run, typical corner      35.76 mW            35.70 mW
Leakage, typical corner                  10.5 uW             49.9 uW (39.3 uW in
                                                             decap cells)
Setup, functional, slow                  +0.843 ns           +0.844 ns
Hold, both modes, fast                   +0.070 ns           +0.075 ns
Setup, scan shift, slow                  +25.95 ns           +25.71 ns
Skew of clk, slow / fast                 193 / 87 ps         155 / 93 ps
clk minus cfg_clk, slow / fast           -79 / -29 ps        -95 / -26 ps
Static IR drop, VDD / VSS                0.114% / 0.114%     0.115% / 0.109%
DRC with the extra rules (862 rules,     clean               clean
M1.b among them)
LVS                                      match (120,722      match (125,046
                                         instances)          instances)
Thinnest input hold in the views, fast   +0.004 ns           +0.246 ns
Global route overflow after its rounds   0                   2 tracks on Metal2,
                                                             cleared by detailed
                                                             routing
======================================== =================== ===================

The droop row is ``C_sw / (C_sw + C_d)`` with ``C_sw`` from each run's power.
Leakage is the sum over the sign-off command's power report at its corner. The
decap cells leak 0.67 nA each at the typical corner in the circuit
simulation, 39 uW in all.

Own checks
----------

All passed: the views check (and its planted faults), clock gating and its
fault, the four-state reset check on the RTL and the routed netlist with
their faults, the frozen RTL against git, lockstep over six seeds (900,000
``clk`` cycles), the rebin 8 figures (1.00 updates per cycle, 0 lost), the
floorplan check (chains of 868 or 867 flops on ``clk`` and 338 on
``cfg_clk``), scan shift through all eight chains with the cut chain failing,
the clock report and the worst paths. The views netlist holds the 52,999
decap cells and no fill cell.

Every bench run also passes in the four-state simulator now, ``mix256``
included (``make bench-run`` for each of the twelve). Its window 1 loses 4 of
5 frames, as the scheduling model predicts for enable gaps of 128 to 512
cycles. At a gap of 700 cycles the model has window 1 lose none, and the
model test fails.

Not checked
-----------

- Dynamic drop. The droop figure is a charge-sharing estimate over an
  average cycle, and no dynamic analysis was run.
- Density is not checked by the deck run here, and the SRAMs are black boxes
  to DRC and LVS (the kit's views).
- The whole run took 59 minutes, with two other sign-off runs beside it.
  DRC with the extra rules took 56 of them.
