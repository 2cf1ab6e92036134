Blumenau-SPEC specification
===========================

Blumenau-SPEC is the tunable spectrometer core of a single-dish line-survey
back end. It takes one 8-bit real ADC stream at 133 MHz, downconverts it in
three independent windows, transforms frames of each window on two shared FFT
engines, integrates power spectra in two accumulator banks and sends finished
spectra out on a 32-bit AXI4-Stream. Settings and status sit behind AXI4-Lite.
The block is hardened flat on IHP SG13G2 and is placed twice on the chip,
mirrored, one copy per polarization.

Ports and registers are tabled in the interface description. This document
gives the function that the reference model (``model/``) computes bit for bit,
the units and their pipelines, the clocking and resets, the throughput budget
and the floorplan.

Data flow
---------

.. code-block:: text

   adc_data -> ddc[w] -> frame_writer[w] -> window buffer[w] (1P 256x32)
                                               |
                       frame_scheduler --grant--> crossbar (two copy channels)
                                               |
                             engine data SRAM[e] (1P 256x32) <-> fft_engine[e]
                                               |
                                  power_unit[e] -> accumulator_bank[b] (2P 256x32)
                                                       |
                                             stream_output -> m_axis_*

``w`` runs over the windows, ``e`` over the two engines and ``b`` over the
two banks. The window count ``NUM_WINDOWS`` may be 3 to 5. The trial synthesis
gave 37,375 cells at three windows, 43,945 at four and 50,877 at five, so the
block is built with three, the count nearest the planned 32,000 cells, and has
seven SRAM macros. Every engine can feed either bank.

Arithmetic
----------

This section is normative. The reference model implements it and the
testbench checks the block against it. All right shifts of signed values are
arithmetic, and "round half up" of ``v / 2^s`` means ``(v + 2^(s-1)) >> s``.

Samples and windows
~~~~~~~~~~~~~~~~~~~

Each window has its own sample index ``n``. Sample 0 is the value of
``adc_data`` captured at the first ``clk`` rising edge after the ``cfg_clk``
rising edge at which ``s_axil_bvalid`` rises for the write that sets the
window's enable bit (or, after a core reset with the enable bit set, at the
third ``clk`` rising edge after ``rst_n`` rises, see `Resets`_). The sample
is read as an 8-bit two's-complement value ``x[n]``.

Numerically controlled oscillator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase is ``p[n] = (n * FTW) mod 2^24`` with the window's 24-bit tuning
word ``FTW``, so ``p[0] = 0``. The table index is ``u = p[23:14]`` (10 bits),
split into the quadrant ``q = u[9:8]`` and the address ``a = u[7:0]``.

The quarter-wave table has 256 entries of 12 bits:

``T[a] = floor(2047 * sin(2 * pi * (a + 0.5) / 1024) + 0.5)``, ``a = 0 .. 255``.

The half-step offset makes the table symmetric, so the four quadrants are
read without a special case:

=========  ==============
``q``      ``S(u)``
=========  ==============
0          ``T[a]``
1          ``T[255 - a]``
2          ``-T[a]``
3          ``-T[255 - a]``
=========  ==============

The sine is ``S(u)`` and the cosine is ``C(u) = S((u + 256) mod 1024)``.
Both are 12-bit signed values in -2047 .. 2047.

Mixer
~~~~~

The mixer multiplies by ``exp(-j * theta)``:

- ``mi[n] = x[n] * C(u[n])``
- ``mq[n] = -(x[n] * S(u[n]))``

Both are 20-bit signed values.

CIC decimator
~~~~~~~~~~~~~

Three integrators run at the sample rate on 41-bit two's-complement values
that wrap. Each integrator adds the previous stage's register value from the
sample before, as a chain of registers does:

- ``I1[n] = I1[n-1] + m[n]``
- ``I2[n] = I2[n-1] + I1[n-1]``
- ``I3[n] = I3[n-1] + I2[n-1]``

with every register 0 before sample 0. For decimation ``R`` (16, 32, 64 or
128) the decimated sample ``k`` is ``v[k] = I3[(k + 1) * R - 1]``. Three combs
run at the output rate, 41 bits wide, with their delay registers at 0 before
``k = 0``:

- ``c1[k] = v[k] - v[k-1]``
- ``c2[k] = c1[k] - c1[k-1]``
- ``c3[k] = c2[k] - c2[k-1]``

The output is ``c3[k]`` divided by ``2^s`` with ``s = 4 + 3 * log2(R)``
(16, 19, 22 or 25), rounded half up, as 16 bits. The gain ``R^3`` and the
20-bit products keep the result inside +-16384, so the rounding never
overflows. Both ``I`` and ``Q`` channels are processed alike. The first two
outputs after an enable carry the filter's start-up transient. They are
ordinary samples.

Frames
~~~~~~

The window discards its first ``OFFSET`` decimated samples (0 .. 255, set per
window). Frame ``f`` then holds samples ``OFFSET + f*N`` to
``OFFSET + f*N + N - 1`` for the frame size ``N`` (64, 128 or 256). The word of
sample ``i`` of a frame is ``{I[15:0], Q[15:0]}`` and is written to word
``slot*N + i`` of the window buffer, with ``slot = f mod (256/N)``.

FFT
~~~

The input of the transform is ``X0[i] = I + jQ`` of sample ``i`` of the frame.
The engine holds ``X0[i]`` at address ``bitrev(i)`` over ``log2(N)`` bits, and
runs ``log2(N)`` radix-2 decimation-in-time stages in place. In stage ``s``
(0 first) the half span is ``h = 2^s``. For every group start ``g`` (a multiple
of ``2h``) and ``j = 0 .. h-1``, the butterfly takes ``A`` at ``g + j`` and
``B`` at ``g + j + h`` with twiddle index ``k = j * 128 / h``, the same
table for every frame size. The 16-bit twiddles are

- ``Wr[k] = floor(32767 * cos(2 * pi * k / 256) + 0.5)``
- ``Wi[k] = floor(-32767 * sin(2 * pi * k / 256) + 0.5)``, ``k = 0 .. 127``.

The product is exact, ``tr = Br*Wr - Bi*Wi`` and ``ti = Br*Wi + Bi*Wr``, and
the butterfly halves and rounds each component once:

- ``A' = ((A << 15) + t + 2^15) >> 16``
- ``B' = ((A << 15) - t + 2^15) >> 16``

kept as 16 bits. Inputs inside +-16384 keep every stage inside 16 bits, so no
result wraps. After the last stage address ``k`` holds bin ``k`` of the DFT
divided by ``N``. The order of butterflies inside a stage does not change the
result.

Power, channels and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout visits the bins in FFT-shifted order. Position ``b = 0 .. N-1``
reads bin ``(b + N/2) mod N``, so the most negative frequency comes first.
Its power is ``P[b] = (Xr^2 + Xi^2) >> SHIFT`` (32 bits, unsigned, ``SHIFT``
0 .. 31 per window). The channel is

``c = 64 * SLOT + (b >> log2(REBIN))``, ``REBIN`` in 1, 2, 4, 8,

in the window's bank ``BANK``. A window owns ``N / REBIN`` channels from
``64 * SLOT`` on. A bin whose channel is above 255 is discarded, so a
misconfigured window never writes outside its bank.

The accumulator ``S[c]`` is 32 bits, unsigned, and saturates. A frame is the
first of its integration if it is the first frame to complete its readout
after the window was enabled or after the window's previous integration was
closed. In the first frame, the first bin of each channel
(``b mod REBIN = 0``) writes ``S[c] = P[b]``, and the other bins add. In every
other frame every bin adds: ``S[c] = min(S[c] + P[b], 2^32 - 1)``.

Integrations and spectra
~~~~~~~~~~~~~~~~~~~~~~~~

An integration is ``INTEG`` frames (1 .. 65535, 0 is taken as 1), counted by
completed readouts, so a dropped frame does not count. When the last frame of
an integration has completed its readout, the spectrum is closed and queued
for output: channels ``64*SLOT`` to ``64*SLOT + N/REBIN - 1`` (at most up to
255), in that order, in one AXI4-Stream packet with ``tdest`` set to the
window number and ``tlast`` on the last channel. A window disabled in the
middle of an integration sends no partial spectrum.

Units
-----

====================== ======= ==========================================================
Unit                   Copies  Function
====================== ======= ==========================================================
``ddc``                3       NCO, mixer, CIC, rounding; one I/Q word every ``R`` cycles
``frame_writer``       3       window settings, frame placement in the window buffer,
                               frame completion and deadline countdown
``frame_scheduler``    1       earliest-deadline grants, drops, integration count,
                               readout admission, spectrum queue, status counters
``crossbar``           1       two copy channels, window buffer to engine SRAM
``fft_engine``         2       copy target, in-place radix-2 DIT, readout
``power_unit``         2       squares, shift, channel number
``accumulator_bank``   2       arbiter and one-cycle read-modify-write loop
``stream_output``      1       dump reads and the AXI4-Stream register slice
``config_regs``        1       AXI4-Lite slave and registers on ``cfg_clk``
wrappers                       ``spram_256x32``, ``tpram_256x32``, ``clock_gate``,
                               ``reset_sync``
====================== ======= ==========================================================

Digital downconverter
~~~~~~~~~~~~~~~~~~~~~

The ADC input register feeds all windows. Each window's NCO phase register is
cleared at the edge at which the window becomes active and then adds ``FTW``
every cycle. The table lookup, the 8 x 12 multiply and the integrators each
take one pipeline stage, and the phase is delayed to match the sample, so the
arithmetic above holds exactly. The three 41-bit integrators are single-cycle
loops. The combs work at the output rate and share one 41-bit subtractor over
six cycles (three stages, two channels). The rounding shift is registered
before the frame writer sees the word.

The window's clock is gated off while the window is inactive.

Frame writer and deadlines
~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer owns the window buffer port whenever it has a word to write, and
the crossbar reads in the other cycles. When the last word of a frame is
written, the frame is complete and waits in its slot. The slot's first word
is rewritten ``(257 - N) * R`` cycles later. The writer keeps a countdown for
the oldest waiting frame, loaded with ``(257 - N) * R - 8`` when that frame
completes and decremented every cycle. The 8-cycle guard covers the latency
from grant to the first read. When the oldest frame leaves (granted or
dropped), the countdown of the next waiting frame is the old countdown plus
``N * R``, since completions are exactly ``N * R`` cycles apart. A window holds
at most ``256/N`` waiting frames.

Frame scheduler
~~~~~~~~~~~~~~~

In each cycle the scheduler grants at most one frame. A window is eligible
when it is active, has a waiting frame, and its buffer is not being copied.
The eligible window with the smallest countdown wins (the lower window number
on a tie), and goes to the free engine with the lower number. An engine is
free from the end of its readout (or of its abandonment) until its next grant.
A waiting frame whose countdown reaches zero is dropped and counted in the
window's ``DROPS``. A window's frames therefore leave in order, and at most
one copy reads a window buffer at a time.

