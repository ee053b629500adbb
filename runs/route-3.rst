route-3 and route-4: where the routed area comes from, and the outline sized by it
==================================================================================

``route-2`` sized the outline for 1.33 times the synthesized area and landed at
40.6% of the free area, while trials at 1.26 to 1.38 had given 41.5% to 45.9%
in no steady order. The outline goal of the specification (4,425,000 um2 of
die) sits at 44% for the routed area of ``signoff-2``, so the outline can only
be sized once that area is steady. ``scripts/area_breakdown.tcl`` sorts the
cell area of a database by origin (netlist cells, repair cells, clock tree,
hold buffers, taps). Run on each stage of ``route-3``, the first layout with the
tree of ``cts-3`` and an outline for an estimated 552,000 um2:

.. list-table::
   :header-rows: 1

   * - Stage of route-3
     - Netlist cells
     - Repair cells
     - Clock tree
     - Hold buffers
     - Total (taps included)
   * - placement
     - 421,415 um2
     - 66,920 um2
     - 260 um2
     - 0
     - 513,132 um2
   * - clock tree
     - 419,380 um2
     - 70,963 um2
     - 20,975 um2
     - 292 um2
     - 536,804 um2
   * - global route
     - 404,136 um2
     - 129,464 um2
     - 20,975 um2
     - 1,536 um2
     - 581,665 um2

The global-route stage added 45,000 um2 (8%) for 127 endpoints that missed
setup. Its log says why:

.. code-block:: text

   [INFO RSZ-0051] Resized 12088 instances: 8008 up, 0 up match, 4080 down, 0 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and
        area, whichever ends fail: most of these are on paths that met.
   [INFO RSZ-9903] Rebuilt 4109 cones of logic

Before detailed routing, the router's setup repair sizes every cell of the
design and rebuilds logic cones on paths that already met, and how much it
adds depends on the placement, so it changed from one outline to the next.
That is the 5% that ``route-2`` saw. The tool layer now keeps the setup repair
after the tree, at global route and in the routed repair to the cells of
failing paths (``repair_failing_setup`` in ``flow/setup.tcl``, narrowed in
``tools/``). In ``route-4`` the same stage resized 776 instances for +0.1%
of area, and the routed design came to 542,029 um2:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - Cells resized at global route
     - 12,088 (4,109 cones rebuilt)
     - 776
   * - Routed cell area
     - 582,515 um2
     - 542,029 um2
   * - Utilization of the free area (own check)
     - 46.4%, fails
     - 43.1%
   * - WNS, routed and extracted (flow)
     - +0.31 ns
     - -0.02 ns

The outline is now sized from the measured routed area, 542,029 um2 in
``route-4`` (``floorplan(routed_area)`` in ``flow/config.tcl``), and the own
floorplan check holds a routed layout within one point of 44%, as the
specification now states. At that outline ``route-5`` and ``route-6`` came to
538,987 um2 (43.7%) and 540,222 um2 (43.8%), and the die to 2,629.8 x
1,648.3 um (4,334,825 um2, 1.60:1) against the goal of 4,425,000 um2. The
routed repair gets a setup margin of 0.05 ns, since the -0.02 ns of
``route-4`` came from wires that the repair routed again.
