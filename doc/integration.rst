Integration notes
=================

These notes are for the chip team that places the two Blumenau-SPEC
instances, one per polarization, mirrored about a vertical axis.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views/``:

=============================== ==================================================
File                            Content
=============================== ==================================================
``blumenau_spec.gds``           the layout
``blumenau_spec.lef``           abstract: bounding box with ``SYMMETRY X Y``, the
                                L as OVERLAP shapes, obstructions on Metal1 to
                                Metal5 over the L only, supply pins on TopMetal1
``blumenau_spec_slow.lib``,     timing models, each written with only its own
``blumenau_spec_fast.lib``      corner loaded and without the port driving cell
``blumenau_spec.v``             scan netlist with the decap cells, fill cells
                                left out
``blumenau_spec.spef``          extracted parasitics
``blumenau_spec_func.sdc``,     constraints of each mode as the router read them
``blumenau_spec_shift.sdc``     after the clock tree, with fixed reference pins
=============================== ==================================================

The notch carries no obstruction in the LEF, so the formatter's cells may be
placed there. The timing models do not contain the block's internal paths
between ``clk`` and ``cfg_clk``.

Figures of the current layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure that the chip needs of a configuration's layout is given here
once. All come from run 45, the release run of release 1.9, in which the
sign-off command passed every configuration under the release bars: power
at the typical corner with the workload run's activity, static drop with
the feed points of Power, clock arrival at the slow corner, input hold in
the views at the fast corner beyond the 50 ps of uncertainty. The sections
below say what each configuration is and what the chip must do with it.

============================================== ========== ========== ========== ========== ========== ========== ==========
Figure                                         Block      ECO 1      Grade      4 windows  Low power  Base       ECO 2
============================================== ========== ========== ========== ========== ========== ========== ==========
Power, workload, mW                            35.50      36.67      40.62      42.06      33.88      34.07      34.02
Own static drop, VDD, %                        0.158      0.185      0.359      0.127      0.117      0.105      0.106
Own static drop, VSS, %                        0.122      0.127      0.146      0.105      0.104      0.105      0.105
Chip's share of the 3% limit, VDD, %           2.842      2.815      2.641      2.873      2.883      2.895      2.894
Chip's share of the 3% limit, VSS, %           2.878      2.873      2.854      2.895      2.896      2.895      2.895
Decap, pF                                      1,677      1,754      1,727      1,972      1,677      1,677      1,677
Decap cells                                    53,068     55,294     54,730     62,453     53,176     53,131     53,131
Droop, average cycle, %                        9.930      9.820      9.818      9.998      9.520      9.568      9.557
Thinnest input hold, ns                        0.292      0.244      0.257      0.240      0.337      0.360      0.363
Its port                                       scan_in[2] scan_in[0] scan_en    scan_in[0] scan_in[0] scan_in[1] scan_in[1]
``clk`` mean insertion, ns                     1.460      1.753      1.665      1.714      1.852      1.832      1.834
``clk`` minus ``cfg_clk`` at the crossings, ps -19        +14        -6         -28        +132       +78        +80
============================================== ========== ========== ========== ========== ========== ========== ==========

The chip's share is the 3% limit less the configuration's own drop on the
same rail: the chip's grid and package may drop at most that much where
they feed the configuration that it takes. The decap cells are
``sg13g2_decap_8`` and ``sg13g2_decap_4`` in the signed-off DEF, as the
droop check counts them.

ECO 1: saturation flags
~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 is the block with the saturation flags (see the interface:
``SATURATED`` and ``PARAMS`` revision 1). It is synthesized and laid out in
full with the block's flow settings, in the frame that the block keeps from
release 1.1: outline, macro positions, signal pins, supply straps and
supply pins. Its one setting of its own is its decap target. ``make
eco-frame-check`` compares its placed and routed layouts with the block's,
and ``make eco-views`` writes its views into ``build/eco/views/``, with the
same files as above, and compares the LEF's pins and outline with the
block's. The chip therefore takes ECO 1's views without a change to its
floorplan, but it must take every view of ECO 1 together (GDS, netlist,
SPEF, Liberty, SDC): the netlist, the scan chains and the clock tree are
ECO 1's own, so test patterns must come from its scan netlist.

150 MHz speed grade
~~~~~~~~~~~~~~~~~~~