The grant carries the frame's settings: window, slot, size, rebin, shift,
bank, slot base and the window's enable generation. The generation is a
4-bit count of the window's enables. A frame whose generation no longer
matches, or whose window is inactive, is cancelled: its engine stops and
makes no further bank update. Updates already taken by a bank's arbiter
complete, which is harmless because the window's next frame comes at least
``N * R`` cycles later and its first frame writes instead of adding.

Before an engine starts its readout it asks the scheduler for admission. The
readout is admitted when no queued spectrum of the same bank covers any of
the frame's channels, and when the window's own previous spectrum has left
the queue. The queue holds one spectrum per window, from its close until the
dump's last bank read. The admission also reads the window's first-frame
flag, which is set at enable and when an integration is closed, and cleared
when a readout completes. A readout not admitted within
2048 cycles is abandoned: its frame is dropped, counted in ``DROPS``, and the
engine is free. A readout is therefore never cut short by a dump, and no
partial frame reaches a bank. A window's readouts are admitted in grant order,
one at a time, so its frames enter the bank in frame order.

When a readout completes, the scheduler counts it in the window's ``FRAMES``
and in its integration. The frame that completes an integration closes it and
queues the spectrum with its own settings (window, bank, first channel,
channel count), so a later disable or configuration reset does not change a
spectrum that is already closed.

Crossbar
~~~~~~~~

Each engine has a copy channel. A channel reads the granted window buffer in
natural order, one word per cycle in cycles where the writer does not use the
port, and writes word ``i`` to engine address ``bitrev(i)``. Read data leaves
the macro into a register at its pins, crosses to a register at the engine,
and is written from there. The copy of ``N`` words takes ``N`` cycles plus one
cycle for every writer access (at most 16 for ``N = 256`` at ``R = 16``) and a
pipeline of 4 cycles.

FFT engine
~~~~~~~~~~

An engine runs one butterfly every four cycles on its single-port SRAM: two
reads and two writes. The reads of butterfly ``m`` overlap the writes of an
earlier butterfly, so the port is busy every cycle within a stage. The
16 x 16 complex multiply uses four pipelined products. Between stages the
engine waits until the last write of the stage is done before the first read
of the next one. A 256-point transform takes 8 stages of 128 butterflies, 4,096
cycles, plus the turnarounds.

The readout reads one bin per cycle into the power unit. An engine stalls its
readout when the bank's arbiter does not take its update, and nothing is lost.
The engine's clock is gated while it is free.

Power unit
~~~~~~~~~~

Two pipelined 16 x 16 squarers, a 33-bit sum, the shift and the channel
number. It forwards the frame's window, generation and the bin's first-write
flag with every update.

Accumulator bank
~~~~~~~~~~~~~~~~

The bank has three requesters: the two engines' updates and the dump reads of
the stream output. An arbiter grants one per cycle (round robin between the
engines, the dump in every other cycle when it competes). The pipeline is:

========  =========================================================
Stage     Action
========  =========================================================
address   granted request into registers (channel, value, flags)
read      macro port A reads the channel
data      read data into the register at the macro's pins
sum       forwarding mux and saturating add into the sum register
write     macro port B writes the sum register
========  =========================================================

The port A read of an update misses the writes of the three updates ahead of
it; the third writes at the same edge, which the macro does not define. The
bank therefore forwards from all three. The two older ones are compared and
selected one cycle early into a forward register. Only the newest, the sum
register itself, is in the one-cycle loop: channel match (registered a cycle
early), two-input mux, 32-bit saturating add. A first-write update takes 0 as
its base. A dump read passes through the same pipeline, takes the forwarded
value and writes nothing.

Stream output
~~~~~~~~~~~~~

Closed spectra wait in a queue of one entry per window. The lowest window
number goes first. The dump issues one bank read per cycle while its output
FIFO has room, so ``m_axis_tready`` low stops the reads without losing any.
The outputs come from a two-entry register slice, so every ``m_axis_`` output
is a register and ``m_axis_tready`` goes to a register only. The spectrum is
counted in the window's ``SPECTRA`` when its last word is accepted.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and the settings run on ``cfg_clk``. A window copies its
settings into core registers at the edge at which it becomes active, and
changes take effect at the next enable. Status counters run in the core
domain and are read directly.

Memories
--------

============================ ===================================== =====================
Instance                     Macro                                 Use
============================ ===================================== =====================
``u_window[w].u_buffer``     ``RM_IHPSG13_1P_256x32_c2_bm_bist``   window frame ring
``u_engine[e].u_data``       ``RM_IHPSG13_1P_256x32_c2_bm_bist``   FFT data, in place
``u_bank[b].u_sums``         ``RM_IHPSG13_2P_256x32_c2_bm_bist``   256 channels; A reads,
                                                                   B writes
============================ ===================================== =====================

BIST inputs are tied off, bit masks tied to all ones, ``A_DLY`` and ``B_DLY``
tied to 1, and ``MEN`` is low on an idle port. Every read port feeds a register
at the macro's pins, and address, data and enables come straight from
registers, because the macros give read data 5.1 to 5.4 ns after the clock at
the slow corner.

Clocking and resets
-------------------

``clk`` runs at 133 MHz (7.5 ns). ``cfg_clk`` is ``clk`` divided by two by the
chip, with rising edges aligned to every other ``clk`` rising edge. The two are
timed as synchronous clocks, and the level signals that cross between them
(settings and enables into the core, status counters out of it) cross
directly. A window's enable is a level. Two requests cross as a toggle: the
clear of the saturation flags, from release 1.2 (see ECO 1), and the clear
of the drop flags, from release 1.6 (see ECO 2).

The chip's two clock branches may not arrive at our ports at exactly the same
time. We allow 100 ps of arrival difference between ``clk`` and ``cfg_clk`` at
the ports, added to the setup and hold uncertainty of every path between the
two clocks, and the chip must hold its branches within it at both instances.

Resets
~~~~~~

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Each is asserted asynchronously and released through a two-flop synchronizer
on its own clock. ``scan_mode`` bypasses the synchronizers. Registers whose
outputs cross into the other domain are reset synchronously from their own
domain's synchronized reset, so an asynchronous assertion never changes them
between the other domain's edges.

================== ==============================================================
Reset              Effect
================== ==============================================================
``rst_n`` alone    Clears the datapath, the scheduler, the queues and the status
                   counters. ``m_axis_tvalid`` is low. Settings are kept. When the
                   reset ends, every window whose enable bit is set starts as if
                   newly enabled, with its current settings.
``cfg_rst_n``      Returns every setting to its reset value, so every window is
alone              disabled and its frames in flight are cancelled. A spectrum
                   already closed is still sent, whole.
both               Everything is cleared.
================== ==============================================================

While either domain is in reset, the AXI4-Lite ready and valid outputs are
low, from the reset's assertion, so no register access is accepted and no
response outlives the reset. The handshake registers take both synchronized
resets, combined, as their asynchronous reset, since the core reset alone
would reach them only at the next ``cfg_clk`` edge, which would take an
access offered before it. The first access after a reset is accepted
normally once both domains are out of reset.

Clock gating
~~~~~~~~~~~~

Every register group of eight bits or more that holds its value on some
cycles is clocked through an integrated clock gate (``sg13g2_slgcp_1``), and
every gate takes ``scan_en`` on its test enable, so the chains shift through
every gated branch. Smaller groups keep their hold multiplexer. Two kinds of
gate are used:

- Synthesis infers a gate for each enable shared by at least eight register
  bits. The hold multiplexers of those registers go. A synchronous clear is
  part of the enable, so the clear is always clocked in.
- Where synthesis leaves an enable as a multiplexer (enables that come from
  the other clock, from input ports, or into a window's or engine's gated
  clock), the RTL instantiates the ``clock_gate`` wrapper. Its enable is the
  union of every condition under which the group may change, synchronous
  resets included, and the register body keeps its own conditions, so the
  function does not depend on the gate.

Pipeline registers whose value is read only on some cycles load only then.
The FFT engine's twiddle-product and butterfly registers load in the phases
of the four-cycle butterfly that produce their operands, the power unit and
accumulator bank stages load on their valid bits, the crossbar captures a
buffer word only while a copy reads that buffer, and the ADC input register
loads only while some window is enabled. Every value that a later stage, a
compare or a forwarding path reads is the same as before on the cycles where
it is read.

The CIC integrators, the NCO phase, the mixer pipeline, the decimation count
and an engine's frame cycle count take a new value on every edge of their
window's or engine's clock. They sit behind that unit's gate alone and are
listed in ``rtl/free_running.txt``. ``scripts/clock_gating.py`` checks the
register record of synthesis against this rule.

A gate behind a window's or engine's gate gives a cascade of two or three
gates. Each gate's enable is timed to the rising edge at the gate, which comes
earlier than at the registers below it by the depth of the tree behind the
gate.

Throughput
----------

A 256-point frame takes 256 copy cycles (plus at most 16 writer cycles),
8 x 128 x 4 = 4,096 butterfly cycles, 8 stage turnarounds, 256 readout cycles
and the pipelines of the crossbar, power unit and bank. The budget of 4,800
cycles leaves 192 cycles for stalls, turnarounds and pipelines. Two engines
then take 512 samples in 4,800 cycles, one sample in 9.4 cycles.

The throughput figure ``transform_cycles`` is the time from a 256-point
frame's grant to the last bank update of its readout, with nothing else
running. The engines measure it, and each engine's ``ENGINE_CYCLES``
register holds the value of its last frame whose readout completed.

The figure ``cycles_per_sample`` is measured by the workload run. It enables
three windows at seeded random phases, 128-point frames at decimations 16,
32 and 128 (together one sample in 9.85 cycles), and counts, over an interval
of 98,304 cycles (six frame periods of the slowest window, a whole number of
frame periods of every window) that starts after every window has completed
frames, the interval's cycles divided by ``N`` times the frames completed in
it (the ``FRAMES`` registers).

Envelope of 256-point mixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 256-point frame can wait for an engine only ``R - 8`` cycles, and holds an
engine for about 4,700 cycles. A window at ``R = 16`` completes a frame every
4,096 cycles, so it needs both engines in turn. Next to any other 256-point
window it drops frames: depending on the enable phase, either the other
window loses its frames or the ``R = 16`` window loses every second one.
Windows at ``R >= 32`` complete a frame every 8,192 cycles or more, so two of
them each keep to one engine and run without drops at any phase. Three
windows at ``R = 64`` run without drops when they are enabled together with
offsets 0, 85 and 170, which spread their completions 5,440 cycles apart; at
random enable phases about a quarter of the cases drop frames. The drop
counters show every drop. This is a limit of the required memories: a
256-word window buffer holds one 256-point frame.

