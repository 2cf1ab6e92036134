Blumenau-SPEC interface
=======================

The block has one sample input, one AXI4-Stream master for finished spectra,
one AXI4-Lite slave for settings and status, two clocks, two resets and the
scan ports. Every output comes straight from a register.

Ports
-----

=================== ===== ====== ========= ==========================================
Port                Dir   Width  Clock     Description
=================== ===== ====== ========= ==========================================
``clk``             in    1                core clock, 133 MHz
``cfg_clk``         in    1                configuration clock, ``clk`` / 2, rising
                                           edges aligned with every other ``clk`` edge
``rst_n``           in    1                core reset, active low, asynchronous
                                           assertion
``cfg_rst_n``       in    1                configuration reset, active low,
                                           asynchronous assertion
``adc_data``        in    8      clk       real ADC sample, two's complement, one
                                           every cycle
``m_axis_tdata``    out   32     clk       channel sum, first channel first
``m_axis_tvalid``   out   1      clk
``m_axis_tready``   in    1      clk
``m_axis_tlast``    out   1      clk       last channel of a spectrum
``m_axis_tdest``    out   3      clk       window number
``s_axil_awaddr``   in    12     cfg_clk   byte address; bits 1:0 are ignored
``s_axil_awvalid``  in    1      cfg_clk
``s_axil_awready``  out   1      cfg_clk
``s_axil_wdata``    in    32     cfg_clk
``s_axil_wstrb``    in    4      cfg_clk   byte lanes written
``s_axil_wvalid``   in    1      cfg_clk
``s_axil_wready``   out   1      cfg_clk
``s_axil_bresp``    out   2      cfg_clk   always OKAY
``s_axil_bvalid``   out   1      cfg_clk
``s_axil_bready``   in    1      cfg_clk
``s_axil_araddr``   in    12     cfg_clk   byte address; bits 1:0 are ignored
``s_axil_arvalid``  in    1      cfg_clk
``s_axil_arready``  out   1      cfg_clk
``s_axil_rdata``    out   32     cfg_clk
``s_axil_rresp``    out   2      cfg_clk   always OKAY
``s_axil_rvalid``   out   1      cfg_clk
``s_axil_rready``   in    1      cfg_clk
``scan_en``         in    1      both      scan shift enable; 0 in functional mode
``scan_mode``       in    1      both      test mode, bypasses reset synchronizers;
                                           0 in functional mode
``scan_in``         in    8      both      chain inputs, chain 7 on ``cfg_clk``
``scan_out``        out   8      both      chain outputs; low until the chains are
                                           stitched in the layout
=================== ===== ====== ========= ==========================================

