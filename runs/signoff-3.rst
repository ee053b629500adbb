signoff-3: the whole sign-off run of the closed base (route-8)
==============================================================

This is ``signoff run signoff/burwell_vd.toml -j 6 --record`` on the layout of
``route-8``, which ``make final`` builds from commit ``2df9203`` (the layout
scripts of ``c064f49`` with the clock gate copies within 40 fF). It took 35
minutes beside other runs, with DRC the longest check, and gives
``SIGNOFF PASS``, 29 checks passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  crossings    8 of 8 items passed, 188 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  antenna      1 of 1 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  bench        14 of 14 items passed, 260 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  electrical   19 of 19 items passed, 386 s
   PASS  slack        45 of 45 items passed, 389 s
   PASS  corners      12 of 12 items passed, 393 s
   PASS  coverage     3 of 3 items passed, 438 s
   PASS  routing      6 of 6 items passed, 634 s
   PASS  constrained  19 of 19 items passed, 695 s
   PASS  clocks       16 of 16 items passed, 696 s
   PASS  exceptions   3 of 3 items passed, 696 s
   PASS  sdc          21 of 21 items passed, 696 s
   PASS  power        4 of 4 items passed, 703 s
   PASS  macros       11 of 11 items passed, 714 s
   PASS  rtl          6 of 6 items passed, 822 s
   PASS  gatesim      20 of 20 items passed, 860 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 1062 s
   PASS  lvs          11 of 11 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 2073 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS burwell_vd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (route-2)
     - signoff-3 (route-8)
   * - Setup slack, ss 1.60 V 100 C
     - +0.171 ns
     - +0.160 ns
   * - Hold slack, ff / tt / ss
     - +0.099 / +0.176 / +0.359 ns
     - +0.114 / +0.182 / +0.331 ns
   * - Clock-pin slew, typical corner
     - 85.4 ps
     - 138.3 ps (limit 150 ps)
   * - Port skew of clk, slow corner
     - within limits
     - 0.251 ns against 0.5 ns
   * - Static IR drop, VPWR / VGND
     - 0.33%
     - 0.39% (7.0 mV) / 0.36% (6.5 mV), at 120 feed points a net
   * - Power, workload, typical corner
     - 220.4 mW
     - 212.2 mW
   * - Die
     - 4.531 mm2
     - 4.335 mm2 (goal at most 4.425 mm2)
   * - Cell area (sign-off's count)
     - 541,427 um2
     - 526,600 um2
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The goals check now includes the outline goal of the locked limits, and it
passes. The SRAM figures are estimates, because the macros have typical
views only.

Our own checks on the same database (``make own-checks``) all pass:

.. code-block:: text

   scan shift: chain 0: 737 flops ... chain 6: 738 flops, chain 7: 111 flops
   scan shift: PASS on final
   four state: PASS on final
   PASS clock/insertion: largest 3.215 ns at u_branch_metric.stage1_m2a[185]$_DFF_P_/CLK,
        limit 3.50 ns, 0 pins over
   PASS leaf/...: 10 macros, capture registers ahead of clk1 by 0.213 ns or more
   PASS utilization: 44.4% (73780 cells, 547485 um2 on 1232424 um2 of rows; target 44%)
   floorplan check: 20 passed, 0 failed
   own checks: 4 passed, 0 failed

With this run and our own checks the base meets every target of the
specification. It is not signed off as a whole, because two items stay in
``signoff/pending``: the global route's 6 tracks of overflow at the adjusted
capacity (``congestion-1``) and the monitor's blindness to a pi/8 phase
offset.
