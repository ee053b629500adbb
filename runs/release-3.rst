release-3: make signoff from a clean checkout, release 1.2
=========================================================

``make signoff`` ran once, without interruption, in a fresh clone of commit
``21d3700`` under ``/work``, with ``build/`` linked to an empty folder under
``/var/cache``. It synthesized and laid out the base, laid out the three
changes each on the one before, built the views of all four revisions and
the patched sources, synthesis and bench of each change, ran the four
sign-off runs in two pairs (base and ``eco1``, then ``eco2`` and ``eco3``,
six jobs each) and then our own checks of each layout. The clone stood
beside the specification's locked files, so the lock check compared them in
every run.

A first attempt on commit ``51f4b05`` ran the four sign-off runs side by
side with four jobs each. The kernel ended the third change's run when the
four runs and their simulations filled the machine's 48 GB (base and
``eco2`` had passed by then), and that attempt was stopped. Commit
``21d3700`` runs them two at a time and fails the target on a run that ends
without a verdict; the release run is the one on ``21d3700``.

It took 77 minutes and ended with status 0:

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

Layouts
-------

The final DEF of each revision came out byte for byte the same as the one in
the project's build (``route-8``, ``eco1-2``, ``eco2-2``, ``eco3-1``), and
the first three the same as in release 1.1. The record check compared every
figure with ``runs/signoff.csv`` and passed for all four.

Figures
-------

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
   * - Clock-pin slew, typical corner
     - 138.3 ps
     - 138.3 ps
     - 138.3 ps
     - 138.3 ps
   * - Port skew
     - 0.251 ns
     - 0.254 ns
     - 0.255 ns
     - 0.255 ns
   * - IR drop, VPWR
     - 0.39% (6.99 mV)
     - 0.39% (7.03 mV)
     - 0.39% (7.03 mV)
     - 0.39% (7.03 mV)
   * - Power, typical corner
     - 212.2 mW
     - 212.7 mW
     - 212.8 mW
     - 212.8 mW
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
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
   * - Own checks: insertion (slow), utilization, scan chains
     - 3.259 ns, 44.4%, 8 chains
     - 3.261 ns, 44.4%, 8 chains
     - 3.270 ns, 44.5%, 8 chains
     - 3.270 ns, 44.5%, 8 chains (739 and 115 flops in the two that grew)

Not run here: the mutant draws with further seeds (``eco3-1``, ``mutants-2``)
and the directed mutant kills outside sign-off, which this run does not
repeat. The two items of ``signoff/pending`` stay open.
