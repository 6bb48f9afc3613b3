DRC beyond the sampled windows
==============================

Sign-off runs the flow's KLayout deck on 118 of the die's 589 windows of
10 um (``signoff help decks``, section *ASAP7*), and its note says that
``--seed`` draws others. Release 1.3 (run 18, commit 2a698d7) passed on the
default draw. On 2026-12-25 the drc check ran again on run 18's build with
other draws, each with ``signoff run signoff/mesite_dbe.toml --only drc
--seed N -j 4`` and its own ``--out``.

Draws
-----

=====  =========================================================  =======
Seed   Result on run 18's build                                   Time
=====  =========================================================  =======
2      FAIL, ``rule/V7.M7.EN.1``: 2 markers, (98.96, 187.44) and   1,293 s
       (99.15, 184.74) um
3      PASS, no marker beyond the rules that stock blocks break    1,246 s
4      PASS, no marker beyond the rules that stock blocks break    1,335 s
5      FAIL, ``rule/V7.M7.EN.1``: 2 markers, (34.64, 4.98) and     1,340 s
       (34.45, 2.28) um
=====  =========================================================  =======

Seed 2's lines:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1293 s
           fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (98.96, 187.44) in mesite_dbe, (99.15, 184.74) in mesite_dbe; stock blocks have none
           note: the deck ran on 118 of the die's 589 windows; --seed draws others
           note: 46477 markers lie in 13 rules that stock blocks break too, and are not judged

Both markers sit at the upper end of an M7 strap of the grid, on the
strap's last V7 cut. The strap is 32 nm wide, as wide as the cut, so only
its ends can enclose a cut, and V7.M7.EN.1 asks for 11 nm there.

Cause
-----

pdngen trims every strap to its last connection. A strap that runs beside
an SRAM, in the gap between the macro and the first row of cells, has no
rail rising to it beyond the last M8 strap, so it ends at that M8 strap's
edge. The M7 to M8 via array's end cut then keeps 4 nm of M7. A scan of
all 81,144 V7 cuts of run 18's grid (a scratch script, the same test that
the grid stage now runs) found eight such ends:

====  ==========  =============  ===============================================
Net   x (um)      End (um)       Beside
====  ==========  =============  ===============================================
VDD   99.136      top, 184.76    ``u_fwd.u_transpose.g_macro[0].u_sram``
VSS   98.944      top, 187.46    ``u_fwd.u_transpose.g_macro[0].u_sram``
VDD   185.152     top, 184.76    ``u_spectrum.g_half[0].g_bank[0].u_sram``
VSS   184.960     top, 187.46    ``u_spectrum.g_half[0].g_bank[0].u_sram``
VDD   281.920     top, 184.76    ``u_ola.g_macro[0].u_sram``
VSS   281.728     top, 187.46    ``u_ola.g_macro[0].u_sram``
VDD   34.624      bottom, 4.96   ``u_front.u_raster.u_kernel``
VSS   34.432      bottom, 2.26   ``u_front.u_raster.u_kernel``
====  ==========  =============  ===============================================

The other 104 strap ends lie beyond the last cut by at least 0.4 um.
The four markers of seeds 2 and 5 are four of these eight cuts. Release
1.3's GDS therefore breaks V7.M7.EN.1 at eight places, although its
sign-off passed on the default draw.

Fix
---

Commit 1295b0e extends each such end to 16 nm past its cut, after pdngen
and the stack narrowing, and the grid stage stops if any strap still ends
within 11 nm of a V7 cut. On run 18's scan database the stage extended the
eight ends and the scan then found none. With the extension taken out of a
scratch copy, the stage stopped with ``pdn: M7 strap ends of VDD still end
within 11 nm of a V7 cut`` and exit 1.

Release 1.4
-----------

Run 19 (commit 3a1fb59, release 1.4) built the block from a clean checkout
with this fix. Its grid stage extended the same eight ends, and its
sign-off passed. The drc check on run 19's GDS passed with seed 2 (1,920
s) and seed 5 (1,787 s), the two draws that had found the markers in
release 1.3.
