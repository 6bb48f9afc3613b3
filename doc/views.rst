Mesite-DBE hand-off views
=========================

``mesite_dbe`` is handed to chip integration as a hard block: its layout,
an abstract for the top's placement and routing, a timing model for each
corner, the netlists, the extracted parasitics, the constraints of both
modes, and the layout rules script with its report on the block. The
finishing stage fills the routed database and writes the final database,
DEF and netlist, and the views are made from those files alone.

Building the views
------------------

You build the whole set with ``make views``. It runs the flow up to the
routed database if needed, then the finishing stage, the GDS, one OpenROAD
session for each view and the rules report. The targets are:

=====================  ============================================  ===========================
Target                 Builds                                        Script
=====================  ============================================  ===========================
``make finish``        ``build/flow/final.odb``, ``final.def``,      ``flow/finish.tcl``
                       ``final.v``
``make gds``           ``build/flow/final.gds``                      ``scripts/write_gds.py``
``make views``         every file in ``build/views/``                ``flow/views.tcl``,
                                                                     ``scripts/rules_report.py``
``make model-check``   ``build/views_check/model_check.txt`` and     ``scripts/model_check.tcl``
                       ``.csv``, after ``make views``
=====================  ============================================  ===========================

The finishing stage reads ``build/flow/trunkfix.odb`` unless you name another
routed database, for example ``make views FINISH_INPUT=build/flow/routed.odb``.
It has a content stamp like the other stages, so it runs again only when its
input database, its script, the constraints or the flow settings change.
Each view's log is in ``build/flow/logs/`` (``final.log``, ``gds.log``,
``views_*.log``). The rules report only prints its progress, because the
report itself is part of the set.

The hand-off set
----------------

All files are in ``build/views/``:

===========================  ===============================================  ===========
File                         Contents                                         Corner
===========================  ===============================================  ===========
``mesite_dbe.gds``           layout, standard cells and fill included,        none
                             SRAMs as empty cells
``mesite_dbe.lef``           abstract: size, pins, supply straps,             none
                             obstructions
``mesite_dbe_slow.lib``      timing model of the functional mode              SS, 0.63 V,
                                                                              100 C
``mesite_dbe_fast.lib``      timing model of the functional mode              FF
``mesite_dbe.v``             netlist without supply pins, taps or fill        none
``mesite_dbe_pg.v``          netlist with ``VDD`` and ``VSS`` on every cell,  none
                             without taps or fill
``mesite_dbe_slow.spef``     parasitics of the final database                 slow
``mesite_dbe_fast.spef``     parasitics of the final database                 fast
``mesite_dbe_func.sdc``      functional mode constraints after the tree       both
``mesite_dbe_shift.sdc``     scan shift constraints after the tree            both
``mesite_dbe_rules.txt``     layout rules report of the final database        none
``mesite_dbe_rules.json``    the same counts and verdict for scripts          none
``mesite_dbe.sha256``        checksums of the files above                     none
===========================  ===============================================  ===========

Finishing stage
---------------

``flow/finish.tcl`` fills every gap in the rows with the kit's
``FILLER_ASAP7_75t_*`` and ``FILLERxp5_ASAP7_75t_*`` cells in the three
threshold-voltage flavours of the design. The placer gives each gap the
flavour of its neighbours. Decap cells are not inserted at this point,
because a decap placed after detailed routing can break M1 spacing to the
router's wires. The stage then connects the supply pins of the new cells,
checks the power grid of both nets and the placement, and stops on an
error.

The database and the DEF are written before anything else touches the
routing. A parasitic extraction drops the router's patches from the
database in memory, so no session that extracts ever writes a database
back. The netlist ``final.v`` leaves out taps and fill, which have no
logic function.

GDS
---

