Run 35: ECO 2's function
========================

ECO 2 adds ``DROPPED`` (0x00C) and ``PARAMS`` revision 2 to release 1.5's
function, as patches in ``eco2/`` applied after ECO 1's patches and the
low-power patch (see ECO 2 in the specification). This run covers the
function alone: synthesis of the patched RTL, ECO 2's bench, the lockstep
against release 1.5's low-power RTL with its fault, and the mutants. The
spare-cell layout is not part of it. The bench, lockstep and fault figures
come from commit ``37284c9`` and the mutants from ``fa43d4e``, whose sources
are the same. Its bench is ``fc14ff8``'s with ECO 2's bench patch on top.
Every run used four threads.

Synthesis
---------

``make eco2-synth`` synthesizes ECO 2's RTL with the low-power build's
settings, and ``make lowpower-synth`` the same tree without ECO 2's patch.

================================== =============== ===============
Figure                             Low power       ECO 2
================================== =============== ===============
Cells                              38,967          38,928
Registers                          6,438           6,446
Area                               1,067,626 um2   1,067,202 um2
Slack by the layout estimate       +0.13 ns        +0.07 ns
``u_config``: registers, logic     343, 2,023      347, 2,151
``u_scheduler``: registers, logic  573, 2,258      577, 2,217
================================== =============== ===============

The eight new registers are the only change in the register record, each
kept under its RTL name (``u_scheduler.dropped[0]`` to ``[2]``,
``u_scheduler.dropped_clear_seen``, ``u_config.dropped_clear_toggle``,
``u_config.dropped_clear_mask[0]`` to ``[2]``). The cell count fell by 39
because synthesis placed its logic differently in units that ECO 2 does not
touch (the two banks' units swapped their sizes, and each window's DDC lost
32 to 72 cells), so the whole-netlist difference says nothing about ECO 2's
size. The latest path runs in window 2's integrator in both netlists.

Bench
-----

The bench patch keeps the twelve runs and holds every phase's ``DROPPED``
to the windows whose ``DROPS`` moved since their last clear. The drop
beside a clear is placed from the ports: a core reset released in either
half of a ``cfg_clk`` cycle starts window 2, and the bench predicts the edge
that loads its drop event register, 24 cycles after the frame's last
sample, from the model's own sample count. The run prints:

.. code-block:: text

   drops beside a clear: release phase 0, drop 0, lead -2, DROPPED 0
   drops beside a clear: release phase 0, drop 2, lead 0, DROPPED 4
   drops beside a clear: release phase 0, drop 4, lead 2, DROPPED 4
   drops beside a clear: release phase 1, drop 1, lead -1, DROPPED 0
   drops beside a clear: release phase 1, drop 3, lead 1, DROPPED 4
   abandoned readout: window 1 dropped 1 frames with the stream stopped for 18301 cycles
   drop flags: 1 of 3 reads completed at the bvalid edge of their clear

================================ ============================ ============================
Figure                           Release 1.5 bench,           ECO 2 bench,
                                 low-power RTL                ECO 2's RTL
================================ ============================ ============================
Bench check, twelve runs         14.5 s                       15.1 s
Simulation, all runs             8.2 s                        8.6 s
Line, branch coverage            -                            99.93%, 97.13%
================================ ============================ ============================

The budget is 40 s. The longest run is ``deadline`` at 1.6 s, which gained
two forced drops.

Each of these bugs, planted in a copy of ECO 2's RTL, fails the run named
with the first failure shown:

====================================== ================ ==================================================
Bug                                    Run              First failure
====================================== ================ ==================================================
clear wins over a drop at its edge     ``resets``       drop 2 at lead 0: ``DROPPED`` reads 0, expected 4
clear one ``clk`` edge late            ``resets``       the same
flag set at the drop event's own edge  ``resets``       the same
flag set two edges after the event     ``resets``       drop 1 at lead -1: reads 4, expected 0
mask without the byte lane             ``deadline``     write without byte lane 0 clears the flags
abandoned readouts left out            ``backpressure`` long stall: reads 0, window 1's ``DROPS`` moved
flags kept over a core reset           ``resets``       reads 4 after the core reset
mask at ones in a configuration reset  ``resets``       reads 0 after the configuration reset, 4 before
flags read on address bits 7:2 alone   ``resets``       register 0x10C reads 4 after the configuration
                                                        reset, expected 0
flags read at 0x008                    ``deadline``     ``SATURATED`` reads 01 after a forced drop
clear taken at the address beat        ``deadline``     the read at the clear's ``bvalid`` edge returns
                                                        6, expected 7
``PARAMS`` revision 1                  ``model``        register 004 reads 0x1223, expected 0x2223
====================================== ================ ==================================================

Lockstep
--------

``make eco2-ci`` ran the bench check and ``make eco2-lockstep-fault``, which
runs ``make eco2-lockstep`` first, in 38 s.

============== ============= ========================== ============== =====================
Run            clk cycles    Reads left out (0x004,     Ports found    Replay, registers
                             0x00C)                     different      read back
============== ============= ========================== ============== =====================
``workload``   136,481       2                          0              30, equal
``resets``     165,561       29                         0              30, equal
============== ============= ========================== ============== =====================

Each replay read ``PARAMS`` as 0x2223 and 0x1223, and ``DROPPED`` as 0 in both
copies, since neither run ends with a flag set. The
planted fault reads the flags on address bits 7:2 alone:

.. code-block:: text

   LOCKSTEP MISMATCH on s_axil_rdata at clk cycle 126781 (950857500 ps, clk fall): ECO 2 RTL 32'h4, release 1.5 RTL 32'h0

Its bench run and the replay of the clean ``resets`` trace both stop there.
Two more checks were tried by hand once: a replay of the clean ``workload``
trace on a copy with ``PARAMS`` at revision 1 fails on the readback of
0x004, and the ``resets`` run with nothing left out stops at cycle 11,443,
the first read of ``DROPPED`` with a flag set.

Mutants
-------

``make eco2-mutants`` drew on ECO 2's RTL in 4 min 17 s:

================================ ====================== ======================
Draw                             Caught                 Bar
================================ ====================== ======================
All (2 equivalent, 1 set aside)  27 of 30, 90.0%        85%
Control                          19 of 20, 95.0%        70%
================================ ====================== ======================

Three mutants fall in ECO 2's logic: 5 (the toggle's next value inverted)
and 25 (the toggle's inversion inverted) are caught by ``resets``, and 106
(the mask's load condition stuck at 1) survives. The mask is used only at
the ``clk`` edge after the toggle flips, when it holds the clear's own data
either way, so no port can differ; it is listed in ``tb/pending``. The
other survivors are the low-power draw's mutants 2, 11 and 13. Mutant 18
(window 0's comb bit 39) is now caught by ``decim16_256``, which ends with
window 0 at decimation 128 in ``fc14ff8``'s bench.

Not run
-------

- No gate-level simulation of ECO 2's netlist, and no proof of its
  synthesis against its RTL; the spare-cell netlist's proof takes the
  synthesis as its reference.
- No formal proof that mutant 106 changes no port.
- The model has no patch and its tests did not run again.
- The sign-off checks after synthesis (timing, crossings, structure,
  layout) do not run on the function alone.
