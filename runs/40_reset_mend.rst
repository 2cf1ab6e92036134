Run 40: the reset mend on ECO 2's layout
========================================

Two defects of the configuration block reached the ports of every
configuration up to release 1.6.

- The handshake registers of the AXI4-Lite slave took the configuration
  reset asynchronously, but the core reset only at the next ``cfg_clk``
  edge. An access offered between a core reset's assertion and that edge was
  taken at the edge and never answered, and a core reset that spanned no
  ``cfg_clk`` edge left a waiting ``bvalid`` or ``rvalid`` high after it.
- The toggles and masks of both clears took the synchronizer's output,
  which asserts asynchronously, as a synchronous term over paths that timing
  does not relate to ``cfg_clk``. A mask that took a configuration reset one
  edge after its toggle let the clk side clear every masked flag. The
  ``SATURATED`` mask sits behind its own clock gate, whose enable is
  latched ahead of the toggle's edge, and ECO 2's ``DROPPED`` toggle and
  mask are spares in different clusters, each with an AND gate of its own.

The RTL change is ``eco2/resets.patch`` on ECO 2's sources. The handshake
registers take both synchronized resets, combined, on their asynchronous
reset. Both clears take the configuration reset from a register on
``cfg_clk`` after the synchronizer (``clear_rst_n``) and decode their writes
under it (``clear_write``). The window settings keep the synchronizer's
output, since the core takes each setting at the enable's rising edge. A
first form of the mend moved the settings onto the register as well; the
lockstep against release 1.5 then found ``m_axis_tvalid`` two ``clk`` cycles
apart after a configuration reset, because the windows were disabled one
``cfg_clk`` cycle later, and nothing relies on the settings resetting at
one edge, so they were left as they were.

The layout
----------

``eco2/resets.tcl`` is the gate netlist, built by ECO 2's stage on ECO 2's
routed database (``make eco2-layout``, 2 minutes for both stages). Two
changes to the stage came first: a spare counts as free only while its
inputs sit on its cluster's tie nets, since the stage had offered ECO 2's
used spares again, and relays and hold nets take the ECO's own prefix. Its
report (``build/eco2/resets/eco.txt``):

.. code-block:: text

   free spares: flop 18, inv 85, nand2 76, nor2 78, and2 68, or2 75, xor2 41, mux2 40, a21oi 43, o21ai 43, buf 37, delay 42, cfgflop 2
   spares chosen in 2 passes and 200000 annealing steps, cost 14901 um before annealing and 12511 um after
   relay resets_relay_0: spare_07_buf_0 carries _00869_ to resets_write_reset_n/B
   cfgflop resets_clear_rst_n: spare_06_cfgflop_1 at 1458.5 119.1
   longest new connection: 434.0 um, resets_clear_rst_n Q on spare_06_cfgflop_1_scan
   spare delay cells taken for hold: 0
   nets rerouted: 34

No AND gate was free near the bus registers, so their reset is a NOR of the
inverted resets. The clear reset register reaches the saturation clear's
reset term (``_33168_``, about 900 um away) through two inverters and a
buffer. While the settings took the register too and only their reset terms
moved, the equivalence check against the synthesis of the mended RTL failed
on 196 settings and clear registers: their write decode still took the
synchronizer's output, and the check compares each register's next state
for every combination of the two resets. The clears' own write decode
(``clear_write``) and the settings left alone make it pass.

Release 1.6's ECO 2 DEF stays in ``build/eco2/layout`` and is rebuilt to the
byte. The mended DEF was built to the same bytes in a clean clone of
``4f3b7c9``, and ``runs/release_defs.sha256`` holds its hash.

Tests
-----

``make eco2-reset-tests-unmended`` runs ``+test=bus_resets`` and
``+test=clear_resets +hold_clear_masks`` on ECO 2's sources, then on a copy
without ``eco2/resets.patch``, where each must fail:

.. code-block:: text

   clear resets: SATURATED 81 and DROPPED 1 before the configuration reset, 81 and 1 after it
   BENCH FAIL cycle 24: bus resets, write response over a core reset pulse: ready or valid high at a cfg_clk edge in reset (awready 1 wready 1 arready 1 bvalid 1 rvalid 0)
   BENCH FAIL cycle 48: bus resets, read data over a core reset pulse: ready or valid high at a cfg_clk edge in reset (awready 1 wready 1 arready 0 bvalid 0 rvalid 1)
   BENCH FAIL cycle 138: bus resets, core reset of 1 cycles: write not answered and read not answered 64 cycles after the assertion
   BENCH FAIL cycle 44629: clear resets: SATURATED reads 00 after a configuration reset alone, 81 before it
   BENCH FAIL cycle 44629: clear resets: DROPPED reads 0 after a configuration reset alone, 1 before it