The scheduling model (``model/schedule.py``) checks these statements with
engine times of 4,700, 2,200 and 1,050 cycles for 256, 128 and 64 points, for
the block's three windows and for the four-window derivative. The
derivative's workload runs 128-point frames at decimations 16, 64, 64 and
128, which load the engines exactly as the block's 16, 32 and 128 do. A case
counts as free of drops only if it drops no frame in 40 frame periods of its
slowest window and its grants repeat over the last two hyperperiods, because
a pool loaded just past its capacity misses its first deadline only after the
40 periods. The engine margin is the largest time per 128-point frame at
which the workload stays free of drops with the windows started together and
at 200 random phases. We searched it upward from 2,200 cycles in steps of 20
and then cycle by cycle. It ends where the two engines are fully loaded
(2 x 16,384 / 13 = 2,520.6 cycles), so deadlines do not limit it at either
window count. Offsets for 256-point mixes were searched on a grid of 16
samples with the windows started together. They were checked only for
windows enabled on the same cycle, and many random phases of the same mixes
drop frames. The figures below are printed by ``python3
model/schedule.py --windows 3`` and ``--windows 4`` and are checked by
``tests/test_schedule.py``.

====================================== ============================== ==============================
Result                                 Three windows                  Four windows
====================================== ============================== ==============================
Workload decimations, 128 points       16, 32, 128                    16, 64, 64, 128
Engine load at 2,200 cycles            0.873                          0.873
Drops, windows started together        0                              0
Random phases that drop                0 of 200                       0 of 200
``cycles_per_sample``                  9.846                          9.846
Engine margin, 128-point frame         2,520 cycles                   2,520 cycles
256-point mixes with drop-free offsets every mix without ``R = 16``   every mix without ``R = 16``
                                                                      and with at most two windows
                                                                      at ``R = 32``
``R = 32``, offsets 0, 128             no drops, 0 of 200 phases
                                       drop
``R = 64``, spread offsets             0, 85, 170, no drops, 53 of    0, 64, 128, 192, no drops,
                                       200 phases drop                114 of 200 phases drop
64, 64, 128, 128                                                      offsets 0, 128, 32, 160, no
                                                                      drops, 97 of 200 phases drop
Densest mix without drops              32, 32, 32 at 0, 64, 160       32, 32, 64, 64 at 0, 64, 80,
                                       (load 0.861), 179 of 200       208 (load 0.861), 200 of 200
                                       phases drop                    phases drop
Workload rates at 256 points           16, 32, 128 drops at every     16, 64, 64, 128 drops at
                                       grid offset and at 200 of 200  every grid offset and at 200
                                       phases                         of 200 phases
====================================== ============================== ==============================

Floorplan
---------

The outline is an L: a bounding box of aspect 1.4:1 without its northeast
quarter, which belongs to the chip's spectrum formatter and Ethernet MAC. The
notch is kept empty on every layer. The outline was fixed at RTL freeze from a
utilization of 53%, counting the standard cells with scan and the seven
macros over the L's area.

The frozen netlist holds 714,634 um2 of standard cells, counted at the size of
their scan twins, and 439,976 um2 of macros, 1,154,610 um2 in all. At 53%
that asks for an L of 2,178,510 um2. The L of a box of height ``H`` and width
``1.4 H`` is ``1.05 H^2``, so ``H`` is 1,440.4 um. The box is snapped to whole
double rows (7.56 um) and pairs of sites (0.96 um):

=============================== ====================
Figure                          Value
=============================== ====================
Bounding box                    2,021.76 x 1,443.96 um
Die area (bounding box)         2,919,341 um2
Notch                           1,010.88 x 721.98 um
Area of the L                   2,189,505 um2
Utilization over the L          52.7% from the netlist
=============================== ====================

Data flows from the west edge through the window rows, south into the
engines and east along the foot to the banks and the notch's inner corner.

========================= ====================== ============ ==================
Row                       Macros                 Orientation  Logic on pin side
========================= ====================== ============ ==================
A, north edge of west arm windows 0 and 1        R0 (pins     DDC 0 and 1
                                                 south)
B, west arm               window 2               R0           DDC 2
F, south edge of west arm engines 0 and 1        MX (pins     FFT engines
                                                 north)
foot, back to back        bank 0 below, bank 1   R0 and MX    bank logic,
                          above                               ``config_regs``,
                                                              ``stream_output``
========================= ====================== ============ ==================

Row B sits where the bands above and below it come out equally full; the
floorplan script derives the band heights from the synthesized areas of the
units in each band. Strips keep 40 um between each other and 20 um to the die
edge. Rows A and F leave an 80 um channel between their two strips for the
copy buses of the rows above. Row B holds one strip, at the west edge, so the
buses pass it on its east side. The crossbar, power units and bank arbiters sit in
the foot's west part, next to the inner corner, and soft blockages keep the
channel mouths free of cells.

Pins: ``adc_data`` on the west edge, clear of the strips; ``m_axis_`` on the
notch's two inner edges near the inner corner; clocks and resets on the south
edge just west of the inner corner, scan just east of it, and ``s_axil_``
further east under the foot. The engines' strips fill the west arm's south
edge, so no pin sits there.

Power grid
~~~~~~~~~~

Metal1 rails, Metal5 straps across each SRAM's Metal4 supply pins, and
TopMetal1 straps over the whole L as the block's supply pins, placed
symmetrically about the bounding box's vertical centre line so that both
mirrored copies meet the chip's TopMetal2 grid. Signals route on Metal1 to
Metal5. The static drop limit of 3% per rail is shared with the chip, and we
aim to keep the block's own share near 1%. The TopMetal1 strap next to the notch
stands past the ends of the rows above the notch's south edge, so the grid
joins no rail to it (run 24). Release 1.1, ECO 1 and the speed grade keep
that grid, and the derivative carries those rails to it.

Decoupling
~~~~~~~~~~

The chip cannot place cells inside our outline, so the charge that the
block draws at each ``clk`` edge must come from capacitance inside it. We size
the decoupling from the workload run (all three windows, both engines and
both banks busy), whose power at the sign-off command's power corner (typical,
1.20 V) was 35.76 mW in release 1.0 (run 09). At 133.3 MHz that is a switched
capacitance of

``C_sw = P / (V^2 f) = 35.76 mW / (1.44 V^2 x 133.3 MHz) = 186.3 pF``

per cycle, or 224 pC of charge. We allow the supply inside the block to droop
by at most 10% while that charge is drawn. With no charge from the chip during
the cycle, the switched capacitance shares its charge with the decoupling
capacitance ``C_d``, so the droop is ``C_sw / (C_sw + C_d)`` and

``C_d >= 9 C_sw = 1,677 pF``.

The estimate gives no credit for the capacitance of the cells that do not
switch in the cycle, nor for the chip's grid and decoupling, so both are
margin. It also has limits that we do not cover:

- It takes the average cycle of the workload. A cycle in which both banks
  read and write and both engines access their SRAMs draws more charge, and
  droops further.
- A 10% droop at the slow corner takes the cells to 0.97 V, below the 1.08 V
  at which setup is signed off. A droop that the signed-off voltage covers
  would need several times the capacitance that the free row space holds.
  Dynamic drop is not analysed here, and the chip's dynamic analysis must
  confirm it with the package and the chip's own decoupling.
- The SRAMs' keep-outs hold no decap, so an SRAM draws its charge from the
  rows around it and from its own internal capacitance, which the kit does
  not state.

The kit's decap cells are MOS capacitors between the rails. Their capacitance
and leakage come from the circuit simulator with the kit's cell netlist and
device models, at 1 MHz and at the supply voltage of each corner (``make
decap-capacitance``):

================ ============ =========== ============ ============ =============
Cell             Width        Slow, fF    Typical, fF  Fast, fF     Leakage, slow
================ ============ =========== ============ ============ =============
``decap_8``      3.36 um      33.77       35.47        36.87        0.19 nA
``decap_4``      1.92 um      17.07       17.92        18.62        0.09 nA
================ ============ =========== ============ ============ =============

We count the slow corner's values, the lowest. The target of 1,677 pF is
therefore about 50,000 ``decap_8`` cells, some 0.63 mm2, about three quarters of
the free row space after the clock tree and repair.

Decap cells placed after detailed routing broke rule M1.b of the kit's deck,
so ``flow/decap.tcl`` places them after global routing, before detailed
routing, and plain fill cells take the rest of the rows after routing. Each
gap in a row is cut into the widest decap cells that fit. A slot is ranked by
what switches in the 30 um square around it (3 x 3 bins of 10 um): first
slots next to a clock gate or clock buffer, then slots within 40 um of an
SRAM, whose supply pins run across it, then slots in dense flop groups (8
flops or more), then the rest by the number of flops near them. Slots are
filled in that order until the target is placed. No decap goes under an SRAM,
into an SRAM's keep-out or into the notch. The decap cells stay in the
hand-off netlist, since they hold devices. Run 10 records where they went.

Scan
~~~~

Every flop is a scan flop. Eight chains, seven on ``clk`` and one on
``cfg_clk``, are stitched by placement. Each ``clk`` chain takes a vertical
strip of the die that holds a seventh of the ``clk`` flops, runs up the
strip's west half and down its east half in bands 50 um high, and so begins
and ends at the bottom of the die, near the scan ports. The ``cfg_clk`` chain
runs through the configuration registers in the foot. No chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.

RTL freeze
----------

The RTL was frozen at commit ``73fecf8``, after the first full pass to GDS
and sign-off of the layout checks (runs 03 and 04). The outline above follows
from that netlist and is fixed in the floorplan settings. A change to the RTL
after the freeze comes as an ECO, with its own review.

One such change followed: clock gating throughout (see Clock gating), because
the frozen RTL gated only whole windows and engines, which the requirements'
clock gating does not meet. It was reviewed before it was made (review rows
R3-1 to R3-9). It changes the clock structure and many registers, so it is not
a metal-only ECO on the routed layout: the block is synthesized and laid out
again on the same fixed outline, and the whole sign-off runs again. A
lockstep simulation holds the changed RTL to the frozen one at every port on
every cycle (``make lockstep``).

ECO 1: saturation flags
-----------------------

Release 1.2 adds a sticky saturation flag for each bank slot, so that
software can tell a clipped spectrum from a real one. The change to the RTL,
the testbench and the model is a pair of patches in ``eco/``, which ``make``
applies to a copy under ``build/eco/source``. ECO 1 is laid out in full with
the block's flow settings, so it keeps release 1.1's outline, macro
positions, signal pins and grid (``flow/block/frame.txt``), and the chip
takes its views without a change to its floorplan. Its one setting of its
own (``flow/eco1/config.mk``) is its decap target: its workload drew
36.67 mW in run 42, 191.0 pF a cycle, which the block's 1,677 pF held to a
droop of 10.23%, so the target is 9 x 191.0 pF and 2% for the power that
the layout itself moves, 1,754 pF. ``make eco-X`` runs
target X on its sources, such as ``make eco-final`` or ``make
eco-scan-shift-fault``.

Function
~~~~~~~~