The grade runs ``clk`` at 150 MHz. It carries ECO 1's function and is
synthesized and laid out again in release 1.1's frame (see Speed grade in
the specification). ``make grade-views`` writes its views into
``build/grade_150mhz/views/``, with the same file names as above: its own
Liberty files at slow and fast, LEF, netlist, SPEF, GDS and constraints.
The ports, pins, outline, macro positions and supply straps are release
1.1's, and ``make grade-views`` compares the LEF's pins and outline with
the block's. The grade and the 133 MHz configurations therefore share
pins, outline and macro positions, and the chip swaps one for the other
without touching its floorplan. It must take every view of the grade
together (GDS, netlist, SPEF, Liberty, SDC).

The grade's views hold only under these conditions:

- ``clk`` runs at 6.666 ns, and ``cfg_clk`` is ``clk`` divided by two at
  13.332 ns, with the same 100 ps of arrival difference between the clock
  ports as in Clocks.
- The port budgets are the block's, unchanged in nanoseconds (see the
  interface), so the chip's side of each port keeps its time and the block's
  side takes the shorter period.
- The chip's tree balances our clock pins to the grade's mean register
  arrival, which the grade's Liberty files give as each clock pin's tree
  path. The grade's tree is its own, so its insertion delay differs from
  the other configurations' (see the table above).
- The grid and the IR feed points are the block's (see Power), on the same
  assumed TopMetal2 grid. The grade's own drop is the largest of the seven,
  so the chip's share beside it is the smallest.

The scan chains are stitched by the grade's own placement, so test
patterns must come from the grade's scan netlist. Shift runs at 20 MHz as
before. Software sees ECO 1's registers, ``PARAMS`` included, and cannot
tell the grades apart. The grade's decap target comes from its own power
for a droop of 10% (see the specification's Speed grade).

Low-power build
~~~~~~~~~~~~~~~

The low-power build runs at 133 MHz. It carries ECO 1's function, equal
at every port on every cycle, and is
synthesized and laid out again in release 1.1's frame (see Low-power
build in the specification). ``make lowpower-views`` writes its views into
``build/lowpower/views/``, with the same file names as above. Its ports,
pins, outline, macro positions, supply straps and supply pins are release
1.1's: ``make lowpower-frame-check`` compares the routed
layout with release 1.1's, and ``make lowpower-views`` compares the LEF's
pins and outline with the block's. The views are therefore drop-in for
ECO 1's, and the chip swaps them without touching its floorplan. It must
take every view of the build together (GDS, netlist, SPEF, Liberty, SDC),
since the netlist, the scan chains and the clock tree are the build's own.

- Clocks, port budgets, modes and the grid's feed points are the block's.
- The clock tree is built of smaller buffers and has more insertion delay
  than ECO 1's (see the table above). The Liberty files give each clock
  pin's tree path, which the chip's tree balances to as before.
- Test patterns must come from the build's own scan netlist.
- Software sees ECO 1's registers and cannot tell the builds apart.
- The decap cells hold the block's 1,677 pF.

Spare-cell base and ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~

Two layouts share the low-power build's frame (see Spare cells and the
metal-only ECO in the specification). The spare-cell base is the low-power
build laid out again with 43 clusters of spare cells, with the low-power
build's function, and it is the base-layer set that the chip tapes out.
ECO 2 adds ``DROPPED`` and ``PARAMS`` revision 2 (see the interface) to
the base by a change of metal and via layers alone. Both carry the reset
mend, made from the base's spares in metal alone. ``make spares-views``
and ``make eco2-views`` write their views into ``build/spares/views/`` and
``build/eco2/views/``, with the same file names as above.

- Both layouts keep release 1.1's outline, macro positions, signal pins,
  supply straps and supply pins (``make spares-frame-check``, ``make
  eco2-frame-check``), and both LEFs give release 1.1's pins and outline,
  so each is drop-in for the low-power build's views without a change to
  the chip's floorplan. The chip takes every view of one layout together.
- ECO 2 and both reset mends change Metal1 to Metal5 and Via1 to Via4
  against the base as laid out. Every cell, fill and decap included,
  stands where the base has it, and TopMetal1 and TopVia1, which carry the
  block's straps, are unchanged, as the sign-off's frozen check shows (0
  cells added, removed and moved in both). The chip's masks from Activ to
  Contact, and TopMetal1 and above, are the base's.
- Clocks, port budgets, modes and the grid's feed points are the block's,
  and the clock tree is the base's in both. The scan chains are the base's,
  spare flops included, so test patterns for either must come from the
  base's scan netlist, and ECO 2's netlist shifts the same chains.
- Software sees the low-power build's registers on the base and cannot
  tell the two apart. On ECO 2 it sees ``PARAMS`` 0x2223 and ``DROPPED``.

A later metal fix takes the spares that ECO 2 and its reset mend left. The
mend's stage found 648 free spares on ECO 2's database and took 13 of them
(run 45, ``build/eco2/resets/eco.txt``), which leaves 635:

