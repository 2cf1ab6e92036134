Run 42: the reset mend in every configuration
=============================================

Release 1.7 mended the configuration block's two reset defects in ECO 2's
layout alone. This run takes the same mend into every configuration and lays
each one out again, or changes its metal, and signs all of them off with
``--record``.

- The AXI4-Lite handshake registers take both synchronized resets, combined,
  on their asynchronous reset (``rtl/config_regs.sv``), so a core reset
  closes the bus as it asserts and withdraws a waiting response.
- The saturation clear's toggle, mask and mask gate take the configuration
  reset from ``clear_rst_n``, a register on ``cfg_clk`` after the
  synchronizer, and decode their writes under it (``clear_write``), in
  ``eco/rtl.patch``. ECO 2's patch is made again on top of it, so that ECO
  2's RTL and bench are release 1.7's to the byte, and ``eco2/resets.patch``
  and ``eco2/resets_bench.patch`` are no longer applied.

The RTL
-------

``bus_resets`` moved into the block's bench with the multi-test ``+test``
and the per-test watchdog, ``clear_resets`` into ECO 1's bench patch
(``SATURATED`` and its probe), and ECO 2's bench patch extends both to
``DROPPED``. ``unmended/`` holds a patch for each form of the configuration
block (the block, ECO 1 to the base, ECO 2) that takes the mend out, for the
runs that must fail without it. ``make reset-tests-unmended`` and its form
for each configuration passed on the mended sources and failed on the
unmended ones, with these lines on the block's and ECO 1's:

.. code-block:: text

   BENCH FAIL cycle 24: bus resets, write response over a core reset pulse: ready or valid high at a cfg_clk edge in reset (awready 1 wready 1 arready 1 bvalid 1 rvalid 0)
   BENCH FAIL cycle 48: bus resets, read data over a core reset pulse: ready or valid high at a cfg_clk edge in reset (awready 1 wready 1 arready 0 bvalid 0 rvalid 1)
   BENCH FAIL cycle 138: bus resets, core reset of 1 cycles: write not answered and read not answered 64 cycles after the assertion
   BENCH FAIL cycle 19525: clear resets: SATURATED reads 00 after a configuration reset alone, 81 before it

The block's lockstep against the freeze then stopped on ``s_axil_awready``
at the first core reset (seed 1, ``clk`` cycle 106,768), since the frozen
RTL takes the core reset at the next ``cfg_clk`` edge. The bench now leaves
the handshake out from a reset's assertion until both copies agree after the
release, within 64 ``clk`` cycles, as ECO 2's did in release 1.7 (15 to 104
compares a seed), and a planted bug that keeps ``awready`` low after a core
reset stops it. ECO 2's lockstep, whose reference is now the mended
low-power RTL, no longer needs that exception and compares the handshake at
every edge.

The layouts
-----------

The block, the grade, the derivative and the low-power build were laid out
again by their own flows from the mended sources.

ECO 1's stage could not be made again on the new block. Its cone search
looks for one clip net per bank in the synthesis of the patched copy, and
in the new synthesis bank 1's saturating select is split over duplicated
and complementary gates, three nets reaching 8, 14 and 7 sum bits, with bits
29 to 31 taking the carry inside their own cells:

.. code-block:: text

   Error: eco_cones.tcl, 90 ECO: no net of bank 1 reaches more than 14 sum bits

The new block's own synthesis splits it the same way (four nets of 7 and 8
bits). ECO 1 is therefore laid out in full with the block's flow settings,
as the grade and the low-power build are, and the ECO stage is no longer
built (it ran last at ``d76063c``).

The first layouts of the block and of ECO 1 placed five signal pins of the
block away from release 1.1's positions (``cfg_clk``, ``rst_n``,
``scan_in[5]``, ``scan_out[5]`` and ``scan_out[6]``): their flow placed the
pins after global placement, where the grade's and the low-power build's
take them from a frame file. The block's flow now reads
``flow/block/frame.txt``, release 1.1's frame, and ``make frame-check``
holds both DEFs to it.

The block's first layout left ``scan_in[0]`` 0.176 ns of input hold in its
views at the fast corner, under the 0.2 ns that every input keeps. The
flow repairs hold on estimated wires, and on extracted wires the layout had
hold misses at the fast corner. The timing ECO stage, which the grade
already runs, mends them on the routed database, so the block's layout is
now finished by it (``make finished``); the derivative's too, where the
stage found five endpoints below zero, the worst by 75 ps. ECO 1 and the
low-power build had +0.011 and +0.019 ns there and need no stage.

The clock report then failed ECO 1 and the grade: at the crossing
registers ``clk`` arrived 182 and 208 ps before ``cfg_clk`` at the slow
corner, past the own 150 ps bound, and the block was at -120 ps. The
balance reads the gap with placement parasitics, and in each of the three
the routed gap fell 142 to 170 ps short of that reading. With
``CLOCK_BALANCE_AIM = 0.15``, as the low-power build has, the gaps are
within 20 ps:

=========== ================ ================ ====================
Layout      Balance buffers  Gap read at tree Gap, slow and fast
=========== ================ ================ ====================
Block       6, then 5        +22, +116 ps     -120, then -19 ps
                                              and +6 ps
ECO 1       10, then 8       -40, +147 ps     -182, then +14 ps
                                              and +18 ps
Grade       9, then 7        -38, +149 ps     -208, then -6 ps
                                              and +10 ps
=========== ================ ================ ====================

The base keeps its cells and placement, which the chip tapes out, so it
is still built from release 1.5's RTL (the low-power sources with
``unmended/flags.patch``), and its DEF is release 1.6's to the byte. The
mend is ``spares/resets.tcl`` on its routed database, by ECO 2's stage:
ECO 2's reset mend without ECO 2's own clear. Its report:

.. code-block:: text

   free spares: flop 22, inv 86, nand2 86, nor2 86, and2 86, or2 86, xor2 43, mux2 43, a21oi 43, o21ai 43, buf 43, delay 43, cfgflop 6
   spares chosen in 3 passes and 200000 annealing steps, cost 7100 um before annealing and 6208 um after
   cfgflop resets_clear_rst_n: spare_06_cfgflop_0 at 1434.0 119.1
   longest new connection: 430.4 um, resets_clear_far_2 X on resets_clear_far_2
   spare delay cells taken for hold: 0
   nets rerouted: 28

ECO 2's layout is release 1.7's to the byte.

The derivative
--------------

The derivative's first layout failed its floorplan check: the west arm's
two bands filled unevenly at the target density of 0.55, and scan
stitching ended chain 3 on a synchronizer's first stage, which it had not
found behind the buffers on its reset port's net. The derivative now places
at a density of 0.50 (bands 47.6% and 47.9%), and ``flow/scan_stitch.tcl``
follows the port's net through buffers. Its finished layout has +0.795 ns of setup and +0.056 ns of hold (run 42's
sign-off).

Sign-off
--------

All layouts were built again from scratch in one tree at ``1ded684`` (four
lanes of 8 threads, 3 to 5 minutes a layout; ECO 2's layout first failed
when it ran beside the base's in the same folder and passed alone). Then
``make signoff`` ran there with ``SIGNOFF_ARGS='--record --only ...'``
naming every check but coverage, mutants, drc, lvs and faults, in its two
lanes. The sign-off command passed all 25 checks that it ran on each of the
seven configurations (verdict PARTIAL) and wrote ``signoff.csv``. Views
passed on all seven. The own checks passed but for the clear paths of ECO 1
and the derivative:

.. code-block:: text

   FAIL no clear reset register: no register u_config.clear_rst_n and no net resets_clear_far_0

There the tie cell of the register's reset pin is named after the register
(``u_config.clear_rst_n$_DFF_P__1389``), so the check found two cells. At
``2b6d039`` it keeps the cells with a clock pin, and every configuration's
``clear-paths-fault`` passed: each clear input timed from the register,
``cfg_clk`` to ``cfg_clk`` (the worst 9.77 ns in ECO 2, 10.72 ns in the base,
10.99 ns in the grade, 11.84 ns in ECO 1, 12.06 ns in the derivative and
12.82 ns in the low-power build, at the gate's input), and the base before
the mend failing on its toggle. ``make rate-256`` and its six forms printed
``RATE MISS: 16.00 cycles per sample with 256-point frames, above 10`` and
failed, and ``make release-defs`` failed on the old hashes until
``runs/release_defs.sha256`` was written from this build, after which it
passed with every planted byte caught.

=================== ======== ======== ======== ======== ======== ======== ========
Figure              Block    ECO 1    Grade    4 win.   Low pwr  Base     ECO 2
=================== ======== ======== ======== ======== ======== ======== ========
Setup, slow ns      +0.703   +0.963   +0.541   +0.795   +0.702   +0.651   +0.651
Hold, fast ns       +0.051   +0.055   +0.069   +0.056   +0.043   +0.051   +0.051
Power mW            35.50    36.67    40.62    42.06    33.88    34.07    34.02
Views hold ns       0.292    0.244    0.257    0.240    0.337    0.360    0.363
clk skew slow ps    195      200      171      232      244      279      284
=================== ======== ======== ======== ======== ======== ======== ========

By the specification's charge-sharing estimate, ECO 1's 36.67 mW against
its 1,677 pF droops 10.23% and the grade's 40.62 mW against 1,692 pF
10.002%, over the 10% target; both are listed in ``signoff/pending``.

``make ci`` passed in a clean clone of ``1ded684`` with an empty ``HOME`` in
30 minutes (1,796 s) beside the sign-off run. Its first try stopped in the
sign-off command's mutant check with ``prlimit: failed to execute ...
test=backpressure.sh: Text file busy``, a race in the command's own bench
launch; the second clone passed.