``SATURATED`` (0x008) holds bit ``4 * bank + slot``, where the slot is the
quarter of the bank's channels (channel bits 7:6). ``PARAMS`` gains
``REVISION`` = 1 in bits 15:12. The interface gives the register and the
cases where a clip meets a clear.

- A clip is the carry out of the bank's 33-bit add on an update, which
  already selects 0xFFFF_FFFF for the sum. A first write adds to 0 and a dump
  read adds 0, so neither clips.
- Each bank holds a four-bit event register, loaded on every ``clk`` edge
  with the carry, the sum stage's update bit and the slot decode, so it is 0
  in every cycle without an update. The four flags take the events one cycle
  later and hold. Four bits a bank stay under the clock gating threshold.
- The carry reaches the event register through one buffer, so the one-cycle
  accumulate loop gains that load and nothing else.
- A write of ones to ``SATURATED`` with ``wstrb[0]`` set flips a toggle on
  ``cfg_clk`` and holds the bits in an 8-bit mask register behind a clock
  gate of its own. Each bank keeps a copy of the toggle, taken on every
  ``clk`` edge, and clears the masked flags in the one cycle in which the two
  differ. A set wins in that cycle. The next write takes effect no sooner
  than two ``cfg_clk`` cycles later, so the mask is held while it is used.
- The flags are read across as levels, like the status counters, and are
  reset synchronously by the core reset. A configuration reset returns the
  toggle and the mask to 0 at one edge, so the change that the banks may see
  clears nothing. The copy in the banks has no reset term and follows the
  toggle, so a core reset alone sends no clear.
- The toggle, the mask and the mask's clock gate take the configuration
  reset from ``clear_rst_n``, a register on ``cfg_clk`` after the
  synchronizer, over paths timed to ``cfg_clk``. The synchronizer's output
  asserts asynchronously, and over untimed paths the mask could take it one
  edge after the toggle and clear the masked flags. The clear's write is
  decoded under the same register (``clear_write``, equal to ``write_now``
  whenever a write is held), so no write reaches the clear in the cycle by
  which its reset trails the synchronizer.

Tests
~~~~~

The patched testbench checks the flags against the model in every run: at
the end of each phase all clipped slots must be set, none that the model
cannot explain, and a clear of all leaves 0. ``+test=corners`` clips chosen
banks and slots, keeps sums between 2^31 and the limit without a flag, and
clears with ``wstrb[0]`` low, with ones in bits 31:8 and one bit at a time,
and reads at the clear's ``bvalid`` edge. ``+test=resets`` applies each reset
alone in mid-traffic, with a clear in flight before the configuration reset
and an access in the first cycle after each. A sum of exactly 0xFFFF_FFFF
takes at least 67 million cycles from the ports, and a clip at a chosen
``clk`` edge cannot be placed from them, so the bank-level bench
(``make eco-saturation``) covers both, with clips registered one edge before,
at, and one and two edges after the clear's toggle.

The lockstep bench (``make eco-lockstep``) runs the patched RTL beside the
block's RTL, renamed from this tree, with 0x004 and 0x008 out of its reads
and stray writes. The project's own checks run on ECO 1's netlist, layout
and views: ``make eco-views`` writes the views and checks them, and compares
the LEF's pins and outline with the block's; ``make eco-checks`` runs clock
gating, both reset checks, the bank figures, the floorplan check, scan
shift, the clock report, the views fault, the worst paths, the reset tests
without the mend and the clear reset paths (see `Reset mend`_), then the
frame check against the block's routed DEF, the lockstep and the bank-level
bench, each with its fault.

Speed grade: 150 MHz
--------------------

Release 1.3 adds a faster option for the chip. It is the same block with
``clk`` at 150 MHz (6.666 ns) and ``cfg_clk``, still ``clk`` divided by two,
at 13.332 ns. The grade carries the function of release 1.2, saturation flags
included, and has no RTL change of its own. It keeps the outline, pins and
macro positions of release 1.1, so the chip can take the grade's views in
place of release 1.2's without touching its floorplan. The ADC then delivers
150 MS/s, and the cycle budgets stay as they are: at most 4,800 cycles for a
256-point transform and 10 cycles per sample over the workload.

The grade is a full implementation, synthesis to GDS, in a build folder of
its own (``build/grade_150mhz``). ``make grade-source`` copies ``rtl/``,
``tb/``, ``tests/`` and ``model/`` there, applies the two patches of ECO 1 and
writes a design file with the grade's two periods. Every target ``X`` of the
block has a twin ``grade-X`` that runs it on the grade's sources,
constraints, flow settings and folders, such as ``make grade-place``. The
flow settings (``flow/grade_150mhz/config.mk``) are the block's with only the
grade's netlist, constraints, frame, floorplan check bound and decap target
added. The sign-off configuration is
``signoff/blumenau_spec_150mhz.toml``, whose locked limits are the block's
with the two functional periods changed.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The grade's functional constraints (``constraints/grade_150mhz/func.sdc``)
are the block's with only the two clock definitions changed. The shift mode
is the block's, both clocks at 50 ns. Uncertainty and derating stay: 225 ps
for setup, 50 ps for hold, 100 ps more between the clocks, and 5% on cells
and wires.

We keep every port budget in nanoseconds, the default one for the resets and
the scan ports included. A budget stands for a neighbour's clock-to-output
and wire delay, which does not follow our period, so the block's own share
of the period shrinks instead:

================================ ========= ========= =============== ================
Ports                            Clock     Budget    Inside, 7.5 ns  Inside, 6.666 ns
================================ ========= ========= =============== ================
``adc_data``                     clk       3.0 ns    4.275 ns        3.441 ns
``m_axis_*``                     clk       3.4 ns    3.875 ns        3.041 ns
``s_axil_*``                     cfg_clk   7.5 ns    7.275 ns        5.607 ns
scan ports of chains 0 to 6      clk       3.75 ns   3.525 ns        2.691 ns
``scan_in[7]``, ``scan_out[7]``  cfg_clk   3.75 ns   11.025 ns       9.357 ns
================================ ========= ========= =============== ================

"Inside" is the capturing clock's period less the budget and the setup
uncertainty. The release of each reset stays bounded at 3.75 ns, which does
not depend on the period.

Every path captured by ``clk`` loses 0.834 ns at the grade's period. The
crossings between the clocks lose the same in both directions, because they
are timed over one ``clk`` period, half a ``cfg_clk`` period. Paths timed over
a whole ``cfg_clk`` period, the AXI4-Lite ports among them, lose 1.668 ns.
Applied to the classes of the worst-path report of run 09, at the slow
corner:

============================ ============== ======================
Class                        Slack, 7.5 ns  Same layout, 6.666 ns
============================ ============== ======================
CIC integrator (41-bit loop) +0.842 ns      +0.008 ns
FFT butterfly                +0.866 ns      +0.032 ns
Accumulate loop              +1.093 ns      +0.259 ns
Window buffer read           +1.472 ns      +0.638 ns
``m_axis_tready`` to gate    +1.292 ns      +0.458 ns
``cfg_clk`` to ``clk``       +1.950 ns      +1.116 ns
``clk`` to ``cfg_clk``       +4.012 ns      +3.178 ns
``adc_data`` inputs          +2.725 ns      +1.891 ns
``s_axil_*`` inputs          +3.454 ns      +1.786 ns
============================ ============== ======================

On release 1.1's layout the accumulate loop had +1.350 ns (run 11), which
leaves +0.516 ns. The CIC and butterfly classes would keep almost nothing, so
synthesis and repair aim at the grade's period (see Margins).

The bank SRAMs are slower than the window buffers, with read data 5.25 to
5.39 ns after the clock at the slow corner. With the derate, the setup
uncertainty and a flop's setup time, a bank read leaves about 0.5 ns for the
wire from the macro to its capture register, so that register must stay
beside the macro's pins (see Memories). The worst-path report has a class
for bank reads: +0.323 ns placed (run 15), +0.835 ns routed (run 18).

================================== ======= ==================================
Figure                             Run     Value
================================== ======= ==================================
Cells, synthesis at 6.666 ns       14      38,881, of which 6,440 registers
Area, synthesis at 6.666 ns        14      1,067,082 um2
Same RTL at 7.5 ns, for ECO 1      12      38,524 cells, 1,063,817 um2
Setup, synthesis estimate          14      met with 0.13 ns to spare
Setup, routed, slow corner         16, 18  +0.627 ns
Hold, routed                       16, 18  +0.056 ns
================================== ======= ==================================

Synthesis at the grade's period adds 357 cells (0.9%), far fewer than the 5
to 15% that the architecture allowed for. Its latest path is in window 2's
CIC integrator (``integrator_q[83]`` to ``integrator_q[122]``). With ideal
wires the CIC integrator and the butterfly arrive about 0.7 ns earlier than
in release 1.1's synthesis, which is the period's loss; after placement
they keep +0.51 and +0.45 ns (runs 14 and 15). Run 16 is the first route,
judged by the sign-off's slack and electrical checks: all 36 slack items and
19 electrical items pass.

Margins
~~~~~~~

Synthesis reads the grade's design file, whose clock period and target are
6.666 ns, so it builds its adders and multipliers for that period. Placement,
the clock tree and repair read the grade's constraints. The flow's margins
are the block's:

======================= ======= ==============================================
Setting                 Value   Use
======================= ======= ==============================================
``SETUP_SLACK_MARGIN``  0.5 ns  setup in hand during repair on estimated wires
``HOLD_SLACK_MARGIN``   0.1 ns  hold in hand during repair
``PORT_HOLD_MARGIN``    0.35 ns hold repaired at the inputs, from the mean
                                register arrival
``VIEWS_HOLD_MARGIN``   0.2 ns  input hold that the views check requires
timing ECO, setup       0.2 ns  setup in hand during repair on extracted wires
timing ECO, hold        0       hold on extracted wires, one corner a pass
======================= ======= ==============================================

The setup margin covers what the wire estimate misses before routing. That
is a time, not a fraction of the period, so it stays 0.5 ns. In the block the
estimate of a wire of about 1,300 um was off by 0.31 ns, and repair that
stopped at zero slack left an 800 um net unbuffered on a weak flop, so the
layout met by only 0.33 ns after routing (both in run 10). A margin of 0.5 ns
covers a miss of that size with about 0.2 ns to spare. The grade's first
route kept +0.627 ns (run 16).

Hold does not depend on the period, because launch and capture are the same
edge, so the hold margins stay. The port hold margin covers the 0.2 ns that
the views check asks for plus the offset between the midpoint of the clock
tree path and the mean register arrival, 0.12 ns at the fast corner on the
block's tree. The grade's tree is its own, so the views check on the grade's
views measures that again.

The timing ECO repairs on extracted wires, so it needs no allowance for the
estimate. Its 0.2 ns of setup, as in the repair of ECO 1 (run 12), is kept for
the nets that it routes again after each round, whose new wires that round
has not seen. It asks for no hold margin: it reads the functional
constraints as the sign-off does, one corner at a time, and a margin there
bought hundreds of buffers on paths that already met the sign-off's hold
(run 17).

