Run 37: ECO 2 in metal only, its layout and sign-off
====================================================

This run is ``make eco2-signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit ``ce0e21f`` (no release bars, so with the kit's extra DRC rules). It
took 54 minutes, beside the base's sign-off (run 36); the sign-off ran on
eight threads. ``--record`` wrote ECO 2's row of ``runs/signoff.csv``. ECO
2's function, bench and lockstep are run 35's; this run adds its layout,
made from the spares of run 36's base alone.

Survey
------

``make eco2-survey`` prints, from the base's routed netlist, the input
cones of the 0x008 clear's toggle and mask registers and of the read data
registers that ECO 2 rewires, and the loads of the base nets that the gate
netlist takes as they are. ``DROPPED`` at 0x00C shares the decode of
0x008's write, which the base holds as ``_00873_`` (a write now) and its
complement ``_00872_``, and ``_00880_`` and ``_01162_`` (address bits 4 to
9 zero); the netlist decodes bits 2, 3, 10 and 11 itself. The configuration
and core resets after their scan multiplexers are ``_00865_`` and
``_00808_``, and the read data registers' load condition is the complement
of ``_18098_``. The survey set the count at eight flops and 54 gates, with
``PARAMS`` bits 12 and 13 and a decode of 0x004 of their own, as
``eco2/netlist.tcl`` holds.

The ECO stage
-------------

``make eco2-layout`` runs ``flow/eco2.tcl`` on the base's routed database.
From its report (``build/eco2/layout/eco.txt``):

.. code-block:: text

   free spares: flop 22, inv 86, nand2 86, nor2 86, and2 86, or2 86, xor2 43, mux2 43, a21oi 43, o21ai 43, buf 43, delay 43, cfgflop 6
   spares chosen in 5 passes and 200000 annealing steps, cost 81295 um before annealing and 54696 um after
   relays: 5
   longest new connection: 439.7 um, eco2_dropped_clear_mask_1 Q on spare_06_cfgflop_0_scan
   hold: spare_04_flop_0/D had 0.021 ns, now 0.291 ns behind spare_04_delay_0
   spare delay cells taken for hold: 1
   nets rerouted: 115

- ECO 2 takes 68 spares: four ``cfg_clk`` flops in clusters 5, 6 and 7
  (the toggle and the three mask bits), four ``clk`` flops in clusters 2,
  4, 12 and 19 (the toggle's copy and the three flags), 54 gates, five
  ``buf_2`` relays and one delay cell. 648 spares stay free for a later
  fix, 18 of them ``clk`` flops and two ``cfg_clk`` flops.
- 26 new connections are longer than 330 um and 16 longer than 400 um; the
  longest is 439.7 um, a mask bit's output to the scan input of the next
  flop on its chain, which is the base's chain order and stays. Each of the
  five connections that the choice left beyond 440 um takes a relay.
- The stage destroyed the wires of 115 nets, 60 new ones and 55 of the base
  whose connections changed (the sign-off counts 121: the router also moved
  six nets of the base whose connections stayed).
- By the stage's own estimate on the routed wires, the new register inputs
  have at least +2.54 ns of setup and +0.29 ns of hold; the flags' copy of
  the toggle (``spare_04_flop_0``) had 0.021 ns of hold and took the delay
  cell.

.. image:: images/eco2_37.png

``make eco2-picture`` draws the routed ECO with the used spares and the
111 signal nets at their pins shaded, and the free spares in a second
shade (``flow/eco2_picture.tcl``); the picture is its reduced copy.

Figures
-------

.. code-block:: text

   SIGNOFF PASS blumenau_spec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen  ports, pins, pin_order, outline, base_layers, clock_tree, layer/TopVia1, layer/TopMetal1: 0 changes each
   goals   cells_added 0, cells_removed 0, cells_moved 0 (at most 0 each); cells_resized 0; nets_rerouted 121
   equiv   registers  6446 of 6446 registers' next states proved equal to the synthesised netlist
   gatesim            12 bench runs on the synthesis and 12 on the routed netlist, each from four starting states
   ir      drop/VDD   0.10567 % (at most 3), 1.27 mV at clkbuf_6_2__f__00313_ (358.037, 1047.51)
   ir      drop/VSS   0.1045 % (at most 3), 1.25 mV at _45447_ (680.106, 1042.95)
   drc     deck       ran 862 KLayout rules
   mutants all        90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control    95 % (at least 70), 19 of 20 caught
   goals   power_mw   34.023 (at most 34.16)

The ``equiv`` check proves the routed netlist equal to the synthesis of
ECO 2's RTL, so the gate netlist written by hand in spare cell types does
what ECO 2's RTL does, the 0x004 decode of ``PARAMS`` bits 12 and 13
included. ECO 2's bench runs on the routed netlist in ``gatesim``, with its
``DROPPED`` checks in every phase.

Every own check passed (``make eco2-checks``): clock gating and its fault,
both four-state reset checks with their faults, the rebin 8 bank figures,
scan shift through all eight chains with the cut chain failing, the clock
report, the views check with its faults, the worst paths, the frame check
against release 1.1 with both planted faults, the LEF against release
1.1's, and the lockstep against release 1.5's low-power RTL with its
fault (136,481 and 165,561 ``clk`` cycles, read data of 2 and 29 reads of
0x004 and 0x00C left out, no port different). The thinnest input hold in
the views is ``scan_in[1]``, +0.363 ns beyond the uncertainty.

.. code-block:: text

   Clock arrival, slow corner, extracted parasitics, no derates
   clock    sinks                 count    min ns   mean ns    max ns  spread ps
   clk      registers              6113     1.668     1.834     1.952        284
   clk      crossing registers     2401     1.670     1.832     1.922        252
   cfg_clk  registers               353     1.715     1.755     1.768         53
   cfg_clk  crossing registers       32     1.745     1.752     1.757         11
   clk mean minus cfg_clk mean at the crossing registers +80 ps, limit 150 ps, pass
   (fast corner: +41 ps, skews 121 and 22 ps)

No clock wire changed, as the frozen check's ``clock_tree`` item shows.
The ``clk`` skew at the slow corner grew from the base's 278 ps to 284 ps,
since the latest sink arrives 7 ps later; the new wires beside the tree
add coupling, and the four used ``clk`` flops now drive loads. The
crossing registers count 2,401 against 2,397, the four ECO 2 flops on
``clk`` that take ``cfg_clk`` data.

=========================== ========== ==========
Figure                      Base       ECO 2
                            run 36     run 37
=========================== ========== ==========
Setup, functional, slow     +0.651 ns  +0.651 ns
Hold, both modes, fast      +0.051 ns  +0.051 ns
Setup, scan shift, slow     +25.46 ns  +24.87 ns
Skew, clk and cfg_clk, slow 278, 53 ps 284, 53 ps
clk against cfg_clk, slow   +78 ps     +80 ps
Power, workload, typical    34.067 mW  34.023 mW
Wire length                 2.096 m    2.113 m
=========================== ========== ==========

The worst setup and hold paths are the base's. ECO 2's new read data
logic now ends two path classes of the worst paths in ``make eco2-checks`` (slow corner,
the sign-off's extracted parasitics): the window counter read, from
``u_scheduler.status_spectra[1]`` through ``spare_04_or2_1`` to
``u_config.s_axil_rdata[1]``, at +3.048 ns (the base's +3.497 ns), and the
AXI4-Lite inputs, from ``s_axil_arvalid`` to the same register, at
+2.370 ns (+2.956 ns). The clock gating check counts 509 gates and 6,239
of ECO 2's 6,446 flops (96.8%) behind one. ECO 2's workload is its own
bench's (360 ns longer, with ``DROPPED`` reads), so the power figures
differ by the run as well as by the ECO; the droop at 34.023 mW is 9.56%.

Not run
-------

- The ``--release`` bars were not applied here, since a release run cannot
  write the record.
- The slacks of ECO 2's own flops' inputs are the stage's estimates; the
  sign-off times them with every other endpoint, and the worst-paths
  report names only the two classes above.
- Mutant 106 of ECO 2's draw survives (``tb/pending``), with no proof of
  its own.
