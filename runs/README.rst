Runs
====

Each run that decided something has a record beside this file. Figures are
the flow's own, at the slow corner, and every SRAM figure rests on the
typical-only SRAM views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `synth-1 <synth-1.rst>`_
     - synthesis
     - +0.02 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 47,913 cells, 0.423 mm2 of cells
   * - `ci-1 <ci-1.rst>`_
     - placement (CI flow)
     - -2.32 (global route estimate)
     - -260
     - not timed
     - 47,362 tracks
     - n/a
     - 72,916 cells, 0.523 mm2 placed
   * - `ci-2 <ci-1.rst#second-run>`_
     - placement (CI flow)
     - -0.11 (global route estimate)
     - -0.42
     - not timed
     - 194 tracks
     - n/a
     - 47,830 cells synthesized
   * - `place-1 <place-1.rst>`_
     - placement, fourteen runs
     - -0.06 (global route estimate)
     - -0.07
     - not timed
     - 123 tracks, all with free tracks
     - n/a
     - 53,887 cells and 16,275 taps, 42.6% of the free area
   * - `cts-1 <cts-1.rst>`_
     - clock tree (the tree builder's leaves)
     - 0.00 (placement estimate)
     - 0
     - +0.06
     - n/a
     - n/a
     - insertion up to 7.06 ns
   * - `cts-2 <cts-2.rst>`_
     - GDS, nineteen trees
     - +0.52 to +0.27 (extracted)
     - 0
     - +0.05 to +0.11
     - n/a
     - 0
     - insertion up to 3.59 ns (estimate), 3.71 ns (extracted)
   * - `route-1 <route-1.rst>`_
     - GDS
     - +0.28 (extracted)
     - 0
     - +0.11 (extracted)
     - 321 tracks, all with free tracks
     - 0
     - 66,511 cells with the macros, 2.892 mm2, 68% of the core
   * - `signoff-1 <signoff-1.rst>`_
     - sign-off of the GDS, FAIL (electrical, record)
     - +0.46 (sign-off)
     - 0
     - +0.10 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - 0.589 mm2 of cells, 4.29 mm2 die
   * - `route-2 <route-2.rst>`_
     - GDS, read ports of the delay macros to the band; sign-off FAIL on three pins
     - +0.17 (sign-off)
     - 0
     - +0.10 (sign-off)
     - 177 tracks, all with free tracks
     - 0
     - 0.541 mm2 of cells, 40.6% of the free area, 4.53 mm2 die
   * - `signoff-2 <signoff-2.rst>`_
     - sign-off of the GDS of route-2 with the repair after hold
     - +0.171 (sign-off)
     - 0
     - +0.099 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean, SIGNOFF PASS
     - 0.541 mm2 of cells, 4.53 mm2 die, 220.4 mW