Frame
~~~~~

The floorplan script places row B where the bands above and below it come
out equally full, from the synthesized band areas. Synthesis at the grade's
period changes those areas (at 15% more DDC area and 5% more engine area row B
would move by about 9 um), and the macros and pins would then differ from
release 1.1's. The grade therefore takes its frame from release 1.1's routed
layout:

- ``make grade-frame`` writes ``flow/grade_150mhz/frame.txt`` with
  ``scripts/release_frame.py`` from release 1.1's routed DEF: the outline,
  the seven macro placements and the shapes of the 174 signal pins. The
  grade's settings name it as ``MACRO_FRAME`` and ``PIN_FRAME``.
- The macro script takes row B's height from the frame and stops with an
  error if any macro is not at its frame position.
- The pin script places every signal pin on its frame shape instead of
  letting the pin placer choose.
- Grid, clock tree and scan stitching are the block's scripts, unchanged.

``make grade-frame-check`` compares the grade's placed and routed DEFs with
release 1.1's routed DEF, rebuilt in the same run: outline, macro placements
and signal pins. A copy of the grade's DEF with window 2's SRAM one site
(0.48 um) east and ``adc_data[0]`` one track (0.42 um) north must fail it
with both faults named. ``make grade-lef-compare`` compares the grade's LEF
pins, supply pins included, and outline with release 1.1's, and must fail on
the planted views fault.

Floorplan utilization
~~~~~~~~~~~~~~~~~~~~~

The block's floorplan check holds the placed utilization over the L to
within 5 points of the 53% that sized the outline. The grade's outline is
fixed, so its utilization is measured, not chosen. The grade's settings give
the check a bound of its own, ``FLOORPLAN_UTILIZATION`` = 55%, the grade's
placed utilization measured at the fixed outline (54.9%, run 15). The 5
points then catch a synthesis that grows or shrinks against the grade's own.

=================================== ============== ===================================
Utilization over the L              Release 1.1    Grade
=================================== ============== ===================================
Placed, cells and macros            54.3% (run 10) 54.9% (run 15)
Cells and macros at the decap step  55.8% (run 10) 56.9% (run 16)
Decap cells                         29.1% (run 10) 29.3% (run 17)
=================================== ============== ===================================

Power, decap and droop
~~~~~~~~~~~~~~~~~~~~~~

We derive the decap target as in Decoupling, from the grade's own workload
power at the typical corner (1.20 V) and 150 MHz:

``C_sw = P / (V^2 f) = 40.60 mW / (1.44 V^2 x 150 MHz) = 188.0 pF``

``C_d >= 9 C_sw = 1,692 pF``

The power is that of the grade's first route (run 16), at the block's decap
target; the decap cells' leakage does not change it measurably.

Power that grows with the clock alone leaves the charge per cycle as it is:
release 1.2's 35.96 mW (run 12) would become about 40.5 mW at 150 MHz, the
same 187 pF of switched capacitance. Only the cells that synthesis adds raise
it, and those cells also take row space from the decap. The grade's settings
carry the derived target as ``DECAP_TARGET_PF``. The decap step fails the
final stage when the rows hold less, and the droop of the average workload
cycle is ``C_sw / (C_sw + C_d)``, 188.0 / 1,880.0 = 10.0%. The limits stated
in Decoupling hold for the grade as they are.

======================================= ============ ============
Decap step                              Run 16       Run 17
======================================= ============ ============
Target                                  1,677 pF     1,692 pF
Capacitance placed                      1,677.0 pF   1,692.0 pF
Cells                                   53,202       53,648
Slots left to plain fill                7,298        6,852
======================================= ============ ============

The layout of the reset mend drew 40.62 mW (run 42), 188.1 pF a cycle, for
which 1,692 pF left a droop of 10.002%. Since release 1.9 the target is
9 x 188.1 pF and 2% for the power that the layout itself moves, 1,727 pF,
which the decap step placed in 54,730 cells with 5,796 slots left (run 44).

Each slot left is a ``decap_8`` or a ``decap_4``, so the rows of run 17 still
hold between 115 and 230 pF more. The grade's cells leave room for its own
target with margin.

Timing ECO
~~~~~~~~~~

The last timing misses of the grade's routed layout are mended by a
scripted stage on its database, not by another full run.
``make grade-timing-eco`` (``flow/timing_eco.tcl``) runs the router's own
repair after routing twice, each time in a session with one corner loaded,
since the sign-off times one corner at a time: first setup and the design
rules at the slow corner (0.2 ns of setup asked for, hold left alone), then
hold at the fast corner. It reads the functional constraints as the
sign-off does, with ``scan_en`` held low; the flow leaves ``scan_en`` free so
that its repair meets hold on the shift paths, but the port's hold budget
would then reach every scan enable pin, which no sign-off mode times.

1. Every cell that is there is set fixed (``FIRM``). Sizing keeps a cell in
   its place, and new cells take sites of plain fill, which the repair may
   move or take.
2. The two repair passes. Each routes the nets it touched again and undoes a
   round that makes things worse.
3. Plain fill goes out by master, decap cells that the repair added go, and
   every decap cell of the start that the repair took is made again at its
   place and legalized into the nearest free sites.
4. New cells take the prefix ``teco_``.
5. Antennas, then a last detailed route of the whole layout, which must leave
   no DRC marker.
6. Fill, then the decap capacitance is checked against the target.

The stage reports cells added, removed, resized and moved, and decap cells
moved, and writes its own DEF, netlist and GDS under
``build/grade_150mhz/timing_eco``. That layout is the grade's signed-off one:
the sign-off configuration freezes its ports, pins, outline, placement and
clock tree against the flow's routed DEF. On the grade the setup pass found
nothing to mend (+0.648 ns by the router's extraction), and the hold pass
found one endpoint at -0.005 ns by the router's extraction, a scan data
input that the sign-off's extraction puts above +0.055 ns, and added five
hold buffers; five decap cells moved aside for them (run 17).

Verification
~~~~~~~~~~~~

The testbench is locked: the bench, its data and the bench patch of ECO 1
judge the grade unchanged. The grade's RTL is ECO 1's, so no latency
changes, and no lockstep against ECO 1's RTL is needed.

Every check of the block runs on the grade. ``make grade-checks`` runs clock
gating and its fault, both reset checks, the rebin-8 bank figures, the
floorplan check, scan shift with its fault, the clock report, the views
fault and the worst paths, then ``make grade-frame-check`` and
``make grade-constraints-check``. The second of these fails on a copy of the
grade's constraints with one budget changed. ``make grade-equivalence``
proves the grade's netlist against its RTL. ``make grade-signoff`` writes and
checks the grade's views, compares its LEF with release 1.1's, runs the
sign-off command with the grade's configuration and then the checks above.

The grade's whole sign-off (run 18, without the release bars, so with the
kit's extra DRC rules) passed every check, and every own check passed on the
grade. No test of the locked testbench fails on the grade, so no row of
``signoff/pending`` names it.

Derivative: four windows
------------------------

The derivative carries ECO 1's function (saturation flags included)
with four windows and eight SRAMs, for a chip that gives the block a larger
L. It runs at 133 MHz with the block's ports, edges, clocks, modes and port
budgets. Its outline is derived again from 53% utilization, exactly as the
block's was, so its macros, pins and supply straps all move. Nothing of it
is drop-in for the releases' views. Its figures stand at release 1.4 unless
stated otherwise, with the runs named in the README's targets table.

=============================== ==================================================
Item                            Name or value
=============================== ==================================================
Sign-off configuration          ``signoff/blumenau_spec_4windows.toml``
Locked limits                   ``signoff/blumenau_spec_4windows.limits.toml``:
                                the block's, with a cell estimate of 45,000 and
                                an outline goal of at most 3,362,447 um2
Sources                         ``derivative/rtl.patch`` and
                                ``derivative/bench.patch``, applied after ECO 1's
                                patches to ``build/4windows/source``
Flow settings                   ``flow/4windows/config.mk``
Make targets                    ``4windows-X`` for each block target ``X``,
                                and ``4windows-signoff``
=============================== ==================================================

``rtl/``, ``tb/`` and ``eco/`` do not change, because a four-window edit of
the bench would touch lines that ECO 1's bench patch replaces.

Function
~~~~~~~~

The RTL patch sets ``NUM_WINDOWS`` to 4 in the top. Window 3's registers
take 0x160 to 0x17C, ``PARAMS`` reads 0x1224, ``m_axis_tdest`` reaches 3 and
the stream's queue holds four spectra, one a window. Nothing else in the map
moves (see the interface, section Four-window derivative). Four windows share
the 512 channels on 64-channel boundaries, two slots each and two windows to a
bank in the workload. The workload runs 128-point frames at decimations 16,
64, 64 and 128, one sample in 9.85 cycles as before, so only the contention
for the engines grows. The scheduling results at four windows are in
Throughput.

Outline
~~~~~~~

The floorplan script sized the box from the derivative's first synthesis
(run 20): 846,438 um2 of standard cells at the size of their scan twins and
489,464 um2 of macros, 1,335,902 um2 in all. At 53% and with the L at
``1.05 H^2``, ``H`` is 1,549.4 um, snapped to 205 double rows:

=============================== ====================
Figure                          Value
=============================== ====================
Bounding box                    2,169.60 x 1,549.80 um
Die area (bounding box)         3,362,446 um2
Notch                           1,084.80 x 774.90 um
Area of the L                   2,521,835 um2
Utilization over the L          53.0% from the netlist
=============================== ====================

The box is 7% wider and taller than the block's (2,021.76 x 1,443.96 um).
Placed, cells and macros take 54.6% of the L (run 21), against the block's
54.3% (run 10).

The box height is fixed in the derivative's settings (``BOX_HEIGHT`` =
1549.80), so the outline no longer follows synthesis.

Row B holds windows 2 and 3 side by side with an 80 um channel between them,
as rows A and F do, so row A's copy buses pass through row B's channel.
Window 3 counts in the lower band, and row B lands at y = 839.16 um, where
the two bands' synthesized areas give the same fill. The floorplan check
measures both bands' fill in the placed layout and fails when they differ by
more than 5 points (51.2% above row B and 47.0% below in run 21). The arm is
1,085 um wide against two strips, a channel and the keep-outs. The macro,
pin, grid, clock and scan scripts are the block's, and pins follow the
block's rules on the new edges. The arm is 106 um taller than the block's,
so the copy wire from row A to the crossbar in the foot grows by about as
much.

Power grid and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~

The TopMetal1 straps stay symmetric about the new box's vertical centre
line, so they stand 13.92 um west of the block's. The IR analysis feeds them
from a list of its own, written from the derivative's routed layout into
``signoff/power_4windows.toml`` (``make 4windows-ir-sources``). The block's
list moved from the settings that every release shares into
``signoff/power_block.toml``, which the block, ECO 1 and the grade include;
the block's drop read 0.115% on VDD and 0.109% on VSS after the move, as
before.

