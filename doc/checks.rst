Mesite-DBE layout checks
========================

``mesite_dbe`` must meet three layout rules of the SoC besides the kit's
own decks: every third M7 track is reserved for the SoC's buses, the clock
trunks run on M5 and M6, and scan flops, clock gates and wide cells get one
site of padding on each side. It must also meet a clock skew and insertion
target and the floorplan and instance targets of the requirements. The
sign-off command does not measure these, so three scripts of the project do:

=============================  ==========================================  ==========================
Script                         Measures                                    Reads
=============================  ==========================================  ==========================
``scripts/rules_report.py``    trunk wiring below M5, padding, shapes on   one database, the kit's
                               reserved M7 tracks                          LEFs and track script
``scripts/clock_report.tcl``   skew and insertion delay of ``clk`` and     a database with a clock
                               ``ring_clk`` at the slow and fast corners   tree, the kit's Liberty,
                                                                           an SDC, optionally SPEF
``scripts/target_report.py``   SLVT share, starting utilization, core      the floorplan database and
                               aspect ratio, placed instance count         a placed database
=============================  ==========================================  ==========================

Each script prints its progress and a table, writes a text report and a
JSON file with the same figures, and exits with status 1 on a miss. A
script that cannot measure something (a missing file, layer, clock port or
routing, a failed session) also exits with status 1 and names the cause on
a ``cannot judge`` or ``miss`` line. It never reports such a case as zero.

Running the checks
------------------

You run the scripts from the repository's root, with ``FLOW_HOME`` set as
the Makefile sets it:

.. code-block:: sh

   openroad -python -exit scripts/rules_report.py build/flow/cts.odb --before-routing
   CLOCK_DB=build/flow/cts.odb openroad -no_init -exit scripts/clock_report.tcl
   openroad -python -exit scripts/target_report.py build/flow/placed.odb

By default each report is written beside the database, with the database's
name and a suffix (``cts_clock.txt`` and ``cts_clock.json`` for
``cts.odb``). ``--out PATH`` (``CLOCK_OUT`` for the clock report) names the
path without its extension.

The hand-off needs the rules report of the routed database, run without
``--before-routing``, with the verdict ``PASS``, which means that all three
counts are zero.

Rules report
------------

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The script derives the reserved tracks itself and does not read the flow's
session file. The kit's track script places the first M7 track 0.016 um
right of the die's left edge with a step of 0.064 um, which is also the
pitch of M7 in the technology LEF. Every third track from the first one is
reserved, so the reserved tracks stand at x = 0.016 + 0.192 k um. The flow
rebuilds the database's M7 track grid without them, so the script only
checks that the database's tracks lie on the kit's grid and fails if they
do not.

A shape of the block breaks the rule when any part of it comes closer to a
reserved track's centre line than half the M7 wire width plus the M7
spacing (0.016 + 0.032 = 0.048 um). A wire on a neighbouring free track
keeps exactly that distance and passes. These shapes are checked:

* routed wire segments, router patches and the M7 enclosures of routed
  vias (V6 and V7) of every net,
* supply straps on M7 and the M7 enclosures of supply vias,
* block pins on M7,
* obstructions on M7,
* fill on M7,
* pins and obstructions of any cell or macro that has M7 geometry.

The flow puts a routing blockage exactly one M7 wire wide on every reserved
track. Such a blockage is the reservation itself and is left out. Any other
M7 obstruction is counted.

Clock trunks
~~~~~~~~~~~~

The script traces each clock tree from the ports ``clk`` and ``ring_clk``
through buffers, inverters and clock gates (``ICG*``, from CLK to GCLK). A
sink is a register's clock pin (a LEF pin with USE CLOCK on a cell other
than a clock gate) or an SRAM's clock pin. A net of the tree that connects
at least one sink is a leaf net. Every other net of the tree, from the port
down to the inputs of the last buffer level, is a trunk net. A net that
feeds only clock gates and buffers is trunk, and a net that drives both
buffers and sinks is a leaf net. This is the split that the flow's global
routing uses (``flow/clock_nets.tcl``), and on the clock-tree database both
give 515 trunk and 1,435 leaf nets. The tree builder's dummy loads
(buffers and inverters whose output is unconnected) end the trace. Loads
that are neither sinks nor repeaters are counted and printed, and do not
change a net's class.

