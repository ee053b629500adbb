signoff-2: the whole sign-off run on the layout of route-2
==========================================================

This is ``signoff run signoff/burwell_vd.toml -D flow=build/flow2 --record``
on the layout that the flow of commit ``c0f5514`` builds: the read ports of
the parallel-transition macros turned to the band, the outline for 1.33
times the synthesized area, and the repair of slew and load after hold
repair. It took 43 minutes beside other runs and gives ``SIGNOFF PASS``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 8 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  bench        15 of 15 items passed, 234 s
   PASS  crossings    8 of 8 items passed, 255 s
   PASS  placement    4 of 4 items passed, 462 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  grid         7 of 7 items passed, 467 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  antenna      1 of 1 items passed, 554 s
   PASS  parasitics   3 of 3 items passed, 637 s
   PASS  electrical   19 of 19 items passed, 637 s
   PASS  slack        45 of 45 items passed, 639 s
   PASS  corners      12 of 12 items passed, 639 s
   PASS  macros       11 of 11 items passed, 764 s
   PASS  routing      6 of 6 items passed, 819 s
   PASS  rtl          6 of 6 items passed, 864 s
   PASS  constrained  19 of 19 items passed, 900 s
   PASS  clocks       16 of 16 items passed, 900 s
   PASS  sdc          21 of 21 items passed, 901 s
   PASS  exceptions   3 of 3 items passed, 901 s
   PASS  power        4 of 4 items passed, 926 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  gatesim      22 of 22 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1118 s
   PASS  lvs          11 of 11 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 2260 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS burwell_vd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss 1.60 V 100 C (tt, ff)
     - +0.171 ns (+4.547, +5.075)
   * - Hold slack, func, ff -40 C 1.95 V (tt, ss)
     - +0.099 ns (+0.176, +0.359)
   * - Setup slack, shift, ss
     - +10.629 ns
   * - Mean clock arrival of clk, ss / tt / ff
     - 3.37 / 1.84 / 1.21 ns
   * - Port skew, worst
     - 0.466 ns
   * - Clock-pin slew at tt, worst
     - 85.4 ps
   * - Power on the workload run (macros at 8 mW each, estimates)
     - 220.4 mW, of it 116.4 mW macros and 29.8 mW clock
   * - Static IR drop, fed at the met5 strap ends
     - 0.33% (5.9 mV) per rail
   * - Router violations, DRC markers
     - 0, 0 (KLayout deck; SRAMs as the kit's black boxes)
   * - Die, cell area
     - 2,686.9 x 1,686.4 um, 0.541 mm2 of cells
   * - Wire length, vias
     - 3.73 m (met1 1.13, met2 1.15, met3 0.84, met4 0.61), 503,234 vias
   * - Coverage, mutants
     - 100% of lines, 99.3% of branches, 30 of 30 and 20 of 20

The run wrote its figures to ``runs/signoff.csv`` for the record check of
later runs. Sign-off passes, but the design is not signed off, because our
own clock-tree check fails on this layout: insertion delay up to 3.894 ns
at the slow corner against the specification's 3.5 ns, on 2,399 clock pins
(``make own-checks``; ``route-2``). The scan shift, four-state and
floorplan checks pass, with chains of 737 and 738 flops (0 to 6) and 111
(7), and utilization 40.6%. Paths and power that involve the SRAMs rest on
typical-only views and are estimates.
