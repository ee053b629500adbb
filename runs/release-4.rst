release-4: make signoff from a clean checkout, release 1.2.1
===========================================================

``make signoff`` ran once, without interruption, in a fresh clone of commit
``36256c7`` under ``/work``, with ``build/`` linked to an empty folder under
``/var/cache``. It synthesized and laid out the base, laid out the three
changes each on the one before, built the views and the patched sources,
synthesis and bench of each change, ran the four sign-off runs in two pairs
(base and ``eco1``, then ``eco2`` and ``eco3``, six jobs each) and then our
own checks of each layout. The clone stood beside the specification's
locked files, so the lock check compared them in every run.

Against release 1.2 (``release-3``), the commit changes the bench (both
sweeps and the runs that held 12.5 ns assumptions, ``bench-period-1``), the
frozen table of ``eco3`` (``eco3-1``), the documents and the plan of the
speed grade. Sign-off therefore judged the bench, the gate-level runs,
coverage and the mutants again in all four revisions, and the frozen check
of ``eco3`` with the narrowed table.

It took 66 minutes and ended with status 0:

.. code-block:: text

   == sign-off of base
   SIGNOFF PASS burwell_vd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == sign-off of eco1
   SIGNOFF PASS burwell_vd-eco1: 31 passed; not applicable: rebuilt, levels, faults
   == sign-off of eco2
   SIGNOFF PASS burwell_vd-eco2: 31 passed; not applicable: rebuilt, levels, faults
   == sign-off of eco3
   SIGNOFF PASS burwell_vd-eco3: 31 passed; not applicable: rebuilt, levels, faults
   PASS clock/insertion: largest 3.259 ns at u_branch_metric.stage1_m2a[185]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   own checks: 4 passed, 0 failed
   PASS clock/insertion: largest 3.261 ns at u_branch_metric.stage1_m2a[185]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   own checks: 4 passed, 0 failed
   PASS clock/insertion: largest 3.270 ns at u_branch_metric.stage1_m2a[185]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   own checks: 4 passed, 0 failed
   PASS clock/insertion: largest 3.270 ns at u_branch_metric.stage1_m2a[185]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   own checks: 4 passed, 0 failed
   make signoff exit 0

The frozen check of ``eco3`` with the table that names the changed cells:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 364 s
           note: placement: frozen.except allows 2 changes
           note: logic: frozen.except allows 69 changes
           note: clock_tree: frozen.except allows 4 changes

Layouts and figures
-------------------

The four final DEFs are byte for byte those of release 1.2 (SHA-256
``c3f7484e...``, ``c37f1174...``, ``cd401cdd...``, ``5683d924...`` for base,
``eco1``, ``eco2`` and ``eco3``). Every figure of the four reports equals
that of ``release-3`` to the last digit, the bench and coverage figures
included, so ``runs/signoff.csv`` stays as it is and the record check
passed against it in all four runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
     - eco3
   * - Setup slack, slow corner
     - +0.160 ns
     - +0.111 ns
     - +0.111 ns
     - +0.109 ns
   * - Hold slack, fast corner
     - +0.114 ns
     - +0.114 ns
     - +0.114 ns
     - +0.114 ns
   * - IR drop, power
     - 0.39%, 212.2 mW
     - 0.39%, 212.7 mW
     - 0.39%, 212.8 mW
     - 0.39%, 212.8 mW
   * - Bench items, gate-level items
     - 14, 20
     - 15, 22
     - 16, 24
     - 16, 24
   * - Coverage, lines and branches
     - 392/392, 153/153
     - 400/400, 155/155
     - 417/417, 166/166
     - 422/422, 166/166
   * - Mutants caught, all and control
     - 30/30, 20/20
     - 30/30, 20/20
     - 30/30, 20/20
     - 30/30, 20/20
   * - Frozen check: cells added, removed, moved, nets rerouted
     - n/a
     - 51, 0, 0, 433
     - 45, 10, 0, 178
     - 2, 2, 0, 29
   * - Own checks: insertion (slow), utilization
     - 3.259 ns, 44.4%
     - 3.261 ns, 44.4%
     - 3.270 ns, 44.5%
     - 3.270 ns, 44.5%

Not run here: the bench at other core periods (``make bench-periods``,
``bench-period-1``, outside sign-off) and the hand-made mutants, which this
run does not repeat. Sign-off runs the bench at 12.5 ns only. The two items
of ``signoff/pending`` stay open.
