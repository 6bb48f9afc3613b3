First pass to a routed block
============================

This pass took the RTL of commit 8620f24 at ``DATA_WIDTH`` 14 from
synthesis through the scripted clock tree (commit 6d6cd72), timing repair,
global and detailed routing, and fill, and ran the sign-off command on the
result section by section. Two earlier attempts on the same day were
stopped at detailed routing because their clock trees were wrong (runs 8
and 10 in the run table, and the record *Clock tree*).

Stages
------

Timing is at SS for setup and at SS and FF for hold, 5% derate, 30 ps of
setup and 8 ps of hold uncertainty, propagated clocks. Up to global
routing the parasitics are estimates. The ECO stage was not run in this
pass (see Not run).

=====================  ========  =========  ========  ================================
Stage                  WNS (ps)  TNS (ns)   Hold      Notes
=====================  ========  =========  ========  ================================
placed                 -1.2      -0.001     not run   93,898 cells, 52.0% utilization
scripted clock tree    -48.5     -4.08      -38.9     445 gate clones, 250 enable
                                                      buffers, 471 clock buffers
resized                -11.0     -0.03      -1.8      2,250 hold buffers
global route,          -87.4     -9.66      -18.8     no overflow, 700,653 um
before repair
global route,          -26.7     -0.37      +1.0      512 more hold buffers,
repaired                                              1,760 cells resized
routed (sign-off)      +4.6      0          +1.1      func mode; shift hold -25.2 at
                                                      4 scan input paths
=====================  ========  =========  ========  ================================

The detailed router needed 60 iterations and about 36 GB. It
went from 28,928 markers after the first iteration to 4,062, 2,947 and 23,
and then held 12 to 15 markers from the fifth iteration to the last (60):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13.
   Viol/Layer          M4     M6
   Metal Spacing        6      7

The sign-off's own router check counts 12 markers on the routed block.
Six are M4 spacing where the wire to an SRAM's ``rd_data[0]`` pin, at its
top corner, meets the obstruction of the macro stacked on it, in the stripe
and accumulator columns (x = 65.08 and 283.15 um, y = 62.28, 104.28 and
146.28 um). Those columns face west (orientation R0) and their macros
abut. A gap of one row between stacked macros clears them. The other six
are M6 spacing between signal wires and the power grid's M4 to M7 via
stacks over the stripe and forward-transpose columns (x = 66 to 89 um,
y = 170 to 175 um). They were not diagnosed further.

Sign-off sections
-----------------

The netlist of the routed block is that of the global route (the detailed
router changes no cell), so the logic sections ran on a copy finished from
``grouted.odb`` while the router was still working. The layout, deck and
timing sections ran on the finished routed block.

=================  =============================  ==============================
Section            Result                         Run on
=================  =============================  ==============================
lock, design,      pass                           routed block
size, equiv,
structure,
crossings
gatesim            pass (25 items)                global-route copy, same netlist
rtl                open: 782 array registers      global-route copy, same netlist
                   unnamed by synthesis
placement, grid,   pass                           routed block
macros, antenna
routing            open: 12 markers (M4, M6       routed block
                   spacing)
power              pass, 156.3 mW (120.9 mW       routed block
                   macros, 7.7 mW clock)
ir                 pass, 1.90% (13.3 mV)          routed block
drc                open: V7.M7.EN.1, 2 markers    routed GDS, 118 of 589 windows
                   in the sampled windows
lvs                pass                           routed GDS
corners,           pass                           routed block
parasitics,
clocks, sdc,
constrained,
exceptions
slack              open: hold in shift mode,      routed block, both modes,
                   4 endpoints, -25.2 ps at FF    SS, TT and FF
electrical         open: 113 pins over the slew   routed block
                   limit, worst 594 ps
bench, coverage,   pass at commit efbdb91 on the  RTL
mutants            same RTL (not rerun here)
goals, record      not judged (no run had all
                   sections)
=================  =============================  ==============================

Timing figures from the sign-off's own extraction (commit 6d6cd72):

======  ==========  ==========  ==========  ===========
Mode    Corner      Setup (ps)  Hold (ps)   Notes
======  ==========  ==========  ==========  ===========
func    SS          +4.6        +19.4
func    TT          +137.1      +9.2
func    FF          +198.3      +1.1
shift   SS          +7,288      -24.5       4 endpoints
shift   TT          +7,498      -23.9       4 endpoints
shift   FF          +7,615      -25.2       4 endpoints
======  ==========  ==========  ==========  ===========

The sign-off measured 63.7 ps of clock skew, a mean clock arrival of
223 ps at SS, 27.1 ps of port skew and 40.1 ps of clock slew. The own
clock report on the extracted routed block gives, over every register and
SRAM clock pin of ``clk``, 272.1 ps of insertion and 71.6 ps of skew at SS
and 185.4 ps and 56.8 ps at FF.

The own checks on the routed block and its netlist:

======================  ========================================
Check                   Result
======================  ========================================
rules report            fail: 708 trunk shapes below M5 outside
                        pin access; padding 0; reserved M7 0
clock report            pass (figures above)
target report           pass: SLVT 9.3%, utilization 50.3%,
                        aspect 1.595, 93,898 placed cells
                        (1.88 times the plan, open)
scan shift              pass: eight chains, 12,581 flops
reset four-state run    pass: no control output unknown after
                        reset
======================  ========================================

Findings
--------

* ``rtl``: 782 registers of the RTL have no partner in the netlist. They are
  array elements (the FFT engines' delay lines, the overlap-add delay, some
  Wiener stages), whose flops lose their names in synthesis, so 554 next
  states rest on random runs and differ through them. ``equiv`` (synthesis
  against the final netlist) passes. Synthesis must keep the flop names.
* ``drc``: on the GDS streamed before detailed routing, V7.M7.EN.1 (V7
  enclosure by M7) has 8 markers along the die's top edge, on the power
  grid's M7 to M8 vias. The top M8 strap pair straddles the core's top edge
  at the grid's offset of 1.0 um. An offset that keeps the last pair below
  the edge (about 4 um) clears it.
* ``slack``: the scan inputs reach the first flop of their chains 25 ps
  too early in shift mode. The repair stages read only the functional
  constraints, which take the scan ports out of the hold check, so those
  paths were never repaired. A hold repair with the shift constraints in
  the ECO stage is the fix.
* ``electrical``: one repair buffer (BUFx10) drives 117 NOR2 inputs at
  594 ps of slew after routing. The ECO stage's repair is the fix.
* Rules report: the router left 708 trunk shapes on M2 to M4 away from the
  pins, mostly short M4 jogs with a VIA45 pair between two M5 segments.
  The trunk nets' guides are on M5 and M6 only, so the router leaves them
  to get round a blockage. This is open.

Views
-----

``make views`` built the ten files of the hand-off set in ``build/views``
from the finished routed block: GDS, LEF abstract, Liberty at SS and FF
(each written in its own session from the constraints without
``set_driving_cell``), the netlists with and without supply pins, SPEF and
the SDC of both modes. They were not read back by a top level.

Not run
-------

The ECO stage (``flow/eco.tcl``) has not run on this database: the
detailed router ran its full 64 iterations, which left no time in this
pass. The finishing stage therefore read ``routed.odb``. The full
``make signoff`` from a clean checkout has not run, so neither has
``signoff run`` in one piece or with ``--record``.