``scripts/write_gds.py`` streams ``final.def`` with KLayout. It takes the
layer map and reader settings from the platform's ``asap7.lyt`` and merges
the kit's cell layouts of the three flavours. It does not use the LEF paths
of the ``.lyt``, which count from the DEF's folder. A LEF that is not found
there costs only a warning, and the routing loses its vias, so the script
names the technology, cell and SRAM LEFs by absolute path.

Pins are on datatype 251 and labels on datatype 2 of each metal, as the
platform's layer map gives them. The SRAMs (``fakeram_256x64``,
``fakeram7_64x256``, ``fakeram7_128x64``) have no layout in the kit and
stay empty cells. The routing blockages of the reserved M7 tracks have no
GDS layer and are left out.

The script writes no GDS when one of these checks fails:

- the only top cell is ``mesite_dbe``;
- every cell other than the SRAMs has layout, and no cell is orphaned;
- the top cell holds as many instances as the DEF has components;
- every via that the DEF's wiring names has shapes.

Abstract
--------

The abstract is OpenROAD's ``write_abstract_lef`` with every occupied layer
blocked whole, changed in two ways for the SoC:

- ``VDD`` and ``VSS`` are ``INOUT`` pins made of the grid's M8 and M9
  straps, which is where the SoC connects its bumps. The database has no
  supply pins of its own, so the pins are added only in the session that
  writes the abstract. M8 and M9 carry nothing else and have no
  obstruction.
- On M7 the obstruction leaves every reserved track free, with the layer's
  spacing on both sides. The reserved tracks lie at x = 0.016 + 0.192 k um,
  and each free strip is 0.096 um wide, centred on its track. A 0.032 um
  wire of the SoC on that track then keeps the 0.032 um spacing to the
  obstruction. The values come from ``build/flow/rules_session.tcl``,
  which the rules stage writes.

M1 to M6 and the threshold-voltage layers are blocked over the whole block.
The signal pins are those of the floorplan, on M4, M5 and M6.

Timing models
-------------

Each Liberty model is written by ``write_timing_model`` in a session of its
own, with only that corner's libraries loaded. With both corners loaded,
the fast model would get the slow clock-to-output and hide hold misses at
the top. The session reads the corner's SPEF and the functional
constraints with ``set ::clock_tree_built 1``, so the clocks are propagated
and the port budgets count from the built tree.

The constraints are a copy of ``constraints/func.sdc`` without its
``set_driving_cell`` and ``set_load`` lines (``build/flow/views_model.sdc``).
With a driving cell on the clock port, ``write_timing_model`` adds that
cell's delay to every arc, which makes hold at the top look about 25 ps
better than it is. With the 4 fF output load, it keeps the load in each
clock-to-output arrival but anchors the arc's load table at the output's
own wire, so the top would count the load a second time. The make rule
fails when either command is left in the copy.

A model has setup and hold arcs from ``clk`` or ``ring_clk`` to each
constrained input, clock-to-output arcs to each output, and the clock
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
both clock pins. ``rst_n``, ``ring_rst_n`` and the scan ports have no hold
arc, as in the constraints, and ``test_mode`` and ``scan_en`` have no arc,
since the functional mode holds them at 0.

Parasitics
----------

The parasitics are extracted from ``final.odb`` by OpenROAD's
``extract_parasitics`` with the platform's ``rcx_patterns.rules``. ASAP7
has one rule set, so the slow and the fast SPEF come from the same
extraction and differ only in their header. Their names follow the
corners so that a top-level script can pair each SPEF with its Liberty.

Constraints
-----------

The mode constraints are written by ``write_sdc`` after the committed
constraints have been read on the final database, with both corners and
their parasitics loaded. Each port budget then names the register clock pin
whose arrival is nearest the mean at both corners (``-reference_pin``), and
the files no longer source the sign-off SDC library that chooses that pin, so
you can read them with the netlist in any OpenSTA session. ``write_sdc``
drops comments, so the reason for each exception is in
``constraints/func.sdc`` and ``constraints/shift.sdc``. The step fails
when the written file names no reference pin, which means that the budgets
were not taken from the built tree.

