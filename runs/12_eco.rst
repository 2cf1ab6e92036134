Run 12: ECO 1, saturation flags, on the routed release 1.1 database
===================================================================

Release 1.2 adds a sticky saturation flag for each bank slot as an ECO on
the routed database of release 1.1 (see ECO 1 in the specification). This
run is ``make eco-signoff SIGNOFF_ARGS=--record`` in a clean worktree of
commit ``f13bc3f``, outside the project's usual place, so the lock check had
nothing to compare (N/A). It rebuilt release 1.1 from RTL to GDS, ran the
ECO stage, wrote and checked the ECO's views, ran the whole sign-off of
``blumenau_spec_eco1`` without the release bars (so the kit's extra DRC rules
ran) and the project's own checks on the ECO. The sign-off gave SIGNOFF PASS
with 29 checks passed (lock, rebuilt, levels and faults not applicable,
record written). Every own check passed. The run took 66 minutes, an hour of
it in the sign-off's DRC with the extra rules.

The routed layout of release 1.2 (``make layout-picture``) has the window
buffers in rows A and B and the FFT data memories in row F of the west arm,
the two accumulator banks back to back in the foot, and the northeast
quarter left to the chip's formatter. Standard cells, decap cells and wires
are drawn faint.

.. image:: ../doc/images/layout.png

What the ECO changed
--------------------

