Design review
=============

The plan was reviewed against the requirements alone before design work,
in three readings: ordinary operation; limits, errors and mode changes; and
budgets. A second reading of the plan added cases R2-1 to R2-4, and a reading
of the planned clock gating change, before it was made, added R3-1 to R3-9.
A reading of the decoupling and port hold changes of release 1.1, made after
their first layout, added R4-1 to R4-9. The saturation flags of release 1.2,
an ECO on the routed release 1.1 database, were read twice: ECO-1 to ECO-5
come from a reading of the plan before its RTL was written, the R5 rows from
a second reading of the plan, made while the ECO was being built.
The 150 MHz speed grade of release 1.3 was read twice as well: SG-1 to SG-5
come from an independent reading of its plan, the G rows from a reading of
the plan and of the grade as built up to its timing ECO (runs 14 to 17).
The four-window derivative's plan had one independent reading (D-1 to D-9);
the DV rows come from a reading of the derivative as built in its first pass
(runs 20 to 23). The PR rows come from a reading of the low-power build's
plan before its design work, and the MO rows from a reading of the plan
for the spare-cell base and ECO 2 before their design work.
Each row names
the failing case, its severity, the fix now in the specification, and the
testbench run (``+test=NAME``) or flow run that covers it. A row whose cover
has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The copy read the window buffer in bit-reversed order. At decimation
       16 and 256 points, word 1 is rewritten 32 cycles after the frame
       completes but read at copy cycle 128 or later.
     - serious
     - The copy reads in natural order and writes the engine at the
       bit-reversed address. The deadline includes the grant-to-read latency.
     - ``decim16_256``: every frame compared with the model.
   * - DR-2
     - A 256-point frame can wait only one decimation period. Three windows
       at decimation 32 or 64 enabled together lose a third of their frames;
       decimation 16 plus any other 256-point window drops at any phase.
     - serious
     - Per-window start offset, earliest-deadline granting, and the
       envelope of drop-free 256-point mixes in the specification.
     - ``workload`` (``cycles_per_sample``), ``mix256`` (drops reported, and
       two windows at decimation 32 with offsets and no drops); the
       scheduling model's tests.
   * - DR-3
     - Oldest-first granting at 128 points and mix 16/64/64/128 lets an
       older decimation-128 frame take the engine while the decimation-16
       frame expires.
     - serious
     - Grant by smallest deadline countdown; drop only when it runs out.
       The three-window workload mix (16, 32, 128) is checked the same way.
     - ``workload`` and ``deadline`` (three more phase sets), both with
       zero drops; the scheduling model's random-phase test.
   * - DR-4
     - "The first frame writes instead of adding" at rebin 8 keeps only each
       channel's last bin.
     - serious
     - Only the first bin of each channel (``b mod REBIN = 0``) of the first
       frame writes; the others add through the forwarding path.
     - ``rebin8`` and ``first_frame`` (one-frame and two-frame
       integrations, and an integration whose first frame is dropped).
   * - DR-5
     - Two engines given two frames of one window both read its single-port
       buffer every cycle, on top of the writer.
     - serious
     - At most one copy per window buffer at a time.
     - ``buffer_share``.
   * - DR-6
     - ``m_axis_tready`` low during a dump parks readouts, a later frame
       overtakes the dump, and two stalled readouts park the whole pool.
     - serious
     - A readout starts only when no queued spectrum of its bank covers its
       channels, in frame order per window, and is abandoned and counted
       after 2048 cycles of waiting.
     - ``backpressure``: ``tready`` low for 20,000 cycles mid-spectrum.
   * - DR-7
     - A window re-enabled with new settings while its old frame is in an
       engine writes the old frame with the new rebin over other windows.
     - serious
     - Settings travel with the frame; an enable generation cancels old
       frames; channels above 255 are discarded.
     - ``reconfigure``.
   * - DR-8
     - A reset of one domain alone, asserted near the other clock's edge,
       changes crossing registers between edges; a toggle repeats a request.
     - serious
     - Crossing registers reset synchronously from their own domain's
       synchronized reset. No request crosses as a toggle: the enable is a
       level.
     - ``resets``: each reset alone in mid-traffic at two phases, and an
       access in the first cycle after each.
   * - DR-9
     - The band between rows F and B held both engines, both power units and
       two DDCs, about 79% full, while the other bands were 37% and 22%.
     - serious
     - Row B placed by band area; power units in the foot's west part; band
       heights derived from synthesized areas.
     - First placement: per-band utilization and congestion map in runs/.
   * - DR-10
     - AXI4-Lite accepted accesses during a core reset alone.
     - minor
     - Ready and valid outputs low while either domain is in reset. The
       handshake registers take both synchronized resets, combined, as
       their asynchronous reset, in every configuration.
     - ``resets`` and ``bus_resets``; ``make reset-tests-unmended`` and its
       form for each configuration show ``bus_resets`` failing without the
       mend.
   * - DR-11
     - A core reset mid-packet leaves the formatter without ``tlast``; a
       configuration reset loses an outstanding response.
     - minor
     - The integration notes name the partner resets that go with ours.
     - Integration notes.
   * - DR-12
     - Two strips and a channel take 913 of 960 um, so 40 um halos don't fit
       at the die edge.
     - minor
     - 20 um keep-outs at the die edge, in the floorplan script and its CI
       check.
     - Floorplan check in CI.
   * - DR-13
     - The IR analysis spends the whole 3% inside the block.
     - minor
     - Feed at the chip's TopMetal2 crossings; the block's share is aimed
       near 1% and stated in the integration notes.
     - Sign-off ``ir`` figure, fed at the crossings of an assumed chip grid
       (integration notes).
   * - DR-14
     - SRAM input hold needs delay cells at about 336 pins; the 2P macros
       have two clock pins each.
     - minor
     - Bit masks tied; hold cells in the cell budget; the SRAM clock pins in
       the clock tree (nine with three windows).
     - Sign-off hold slack at the fast corner; clock report (runs 03, 04).
   * - R2-1
     - An abandoned first readout of an integration writes part of a frame
       with its first-frame flag, and the next frame adds onto the old
       spectrum.
     - serious
     - The first-frame flag is kept per window and read at readout
       admission, not at grant. A readout is admitted whole or not at all,
       so no partial frame reaches a bank, and the flag clears only when a
       readout completes. Integrations count completed readouts.
     - ``first_frame`` and ``backpressure``.
   * - R2-2
     - A window disabled while its spectrum is stalled on ``tready``: the
       dump either carries another window's data or ends without ``tlast``.
     - serious
     - A closed spectrum is queued with its own settings and is sent whole
       after a disable or a configuration reset. No readout starts on
       channels that a queued spectrum of the same bank covers.
     - ``backpressure`` and ``resets``.
   * - R2-3
     - Skew between the ``clk`` and ``cfg_clk`` ports has no budget, so the
       direct crossings can fail hold on the chip while block sign-off and
       the Liberty views pass.
     - serious
     - 100 ps of arrival difference between the clock ports is added to the
       setup and hold uncertainty of every path between the clocks. The
       integration notes require the chip to hold it at both instances.
     - Sign-off timing of both modes (constraints in ``constraints/``);
       integration notes.
   * - R2-4
     - The plan did not say whether an enabled window restarts after a core
       reset alone.
     - minor
     - The enable is a level. When the core reset ends, every window whose
       enable bit is set starts as if newly enabled, with its current
       settings.
     - ``resets``.
   * - R3-1
     - A load condition tied to the cycle where a value is used comes a
       cycle late: an ADC register gated by "window active" keeps a stale
       sample at the first edge after an enable from all-idle, and x[0] of
       the first frame is wrong (about 272 LSB at R = 16). A bank sum
       gated by update-valid loses dump words.
     - serious
     - Each pipeline register loads when the value at its input is valid,
       that is on the producing stage's valid or phase. The ADC register
       loads while any enable is set, which covers the edge before a
       window's first read. The bank's sum loads on the data stage's valid,
       which dumps share.
     - Bench runs ``first_frame``, ``resets``, ``rebin8`` and
       ``workload`` bit for bit against the model; ``make lockstep``.
   * - R3-2
     - A synchronous clear below a cascade of gates is never clocked in if
       the outer gate is closed through the reset.
     - major
     - Each engine's gate is open while the core reset is asserted, and the
       gates that synthesis infers carry the synchronous clear in their
       enable. The configuration registers' gates include the
       configuration reset.
     - Bench run ``resets``; equivalence of the layout netlist with the RTL;
       ``make lockstep``.
   * - R3-3
     - Cascaded gates add latency to one clock branch, so the eight fixed
       balancing buffers could leave more than 150 ps between ``clk`` and
       ``cfg_clk`` at the crossing registers.
     - major
     - The difference is measured after every layout by the clock report,
       at both corners, against the 150 ps limit. The crossings are timed in
       both directions with 100 ps of port skew added.
     - ``make clock-report``; sign-off timing.
   * - R3-4
     - Power taken from RTL activity cannot describe gates that exist only
       in the netlist.
     - minor
     - None needed. The sign-off's power check simulates the routed netlist
       on the workload run, so every gated clock net carries its own
       activity.
     - Sign-off power, before and after (run 08).
   * - R3-5
     - A group that seldom holds (an engine's SRAM address, held only at
       stage turnarounds) costs more in its gate than it saves.
     - minor
     - None. The requirements ask for gating throughout, and the rule gates
       every group of eight bits or more that holds on some cycles. The cost
       shows in the power figure.
     - Sign-off power (run 08).
   * - R3-6
     - The change is made on frozen RTL without an ECO patch.
     - major
     - The change touches the clock structure of most registers, so it is
       not a metal-only ECO. The block is synthesized and laid out again on
       the fixed outline, the specification records the change, and the
       whole sign-off runs again.
     - Run 09 (``make signoff`` from a clean checkout).
   * - R3-7
     - The four-state reset check runs the RTL, which has no inferred gates,
       so an X held in a gate's latch after reset would not show.
     - minor
     - The four-state reset check also runs on the routed netlist, with
       every gate and the kit's cell models, so an unknown that a gate's
       latch holds after a reset and that reaches a control output fails it.
       It does not start every window and engine after each reset, and does
       not look at the gated clock pins themselves.
     - ``make reset-check-netlist`` (with its fault run).
   * - R3-8
     - Nothing shows that the new load conditions keep the ports
       unchanged, since equivalence compares the netlist with the new RTL.
     - major
     - A lockstep simulation runs the frozen RTL and the changed RTL on the
       same inputs and compares every output on every cycle.
     - ``make lockstep``.
   * - R3-9
     - A gate whose test enable stays tied low shows only in the scan shift
       check, which CI does not run.
     - minor
     - The placement checks trace every gate's test enable to ``scan_en``.
     - ``make place`` (in CI).
   * - R4-1
     - A 10% droop at the slow corner takes the cells to 0.97 V, below the
       1.08 V at which setup is signed off. A droop that the signed-off
       voltage covers needs 4.5 to 6 nF, more than the free row space
       holds (about 2.0 nF).
     - major
     - None inside the block. The specification states the limit, and
       dynamic drop is left to the chip's dynamic analysis, with the package
       and the chip's own decoupling. Listed as open in the README.
     - Not covered: no dynamic analysis was run.
   * - R4-2
     - The integration notes gave 63.7 mW for the workload, the specification
       35.8 mW. Sized from 63.7 mW the target would be 2,987 pF, which does
       not fit.
     - major
     - 63.7 mW was run 05's, before clock gating. The integration notes now
       give the release 1.1 figure and name its run. The sizing uses release
       1.0's 35.76 mW, and the run record gives the droop estimate with the
       1.1 figure.
     - Runs 10 and 11 (power).
   * - R4-3
     - The sizing takes the average cycle. A cycle in which both banks read
       and write draws about 119 pJ more, which raises the droop to about 14%.
     - major
     - None. The specification states the limit, and the chip's dynamic
       analysis must include the block's busiest cycles.
     - Not covered.
   * - R4-4
     - An engine SRAM access switches about 21 to 28 pF, so it needs about
       190 pF near it, while its keep-out holds none and the 30 um band round
       it holds well under 100 pF.
     - major
     - Slots within 40 um of an SRAM now come second, after the clock cells,
       so they are always filled. The SRAMs' internal capacitance is not
       stated by the kit and is not counted.
     - Run 10 (decap report, SRAM class).
   * - R4-5
     - The views netlist left out every ``CORE SPACER`` cell, which would
       drop the decap cells and their devices from the chip's LVS.
     - major
     - The views netlist keeps the decap cells and leaves out fill only.
     - Run 10 (views netlist).
   * - R4-6
     - The settings rounded the cells' capacitance up (33.8 and 17.1 fF) and
       the specification's reach differed from the flow's.
     - minor
     - The settings take the simulated values (33.77 and 17.07 fF), and the
       specification gives the flow's ranking window.
     - ``make decap-capacitance``.
   * - R4-7
     - The port hold margin of 0.35 ns leaves 30 ps over a reference offset
       of 0.12 ns measured on one tree and corner.
     - major
     - The views check fails any input with less than 0.2 ns of hold, on
       every run of ``make views``, so a drift of the offset fails the
       release.
     - ``make check-views`` (run 10), with its test case.
   * - R4-8
     - The scan strips were not in the plan. Equal-width strips would give
       the west arm longer chains, and the ``cfg_clk`` flops sit in the foot.
     - minor
     - The specification states the strips. They are cut at equal flop
       counts, not widths, and the ``cfg_clk`` chain stays on its own.
     - Run 10 (``scan-shift``, ``check-floorplan``).
   * - R4-9
     - OpenROAD's fill removal for an ECO takes every ``CORE SPACER`` cell and
       would delete the decap cells silently.
     - minor
     - The ECO stage of release 1.2 takes out plain fill by master, never by
       class. The repair after routing takes decap cells for fill where it
       needs a site; the stage makes each one again in the nearest free site
       and fails if the capacitance falls below its target.
     - Run 12 (``make eco``: its report gives the decap capacitance before
       and after).
   * - ECO-1
     - A clear sent as a level is seen at both ``clk`` edges of its
       ``cfg_clk`` cycle. A clip whose flag is set at the first edge wins
       there and is cleared at the second, so it is lost. With no clip, a
       read at the ``bvalid`` edge returns 0, not the old value.
     - serious
     - The clear crosses as a toggle with its mask held and acts in exactly
       one ``clk`` cycle, in which a clip wins.
     - ``make eco-saturation``: clips registered at each edge around the
       clear, with a fault case where the clear acts in two cycles; the
       patched bench (``+test=corners``) reads at the ``bvalid`` edge.
   * - ECO-2
     - The lockstep bench reads 0x004 and may read or write 0x008, whose
       contents change, and the main bench expects ``PARAMS`` 0x0223 and
       0x008 unmapped.
     - serious
     - The patch takes 0x004 and 0x008 out of the lockstep's reads and
       stray writes and changes the main bench's expectations.
     - ``make eco-lockstep`` (six seeds, 900,000 cycles); the patched bench
       (``+test=model``, ``+test=corners``).
   * - ECO-3
     - Copying the event register's cone duplicates the 33-bit adder and
       the base mux, and the base selects gain about 32 loads each, on the
       loop with the least setup slack.
     - serious
     - The event registers read the existing clip net, found by query,
       through one buffer; one round of repair on the new nets follows; the
       sign-off's equivalence check proves the edit.
     - Run 12: the loop's worst path before and after, ``equiv``,
       ``electrical`` and ``slack`` of the ECO's sign-off.
   * - ECO-4
     - An 8-bit flag register either needs a clock gate, whose test enable
       an ECO would leave low, or breaks the gating rule. A ninth sink on a
       full leaf breaks the fanout limit, and a flag on the ``cfg_clk``
       chain mixes clocks.
     - serious
     - Four flags and a four-bit event register in each bank. New flops hang
       on a leaf with room or a new leaf buffer and join a chain of their
       own clock. The mask register's new gate takes ``scan_en``.
     - Run 12: ``clock-gating``, ``scan-shift`` and ``electrical`` on the
       ECO's netlist.
   * - ECO-5
     - "One bin's power is below 2^31" is false: at I = Q = -32768 and
       ``SHIFT`` 0 it is exactly 2^31.
     - minor
     - The specification gives the right reason: a first write adds to 0
       and a dump read adds 0.
     - Specification text; ``make eco-saturation`` (first writes onto full
       sums, dump reads).
   * - R5-1
     - An event register that holds between updates keeps a 1 after the last
       clip, so a clear of an idle bank loses to it and the flag stays set;
       one loaded from the carry on every edge sets flags from held operands.
     - serious
     - The event register takes the carry, the sum stage's update bit and
       the slot decode on every edge, so it is 0 in every cycle without an
       update.
     - ``make eco-saturation`` compares the flags at every edge, idle cycles
       after clips included; every patched bench run clears all flags with
       the banks idle and expects 0.
   * - R5-2
     - The release's detailed route may run Metal1 wires over the sites left
       to fill. A cell placed there by the ECO, or a decap cell put back,
       shorts to them, and untouched nets keep their wires.
     - serious
     - The router checks the whole layout after the new cells are placed and
       again after the decap cells are made again; it moves the wires in the
       way, and any marker it leaves stops the ECO.
     - Run 12: ``make eco`` (router markers), DRC and LVS of the ECO's
       sign-off.
   * - R5-3
     - No single net drives all 32 sum bits: the clip net is a tree of
       leaves with up to eight loads, and a ninth load on a leaf breaks the
       fanout limit in the loop.
     - minor
     - The ECO takes the net of the clip tree with the clip's value and
       fewer than eight loads nearest to the event logic, and reports it.
     - Run 12: the ECO's report, the loop's worst path before and after,
       ``electrical``.
   * - R5-4
     - A configuration reset that returns the toggle to 0 while the banks'
       copy is 1 would clear flags, which that reset alone must keep.
     - minor
     - The configuration reset clears the mask with the toggle, so the change
       clears nothing; the banks' copy has no reset term and follows the
       toggle, so a core reset sends no clear.
     - Patched bench ``+test=resets``: a configuration reset with the toggle
       high and a full mask, flags kept; an access in the first cycle after
       each reset.
   * - R5-5
     - A write to 0x008 with ``wstrb[0]`` low and ones in the data would
       clear all flags if the mask came from the data alone.
     - minor
     - The mask is the data's byte 0 with ``wstrb[0]`` set, else 0; the
       interface says so.
     - Patched bench ``+test=corners``.
   * - R5-6
     - If CI only runs the release's configuration, a landing that breaks the
       patch or the patched bench passes CI and fails at the next sign-off.
     - minor
     - CI applies the patches and runs the bench, coverage and mutants of the
       ECO's configuration, its early sign-off and a proof of its synthesis,
       the model tests, the lockstep and the bank-level bench.
     - ``make ci``.
   * - R5-7
     - An interface that still shows 0x008 unmapped and ``PARAMS`` 0x0223 is
       not enough to verify release 1.2 from.
     - minor
     - The interface gives ``SATURATED``, ``REVISION``, the resets' effects,
       the ``wstrb`` rule and the two cases where a clear meets a clip or a
       read; the specification gives the toggle.
     - The interface; the patched bench.
   * - SG-1
     - The floorplan script places row B from the synthesized band areas.
       A synthesis for 6.666 ns that grows the DDCs by 15% and the engines
       by 5% moves row B by about 9 um, so the grade's macros, and any pin
       placed from the strips' spans, differ from release 1.1's and the chip
       cannot swap the views.
     - serious
     - The grade's settings name a frame written from release 1.1's routed
       DEF. The macro script takes row B from it and stops if a macro is off
       its frame position, and the pin script places all 174 signal pins on
       their frame shapes. Grid, clock tree and scan stitching are the
       block's.
     - ``make grade-frame-check`` (placed and routed DEF against release
       1.1's: outline, seven macros, 174 pins; a copy with window 2's SRAM
       one site east and ``adc_data[0]`` one track north must fail) and
       ``make grade-lef-compare`` (with the planted views fault).
   * - SG-2
     - "The charge per cycle is unchanged" holds only for the same netlist.
       With 5 to 15% more switched cells the workload takes 42.5 to 46.5 mW
       rather than about 40.5 mW, and the droop at the block's decap rises
       to 10.5 to 11.5%, more where the added cells take decap sites.
     - minor
     - The decap target is derived again from the grade's measured workload
       power at 150 MHz, and the droop is shown at 10% or less. The
       integration notes give the grade's power.
     - The grade's power (40.60 mW at 150 MHz, run 16), its decap target of
       1,692 pF (``DECAP_TARGET_PF``), placed in full (run 17), and the droop
       of 10.0% in runs 16 and 17. The layout of release 1.8 drew 40.62 mW,
       a droop of 10.002% (run 42); since release 1.9 the target is 1,727 pF
       and ``make grade-droop`` computes the droop from the sign-off run and
       the signed-off DEF, 9.818% (run 44).
   * - SG-3
     - A grade RTL patch that adds a pipeline stage shifts the first
       ``m_axis`` beat, and a lockstep against release 1.2 cycle by cycle
       can then never pass.
     - minor
     - No patch was needed. The grade synthesizes release 1.2's sources
       (``rtl/`` with ECO 1's patches), so no latency changes. A patch of the
       grade's own would have to pass the locked testbench, and a lockstep on
       the ports' transactions.
     - No cover needed: the grade's RTL is release 1.2's, and the locked
       testbench, unchanged, judges it.
   * - SG-4
     - The plan scaled the default port budget from 3.75 to 3.333 ns while
       the others stayed in nanoseconds, so the resets and the scan ports in
       ``func`` would have had 0.417 ns more inside the block than the chip
       gives them.
     - minor
     - Every port budget stays in nanoseconds (3.0, 3.4, 7.5 and 3.75 ns).
       The grade's functional constraints are the block's with only the two
       clock definitions changed.
     - ``make grade-constraints-check`` (fails on a copy with one budget
       changed) and the sign-off's ``sdc`` check on the grade (run 18).
   * - SG-5
     - 5 to 15% more cell area gives 54.6 to 57.4% over the L, while the
       block's floorplan check holds the layout to the 53% that sized the
       outline, so the grade would pass or fail by how much synthesis adds.
     - minor
     - The grade's settings give the check its own bound
       (``FLOORPLAN_UTILIZATION``), the grade's utilization measured at the
       fixed outline, with the reason in the specification.
     - ``make grade-check-floorplan`` (54.9% against the bound of 55%,
       run 15), run in CI; the bound's own fault is a model test
       (``tests/test_check_floorplan.py``).
   * - G-1
     - The frame file is written once from release 1.1's routed DEF and
       committed. If release 1.1's layout changes (a new router version, a
       changed pin script), the grade is still built to the old frame and no
       longer matches the layout that the chip holds.
     - minor
     - The frame check compares the grade with release 1.1 rebuilt in the
       same run, not with the frame file, while the grade is placed from the
       file. A drift on either side fails the check, and the frame is written
       again (``make grade-frame``) only once the released frame is known.
     - ``make grade-frame-check``, in ``make grade-checks``.
   * - G-2
     - The IR feed points in the common sign-off settings are computed from
       the block's routed DEF. They lie on the grade's TopMetal1 straps only
       because the grade's grid script and outline are the block's.
       ``make grade-ir-sources`` would write them again from the grade's DEF
       into the file that the block reads. The grade's drop also grows with
       its power.
     - minor
     - The grade keeps the block's grid script and outline, and its LEF's
       supply pins are compared with release 1.1's, so the feed points stay
       on the straps and are not written from the grade's DEF. The integration
       notes give the grade's own share.
     - ``make grade-lef-compare`` (supply pins); the sign-off ``ir`` figures
       of the grade, 0.225% on VDD and 0.132% on VSS (run 16).
   * - G-3
     - The plan gives one loss of 0.834 ns for every class. Paths timed
       over a whole ``cfg_clk`` period lose 1.668 ns: the AXI4-Lite ports,
       whose 7.5 ns budgets now take 56% of the period, and the
       configuration domain's own paths, which neither the plan's table nor
       any class of the worst-path report covers. The crossings, timed over
       half a ``cfg_clk`` period, lose 0.834 ns like any ``clk`` capture.
     - minor
     - The specification gives both losses and the ``clk`` to ``cfg_clk``
       class, and the block's share of the AXI4-Lite period (5.607 ns). The
       integration notes say the chip's side keeps 7.5 ns.
     - ``make grade-worst-paths`` (a report: both crossings and the
       AXI4-Lite ports); the sign-off slack check, run 16: 36 of 36 items,
       worst setup +0.627 ns.
   * - G-4
     - A bank read leaves about 0.5 ns for the wire from the two-port macro
       (5.25 to 5.39 ns clock to output at slow) to its capture register.
       The worst-path report has a class for window buffer reads but none for
       bank reads, so a placement that drew a capture register away would
       show only as the worst path of the layout.
     - minor
     - None in the design: every SRAM output is captured by a register
       beside the macro, and the grade uses the block's placement scripts.
       The specification states the margin, and the worst-path report gains
       a bank read class.
     - ``make worst-paths-early`` and ``make worst-paths``: the bank read is
       the grade's worst placed path (+0.323 ns, run 15); the sign-off slack
       check holds it with every other path (run 18).
   * - G-5
     - Hold does not depend on the period, but the grade has its own tree
       and hold repair. The 0.35 ns port hold margin rests on a 0.12 ns
       offset measured on the block's tree, and the chip balances our clock
       pins by the insertion delay in the Liberty files, which is the
       grade's. Release 1.2's views and hold figures say nothing of the
       grade (routed hold +0.056 ns in run 16).
     - minor
     - The port and views hold margins stay (0.35 and 0.2 ns). The grade's
       views are written from its own layout and constraints and checked
       against its own limits, and the integration notes tell the chip to
       balance to the grade's tree.
     - ``make grade-views`` (0.2 ns of hold at every input) and
       ``make grade-views-fault``; hold in the sign-off slack check (run 16).
   * - G-6
     - The cells that the grade adds take row space from the decap. In run 16
       the rows took the block's 1,677 pF with 7,298 slots left to plain fill,
       which hold 125 to 246 pF more, and the timing ECO's repair takes decap
       sites too. A grade held to the block's target would not follow its
       own power.
     - minor
     - The grade's settings carry its own ``DECAP_TARGET_PF``. The decap step
       fails the final stage when the rows hold less than the target, and
       the timing ECO makes again every decap cell that its repair took and
       fails below the target.
     - The decap report of ``make grade-final``; the capacitance check of
       ``make grade-timing-eco``.
   * - G-7
     - The timing ECO repairs what the router's own timing shows. With both
       corners in one session, and with the flow's ``scan_en`` left free, it
       found 43 hold misses, most on the flops' scan enable pins, that no
       sign-off mode times, and a hold margin of 0.1 ns asked for 735
       buffers where the sign-off's hold already met. Buffers there cost
       area and decap sites and fix nothing that is judged.
     - minor
     - The stage loads one corner a pass (setup at slow, hold at fast) and
       reads the functional constraints as the sign-off does, with
       ``scan_en`` low, and asks for no hold margin. Its layout is the one
       signed off, frozen against the flow's routed DEF.
     - ``make grade-timing-eco`` and its record (run 17: one endpoint, five
       buffers); the sign-off's frozen check on the grade (run 18).
   * - G-8
     - The shift mode is the block's (both clocks at 20 MHz), but the grade's
       chains are stitched again by its own placement, so their order is not
       release 1.2's, and test patterns made for release 1.2's netlist fail
       on the grade.
     - minor
     - The integration notes say that patterns come from the grade's scan
       netlist. The shift constraints stay as they are.
     - ``make grade-scan-shift-fault`` (every chain of the grade's routed
       netlist, with a cut chain that must fail); shift timing in the grade's
       sign-off (run 18).
   * - D-1
     - The IR feed points sat in the settings that the block, ECO and grade
       share, and fit only the block's outline. The derivative's box puts its
       TopMetal1 straps 13.9 um from the block's, so no shared point lands on
       a strap, and its arm and foot reach past the list. Writing the
       derivative's list into the shared file instead moves the releases'
       points off their straps.
     - serious
     - Feed points per outline: the block's list in
       ``signoff/power_block.toml``, which block, ECO and grade include, and
       the derivative's written from its own layout into
       ``signoff/power_4windows.toml``.
     - The block's drop after the move, 0.115% on VDD and 0.109% on VSS as
       before, and the list written again from release 1.1's DEF equal to the
       committed one; the derivative's drop (runs 22 and 23).
   * - D-2
     - "The block's limits with cells = 45,000" would keep the block's
       outline goal of 2,919,341 um2, which the derivative's box of about
       3.36 mm2 fails by 15%, and a locked file can be mended only by the
       owner of the limits.
     - serious
     - The derivative's locked limits leave the block's outline goal out; its
       own goal joins once its outline is fixed.
     - ``signoff validate`` of the locked file passed. The outline is fixed at
       2,169.60 x 1,549.80 um (3,362,446 um2, run 20), and the locked limits
       of release 1.4 hold its goal of at most 3,362,447 um2 (run 29).
   * - D-3
     - Four windows change lines of the bench (expected ``PARAMS``, the
       unmapped-address list that writes 0x160 and would now enable window 3,
       a three-entry array) that ECO 1's bench patch replaces, so editing
       ``tb/`` makes that patch fail to apply and the ECO, the grade and the
       derivative can no longer be built. Editing the ECO's patch instead
       changes the bench that signed off release 1.2.
     - serious
     - The derivative is a pair of patches of its own, applied after ECO 1's
       to its own copy; ``rtl/``, ``tb/`` and ``eco/`` stay unchanged.
     - ``make release-defs`` (release 1.1 and ECO 1 equal to release 1.2's
       hashes); the derivative's bench under its own configuration (run 23).
   * - D-4
     - With one window-count define for both copies, the lockstep's renamed
       reference reads the same define, so both copies have four windows (or
       both three), and a fault in window 3's scheduling logic sits in both
       and passes.
     - serious
     - The reference is release 1.2's source instantiated with three windows;
       the run shows once that ``PARAMS`` reads 4 in the derivative and 3 in
       the reference.
     - ``make 4windows-lockstep`` (six seeds, ``PARAMS`` 0x1224 against
       0x1223) and ``make 4windows-lockstep-fault`` (a scheduler fault that
       bites only at four windows, a reference at four windows, and a write
       that enables window 3 each fail).
   * - D-5
     - Raising ``cells`` from 32,000 to 45,000 moves the sign-off's ceiling
       from 48,000 to 67,500; the estimate would pass under 32,000 with
       2,913 cells to spare.
     - serious, not adopted
     - No change. The requirements' cell count is an estimate that the trial
       synthesis corrected, ``cells`` is the derivative's own estimate, no
       requirement is relaxed, and a 6% margin against a bar meant to absorb
       synthesis settings would fail on settings alone.
     - The synthesis record (45,594 cells, run 20) and the sign-off's size
       check (run 23).
   * - D-6
     - The arm grows about 106 um, not 150.
     - minor
     - Figure corrected: the copy wire from row A to row F grows from about
       1,160 to 1,260 um.
     - The worst-path classes after placement (run 21): the window buffer
       read from row A is 0.06 ns later than in release 1.1.
   * - D-7
     - The configuration read selects among 12 window counters (four windows
       of three), not 16.
     - minor
     - Figure corrected.
     - The window counter read class of the worst paths (+3.620 ns after
       placement, run 21).
   * - D-8
     - Nothing held release 1.3's layout to its release: the hash list
       covered the block's and the ECO's DEFs only.
     - minor
     - The grade's routed and timing-ECO DEFs join ``make release-defs``,
       with a planted byte of their own.
     - ``make release-defs`` (run 25). The grade's hashes moved for a while
       with the rails to the notch-side strap and are release 1.3's again
       since that change was withdrawn from the grade (run 24).
   * - D-9
     - The block's band lists leave ``u_window[3]`` out of the lower band, so
       row B lands with the lower band 45% full and the upper 31%.
     - minor
     - Window 3 counts in the lower band; the floorplan check compares the
       two bands' fill.
     - ``make 4windows-check-floorplan`` (51.2% and 47.0%, run 21); the
       check's fault is a model test with the lower band crowded
       (``tests/test_check_floorplan.py``).
   * - DV-1
     - The TopMetal1 strap next to the notch stands past the ends of the rows
       above the notch's south edge, in the block, the grade and the
       derivative alike, so no rail reaches it and those row ends hang from
       the next strap 52 um away. The grade's placement loads them, and the
       derivative's worst drop sat there too (run 22).
     - minor
     - ``flow/notch_rails.tcl`` carries the rails on to the strap with the
       grid's via stack, in the derivative. The block, ECO 1 and the grade
       keep release 1.1's grid; the grade built with
       the rails lost 36 ps of ``scan_en`` input hold in its views (0.187 ns,
       under the own 0.2 ns), so it kept release 1.3's layout.
     - Run 24 (cause and trial); the derivative's drop, DRC and LVS with the
       rails (run 23); the grade with the rails (run 25).
   * - DV-2
     - In the resets run, window 1 at release 1.2's decimation of 16 beside
       window 3 loads the engine pool to 1.18 in the scheduling model, which
       drops frames at every one of 200 random phases, and drops fail that
       run.
     - minor
     - Window 1 runs at decimation 32 in the derivative's resets run (pool
       load 0.92, no phase drops). The run checks resets, not throughput;
       the workload run holds the whole mix.
     - ``+test=resets`` and ``+test=workload`` of the derivative's bench, and
       the model's figures (run 27).
   * - DV-3
     - Four runs (``mix256``, ``first_frame``, ``buffer_share``,
       ``reconfigure``) leave window 3 idle, and no run takes four windows at
       256 points, so window 3 in those situations is checked only where the
       deadline, backpressure and resets runs reach it.
     - minor
     - Each of the four runs drives window 3 in a phase of its own, and
       ``mix256`` ends with all four windows at 256 points (``R = 64``,
       offsets 0, 64, 128 and 192, drop-free in the model), checked bit-exact
       with no drop. Two-frame integrations make a frame on another window's
       channels visible.
     - The derivative's bench (twelve runs) and ``make 4windows-bench-fault``:
       a window-3 frame on window 2's bank and slot fails all four runs, and
       a window-3 frame that outlives its disable fails ``reconfigure``, and
       window 3's enable read back as 0 fails ``first_frame`` on the settings
       read right after the enable (run 27).
   * - DV-4
     - The derivative's views differ from the releases' in outline, pins,
       macro positions and supply straps. A chip that swaps them for a
       release's views breaks its floorplan.
     - minor
     - The integration notes say that nothing of the derivative is drop-in.
       Its views check runs with its own limits and configuration.
     - ``make 4windows-views`` with the views check (run 23).
   * - DV-5
     - The derivative's feed points are written from its first routed layout.
       A later grid change moves them off the straps unless they are written
       again.
     - minor
     - ``make 4windows-ir-sources`` writes them again; the rails change of
       run 23 moved no strap, and the two straps added in run 26 got feed
       points of their own.
     - The derivative's IR check (runs 23, 26 and 28).
   * - DV-6
     - The grid's pairs are centred on the box's centre line, which is the
       notch's west edge, so the middle pair's VSS strap stands in the notch
       and stops below it. Above the notch the VSS rails ended 45 um past
       their last strap, and VSS dropped more than VDD at those row ends
       (0.153% against 0.122%, run 23). A grid whose two supplies differ at
       one edge is a plan defect, whatever its margin. With that mended, the
       worst VSS drop moved to the bank SRAMs' west edge, which splits
       another pair (VSS rails 55 um past their last strap, VDD 5 um).
     - minor
     - ``flow/notch_rails.tcl`` finds every pair that a row end splits and
       adds the missing supply's strap beside the reaching one, with its
       mirror image carrying the other supply, so that the straps still
       mirror onto each other. The derivative only; the releases keep their
       layouts.
     - The rail ends' distances to their last strap, the IR maps and worst
       points before, between and after, the views check with its strap
       symmetry (which failed on the notch's VSS strap alone), and the
       derivative's sign-offs (runs 26 and 28); ``scripts/rail_ends.py``
       gives the rail ends.
   * - DV-7
     - The ``cfg_clk`` balance reads its gap to ``clk`` with placement
       parasitics, and in the derivative the routed gap came out 87 to 116 ps
       further towards an early ``clk``. Run 26's layout, whose ``cfg_clk``
       root stood 300 um from the port, left ``clk`` 157 ps ahead at the
       crossing registers, past the 150 ps bound.
     - minor
     - The derivative's balance aims 100 ps later at the tree
       (``CLOCK_BALANCE_AIM``); the block's is unchanged.
     - ``make 4windows-clock-report``: -157 ps in run 26, +21 ps in run 28;
       the release run (run 29).
   * - PR-1
     - A goal of 10% (32.36 mW) with 3.0 to 6.0 mW of savings planned fails
       at the plan's own low end. Of the rest, about 6.5 mW is SRAM energy
       per access, about 2.6 mW is the clock pins of some 940 registers that
       load on every cycle, and the squarers and bank adders already load
       only on valid.
     - serious
     - The goal is 5% (34.16 mW). Release 1.2 is broken down first, and the
       specification names changes planned to save at least 2.2 mW (the
       goal and 0.4 mW of spread between builds) before the layout work.
     - Run 30 (the breakdown) and the low-power sign-off's ``power_mw``.
   * - PR-2
     - The power run's corner and plusargs sat in the project's own file: the
       slow corner lowers dynamic power by about 19%, a clock 0.9% slower by
       0.33 mW, and a window over the transform-free opening phase gives a
       figure far under the goal.
     - serious
     - The power run's mode and corner stand in the locked limits, and the
       build keeps the default workload run with no window or added
       plusargs. ``workload_ns`` must equal release 1.2's, since the build is
       cycle-equal, and ``workload_energy_nj`` is recorded for both.
     - ``signoff validate`` of the locked file; run 30 and the low-power
       sign-off (``workload_ns`` 1,023,487.5 in both).
   * - PR-3
     - Gates regrouped by what the workload keeps open would remove the ADC
       register's gate and break the gating rule, and removing a window's
       gate adds about 0.9 mW whenever the window is off, which the workload
       never shows.
     - medium
     - No gate is removed or merged. The rule and its check apply unchanged.
     - ``make lowpower-clock-gating`` on the low-power netlist.
   * - PR-4
     - Each tightened load condition has a stuck mutant that behaves as
       release 1.2 did, which the locked bench cannot catch. At 28 of 30
       caught, three more such survivors fail the mutant bar.
     - medium
     - Mutants are drawn on the low-power RTL as it first landed, before its
       layout settled. A survivor that the locked bench cannot catch is
       listed in ``signoff/pending`` with its reason, and its test waits for the
       bench lock to lift.
     - The mutant run at ``b1e6b0d``: 26 of 30 caught (86.7%, bar 85%), four
       survivors, two of them new (``signoff/pending``).
   * - MO-1
     - Spares put into release 1.5's routed layout with no decap moved find
       no room where ECO 2 needs them. The decap fill takes 29.1% of the L,
       so the scheduler's and the configuration block's rows hold only gaps
       of one to three sites, and one scan flop is 18.24 um wide. ECO 1 had
       to move about 480 decap cells to place 406 cells.
     - serious
     - The base is a new layout of the low-power build with the spares made
       after global placement, before the decap fill, which fills around
       them to the same 1,677 pF.
     - Run 36: the base's decap report (1,677.0 pF in 53,131 cells, 7,918
       slots left to plain fill), its placement picture with the clusters
       shaded, and a droop of 9.57%.
   * - MO-2
     - A spare flop with its clock pin tied low is an unclocked register,
       which the ``constrained`` check reports in the base and in ECO 2,
       where most spare flops stay unused.
     - serious
     - Spare flops hang on the root net of their clock before the tree is
       built, with data tied low, reset inactive, and each stitched onto a
       chain of its clock.
     - Run 36: ``constrained`` and ``clocks`` pass in the base's sign-off,
       the clock report passes, and scan shift passes through all eight
       chains with the spare flops in them.
   * - MO-3
     - Used spare flops rewired onto the nearest leaf with fewer than eight
       sinks land on gated leaves: a mask bit misses the write edge, or the
       clear stays asserted until another window drops. Extra load on a
       small leaf delays its sinks by 38 to 74 ps and takes ``clk`` skew
       over 300 ps.
     - serious
     - ECO 2 changes no clock wire. The spare flops are clocked by the
       base's tree, and ECO 2's frozen check keeps the clock tree with
       nothing excepted.
     - Run 37: ECO 2's bench on its routed netlist in the sign-off's gate
       simulation, the frozen check's ``clock_tree`` item with no change,
       and ECO 2's clock report: ``clk`` skew 284 ps against the base's
       278 ps (run 36), ``cfg_clk`` 53 ps in both, and the crossing figure
       +80 ps against +78 ps.
   * - MO-4
     - The ``PARAMS`` revision change was missing from ECO 2's gate netlist
       and count. ``ID`` and ``PARAMS`` share bits 12 and 13, so the netlist
       may hold no decode of 0x004 alone.
     - medium
     - ``PARAMS`` bits 12 and 13 are in ECO 2's gate netlist, with a decode
       of 0x004 of its own. The survey of the base's decode and write nets
       came first and set the count at 54 gates.
     - Run 37: ``equiv`` of ECO 2's netlist against the synthesis of its
       RTL, and the bench's ``PARAMS`` read on ECO 2's netlist.
   * - MO-5
     - The counts did not add up: a 250 um grid over about 1.56 mm2 of rows
       gives about 25 clusters, not 50, and the listed cluster held 18
       cells, not 13.
     - minor
     - About 40 clusters at about 200 um, 19 cells each, with the cell,
       power and leakage rows corrected.
     - Run 36: the spare report (43 clusters at 220 um, 802 cells, and the
       distance from every logic cell to its nearest cluster).
