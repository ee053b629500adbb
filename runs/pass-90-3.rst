pass-90-3: the speed grade laid out again with the ring reset synchronizer
==========================================================================

The speed grade takes its ring node from ``eco3``'s copy, so the change of
``eco3-2`` (the core loads the defaults at every ring reset, through a
two-flop synchronizer of the ring's reset and one more flop) reaches it with
the checksums of ``burwell_vd_90/shared.sha256``. Its own modules are those
of commit 2dea8d3. The constraints put the new synchronizer's first stage in
the configuration crossing's bound of one core period (11.111 ns), and
sign-off lists it as a synchronizer. ``make burwell_vd_90`` then laid it out
again from its new synthesis, with the flow and settings of ``pass-90-2``
(outline from the frozen routed area 812,041 um2 at 44%, buffers at the SRAM
inputs, layer adjustments of run 3).

Synthesis
---------

The new netlist has 71,209 cells (71,199 in sign-off's count), 3 flops more
and 552 cells fewer than the netlist of ``pass-90-2``. Synthesis of the old
RTL with the same script in a scratch build gives 71,761 cells again, so the
difference comes from how the changed design maps, not from the flow:

.. code-block:: text

   old RTL:  cells 71761, logic 71243, buffers 506, flops 7971
   new RTL:  cells 71209, logic 70722, buffers 475, flops 7974

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass-90-2``
     - ``pass-90-3``
   * - Routed cell area, cells (own check)
     - 813,831 um2, 113,576
     - 801,691 um2, 110,782
   * - Utilization of the free area (own check)
     - 43.9%
     - 43.2%
   * - Skew groups after the tree, residual (ACS array, branch metric, monitor)
     - 0.539, 0.526, 0.510 ns
     - 0.520, 0.532, 0.505 ns
   * - Worst setup at the tree per skew group
     - +1.154, +1.048, +3.491 ns
     - +0.818, +0.809, +4.362 ns
   * - Global route over the adjusted capacity, after the repairs
     - 82 tracks on 65 edges
     - 324 tracks on 317 edges
   * - Final slack, flow timer, setup slow / hold fast
     - +0.54 / +0.10 ns
     - +0.29 / +0.09 ns
   * - Router and antenna violations
     - 0, 0
     - 0, 0

The global route ends its passes at 377 tracks on 362 edges, 355 on 347
after the timing repairs and 324 on 317 after the antenna repair. 309 of the
edges are horizontal, spread over the array's middle and south between x
1,000 and 1,750 um and y 250 and 1,250 um, most of them at x 1,250 to 1,750
um and y 500 to 750 um, north-west of SV3's halo (``scripts/overflow_edges.tcl``
on ``build/burwell_vd_90/route.odb`` with the stage's congestion report).
Every edge has free tracks on another layer, and the detailed route finishes
with no violation. The figure replaces 82 tracks in the speed grade's part
of the ``global_route_overflow`` row of ``signoff/pending``. No attempt was
made to bring it down in this run, which changes only the ring node.

Sign-off
--------

``signoff run signoff/burwell_vd_90.toml -j 6 --record`` on this layout
(commit bcddf9c):

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 160 s
   PASS  antenna      1 of 1 items passed, 227 s
   PASS  electrical   19 of 19 items passed, 379 s
   PASS  slack        45 of 45 items passed, 394 s
   PASS  bench        16 of 16 items passed, 749 s
   PASS  ir           2 of 2 items passed, 863 s
   PASS  lvs          11 of 11 items passed, 1033 s
   PASS  gatesim      24 of 24 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1453 s
   SIGNOFF PASS burwell_vd_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pass-90-2``
     - ``pass-90-3``
   * - Setup, slow corner
     - +0.540 ns
     - +0.290 ns (``g_state[30]`` metric to ``acs_decision[47]``)
   * - Hold, fast / typical / slow
     - +0.102 / +0.201 / +0.392 ns
     - +0.094 / +0.191 / +0.393 ns
   * - Scan shift setup
     - +8.231 ns
     - +8.629 ns
   * - Port skew, ``clk``, slow corner
     - 0.365 ns
     - 0.401 ns (limit 0.5)
   * - Clock-pin slew, typical corner
     - 135.1 ps
     - 137.7 ps
   * - Mean ``clk`` arrival, slow corner
     - 2.870 ns
     - 2.911 ns
   * - IR drop
     - 0.56% (10.16 mV)
     - 0.57% (10.29 mV)
   * - Power, workload, typical corner
     - 296.8 mW
     - 298.9 mW
   * - DRC markers, LVS, coverage, mutants
     - 0, clean, 100%/100%, 100%/100%
     - 0, clean, 100%/100%, 100%/100%

The run wrote the speed grade's rows of ``runs/signoff.csv``. After the
erasure switch's bench gained ``reset_window``, sign-off's lock, design,
bench, coverage, mutant and gate-level checks ran again on this layout with
``--record``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 236 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 616 s

Our own checks (``make burwell_vd_90-checks``) pass: scan shift through the
eight chains (1,122 to 1,123 flops and 115), the four-state run, latest
``clk`` pin 3.449 ns against the limit of 3.5 ns
(``u_branch_metric.stage1_m2a[23]``), every macro's capture registers 0.240
ns or more ahead of it, and utilization 43.2%.

Bench
-----

The speed grade's own bench has six runs, ``ring_flip`` the new one (six
ring resets 1 ns after a toggle flip at phases 0.083 to 0.917 of the core
cycle, every word checked, the load's slot and ``WINDOW`` after each
release). On a copy of the source with ``eco3``'s old ring node it fails
with 1,348 errors; with the change all six pass, and ``eco3``'s twelve
runs pass at 11.111 ns.

Open
----

- The global route's overflow grew from 82 to 324 tracks with the new
  netlist; see above.
- The latest clock pin is 51 ps inside the 3.5 ns of our own check, against
  131 ps in ``pass-90-2``.
- ``make burwell_vd_90-acs-unit-timing`` still fails on the unit-alone
  model (its RTL is unchanged).
