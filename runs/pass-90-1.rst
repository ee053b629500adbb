pass-90-1: the speed grade's first full pass, from synthesis to sign-off
========================================================================

This record follows the 90 MHz speed grade (``burwell_vd_90``) from its
first synthesis through five layouts to the sign-off of the last one. Each
layout is the whole flow from the netlist (``make burwell_vd_90``, eight
threads, about seven minutes), and the trials in a scratch copy ran the same
flow with one change each. Slacks are the flow's own at the slow corner,
with OpenRCX parasitics after the final stage, unless a line names
sign-off. Figures that touch the SRAMs rest on their typical views and are
estimates.

The RTL is that of commits ``28d48df`` to ``a83cab7`` with the page flag
copied per butterfly group (``2dea8d3``); synthesis gives 71,751 cells
(sign-off's count) and a scan netlist of 661,238 um2 (``synth-90-1``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement (ns)
     - Global route, after the repairs
     - Final setup / hold (ns)
     - Latest clock pin (ns)
     - Found by sign-off or the open antenna check
   * - 1
     - first pass: outline from 790,000 um2, front end 560 um, columns 131.9 um, broadcast registers in one met3 band at mid-height, decision registers in their columns, repair with 0.45 ns in hand and again on the global route's wires
     - +0.82
     - 132 edges, 134 tracks
     - +0.47 / +0.10
     - 3.631 (SV2's clock pins)
     - 2 antenna violations at SRAM inputs
   * - 2 (trials)
     - as 1 without the repair on the global route's wires, front end 490 um (columns 137.4 um) and 560 um (131.9 um)
     - -0.79 and -1.01 (-1.24 and -1.46 with the skew)
     - not routed
     - 
     - 
     - 
   * - 3
     - survivor read-data registers fenced between each macro and the core edge
     - +0.63
     - 166 edges, 167 tracks
     - +0.58 / +0.11
     - 3.317
     - 49 SRAM read pins over their 27.56 fF (electrical)
   * - A (trial)
     - as 3, broadcast fence three met3 bands tall
     - +0.44
     - 140 edges, 140 tracks
     - 
     - 
     - 
   * - B (trial)
     - as A, global-route layer adjustments measured on run 3's detailed routes
     - +0.44
     - 22 edges, 22 tracks
     - 
     - 
     - 
   * - 4
     - as B, read-data registers moved under their macro after placement instead of fenced
     - +0.74
     - 42 edges, 43 tracks
     - +0.56 / +0.09
     - 3.603 (232 pins over, the front end's taps)
     - 2 antenna violations at SRAM inputs
   * - 5
     - as 4, taps and level buffers at 150 and 160 fF
     - +0.74
     - 49 edges, 51 tracks
     - +0.55 / +0.08
     - 3.348
     - 4 antenna violations at SRAM inputs

Placement is read with ideal clocks, once as is and once with the planned
derated skew of 0.45 ns taken off every ``clk`` endpoint. In runs 1, 3, 4
and 5 every endpoint meets with the skew taken off, against the target of
-0.56 ns. Detailed routing ended with no violation in every routed run, and
the router's own check found none.

What each run found
-------------------

**The front end spilled (trials 2).** At the plan's 490 um the front end holds
the branch metric unit, which grew to 269,000 um2 (plan: about 235,000), at
about 73% of its rows. The placer's target of 0.5 pushed a third of its
registers into the channels between the macros and along the back end, and
the worst placed path ran 2.4 mm from ``stage1_m2a`` to ``stage2_sum``. The
front end now takes 560 um and the columns 131.9 um (at least 128 um), and
the units fill 33.8% of their columns in the first pass.

**The placement estimate ran short (trials 2).** With the 560 um front end,
repair at placement reached +0.52 ns on the placement's wires, and the
global route's wires then gave -1.01 ns. The speed grade's repair now keeps the planned skew in hand
(``place(repair_margin)``) and repairs again on the global route's wires
(``place(route_repair)``). That took the placed slack to +0.82 ns.

**A stray capture register stretched a macro's clock branch (run 1).** Two of
survivor 2's 32 read-data registers lay at the north edge, 1.7 mm from the
macro, and its clock branch drove 3,081 um of wire (662.8 fF) to a latest
pin of 3.631 ns. A fence under each survivor macro (run 3) brought the
latest pin to 3.317 ns but kept the repair buffers of the read data out of
those rows, and sign-off found 49 read pins over their 27.56 fF (up to
51.8 fF). From run 4 on, the flow moves only the registers that the placer
left elsewhere (7) under their macro before the repairs.

**Overflow.** The released overflow lay on horizontal met3 edges in the south
band of the middle columns (``congestion-2``). Here 103 of run 3's 167 tracks
were vertical, in the array's middle band, where the 112 broadcast wires
left a fence one band tall and every column carried its share up and down.
A fence three bands tall took it to 140. The layer adjustments were then
measured on run 3's detailed routes with ``scripts/track_usage.py`` over the
array, as ``congestion-1`` did for the base: the router filled 66% of the
met1 tracks, 90% of met2, and all of met3 and met4 (107% and 150%, with
off-track wires) in the 99.9th percentile of gcells, with no violation. The
global route now keeps back 34%, 10%, 0 and 0 (base: 26%, 22%, 5%, 10%), and
the overflow after the repairs went to 22 to 51 tracks from run to run,
against 5 in ``route-8``. It stays in ``signoff/pending``.

**The front end's clock (run 4).** The arms that reach the front end run about
1.7 mm from the foot of the clock pin and carry 425 fF of mostly wire, and
their taps then see a slew of 0.67 ns. With the base's loads the latest
register came to 3.603 ns. Lighter taps (150 fF) and levels (160 fF) grow
the tree in width: 55 taps and 170 level buffers against 36 and 135, and its
43 arms hang on three roots of 118.4, 118.4 and 102.6 fF, the third root
that the plan expected. The latest pin is then 3.348 ns.

**Antennas.** The open tool's antenna check, which is sign-off's, finds two
to four SRAM input pins (``din0``, ``addr1``) over the side-area rule on
met4 in runs 1, 4 and 5, at ratios of 6,000 to 15,000 against 400. The
router's own check finds none on the same DEF and LEF views, so its repair
never sees them. Run 3's layout had none. This stays open (see below).

Run 5
-----

Run 5 is the layout that sign-off judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,817.96 x 1,768.00 um, 4,982,153 um2, 1.59:1
   * - Front end, columns
     - 560 um, eight columns of 131.9 um from x = 565 um, y 503 to 1,235 um
   * - Scan chains
     - 1,122, 1,122, 1,122, 1,123, 1,122, 1,122, 1,123 and 115 flops
   * - Clock tree
     - 3 roots (118.4, 118.4 and 102.6 fF), 43 arms, 55 taps, 170 level buffers, 266 skew-group delay cells
   * - Placement
     - +0.74 ns, every endpoint meets with 0.45 ns of skew taken off
   * - Final setup / hold (flow)
     - +0.55 / +0.08 ns
   * - Detailed route
     - 0 violations
   * - Skew groups after the tree (derated, no common path credited)
     - ACS array 0.546 ns, branch metric stage 3 to 4 0.517 ns, monitor stage 1 to 2 0.517 ns; every endpoint of the three groups (1,851, 392 and 232) meets, worst +0.92, +1.07 and +2.77 ns (``reports/cts/skew_groups_slack.rpt``)
   * - Global route
     - 51 edges and 52 tracks over the adjusted capacity, 49 and 51 after the repairs
   * - Own checks
     - 4 of 4: scan shift through the eight chains, four-state run, clock check (latest pin 3.348 ns at ``u_branch_metric.stage4_metric[212]``, every macro's capture registers 0.223 ns or more ahead of it), floorplan check (utilization 45.0%, 812,041 um2 on 1,806,287 um2 of rows)

The skew groups keep a residual over the planned 0.45 ns, because with the
5% derates that leaves about 0.18 ns between nominal arrivals and the
fastest delay cell takes 0.27 ns. The paths of those groups still meet by
0.9 ns or more.

Sign-off
--------

``signoff run signoff/burwell_vd_90.toml -j 6 --record`` on run 5, every
check in both modes, 34 minutes:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 326 s
           fail nets: 4 nets break an antenna rule: net5046 on met4 at u_traceback.u_survivor_3.u_macro/din0[8] (ratio 5983.73, at most 400.00), net5254 on met4 at u_traceback.u_survivor_2.u_macro/addr1[6] (ratio 6441.47, at most 400.00), ...
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  bench        16 of 16 items passed, 476 s
   PASS  electrical   19 of 19 items passed, 496 s
   PASS  slack        45 of 45 items passed, 497 s
   PASS  coverage     3 of 3 items passed, 663 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  gatesim      24 of 24 items passed, 1524 s
   PASS  lvs          11 of 11 items passed, 1534 s
   PASS  mutants      2 of 2 items passed, 1633 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2014 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL burwell_vd_90 (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, size, design, structure, grid, placement,
parasitics, corners, crossings, macros, constrained, clocks, exceptions,
sdc, routing, rtl and power. The run wrote the speed grade's figures into
``runs/signoff.csv`` for the record check of later runs. The antenna item
went into ``signoff/pending`` after this run (key
``burwell_vd_90:antenna``), and ``signoff run ... --only antenna`` on the
same layout then ended ``open: antenna``.

.. list-table:: Sign-off figures of run 5
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, functional mode, ss 1.60 V 100 C
     - +0.548 ns
   * - Hold, ff -40 C 1.95 V
     - +0.081 ns
   * - Setup, shift mode, slow corner
     - +8.202 ns
   * - Mean clock arrival (the ports' reference), slow corner
     - 2.857 ns
   * - Port skew, clock-pin slew (typical)
     - 0.385 ns, 132.6 ps
   * - Throughput, latency (workload at 11.111 ns)
     - 990 Mbit/s, 209 cycles
   * - Static IR drop, VPWR
     - 0.58% (10.46 mV)
   * - Power, workload
     - 295.1 mW
   * - Cells synthesized, placed; cell area
     - 71,751; 88,273; 781,444 um2
   * - Wire
     - 6.11 m, 0 router violations, 0 DRC markers

Earlier sign-off runs judged runs 1 and 3. Run 1 failed antenna (2 nets),
coverage and mutants (the coverage and mutant builds of the speed grade's
bench did not compile a fork in the switch case; the case now does without),
and the record. Run 3 failed only electrical (the 49 read pins above).

Open
----

- Antenna: four SRAM input pins. The router's antenna check does not see
  them on the same views, so a stage of our own must take the pins from the
  open tool's check and repair them (a diode alone lifts the rule only to
  about 2,800 at these drivers, so the long met4 run must also be cut).
- Global route overflow: 51 tracks on 49 edges after the repairs against 5 in
  ``route-8``; detailed routing is clean.
- The ACS unit's own timing check (``make acs-unit-timing``) still fails on
  its metric and pointer paths in the unit-alone model (-0.087 and
  -0.156 ns); the placed array meets.
- Not run: a second detailed-route measurement of the layer adjustments.
  The hand-off views were built (``make burwell_vd_90-views``) but not
  checked against a top level.