Layout rules report
-------------------

The rules script ``scripts/rules_report.py`` is a deliverable, together with
``scripts/odb_shapes.py``, which it imports from its own folder. It reads
one routed database and counts the breaches of the SoC's three layout
rules:

=====================================  ==========================================
Count                                  What is counted
=====================================  ==========================================
trunk wire below M5                    wires and vias of the clock trunk nets
                                       below M5 that are not pin access
padding violations                     cells or macros in the one-site margin
                                       beside a scan flop, a clock gate or a
                                       cell with five or more signal pins
block shapes on reserved M7 tracks     shapes of any kind on M7 that come too
                                       close to a reserved track
=====================================  ==========================================

The verdict is ``PASS`` when all three counts are zero. How each count is
found, with the distances it uses, is given in *Mesite-DBE layout checks*,
section *Rules report*.

``make views`` runs the script on ``build/flow/final.odb`` and writes
``mesite_dbe_rules.txt`` and ``mesite_dbe_rules.json`` into the set, with
their checksums. A ``FAIL`` verdict from a count above zero does not stop
``make views``, because the hand-off set must still be built while a rule
is open, and the ``rules-report`` target of ``make signoff`` fails on it.
``make views`` does stop when the script ends without a report, or when the
report has a ``cannot judge`` line, because then no count can be trusted.

Running it on the top
~~~~~~~~~~~~~~~~~~~~~

You run the script on the top's routed database from a checkout of this
repository, with ``FLOW_HOME`` set to the OpenROAD-flow-scripts
installation whose ASAP7 track script the top uses:

.. code-block:: sh

   FLOW_HOME=/opt/orfs/flow openroad -python -exit scripts/rules_report.py soc_top.odb --out soc_top_rules

It writes ``soc_top_rules.txt`` and ``soc_top_rules.json`` and exits with
status 1 unless the verdict is ``PASS``. On the top's database the block is
a macro, so the report covers the top's own clock trunks and padding, and
it counts the block's M7 obstruction against the top's reserved tracks.
The free strips of the abstract line up with those tracks when the block's
left edge lies a multiple of 0.192 um from the top's left die edge and the
block is not mirrored left to right.

The script traces the clock trees from the ports named ``clk`` and
``ring_clk`` (``CLOCK_PORTS`` at the head of the script). On a top whose
clock ports have other names it reports ``cannot judge``, so you must set
that list to the top's clock ports first.

Counts at release
~~~~~~~~~~~~~~~~~

Each release from 1.1 on wrote a new set, and its checksums are in its
release record. The counts of release 1.2 below were read from
``mesite_dbe_rules.txt`` in run 17's set, from ``make views`` on its final
database, and the whole report is copied in ``runs/rules_release_1_2.txt``.
Releases 1.3 (run 18) and 1.4 (run 19, commit 3a1fb59) have the same
rules report, copied in ``runs/rules_release_1_3.txt``, and release 1.5's
(run 21, commit 7f5c81e) is copied in ``runs/rules_release_1_5.txt``. The
model check results under `Results of release 1.5`_ were read from run
21's files. The run times under `Run times`_ were not measured on runs 17
to 21, and the other tables on this page give no figures of a run.

=====================================  ==============  ==============
Count                                  Release 1.2     Release 1.3, 1.4
=====================================  ==============  ==============
trunk wire below M5                    13              0
padding violations                     0               0
block shapes on reserved M7 tracks     0               0
verdict                                ``FAIL``        ``PASS``
=====================================  ==============  ==============

Of the 13 trunk shapes, 8 are M4 wires with their VIA45 (3 wires and 5
vias). The rest reach down to M3 (1 wire and 1 VIA34) and M2 (2 wires and
1 VIA23). Release 1.0 had 645 and release 1.1 had 593. The causes of the
remaining shapes are given in *Release 1.2*, section *Figures*. Release
1.3 (run 18, commit 2a698d7) routed those nets again in the trunk stage, and
its set's report, copied in ``runs/rules_release_1_3.txt``, counts none.

