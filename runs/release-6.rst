release-6: make signoff from a clean checkout, release 1.4
==========================================================

``make signoff`` ran once, without interruption, in a fresh clone of commit
``b303fac`` under ``/work``, beside the specification's locked files, with
``build/`` linked to an empty folder under ``/var/cache``. It synthesized
and laid out the base, laid out the three changes each on the one before
(``eco3`` with the ring reset in the core domain), synthesized and laid out
the 90 MHz speed grade, built the views of all five, checked the four
released final DEFs against ``runs/eco3-2.sha256``, ran the four released
sign-off runs in two pairs (six jobs each) and our own checks of each
layout, and then the speed grade's sign-off and own checks.

It took 104 minutes and ended with status 0. All five sign-offs passed, and
so did our own checks of each layout:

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
   PASS clock/insertion: largest 3.449 ns at u_branch_metric.stage1_m2a[23]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   own checks: 4 passed, 0 failed
   exit 0 after 104 min

The record checks of ``eco3`` and the speed grade compared their figures
with ``runs/signoff.csv`` as ``eco3-2`` and ``pass-90-3`` wrote it and
passed. The run took half the time of ``release-5`` (217 minutes) on a
machine with nothing else running.

Layouts and figures
-------------------

The base, ``eco1`` and ``eco2`` final DEFs are byte for byte those of
release 1.2, and ``eco3``'s is that of ``eco3-2`` (``make released-defs``).
The speed grade's final DEF is byte for byte that of ``pass-90-3`` (SHA-256
``614e6a9f...``). Every figure equals that of the runs that made the
layouts.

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
     - +0.290 ns
   * - Hold slack, fast corner
     - +0.114 ns
     - +0.114 ns
     - +0.114 ns
     - +0.114 ns
     - +0.094 ns
   * - Port skew (``clk``, slow corner), clock-pin slew
     - 0.251 ns, 138.3 ps
     - 0.254 ns, 138.3 ps
     - 0.255 ns, 138.3 ps
     - 0.255 ns, 138.3 ps
     - 0.401 ns, 137.7 ps
   * - IR drop, power
     - 0.39% (6.99 mV), 212.2 mW
     - 0.39% (7.03 mV), 212.7 mW
     - 0.39% (7.03 mV), 212.8 mW
     - 0.39% (7.03 mV), 212.8 mW
     - 0.57% (10.29 mV), 298.9 mW
   * - DRC markers
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Coverage and mutants
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Clock insertion, utilization (own checks)
     - 3.259 ns, 44.4%
     - 3.261 ns, 44.4%
     - 3.270 ns, 44.5%
     - 3.270 ns, 44.5%
     - 3.449 ns, 43.2%

Not covered
-----------

The run judged what ``make signoff`` builds and nothing else. It did not
run ``make bench-periods`` (every bench run at 12.5, 11.111 and 10 ns) or
the speed grade's own timing checks of the ACS unit alone, whose
``make burwell_vd_90-acs-unit-timing`` still fails as listed.
