Run 36: the spare-cell base's layout and sign-off
=================================================

This run is ``make spares-signoff SIGNOFF_ARGS=--record`` in the working
tree at commit ``ce0e21f`` (no release bars, so with the kit's extra DRC
rules). It took 53 minutes, beside ECO 2's sign-off (run 37) in a second
clean clone; each sign-off ran on eight threads. ``--record`` wrote the
base's row of ``runs/signoff.csv``. ``make spares-final`` and ``make
eco2-layout`` rebuilt both DEFs to the same bytes in both clones (2 min 31 s
from an empty build folder), and those hashes are in ``release_defs.sha256``.

The base is release 1.5's low-power source and synthesis, laid out again
with the low-power settings and release 1.1's frame and a spare stage
(``flow/spares.tcl``) after global placement. The specification's section
Spare cells and the metal-only ECO gives the stage's rules.

Spare report
------------

From ``make spares-report`` on the routed DEF:

.. code-block:: text

   Spares: 43 clusters, 802 cells, 28 flops, largest distance 165.2 um
   Distance from each of 46433 logic cells to its nearest cluster centre
     mean 80.7 um, median 83.4 um, 95% 127.4 um, largest 165.2 um
     599 cells (1.29%) lie beyond 140 um
   Spare flops by clock
     cfg_clk     6
     clk        22

Each cluster holds 18 cells and its flops: two each of ``inv_1``,
``nand2_1``, ``nor2_1``, ``and2_1`` and ``or2_1``, one each of ``xor2_1``,
``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_2``, ``dlygate4sd3_1``,
``tielo`` and ``tiehi``. 22 clusters in a checkerboard hold a scan flop
(``sdfrbpq_1``) on ``clk``; clusters 5, 6 and 7, whose centres lie within
300 um of the centre of the configuration block's bus registers (near
1,444, 113 um), hold two on ``cfg_clk``.

.. image:: images/spares_36.png

``make spares-picture`` draws the routed base with the clusters shaded
(``flow/spares_picture.tcl``); the picture is its reduced copy.

Figures
-------

.. code-block:: text

   SIGNOFF PASS blumenau_spec_spares: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   size    cells      37453 cells (at most 48000), buffers and ties aside; 32000 planned
   equiv   registers  6438 of 6438 registers' next states proved equal to the synthesised netlist
   ir      drop/VDD   0.10517 % (at most 3), 1.26 mV at clkbuf_6_2__f__00313_ (358.037, 1047.51)
   ir      drop/VSS   0.1045 % (at most 3), 1.25 mV at _45157_ (683.293, 1042.97)
   drc     deck       ran 862 KLayout rules
   mutants all        90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   goals   power_mw   34.067 (at most 34.16)

The spare flops are registers of the netlist like any other: ``clocks``
and ``constrained`` pass with them on the root nets of ``clk`` and
``cfg_clk`` (6,122 and 353 sinks at the tree builder), and ``equiv`` proves
the layout's 6,438 registers equal to the synthesis, since the spare
flops' next state is a tie-low. The clock gating rule counts registers of
the synthesis, in which no spare stands, so it names none.

Every own check passed (``make spares-checks``): clock gating and its
fault, both four-state reset checks with their faults, the rebin 8 bank
figures with both probes, the floorplan check (55.0% over the L), scan
shift through all eight chains with the cut chain failing, the clock
report, the views check with its faults, the worst paths, the frame check
against release 1.1 with both planted faults, the LEF against release 1.1's
and the lockstep against release 1.5's RTL with its fault. The chains hold
the spare flops: 874 flops in each of chains 0 to 5, 869 in chain 6 and 353
in chain 7 on ``cfg_clk``.

.. code-block:: text

   Clock arrival, slow corner, extracted parasitics, no derates
   clock    sinks                 count    min ns   mean ns    max ns  spread ps
   clk      registers              6113     1.667     1.832     1.945        278
   clk      crossing registers     2397     1.669     1.831     1.921        252
   cfg_clk  registers               353     1.719     1.757     1.771         53
   cfg_clk  crossing registers       32     1.749     1.754     1.758         10
   clk mean minus cfg_clk mean at the crossing registers +78 ps, limit 150 ps, pass
   (fast corner: +40 ps, skews 121 and 22 ps)

The views check passed with the thinnest input hold ``scan_in[1]`` at
0.360 ns beyond the uncertainty (fast corner). The lockstep compared
136,433 ``clk`` cycles of the workload run and 103,377 of the resets run
with no port different, and read all 29 registers back equal.

Decap: the fill placed the whole 1,677.0 pF target in 53,131 cells
(46,112 ``decap_8``, 7,019 ``decap_4``) with 7,918 slots left to plain fill,
after the spares took their places. At 34.067 mW the switched capacitance
is 177.4 pF a cycle, so the droop of the average cycle is 177.4 / 1,854.4 =
9.57%.

Power
-----

A spare flop on a free-running clock draws about 5.3 uW on the workload,
almost all at its clock pin, and the tree gives each lone spare flop a
branch of its own, balanced to the registers' insertion delay. Three
layouts of this run differed only in the spare flops, each judged by the
sign-off command's power check:

============================================== ========= =====================
Spare flops                                    Power     Verdict
============================================== ========= =====================
``sdfrbp_1`` on ``clk`` in all 43 clusters     34.176 mW over the 34.16 mW goal
``sdfrbpq_1`` on ``clk`` in all 43 clusters    34.702 mW over; its tree drew
                                                         0.46 mW more in the
                                                         trunk
``sdfrbpq_1`` on ``clk`` in 22 clusters (run)  34.067 mW under the goal
============================================== ========= =====================

All three hold two flops on ``cfg_clk`` in each of the three clusters near
the configuration block. By group, in mW, against the low-power build
(run 32):

=========================== ========== ========== ==========
Group                       Low-power  Base       Change
                            run 32     run 36
=========================== ========== ========== ==========
Clock buffers and nets      6.024      6.213      +0.189
Clock gates                 1.175      1.177      +0.002
Flops                       13.800     13.949     +0.149
Combinational cells         6.202      6.143      -0.059
SRAM macros                 6.536      6.534      -0.002
Leakage                     0.050      0.050      0.000
Total                       33.788     34.067     +0.279
=========================== ========== ========== ==========

The 28 spare flops draw 0.148 mW of the flops' 13.949 mW (sum of their
instances in the power check's table), and the other 774 spare cells, whose
inputs are tied, 0.0001 mW. The clock tree has 1,475 ``clk`` buffers, 19
more than run 32's 1,456, and the clock trunk draws 2.961 mW against
2.827 mW. The rest of the change is placement: the same cells placed again
around the clusters.

Timing
------

=========================== ========== ==========
Figure                      Low-power  Base
                            run 32     run 36
=========================== ========== ==========
Setup, functional, slow     +0.834 ns  +0.651 ns
Hold, both modes, fast      +0.049 ns  +0.051 ns
Setup, scan shift, slow     +25.55 ns  +25.46 ns
Skew, clk and cfg_clk, slow 287, 79 ps 278, 53 ps
clk against cfg_clk, slow   +35 ps     +78 ps
=========================== ========== ==========

Not run
-------

- The ``--release`` bars were not applied here, since a release run cannot
  write the record.
- The two earlier layouts in the power table were not kept; only their
  power figures are given here.
- No gate-level simulation of a spare flop's scan path beyond the scan
  shift check, which shifts every chain with the spares in place.
