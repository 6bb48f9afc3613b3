Sign-off run from a clean checkout
==================================

Run 12 is the first ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout: synthesis to GDS, the views, one ``signoff run`` of every section
in both modes, then the project's own checks. The RTL is that of commit
8620f24 (frozen), at ``DATA_WIDTH`` 14.

The checkout started at commit 0a91d74 at 07:46. The ECO stage changed
while the detailed router ran (commits b44ddda to fcea08f, files
``flow/eco.tcl``, ``flow/eco_route.tcl``, ``scripts/eco_route.sh`` and the
Makefile's ECO rule), so the first ``make`` was stopped during detailed
routing, the router's process was left to finish, and a second ``make
signoff`` in the same checkout, at fcea08f, went on from the routed block
(the content stamps of every earlier stage were unchanged). No stage before
the ECO ran twice.

Changes against run 11
----------------------

* Synthesis maps the RTL's register arrays to word registers before the
  flow's memory passes (``flow/synth_canonicalize.tcl``), so array flops
  keep their element names; ``rtl`` passes.
* The M8 offset follows the core's height, so no strap straddles the core's
  top edge; ``drc`` passes (258 rules run in 118 of 589 windows).
* Stacked macros stand two rows apart; the six M4 markers at the abutting
  edges are gone.
* Hold repair frees the scan ports' hold exceptions as well as
  ``scan_en`` and ``test_mode``; shift-mode hold went from -25.2 ps to
  +4.8 ps at FF.
* A slew repair follows the hold repair; the 594 ps net of run 11 is gone,
  and SS has no pin over the limit.
* The router stops after 25 iterations; the ECO is two stages, with a
  retry on DRT-1231.

Stages
------

Timing is at SS for setup and at SS and FF for hold, 5% derate, 30 ps of
setup and 8 ps of hold uncertainty, propagated clocks. Up to global
routing the parasitics are estimates; the ECO reads the routed SPEF.

=====================  ========  =========  ========  =================================
Stage                  WNS (ps)  TNS (ns)   Hold      Notes
=====================  ========  =========  ========  =================================
placed                 -2.7      -0.004     not run   92,883 cells, 50.3% starting
                                                      utilization, SLVT 10.6%
scripted clock tree    -61.4     not kept   -36.6     clk SS 231.7 to 293.0 ps at the
                                                      registers
resized                +1.0      0          +6.2      1,963 hold buffers
global route,          -54.1     -3.98      -15.3     no overflow
before repair
global route,          -31.3     -0.18      -12.3     522 more hold buffers
repaired
routed, before ECO     +4.6      0          -9.1      78 router markers
ECO                    not run   not run    +5.1      14 hold buffers, 34 nets routed
                                                      again, 42 markers
sign-off (final)       +4.6      0          +4.8      both modes; see below
=====================  ========  =========  ========  =================================

The router took 1 h 56 min for 25 iterations (08:20 to 10:16) and at most
37.0 GB. It went from 29,712 markers after the first iteration to 4,314,
3,289, 194, 61 and 48, and ended at 78:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48.
   Viol/Layer          M6
   Metal Spacing       48

The ECO's first routing attempt stopped in its third iteration with
``[ERROR DRT-1231] Pin u_front.u_raster.pitch\[15\]$_DFF_P_/D does not have
access point``; the wrapper removed the wires of that pin's net
(``u_front.tb_rd_data\[15\]``) and the second attempt routed (48 minutes),
leaving 42 markers: 41 M6 and 1 M5 spacing between signal wires and the
power grid's M4 to M7 via stacks over SRAMs. They lie over the top macros
of the stripe and forward-transpose columns (x = 66 to 94 um, y = 169 to
181 um) and over the third macros of the spectrum and inverse-transpose
columns (x = 190 to 218 um, y = 66 to 74 um). Those two macros' y differ
by 85.056 um, a multiple of the 0.064 um M6 pitch, so their supply pins sit
at the same offset from the M6 tracks; run 11's top macros had the same
offset and all of its M6 markers. With two rows between macros the stack
pitch (42.528 um after ``place_macro`` snapped it) is not a multiple of
the M6 pitch, so the offset alternates and two of each column's four
macros take the bad one. Not yet tried: a stack pitch that is a multiple of
the M6 pitch, at the offset of the clean macros.

Sign-off
--------

``signoff run`` ran once, in one piece, with ``--record`` (11:52 to 12:19,
1,611 s for the slowest section). Its verdict, with the tool's own line:

.. code-block:: text

   SIGNOFF FAIL mesite_dbe (not signed off): 23 passed; failed: drc, slack,
   goals, record; open: routing, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

drc, slack, goals and record failed only on their pending rows, which no
longer matched a failure ("nothing fails under the pending row ...:
remove the row"): their own items all passed, and ``--record`` wrote 15
figures to ``runs/signoff.csv``. The rows are gone in commit bee8cc8. A second full run on the same block
at that commit, without ``--record``, ended:

.. code-block:: text

   SIGNOFF OPEN mesite_dbe (not signed off): 27 passed; open: routing,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with record passing 17 of 17 items against ``runs/signoff.csv``.
What fails on its own:

=============  ==============================================================
Section        Failure
=============  ==============================================================
routing        42 markers (41 M6, 1 M5 spacing), as above
electrical     slew at FF in both modes: 20 pins over 320 ps, worst 326 ps
               (``_121217_/A``); none over at SS or TT (worst 319.6 ps at SS)
=============  ==============================================================

Figures of the run:

==========================  ============================================
Figure                      Value
==========================  ============================================
setup slack                 +4.6 ps at SS (func), +137.4 TT, +196.6 FF;
                            shift +7.29 ns
hold slack                  func +27.3 ps SS, +14.9 TT, +4.8 FF;
                            shift +21.6 SS, +14.9 TT, +4.8 FF
clock skew, port skew       59.2 ps, 29.9 ps; clock slew 40.3 ps
power                       156.1 mW at TT on the workload (SRAMs 120.9,
                            clock 7.7, leakage 3.0)
IR drop                     VDD 1.91% (13.3 mV), VSS 1.87% (13.1 mV)
cells                       95,064 synthesized, 96,575 placed, 12,580
                            registers
area                        die 301.0 x 189.5 um (57,051 um2), core
                            298.8 x 187.4 um, utilization 52.9%
wire                        562,801 um, 999,176 vias
coverage, mutants           99.66% lines, 99.55% branches; 96.7% and
                            95.0% (control) of mutants caught
==========================  ============================================

Own checks
----------

``make signoff`` then ran the project's checks on the same block:

* Rules report (``final.odb``): trunk wire below M5 outside pin access
  1,156 (open; 708 in run 11), padding violations 0 (21,592 padded cells),
  block shapes on reserved M7 tracks 0.
* Clock report (ECO block, ECO SPEF): ``clk`` at SS 266.1 ps insertion and
  66.2 ps skew, at FF 182.7 ps and 54.8 ps, over 12,160 sinks with the 22
  SRAM clock pins; ``ring_clk`` 110.9 / 22.1 ps at SS. PASS.
* Target report (placed): utilization 50.3%, aspect 1.595, SLVT 10.6%,
  92,883 placed cells, 1.86 times the plan (open).
* Scan shift and four-state reset runs on ``final.v``: see the README.
