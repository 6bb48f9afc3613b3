Clock tree
==========

The first clock trees came from the tool's clock tree synthesis on the
placed design. The second and third used the same command on the RTL of
commit 8620f24, which took every clock gate off the rasterizer's outer gate
and gave the gates twice the drive. The fourth is the scripted tree of
commit 6d6cd72. All figures are ``clk`` at SS with placement parasitics,
from the register and SRAM clock pins, as the stage log prints them.

====================================  ===========  ===========  =========
Tree                                  SS (ps)      FF (ps)      Skew SS
====================================  ===========  ===========  =========
tool, nested gates (commit 78e2b48)   447 to 614   255 to 392   167
tool, flat gates (8620f24)            299 to 465   181 to 294   166
tool, larger clusters (30, 60 um)     312 to 522   185 to 348   210
scripted H-tree (6d6cd72)             234 to 289   149 to 193   55
====================================  ===========  ===========  =========

Cause
-----

The tool builds one tree for the clock gates' clock pins, one for the
ungated registers and one for each gated net, and then pads the shallower
trees with delay buffers at their roots. With the rasterizer's gates in
series the ungated tree got 12 delay buffers (220 ps). With flat gates it
still got five, and a last-level branch such as ``clkbuf_6_26__f_clk_regs``
at (175, 144) um drove its leaf buffer at (276, 123) um, a 100 um leg that
cost 92 ps at the leaf:

.. code-block:: text

     10   49.7   52.4   28.3 1282.2 ^ clkbuf_6_26__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     10    5.2   22.9   92.6 1374.8 ^ clkbuf_leaf_273_clk_regs/Y (BUFx8_ASAP7_75t_L)

Larger or smaller sink clusters, ``-obstruction_aware`` and a shorter
buffer distance left the spread at 166 ps or made it worse.

Fix
---

``flow/cts.tcl`` now builds the trees itself. Registers are clustered (at
most 20 within 30 um) under BUFx5 leaf buffers, and every clock gate is
cloned so that one ICGx5 copy drives each cluster of its registers, with
the gate's ENA and SE nets buffered to the clones. Each SRAM gets a
BUFx12f beside its clock pin. Groups of at most eight leaf drivers hang on
an SLVT BUFx12f, and an SLVT H-tree of 23 buffers reaches 16 taps over the
leaf drivers' area. The tree adds 445 gate clones and 250 enable buffers
and has 471 buffers against the tool's 1,895.

Remaining spread comes from the macro columns, which stand on the die's
quarter points: the legalizer moves tree buffers there 10 to 25 um aside,
and the taps under them arrive up to 22 ps apart.

Not checked
-----------

The gate clones change the netlist that the sign-off's equivalence check
compares with the synthesized one. Each register keeps its clock function,
but the check had not run on this tree when this record was written.