========================= ======================================================
Spares left in ECO 2      Count
========================= ======================================================
scan flops on ``clk``     18, one in each cluster of a checkerboard, less
                          clusters 2, 4, 12 and 19
scan flops on ``cfg_clk`` one, ``spare_07_cfgflop_0`` in cluster 7, near the
                          configuration block's bus registers
inverters, buffers        81, 35
nand2, nor2, and2, or2    74, 76, 68, 73
xor2, mux2                41, 40
a21oi, o21ai              43, 43
delay cells               42
========================= ======================================================

``make spares-report`` lists the clusters and their places. The fix is
written as a gate netlist in the form of ``eco2/resets.tcl``, for a copy
of ``flow/eco2.tcl`` on ECO 2's mended database, which chooses the spares,
rewires them and routes only the touched nets, as the reset mend was made.
A new register must be one of the free spare flops on its clock, since no
clock wire may change, so a fix may add at most one register on
``cfg_clk``.

Four-window derivative
~~~~~~~~~~~~~~~~~~~~~~

The four-window derivative is a block of its own for a chip that gives it a
larger L. Its ports, clocks, modes and port budgets are the block's, but
nothing of its layout is drop-in: a chip built for the block's frame must
change its floorplan to take it, and must take every view of the derivative
together. Its figures are in the table of the current layouts above.

``make 4windows-views`` builds the derivative's layout to GDS if needed and
writes its views into ``build/4windows/views/``, under the block's file
names:

=============================== ==================================================
File                            Content
=============================== ==================================================
``blumenau_spec.gds``           the layout
``blumenau_spec.lef``           abstract of the derivative's box (2,169.60 x
                                1,549.80 um) with ``SYMMETRY X Y``, the L as
                                OVERLAP shapes, obstructions on Metal1 to Metal5
                                over the L only, supply pins on TopMetal1
``blumenau_spec_slow.lib``,     timing models, each written in a session of its
``blumenau_spec_fast.lib``      own with only its corner loaded
``blumenau_spec.v``             scan netlist of the derivative's own eight chains,
                                with the decap cells
``blumenau_spec.spef``          extracted parasitics
``blumenau_spec_func.sdc``,     constraints of the functional and scan-shift
``blumenau_spec_shift.sdc``     modes as the router read them after the clock tree
=============================== ==================================================

The views check reads the derivative's box from the derivative's section of
the specification and its settings from ``flow/config.mk`` and
``flow/4windows/config.mk``, so the views are held to their own outline. No
LEF comparison with release 1.1 applies, since the outline differs.

=============================== ======================= =======================
Item                            Block's frame           Derivative
=============================== ======================= =======================
Bounding box                    2,021.76 x 1,443.96 um  2,169.60 x 1,549.80 um
Notch (the chip's)              1,010.88 x 721.98 um    1,084.80 x 774.90 um
SRAM macros                     seven                   eight (window 3's buffer
                                                        joins row B)
``PARAMS``                      0x0223 (block), 0x1223  0x1224
                                (ECO 1, grade, low
                                power, base), 0x2223
                                (ECO 2)
Window registers                0x100 to 0x15C          0x100 to 0x17C (window 3
                                                        at 0x160 to 0x17C)
``m_axis_tdest``                0 to 2                  0 to 3
TopMetal1 straps                centred on the block's  centred on the
                                box                     derivative's box,
                                                        13.92 um further west
IR feed points                  ``signoff/power_block`` ``signoff/power_4windows``
                                ``.toml``               ``.toml``
=============================== ======================= =======================

Pins keep the block's rules on the new edges, and their places follow the
box, so the chip's routing to the block changes with it. The ranges below
come from ``flow/pins.tcl`` on each box (inner corner at half the box's
width and height), and the LEF gives the exact places.

======================== =========================== ===========================
Pins                     Block's frame               Derivative
======================== =========================== ===========================
``clk``, ``cfg_clk``,    south edge, x = 950.88 to   south edge, x = 1,024.80 to
``rst_n``, ``cfg_rst_n`` 1,010.88 um                 1,084.80 um
``scan_*``               south edge, x = 1,030.88 to south edge, x = 1,104.80 to
                         1,390.88 um                 1,464.80 um
``s_axil_*``             south edge, x = 1,410.88 to south edge, x = 1,484.80 to
                         2,001.76 um                 2,149.60 um
``m_axis_*``, first half notch's south edge (y =     notch's south edge (y =
                         721.98 um) on Metal2,       774.90 um) on Metal2,
                         eastward from x = 1,031.04  eastward from x = 1,104.96
                         um every 2.88 um            um every 2.88 um
