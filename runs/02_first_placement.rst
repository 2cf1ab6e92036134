Run 02: first placement and the outline
=======================================

The first placement of the three-window netlist used the trial outline of
the plan, a box of 1,916 x 1,368 um. The netlist held 39,468 cells (37,710
logic cells, 1,751 buffers, seven macros) and 6,413 registers, with 714,634
um2 of standard cells counted at their scan size and 439,976 um2 of macros.

On that box the cells and macros covered 60.4% of the L, against the 53% that
fixes the outline, and the floorplan check failed. The floorplan script now
sizes the box from the synthesized area: 53% gives a box height of 1,440 um,
snapped to whole rows and sites as 2,021.76 x 1,443.96 um (L area
2,189,505 um2). Placed on it, with scan flops swapped and stitched, the
design covers 54.2% of the L, since placement adds buffers.

========================== ===================== =====================
Figure                     Trial box             Box from 53%
========================== ===================== =====================
Utilization over the L     60.4%                 54.2%
Setup WNS, placed, slow    +0.653 ns             +0.601 ns
Global route overflow      0                     0
========================== ===================== =====================

Timing is with scan flops, clock gates, 5% derates and 225 ps of setup
uncertainty, ideal clocks and placement parasitics. The worst paths on the
trial box were the read of window 0's buffer into the crossbar's capture
register (5.40 ns of access time, then two buffers on a 0.16 pF wire), the
41-bit integrator loops of the DDCs, the FFT's half-product stage and the
bank read into the sum register, all with more than 0.5 ns to spare.

The bands of the west arm come out equally full, as the review asked
(DR-9): the floorplan script puts row B at y = 695.5 um, which leaves the
upper band 171,138 um2 of cells in 466 um of height and the lower band
200,397 um2 in 546 um, both about 36% of their area. The congestion map
showed no overflow. Metal2 was 56% used, Metal3 48%, Metal4 15% and Metal5
10%, with the hottest spots at the west ends of the banks and east of row B's
single strip, where the copy buses pass.

The checks that follow placement in CI were each seen to fail once on a
planted fault in the placed database: an output without its output delay
(37 unconstrained endpoints), a port query that matches nothing, two
overlapping macros, and a VDD pin left unconnected. The clean database passed
all four. The floorplan check failed on all seven faults planted in
``tests/cases/floorplan_bad.def``, which its test keeps.