Model check
-----------

``make model-check`` holds each Liberty model against the database it was
written from. At each corner, one session times the model as a black box
in a wrapper with the block's ports, and another times ``final.odb`` with
that corner's SPEF. Both read the kit's libraries of the corner and the
constraints the models were written with (``build/flow/views_model.sdc``).
Every session holds one corner only, because with several corners loaded
the fast view gets slow delays. Each interface is timed at its inputs and
at its outputs, for setup and for hold:

===============  ===========================================  ==============
Interface        Inputs                                       Outputs
===============  ===========================================  ==============
pixel in         ``pix_in_data``, ``pix_in_valid``            ``pix_in_ready``
pixel out        ``pix_out_ready``                            ``pix_out_data``,
                                                              ``pix_out_valid``
trajectory       ``traj_data``, ``traj_valid``                ``traj_ready``
ring             ``ring_in_data``, ``ring_in_valid``          ``ring_out_data``,
                                                              ``ring_out_valid``
===============  ===========================================  ==============

Both sessions read the constraints before the tree is declared built, so
every port budget counts from the clock edge at the block's clock port,
which is where a black box is clocked. The slacks therefore differ from
sign-off's by the mean clock insertion of the registers. Input hold and
output setup come out that much lower, input setup and output hold that
much higher. Only the difference between the model and the database is
judged.

The script prints every session's progress and each row, then the table,
and writes it to ``build/views_check/model_check.txt`` and ``.csv``. It
exits with status 1 when a row falls outside its range, an input is
missing, a session fails or prints a row that cannot be parsed, or a row
has no result. The inputs can be changed for another run:

==============================  ==================================  ===========================
Setting                         Default                             Use
==============================  ==================================  ===========================
``MODEL_CHECK_DB``              ``build/flow/final.odb``            database of the block
``MODEL_CHECK_VIEWS``           ``build/views``                     folder of the models and
                                                                    SPEF
``MODEL_CHECK_SDC``             ``build/flow/views_model.sdc``      constraints
``MODEL_CHECK_OUT``             ``build/views_check/model_check``   table path without extension
``MODEL_CHECK_ALLOWANCE_PS``    2                                   allowance, may only be
                                                                    tightened
==============================  ==================================  ===========================

Tolerance
~~~~~~~~~

The difference of a row is the model's slack minus the database's, so a
positive difference means the model is optimistic. The model departs from
the database in known ways, and each row has a limit that they predict:

=================  =================================================  ==========================
Rows               Known limit of the model                           Limit
=================  =================================================  ==========================
input setup,       ``write_timing_model`` sets the SDC's derates      database slack without
input hold         aside while it times the block, and the top's      derates minus database
                   derates do not apply to check arcs, so the         slack
                   model has no OCV on the block's own data and
                   clock paths
output setup       the clock-to-output arc holds the latest path,     0
                   and the top derates it like any cell
output hold        each output has one clock-to-output arc, from      latest minus earliest
                   the latest path, which the top also uses for       arrival at the database's
                   hold                                               worst hold output
=================  =================================================  ==========================

A row passes when its difference lies within 2 ps of its limit. The output
hold limit is a bound, so those rows pass anywhere from -2 ps to the limit
plus 2 ps. The models are written, and both sessions timed, from
constraints without ``set_driving_cell`` and ``set_load``, so the model and
the database see the same slews and loads at the ports. The 2 ps then
cover only interpolation in the model's tables and the rounding of each
slack to 0.01 ps.

The allowance was 8 ps while the models were still written with the
output load, which the top then counted a second time (see `Timing
models`_). The kit's ``BUFx4_ASAP7_75t_L`` output buffer gains about 1.5 ps
per fF at SS, so the doubled load cost about 6 ps on every output setup
row. A load that comes back into the models now fails the check.