The AXI4-Stream packet of window ``w`` has ``N / REBIN`` words (fewer if the
window's channels run past 255), ``tdest = w`` on every word and ``tlast`` on
the last. A word is transferred when ``tvalid`` and ``tready`` are both high at
a ``clk`` edge. ``tvalid``, once high, stays high with the same word until the
transfer. ``m_axis_tready`` may stay low for any time. Packets of different
windows never interleave.

AXI4-Lite follows the usual protocol with ``prot`` omitted. Write address and
write data are accepted independently, and a write takes effect at the
``cfg_clk`` edge at which ``s_axil_bvalid`` rises. While a write response
waits, the slave takes the address and data of one more write and applies
that write after the response has been accepted. It has one outstanding
read.

Registers
---------

Registers are 32 bits wide. Reads of unused bits and of unmapped addresses
return 0, and writes to them are ignored, with an OKAY response.

Global registers:

======= ==================== ====== ================================================
Offset  Name                 Access Description
======= ==================== ====== ================================================
0x000   ``ID``               RO     0x42535043
0x004   ``PARAMS``           RO     [3:0] windows, [7:4] engines (2), [11:8] banks (2),
                                    [15:12] revision (2 from release 1.6's ECO 2, 1 from
                                    release 1.2, 0 before)
0x008   ``SATURATED``        RO,    [3:0] bank 0, [7:4] bank 1: bit ``4 * bank + slot``
                             W1C    is set when an add into that bank clipped, for a
                                    channel whose bits 7:6 are ``slot``. Reset 0. From
                                    release 1.2; unmapped before.
0x00C   ``DROPPED``          RO,    [2:0]: bit ``w`` is set when window ``w`` drops a
                             W1C    frame or abandons a readout, the events that its
                                    ``DROPS`` counts. Reset 0. From release 1.6's ECO 2;
                                    unmapped before.
0x010   ``ENGINE0_CYCLES``   RO     [15:0] cycles of engine 0's last frame whose
                                    readout completed, grant to last bank update. A
                                    core reset clears it.
0x014   ``ENGINE1_CYCLES``   RO     [15:0] the same for engine 1
======= ==================== ====== ================================================

``SATURATED`` flags a spectrum that may have clipped. An add clips when the
bank's 33-bit sum of base and bin power carries out, so that the stored sum
is 0xFFFF_FFFF. A sum that reaches 0xFFFF_FFFF exactly sets nothing. A first
write adds to 0 and a dump read adds 0, so neither clips. The slot is the
quarter of the bank's 256 channels, not the window's ``SLOT`` field, so a
256-channel window can set all four flags of its bank. A flag is set two
``clk`` cycles after the update's sum is registered at the earliest, and stays
until it is cleared. Writing 1 to a bit with ``wstrb[0]`` set clears it;
writing 0 leaves it, and a write with ``wstrb[0]`` low clears nothing. A core
reset clears the flags, and a configuration reset alone leaves them.

``DROPPED`` lets software poll one register for every window's losses
instead of three counters, and ``DROPS`` counts on as before. The flag of
window ``w`` is set one ``clk`` cycle after the scheduler's drop event
register for that window is nonzero, and stays until it is cleared. The
clear, the resets and the reads follow the rules of ``SATURATED``.

Window ``w`` (0 to ``NUM_WINDOWS - 1``) has eight registers at
``0x100 + 0x20 * w``:

======= ============ ====== ======= ==================================================
Offset  Name         Access Reset   Fields
======= ============ ====== ======= ==================================================
+0x00   ``CTRL``     RW     0       [0] ``ENABLE``
+0x04   ``FREQ``     RW     0       [23:0] ``FTW``, the NCO tuning word
+0x08   ``CONFIG``   RW     0       [1:0] ``DECIM`` (0: 16, 1: 32, 2: 64, 3: 128),
                                    [5:4] ``SIZE`` (0: 64, 1: 128, 2 and 3: 256),
                                    [9:8] ``REBIN`` (0: 1, 1: 2, 2: 4, 3: 8),
                                    [20:16] ``SHIFT``, [24] ``BANK``,
                                    [29:28] ``SLOT``
+0x0C   ``OFFSET``   RW     0       [7:0] decimated samples discarded after enable
+0x10   ``INTEG``    RW     0       [15:0] frames per integration, 0 taken as 1
+0x14   ``FRAMES``   RO     0       frames whose readout completed
+0x18   ``DROPS``    RO     0       frames dropped: deadline missed or readout
                                    abandoned
+0x1C   ``SPECTRA``  RO     0       spectra sent, counted at the ``tlast`` transfer
======= ============ ====== ======= ==================================================

The status counters are 32 bits and wrap. They are cleared by a core reset
and are not cleared by an enable.

Settings of a window are copied into the core when the window becomes active.
``FREQ``, ``CONFIG``, ``OFFSET`` and ``INTEG`` written while the window runs
take effect at its next enable. ``ENABLE`` is a level: the window runs while it
reads 1 and the core is out of reset.

Timing at the ports
-------------------

====================== ===================== =====================================
Ports                  Clock                 Budget (outside the block)
====================== ===================== =====================================
``adc_data``           ``clk``               3.0 ns input delay
``m_axis_*``           ``clk``               3.4 ns input and output delay
``s_axil_*``           ``cfg_clk``           7.5 ns input and output delay
``scan_*``             either, 20 MHz shift  20 ns input and output delay
====================== ===================== =====================================

Budgets count from the mean clock arrival at the block's registers.

Where requests meet
-------------------

============================================ ===================================================
Case                                         Outcome
============================================ ===================================================
Two engines update one bank in one cycle     One update is taken, round robin; the other
                                             engine stalls its readout for that cycle. Both
                                             updates are applied, in grant order. Updates to
                                             one channel are applied in the order taken.
An update and a dump read meet at a bank     The arbiter takes one; the dump gets every
                                             other cycle while both wait.
A readout meets a closed spectrum on its     A readout whose channels overlap a closed
channels                                     spectrum of the same bank does not start until
                                             every channel of that spectrum has been read from
                                             the bank. After 2048 cycles it is abandoned and
                                             counted in ``DROPS``.
A frame finds both engines busy              It waits in its slot; if no engine is free
                                             before its deadline it is dropped and counted in
                                             ``DROPS``.
Two windows' frames wait for one free engine The smaller deadline countdown goes first, then
                                             the lower window number.
Both engines hold frames of one window       The older frame is read out first; the other
                                             waits for its readout to complete.
Two engines free at once                     The lower engine number takes the grant; the
                                             other takes the next grant, a cycle later.
Several spectra closed at once               Sent one after the other, lower window number
                                             first. Packets never interleave.
AXI4-Lite write and read of one register     A read whose ``rvalid`` rises at the edge at
                                             which the write's ``bvalid`` rises returns the
                                             value before the write, and from the next edge
                                             on the new value.
A clip and a clear of its flag in the same   The clear acts at exactly one ``clk`` edge, the
``clk`` cycle (from release 1.2)             one in the middle of the ``cfg_clk`` cycle that
                                             starts where the write's ``bvalid`` rises. A clip
                                             whose flag would be set at that edge wins, so a
                                             clip registered at the ``bvalid`` edge or one
                                             cycle later leaves the flag set. A clip
                                             registered earlier is cleared with the flag.
A read of ``SATURATED`` whose ``rvalid``     The read returns the flags before the clear, as
rises at the clear's ``bvalid`` edge (from   for every register.
release 1.2)
A drop and a clear of its flag in the same   As for a clip and ``SATURATED``: the clear acts at
``clk`` cycle (from release 1.6, ECO 2)      the one ``clk`` edge in the middle of the
                                             ``cfg_clk`` cycle that starts where ``bvalid``
                                             rises, and a drop whose flag would be set at that
                                             edge wins. A drop event registered at the
                                             ``bvalid`` edge or one cycle later leaves the flag
                                             set, and one registered earlier is cleared with
                                             the flag.
