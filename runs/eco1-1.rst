eco1-1 and signoff-4: erasures on the routed base
=================================================

The first functional change (specification, "Erasures", in
``eco/eco1.patch``) forces all 16 branch metrics of an erased step to zero.
``make eco1`` runs ``flow/eco1.tcl`` on the routed database of ``route-8``
(``build/flow/final.odb``), and ``flow/final.tcl`` then fills, checks and
extracts it as in the base. The patched copy of the sources passes its model
checks (15 of 15) and its eleven bench runs (``make eco1-src eco1-model
eco1-bench``), and its synthesis gives ``build/eco1/synth.v``, against which
sign-off proves the layout's netlist.

The stage finds every object by name. Seven spare ``sdfrtp_1`` flops of the
branch-metric group become the erase pipeline (``input_erase`` to
``u_branch_metric.stage_erase[4]``). They keep their places and the clock
leaf that the base gave them, so the clock tree is untouched, take the reset
and scan enable of the valid register that they follow, and each joins the
scan chain right ahead of that register (chain 3 grows from 737 to 744
flops). 64 spare ``and2_2`` gates and 4 spare inverters zero the stage 5
metric inputs. ``in_erase`` gets a port buffer like the other inputs. The
repairs may change only the nets that the change touched and its own cells,
and keep every cell where it stands, so no cell of the base moves or changes
size. Tie nets of the spare group that the change touched are repaired too,
with the routed repair's 10% slew and load margins: without them a spare
left on a shortened tie net read 1.5 ns of slew and a base hold buffer
81.8 fF at sign-off, each just over its limit.

.. code-block:: text

   Spares used: 75
   ECO round 4: setup slack -0.031 ns, hold slack 0.114 ns
   ECO count: 0 of 73790 start instances moved, resized or removed (limit 200), 47 added
   Router violations: 0
   Antenna violations: 0

Two earlier sign-off runs of this change failed before the layout above.
The first, with the spares moved onto the valid registers' clock leaves and
a frozen table that held every connection, failed its frozen check on the
leaf that lost them and on 72 base registers whose inputs the change had
rewired. The second failed it on 35 base cells that the change's repair had
put behind new buffers, and failed electrical on the tie net and hold buffer
above. The spares now keep their leaves, the frozen table holds the logic of
the start (which allows buffers) and names the rewired registers, and the
repair margins cover the rest.

The count is ``flow/eco_count.tcl``, which fails the stage above 200. It was
seen to fail on a scratch session that moved 201 cells of a start database by
one site each (200 passed), and when its limit was set below the real count
in a scratch copy of the tree, where make stopped without writing the
change's database.

The flow's own extraction reads -0.031 ns of setup on six ACS paths that the
change does not touch; the start database reads the same, and sign-off reads
+0.16 ns on the base. Sign-off of this layout:

``signoff-4`` is ``signoff run signoff/burwell_vd.toml -D rev=eco1 -D flow=build/eco1 -j 5 --record``, which gives ``SIGNOFF PASS`` with 30 checks, the frozen table among them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 215 s
   PASS  crossings    8 of 8 items passed, 227 s
   PASS  placement    4 of 4 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 481 s
   PASS  frozen       7 of 7 items passed, 583 s
   PASS  parasitics   3 of 3 items passed, 698 s
   PASS  electrical   19 of 19 items passed, 700 s
   PASS  slack        45 of 45 items passed, 707 s
   PASS  corners      12 of 12 items passed, 714 s
   PASS  routing      6 of 6 items passed, 782 s
   PASS  power        4 of 4 items passed, 830 s
   PASS  macros       11 of 11 items passed, 831 s
   PASS  coverage     3 of 3 items passed, 842 s
   PASS  bench        15 of 15 items passed, 882 s
   PASS  rtl          6 of 6 items passed, 920 s
   PASS  constrained  19 of 19 items passed, 971 s
   PASS  clocks       16 of 16 items passed, 971 s
   PASS  sdc          21 of 21 items passed, 972 s
   PASS  exceptions   3 of 3 items passed, 972 s
   PASS  ir           2 of 2 items passed, 1092 s
   PASS  gatesim      22 of 22 items passed, 1219 s
   PASS  lvs          11 of 11 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 2175 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS burwell_vd-eco1: 30 passed; not applicable: rebuilt, levels, faults, record


.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (base)
     - signoff-4 (eco1)
   * - Setup slack, slow corner
     - +0.160 ns
     - +0.113 ns (stage 5 metric to an ACS decision register)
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
     - 212.2 mW
     - 212.7 mW
   * - Registers proved equal to the synthesized RTL
     - 5,275
     - 5,282
   * - Frozen logic, clock tree and placement
     - n/a
     - 0 changes beyond the listed exceptions

Own checks on the same database (``make eco1-checks``): scan shift through
all eight chains (chain 3 with 744 flops), the four-state run, the clock tree
(insertion 3.219 ns, capture registers ahead of their macros) and the
floorplan (utilization 44.4%) all pass.

Further mutant draws on this change, with the seeds, the mutants drawn in
its own logic and the verdict on every survivor, are in ``mutants-1``.

Cell counts of eco1-2 against the frozen check
----------------------------------------------

The erasure layout of release 1.1 (``eco1-2``, rebuilt in ``extract-1``) is
counted twice: by ``flow/eco_count.tcl`` in the change stage
(``build/eco1/eco.log``) and by the frozen check of sign-off in
``release-2``, which compares ``build/flow/final.def`` with
``build/eco1/final.def``. The two disagree on the cells added:

.. list-table::
   :header-rows: 1

   * - Count
     - ``flow/eco_count.tcl``
     - Frozen check, ``release-2``
     - Specification
   * - Start cells moved, resized or removed
     - 0
     - 0 moved, 0 resized, 0 removed
     - 200 at most
   * - Cells added
     - 58
     - 51
     - no limit

We compared the two lists cell by cell (the stage's
``reports/eco_count.txt`` against the instances of both DEFs, fill left out).
They hold the same 58 cells: 49 buffers, 2 clock buffers (``antbuf18271``
and ``hold18315``) and 7 antenna diodes (``ANTENNA_99`` to ``ANTENNA_152``).
The stage renames them ``eco1_...`` after it counts, so the names in its
report lack the prefix. The frozen check leaves out every cell whose Liberty
view has no output and fewer than two inputs, which it takes for a physical
cell, and so it does not count the 7 ``diode_2`` cells. That is the whole
difference. The names excepted in ``signoff/burwell_vd.eco1.toml`` only let
the listed changes pass the logic item and do not enter any count.
