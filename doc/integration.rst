Integration notes
=================

These notes are for the chip team that places the two Blumenau-SPEC
instances, one per polarization, mirrored about a vertical axis.

Views
-----

The Makefile builds the hand-off views from the routed block: GDS, LEF, the
scan netlist, SPEF, the SDC of each mode, and Liberty models at the slow and
fast corners. Each Liberty view is written in a session with only its own
corner loaded.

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
grid at the same positions. TopMetal2 is not used inside the block. The
static IR-drop limit of 3% per rail is shared with the chip; the block's own
share is measured with the supply fed where the chip's TopMetal2 straps cross
ours, and is given here once the routed block has been signed off.

Floorplan
---------

The block's outline is an L. The northeast quarter of its bounding box
belongs to the spectrum formatter and the Ethernet MAC, and the block keeps
it empty on every layer. The AXI4-Stream pins are on the notch's two inner
edges, near the inner corner, facing the formatter.
