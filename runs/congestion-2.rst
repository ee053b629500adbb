congestion-2: the nets on the last overflowing edges, and a fourth attempt
========================================================================

``route-8`` was taken to leave its last overflow because of the 222 further
clock-gate copies of ``cts-3``, since ``route-7`` had 2 tracks before them
and ``route-8`` had 6. This run looked at what actually crosses the edges,
and then made one attempt at that cause in a scratch build on the same
floorplan. The base of release 1.0 stays.

The edges
---------

The routing stage's global route of ``route-8`` first ends with 6 tracks over
the adjusted capacity on 6 gcell edges (the router's per-layer split is
met1 1, met2 2, met3 3). After the repairs, the incremental reroute that
detailed routing starts from leaves 5 tracks on 5 edges, one track each,
every edge with free tracks::

  [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
  [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

``scripts/overflow_edges.tcl`` reads the router's congestion report of a
database, finds each edge's two gcells and lists the nets whose guides cross
it, by layer, with their drivers, loads and kind (clock, clock-gate enable,
signal). It fails on a report line that it cannot parse, and it was seen to
flag five edges that the guides did not explain when ``route-8``'s report
was given with the tree's database.

.. list-table::
   :header-rows: 1

   * - Edge (gcell, um)
     - Direction
     - Capacity / usage
     - Nets on it
   * - (876.3, 552.0) to (883.2, 552.0)
     - horizontal, met1 12, met3 7
     - 17 / 18
     - 7 trace-forward pointer outputs, 4 long pointer wires to the
       monitor's minimum tree, 5 broadcasts between units
   * - (1207.5, 586.5) to (1214.4, 586.5)
     - horizontal, met1 9, met3 6
     - 14 / 15
     - 5 long pointer wires, 4 broadcasts, one decision register input, the
       enable of eight clock gates
   * - (1069.5, 627.9) to (1076.4, 627.9)
     - horizontal, met1 8, met3 7
     - 14 / 15
     - 4 long metric and pointer wires, 3 decision register inputs, 2 scan
       hops, broadcasts
   * - (1048.8, 558.9) to (1048.8, 565.8)
     - vertical, met2 8, met4 3
     - 10 / 11
     - 9 nets of unit 37, and one ungated leaf of the monitor's tree
       registers
   * - (1048.8, 696.9) to (1048.8, 703.8)
     - vertical, met2 8, met4 3
     - 10 / 11
     - local nets of units 37 and 59

No clock-gate copy and no net of a copy crosses any of the five edges, and
the design has no non-default routing rule. In the band from (840, 530) to
(1,260, 720) um the horizontal tracks go to the broadcasts between units
(34% of met1, 45% of met3), to wires over 300 um long from the units to the
monitor's tree and the decision registers east of the array (28% of both),
and only 3.6% of met1 and 2.1% of met3 to the copies' outputs and enables.
The copies add about 1% to a band that the global route already fills to
110%, which is enough to move a few edges over by one track, but there is
no copy-specific cause to remove.

The attempt
-----------

The long wires start at cells that the second placement pass puts in the
south of the middle columns: the monitor's tree, the decision registers and
the broadcast buffers. The pass was run with the placer's routability target
at 90% of capacity instead of 100%, so that it swells those cells out of
gcells that are nearly full. The same pass made routability-driven as well
gave a byte-identical placement, since the placer already does it.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - attempt (routability target 0.9)
   * - First global route
     - 6 tracks on 6 edges
     - 4 on 4 (met1 2, met3 2)
   * - Before detailed routing
     - 5 on 5
     - 5 on 5, moved east to x 1,180 to 1,325 um
   * - Placement estimate
     - 154 tracks
     - 251 tracks
   * - Tightest area at global route
     - 110%
     - 113%
   * - Router violations
     - 0
     - 0
   * - Wire length (detailed)
     - 3,791,733 um
     - 3,866,921 um
   * - Clock insertion, own check on the routed database
     - 3.215 ns
     - 3.306 ns
   * - Setup and hold, the flow's own figures after routing
     - +0.24, +0.09 ns
     - +0.21, +0.09 ns
   * - Utilization (floorplan check)
     - 44.3%
     - 44.5%

The overflow moved but did not fall, wire length and insertion grew, so the
flow keeps its settings and the base of release 1.0 stays. The attempt ran
placement, the tree and routing only, with no change stage, fill or
sign-off, so it has no typical-corner clock slew figure. This is the fourth
attempt after the measured layer adjustments, the padding of the columns
and the array density cap (``congestion-1``), and the item stays in
``signoff/pending``.

The maps
--------

The congestion maps of ``congestion-1`` summed routing levels 1 to 4, which
in this kit are li1 and met1 to met3, so met4 was missing from the vertical
direction. The table is now written by one procedure
(``flow/congestion_map.tcl``) for both placement and
``scripts/congestion_table.tcl``, over met1 to met4. The map of ``route-8``
in ``runs/images/congestion_final.png`` is drawn again with it. The map of
``route-2`` is kept as drawn then, without met4. Placement gave the same
database byte for byte with the new procedure.
