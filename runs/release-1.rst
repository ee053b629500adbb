release-1: make signoff from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit ``e150cfb``, with ``build/``
linked to an empty folder. It synthesized and laid out the base, laid out
both changes on it, built the views of all three revisions and the patched
sources, synthesis and bench of each change, ran the three sign-off runs side
by side (four jobs each) and then our own checks of each layout. It took 53
minutes and ended with status 0. The final DEF of each revision came out
byte for byte the same as the one that ``signoff-3``, ``signoff-4`` and
``signoff-5`` judged, so this run also compared every figure with
``runs/signoff.csv`` (the record check) and passed it.

.. code-block:: text

   == sign-off of base
   SIGNOFF PASS burwell_vd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == sign-off of eco1
   SIGNOFF PASS burwell_vd-eco1: 31 passed; not applicable: rebuilt, levels, faults
   == sign-off of eco2
   SIGNOFF PASS burwell_vd-eco2: 31 passed; not applicable: rebuilt, levels, faults
   own checks: 4 passed, 0 failed
   own checks: 4 passed, 0 failed
   own checks: 4 passed, 0 failed

Each revision's check lines, as the run printed them:

.. code-block:: text

   == base
   N/A   rebuilt     no [[rebuilt]] view is listed
   N/A   frozen      the configuration freezes nothing
   PASS  lock        2 of 2 items passed, 0 s
   PASS  design      14 of 14 items passed, 8 s
   PASS  size        2 of 2 items passed, 27 s
   PASS  structure   7 of 7 items passed, 58 s
   PASS  crossings   8 of 8 items passed, 189 s
   PASS  equiv       6 of 6 items passed, 341 s
   PASS  grid        7 of 7 items passed, 425 s
   PASS  coverage    3 of 3 items passed, 703 s
   PASS  antenna     1 of 1 items passed, 863 s
   PASS  bench       14 of 14 items passed, 936 s
   PASS  power       4 of 4 items passed, 1028 s
   PASS  routing     6 of 6 items passed, 1330 s
   PASS  rtl         6 of 6 items passed, 1331 s
   PASS  parasitics  3 of 3 items passed, 1464 s
   PASS  electrical  19 of 19 items passed, 1464 s
   PASS  slack       45 of 45 items passed, 1465 s
   PASS  corners     12 of 12 items passed, 1465 s
   PASS  lvs         11 of 11 items passed, 1511 s
   PASS  macros      11 of 11 items passed, 1517 s
   PASS  ir          2 of 2 items passed, 1694 s
   PASS  constrained 19 of 19 items passed, 1764 s
   PASS  exceptions  3 of 3 items passed, 1764 s
   PASS  clocks      16 of 16 items passed, 1764 s
   PASS  sdc         21 of 21 items passed, 1765 s
   PASS  placement   4 of 4 items passed, 1812 s
   PASS  gatesim     20 of 20 items passed, 1964 s
   PASS  drc         3 of 3 items passed, 2219 s
   PASS  mutants     2 of 2 items passed, 2255 s
   N/A   levels      no macro is a hardened block with a gds and no netlist
   PASS  goals       3 of 3 items passed, 0 s
   N/A   faults      no [[fault]] is listed for this run
   PASS  record      17 of 17 items passed, 0 s
   == eco1
   PASS  lock        2 of 2 items passed, 0 s
   N/A   rebuilt     no [[rebuilt]] view is listed
   PASS  design      14 of 14 items passed, 8 s
   PASS  size        2 of 2 items passed, 26 s
   PASS  structure   6 of 6 items passed, 64 s
   PASS  crossings   8 of 8 items passed, 245 s
   PASS  antenna     1 of 1 items passed, 303 s
   PASS  placement   4 of 4 items passed, 412 s
   PASS  equiv       6 of 6 items passed, 423 s
   PASS  grid        7 of 7 items passed, 433 s
   PASS  bench       15 of 15 items passed, 448 s
   PASS  frozen      7 of 7 items passed, 504 s
   PASS  rtl         6 of 6 items passed, 592 s
   PASS  macros      11 of 11 items passed, 599 s
   PASS  parasitics  3 of 3 items passed, 736 s
   PASS  electrical  19 of 19 items passed, 737 s
   PASS  slack       45 of 45 items passed, 739 s
   PASS  corners     12 of 12 items passed, 740 s
   PASS  coverage    3 of 3 items passed, 952 s
   PASS  clocks      16 of 16 items passed, 969 s
   PASS  constrained 19 of 19 items passed, 969 s
   PASS  exceptions  3 of 3 items passed, 969 s
   PASS  sdc         21 of 21 items passed, 969 s
   PASS  routing     6 of 6 items passed, 1061 s
   PASS  power       4 of 4 items passed, 1210 s
   PASS  lvs         11 of 11 items passed, 1676 s
   PASS  gatesim     22 of 22 items passed, 1701 s
   PASS  ir          2 of 2 items passed, 1711 s
   PASS  mutants     2 of 2 items passed, 2040 s
   PASS  drc         3 of 3 items passed, 2446 s
   N/A   levels      no macro is a hardened block with a gds and no netlist
   PASS  goals       3 of 3 items passed, 0 s
   N/A   faults      no [[fault]] is listed for this run
   PASS  record      17 of 17 items passed, 0 s
   == eco2
   PASS  lock        2 of 2 items passed, 0 s
   N/A   rebuilt     no [[rebuilt]] view is listed
   PASS  design      14 of 14 items passed, 7 s
   PASS  size        2 of 2 items passed, 28 s
   PASS  structure   6 of 6 items passed, 62 s
   PASS  crossings   8 of 8 items passed, 264 s
   PASS  grid        7 of 7 items passed, 451 s
   PASS  equiv       6 of 6 items passed, 452 s
   PASS  antenna     1 of 1 items passed, 475 s
   PASS  placement   4 of 4 items passed, 631 s
   PASS  parasitics  3 of 3 items passed, 661 s
   PASS  electrical  19 of 19 items passed, 662 s
   PASS  slack       45 of 45 items passed, 665 s
   PASS  frozen      7 of 7 items passed, 669 s
   PASS  corners     12 of 12 items passed, 670 s
   PASS  routing     6 of 6 items passed, 1000 s
   PASS  exceptions  3 of 3 items passed, 1041 s
   PASS  clocks      16 of 16 items passed, 1041 s
   PASS  constrained 19 of 19 items passed, 1041 s
   PASS  sdc         21 of 21 items passed, 1042 s
   PASS  power       4 of 4 items passed, 1134 s
   PASS  bench       16 of 16 items passed, 1166 s
   PASS  coverage    3 of 3 items passed, 1174 s
   PASS  rtl         6 of 6 items passed, 1245 s
   PASS  ir          2 of 2 items passed, 1321 s
   PASS  lvs         11 of 11 items passed, 1578 s
   PASS  macros      11 of 11 items passed, 1655 s
   PASS  gatesim     24 of 24 items passed, 1743 s
   PASS  mutants     2 of 2 items passed, 2073 s
   PASS  drc         3 of 3 items passed, 2531 s
   N/A   levels      no macro is a hardened block with a gds and no netlist
   PASS  goals       3 of 3 items passed, 0 s
   N/A   faults      no [[fault]] is listed for this run
   PASS  record      17 of 17 items passed, 0 s

