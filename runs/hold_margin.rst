Hold margin: an ECO trial
=========================

Release 1.3 (run 18, commit 2a698d7) closes hold with small slacks: +5.0 ps
in func at FF and +2.5 ps in shift at SS (``scan_in[0]`` to its chain's
first flop), after the specification's 8 ps hold uncertainty. The
sign-off tool's notes (``signoff help closing``, section *asap7, at 20,000
cells and more*) report hold 4 to 6 ps worse in flat timing at a top than
inside the block alone. This trial asked whether the ECO stage alone could
raise the margin.

Trial
-----

On 2026-12-24, in a scratch worktree of commit 34615d5 with a copy of run
18's build, ``make eco`` ran from run 18's routed database with one change
in ``flow/eco.tcl``: ``repair_timing -hold -hold_margin 10`` in place of 5.
Nothing of it was committed to the flow.

===============================  ===================  ==============================
ECO stage (``eco.log``)          Run 18 (margin 5)    Trial (margin 10)
===============================  ===================  ==============================
setup repair                     3 VT swaps, +6.4 ps  3 VT swaps, +6.4 ps
endpoints under the hold margin  47                   336
worst hold before the repair     -6.9 ps              -6.9 ps
hold buffers added               47                   332
worst hold after the repair      +5.06 ps             -4.97 ps (RSZ-0064)
incremental global route         routed               GRT-0116 (congestion), stopped
===============================  ===================  ==============================

Both runs start from the same worst hold endpoint,
``u_wiener.final_high_part[0][2]$_DFFE_PP_/SI``, a scan shift path
between two flops of the Wiener unit, at -6.9 ps (TNS -62.5 ps; hold
repair frees the shift paths, so they count). With a margin of 10 the
repair left one shift endpoint of the pixel input at -4.97 ps
(``u_front.u_pix_in.g_entry[2].data[4]$_DFFE_PN_/SI``), where the
margin of 5 had closed every endpoint, and the 332 buffers left the
incremental global route congested.

Finding
-------

A larger hold margin cannot come from the ECO alone. The stages before
routing already repair hold to 10 ps (``flow/resize.tcl`` and
``flow/groute.tcl``), and after detailed routing and extraction the worst
shift path reads -6.9 ps, so routing took up to about 17 ps from it. A
margin that survives routing has to be set before it, or the cause of that
loss found (the rerouted clock trunk changes the leaves' arrivals), and
judged in a full run. This stays open and is listed in the integration
notes.