The strap next to the notch stands in the notch's margin, past the ends of
the rows above the notch's south edge, so the grid joined no rail to it
(run 24). ``flow/notch_rails.tcl`` carries those rails on to the strap's far
edge with the grid's own via stack, and a patch on Metal3 keeps each stack
over the layer's minimum area. The derivative runs it after the grid.

Rows that end between the two straps of a pair leave one supply hanging.
The pairs are centred on the box's centre line, which is also the notch's
west edge, so the middle pair's VSS strap stands in the notch and stops
below it, and above the notch the VSS rails ended 45 um past their last
strap (0.153% of drop on VSS against 0.122% on VDD, run 23). The bank SRAMs'
west edge splits another pair, where the VSS rails of 37 rows ended 55 um
past theirs and the VDD rails 5 um. The same script therefore finds every
pair that a row end splits and adds a strap of the missing supply 10 um
beside the reaching one, at the pairs' spacing, over those rows and with the
grid's via stack on each rail. Its mirror image about the centre line
carries the other supply, so that each supply's straps still fall on the
other's lines in the mirrored copy; above the notch that image moves to the
foot. The derivative gains VSS straps at x = 1,069.80 and 1,429.80 um and
VDD straps at 1,099.80 and 739.80 um, all of them pins, and the feed points
include them (run 26).

The block, ECO 1 and the speed grade keep release 1.1's grid, without the
rails. The grade was built once with the rails (run 25): its VDD drop fell
from 0.225% to 0.127%, but the layout that came with them left ``scan_en``
0.187 ns of input hold in the views, under the 0.2 ns that every input
keeps, so the grade kept release 1.3's layout.

Budgets
~~~~~~~

The timing classes are those of the block at 7.5 ns. Four windows add
loads: the scheduler compares four deadlines, the crossbar selects among four
buffers, the configuration read selects among twelve window counters, and
the arm is 106 um taller. After placement (run 21) the grant, the select and
the counter read kept 2.6, 3.9 and 3.6 ns, and the worst class was the window
buffer read from row A at +0.810 ns, 0.06 ns later than in release 1.1. The
first route met setup by +0.744 ns and hold by +0.055 ns (run 22).

The workload at four windows drew 41.34 mW at the typical corner (run 22),
5.6 mW more than release 1.1, so the decap target was derived again as in
Decoupling:

``C_sw = 41.34 mW / (1.44 V^2 x 133.3 MHz) = 215.3 pF``, ``C_d >= 9 C_sw = 1,938 pF``

The grid and clock balance changes of release 1.4 brought the power to
41.64 mW (run 28), 216.9 pF a cycle, for which 1,938 pF left a droop of
10.07%. Release 1.4's target is 9 x 216.9 pF and 1% for the power that the
layout itself moves, 1,972 pF. The derivative's settings carry it as
``DECAP_TARGET_PF``; the outline's free rows grow with the box, and the
decap step placed the whole target with 8,609 slots left. The droop of the
average workload cycle is 216.9 / 2,188.9 = 9.91%. About 7,600 flops
sit on ``clk`` and ten SRAM clock pins, in eight scan chains as the block.

The buffers ahead of the ``cfg_clk`` tree bring its mean arrival to
``clk``'s, read with placement parasitics when the tree is built. In the
derivative the routed gap came out 87 to 116 ps further towards an early
``clk`` (runs 23, 26 and 28), and run 26's layout broke the 150 ps bound of
the clock report (157 ps). The derivative's balance therefore aims 100 ps
later at the tree, and ``clk`` reaches the crossing registers 21 ps after
``cfg_clk`` at the slow corner and 16 ps after it at the fast one (run
28).

Verification
~~~~~~~~~~~~

The bench patch keeps every run of ECO 1's bench and drives
window 3: the workload at four windows, rebin 8 with windows 2 and 3 feeding
bank 1 from both engines, each reset alone in mid-traffic with window 3
active and an access in the first cycle after it, four spectra queued behind
a stopped stream, and the register checks over 0x160 to 0x17C, which are no
longer unmapped. The resets run keeps window 1 at decimation 32, because
the block's settings do not fit at four windows. With window 1 at decimation
16 beside window 3, the scheduling model loads the pool to 1.18 and drops
frames at every phase, while at decimation 32 the load is 0.92 and none of
200 random phases drops.

Window 3 also takes part in the other four runs:

* ``mix256`` ends with the model's four-window case at ``R = 64``, offsets 0,
  64, 128 and 192, the windows enabled 6 cycles apart (drop-free in the model
  at those phases too). Every window integrates two frames, the spectra are
  checked bit-exact, and every ``DROPS`` register must read as at the start.
* ``first_frame`` repeats its rebin-8 phase on windows 2 and 3, and window 3
  is the slow window whose integration loses its first frame. Its settings
  and counters are read from the first configuration cycle after its enable.
* ``buffer_share`` runs a second time with window 3 as the fast window, in
  the slow windows' bank and with two-frame integrations.
* ``reconfigure`` runs a second time with window 3 reconfigured during its
  readout and during its transform, beside windows 1 and 2.