Without ``+hold_clear_masks``, ``clear_resets`` passes on the unmended
sources too, as zero-delay simulation puts the toggle and the mask on one
edge. On the mended sources, 24 rounds of resets were answered.

``make eco2-lockstep-fault`` passes: the workload and resets runs show 0
ports different, with the handshake left out at 25 and 180 compares over
resets. Both planted bugs stop the lockstep, the second (awready held low
after a core reset) on ``s_axil_awready`` at ``clk`` cycle 2,699.

``make eco2-clear-paths`` on the sign-off's slow parasitics (see below)
times every clear input from the clear reset register. On release 1.6's
layout, at the flow's own parasitics, it fails:

.. code-block:: text

   FAIL u_config.clear_toggle$_DFFE_PP_/D: takes the synchronizer's output

.. image:: images/eco2_40.png

``make eco2-picture`` shades the 81 spares that ECO 2 and the mend use and
their nets; the picture is its reduced copy.

Sign-off
--------

``make eco2-signoff SIGNOFF_ARGS=--record`` in ``/work/main`` at commit
``fbb5e82`` (now ``403fb8b``, the same tree), beside CI, took 56 minutes;
``--record`` rewrote ECO 2's rows of ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS blumenau_spec_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen  ports, pins, pin_order, outline, base_layers, clock_tree, layer/TopVia1, layer/TopMetal1: 0 changes each
   goals   cells_added 0, cells_removed 0, cells_moved 0 (at most 0 each); nets_rerouted 145
   equiv   registers  6447 of 6447 registers' next states proved equal to the synthesised netlist
   equiv   resets     6447 of 6447 registers' resets and sets proved equal to the synthesised netlist
   gatesim final/test=resets,bus_resets,clear_resets,seed=3: passes from seed1, seed2, seed3, ones
   mutants all        90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control    95 % (at least 70), 19 of 20 caught
   goals   power_mw   34.024 (at most 34.16)

``bus_resets`` and ``clear_resets`` run on the routed netlist in
``gatesim``, within the ``resets`` run. The mutant draw is release 1.6's,
with the same survivors (2, 11 and 13 of the whole draw, 106 of the
control draw, now at ``config_regs.sv:284``). Line coverage is 99.36% and
branch coverage 96.84%: the handshake processes' synchronous core reset
branches can no longer be reached, since the asynchronous reset acts
first, and they stay because the base's gates carry them.

Every own check passed (``make eco2-checks``), the reset tests, the lockstep
with both faults and the clear paths with their fault included:

.. code-block:: text

   clear reset register spare_06_cfgflop_1
   timed u_config.clear_toggle$_DFFE_PP_/D: cfg_clk to cfg_clk, slack 9.771 ns
   timed u_config.u_clear_gate.u_cell/GATE: cfg_clk to cfg_clk, slack 10.292 ns
   timed spare_05_cfgflop_1/D: cfg_clk to cfg_clk, slack 10.404 ns
   skew of clk           284 ps, limit  300 ps, pass
   skew of cfg_clk        47 ps, limit  300 ps, pass
   clk mean minus cfg_clk mean at the crossing registers +80 ps, limit 150 ps, pass
   thinnest   fast   hold             scan_in[1]           on clk      +0.363 ns

``spare_05_cfgflop_1`` is ECO 2's drop clear toggle. All 14 clear inputs
are timed from the clear reset register at the sign-off's slow parasitics,
the least slack 9.771 ns at the saturation toggle.

=========================== ========== ==========
Figure                      ECO 2      ECO 2
                            run 37     run 40
=========================== ========== ==========
Setup, functional, slow     +0.651 ns  +0.651 ns
Hold, both modes, fast      +0.051 ns  +0.051 ns
Setup, scan shift, slow     +24.87 ns  +24.85 ns
Skew, clk and cfg_clk, slow 284, 53 ps 284, 47 ps
clk against cfg_clk, slow   +80 ps     +80 ps
Power, workload, typical    34.023 mW  34.024 mW
Wire length                 2.113 m    2.117 m
Cells of the synthesis      37,301     37,475
=========================== ========== ==========

The worst paths are the base's. The synthesis of the mended RTL, the
equivalence check's reference, counts 174 cells more, buffers and ties
aside. The used spare flop on ``cfg_clk`` now counts among the
``cfg_clk`` sinks, which moves that clock's earliest arrival by 5 ps.

Not run
-------

- The ``--release`` bars were not applied here, since a release run cannot
  write the record.
- The 64-cycle bound of the lockstep's handshake exception is not reached
  by either planted bug: the awready bug differs from release 1.5 after
  the two copies first agree, and the plain port compare stops it.
- The other configurations do not carry the mend, and no bench run of
  theirs offers an access inside a core reset's first ``cfg_clk`` cycle.
