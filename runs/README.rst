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
   * - `route-3 <route-3.rst>`_
     - GDS, tree of cts-3, outline for an estimated routed area
     - +0.31 (extracted)
     - 0
     - +0.10 (extracted)
     - 334 tracks, all with free tracks
     - 0
     - 0.583 mm2 of cells, 46.4% of the free area, 4.36 mm2 die
   * - `route-4 <route-3.rst>`_
     - GDS, setup repair of failing paths only
     - -0.02 (extracted)
     - -0.05
     - +0.12 (extracted)
     - 264 tracks
     - 0
     - 0.542 mm2 of cells, 43.1% of the free area
   * - `route-5 <congestion-1.rst>`_
     - GDS, outline from the routed area, routing capacity measured
     - +0.02 (extracted)
     - 0
     - +0.10 (extracted)
     - 38 tracks
     - 0
     - 0.539 mm2 of cells, 43.7%, 4.33 mm2 die
   * - `route-6 <congestion-1.rst>`_
     - GDS, routing capacity measured again
     - +0.01 (extracted)
     - 0
     - +0.11 (extracted)
     - 11 tracks
     - 0
     - 0.540 mm2 of cells, 43.8%
   * - `route-7 <congestion-1.rst>`_
     - GDS, array density cap 0.05; sign-off stopped at its clocks check (typical-corner clock slew)
     - +0.02 (extracted)
     - 0
     - +0.11 (extracted)
     - 2 tracks
     - 0
     - 0.543 mm2 of cells, 44.0%
   * - `cts-3 <cts-3.rst>`_
     - the clock tree by load, judged on route-3 to route-8
     - see route-8
     - 0
     - see route-8
     - n/a
     - n/a
     - insertion 3.215 ns (extracted, own check), 1,153 clock cells
   * - `route-8 <cts-3.rst>`_
     - GDS, clock gate copies within 40 fF; the base of release 1.0
     - +0.02 (extracted)
     - 0
     - +0.11 (extracted)
     - 6 tracks, all with free tracks
     - 0
     - 0.547 mm2 of cells, 44.4% of the free area, 4.33 mm2 die
   * - `signoff-3 <signoff-3.rst>`_
     - whole sign-off of route-8, SIGNOFF PASS; own checks pass
     - +0.160 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - 0.527 mm2 of cells, 4.33 mm2 die, 212.2 mW
   * - `eco1-1 <eco1-1.rst>`_
     - GDS of the erasure change on route-8; 0 start cells moved or resized
     - -0.03 (extracted)
     - -0.10
     - +0.11 (extracted)
     - n/a (incremental)
     - 0
     - 75 spares used, 47 cells added
   * - `signoff-4 <eco1-1.rst>`_
     - whole sign-off of eco1-1, SIGNOFF PASS with the frozen table; own checks pass
     - +0.113 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - 0.527 mm2 of cells, 212.7 mW
   * - `eco2-1 <eco2-1.rst>`_
     - GDS of the sticky-bit change on eco1-1; 3 start cells moved, 7 removed
     - -0.03 (extracted)
     - -0.10
     - +0.11 (extracted)
     - n/a (incremental)
     - 0
     - 28 spares used, 45 cells added
   * - `signoff-5 <eco2-1.rst>`_
     - whole sign-off of eco2-1, SIGNOFF PASS with the frozen table; own checks pass
     - +0.112 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - 0.527 mm2 of cells, 212.8 mW
   * - `release-1 <release-1.rst>`_
     - make signoff from a clean checkout of e150cfb: all three revisions SIGNOFF PASS with the record check, own checks pass
     - +0.160 / +0.113 / +0.112 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - layouts identical to route-8, eco1-1 and eco2-1
   * - `congestion-2 <congestion-2.rst>`_
     - routing of the base in a scratch build (routability target 0.9 in the second placement pass); base unchanged
     - +0.21 (after routing)
     - 0
     - +0.09
     - 5 tracks on 5 edges before detailed routing, as in route-8
     - 0
     - 44.5% of the free area, wire length +2%
   * - `extract-1 <extract-1.rst>`_
     - change stages rebuilt with OpenRCX, as in sign-off; sign-off of the timing only
     - +0.16 / +0.11 / +0.11 (extracted), +0.1114 / +0.1105 (sign-off)
     - 0
     - +0.11 (extracted), +0.114 (sign-off)
     - n/a (incremental)
     - 0
     - erasure change 58 cells added, sticky bit 45
   * - `mutants-1 <mutants-1.rst>`_
     - mutant check alone, seeds 1 to 21 (eco1) and 1 to 12 (eco2); changed logic drawn 16 times, all caught or proved equivalent
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 110 survivors in shared logic: 47 now caught, 59 equivalent, 4 open
   * - `mutants-2 <mutants-2.rst>`_
     - shared-logic checks moved to the base bench; bench, coverage and mutants of the base and of both changes, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the 4 open survivors: 1 caught, 3 equivalent
   * - `release-2 <release-2.rst>`_
     - make signoff from a clean checkout of 7d4e07a (release 1.1): base and eco1 SIGNOFF PASS, eco2 failed one coverage run of a new bench check; both changes again on b5f4660; own checks pass
     - +0.160 / +0.111 / +0.111 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - layouts identical to route-8, eco1-2 and eco2-2
   * - `clock-1 <clock-1.rst>`_
     - own clock checks on the OpenRCX SPEF of the final layouts, as sign-off extracts them; no layout built
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion 3.259 / 3.261 / 3.270 ns (own check, was 3.215 / 3.218 / 3.219), capture margin 0.220 ns or more
   * - `eco3-1 <eco3-1.rst>`_
     - the erasure switch in metal only on eco2-2 (8 spares, 28 nets routed again, no cell added or moved); whole sign-off SIGNOFF PASS with the frozen table; own checks pass
     - +0.109 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - same cells and places as eco2-2; utilization 44.5%
   * - `release-3 <release-3.rst>`_
     - make signoff from a clean checkout of 21d3700 (release 1.2), run once: base, eco1, eco2 and eco3 SIGNOFF PASS with the lock compared; own checks pass on all four
     - +0.160 / +0.111 / +0.111 / +0.109 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - layouts identical to route-8, eco1-2, eco2-2 and eco3-1
   * - `bench-period-1 <bench-period-1.rst>`_
     - every bench run of base, eco1, eco2 and eco3 on the RTL at core periods of 12.5, 11.111 and 10.0 ns (135 runs), all pass; the load and meeting sweeps aim from measured edges
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cfg_load and clear-wins mutants killed at all three periods
   * - `release-4 <release-4.rst>`_
     - make signoff from a clean checkout of 36256c7 (release 1.2.1), run once: base, eco1, eco2 and eco3 SIGNOFF PASS with the changed bench and eco3's narrowed frozen table; own checks pass on all four
     - +0.160 / +0.111 / +0.111 / +0.109 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - layouts identical to release-3
   * - `synth-90-1 <synth-90-1.rst>`_
     - synthesis of the speed grade at 11.111 ns, flat and with every module kept, beside eco3 at 12.5 and 11.111 ns, with the branch metric unit before two comment lines changed (same netlist)
     - +0.10 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 71,464 cells, 0.611 mm2 of cells, 0.661 mm2 scan netlist, routed area 790,400 um2 (estimate)
   * - `pass-90-1 <pass-90-1.rst>`_
     - speed grade, five layouts from its synthesis and the sign-off of the last
     - +0.55 (final, flow), +0.548 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 51 tracks on 49 edges after the repairs
     - 0 (router), sign-off DRC 0; 4 SRAM antenna pins open
     - 71,751 cells synthesized, 812,041 um2 routed, 45.0% of the free area
   * - `released-defs-1 <released-defs-1.rst>`_
     - the four released revisions rebuilt from a clean checkout with the speed grade's flow
     - as released
     - as released
     - as released
     - as released
     - as released
     - final DEFs byte for byte those of release-3
   * - `pass-90-2 <pass-90-2.rst>`_
     - speed grade closed: SRAM inputs buffered, outline at 44%, three global-route attempts, sign-off of the closing layout
     - +0.54 (final, flow), +0.540 (sign-off)
     - 0
     - +0.102 (sign-off)
     - 82 tracks on 65 edges after the repairs (attempts: 140, 373)
     - 0 (router), sign-off DRC 0, no antenna violation
     - 71,751 cells synthesized, 813,831 um2 routed, 43.9% of the free area, die 5,032,927 um2
   * - `release-5 <release-5.rst>`_
     - make signoff from a clean checkout of 92c0543, release 1.3: four released revisions and the speed grade
     - as released; speed grade +0.540 (sign-off)
     - 0
     - as released; +0.102
     - as released; 82 tracks on 65 edges
     - 0 in all five, SIGNOFF PASS in all five
     - released DEFs byte for byte those of release-3, speed grade's that of pass-90-2
   * - `sparse-input-1 <sparse-input-1.rst>`_
     - reference model only: bit errors at 12 dB with one valid step every 1 to 64 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - BER 7.2e-4 dense, 2.0e-3 at one in 8, 1.3e-2 at one in 64
   * - `erasure-spacing-1 <erasure-spacing-1.rst>`_
     - reference model only: w1 to w3 of erased steps against the clean steps between them, noise-free and 14 dB
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none lost with 16 clean steps or more, 287 of 2,048 with 3 at 14 dB
   * - `eco3-2 <eco3-2.rst>`_
     - the ring reset in the core domain, in metal only on eco2-2 after the erasure switch (15 spares, 42 nets routed again, no cell added or moved); whole sign-off SIGNOFF PASS with the frozen table; own checks pass
     - +0.109 (sign-off)
     - 0
     - +0.114 (sign-off)
     - n/a
     - 0 (KLayout deck), LVS clean
     - same cells and places as eco2-2; utilization 44.5%
   * - `pass-90-3 <pass-90-3.rst>`_
     - speed grade laid out again from the netlist with the ring reset synchronizer; whole sign-off SIGNOFF PASS; own checks pass
     - +0.29 (final, flow), +0.290 (sign-off)
     - 0
     - +0.094 (sign-off)
     - 324 tracks on 317 edges after the repairs
     - 0 (router), sign-off DRC 0, no antenna violation
     - 71,199 cells synthesized, 801,691 um2 routed, 43.2% of the free area, die 5,032,927 um2
   * - `release-6 <release-6.rst>`_
     - make signoff from a clean checkout of b303fac, release 1.4: four released revisions (eco3 with the ring reset in the core domain) and the speed grade
     - +0.160 / +0.111 / +0.111 / +0.109, speed grade +0.290 (sign-off)
     - 0
     - +0.114; speed grade +0.094
     - as eco3-2 and pass-90-3
     - 0 in all five, SIGNOFF PASS in all five
     - final DEFs byte for byte those of release-3 (base, eco1, eco2), eco3-2 and pass-90-3
