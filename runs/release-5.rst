release-5: make signoff from a clean checkout, release 1.3
=========================================================

``make signoff`` ran once, without interruption, in a fresh clone of commit
``92c0543`` under ``/work``, beside the specification's locked files, with
``build/`` linked to an empty folder under ``/var/cache``. It synthesized
and laid out the base, laid out the three changes each on the one before,
synthesized and laid out the 90 MHz speed grade, built the views of all
five (``make views`` now includes the speed grade's), checked the four
released final DEFs against ``runs/release-3.sha256``, ran the four released
sign-off runs in two pairs (six jobs each) and our own checks of each
layout, and then the speed grade's sign-off and own checks. Later commits
change documents and add ``scripts/power_split.py``, which no build step
runs.

It took 217 minutes and ended with status 0. The four released sign-offs
and the speed grade's passed, and so did our own checks of each layout:

.. code-block:: text

   build/flow/final.def: OK
   build/eco1/final.def: OK
   build/eco2/final.def: OK
   build/eco3/final.def: OK
   == sign-off of base
   SIGNOFF PASS burwell_vd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == sign-off of eco1
   SIGNOFF PASS burwell_vd-eco1: 31 passed; not applicable: rebuilt, levels, faults
   == sign-off of eco2
   SIGNOFF PASS burwell_vd-eco2: 31 passed; not applicable: rebuilt, levels, faults
   == sign-off of eco3
   SIGNOFF PASS burwell_vd-eco3: 31 passed; not applicable: rebuilt, levels, faults
   == sign-off of burwell_vd_90
   SIGNOFF PASS burwell_vd_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS clock/insertion: largest 3.369 ns at u_branch_metric.stage2_sum[1195]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   own checks: 4 passed, 0 failed
   make signoff exit 0, 217 min

The own checks of the four released layouts gave 3.259, 3.261, 3.270 and
3.270 ns of insertion and 44.4, 44.4, 44.5 and 44.5% utilization, as in
``release-4``. The speed grade's record check compared its figures with
``runs/signoff.csv`` as written by the sign-off of ``pass-90-2`` and passed.

Layouts and figures
-------------------

The four released final DEFs are byte for byte those of release 1.2
(``build/flow/final.def: OK`` for each in ``make released-defs``), and
their figures equal those of ``release-4``. The speed grade's final DEF is
byte for byte that of ``pass-90-2`` (SHA-256 ``ea858701...``).

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
     - eco3
     - burwell_vd_90
   * - Setup slack, slow corner
     - +0.160 ns
     - +0.111 ns
     - +0.111 ns
     - +0.109 ns
     - +0.540 ns
   * - Hold slack, fast corner
     - +0.114 ns
     - +0.114 ns
     - +0.114 ns
     - +0.114 ns
     - +0.102 ns
   * - IR drop, power
     - 0.39%, 212.2 mW
     - 0.39%, 212.7 mW
     - 0.39%, 212.8 mW
     - 0.39%, 212.8 mW
     - 0.56% (10.16 mV), 296.8 mW
   * - Coverage and mutants
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Own checks: insertion (slow), utilization
     - 3.259 ns, 44.4%
     - 3.261 ns, 44.4%
     - 3.270 ns, 44.5%
     - 3.270 ns, 44.5%
     - 3.369 ns, 43.9%

The views of all five were built in the same run; the speed grade's are in
``build/burwell_vd_90/views/`` (GDS, LEF, Liberty and SPEF per corner,
netlist, functional and shift SDC).

Not run here: the bench at other core periods (``make bench-periods``) and
the hand-made mutants of the records. The two items of ``signoff/pending``
stay open; neither is a check of sign-off.
