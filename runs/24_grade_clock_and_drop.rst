Run 24: the grade's clock skew and supply drop
==============================================

Runs 16 and 18 left two figures of the 150 MHz grade without a cause: the
skew of ``clk`` at the slow corner (225 ps against the block's 155 ps) and
the static VDD drop (0.225% against 0.115%). This run finds both. It is
``make final`` and ``make grade-timing-eco`` on the tree of commit
``0ca523c``, whose grade sources, settings and scripts are release 1.3's,
then ``make clock-report``, ``make grade-finished-clock-report`` and the
sign-off command with ``--only ir -j 4`` on both configurations
(``--out build/signoff/block_ir`` and ``build/signoff/grade_ir``). The
block's final DEF has release 1.2's hash, and the grade reproduces run 18's
figures exactly:

.. code-block:: text

   skew of clk           155 ps, limit  300 ps, pass        (block, slow)
   skew of clk           225 ps, limit  300 ps, pass        (grade, slow)
   skew of clk            83 ps, limit  300 ps, pass        (grade, fast; block 93 ps)
   drop/VDD  0.11483 % (at most 3), 1.38 mV at clkbuf_3_4_0__00312_ (923.97, 1039.33)    (block)
   drop/VDD  0.22508 % (at most 3), 2.7 mV at rebuffer7258 (989.74, 979.511)             (grade)
   drop/VSS  0.13225 % (at most 3), 1.59 mV at _40780_ (973.493, 997.59)                 (grade)

Four scripts were added for the analysis, and none is part of the flow.
``scripts/clock_sinks.tcl`` runs in the router's shell with the clock
report's environment plus ``SINKS_FILE`` and ``TREE_FILE``, and lists every
``clk`` register with its arrival and the tree cells above it. With
``CLOCK_SPEF`` empty it estimates the wires from placement
(``CLOCK_RC``), so it also reads the database that the clock tree step
wrote (``4_1_cts.odb``). It wrote the lists in ``build/clock_sinks`` for the
block and the grade, routed and at the tree step, and for the grade before
its timing ECO. ``scripts/clock_sinks.py`` summarizes them.
``scripts/ir_spot.py`` reads a sign-off run's ``ir/VDD.voltage.csv``,
``ir/VDD.current.csv`` and ``power/instances.tsv`` with the DEF.

Clock skew
----------

The skew is set by a few small groups at each end of the distribution. The
bulk of the grade's sinks is no wider than the block's: 1% to 99% of the
registers lie within 127 ps (block 124 ps). At the early end, 27 registers
(four clock-gated groups of five to eight bits in the scheduler and the
crossbar) arrive before 1.430 ns. At the late end, 56 registers arrive after
1.565 ns, 40 of them in the south-east (the power units, the bank
accumulators and the core reset synchronizer), on one branch of the tree.

.. code-block:: text

   6093 register sinks: min 1.382, mean 1.499, max 1.607 ns; skew 225 ps, 1% to 99% 127 ps
   8 sinks at 1.382 ns, such as u_scheduler.grant_address\[5\] (496, 546)
     buf_16 > buf_16 (1293 um) > buf_16 (1585 um) > buf_16 (926 um) > buf_16 (615 um)
     > buf_16 (520 um) > clockgate$_36 > buf_16 (fanout 8, 462 um)
   7 sinks at 1.607 ns, such as u_bank\[1\].u_accumulator.dump_turn (1264, 293)
     buf_16 > buf_16 (1293 um) > buf_16 (1396 um) > buf_4 clkbuf_3_5__f_clk (164 um)
     > buf_16 > buf_16 > buf_4 (173 um) > buf_8 (655 um) > buf_8 (168 um)

(from ``scripts/clock_sinks.py build/clock_sinks/grade --ends 1.43 1.565``,
net spans in parentheses.)

These two groups were already the ends of the tree as the clock tree step
left it, but only 123 ps apart (block 107 ps) with wires estimated from
placement. Routing made every branch earlier, and by different amounts. The
early group's path runs through five ``buf_16`` stages on long wires, mostly
on Metal4 and Metal5 and four of them with the tree's non-default rule, and
came out 0.209 ns earlier than estimated. The late group's path has a
``buf_4`` at level 3 (the root buffer is level 0) and another at level 6,
whose own delay is most of their stage, and came out only 0.107 ns earlier. So routing pulled the
grade's two ends apart by 102 ps. By branch at level 3, it moved the grade's
mean arrivals by -0.120 ns (``clkbuf_3_5__f_clk``, the south-east) to
-0.192 ns (``clkbuf_3_2__f_clk``, the scheduler and crossbar around
(590, 535) um), a spread of 72 ps. The block's branches moved by -0.117 to
-0.155 ns, 38 ps apart, and its ends after routing are other registers than
at the tree step, so its skew grew by 48 ps only.

None of the other suspects holds:

- The timing ECO did not touch the tree. Every sink has the same arrival
  before and after it (``grade_before_eco`` against ``grade``), and its five
  hold buffers are on scan data inputs.
- No repair buffer sits in a clock path. The 1,128 buffers above the grade's
  registers are exactly the 1,128 that the clock tree step created (its own
  log), and the rest are the 477 clock gates. Repair after the tree added
  2,487 buffers for setup and 848 for hold, all on data nets.
- The SRAM clock pins are not in the skew figure. Their own spread did grow
  (0.800 to 1.129 ns, against 0.806 to 0.983 ns), and it is reported without
  a limit as before (run 04).
- The gate-to-flop balance is no worse than the block's. Grouped by the
  number of gates and tree cells above them, the grade's registers have
  means within 76 ps of each other (block 88 ps), and the early gated groups
  lay within 13 ps of the bulk at the tree step.

The tree settings and ``flow/post_cts.tcl`` are the block's. The grade's own
placement gave its tree a different shape (1,128 buffers against 1,097, and
at most 10 levels against 11), and the tree is balanced on estimated wires,
so how much each branch gains after routing depends on that shape. This is a
consequence of the grade's placement, not an error of a setting or a
script. The skew stays 75 ps under its limit, setup and hold are met (run
18), and at the fast corner the grade's skew (83 ps) is below the block's
(93 ps).

A rebalance after routing would be the only handle. The router's own repair
of a routed tree was tried on a copy of the grade with a 150 ps limit. It
counts the SRAM clock pins in its skew (807 ps by its measure, since they
are clocked about 0.6 ns early on purpose), so it undid its only round and
changed nothing. We do not recommend a flow change for the skew.

Supply drop
-----------

The grid has a weak spot at the notch that the block never loaded. In the
upper half the rows end at x = 1000.80 um, 10.08 um short of the notch's
west edge (``flow/notch.tcl``). ``flow/pdn.tcl`` centres the straps on the
box's vertical centre line, so the VDD strap of the middle pair lies at
x = 1005.88 um (1003.38 to 1008.38 um), wholly east of the row ends, and
the VSS strap of that pair lies in the notch and stops at y = 720.34 um. The
VDD strap runs the full height and carries nine feed points in the upper
half, but the routed DEF has no via stack on it above y = 714.42 um (94
below), because no rail reaches it there. Every upper-half rail therefore
hangs from the strap at x = 945.88 um for its last 52.4 um (VSS from the
strap at x = 955.88 um for 42.4 um). The same holds in the block.

The grade's worst VDD pin is 41.4 um along the rail from the edge of that
strap, which is about 12.7 ohm of Metal1 at the kit's 0.135 ohm per square.
The nearest feed point that reaches it is (945.88, 1001.7) um, 49.2 um away,
and the feed point at (1005.88, 1001.7) um, 27.4 um away, does not reach it.
The whole east end of the rail at y = 979.02 um is at one voltage, so the
repair buffer ``rebuffer7258`` is simply the pin listed first there. It
draws 0.4 nW. The load is window 1's CIC integrator, whose top bits the
grade's placement put at the row ends:

.. code-block:: text

   2.701 mV (0.2251 %) u_window\[1\].u_ddc.integrator_i\[45\]$_DFF_PP0_ (992.21, 978.53)
   2.701 mV (0.2251 %) rebuffer7258 (989.74, 979.51)
   upper half, rail ends past the VDD strap at 945.88          2900 cells   1023.4 uW
     of which x 980 to the row end, y 960 to 1000                63 cells     37.1 uW
      10.07 uW u_window[1].u_ddc.integrator_i[43]$_DFF_PP0_ sg13g2_sdfrbpq_2 (983.5, 960.1)
       9.91 uW u_window[1].u_ddc.integrator_i[45]$_DFF_PP0_ sg13g2_sdfrbpq_1 (984.0, 975.2)
       9.56 uW u_window[1].u_ddc.integrator_i[44]$_DFF_PP0_ sg13g2_sdfrbpq_1 (983.5, 982.8)
   rail y 979.02: 39.5 uA at most between x 940 and 1001, at x 946.0

(from ``scripts/ir_spot.py`` on the grade's DEF and sign-off run.)

In the block the same rows held fill, decap and one idle buffer, and the
window 1 integrators lay further west (x = 497 to 952 um, 2 of their 246
flops past the strap, against 27 of 246 in the grade). The block's worst
VDD point is elsewhere, midway between the straps at x = 885.88 and
945.88 um, where a rail is fed from both ends. No decap, strap or feed point
differs between the two layouts, since the grid and the feed points are the
block's.

VSS is a different case. The grade's worst VSS pin (1.587 mV) is at the
notch's row ends as well, but the worst VSS pin outside that strip reads
1.578 mV, so VSS grew with the grade's power in the window 1 integrators and
not because of the notch.

To estimate a fix, the sign-off's own IR script was run again on a copy,
with ``scripts/ir_rail_trial.tcl`` sourced after its layer resistances. The
trial carries the 95 upper-half VDD rails from x = 1000.80 um on to
1008.38 um and gives each the grid's own via stack at x = 1005.88 um, as in
the lower half. It changes the database in memory only (results in
``build/ir_rail_trial``). The grade's worst VDD drop fell to 1.708 mV
(0.142%), now at a clock buffer in the foot at (1260, 275) um, and the
former worst pin fell to 1.159 mV. The block's worst VDD drop fell from 1.378
to 1.333 mV, now in window 0 at (370, 964) um.

The drop is a flow matter. ``flow/pdn.tcl`` places a strap that the
upper-half rails cannot reach, so the last 52 um of every upper-half row
depends on one strap. Both layouts are far below the 3% limit and the 1%
that the block aims at, so neither release needs a change. For the next
release of the block we recommend that ``flow/pdn.tcl``, after the grid is
built, carry each upper-half rail from the row end to the strap's far edge
at x = 1008.38 um with the Metal1 to TopMetal1 stack at x = 1005.88 um. The
metal then ends where the strap already ends, 2.5 um from the notch. Rows,
cells, pins and feed points stay as they are, and the nine feed points on
that strap start to serve the upper half. We expect the grade's VDD drop to
fall from 0.225% to about 0.142% and the block's from 0.115% to about
0.111%. Cutting the upper rows back under the strap in
``flow/notch.tcl`` would do the same for the grid, but it would also move
cells up to the notch margin.

Figures
-------

=============================================== ================ ================
Figure                                          Block            Grade
=============================================== ================ ================
clk skew over registers, slow                   155 ps           225 ps
clk skew over registers, fast                   93 ps            83 ps
clk registers, 1% to 99% of arrivals, slow      124 ps           127 ps
clk skew at the tree step, estimated wires      107 ps           123 ps
Branch shift after routing, level 3             -0.117 to        -0.120 to
                                                -0.155 ns        -0.192 ns
clk mean insertion, slow                        1.567 ns         1.499 ns
Clock tree buffers, most levels                 1,097, 11        1,128, 10
SRAM clock pins, slow                           0.806 to         0.800 to
                                                0.983 ns         1.129 ns
Static drop, VDD                                0.115% (1.378    0.225% (2.701
                                                mV)              mV)
Static drop, VSS                                0.109% (1.303    0.132% (1.587
                                                mV)              mV)
Power past the VDD strap at x 945.88, upper     384 uW           1,023 uW
half
Power at x 980 to 1000.8, y 960 to 1000 um      0.0 uW           37.1 uW
Largest current, VDD rail at y 979.02 um        9.7 uA           39.5 uA
Static drop, VDD, rails carried to the strap    1.333 mV         1.708 mV
at x 1005.88 (trial)                            (0.111%)         (0.142%)
=============================================== ================ ================

The clock rows come from ``make clock-report``, ``make
grade-finished-clock-report`` and ``scripts/clock_sinks.py`` on the lists in
``build/clock_sinks``. The tree rows come from the clock tree step's log
(``4_1_cts.log``). The drop and power rows come from the sign-off runs above
and ``scripts/ir_spot.py``, and the last row from the trial.

The change
----------

The drop is a flow defect, so the flow mends it where no release has to
rebuild exactly. ``flow/notch_rails.tcl`` runs after the grid
(``POST_PDN_TCL``): each Metal1 rail that ends at the row end of the notch's
margin is carried to the far edge of a strap that stands inside that margin,
with the grid's own via stack (95 VDD rails in the grade, 102 in the
derivative; no VSS strap stands there). Its first form left one
minimum-area marker of the router on Metal3 at each stack, where the two
vias' enclosures coincide at 0.14 um2 (the layer asks 0.144 um2); the
grade's timing ECO stopped on them. A Metal3 patch 0.76 um wide at each
stack cleared them. Release 1.1 and ECO 1 keep their grid, so that they still
rebuild byte for byte, and their drop stays 0.115%.

The grade was built and signed off with the rails in run 25. The rails and
via stacks changed the grade's whole layout from the floorplan on, not only
its grid:

=============================================== ================ ================
Figure                                          Release 1.3      Grade with the
                                                (runs 18, 19)    rails (run 25)
=============================================== ================ ================
Static drop, VDD                                0.225%           0.127%
Static drop, VSS                                0.132%           0.172%
Setup, hold                                     +0.627, +0.056   +0.579, +0.072
                                                ns               ns
clk skew, slow                                  225 ps           222 ps
Timing ECO: cells added, decap cells moved      5, 5             8, 11
Views, thinnest input hold (``scan_en``, fast)  0.223 ns         0.187 ns
=============================================== ================ ================

The sign-off command passed the grade with the rails (31 checks under the
release bars), but the views check failed: ``scan_en`` kept only 0.187 ns of
input hold beyond the uncertainty, under the 0.2 ns that every input keeps.
The drop it mended was 0.225%, far under the 3% limit and the 1% aim, so the
change bought nothing the grade needed and cost a margin it had. The grade's
settings no longer run the script, its layout is release 1.3's again (the
DEF hashes of run 19, ``make release-defs``), and the rails stay in the
derivative only. A grade with the rails needs hold repair on ``scan_en``'s
input path to the views' margin first.

Not checked
-----------

- The trial figures above came before the change; the built layouts' figures
  are those of runs 23 (derivative) and 25 (grade with the rails).
- The tree rebalance trial loaded the slow corner alone, with timing set up
  by hand, so only its skew measure is quoted.
- Why the grade's placement moved window 1's integrators east was not
  traced beyond the different netlist and the 6.666 ns period.
- Dynamic drop and current density limits were not checked. The sign-off
  does not judge current density.
- The branch analysis is at the slow corner only, on the flow's extraction
  (``6_final.spef``), as the clock report uses.
