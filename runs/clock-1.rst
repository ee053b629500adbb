clock-1: the own clock checks on sign-off's parasitics
======================================================

After ``extract-1`` the flow's timer read the OpenRCX SPEF of the final
layout, but our own clock checks did not. ``scripts/check_clock_tree.tcl``
and ``scripts/clock_stages.tcl`` extracted every routed database in the
router's session, with the extraction that ``extract-1`` found lighter on
long nets such as the clock arms. ``scripts/clock_insertion.tcl`` read the
final stage's SPEF at the slow and fast corners, extracted the typical
corner in the session and read the base constraints for every revision. The
clock table of the integration notes was measured in release 1.0, when the
final stage's SPEF still came from the router's extraction, and its figures
for the changes came from ``eco1-1`` and ``eco2-1``.

Fix
---

``scripts/stage_parasitics.tcl`` holds what the clock scripts share. For a
final database it reads ``final_slow.spef`` and ``final_fast.spef`` into
their corners and stops if either is missing or older than the database.
The stages before it write no SPEF, so a routed database there is still
extracted in the session and an unrouted one estimated from placement, and
the check's header line says so (``parasitics extracted in the session,
maximum RC (the route stage writes no SPEF)``). Every clock net from the
clock pins up to the ports must carry parasitics, or the check fails
(``clock/parasitics``). ``clock_insertion.tcl`` reads the same files, runs
OpenRCX on the final DEF for the typical corner as the views do, and reads
``CONSTRAINTS``. The Makefile hashes both SPEF files into the clock-tree
check's stamp, so a new extraction runs the check again.

The first version checked only the nets into the clock pins. A SPEF without
the ten macro branch nets then passed, with every ``clk1`` arrival 0.3 ns
early (2.300 against 2.603 ns at ``u_pt_delay.u_delay_0``), so the check now
walks the whole network (1,198 nets).

Parasitics against sign-off's
-----------------------------

The final DEFs of the three layouts are the ones that ``release-2`` judged,
byte for byte (its base run and the second runs of the changes). The flow's
``final_slow.spef`` and ``final_fast.spef`` equal sign-off's
``ss_100C_1v60.spef`` and ``ff_n40C_1v95.spef`` of the same run in every
line but ``*DATE``, for all three layouts, and so does the typical
extraction against ``tt_025C_1v80.spef``. The latest register arrivals
below, taken without derates, are also sign-off's own, which it gives midway
between the early and late arrival:

.. list-table::
   :header-rows: 1

   * - Latest register, nominal (ns)
     - base
     - eco1
     - eco2
     - Sign-off, base / eco1 / eco2
   * - ``clk`` slow
     - 3.104
     - 3.106
     - 3.114
     - 3.104 / 3.106 / 3.114
   * - ``clk`` typical
     - 1.708
     - 1.708
     - 1.713
     - 1.707 / 1.708 / 1.713
   * - ``clk`` fast
     - 1.115
     - 1.116
     - 1.118
     - 1.115 / 1.116 / 1.118
   * - ``ring_clk`` slow
     - 1.658
     - 1.658
     - 1.687
     - 1.658 / 1.658 / 1.687
   * - ``ring_clk`` typical
     - 0.932
     - 0.932
     - 0.947
     - 0.932 / 0.932 / 0.947
   * - ``ring_clk`` fast
     - 0.604
     - 0.604
     - 0.615
     - 0.604 / 0.604 / 0.615

The earliest figures differ by definition. Our script takes the earlier of
the rising edge and the falling edge less half a period at every pin,
because the macros use both, and so gives 1.905 ns for ``clk`` at the slow
corner where sign-off, which takes the active edge of the registers, gives
2.225 ns. With the rising edge alone we read 2.225 ns too (``ring_clk``:
1.199 against 1.533 ns).

Results
-------

The check reads 43 to 51 ps more insertion than before, still 0.230 ns
inside the specification's 3.5 ns at the worst, and the capture margins grow
by 7 to 8 ps:

