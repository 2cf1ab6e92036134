Run 17: the grade's timing ECO stage
====================================

The grade met sign-off at its first route (run 16), so the timing ECO stage
(``make grade-timing-eco``, ``flow/timing_eco.tcl``) had only the router's
own view of the routed database to work on. This run records how the stage
came to its present form on the grade of commit ``c830d25``, with the decap
target of 1,692 pF in force for the last row, and what it changed. Its
sign-off is run 18.

The stage takes plain fill out only after the repair, fixes every cell that
is there (``FIRM``), and calls the router's own repair after routing in two
passes: setup and design rules at the slow corner, then hold at the fast
corner, each in a session with one corner loaded. Decap cells that the repair
takes are placed again near their old place, new cells get the prefix
``teco_``, and a last detailed route, antenna repair and fill follow.

================================================ ========= ========= ========= =====================
Attempt                                          Router's  Endpoints Cells     Outcome
                                                 hold      below     added
================================================ ========= ========= ========= =====================
Both corners, fill out first, hold margin 0.1    -0.030    589       735       round undone: the
                                                                               legalizer could not
                                                                               fill a 3-site gap
                                                                               (DPL-0002)
Both corners, fill out first, hold margin 0      -0.030    43        53        undone the same way
Both corners, fill kept for the repair           -0.030    43        53        kept, hold +0.046;
                                                                               sign-off hold
                                                                               unchanged, +0.0555
One corner a pass, ``scan_en`` free              -0.032    43        18        kept, hold +0.073
One corner a pass, sign-off's functional mode    -0.005    1         5         kept, hold +0.073
================================================ ========= ========= ========= =====================

Taking the plain fill out before the repair left it no fill of its own to
give way, and its legalizer then failed on the gaps between its buffers and
the fixed decap cells. The repair now runs with the fill in place and the
stage removes the fill afterwards.

The third attempt added 53 hold buffers, and the sign-off's worst hold
stayed at exactly +0.0555 ns: they mended paths that the sign-off does not
time. The worst of them ended on ``u_config.window_integ[35]``'s scan enable
(SCE). The flow's constraints leave ``scan_en`` free (``SCAN_EN_FREE``), so
that repair meets hold on the shift paths, and with ``scan_en`` free the
port's input hold budget reaches every scan enable pin. No sign-off mode
times those paths: ``func`` holds ``scan_en`` low and ``shift`` holds it
high. Loading one corner a pass removed the misses that came only from the
mixed corners (53 down to 18 buffers), and reading the functional
constraints as the sign-off does, with ``scan_en`` low, left one endpoint.

The stage's report on the layout that run 18 signs off:

.. code-block:: text

   setup pass: [INFO RCX-0910] Routed: setup slack 0.648, total 0.000, hold slack 0.195, pins at or over limits 0.
   hold pass: [INFO RCX-0910] Routed: setup slack 1.861, total 0.000, hold slack -0.005, pins at or over limits 0.
   hold pass: [INFO RSZ-0046] Found 1 endpoints with hold violations.
   hold pass: [INFO RSZ-0032] Inserted 5 hold buffers.
   hold pass: [INFO RCX-0911] Round 1 kept: setup slack 1.861, total 0.000, hold slack 0.073, pins at or over limits 0.
   decap cells that the repair took and that were placed again: 5
   cells added: 5
   cells removed: 0
   cells resized: 0
   cells moved: 0, and decap cells moved: 5
   decap capacitance: 1692.0 pF before, 1692.0 pF after

The one endpoint is ``u_engine[0].u_fft.cosine_low[2]``'s scan data input
(SCD), which the router's extraction put at -0.005 ns at the fast corner and
the sign-off's at no worse than +0.0555 ns. The five buffers and the five
decap cells they displaced are the whole change; every other cell kept its
place and master. The setup pass found nothing to mend (+0.648 ns by the
router's extraction, with 0.2 ns asked for). The stage takes 43 seconds.

The stage therefore carries no real violation into the release: its own
figure of moved cells is 0, and 5 decap cells; the sign-off's frozen check
on the same layout is in run 18.