Two other limits add nothing to the difference. Both sessions read the same
typical-only SRAM views, so every figure here is an estimate, but the
model and the database share it. Because no port has a driving cell or a
load on either side, the check does not test the slope of the model's
tables against input slew or output load. Your tools read those tables
with your own drivers and loads.

A bad input
~~~~~~~~~~~

``make model-check-bad`` copies the views, puts the fast model in place of
the slow one with its library renamed, runs the check on the copy and
passes only if the check exits 1 with failing rows. On run 14's views the
check failed all 16 slow rows and passed the 16 fast ones; the first row
read::

  slow   pixel in    inputs  setup     390.74    257.65      133.09     26.90      24.90 to 28.90 fail

A copy with the fast model under its own library name stops the slow model
session (``has no cell mesite_dbe in library mesite_dbe_slow``), which the
check also reports as a miss and fails on. ``make model-check-bad`` was not
run on run 17's views. On run 18's views (release 1.3) it failed the 16
slow rows and passed the 16 fast ones, with the first row at 396.54 ps
against 270.92 ps (difference 125.62 ps, limit 26.88 ps).

Results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

These figures are from ``make model-check`` on the final database and
views of run 21 (release 1.5, commit 7f5c81e), with the default settings
above, as written to ``build/views_check/model_check.txt``. Every row
passed. Slacks and differences are in ps.

================  =======  ======  ========  =========  ==========  ======
Interface         Ports    Check   Model     Database   Difference  Limit
================  =======  ======  ========  =========  ==========  ======
**slow**
pixel in          inputs   setup   288.27    261.76     26.51       26.51
pixel in          inputs   hold    -152.26   -162.16    9.90        9.90
pixel in          outputs  setup   -127.86   -127.86    0.00        0
pixel in          outputs  hold    493.94    399.72     94.22       163.14
pixel out         inputs   setup   310.18    284.47     25.71       25.71
pixel out         inputs   hold    -101.82   -118.82    17.00       17.00
pixel out         outputs  setup   -119.15   -119.15    0.00        0
pixel out         outputs  hold    296.26    278.52     17.74       51.98
trajectory        inputs   setup   349.48    329.05     20.43       20.43
trajectory        inputs   hold    -117.32   -133.27    15.95       15.95
trajectory        outputs  setup   -125.86   -125.86    0.00        0
trajectory        outputs  hold    467.75    382.58     85.17       148.28
ring              inputs   setup   2574.04   2548.27    25.77       25.77
ring              inputs   hold    -29.35    -36.91     7.56        7.56
ring              outputs  setup   2623.51   2623.51    0.00        0
ring              outputs  hold    168.17    158.96     9.21        29.50
**fast**
pixel in          inputs   setup   382.69    367.78     14.91       14.91
pixel in          inputs   hold    -112.37   -118.89    6.52        6.52
pixel in          outputs  setup   80.51     80.51      0.00        0
pixel in          outputs  hold    310.37    231.58     78.79       122.91
pixel out         inputs   setup   428.74    413.87     14.87       14.87
pixel out         inputs   hold    -93.77    -104.50    10.73       10.73
pixel out         outputs  setup   117.92    117.92     0.00        0
pixel out         outputs  hold    179.52    170.11     9.41        29.47
trajectory        inputs   setup   401.65    389.22     12.43       12.43
trajectory        inputs   hold    -99.07    -109.03    9.96        9.96
trajectory        outputs  setup   72.70     72.70      0.00        0
trajectory        outputs  hold    293.10    217.70     75.40       114.60
ring              inputs   setup   2766.57   2752.62    13.95       13.95
ring              inputs   hold    -32.63    -36.91     4.28        4.28
ring              outputs  setup   2791.95   2791.95    0.00        0
ring              outputs  hold    90.89     86.58      4.31        15.42
================  =======  ======  ========  =========  ==========  ======

At every row with an exact limit, the inputs and the output setup, the
difference equals its limit to 0.01 ps.