On every trunk net the script takes each routed wire segment on M1 to M4
and each via whose lower layer is M1 to M4 (VIA12 to VIA45). Such a shape is
pin access when its whole bounding box lies within 0.5 um of the bounding
box of one of the net's instance pins or of its port. Every other such
shape counts as trunk wiring below M5. The test is geometric, so a short
wire between two pins less than 0.5 um apart passes as pin access.

The check needs routing. The script fails with ``no routing`` when no net
of the block has a routed wire, and with ``trunk nets are not routed`` when
some trunk net has none.

Padding
~~~~~~~

The padded masters are found in the kit's LEFs exactly as the flow finds
them: a CORE master whose name starts with ``SDF`` or ``ICG``, or one with
five or more pins of use SIGNAL or CLOCK, outputs included. The kit has 303
such masters. For every placed instance of one, the margin of one site
(0.054 um) on its left and on its right in the same row must be free of
other instances. Only filler cells (``FILLER*``) may stand in the margin.
Tap cells, decaps, other cells and macros count as violations, because each
puts devices or a wall against the padded cell. The platform's stock fill
list contains decaps, so fill after routing must use only the filler
masters. An unplaced instance fails the check.

Before routing
~~~~~~~~~~~~~~

With ``--before-routing`` the script judges padding and the M7 shapes that
exist before routing (supply, pins, obstructions, fill, cells). It reports
the trunk count as ``not judged`` and its verdict as ``PARTIAL``, with exit
status 0 when the judged counts are zero. A partial verdict never counts
for the hand-off.

Clock report
------------

The clock report measures ``clk`` over all of its sinks, which are the
register clock pins and the 22 SRAM clock pins, and reports ``ring_clk``
for information. Each corner is measured in its own OpenROAD session,
because OpenSTA mixes the clock arrivals of corners that are loaded
together. The parent session starts one child for each corner and collects
their results.

=========  ==============  ======================================
Corner     Liberty         Parasitics
=========  ==============  ======================================
slow       the kit's SS    ``CLOCK_SPEF_SLOW`` if given, else an
                           estimate
fast       the kit's FF    ``CLOCK_SPEF_FAST`` if given, else an
                           estimate
=========  ==============  ======================================

The library list comes from ``corner_libraries`` in ``flow/setup.tcl``,
which is evaluated in a side interpreter so that the flow's own corners are
not loaded. Without a SPEF the parasitics are estimated from global routing
when the database holds it, and from placement otherwise, with the clock
wires on M5 as in the flow. Estimated figures are estimates, and the SRAMs
have only a typical view.

The constraints (``constraints/func.sdc`` by default) are read after
``set ::clock_tree_built 1`` and every clock is propagated. The arrival at a
sink is the late arrival of the rising edge, the active edge of every sink
in the design, with the SDC's derates, counted from the clock's edge at the
port. An inverted branch is measured from the falling edge. The SRAM pins
are collected by name, because the SDC's mean-arrival procedure leaves
macros out.

======================  ====================================================
Figure                  Definition
======================  ====================================================
insertion               latest sink arrival
skew                    latest minus earliest sink arrival
======================  ====================================================

Both figures are reported over all sinks and over the registers alone. The
pass condition is a skew of at most 80 ps and an insertion of at most
350 ps for ``clk`` over all sinks at both corners. The script also fails
when a sink has no clock arrival, when ``clk`` does not reach every SRAM,
and when a sink still hangs on a clock port's own net, which means that no
tree was built.

=======================  ========================  ==============================
Setting                  Default                   Use
=======================  ========================  ==============================
``CLOCK_DB``             ``build/flow/cts.odb``    database with a clock tree
``CLOCK_SDC``            ``constraints/func.sdc``  constraints
``CLOCK_SPEF_SLOW``,     none                      extracted parasitics of each
``CLOCK_SPEF_FAST``                                corner
``CLOCK_SKEW_PS``        80                        skew target, may only be
                                                   tightened
``CLOCK_INSERTION_PS``   350                       insertion target, may only be
                                                   tightened
``CLOCK_OUT``            beside the database       report path without extension
=======================  ========================  ==============================

Target report
-------------