Two-frame integrations are needed to see a frame that lands on another
window's channels. With one frame a spectrum, readout admission keeps such a
frame consistent with its own dump. ``make 4windows-bench-fault`` applies
three deliberate bugs to a copy of the derivative's RTL, a window-3 frame
granted with window 2's bank and slot, a window-3 frame that outlives its
window's disable and window 3's enable read back as 0 while window 2 is off,
and requires the runs above to fail on them (the last on the settings read
right after window 3's enable) and to pass without them. A copy of the bench
that waits before those reads fails on the counters.

A lockstep holds the derivative with window 3 never enabled to ECO 1's RTL
at every output port on every cycle, over six seeds of 150,000 cycles
(``make 4windows-lockstep``). The reference is ECO 1's source,
renamed and instantiated with three windows, and each run shows once that
``PARAMS`` reads 0x1224 in the derivative and 0x1223 in the reference. Only
the read data of ``PARAMS`` and of window 3's registers is left out; writes
to window 3 go through with the enable bit cleared, and a probe fails the
run if window 3 is ever enabled. ``make 4windows-lockstep-fault`` shows that
a scheduler bug that bites only at four windows, a reference at four windows
and a write that enables window 3 each fail.

Every own check of the block runs on the derivative (``make
4windows-checks``): clock gating, both reset checks, the rebin-8 bank
figures, the floorplan check with the bands, scan shift with a cut chain,
the clock report, the views fault, the worst paths and the lockstep.

The derivative's sign-off configuration runs every check of the block's
with the derivative's limits, and ``make 4windows-signoff`` adds its views
and own checks. Its first whole run (run 23, without the release bars, so
with the kit's extra DRC rules) passed every check: setup +0.767 ns, hold
+0.053 ns, 43,731 cells against the estimate of 45,000, static drop 0.122%
on VDD and 0.153% on VSS, coverage 99.9% and 97.2%, mutants 93.3%. Every own
check passed, the views check once it took the derivative's box from this
section. Since release 1.4 the derivative's locked limits hold its outline
goal, a die area of at most 3,362,447 um2. The layout with the straps at
split pairs and the clock balance passed every check in run 28 (without the
release bars; setup +0.866 ns, hold +0.061 ns, static drop 0.117% on VDD and
0.104% on VSS, 41.64 mW). Release 1.4's, which adds 34 pF of decap to it,
passed with the release bars in run 29, beside the block, ECO 1 and the
grade. CI runs
the derivative's bench, its flow through global placement with the
placement and floorplan checks, equivalence of the placed netlist and the
early sign-off (``make 4windows-ci``).

Low-power build
---------------

The low-power build carries ECO 1's function, cycle for cycle at
every port, in release 1.1's frame (outline, macro positions and
orientations, signal pins, supply straps and feed points), so the chip swaps
its views for ECO 1's as it would for the grade's. It runs at 133 MHz
with the block's constraints, modes, scan and power run, and its goal is the
workload's power at the typical corner, at most 34.16 mW (5% under release
1.2's 35.96 mW).

=============================== ==================================================
Item                            Name or value
=============================== ==================================================
Sign-off configuration          ``signoff/blumenau_spec_lowpower.toml``
Locked limits                   ``signoff/blumenau_spec_lowpower.limits.toml``:
                                the block's, with ``power_mw`` at most 34.16 and
                                the power run in ``func`` at ``typ_1p20V_25C``
Sources                         ``lowpower/rtl.patch``, applied after ECO 1's
                                patches to ``build/lowpower/source``
Flow settings                   ``flow/lowpower/config.mk``, with the frame in
                                ``flow/lowpower/frame.txt``
Make targets                    ``lowpower-X`` for each block target ``X``,
                                and ``lowpower-signoff``
=============================== ==================================================

The patch changes the low-power build's copy alone.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run 30 splits release 1.2's 35.96 mW by group and by unit, on the sign-off
command's own activity. Flops draw 14.76 mW, the clock buffers and nets
6.94 mW, the clock gates 1.15 mW, combinational cells 6.52 mW and the SRAMs
6.53 mW. The largest units are the two engines (5.16 and 4.97 mW, SRAMs
included), the clock trunk (3.54 mW) and the three windows' integrators
(2.78, 2.60 and 2.77 mW). The workload runs window 0 at decimation 16,
window 1 at 32 and window 2 at 128.

Changes
~~~~~~~

Each change answers a figure of run 30. The savings were planned from that
breakdown and from trial layouts of each change (run 31), and add up to
2.3 mW, against the 1.8 mW of the goal and 0.4 mW for the spread between
two builds of the same netlist. The build's figures stand at release 1.5
(run 32, and the release run).

============================== ======================================= ========== ==========
Change                         Figure of run 30 that calls for it      Planned    Run 32
============================== ======================================= ========== ==========
Live bits of the integrators   windows 0 and 1: integrators and combs  0.75 mW    1.01 mW
and combs                      8.22 mW, loading bits no output uses
Butterfly multiplier operands  engines' logic 1.64 mW                  0.25 mW    0.33 mW
held outside the real pass
Clock tree of ``buf_1`` to     clock buffers and nets 6.94 mW, 314     1.2 mW     0.89 mW
``buf_8``, 100 ps slew aim     buffers of ``buf_8`` and ``buf_16``
Setup margin of repair 0.3 ns  4,826 repair buffers (0.62 mW), 0.52 ns 0.1 mW     not apart
                               of slack left
Total                                                                  2.3 mW     2.17 mW
============================== ======================================= ========== ==========

The run 32 column is the change of the named units between runs 30 and 32
(windows 0 and 1's integrators and combs, the engines' combinational cells,
the clock buffers, nets and gates). The total is the whole build's, 35.96 to
33.79 mW, so it also holds what no change aimed at: the flops outside the
windows and the other units moved by -0.1 to +0.1 mW each. The setup margin
was tried only together with ``buf_1`` (run 31, trial D).

Live bits
  The rounding takes comb bits 15 + 3 * decim to 31 + 3 * decim, and the
  integrators and combs wrap, so no bit above 31 + 3 * decim reaches an
  output. Above bit 31 the integrators, comb value, pending Q value and comb
  delays are kept in three segments of three bits, each behind gates that
  open at start (which clears them) and at the decimations that use the
  segment: segment 0 at 32 and up, segment 1 at 64 and up, segment 2 at
  128. At decimation 16 the segments hold 54 integrator bits and 72 comb
  bits still, at 32 they hold 36 and 48. Each segment is a group of 18 bits
  or more behind a gate of its own, so the clock gating rule holds.

Multiplier operands
  The butterfly multipliers form the real pass from the read register in
  phase 3 and the imaginary pass from the hold registers in phase 0. They
  now take the read register only in the real pass and the hold registers
  in every other cycle, so their operands change twice in a butterfly and
  stand still outside the transform. The first butterfly of a transform
  forms a different imaginary product in phase 0, which belongs to no
  butterfly and is never written.

Clock tree
  The leaves are built of ``sg13g2_buf_1``, ``buf_2`` and ``buf_4``, and the
  levels above them of ``buf_8`` at most. Leaves of at most eight sinks need
  no more, and a ``buf_16`` draws four times a ``buf_4`` per edge. The leaves
  aim at 100 ps of slew at the slow corner rather than the libraries' 84 ps;
  the sign-off's clock check reads 63 ps at the typical corner, against the
  150 ps that it allows (run 32). A tree
  of ``buf_4`` and smaller throughout drew 0.8 mW less, but its 12 levels
  spread ``clk``'s registers over 350 to 440 ps at the slow corner, past the
  300 ps of the clock report (run 31). The ``cfg_clk`` balance aims 150 ps
  later (``CLOCK_BALANCE_AIM``), because with this tree the routed gap fell
  140 to 200 ps short of the estimate at the tree. The gates stay as the
  block's rule sets them: none is removed or merged because the workload
  keeps it open.

Setup margin
  Repair keeps 0.3 ns of setup in hand instead of the block's 0.5 ns. The
  block's margin guards against long nets that routing slows. The routed
  layout meets setup with +0.834 ns at sign-off (run 32).

Changes left out:

- SRAM wrappers whose ``WEN`` and ``REN`` follow the port enable would save
  about 0.37 mW of idle-edge energy, but the power check weighs the macro's
  states as if its pins were independent and would drop 2.7 mW of reads and
  writes that still take place (run 30). The wrappers stay ECO 1's.
- Comb delays written in place instead of shifted would save most of the
  combs' flop power, but they change how the function is stored, not when a
  register loads, so they are outside this build.
- Gates regrouped by what the workload keeps open would break the clock
  gating rule (a window's gate is open through the workload, but saves
  about 0.9 mW whenever the window is off).
- Power recovery by the repair step after the clock tree (run 31) sized 691
  cells up and 845 down and saved nothing.

Verification
~~~~~~~~~~~~

- The locked testbench runs on the low-power RTL (``make lowpower-bench``).
- ``make lowpower-lockstep`` runs the low-power RTL beside ECO 1's, both
  renamed, inside a wrapper with the block's name, under the locked bench's
  workload and resets runs. Every output port is compared at every edge of
  both clocks, and the inputs are recorded. A replay bench then drives the
  recorded inputs again and reads all 29 registers back from both designs.
  ``make lowpower-lockstep-fault`` shows that a planted fault (every upper
  integrator segment on the top segment's enable) stops both runs on a
  mismatch.
- Mutants are drawn on the low-power RTL as it first landed (``b1e6b0d``),
  before its layout settled. Survivors that the locked bench cannot catch are
  listed in ``signoff/pending`` with their reason.
- Every check of the block runs on the low-power build as ``lowpower-X``,
  with ``lowpower-frame-check`` against release 1.1's routed DEF (outline,
  macros, signal pins, supply straps and supply pins) and
  ``lowpower-lef-compare`` on the LEF.

ECO 2: drop flags
-----------------

Release 1.6 adds a sticky drop flag for each window in ``DROPPED`` (0x00C),
set by the events that the window's ``DROPS`` counts, so that software
polls one register for every window's losses. ``PARAMS`` takes
``REVISION`` = 2. The chip tapes out the low-power build's function and
frame, so ECO 2 is added to release 1.5's function, and its logic is kept
small enough to be built later from spare cells by a change of metal
layers alone. The interface gives the register and the cases where a drop
meets a clear.

=============================== ==================================================
Item                            Name or value
=============================== ==================================================
Sign-off configuration          ``signoff/blumenau_spec_eco2.toml``
Locked limits                   ``signoff/blumenau_spec_eco2.limits.toml``, the
                                low-power build's
Sources                         ``eco2/rtl.patch`` and ``eco2/bench.patch``,
                                applied after ECO 1's patches and the
                                low-power patch to ``build/eco2/source``
Make targets                    ``eco2-source``, ``eco2-synth``, ``eco2-bench``,
                                ``eco2-bench-run``, ``eco2-lockstep``,
                                ``eco2-lockstep-fault``, ``eco2-reset-tests``,
                                ``eco2-reset-tests-unmended``, ``eco2-mutants``
                                and ``eco2-ci``
=============================== ==================================================

The patches change ECO 2's copy alone. The model computes spectra and no
drops, so it needs no patch.

Function
~~~~~~~~

ECO 2 adds eight flops and the gates around them, and it takes the
configuration block's address decode and write path as they are.

====================================== ======= ================================================
Register                               Clock   Next state
====================================== ======= ================================================
``u_scheduler.dropped[2:0]``           clk     the window's drop event register nonzero, or
                                               the flag held where the clear's mask is not
                                               acting; 0 while the core is in reset
``u_scheduler.dropped_clear_seen``     clk     ``dropped_clear_toggle``, with no reset
``u_config.dropped_clear_toggle``      cfg_clk inverted on a write to 0x00C; 0 in
                                               configuration reset
``u_config.dropped_clear_mask[2:0]``   cfg_clk written data bits 2:0 where ``wstrb[0]``
                                               is set, on a write to 0x00C; 0 in
                                               configuration reset
====================================== ======= ================================================

- The flag of window ``w`` takes the scheduler's drop event register of that
  window (``g_status[w].drop_events``, the increment of ``DROPS``: a frame
  dropped at its deadline or a readout abandoned), so it is set at the edge
  at which ``DROPS`` counts the event.
- A clear acts on the mask's bits in the one ``clk`` cycle in which the
  toggle and its copy differ, and a drop in that cycle wins. The next write
  takes effect no sooner than two ``cfg_clk`` cycles later, so the mask is
  held while it is used.
- The write is decoded from the configuration block's ``clear_write`` and
  held write address, as the saturation clear's is, and the mask comes from
  its held write data and byte lane mask, as every setting's does.
- Reads of 0x00C returned 0 before, so the read data register takes the
  flags through an OR into bits 2:0, behind a decode of the held read
  address. ``REVISION`` changes bits 12 and 13 of the read data at 0x004.
- Three mask bits stay under the clock gating threshold and keep their hold
  multiplexer, so ECO 2 adds no clock gate.
- The flags are read across as levels and reset synchronously by the core
  reset. A configuration reset returns the toggle and the mask to 0 at one
  edge, so the change that the scheduler may see clears nothing. The copy
  has no reset and follows the toggle, so a core reset alone sends no clear.
  The toggle and the mask take the configuration reset from ``clear_rst_n``,
  as the saturation clear's do (see `Reset mend`_).

``make eco2-synth`` synthesizes the patched copy with the low-power build's
settings into ``build/eco2/synth``, as the reference for the spare-cell
netlist. The eight registers keep their names in its register record.

Verification
~~~~~~~~~~~~

The bench patch keeps the twelve runs and checks the flags in every run: at
the end of each phase a flag must be set exactly when its window's
``DROPS`` moved since the flag was last cleared. The runs add:

=================== ==============================================================
Run                 Drop flags
=================== ==============================================================
``model``           ``DROPPED`` reads 0 after reset, and ``PARAMS`` 0x2223
``corners``         0x00C is taken off the list of unmapped addresses
``deadline``        a forced drop in each window, then each flag cleared alone
                    while the other two are set, a write with ``wstrb[0]`` low,
                    ones in bits 31:3, a write of 0, and a read whose ``rvalid``
                    rises at a clear's ``bvalid`` edge
``backpressure``    a readout held behind a stopped stream until it is abandoned,
                    the window's only drop, with the flag clear before and set
                    after the abandonment
``resets``          window 2's drops at -2 to 2 ``clk`` edges from a clear's
                    ``bvalid`` edge, from core resets released in both halves
                    of a ``cfg_clk`` cycle, and each reset alone in traffic
                    with flags set, with ``DROPPED`` and ``SATURATED`` read in
                    the first cycle after it
=================== ==============================================================

The drops are placed from the ports. A core reset starts the windows at the
edge its release sets, and the bench predicts the cycle at which window 2's
drop event register loads from the frame's last sample and a fixed delay
(24 cycles). The run fails when a clear's ``bvalid`` edge or a frame's
completion falls off its planned cycle.

``make eco2-lockstep`` runs ECO 2's RTL beside release 1.5's low-power RTL
inside ``tests/lockstep_eco2.sv``, under ECO 2's bench in its workload and
resets runs. Every output port is compared at every edge of both clocks,
but the read data of reads of 0x004 and 0x00C, from the edge at which they
load until the next read loads. The handshakes of those reads and of writes
to those addresses are still compared. Since the reset mend closes the bus
at a reset's assertion, the AXI4-Lite ready and valid outputs are left out
from the assertion of either reset until both resets are released and both
copies show the same handshake, which must happen within 64 ``clk`` cycles
of the release (180 compares in the resets run, 25 in the workload run). A replay then reads all 30 registers back
from both, with ``PARAMS`` held to 0x2223 and 0x1223 and ``DROPPED`` to 0 in
release 1.5. ``make eco2-lockstep-fault`` reads the flags on address bits
7:2 alone, which the bench and the replay must both see at the read of
0x10C after a configuration reset.

Mutants are drawn on ECO 2's RTL (``make eco2-mutants``). The figures are
in run 35.

Spare cells and the metal-only ECO
----------------------------------

The chip tapes out the low-power build's function and frame, and after a
base-layer tape-out only the metal masks can change. Release 1.6 therefore
holds the spare-cell base, the low-power build laid out again with
clusters of unused cells, and ECO 2 built from those cells on the base's
routed database by a change of Metal1 to Metal5 and Via1 to Via4 alone.

=============================== ==================================================
Item                            Name or value
=============================== ==================================================
Configurations                  ``signoff/blumenau_spec_spares.toml`` (the base)
                                and ``signoff/blumenau_spec_eco2.toml``
Base: source and synthesis      release 1.5's RTL, the low-power sources
                                without the reset mend (``build/spares/source``,
                                ``build/spares/synth``)
Base: reset mend                ``spares/resets.tcl``, built by
                                ``flow/eco2.tcl`` (``make spares-layout``)
Base: flow                      ``flow/spares/config.mk``, the low-power
                                settings and frame with the spare stage
                                ``flow/spares.tcl`` after global placement
ECO 2: gate netlist             ``eco2/netlist.tcl``, built by ``flow/eco2.tcl``
                                (``make eco2-layout``)
Spare cell names                ``spare_<cluster>_<type>_<n>``; ECO 2 keeps every
                                instance name
=============================== ==================================================

Spare cells
~~~~~~~~~~~

The spares are made after global placement, before detailed placement,
the clock tree and the decap fill, which fills around them to the same
1,677 pF. The stage finds the rows, the macros and their keep-outs, the
channel mouths and the notch by query, and routes the placed cells globally
to find crowded gcells.

- A grid of 220 um is laid over the core. A point that falls on a
  blockage, off the rows or in a gcell above 80% routing use (Metal2 to
  Metal5 together) moves to the nearest free place within half a pitch, or
  is dropped if another cluster already stands within 140 um. This leaves
  43 clusters on the 1.56 mm2 of rows. A 200 um grid gave 52.
- Each cluster holds two inverters, two each of 2-input NAND, NOR, AND and
  OR, an XOR, a 2-to-1 mux, an AOI21, an OAI21, a ``buf_2``, a delay cell
  of the kind hold repair uses (``dlygate4sd3_1``) and its own tie-low and
  tie-high cells. Gate inputs sit on the tie-low net and outputs are open.
  The gates are ``dont_touch``.
- A scan flop on ``clk`` stands in every other cluster, in a checkerboard
  over the grid. The three clusters within 300 um of the centre of the
  configuration block's bus registers hold two flops on ``cfg_clk`` each.
  The flop is the design's own, ``sdfrbpq_1``.
- A spare flop has its data tied low and its reset tied inactive. Its clock
  pin is on the root net of its clock before the tree is built, so the tree
  balances it, and it joins the chain of its clock beside the nearest
  stitched flop. No spare flop is ``dont_touch``, since that would stop the
  tree builder.

A flop on a free-running clock draws about 6 uW at its clock pin at
133 MHz, twice the planned 2.8 uW, and the tree gives each lone spare flop
a branch of its own, balanced to the registers' insertion delay, which
costs about as much again. With a flop on ``clk`` in all 43 clusters the
base drew 34.18 mW, over the 34.16 mW goal. Half as many ``clk`` flops
bring it to 34.07 mW (run 36).

ECO 2 layout
~~~~~~~~~~~~

No tool maps a functional change onto spares, so ECO 2's logic is written
as a gate netlist in the spare cell types. A survey of the base's netlist
(``scripts/eco_survey.py``) gives the nets of the configuration block's
decode and write path, the read data registers' load condition and the
scheduler's drop event registers that the netlist takes as they are. It
holds eight flops and 54 gates, ``PARAMS`` bits 12 and 13 included.

- The stage chooses for each function a free spare of its type and clock.
  A first pass takes the nearest, and annealing with a fixed seed then
  lowers the total wire, with any connection beyond 440 um (two cluster
  pitches) counted ten times over.
- A connection still beyond 440 um takes the free ``buf_2`` nearest its
  middle. A net of the base with eight loads already gives its new load to
  a buffered copy of the same signal, since Liberty allows eight.
- A new register input with less than 0.1 ns of hold on estimated wires
  takes the nearest free delay cell.
- Only the touched nets lose their wires, and they are routed again
  incrementally. A used flop keeps its clock pin, its reset tie and its
  place on its chain, and no clock wire changes. No cell is added,
  removed, moved or resized.

The sign-off's frozen check compares ECO 2 with the base's routed DEF. It
keeps the ports, pins, pin order, outline, base layers and the clock tree
with nothing excepted, and holds TopVia1 and TopMetal1, where the grid's
straps lie.

ECO 2 took 68 spares (eight flops, 54 gates, five relays and one delay
cell), left 648, rerouted 121 nets and passed the sign-off with 0 cells
added, removed or moved (run 37).

Reset mend
~~~~~~~~~~

Two reset rules of the configuration block hold in every configuration, by
the same change of its RTL.

- The handshake registers of the AXI4-Lite slave (``write_address_held``,
  ``write_data_held``, ``s_axil_awready``, ``s_axil_wready``,
  ``s_axil_bvalid``, ``read_address_held``, ``s_axil_arready`` and
  ``s_axil_rvalid``) take both synchronized resets, combined, on their
  asynchronous reset, so the bus closes as either reset asserts.
- The toggles and masks of the clears take the configuration reset from a
  register on ``cfg_clk`` after the synchronizer (``clear_rst_n``), and the
  clears decode their writes under it (``clear_write``). The paths from that
  register to a toggle, to its mask and to the mask's clock gate are timed
  to ``cfg_clk``, so both take the reset at one edge.
- The window settings keep the synchronizer's output. The core takes every
  setting at the enable's rising edge, so the order in which they reset
  does not reach the ports.

The first rule is in ``rtl/``, the second in ``eco/rtl.patch``, and ECO 2's
patch extends it to its drop clear. The block, ECO 1, the grade, the
derivative and the low-power build are laid out from their sources. The
base's cells stay those of release 1.5's RTL, since the chip tapes them out,
so its sources for the layout are the low-power build's with the mend taken
out (``unmended/flags.patch``), and the mend is a change of metal and vias
on its routed database: ``spares/resets.tcl``, built by ECO 2's stage
(``flow/eco2.tcl``, ``make spares-layout``), takes 12 spares: the flop on
``cfg_clk``, four inverters, two each of NAND, NOR and OR gates and a
buffer. Their reset is a NOR of the inverted resets, as in ECO 2's layout,
where no AND gate is left near the bus registers, and three cells carry the
register's output about 900 um to the saturation clear's reset term within
the 440 um reach. ECO 2 keeps its
layout: ``eco2/resets.tcl`` makes the same change on ECO 2's routed
database with 13 spares, the drop clear included. The base's layout before
the mend stays in ``build/spares/layout``, where ECO 2 starts, and the base's
sign-off reads the mended layout in ``build/spares/resets``, frozen to the
base as ECO 2 is.

``+test=bus_resets`` offers a write and a read in the ``cfg_clk`` cycle in
which a core reset, a configuration reset or both assert, with widths of 1
to 8 ``clk`` cycles, from a fabric that is not reset. Every ready and valid
output must be low at every ``cfg_clk`` edge within a reset, and each access
must be answered after the release. The run also holds a write response,
then read data, over a core reset pulse that spans no ``cfg_clk`` edge.
Where there are flags, ``+test=clear_resets`` brings the toggles to 1 with
masks of all ones, sets flags again and applies a configuration reset
alone, which must leave every flag. Both join the ``resets`` run of the
bench. In a simulator run the probe ``tb/clear_probes.sv`` with
``+hold_clear_masks`` holds each mask over the first ``cfg_clk`` edge of the
reset, as a slow reset path would.

=================================== ================================================
Check                               Make target, for the block and in the form of
                                    each configuration (``eco-``, ``grade-``,
                                    ``4windows-``, ``lowpower-``, ``spares-``,
                                    ``eco2-``)
=================================== ================================================
Both runs pass, the clear run with   ``reset-tests``
the probe
Both runs fail on the sources with   ``reset-tests-unmended``, with the patch in
the mend taken out                   ``unmended/`` of the configuration's block
Every input of the clears timed      ``clear-paths``, at the sign-off's slow
from ``clear_rst_n``, cfg_clk to     parasitics; ``clear-paths-fault`` requires the
cfg_clk, none from the synchronizer  base's layout before the mend to fail
=================================== ================================================

Sign-off
--------

The installed sign-off command judges the block with
``signoff/blumenau_spec.toml``, which includes the locked limits. The block
is one flat level with no hardened partition, so flat timing across a
hierarchy does not apply: the command times the whole layout flat.

The project's own checks cover what the command does not:

============================== ================================================
Check                          Make target
============================== ================================================
Control outputs known after    ``reset-check`` (four-state simulation of the
each reset                     RTL), ``reset-check-netlist`` (of the routed
                               netlist, with every clock gate)
Clock gating of every group of ``clock-gating``; ``clock-gating-fault`` shows
eight bits or more             that a group without its gate fails
Every gate's test enable on    placement checks; ``layout-checks-fault``
``scan_en``                    shows that a gate tied low fails
One bank update per cycle at   ``bank-figures``
rebin 8, none lost
Worst path of each class       ``worst-paths`` (a report, no limit)
Every port of the working RTL  ``lockstep``, against the RTL of the freeze;
equal to the frozen RTL on     ``lockstep-fault`` shows that a planted
every cycle                    difference fails
Scan shift through every chain ``scan-shift``; ``scan-shift-fault`` shows that
                               a cut chain fails
Skew, insertion delay, and     ``clock-report``
clk against cfg_clk
Utilization over the L, notch, ``check-floorplan``
keep-outs, pins, macros,
chains, layers
Hand-off views as the chip     ``check-views``, at the end of ``views``;
reads them, and 0.2 ns of      ``views-fault`` shows that planted faults fail
hold at every input
Decap capacitance placed       the decap report of ``final``, which fails
                               when the rows hold less than the target
Droop of the average workload  ``droop``, from the sign-off run's power and
cycle at most 10%              period and the decap cells of the signed-off
                               DEF; ``droop-fault`` shows that the DEF with
                               its ``decap_8`` cells made fill fails
The grade's outline, macros    ``grade-frame-check`` against release 1.1's
and pins equal release 1.1's   routed DEF, ``grade-frame-placed`` against the
                               frame file, ``grade-lef-compare`` on the LEF;
                               each shows that a planted difference fails
The grade's constraints equal  ``grade-constraints-check``, which fails on a
the block's but for the clocks copy with one budget changed
The block's outline, macros    ``frame-check`` against ``flow/block/frame.txt``,
and pins equal release 1.1's   which fails on a copy with a macro and a pin
                               moved
Bus closed at a reset's        ``reset-tests``; ``reset-tests-unmended`` shows
assertion, flags kept by a     that each run fails without the mend (see
configuration reset alone      `Reset mend`_)
Clear inputs timed from the    ``clear-paths``; ``clear-paths-fault`` shows that
clear reset register           the base before the mend fails
One sample in 10 cycles with   ``rate-256``, which fails above 10
256-point frames
============================== ================================================

The droop check takes the power at the sign-off command's power corner
(typical, 1.20 V) and the formula of `Decoupling`_, and the capacitance of
each decap cell at the slow corner. Each configuration's own checks run it
after its sign-off run.

Each check of the block runs on the grade too, as ``grade-X`` (see Speed
grade).