``m_axis_*``, second     notch's west edge (x =      notch's west edge (x =
half                     1,010.88 um) on Metal3,     1,084.80 um) on Metal3,
                         northward from y = 742.14   northward from y = 795.06
                         um every 2.94 um            um every 2.94 um
``adc_data``             west edge, middle half of   the same, with window 3
                         the gap between the row F   beside window 2 in row B
                         and row B strips
======================== =========================== ===========================

The stream pins stop one track short of the notch, and no pin reaches into
it. Software sees four windows (see the interface, section Four-window
derivative). Scan has eight chains as the block, stitched by the
derivative's own placement, so test patterns come from its own scan
netlist. Shift runs at 20 MHz as before.

The chip's TopMetal2 grid is assumed as for the block (see Power), and the
feed points move with the straps. ``make 4windows-ir-sources`` writes them
from the derivative's routed layout into ``signoff/power_4windows.toml``,
which its sign-off configuration includes in place of the block's list. The
rows above the notch's south edge end short of the TopMetal1 strap that
stands in the notch's margin, so the derivative carries their rails to it
(``flow/notch_rails.tcl``). The same script adds a strap of the missing
supply wherever a row end splits a pair, with its mirror image: VSS straps
at x = 1,069.80 um (above the notch's south edge) and 1,429.80 um (beside
the bank SRAMs), and VDD straps at x = 1,099.80 um (over the foot) and
739.80 um. All four are pins like the other straps, so the chip's
TopMetal2 straps must via down to them too, and the feed points include
them. The feed points must come from the same release as the other views.

Views check
~~~~~~~~~~~

``make views`` ends by reading the views as the chip will (``make
check-views``, ``scripts/check_views.py``): the kit's technology LEF, our LEF,
both Liberty files and the scan netlist. It prints a line for each failure, a
summary line for each item and then ``VIEWS PASS`` or ``VIEWS FAIL``. A view
that is missing or cannot be read fails.

=========== ==================================================================
Item        Passes when
=========== ==================================================================
pins        every port has the same direction and bus range in the LEF, both
            Liberty files and the netlist's top module, and the LEF's supply
            pins are the Liberty files' supply pins
grid        the centre line of every signal pin lies on a track of its layer
            as the flow defines them, the pin lies within one track pitch of
            its edge of the L (see Floorplan in the specification), a stream
            pin lies in the half of the notch's edge next to the inner
            corner, and no pin reaches into the notch
outline     the size is the specification's bounding box, the OVERLAP shapes
            cover the L exactly, and no obstruction reaches into the notch
timing      at each corner, counted from the mean of the clock pin's tree
            path as the budgets are: the setup constraint plus the input
            budget and the clock-to-output delay plus the output budget fit
            in the clock's period less the setup uncertainty, every hold
            constraint stays at least 0.2 ns (``VIEWS_HOLD_MARGIN``) below
            the minimum budget (0) less the hold uncertainty, and the clocks'
            minimum period and pulse width fit
libraries   both Liberty files have the same pins, clock pins and arcs
placement   in a test top, copy A at R0 and copy B at MY, their notches
            facing, lie inside the die without overlap, on the site grid and
            the manufacturing grid, keep their pins on the tracks and on the
            mirrored edges with the stream pins facing the formatter's area,
            every TopMetal1 strap meets an assumed TopMetal2 strap of its own
            supply, and each supply's straps mirror onto the other's
=========== ==================================================================

The budgets, periods and uncertainties are those of the locked limits. The
tables are read at the slew that the budget's driving cell gives into the
pin's capacitance, from a zero input slew, and at the budget's load. Inputs
that the sign-off configuration allows to stay unread, outputs allowed to be
constant, and ports held by ``set_case_analysis`` need no arc.
``make views-fault`` plants a stream pin in the notch, a sample pin off its
track and a narrower bus into copies of the views, and passes only if the
check names each fault. The check ends with the ten thinnest margins of any
kind, thinnest first.

The arcs of the Liberty views count from the clock pins, so an input's hold
constraint carries the clock tree's insertion delay.
The check moves each arc to the mean of its clock pin's tree path, which the
same file gives, so that it counts from where the budgets count.

On the views of run 45 every item passes in all seven configurations. The
thinnest margins are input holds at the fast corner, of the scan inputs in
six configurations and of ``scan_en`` in the grade (see the table of the
current layouts). The scan chains begin and end near the scan ports (see
Scan in the specification), which keeps the wire from each scan input to
its chain's first flop short.

Clocks
------