The model's setup and hold arcs are exactly the database's figures without
derates, so at the top the model is optimistic on inputs by 7.6 to 26.5 ps
at SS and by 4.3 to 14.9 ps at FF. You should add the row's difference as
margin on the paths into the block, or time those interfaces flat with
``mesite_dbe.v``, the SPEF and ``mesite_dbe_func.sdc``.

Output setup now agrees exactly. Each clock-to-output arc holds the
database's latest arrival without derates, and the top's 5% late derate on
the model's cell brings it to the database's derated arrival. For
``pix_in_ready`` at SS the model and the database both give a slack of
-127.86 ps. Run 12's models,
written with the 4 fF load, were 6.2 to 6.3 ps pessimistic on these rows at
SS and 3.1 to 3.2 ps at FF.

Hold at the outputs is optimistic by 4 to 94 ps, most on ``pix_in_ready``
and ``traj_ready``. Besides the short path from their own flop, both have a
long path from the core reset synchronizer, and the model's one arc holds
that long path. For hold at the block's outputs, use the database column of
the table or time those paths flat.

Early views
-----------

Before the block is routed, you can write a model from the clock-tree
database with the parasitics estimated from the placement, so that the top
can start. Run the model step directly::

   grep -v set_driving_cell constraints/func.sdc > build/flow/views_model.sdc
   VIEW_STEP=model VIEW_CORNER=fast VIEW_PARASITICS=placement \
     VIEW_DATABASE=build/flow/cts.odb VIEW_SDC=build/flow/views_model.sdc \
     scripts/run_stage.sh flow/views.tcl build/flow/logs/views_early.log

The abstract (``VIEW_STEP=lef``) works on that database too. Such views are
estimates. Latency and clock-to-output change with routing and the ECOs,
so the top must be timed again with the final set.

Run times
---------

These were measured on the clock-tree database (97,787 standard cells,
22 SRAMs, 6,254 taps), which stands in for the routed one:

========================  ==========  ===========================================
Step                      Time        Result
========================  ==========  ===========================================
finishing stage           2 min 38 s  805,114 fillers, of which the power grid
                                      check takes 2.4 min
GDS                       12 s        77 MB
abstract                  9 s         98 kB, M7 obstruction in 1,558 pieces
each timing model         45 s        126 setup, 116 hold and 60 output arcs
each mode's constraints   40 to 45 s  354 (functional) and 370 (shift) port
                                      delays with a reference pin
========================  ==========  ===========================================

These times were not measured again on run 17, because its logs record no
run times. On its final database (96,579 standard cells, 22 SRAMs, 6,296
taps) the finishing stage placed 818,865 fillers, the GDS is 183 MB and
the abstract 98 kB with its M7 obstruction in 1,568 pieces. Its models and
constraints have the arc and port delay counts of the table.

The extraction was run on a small routed design only, where its SPEF was
the same as the stock flow's apart from the date. Its time at full size is
not known yet.

On run 14's final database the model check took 2 min 41 s, with its four
sessions run one after another on two threads each, beside the sign-off
runs. The rules report took
34 s on run 12's final database and was not timed on run 13's. Run 17's
files record neither time.

Known limits
------------

- The SRAM views are the kit's typical-only models, so every timing figure
  of the models is an estimate.
- The Liberty models cover the functional mode only. The top times scan
  shift flat, with ``mesite_dbe_pg.v`` or ``mesite_dbe.v``, the SPEF and
  ``mesite_dbe_shift.sdc``.
- The GDS has no metal fill. The SRAMs are empty cells, so their layout must
  come from the memory supplier.
- The abstract blocks M1 to M6 whole, so the top cannot route across the
  block below M7.
- Decap cells are not inserted. They would need to go in before detailed
  routing.
- The timing models carry no OCV on their setup and hold arcs and keep only
  the latest path in each clock-to-output arc. The section *Model check*
  gives the size of each at every interface.