The target report reads the floorplan database (``floorplan.odb`` beside
the given database, or ``--floorplan``) for the starting utilization and
the shape, and the given database (``placed.odb`` by default) for the cell
count and the threshold voltages. A placed standard cell is any cell other
than a macro, tap, end cap, filler or decap. Tie cells and the clock tree's
dummy loads count.

==============================  ===================================  ===================
Figure                          Definition                           Bar
==============================  ===================================  ===================
starting utilization            cells, taps and macros over the      50% +/- 1 point
                                core at floorplan
core aspect ratio               core width over core height          1.6 +/- 0.05
SLVT share                      SLVT cells over placed standard      at most 35%
                                cells
placed standard cells           count                                at most the
                                                                     specification's
                                                                     ``cells`` bar
                                                                     (100,000)
placed cells against the plan   count over 50,000                    open, reported only
==============================  ===================================  ===================

The instance count in the requirements is an estimate, so the script
reports the ratio to it and holds the count only to the specification's
bar. Every bar can be set on the command line (``--slvt-max``,
``--utilization``, ``--utilization-tolerance``, ``--aspect``,
``--aspect-tolerance``, ``--cells-max``, ``--cells-plan``), and the table
shows the bar that was used.

Tests
-----

``tests/cases/test_layout_checks.py`` runs with the other tests. It builds
small databases with ``tests/cases/layout/build_case.py`` from the kit's
technology, cell and SRAM LEFs: a die of 80 um by 50 um with rows and the
kit's M7 tracks, a two-level tree on ``clk`` whose branches feed two scan
flops, a clock gate and an SRAM, a short tree on ``ring_clk``, every net
routed (trunks on M5 and M6 above a via stack at each pin, leaves on M3), a
VDD strap on a free M7 track and the reservation blockages. Each script is run on the clean case and on cases
that must fail:

===============  ====================================  ==========================
Case             Change                                Expected result
===============  ====================================  ==========================
clean            none                                  every script passes
abut             an inverter against a scan flop       1 padding violation
trunk-m3         the trunk below the root on M3        6 trunk shapes below M5
m7-reserved      an M7 wire and via on a reserved      2 shapes on reserved
                 track                                 tracks
m7-patch         a 0.2 um router patch on the M7       1 shape on a reserved
                 wire of a free track                  track
unrouted         no routing                            rules fail, ``no routing``;
                                                       ``PARTIAL`` before routing
no-ring          no ``ring_clk`` port                  rules fail
no-tree          the port drives the sinks             clock report fails
slvt             every cell SLVT                       target report fails
===============  ====================================  ==========================

The clock report also fails on the clean case with a skew target of 20 ps
and refuses a looser insertion target, and the target report fails on the
clean case with a cell bar of 5. The small cases use the clocks of
``tests/cases/layout/clock.sdc`` and, for the target report, a utilization
bar of 19% that fits their core.

Current figures
---------------

The scripts were run on the placed and clock-tree databases of the flow.
No routed database exists yet, so the trunk and routed M7 counts were not
judged, and the clock figures rest on placement estimates.

=========================================  ==============  ==============
Figure                                     placed.odb      cts.odb
=========================================  ==============  ==============
rules verdict (full)                       FAIL, no        FAIL, no
                                           routing         routing
rules verdict (``--before-routing``)       PARTIAL         PARTIAL
padding violations                         0 of 20,030     0 of 20,030
M7 shapes on reserved tracks (no wires)    0 of 36,853     0 of 36,853
clock trunk and leaf nets                  0 and 97        515 and 1,435
clock report                               FAIL, no tree   FAIL
``clk`` slow, insertion and skew           not measured    655.2 and
                                                           170.9 ps
``clk`` fast, insertion and skew           not measured    418.3 and
                                                           143.9 ps
``clk`` slow, registers only               not measured    629.3 and
                                                           145.0 ps
``ring_clk`` slow, insertion and skew      not measured    178.0 and
                                                           14.9 ps
starting utilization                       50.3%           50.3%
core aspect ratio                          1.594           1.594
SLVT share                                 10.0%           10.2%
placed standard cells                      94,787 (1.90    97,787 (1.96
                                           of the plan)    of the plan)
=========================================  ==============  ==============
