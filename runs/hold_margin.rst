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

Where the margin goes
---------------------

The worst endpoint was timed at FF on run 18's databases after the tree's
repair (``resized.odb``, placement estimate, the clock on M5's RC) and
after detailed routing (``routed.odb`` with its extracted SPEF), with the
shift paths freed as the repair frees them (2026-12-24, a scratch script;
times in ps from the clock's edge at the port):

==================================  =======  ======  ======
``final_hl[1][16]`` to              resized  routed  change
``final_high_part[0][2]/SI``
==================================  =======  ======  ======
launch clock at ``CLK``             178.5    132.4   -46.1
(through ``clock_group_90``)
capture clock at ``CLK``            190.4    164.5   -25.9
(through ``clock_group_40``)
data, ``QN`` to ``SI``              36.4     35.9    -0.5
hold slack                          +15.2    -6.9    -22.1
==================================  =======  ======  ======

The two flops hang on different branches of the top of the tree, and the
routed wires made the launch branch 20 ps faster than the capture branch,
against the estimate. On the second endpoint of the trial
(``u_fwd.u_engine.node_re[0][0]`` to
``u_front.u_pix_in.g_entry[2].data[4]/SI``, a chain hop between units),
the clocks moved together (-20.3 and -22.9 ps) and the routed data wire was
11.1 ps faster than estimated (48.1 to 37.0 ps): slack +20.2 to +6.4 ps.

Finding
-------

A larger hold margin cannot come from the ECO alone. The stages before
routing already repair hold to 10 ps (``flow/resize.tcl`` and
``flow/groute.tcl``), and routing took up to 22 ps from the shift paths:
the estimate overstates the tree's wire delay by different amounts on
different branches, and overstates long chain hops. A fix belongs before
routing and has to be judged in a full run: either hold margins on the
shift paths that cover the routed change, or a clock estimate closer to
the routed trunk, so that the tree is balanced against it. This stays open
and is listed in the integration notes.
