eco2-1 and signoff-5: the sticky status bit on the routed erasure revision
==========================================================================

The second functional change (``eco/eco2.patch``: STATUS bit 2, set after
four consecutive flagged windows, cleared by writing 1 to it, kept through a
core reset alone and cleared by a ring reset) adds ``flagged_count[1:0]`` and
``status_sticky`` to the ring node and changes the read cone of
``ring_out_data[2]``. Its patch also adds the new registers to the status
crossing of both constraint files, so the layout, its synthesis and its
sign-off all read the patched constraints (``CONSTRAINTS``). The patched copy
passes its model checks and twelve bench runs.

``make eco2`` runs ``flow/eco2.tcl`` on the routed database of ``eco1-1``.
No tool computes the logic of a change, so the stage copies the next-state
cones of the three new registers and of ``ring_out_data[2]`` from the
synthesized netlist of the patched RTL into the database, joining the cones'
leaves to the registers and ports of the same names, and removes the seven
gates of the old read cone, which then drive nothing. The three registers are
ring-node spare flops, renamed to their registers, moved beside the ring
registers whose ``ring_clk`` leaf, reset and scan enable they take, and put
into the ring's scan chain (111 to 114 flops). 25 spare gates serve in the
cones (5 of them from the monitor group), and 45 cells are new, all named
``eco2_``.

.. code-block:: text

   Spares used: 28
   ECO round 4: setup slack -0.031 ns, hold slack 0.114 ns
   ECO count: 10 of 73837 start instances moved, resized or removed (limit 200), 45 added
   ECO cells: 28 spares used, 45 cells added, 7 removed
   Router violations: 0
   Antenna violations: 0

The ten counted are the three spare flops that moved and the seven removed
gates. The change's own paths meet with large margins (the status flag into
``flagged_count`` +7.7 ns against its 12.5 ns bound). The monitor spares
stand some 700 um from the ring node, so using them cost long wires and
repair buffers. Sign-off of this layout:

``signoff-5`` is ``signoff run signoff/burwell_vd.toml -D rev=eco2 -D flow=build/eco2 -D constraints=build/eco2/src/constraints -j 5 --record``, which gives ``SIGNOFF PASS`` with 30 checks, the frozen table among them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 110 s
   PASS  grid         7 of 7 items passed, 220 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  placement    4 of 4 items passed, 262 s
   PASS  crossings    8 of 8 items passed, 296 s
   PASS  antenna      1 of 1 items passed, 341 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  frozen       7 of 7 items passed, 568 s
   PASS  parasitics   3 of 3 items passed, 574 s
   PASS  electrical   19 of 19 items passed, 574 s
   PASS  slack        45 of 45 items passed, 575 s
   PASS  corners      12 of 12 items passed, 576 s
   PASS  coverage     3 of 3 items passed, 578 s
   PASS  routing      6 of 6 items passed, 767 s
   PASS  macros       11 of 11 items passed, 776 s
   PASS  power        4 of 4 items passed, 883 s
   PASS  clocks       16 of 16 items passed, 932 s
   PASS  constrained  19 of 19 items passed, 932 s
   PASS  exceptions   3 of 3 items passed, 932 s
   PASS  sdc          21 of 21 items passed, 932 s
   PASS  rtl          6 of 6 items passed, 1051 s
   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  ir           2 of 2 items passed, 1242 s
   PASS  lvs          11 of 11 items passed, 1361 s
   PASS  mutants      2 of 2 items passed, 1472 s
   PASS  drc          3 of 3 items passed, 2230 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS burwell_vd-eco2: 30 passed; not applicable: rebuilt, levels, faults, record


.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4 (eco1)
     - signoff-5 (eco2)
   * - Setup slack, slow corner
     - +0.113 ns
     - +0.112 ns
   * - Hold slack, fast corner
     - +0.114 ns
     - +0.114 ns
   * - Clock-pin slew, typical corner
     - 138.3 ps
     - 138.3 ps
   * - IR drop, VPWR
     - 0.39%
     - 0.39% (7.03 mV)
   * - Power, workload
     - 212.7 mW
     - 212.8 mW
   * - Registers proved equal to the synthesized RTL
     - 5,282
     - 5,285
   * - Coverage, lines and branches
     - 100%, 99.35%
     - 100%, 99.40%

Own checks on the same database (``make eco2-checks``): scan shift through
all eight chains (the ring chain with 114 flops), the four-state run, the
clock tree (insertion 3.219 ns) and the floorplan (utilization 44.5%) all
pass.

Further mutant draws on this change, with the seeds, the mutants drawn in
its own logic and the verdict on every survivor, are in ``mutants-1``.

Cell counts of eco2-2 against the frozen check
----------------------------------------------

The sticky-bit layout of release 1.1 (``eco2-2``, rebuilt on ``eco1-2`` in
``extract-1``) is counted by ``flow/eco_count.tcl`` in the change stage
(``build/eco2/eco.log``) and by the frozen check of sign-off in
``release-2``, which compares ``build/eco1/final.def`` with
``build/eco2/final.def``:

.. list-table::
   :header-rows: 1

   * - Count
     - ``flow/eco_count.tcl``
     - Frozen check, ``release-2``
     - Specification
   * - Start cells moved or resized
     - 3 moved
     - 0
     - 200 at most, with the removed ones
   * - Start cells removed
     - 7
     - 10
     -
   * - Start cells counted against the limit
     - 10
     - 10
     - 200
   * - Cells added
     - 45
     - 45
     - no limit

We compared the lists cell by cell (the stage's ``reports/eco_count.txt``
against the instances of both DEFs, fill left out). Two counting rules make
the differences, and the equal totals of added cells are a coincidence:

- The three spare flops that become the new registers are renamed
  (``spare_ring_node_5`` to ``u_ring_node.flagged_count[0]``,
  ``spare_ring_node_0`` to ``flagged_count[1]`` and ``spare_ring_node_1`` to
  ``status_sticky``) and moved. ``flow/eco2.tcl`` carries each start entry
  over to the new name, so the stage counts three moved cells. The frozen
  check matches cells by name, so it counts the three old names as removed
  and the three new names as added, and none as moved.
- The stage counts the 3 antenna diodes of the change (``ANTENNA_99``,
  ``ANTENNA_127`` and ``ANTENNA_128``, renamed ``eco2_...`` after the count),
  and the frozen check leaves them out as physical cells, because
  ``diode_2`` has no output.

So the stage's 45 added cells are 31 gates of the copied cones, 11 slew
buffers and 3 diodes, and the frozen check's 45 are the same 31 gates and 11
buffers with the 3 renamed flops. Both remove the same 7 gates of the old
read cone of ``ring_out_data[2]``. The names excepted in
``signoff/burwell_vd.eco2.toml`` let these changes pass the logic, clock
tree and placement items and do not enter any count. Either way 10 start
cells change, against the specification's 200.
