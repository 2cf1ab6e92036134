Run 22: four-window derivative, first route, power and drop
===========================================================

This run is ``make 4windows-final`` (clock tree, routing, decap, fill, GDS)
on the placement of run 21, at the block's decap target, then ``make
4windows-congestion-map`` and ``make 4windows-ir-sources``, and the sign-off
command with ``--only slack,electrical`` and ``--only power,ir`` on the
routed layout (layout inputs of commit ``e46def8``, as run 21).

Routing
-------

Global routing ended with an overflow of 8 tracks on 7 edges, which
detailed routing cleared: the router left no DRC marker and no antenna
violation. The map (global route run again on the same layout, no overflow
there) shows the hot spots: the channel between windows 2 and 3, where row
A's copy buses come down, the notch's inner corner east of window 3, and
the west side of the banks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          184745         58855           31.86%             0 /  1 /  2
   Metal3          313713         87163           27.78%             2 /  0 /  4
   Metal5          585429         96414           16.47%             1 /  0 /  2
   Total          1537278        341103           22.19%             3 /  1 /  8

.. image:: images/congestion_22.png

Timing and power
----------------

The sign-off's slack and electrical checks passed (36 and 19 items): setup
+0.744 ns and hold +0.055 ns at 7.5 ns, against the block's +0.844 and
+0.075 ns (run 10). Power on the workload at four windows (the bench's
``+test=workload``, typical corner) is 41.34 mW, against release 1.1's
35.70 mW: one more DDC and frame writer with their clock, about 5.6 mW, at
the top of the 4 to 5 mW that the architecture expected.

Decap and drop
--------------

At the block's target of 1,677 pF the decap step placed it all (53,603
cells) with 18,457 slots left; cells and macros took 55.9% of the L and the
decap 25.3%. The derivative's own target follows from its power as in the
specification's Decoupling section:

``C_sw = 41.34 mW / (1.44 V^2 x 133.3 MHz) = 215.3 pF``, ``C_d >= 9 C_sw = 1,938 pF``

so ``DECAP_TARGET_PF`` is set to 1,938 in the derivative's settings (run 23
places it).

The feed points were written from this layout into
``signoff/power_4windows.toml`` (35 straps a net, 548 VDD and 520 VSS
points). The straps stand 13.92 um west of the block's, since both grids
are centred on their own boxes. The static drop:

.. code-block:: text

   drop/VDD  0.15608 % (at most 3), 1.87 mV at u_window[1].u_ddc.product_i[5]$_DFF_PP0_ (1063.25, 956.831)
   drop/VSS  0.15242 % (at most 3), 1.83 mV at _051377_ (1059.89, 937.77)

Both worst points lie at the ends of the rows above the notch's south edge
(the rows end at x = 1,074.72 um), which is the weak spot that run 24 finds
in the grade: the VDD strap at x = 1,079.80 um stands past the row ends and
no rail reaches it. Run 23 carries the rails to it.