.. code-block:: text

   Database final.odb, propagated clocks, parasitics OpenRCX SPEF of the final stage (final_slow.spef, final_fast.spef)
   PASS clock/parasitics: all 1198 clock nets above 5315 clock pins are annotated
   PASS clock/insertion: largest 3.270 ns at u_branch_metric.stage1_m2a[185]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   PASS leaf/u_traceback.u_survivor_1.u_macro: 32 capture registers below branch u_traceback_u_survivor_1_clock_clk, clk1 at 3.017 ns, latest register at 2.796 ns, margin 0.220 ns
   clock tree check: 14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure, before / after
     - base (``route-8``)
     - eco1 (``eco1-2``)
     - eco2 (``eco2-2``)
   * - Insertion, own check, slow with OCV (ns)
     - 3.215 / 3.259
     - 3.218 / 3.261
     - 3.219 / 3.270
   * - Smallest capture margin, own check (ns)
     - 0.213 / 0.221
     - 0.213 / 0.221
     - 0.213 / 0.220
   * - Clock pins reached
     - 5,315 / 5,315
     - 5,315 / 5,315
     - 5,315 / 5,315
   * - Latest ``clk``, slow with OCV, insertion script (ns)
     - 3.215 (release 1.0) / 3.259
     - 3.219 (``eco1-1``) / 3.261
     - 3.219 (``eco2-1``) / 3.270
   * - Latest ``clk``, typical with OCV (ns)
     - 1.754 / 1.793
     - 1.756 / 1.794
     - 1.757 / 1.799
   * - Latest ``clk``, fast with OCV (ns)
     - 1.144 (release 1.0) / 1.171
     - not measured / 1.171
     - not measured / 1.174
   * - Latest ``ring_clk``, slow with OCV (ns)
     - 1.603 (release 1.0) / 1.741
     - 1.603 (``eco1-1``) / 1.741
     - 1.627 (``eco2-1``) / 1.772
   * - Latest ``ring_clk``, typical with OCV (ns)
     - 0.893 / 0.979
     - 0.893 / 0.979
     - 0.905 / 0.994
   * - Register pins of ``clk`` and ``ring_clk``, macro pins
     - 5,184, 111, 20
     - 5,184, 111, 20
     - 5,181, 114, 20

The "before" figures of the check and of the typical corner are runs of the
previous scripts on the same layouts. Those of the slow and fast corners are
the ones that the integration notes gave, since today's SPEF files already
are OpenRCX's. The ``ring_clk`` tree moves the most, by 0.14 ns at the slow
corner. The integration notes now give these figures, and
the ``eco1-2`` and ``eco2-2`` views (timing models, abstracts and SDC),
chain lengths and pin sections, all measured in this run.

Seen to fail
------------

- With ``CLOCK_INSERTION_LIMIT=3.25`` the check of the base failed
  ``clock/insertion`` with 6 pins over, and make stopped.
- In a scratch build that held the base's ``final.odb`` and no SPEF, it
  failed ``clock/parasitics: no .../final_slow.spef for the final database``.
  With SPEF copies dated before the database it failed on their age, and
  with the ten macro branch nets cut from both copies it failed
  ``clock/parasitics: 10 clock net drivers without parasitics``.
- ``clock_insertion.tcl`` stopped with an error and exit status 1 on the
  same cut SPEF and without a slow SPEF.

Not covered
-----------

- The capture margin is judged on the late arrivals, which are the slow
  corner's. At the fast corner the final stage reports it midway between
  early and late (``reports/final/macro_leaves.rpt``, 0.055 ns or more in
  the base), and no own check judges it there.
- The check trusts that the final stage writes the database and its SPEF
  together. A SPEF of another layout with the same net names and a later
  date would pass.
- Databases before the final stage are still timed on the router's
  extraction, with the gap of ``extract-1``.
- The scan shift, four-state and floorplan checks were not changed. The
  floorplan check ran again on ``eco1-2`` and ``eco2-2`` for the chain
  lengths. Scan shift and four-state were not run again, and neither was
  sign-off.
