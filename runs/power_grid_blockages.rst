Power grid beside the reserved M7 tracks
========================================

The first build of the power grid ran on a stand-in netlist with the real
ports and the 22 macros (65,540 cells), after the reserved M7 tracks had
been blocked. pdngen removed every M7 strap that stood in a channel and
then stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 72.0810) - (57.4020, 174.9690) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (92.8800, 6.2190) - (169.0200, 174.9690) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each strap sits on a free track, one track pitch (0.064 um) from a
reserved one, so its edge keeps exactly the M7 spacing of 0.032 um to the
blockage. pdngen does not place a strap that close to a blockage. With the
blockages taken out of the same database, the grid had 104 M7 straps and
no error.

The fix orders the stages differently: ``pdn.tcl`` finds the reserved
tracks from the kit's M7 track grid and builds the grid first, and
``rules.tcl`` then blocks the reserved tracks and fails if any supply
shape or via touches one.

=================================  ===========  ===========
Item                               Before       After
=================================  ===========  ===========
M7 straps (stand-in die)           over the     104
                                   macros only
pdngen                             PDN-0179     clean
supply shapes on reserved M7       not built    0
=================================  ===========  ===========

Strap position
--------------

The first grid of the full design passed the check of ``rules.tcl``,
which then only looked for overlap with a reserved wire. A count of the M7
straps by their centre's distance from the last reserved track showed all
116 at 0.048 um, not on a track:

.. code-block:: text

   Counter({('VDD', 48, 32): 58, ('VSS', 48, 32): 58})

pdngen measures the offset to a strap's centre, and the script had taken
off half a width. Such a strap stands 0.016 um from the SoC's wire, half
the M7 spacing. The offset now points at the centre of the first free
track, and the check now demands 0.048 um (half a wire width plus the
spacing) between any supply shape and a reserved track's centre. On the
old grid it fails:

.. code-block:: text

   check_floorplan: FAIL 41793 of 41793 M7 supply shapes within 0.048 um of a reserved track

and on the new one the straps sit on the free track:

.. code-block:: text

   Counter({('VDD', 64, 32): 58, ('VSS', 64, 32): 58})
   rules: every supply shape clears the reserved M7 tracks by 0.048 um

Not checked here: the deck's rules between the straps and the SoC's wires,
which need the SoC's own layout.