``cfg_clk`` must be ``clk`` divided by two, with its rising edges aligned to
every other rising edge of ``clk``. The block times the paths between the two
clocks as synchronous, with 100 ps of arrival difference between the two clock
ports added to the setup and hold uncertainty. The chip must keep the arrival
difference between ``clk`` and ``cfg_clk`` at the block's ports within 100 ps
at every corner, at both instances, and check it in its own sign-off: the
Liberty views do not contain the block's internal paths between the clocks,
so a larger difference does not show at the top level.

The port budgets of the interface count from the mean clock arrival at the
block's registers. The Liberty views count their arcs from the clock pins
and give each clock pin's insertion delay as its clock tree path, so the
chip's tree must balance our clock pins by that delay, as it would a sink
deep inside the block. The views check holds every arc against the budgets
from the mean of the clock tree path (see Views check) and requires 0.2 ns of
hold beyond the uncertainty at every input. The layout repairs input hold with
0.35 ns to spare from the mean register arrival, because the midpoint of the
tree path lies earlier at the fast corner.

The block gates its own clocks: 473 to 516 clock gates, by configuration
(run 45), sit behind the two clock pins (see Clock gating in the
specification). Every gate opens on ``scan_en``, so the chip's test
controller must hold ``scan_en`` high while the chains shift.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released inside
the block through synchronizers.

- A core reset alone ends an AXI4-Stream packet without ``tlast``. The
  spectrum formatter must be reset together with ``rst_n``, or it must
  discard a packet cut short.
- A configuration reset alone, or a core reset alone, drops an AXI4-Lite
  transaction in progress: the ready and valid outputs go low as the reset
  asserts and stay low until both resets are released, and a waiting
  response is withdrawn. The control fabric must be reset together with
  either reset, or must not have an access outstanding when it asserts one.

Power
-----

The supply pins are TopMetal1 straps, symmetric about the vertical centre
line of the bounding box, so both mirrored copies meet the chip's TopMetal2
grid at the same positions. Mirroring swaps the VDD and VSS straps, so the
chip's vias land on different straps in the two copies. TopMetal2 is not
used inside the block.

The static IR-drop limit of 3% per rail is shared with the chip, since the
drops of the two levels add. We measure each configuration's own share with
the supply fed where an assumed chip grid crosses our straps: horizontal
TopMetal2 straps at a pitch of 75.6 um, one VDD and one VSS in each pitch,
VDD from y = 18.9 um and VSS from y = 56.7 um above the block's south edge.
``scripts/ir_sources.py`` computes the feed points. The table of the
current layouts gives each configuration's own drop with the workload
run's activity and the chip's share that it leaves on each rail: 3% less
the own drop, from 2.641% on VDD beside the grade to 2.896% on VSS beside
the low-power build. The chip must hold its own drop to the share of the
configuration that it takes.

Test access and decoupling
--------------------------

=============================== ==================================================
Item                            What the chip must know
=============================== ==================================================
SRAM test                       The SRAMs' BIST pins are tied inside the block, so
                                the memories have no test access from the ports.
                                Scan covers the logic only.
Decoupling                      Each configuration holds the decap of its own
                                target (see the table of the current layouts),
                                placed before detailed routing (see Decoupling in
                                the specification). The cells hold the droop of an
                                average workload cycle to 10% by charge sharing.
                                Dynamic drop is not analysed inside the block: the
                                chip's dynamic analysis must confirm it, with the
                                block's busiest cycles, the package and the
                                chip's own decoupling. The decap cells share the
                                fill cells' LEF class (``CORE SPACER``), so an ECO
                                that removes fill by class removes them too; the
                                project's ECO stage removes fill by master.
IR drop                         The chip's share (see Power) rests on the
                                assumed TopMetal2 grid. The chip must confirm its
                                grid, or feed the block as densely.
=============================== ==================================================

Constraints for each view
-------------------------

=============================== ==================================================
View                            Constraints
=============================== ==================================================
Liberty, slow and fast          written with ``blumenau_spec_func.sdc``; they
                                leave out every path between ``clk`` and
                                ``cfg_clk`` inside the block, so the chip must
                                hold the port skew of the Clocks section
Netlist with SPEF               ``blumenau_spec_func.sdc`` for function and
                                ``blumenau_spec_shift.sdc`` for scan shift, for
                                flat timing of the block inside the chip
LEF and GDS                     none
=============================== ==================================================

Floorplan
---------

The block's outline is an L. The northeast quarter of its bounding box
belongs to the spectrum formatter and the Ethernet MAC, and the block keeps
it empty on every layer. The AXI4-Stream pins are on the notch's two inner
edges, near the inner corner, facing the formatter. The scan ports are on the
south edge just east of the clock pins, and the AXI4-Lite ports further east
under the foot.