A read of ``DROPPED`` whose ``rvalid`` rises The read returns the flags before the clear.
at the clear's ``bvalid`` edge (from release
1.6, ECO 2)
A setting written while the window runs      Held in the configuration registers; the core
                                             takes it at the next enable.
``ENABLE`` cleared while frames are in       The frames in flight are cancelled and make no
flight                                       bank write. A spectrum already closed is still
                                             sent whole, with its own settings.
``ENABLE`` set again while an old frame is   The old frame carries the old enable generation
in an engine                                 and is cancelled.
Two enabled windows whose channels overlap   The result is undefined for both windows;
in one bank                                  software must not do this. Other windows are
                                             not affected.
``m_axis_tready`` low for a long time        Spectra queue, one per window; readouts that
                                             would overwrite a queued spectrum are held and
                                             then abandoned. Other windows keep running.
============================================ ===================================================

Four-window derivative
----------------------

The four-window derivative has the same ports, clocks, port budgets and
register behaviour as release 1.2, with ``NUM_WINDOWS`` = 4. Only these
differ:

======================== ================================ ================================
Item                     Release 1.2 and 1.3              Derivative
======================== ================================ ================================
Windows                  0 to 2, at 0x100 to 0x15C        0 to 3, at 0x100 to 0x17C
0x160 to 0x17C           unmapped, read 0                 window 3's eight registers
``PARAMS``               0x00001223                       0x00001224
``m_axis_tdest``         0 to 2                           0 to 3
Spectra queued behind a  three, one per window            four, one per window
stopped stream
======================== ================================ ================================

Four windows share the 512 bank channels on 64-channel boundaries as three
do. The natural split gives each window two slots of 64 channels, two
windows to a bank, so the workload mix (128 points at decimations 16, 64,
64 and 128) fills both banks. Addresses from 0x180 up stay unmapped. The
derivative's layout has its own outline, pins and macro positions (see the
integration notes), so its views never replace the releases' in a chip.
The derivative's figures stand at release 1.4 unless stated otherwise,
with the runs named in the README's targets table.
