Run 09: release 1.0
===================

Release 1.0 is commit ``817e4ee``. A clone of the repository carries no
tag, so the commit alone names the release. In a fresh clone of that
commit, with an empty build folder, ``make signoff SIGNOFF_ARGS=--release``
rebuilt every stage from the committed files (synthesis, floorplan,
placement, clock tree, routing, GDS, the hand-off views and their check), ran
the whole sign-off command with the release bars, under which an open item
fails, and then ran the project's own checks. The sign-off command's run is
therefore both the release run and the sign-off of ``make signoff``.

Sign-off command
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 290 s
   PASS  routing      6 of 6 items passed, 426 s
   PASS  power        4 of 4 items passed, 483 s
   PASS  gatesim      24 of 24 items passed, 593 s
   PASS  lvs          11 of 11 items passed, 711 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  mutants      2 of 2 items passed, 918 s
   PASS  rtl          7 of 7 items passed, 1104 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_transform_cycles=4672 bench_cycles_per_sample=9.85 synth_cells=38345
   die_area_um2=2.9193e+06 core_area_um2=2.86e+06 cell_area_um2=7.7425e+05 wire_length_um=1.9708e+06
   power_mw=35.763 period_ns=7.5 setup_slack_ns=0.8431 hold_slack_ns=0.07002 timed_endpoints=33171
   exceptions=7 excepted_endpoints=18 max_delays_ns=3.75
   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other twelve checks (structure, placement, antenna, crossings, grid,
parasitics, electrical, corners, macros, exceptions, constrained, sdc) also
passed. The record check held the main figures to ``runs/signoff.csv``, which
run 08 wrote, and the routed ``final.def`` is the same, byte for byte, as run
08's. The whole run took 22 minutes on this machine, 15 of them in the
sign-off command.

The plain ``signoff run signoff/blumenau_spec.toml --release`` was then run
once more on the same build, on its own, and gave the same verdict with the
same figures in 23 minutes:

.. code-block:: text

   SIGNOFF PASS blumenau_spec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project's own checks
--------------------

``make signoff`` exits with the command's status, then that of the views
check, then that of the own checks. All three were 0.

================================ ===============================================
Check                            Result
================================ ===============================================
Views as the chip reads them     VIEWS PASS, every item; thinnest margin the hold
(``check-views``)                of ``scan_in[6]`` at fast, 4 ps; planted faults
                                 fail (``views-fault``)
Clock gating (``clock-gating``)  pass; 481 gates with registers behind them,
                                 5,095 of 6,413 flops behind a gate of their own
                                 enable, 6,233 behind a gate; the stripped group
                                 fails
Four-state reset check           pass on the RTL and on the routed netlist; both
                                 fail with the resets never asserted
Frozen RTL against git           the committed copy equals what git gives
Lockstep against the frozen RTL  six seeds, 900,000 clk and 450,000 cfg_clk
                                 cycles, every port equal; the planted fault
                                 stops at clk cycle 53,424
Rebin 8 bank figures             1.00 updates per cycle (944 of 944 cycles), 0
                                 lost (1,536 of 1,536 bins)
Floorplan                        54.2% over the L, 0 failures
Scan shift                       all eight chains pass (868 or 867 flops on
                                 ``clk``, 338 on ``cfg_clk``); the cut chain 3
                                 fails
Clock report, slow               skew 193 ps ``clk``, 61 ps ``cfg_clk``;
                                 ``clk`` minus ``cfg_clk`` -79 ps
Clock report, fast               skew 87 ps ``clk``, 29 ps ``cfg_clk``; -29 ps
================================ ===============================================


Worst paths
-----------

``make worst-paths`` on the layout and the sign-off parasitics of this run,
one session a corner. Setup at the slow corner, functional constraints:

.. code-block:: text

   class               slack ns  arrival ns  startpoint                                                endpoint
   all paths              0.842       8.004  u_window[2].u_ddc.integrator_i[0]$_DFF_PP0_/Q             u_window[2].u_ddc.integrator_i[81]$_DFF_PP0_/D
   accumulate loop        1.093       7.711  u_bank[1].u_accumulator.newest_match$_DFF_PP0_/Q          u_bank[1].u_accumulator.sum[29]$_DFFE_PP0P_/D
   CIC integrator         0.842       8.004  u_window[2].u_ddc.integrator_i[0]$_DFF_PP0_/Q             u_window[2].u_ddc.integrator_i[81]$_DFF_PP0_/D
   window buffer read     1.472       7.167  u_window[2].u_buffer.u_sram/A_DOUT[0]                     u_crossbar.captured[2][0]$_DFFE_PP0P_/D
   FFT butterfly          0.866       7.974  u_engine[0].u_fft.twiddle_cosine[10]$_DFFE_PP0P_/Q        u_engine[0].u_fft.cosine_high[22]$_DFFE_PP0P_/D
   clk to cfg_clk         4.012       4.621  u_scheduler.status_spectra[85]$_SDFFE_PP0P_/Q             u_config.s_axil_rdata[21]$_DFFE_PP0P_/D
   cfg_clk to clk         1.950       6.283  u_config.window_enable[1]$_DFFE_PP_/Q                     u_window[1].u_ddc.u_settings_gate.u_cell/GATE
   adc inputs             2.725       5.980  adc_data[0]                                               adc_sample[0]$_DFFE_PP0P_/D
   m_axis inputs          1.292       7.142  m_axis_tready                                             clockgate$_5/GATE
   m_axis outputs         2.357       3.342  u_stream.m_axis_tdest[0]$_DFFE_PP0P_/Q                    m_axis_tdest[0]
   s_axil inputs          3.454      12.777  s_axil_arvalid                                            u_config.s_axil_rdata[5]$_DFFE_PP0P_/D
   s_axil outputs         6.088       3.107  u_config.s_axil_rdata[25]$_DFFE_PP0P_/Q                   s_axil_rdata[25]
   SRAM write             5.380       3.697  u_bank[0].u_accumulator.address_channel[6]$_DFFE_PP0P_/Q  u_bank[0].u_sums.u_sram/A_ADDR[6]
   clock gate enable      1.292       7.142  m_axis_tready                                             clockgate$_5/GATE

   class               largest stages, ns
   all paths           0.449 u_window[2].u_ddc.integrator_i[0]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 0.279 _39067_ (sg13g2_a21o_1), 0.277 _38960_ (sg13g2_a21o_2)
   accumulate loop     0.376 u_bank[1].u_accumulator.newest_match$_DFF_PP0_ (sg13g2_sdfrbpq_1), 0.255 _51456_ (sg13g2_a22oi_1), 0.253 _51430_ (sg13g2_a21o_1)
   CIC integrator      0.449 u_window[2].u_ddc.integrator_i[0]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 0.279 _39067_ (sg13g2_a21o_1), 0.277 _38960_ (sg13g2_a21o_2)
   window buffer read  5.435 u_window[2].u_buffer.u_sram (RM_IHPSG13_1P_256x32_c2_bm_bist), 0.591 rebuffer2827 (sg13g2_buf_1)
   FFT butterfly       0.516 u_engine[0].u_fft.twiddle_cosine[10]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1), 0.468 _60586_ (sg13g2_nand2_1), 0.399 _60579_ (sg13g2_xor2_1)
   clk to cfg_clk      1.008 _48863_ (sg13g2_nand4_1), 0.525 _48855_ (sg13g2_a221oi_1), 0.416 u_scheduler.status_spectra[85]$_SDFFE_PP0P_ (sg13g2_sdfrbpq_1)
   cfg_clk to clk      0.558 u_config.window_enable[1]$_DFFE_PP_ (sg13g2_sdfrbpq_1), 0.427 rebuffer6834 (sg13g2_buf_1), 0.306 fanout7976 (sg13g2_buf_1)
   adc inputs          0.329 hold8445 (sg13g2_dlygate4sd1_1), 0.281 input2660 (sg13g2_buf_1), 0.174 _47657_ (sg13g2_a22oi_1)
   m_axis inputs       0.567 _32631_ (sg13g2_nor2_1), 0.375 rebuffer3447 (sg13g2_buf_1), 0.374 hold8400 (sg13g2_dlygate4sd2_1)
   m_axis outputs      0.847 u_stream.m_axis_tdest[0]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1), 0.498 output2768 (sg13g2_buf_1)
   s_axil inputs       0.627 hold8372 (sg13g2_dlygate4sd3_1), 0.620 _48320_ (sg13g2_nand2_1), 0.519 _48323_ (sg13g2_inv_1)
   s_axil outputs      0.749 u_config.s_axil_rdata[25]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1), 0.359 output2793 (sg13g2_buf_1)
   SRAM write          1.292 u_bank[0].u_accumulator.address_channel[6]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1), 0.226 rebuffer7163 (sg13g2_inv_1), 0.210 rebuffer7162 (sg13g2_inv_1)
   clock gate enable   0.567 _32631_ (sg13g2_nor2_1), 0.375 rebuffer3447 (sg13g2_buf_1), 0.374 hold8400 (sg13g2_dlygate4sd2_1)

Hold at the fast corner, the ten worst endpoints and the worst gate enable:

.. code-block:: text

   rank               slack ns  arrival ns  startpoint                                                endpoint
   1 hold                0.070       0.883  u_window[0].u_writer.buffer_write_data[25]$_DFFE_PP0P_/Q  u_window[0].u_buffer.u_sram/A_DIN[25]
   2 hold                0.075       0.889  u_window[0].u_writer.buffer_write_data[17]$_DFFE_PP0P_/Q  u_window[0].u_buffer.u_sram/A_DIN[17]
   3 hold                0.076       0.889  u_window[0].u_writer.buffer_write_data[4]$_DFFE_PP0P_/Q   u_window[0].u_buffer.u_sram/A_DIN[4]
   4 hold                0.080       0.891  u_window[0].u_writer.buffer_write_data[23]$_DFFE_PP0P_/Q  u_window[0].u_buffer.u_sram/A_DIN[23]
   5 hold                0.081       0.890  u_window[1].u_writer.buffer_write_data[13]$_DFFE_PP0P_/Q  u_window[1].u_buffer.u_sram/A_DIN[13]
   6 hold                0.084       0.916  u_window[0].u_writer.buffer_write_data[31]$_DFFE_PP0P_/Q  u_window[0].u_buffer.u_sram/A_DIN[31]
   7 hold                0.088       0.893  u_window[1].u_writer.buffer_write_data[15]$_DFFE_PP0P_/Q  u_window[1].u_buffer.u_sram/A_DIN[15]
   8 hold                0.088       0.936  u_window[0].u_writer.buffer_write_data[28]$_DFFE_PP0P_/Q  u_window[0].u_buffer.u_sram/A_DIN[28]
   9 hold                0.088       0.935  u_window[0].u_writer.buffer_write_data[29]$_DFFE_PP0P_/Q  u_window[0].u_buffer.u_sram/A_DIN[29]
   10 hold               0.090       0.978  u_bank[1].u_accumulator.sum[24]$_DFFE_PP0P_/Q             u_bank[1].u_sums.u_sram/B_DIN[24]
   clock gate enable     0.238       0.897  u_bank[0].u_accumulator.data_valid$_DFF_PP0_/Q            clockgate$_26/GATE

What limits each class, and what we would try first at a 10% shorter period
(6.75 ns for ``clk`` and 13.5 ns for ``cfg_clk``). The layout was not rerun at
that period. Every path captured by ``clk`` loses 0.75 ns, and the AXI4-Lite
port paths lose 1.5 ns, since their 7.5 ns budgets do not scale.

=================== ================================================ ===========================================
Class               What limits it                                   First try at 6.75 ns
=================== ================================================ ===========================================
CIC integrator      the 41-bit carry of an integrator stage,          none needed at +0.09 ns; then a pipelined
(worst overall)     about 35 levels of ripple                        carry, split at bit 20
Accumulate loop     the forwarding select (``newest_match``) into    register the select a cycle earlier, as
                    all 32 bits ahead of the saturating add          the match itself is
Window buffer read  the SRAM's own 5.4 ns read time                  place the capture registers at the macro
                                                                     pins
FFT butterfly       the twiddle partial products, weak cells with    synthesize at the shorter period for a
                    slow edges                                       faster multiplier
clk to cfg_clk      the status read multiplexer into                 none needed
                    ``s_axil_rdata``
cfg_clk to clk      a window enable that fans out to the DDC         a buffer tree, or a copy of the enable
                    settings gate through buffers                    per window
ADC inputs          the 3.0 ns budget, the input buffer and the      none needed
                    hold delay cell
AXI4-Stream inputs  ``m_axis_tready`` into the stream output's       register ``tready`` before the gate's
                    clock gate, clocked about 1 ns early, with a     enable
                    hold delay cell on the way
AXI4-Stream outputs the output register's distance from its pin      place the output registers at the pins
AXI4-Lite ports     the fixed 7.5 ns budgets                         none needed
SRAM write          not limited for setup                            none needed
Clock gate enable   the gate's earlier clock (same path as the       as for AXI4-Stream inputs
                    AXI4-Stream input)
Hold, fast          window-buffer and bank SRAM data inputs, 70 to   more hold margin at the SRAM data pins
                    90 ps                                            (unchanged by the period)
=================== ================================================ ===========================================

Congestion
----------

``make congestion-map`` on this run's global route: no overflow on any layer
after the router's iterations, Metal2 at 31% and Metal3 at 26% of their
adjusted capacity. The picture is ``images/congestion_09.png`` (gcells from
50% shaded, the macros and the notch shown full).

.. image:: images/congestion_09.png

Final usage of global routing, from the router's log of the flow (no
overflow left after five rounds; the first routes overflowed on 3,337 gcell
edges):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   ---------------------------------------------------------------------------------------
   Metal1               0             0            0.00%             0 /  0 /  0
   Metal2          160525         50383           31.39%             0 /  0 /  0
   Metal3          269494         70653           26.22%             0 /  0 /  0
   Metal4          392160         79282           20.22%             0 /  0 /  0
   Metal5          498918         70478           14.13%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1321097        270796           20.50%             0 /  0 /  0

CI
--

``.ci/run`` in a shallow clone of ``93a74ba`` (the commit that added this
record), with an empty ``HOME``, passed in 9 minutes. Its ``make
equivalence`` proved the placed netlist equivalent to the RTL with
``scan_en`` held low.

Not checked
-----------

- Density is not checked by the sign-off deck run here, and the SRAMs are
  black boxes to DRC and LVS (the kit's views).
- The sign-off command's faults check has no project fault listed, and the
  levels and rebuilt checks do not apply to this flat block.
- The rebin 8 figures come from ``make bank-figures``, outside the sign-off
  command's bench, which may not reach inside the design.
- ``+test=mix256`` fails in the four-state simulator, as listed in the
  README, and passes in the sign-off command's bench.
- The path classes at 6.75 ns were not timed; the table above subtracts the
  shorter period from this run's slacks.
