First placement of the full RTL
===============================

The first netlist of the complete RTL has 117,641 standard cells and
12,117 flops (the plan expected about 50,000 placed instances), with all 22
SRAMs. At 50% starting utilization the core is 311.6 um by 195.5 um. Four
runs of the placement stages on this netlist decided the settings below,
and two more on the next netlist (115,847 cells, 13,857 flops) gave the
first placed database.

Timing-driven global placement
------------------------------

Global placement with timing took 23 to 25 minutes on 8 threads, most of it
in the two timing-driven repair passes, which remove ABC's buffers and
buffer again:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1128.518 um^2 (+6.71%)
   [INFO GPL-1013] Total timing-driven delta area: 1204.18 (+7.15%)
   worst slack max -262.2

The worst paths at the slow corner, with ideal clocks, 5% derate and 30 ps
of uncertainty, are in the RTL's pipelining rather than in the placement:

.. code-block:: text

   Startpoint: traj_valid (input port clocked by clk)
   Endpoint: u_front.u_traj_in.head_need[10]$_SDFFE_PP0P_
                 500.0  500.0 ^ input external delay
      ... NAND2, OR3 x 4, OR2, OA21, OR3 x 4, XOR2, AND2 ...
                              -314.8   slack (VIOLATED)
   Startpoint: u_wiener.y2_im[6]$_DFFE_PP_
   Endpoint: u_wiener.product_low[0][23]$_DFFE_PP_
                              -204.4   slack (VIOLATED)

The trajectory path is a borrow chain through ``head_need`` that starts at
``traj_valid`` after the port's 500 ps budget. The Wiener path is a
multiplier inside one stage.

Setup repair
------------

``repair_timing`` over all 2,741 failing endpoints did not finish its first
pass in 25 minutes and was stopped. It now repairs the worst path only,
for at most 200 iterations, which took about 3 minutes:

.. code-block:: text

   [INFO RSZ-0094] Found 2738 endpoints with setup violations.
       final |  ... | -148.423 |   -75086.7 |  -103214.9 |   1920 | u_wiener.product_low\[1\]\[49\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 2717 instances: 50 up, 0 up match, 0 down, 2667 VT

Legalization
------------

The first bounded run stopped in detailed placement on one port buffer:

.. code-block:: text

   [INFO DPL-0035]  input45884
   [ERROR DPL-0036] Detailed placement failed.

The trajectory pins had been spread under the whole of channel 1, so the
buffers of the pins under the kernel buffer (33 um wide) were further from
a row than the legalizer moves a cell (27 um). The pins now start 4 um east
of the kernel buffer. The next run legalized every cell but failed the
placement check on 3,370 end caps:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (3370).
    PHY_EDGE_ROW_0_2_Left_2604
   [ERROR DPL-0033] detailed placement checks failed.

The rows were cut 1 um from the macros, and the 3 um pin keep-out blockage
covered the end caps at their ends. The rows are now cut 3 um beside the
macros, which costs nothing, because every macro edge that faces a channel
is a pin edge.

Scan enable and tie cells
-------------------------

The next netlist went through ``make place`` from synthesis in 38 minutes
and passed the floorplan check, but ``scan_en`` reached its 13,857 scan
flops through one wire:

.. code-block:: text

   u_inv.u_engine.g_butterfly[4].delay_re[0][114]$_DFF_P_/SE  320.00 183434.36 -183114.36 (VIOLATED)

``buffer_ports`` and ``repair_design`` skip a net under case analysis, so
the detailed step now lifts the case analysis of ``test_mode`` and
``scan_en`` while it buffers the ports and repairs the nets, and sets it
again for the setup repair. That built a tree of 238 buffers. The 17 slew
misses that were left sat on tie cells with 27 loads, which
``repair_tie_fanout`` now splits. Seven misses of up to 3.3 ps remain on
gates after legalization.

==============================  ===========  ===========  ===========
Item                            Run 2 to 4   Run 5        Run 6
==============================  ===========  ===========  ===========
WNS at SS, global placement     -314 ps      -189 ps      -189 ps
WNS at SS, placed               not reached  -31.3 ps     -31.3 ps
TNS at SS, placed               not reached  -2.2 ns      -2.2 ns
failing endpoints after repair  1,920        168          168
trajectory port buffers         DPL-0036     legal        legal
end caps                        DPL-0033     legal        legal
slew on SE pins                 not reached  183 ns       repaired
==============================  ===========  ===========  ===========

The paths that still fail are all inside the Wiener unit (``product_low``,
``product_high`` and ``correction_low``, from -31 to -27 ps).

Not checked in these runs: hold (before the clock tree), routing and
congestion beyond the placer's overflow of 0.099, and the IR drop.
