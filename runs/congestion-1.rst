congestion-1: global routing of the base, from 177 tracks of overflow to 2
=========================================================================

The global route of ``route-2`` ended with 177 tracks over the adjusted
capacity on 173 gcell edges (99 on met1, 27 on met2, 51 on met3). The
router stops its rounds once every edge has a free track, so the detailed
router then routed it with no violation, but the adjusted capacity is the
one that placement planned with, and the hand-off asks for a global route
without overflow. This record follows that figure through the closure runs
of the base. Every run is the whole flow from the netlist unless it says
otherwise, and the trials (A, C, E, F) ran placement, tree and routing in a
scratch copy on the outline of ``route-6``.

Maps
----

Both maps show the global route's usage after the routing stage, each gcell
in its fuller direction, from blue (empty) through green and yellow to red
(full); macros are grey. They are drawn by ``scripts/congestion_map.py``
from the table that ``scripts/congestion_table.tcl`` writes from a routed
database.

.. image:: images/congestion_route2.png
   :width: 560

``route-2``: the ACS array (the middle of the band, west of SV4 and SV5) is
full over its whole height.

.. image:: images/congestion_final.png
   :width: 560

``route-8``, the base as built now: the south end of the middle columns is
still the fullest place, and the front end and the channels have room. This
map was drawn again over met1 to met4 in ``congestion-2``; the map of
``route-2`` above leaves out met4.

Causes
------

Three causes showed up, in this order.

1. **The layer adjustments.** The global route held back 45% of met1, 35% of
   met2 and 10% of met3 and met4, the margins that placement uses. Measured
   on the detailed routes of the array (``scripts/track_usage.py``, the share
   of each layer's tracks that the wires of a gcell fill), the router filled
   up to 74% of met1, 78% of met2 and 96% of met3 in the 99.9th percentile
   of gcells, with no violation (``route-5``). The global route now keeps
   back 26%, 22%, 5% and 10% (``route(layer_adjustments)``), while placement
   keeps its larger margins. This took the overflow from 264 to 38 tracks
   (``route-4`` to ``route-5``), and a second measurement to 11 (``route-6``).
2. **Logic packed into the array.** The second placement pass caps the
   array at the units' own fill plus a margin, and the repairs fill that
   margin with buffers and rebuilt cones. At a margin of 0.10 the south of
   the middle columns, above SV2, kept the last overflow (11 tracks, all
   within 300 um of (1,150, 550)). Of the 205 nets in those gcells only three
   go to a macro, so pin access at SV2 is not the cause. At 0.05 the other
   logic keeps to the front and back ends (trial E), and 2 tracks remain.
3. **Padding in the columns** was tried and dropped. A site on either side of
   every unit cell (trial A) cut the placement estimate from 992 to 218
   tracks, but the routed design came to 1,211 tracks with the old
   adjustments and 35 with the new ones (trial C), no better than without.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (met1 / met2 / met3 / met4)
     - Router violations
     - Wire length
     - WNS at global route, routed and extracted
   * - route-2
     - the base of ``signoff-2``
     - 177 (99 / 27 / 51 / 0)
     - 0
     - 3,733,416 um
     - +0.25, +0.00 ns
   * - route-3
     - tree of ``cts-3``, smaller outline
     - 334 (169 / 84 / 80 / 1)
     - 0
     - 3,780,464 um
     - +0.54, +0.31 ns
   * - route-4
     - setup repair of failing paths only
     - 264 (142 / 58 / 64 / 0)
     - 0
     - 3,742,304 um
     - +0.21, -0.02 ns
   * - route-5
     - adjustments from the detailed routes of route-4
     - 38 (17 / 5 / 16 / 0)
     - 0
     - 3,747,960 um
     - +0.25, +0.02 ns
   * - route-6
     - adjustments from the detailed routes of route-5
     - 11 (3 / 6 / 1 / 1)
     - 0
     - 3,744,889 um
     - +0.24, +0.01 ns
   * - trial A
     - route-3 settings, padding in the columns
     - 1,211
     - 0
     - 3,735,746 um
     - +0.67 ns (global route)
   * - trial C
     - route-6 settings, padding in the columns
     - 35
     - 0
     - 3,661,813 um
     - +0.24 ns (global route)
   * - trial F
     - route-6 settings, array margin 0.03
     - 2
     - 0
     - 3,814,580 um
     - +0.18 ns (global route)
   * - route-7 (trial E)
     - route-6 settings, array margin 0.05
     - 2 (1 / 1 / 0 / 0)
     - 0
     - 3,776,138 um
     - +0.17, +0.02 ns
   * - route-8
     - clock gate copies within 40 fF (``cts-3``), 222 more of them
     - 6 (1 / 2 / 3 / 0)
     - 0
     - 3,791,733 um
     - +0.24, +0.02 ns

Open
----

In ``route-7`` the last two tracks lay on single edges at (880, 555) and
(1,210, 645), one track over on each, and a tighter array margin (trial F)
left them as they were. The clock gate copies that the typical-corner slew
then called for (``cts-3``) brought the count back to 6 tracks on five
single edges in the same part of the array (``route-8``). Detailed routing
therefore still starts with overflow at the adjusted capacity, every edge
with free tracks, and the item stays in ``signoff/pending`` with 6 tracks on
the layout of the base and 2 as the best seen. ``congestion-2`` lists the
nets on those edges (no clock-gate copy among them) and records a fourth
attempt. The router's own estimate of what
detailed routing can fill reads 114% in the tightest 28 um window and 0.8%
of the die above 100%, up from 103% and 0.1% in ``route-2``, because the
global route now packs the array as tightly as the detailed router has
been seen to route it (110% and 0.9% in ``route-8``). The wire lengths are the detailed router's.
