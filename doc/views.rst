Mesite-DBE hand-off views
=========================

``mesite_dbe`` is handed to chip integration as a hard block: its layout,
an abstract for the top's placement and routing, a timing model for each
corner, the netlists, the extracted parasitics and the constraints of both
modes. The finishing stage fills the routed database and writes the final
database, DEF and netlist, and the views are made from those files alone.

Building the views
------------------

You build the whole set with ``make views``. It runs the flow up to the
routed database if needed, then the finishing stage, the GDS and one
OpenROAD session for each view. The targets are:

=================  ============================================  =========================
Target             Builds                                        Script
=================  ============================================  =========================
``make finish``    ``build/flow/final.odb``, ``final.def``,      ``flow/finish.tcl``
                   ``final.v``
``make gds``       ``build/flow/final.gds``                      ``scripts/write_gds.py``
``make views``     every file in ``build/views/``                ``flow/views.tcl``
=================  ============================================  =========================

The finishing stage reads ``build/flow/eco.odb`` unless you name another
routed database, for example ``make views FINISH_INPUT=build/flow/routed.odb``.
It has a content stamp like the other stages, so it runs again only when its
input database, its script, the constraints or the flow settings change.
Each view's log is in ``build/flow/logs/`` (``final.log``, ``gds.log``,
``views_*.log``).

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
``set_driving_cell`` lines (``build/flow/views_model.sdc``). With a driving
cell on the clock port, ``write_timing_model`` adds that cell's delay to
every arc, which makes hold at the top look about 25 ps better than it is.
The make rule fails when a ``set_driving_cell`` is left in the copy.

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

The extraction was run on a small routed design only, where its SPEF was
the same as the stock flow's apart from the date. Its time at full size is
not known yet.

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
