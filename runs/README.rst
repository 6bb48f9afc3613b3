Mesite-DBE runs
===============

Each row is one run of the flow at ``DATA_WIDTH`` 16. Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, placement parasitics, 5%
derate and 30 ps of setup uncertainty. TNS sums the failing endpoints.
Hold, routing overflow and DRC wait for the clock tree and the router.

=====  ==========  ====================  ========  ========  ======  ========  =====  ==================
Run    Netlist     Stage reached         WNS (ps)  TNS (ns)  Hold    Overflow  DRC    Area
=====  ==========  ====================  ========  ========  ======  ========  =====  ==================
1      stand-in,   power grid: PDN-0179  not run   not run   no      no        no     core 276.5 x 173.9
       65,540
       cells
2      RTL,        global placement,     -314      not run   no      0.10      no     core 311.6 x 195.5,
       117,641     then repair_timing                                                 cells +7.2%
       cells       stopped after 25 min
3      same        detailed placement:   -149      -112.2    no      0.10      no     same
                   DPL-0036
4      same        detailed placement    -148      -103.2    no      0.10      no     same
                   legal, check:
                   DPL-0033 (end caps)
5      RTL,        placed, checks pass,  -31.3     -2.2      no      0.10      no     core 312.1 x 195.5,
       115,847     scan_en unbuffered                                                 52.5% utilization
       cells       (max slew)
6      same        placed, scan_en and   -31.3     -2.2      no      0.10      no     52.6% utilization,
                   ties repaired, 7                                                   118,948 cells
                   slew misses of 3 ps
7      RTL at      placed, checks pass   -27.9     -1.07     no      0.10      no     core 296.9 x 186.3,
       width 14,                                                                      52.4% utilization,
       93,050                                                                         94,787 cells
       cells
=====  ==========  ====================  ========  ========  ======  ========  =====  ==================

Records:

* ``power_grid_blockages.rst``: the grid is built before the reserved M7
  tracks are blocked (run 1), and its M7 straps sit on free tracks with
  0.048 um of clearance (run 5).
* ``first_placement.rst``: bounded setup repair, trajectory pins beside the
  kernel buffer, rows cut at the pin keep-out, and the buffer tree on
  ``scan_en`` (runs 2 to 6).
* ``width14_placement.rst``: the pipelined RTL at ``DATA_WIDTH`` 14 (run 7).

``placement.png`` shows the placed design of run 7 (macros in blue with
their pin edge in red, cell density in green). It is drawn by
``scripts/draw_layout.py`` from the database.
