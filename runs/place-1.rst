place-1: floorplan and placement of the full netlist
====================================================

Fourteen placements of the first full netlist (47,592 cells, 5,275
registers) found the floorplan that the flow now builds. Overflow counts
global-route tracks over the adjusted capacity (met1 0.45, met2 0.35, met3
and met4 0.1 kept back for pin access). Slack is at the slow corner with
ideal clocks, 5% derate and 0.4 ns uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS (ns)
     - TNS (ns)
   * - 1
     - halo 20 um, fenced 112 um columns, density 0.55
     - 46,789
     - -2.32
     - -260
   * - 2
     - halo 40 um (the channel width), outline from the exact keep-out union
     - 23,118
     - -1.51
     - -109
   * - 3
     - ACS units fenced and fixed in a first pass, columns opened for the rest
     - 1,317
     - -0.29
     - -1.01
   * - 6
     - first pass at the units' own fill, array capped at that fill plus 10
       points
     - 194
     - -0.03
     - -0.03
   * - 9
     - timing-driven global placement
     - 2,890
     - -0.72
     - -12.1
   * - 14
     - plain passes, spare groups, spare flops on their domain's clock
     - 123
     - -0.06
     - -0.07

Run 1 put logic in the thin strips between the macro halos and the core
edge, and the monitor's 832-bit input was shut out of the fenced columns,
which made a hot spot of 936% east of the array. A halo equal to the channel
width moved the logic into the band, and fencing the units only while they
are placed, then fixing them and opening the columns, let the monitor tree,
the decision registers and the broadcast buffers sit among them (run 3).
Capping the array's density at its own fill plus ten points spread the
loop wiring (run 6). A tighter cap or a wider array gave more total demand
and more overflow (runs 7 and 8).

Timing-driven global placement added 17% of area and twenty times the
overflow (run 9), so placement runs without it and the repairs do the timing
work. The last run meets the placed-timing target of the trial netlist (WNS
-0.63 ns or better) with -0.06 ns.

The ACS columns use about 84% of their horizontal and 89% of their vertical
tracks (review finding 5). The 123 tracks of overflow left in run 14 lie in
the lower middle of the array, next to the write pins of SV2 and SV3, and
every edge there still has free physical tracks. Detailed routing later
closed with no violation (run records of the routed design).
