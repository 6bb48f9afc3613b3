Placement at DATA_WIDTH 14
==========================

This run placed the RTL after the first timing-closure pass, the constant
and three-product multipliers, and the change of ``DATA_WIDTH`` from 16 to
14. The width was chosen as the one nearest the planned instance count:

=============  ===================  ===================================
``W``          Synthesized cells    Source
=============  ===================  ===================================
16             104,560              trial synthesis of the same RTL
15             97,763               trial synthesis of the same RTL
14             93,050               this run (``build/flow/synth_stat.txt``)
=============  ===================  ===================================

Every width stays far above the plan's 50,000. The Wiener unit and the two
FFT engines hold about 60% of the cells, and flops alone are about 12,000.

The floorplan sized the core from the synthesized area at 50% starting
utilization:

.. code-block:: text

   floorplan: core 296.892 x 186.300 um, aspect 1.59
   floorplan: starting utilization 50.0%

Global placement ended at an overflow of 0.0998 with a worst slack of
-65.2 ps. After repair and legalization:

.. code-block:: text

   worst slack max -27.9
   tns max -1066.5
   place: 94787 standard cells, 6254 taps, 22 macros
   place: SLVT 10.0% of standard cells
   place: utilization 52.4% (cells, taps and macros over the core of 55311 um2)

The worst endpoints are all in the Wiener unit's product and Newton-step
stages:

.. code-block:: text

   Endpoint: u_wiener.product_high[0][71]$_DFFE_PP_        -27.9
   Endpoint: u_wiener.correction_high[26]$_DFFE_PP_        -24.3
   Endpoint: u_wiener.final_hl[0][19]$_DFFE_PP_            -23.2

==========================  ===============  ===============
Item                        Run 6 (W 16)     Run 7 (W 14)
==========================  ===============  ===============
synthesized cells           115,847          93,050
placed standard cells       118,948          94,787
core                        312.1 x 195.5    296.9 x 186.3
WNS at SS                   -31.3 ps         -27.9 ps
TNS at SS                   -2.2 ns          -1.07 ns
SLVT share                  12.3%            10.0%
==========================  ===============  ===============

The slack is within 5% of the period (47 ps). The next step is one more
stage in the Wiener unit's product sums, then the clock tree. Not checked
in this run: hold, routing, IR drop and the rules report.