Our own checks on each layout:

.. code-block:: text

   PASS clock/insertion: largest 3.215 ns at u_branch_metric.stage1_m2a[185]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   PASS utilization: 44.4% (73780 cells, 547485 um2 on 1232424 um2 of rows; target 44%)
   PASS scan/chains: 8 chains of 737, 738, 738, 737, 738, 738, 738, 111 flops
   own checks: 4 passed, 0 failed
   PASS clock/insertion: largest 3.219 ns at u_branch_metric.stage1_m2a[185]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   PASS utilization: 44.4% (73827 cells, 547748 um2 on 1232424 um2 of rows; target 44%)
   PASS scan/chains: 8 chains of 737, 738, 738, 744, 738, 738, 738, 111 flops
   own checks: 4 passed, 0 failed
   PASS clock/insertion: largest 3.219 ns at u_branch_metric.stage1_m2a[185]$_DFF_P_/CLK, limit 3.50 ns, 0 pins over
   PASS utilization: 44.5% (73865 cells, 547979 um2 on 1232424 um2 of rows; target 44%)
   PASS scan/chains: 8 chains of 737, 738, 738, 744, 738, 738, 738, 114 flops
   own checks: 4 passed, 0 failed

The release meets every target of the specification in all three
revisions. It is not signed off as a whole, because ``signoff/pending``
keeps the global-route overflow of ``congestion-1`` and the monitor's
blindness to a pi/8 phase offset.