The equivalence run between the release's synthesis and the patched one
found one register whose next state differs, ``s_axil_rdata[12]`` (the
revision bit), and eight more read a new register (``s_axil_rdata[7:0]``).
With the 28 new registers (27 flops and the clear mask's clock gate) their
cones hold 357 logic cells. The event registers' cones end at each bank's
clip net, so the adder and the base mux are not copied. The ECO's report:

.. code-block:: text

   plain fill cells taken out: 26930
   registers added: 28, changed: 9, logic cells copied: 357
   cells removed with the cones that no longer drive anything: 197
   406 cells placed up to 68.5 um from their places; 463 decap cells gave way, put back up to 716.2 um away
   bank 1: the event registers read _20055_ (3 loads with the buffer) through eco1_clip_bank1_1
   bank 0: the event registers read _20364_ (6 loads with the buffer) through eco1_clip_bank0_1
   new clock leaf eco1_clock_leaf_0 on clknet_8_4__f_clk, beside clkbuf_leaf_84_clk, for u_bank\[0\].u_accumulator.clear_seen$_DFF_P_
   ...
   6 cells placed up to 23.8 um from their places; 19 decap cells gave way, put back up to 518.2 um away
   scan: 9 flops of u_bank[0].u_accumulator on clk join the chain ahead of u_engine\[0\].u_fft.frame_shift\[0\]$_DFFE_PP0P_
   scan: 9 flops of u_bank[1].u_accumulator on clk join the chain ahead of u_scheduler.held_first\[0\]\[0\]$_DFFE_PP0P_
   scan: 9 flops of u_config on cfg_clk join the chain ahead of u_config.s_axil_rdata\[18\]$_DFFE_PP0P_
   nets rerouted: 794
   decap cells that the repair took and that were made again: 13
   cells added by repair: 20
   cells added: 432
   decap cells moved: 482
   decap capacitance: 1677.0 pF before, 1677.0 pF after

The sign-off's frozen check held ports, pins, pin order, outline, placement
and clock tree to release 1.1, with the added cells and the 197 removed ones
as exceptions, and its figures meet the ECO's own targets:

=================== ================ ==========
Figure              Target (plan)    Run 12
=================== ================ ==========
``cells_added``     at most 600      431
``cells_removed``   at most 300      197
``cells_resized``   none set         0
``cells_moved``     at most 2,400    0
``nets_rerouted``   at most 1,500    1,163
=================== ================ ==========

The DEFs hold 432 new instances; the sign-off counts 431. The frozen check
does not count decap cells, so ``cells_moved`` is 0 although the ECO moved
482 of them (its report); the bound of 2,400 had allowed four for each added
cell. ``make eco-rerouted`` compares the routing of the two DEFs: 535 nets
that both hold were routed again and 431 are new, and the wires of these 966
nets lie on Metal1 and Metal2 (966 each), Metal3 (954), Metal4 (648) and
Metal5 (281). The sign-off's 1,163 counts nets by its own rule.

The map shades the ECO's cells and the decap cells that gave way (green).
The new read-data cones sit between the configuration registers and the
window settings they read, the flags beside the banks. The decap cells went
to the free stretches in the middle of the west arm and the foot.

.. image:: images/eco_12.png

Timing
------

The worst path of the ECO is the new event path: the accumulate loop up to
the carry, the clip buffer, then the slot decode to the event register.
``make worst-paths`` on each layout, with its sign-off's extraction:

.. code-block:: text

   release 1.1
   all paths              0.843       7.488  u_engine[0].u_fft.frame_shift[0]$_DFFE_PP0P_/Q    u_bank[1].u_accumulator.address_value[1]$_DFFE_PP0P_/D
   accumulate loop        1.350       7.197  u_bank[1].u_accumulator.data_first$_DFFE_PP0P_/Q  u_bank[1].u_accumulator.sum[5]$_DFFE_PP0P_/D
   ECO
   all paths              0.522       7.906  u_bank[0].u_accumulator.forward_match$_DFF_PP0_/Q u_bank[0].u_accumulator.clip_event[1]$_DFF_PP0_/D
   accumulate loop        1.239       7.313  u_bank[1].u_accumulator.data_first$_DFFE_PP0P_/Q  u_bank[1].u_accumulator.sum[5]$_DFFE_PP0P_/D
   through ECO cells      0.522       7.906  (the same path)
   largest stages: 0.729 eco1__50232_ (sg13g2_nor2b_1), 0.440 _33683_ (sg13g2_or3_2), 0.428 forward_match (flop)

The loop lost 0.111 ns to the buffer's load on the clip net. The event path
has 0.52 ns; its slowest stage is the decode gate beside the bank, which
drives a wire of about 300 um to the event register. The stage placed the
event registers between their decode logic and the flags they feed, and the
flags between the banks and the read-data logic, since it weighs every data
net alike. The repair's one round ran on extracted wires with a 0.2 ns setup
margin and left this path alone, since it met.

==================================== ============= =============
Figure                               Release 1.1   ECO (run 12)
                                     (run 11)
==================================== ============= =============
Setup, functional, slow              +0.844 ns     +0.524 ns
Accumulate loop, slow                +1.350 ns     +1.239 ns
Hold, fast                           +0.075 ns     +0.074 ns
Setup, scan shift, slow              +25.71 ns     +25.63 ns
Clock skew within clk, slow          155 ps        156 ps
Clock skew within cfg_clk, slow      75 ps         233 ps
clk against cfg_clk, slow            -95 ps        -107 ps
Power, workload, typical             35.70 mW      35.96 mW
Static IR drop, VDD and VSS          0.115, 0.109% 0.115, 0.108%
Decap capacitance                    1,677 pF      1,677 pF
Cell area                            781,311 um2   784,926 um2
Wire length                          2,085,914 um  2,140,190 um
Slew, capacitance, fanout            no pin over   no pin over
DRC with extra rules, LVS, routing   clean, match  clean, match
Thinnest input hold in the views     0.246 ns      0.248 ns
==================================== ============= =============

The release 1.1 rows are run 11's, except the loop's, which ``make
worst-paths`` gave on the release layout that this run rebuilt.

The skew of ``cfg_clk`` grew from 75 to 233 ps, within the own limit of
300 ps. The clear mask's eight flops arrive 0.2 ns before the rest of the
domain: their gate sits on a net that feeds gates with one buffer level
behind them, as it has, but that net is higher in the tree than the leaves.
A first layout put the new flops of ``clk`` on new leaf buffers of any level
and the gate on a leaf, and the clock report failed (737 and 401 ps); the
stage now hangs every new sink beside its like.

Checks of the ECO
-----------------

=========================== ================================================
Check                       Result
=========================== ================================================
Views (``make eco-views``)  every item passes; the LEF's pins and outline
                            equal the release's, and a planted pin fault
                            fails the comparison
Clock gating                pass, 479 gates; the new mask register has its
                            own gate with ``scan_en`` on its test enable
Scan shift                  pass on all eight chains (chain 5 with 886
                            flops, chain 7 with 347); a cut chain fails
Reset checks                pass on the patched RTL and the ECO's netlist;
                            fail with the resets never asserted
Bank figures, rebin 8       1.00 updates a cycle, none lost
Lockstep against release    equal at every port over six seeds of 150,000
1.1                         cycles; the planted fault fails
Bank-level bench            pass; the clear acting in two cycles fails
Mutants                     28 of 30, 20 of 20 in control; the two
                            survivors are release 1.1's
Coverage                    99.93% of lines, 97.20% of branches
=========================== ================================================

The sign-off's draw of mutants over the patched RTL placed none in the new
logic. Nine mutants of the new logic made by hand (slot bit, core reset,
mask over a configuration reset, ``wstrb``, a mask bit stuck, the clear
always on, the flag from sum bit 31, a first write adding to the old sum, the
clear winning over a clip) were each caught, eight by the main bench and the
last by the bank-level bench only.

Run time
--------

On 8 threads, ``make eco`` took 87 s with the patched synthesis in place
(16 s more without): 35 s for the equivalence run that names the changed
registers, 31 s for the patch, placement, routing and repair, and 21 s for
extraction and GDS. The release's own rebuild from RTL to GDS took 107 s
(``make final`` from an empty build). The ECO is therefore no quicker than a
rebuild on this machine; its point is the frozen layout.

Not checked, or worth knowing
-----------------------------

- The floorplan check does not run on the ECO: its utilization counts the
  placed design before decap cells. The frozen check holds the floorplan.
- A sum of exactly 0xFFFF_FFFF and a clip at a chosen ``clk`` edge are
  covered by the bank-level bench only; the ports cannot reach them in a
  bench run's time.
- The ECO's checks that the router left no marker, and that the decap
  capacitance stays, each stop the stage. The capacitance check was seen to
  fail once, in a development run where the repair had taken decap cells for
  fill (1,676.2 pF); no run has shown the router check fail.
- The read-data cones were copied back to the reset ports: they hold copies
  of the reset synchronizers' ``scan_mode`` multiplexers (four cells) rather
  than reading the synchronized resets, since those nets feed no unchanged
  register's reset pin by which the stage could find them. The sign-off's
  equivalence check proves the result, and the reset ports' ``set_max_delay``
  now covers 24 endpoints against 18.
- Release 1.1 was not signed off again in this run; its configuration now
  includes the shared settings, and run 13 signs off both.
