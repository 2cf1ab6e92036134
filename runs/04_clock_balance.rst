Run 04: cfg_clk balanced to clk
===============================

After the clock tree is built, the flow now inserts buffers between the
``cfg_clk`` port and its tree until the mean arrival of ``cfg_clk`` at its
registers reaches that of ``clk`` at the slow corner (``flow/post_cts.tcl``).
Eight buffers were needed (commit ``bb4282f``).

Clock report on the routed layout, extracted parasitics, no derates:

============================================= =========== ===========
Figure                                        Run 03      Run 04
============================================= =========== ===========
clk registers, mean insertion, slow           1.531 ns    1.530 ns
cfg_clk registers, mean insertion, slow       0.758 ns    1.658 ns
clk skew over registers, slow                 138 ps      139 ps
cfg_clk skew over registers, slow             63 ps       60 ps
clk minus cfg_clk at crossing registers, slow +777 ps     -123 ps
clk minus cfg_clk at crossing registers, fast +350 ps     -33 ps
============================================= =========== ===========

The SRAM clock pins sit about 0.65 ns ahead of the ``clk`` registers at the
slow corner (0.88 against 1.53 ns). That gives the SRAM read paths, the
hardest in the design, more time, and the timing sign-off covers every path
into and out of the macros, so the report lists the offset without a limit.

The loop stops one buffer past the balance point at the slow corner
(-46 ps by the flow's estimate, -123 ps after extraction). A finer last step
would halve that, but the figure is within the limit.
