release-2: make signoff from a clean checkout, release 1.1
=========================================================

``make signoff`` ran in a fresh clone of commit ``7d4e07a``, with ``build/``
linked to an empty folder. It synthesized and laid out the base, laid out
both changes on it with the extraction of ``extract-1``, built the views of
all three revisions and the patched sources, synthesis and bench of each
change, ran the three sign-off runs side by side (four jobs each) and then
our own checks of each layout. It took 55 minutes and ended with status 1,
because one check of the sticky-bit change failed:

.. code-block:: text

   == sign-off of base
   SIGNOFF PASS burwell_vd-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   == sign-off of eco1
   SIGNOFF PASS burwell_vd-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   == sign-off of eco2
   SIGNOFF FAIL burwell_vd-eco2 (not signed off): 29 passed; failed: coverage; not applicable: lock, rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   own checks: 4 passed, 0 failed
   own checks: 4 passed, 0 failed

The clone stood where the locked limits of the specification cannot be
compared, so the lock check had nothing to judge there (N/A); in the
project's own checkout it passes (``signoff-pre`` runs below, and CI).

The coverage check of ``eco2`` builds the bench with coverage counters and
runs every run again. Its ``monitor`` run failed in a check that the mutant
draws of ``mutants-1`` had added::

  ERROR 532288.3 ns: growth hold: the saturated window gave no upper growth bits

The plain bench build passed the same run with the same seed. The check drove
a saturated window of 128 random steps and needed its growth to exceed 255,
about 2.4 units a step, and in the coverage build the random steps came out
differently and grew by less. The check's windows are now 512 steps long
(commit ``b5f4660``), and bench and coverage then passed on both changes in
the project's checkout and in the clone.

Layouts
-------

The final DEF of each revision came out byte for byte the same as the one in
the project's build (``route-8``, ``eco1-2``, ``eco2-2``), and the base's the
same as in release 1.0. The record check compared every figure with
``runs/signoff.csv`` and passed for all three.

The change runs again
---------------------

In the same clone, after pulling ``b5f4660`` (a bench change only, so no
layout or synthesis stage ran again), both changes ran the whole sign-off
once more, six jobs each:

.. code-block:: text

   SIGNOFF PASS burwell_vd-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS burwell_vd-eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1 (``eco1-2``)
     - eco2 (``eco2-2``)
   * - Setup slack, slow corner
     - +0.160 ns
     - +0.111 ns
     - +0.111 ns
   * - Hold slack, fast corner
     - +0.114 ns
     - +0.114 ns
     - +0.114 ns
   * - Clock-pin slew, typical corner
     - 138.3 ps
     - 138.3 ps
     - 138.3 ps
   * - Port skew of ``clk``, slow corner
     - 0.251 ns
     - 0.254 ns
     - 0.255 ns
   * - Static IR drop, VPWR
     - 0.39% (6.99 mV)
     - 0.39% (7.03 mV)
     - 0.39% (7.03 mV)
   * - Power on the workload, typical corner
     - 212.2 mW
     - 212.7 mW
     - 212.8 mW
   * - Wire length
     - 3,793,971 um
     - 3,834,388 um
     - 3,856,695 um
   * - Registers proved equal to the RTL
     - 5,275
     - 5,282
     - 5,285
   * - Mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Clock insertion, own check
     - 3.215 ns
     - 3.218 ns
     - 3.219 ns
   * - Utilization, own check
     - 44.4%
     - 44.4%
     - 44.5%
   * - Scan chains, own check
     - 737 to 738, and 111
     - 737 to 744, and 111
     - 737 to 744, and 114

Setup of ``eco2`` is +0.1105 ns, given as +0.111 ns. Coverage and the bench
figures of the changes come from the runs again: 100% of lines and 100% of
branches for both, 880 Mbit/s and 206 cycles, and the default mutant draw
caught 30 of 30 and 20 of 20 in each (the base: 100% and 99.3%).

Before this run, the same layouts went through the whole sign-off in the
project's checkout (``signoff-pre``): base SIGNOFF PASS with 30 checks,
``eco2`` SIGNOFF PASS with 31, and ``eco1`` 27 checks passed with size,
equivalence, gate simulation and the record failed because its synthesized
netlist had been left out of a copied build; those three passed once it was
made again.
