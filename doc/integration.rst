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
``blumenau_spec.v``             scan netlist, fill cells left out
``blumenau_spec.spef``          extracted parasitics
``blumenau_spec_func.sdc``,     constraints of each mode as the router read them
``blumenau_spec_shift.sdc``     after the clock tree, with fixed reference pins
=============================== ==================================================

The notch carries no obstruction in the LEF, so the formatter's cells may be
placed there. The timing models do not contain the block's internal paths
between ``clk`` and ``cfg_clk``.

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

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released inside
the block through synchronizers.

- A core reset alone ends an AXI4-Stream packet without ``tlast``. The
  spectrum formatter must be reset together with ``rst_n``, or it must
  discard a packet cut short.
- A configuration reset alone, or a core reset alone, drops an AXI4-Lite
  transaction in progress: the ready and valid outputs go low. The control
  fabric must be reset together with either reset, or must not have an access
  outstanding when it asserts one.
- While either reset is asserted, the AXI4-Lite ready outputs are low.

Power
-----

The supply pins are TopMetal1 straps, symmetric about the vertical centre
line of the bounding box, so both mirrored copies meet the chip's TopMetal2
grid at the same positions. Mirroring swaps the VDD and VSS straps, so the
chip's vias land on different straps in the two copies. TopMetal2 is not
used inside the block.

The static IR-drop limit of 3% per rail is shared with the chip. We measure
the block's own share with the supply fed where an assumed chip grid crosses
our straps: horizontal TopMetal2 straps at a pitch of 75.6 um, one VDD and one
VSS in each pitch, VDD from y = 18.9 um and VSS from y = 56.7 um above the
block's south edge. ``scripts/ir_sources.py`` computes the feed points. With
the workload run's activity (63.7 mW), the block's own drop is 0.121% on VDD
and 0.140% on VSS, so the chip may spend up to 2.86% of the limit. The figure
hardly depends on the pitch: feeding every TopMetal1 pin shape gave 0.137%.

Floorplan
---------

The block's outline is an L. The northeast quarter of its bounding box
belongs to the spectrum formatter and the Ethernet MAC, and the block keeps
it empty on every layer. The AXI4-Stream pins are on the notch's two inner
edges, near the inner corner, facing the formatter.
