Run 39: the rate with 256-point frames
======================================

The requirement asks for decimated rates that add up to one sample in ten
cycles. The workload run measures it with 128-point frames (9.85 cycles per
sample in every configuration), and nothing measured it with 256-point
frames. A 256-word window buffer holds one 256-point frame, so such a frame
can wait only R - 8 cycles for an engine, while each frame holds an engine
for about 4,700 cycles. Two 256-point windows therefore drop frames
whenever they meet, and the rate is not sustained. This is a limit of the
required memories, and the RTL is unchanged.

The bench gains ``+test=pair256``: window 0 at decimation 16 and window 1
at decimation 128, both at 256 points, rebin 1, on banks of their own,
enabled at drawn phases with ``m_axis_tready`` high. Together they offer one
sample in 14.2 cycles, 70% of the required rate. After a warm-up in which
each window completes or drops a frame, the run reads ``FRAMES`` and
``DROPS`` of both windows 98,304 cycles apart and states the rate as the
workload run does, the interval over 256 times the frames completed.
``make rate-256`` runs it with seed 1 and fails unless the figure is
stated; a run of ``+test=model`` in its place fails it.

The runs below are ``make X-rate-256`` at commit ``403fb8b``, one after the
other, a few seconds each.

================== ========================= ============================
RTL                Window 0 (R = 16)         ``cycles_per_sample_256``
================== ========================= ============================
Block              21 completed, 3 lost      16.00
ECO 1              21 completed, 3 lost      16.00
Grade              21 completed, 3 lost      16.00
Four windows       21 completed, 3 lost      16.00
Low power, base    21 completed, 3 lost      16.00
ECO 2              21 completed, 3 lost      16.00
================== ========================= ============================

Window 1 (R = 128) completed 3 frames and lost none in each run. The spare-cell
base has the low-power build's RTL. The figure is 62.5% of the required
rate, so the item stays open in ``signoff/pending`` under ``rate-256``.

An earlier form of the run, at commit ``3044349``, drew seeds 1 to 10 on
the block's RTL: nine gave the same split, and seed 3 gave the opposite one,
with window 0 losing nothing and window 1 all 3 of its frames. The
workload's own mix at 256 points was tried in that form too (14.22 cycles
per sample), but its drawn slots put two windows on overlapping channels of
one bank, which the interface leaves undefined, so it is not used.
