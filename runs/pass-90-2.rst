pass-90-2: the speed grade closed, SRAM inputs buffered and the outline at 44%
==============================================================================

This record takes the 90 MHz speed grade (``burwell_vd_90``) from its first
full pass (``pass-90-1``, run 5) to a layout that sign-off passes. The RTL
is frozen at ``2dea8d3`` and did not change. Each layout is the whole flow
from the netlist (``make burwell_vd_90``, eight threads, about twelve
minutes on this machine), the trials ran in scratch copies of the
repository, and the layout that closes was built again from the commit
that holds its settings and gave the same DEF byte for byte. Slacks are the
flow's own unless a line names sign-off.

Antennas at the SRAM inputs
---------------------------

**The disagreement.** Run 5 of ``pass-90-1`` was laid out again here and gave
the same four violations. Sign-off's antenna check is the open tool's
``check_antennas`` on the final DEF with the technology LEF, the cell LEF
and the run-time SRAM LEF copies, whose input pins carry ``ANTENNAGATEAREA
0.06``. The router's own check was run on the same four views. Both take the
gate area of 0.06 um2 for the SRAM pin, and both apply the technology LEF's
met4 rules: a side-area ratio of 400 with no diffusion on the wire, raised
by the diffusion area connected to it along ``ANTENNADIFFSIDEAREARATIO PWL (
( 0 400 ) ( 0.0125 400 ) ( 0.0225 2609 ) ( 22.5 11600 ) )``. Neither has a
cumulative rule on sky130 (their reports give it as 0.00, not checked).
They differ in what they join to the SRAM pin. For ``net5046``, driven by
``rebuffer5046`` (a ``buf_6``) and loaded by ``din0[8]`` of SV3 and by
``antload217``, a load gate that the router's own repair had added, the
open tool reports:

.. code-block:: text

   Pin:   u_traceback.u_survivor_3.u_macro/din0[8] (sky130_sram_1kbyte_1rw1r_32x256_8)
     Layer: via3
       Partial area ratio:    1.33
       Required ratio:    6.00 (Gate area)
     Layer: met4
       Partial area ratio: 1110.04
       Partial area ratio: 5983.73
       Required ratio:  400.00 (Side area) (VIOLATED)

and the router's check, on the same DEF and LEF views:

.. code-block:: text

   Pin:   antload217/A (sky130_fd_sc_hd__buf_1)
     Layer: met4
       Partial area ratio:  261.23
       Partial area ratio: 1406.63
       Required ratio: 3134.60 (Side area)
   Pin:   u_traceback.u_survivor_3.u_macro/din0[8] (sky130_sram_1kbyte_1rw1r_32x256_8)
     Layer: met4
       Partial area ratio:  261.23
       Partial area ratio: 1406.63
       Required ratio: 3134.60 (Side area)

Both see about 67 um2 of met4 on the net (1110.04 x 0.06 in the open tool,
261.23 x (0.06 + 0.1965) in the router). The router joins the macro pin to
the rest of the net, so it divides by the gate area of both loads and
credits the driver's 1.3365 um2 of diffusion, which allows 3,134.6. The
open tool judges the pin on the part of the net that it finds at the pin:
here only the two via3 cuts under it and no diffusion, so it divides by the
pin's 0.06 um2 and allows the bare 400. On this net the route steps between
met3 and met4 several times near the pin, as the router's repair left it.
The open tool read 157 of the 678 layer entries of run 5's 578 SRAM input pins without
diffusion (address, chip-select, write-enable, mask and a few data pins);
153 of them stayed under 400, and four did not. It credited the driver on
the rest (allowances of 2,736 to 4,220).

So the gate-area entries do make the router count the SRAM pins (they are in
its report), but under its reading the nets are within their allowance, and
its repair has nothing to act on. The flow cannot take the pins from
sign-off's report, and any net that ends at a macro pin after a long route
depends on which reading applies.

**The fix.** Every SRAM input but the clocks now gets a ``buf_4`` in the
nearest row across the halo from its pin (``place(sram_input_buffer)``,
placement, after the spare cells and before the repairs), 558 pins of the
ten macros. The buffer and its stub are ``dont_touch``, so the repairs and
the tree leave them as placed. The long route from the distant driver now
ends at the buffer's input, a cell gate that both checks judge alike and the
router repairs, and the macro pin sees only the stub, driven by 0.891 um2 of
diffusion. The clock pins keep the macro branches of the tree, whose last
buffer already stands at the macro. A limit on the met4 length of the nets
would have needed a per-net layer rule that the flow does not have, and a
diode at each pin would still leave the long run, which is what the open
tool does not credit.

At placement 398 buffers stand 40 to 60 um from their pins (Manhattan, cell
to pin). The other 160 are 120 to 378 um away: the write ports of the
parallel-transition macros face the outer channel, which has no rows, and
the side pins face the channels between macros. Those stubs run along the
channel on met3 and met2 and reach the pin by a short met4 landing.

On the closed layout the open tool's check finds 0 net and 0 pin
violations. Of the 578 SRAM input pins in its report, the closest to its
allowance is ``din0[9]`` of SV2 at 1,296.40 against 2,956.40 (44%); the 41
pins that it judges without diffusion have side-area ratios of 33.60 at
most, against 400. Sign-off's antenna check passes, and the
``burwell_vd_90:antenna`` row left ``signoff/pending``.

The outline at 44%
------------------

The outline is now sized from the frozen netlist's routed cell area of run
5 (812,041 um2, every cell but fill) at the base's utilization of 44%
(``floorplan(routed_area)``). The floorplan keeps the aspect ratio, the
macro rows, channels, halos and margins, so the added area goes to the core
width and height together: the die grows from 2,817.96 x 1,768.00 um to
2,833.60 x 1,776.16 um, and the band between the macro rows, where the ACS
array and the front end sit, takes all of it. The columns grow from 131.9 to
133.1 um and the band by 8.2 um; the congestion map of run 5 and of the
closing layout puts the demand in the array, most of it in its eastern
columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 of ``pass-90-1``
     - Closing layout
   * - Die
     - 2,817.96 x 1,768.00 um, 4,982,153 um2
     - 2,833.60 x 1,776.16 um, 5,032,927 um2 (goal: at most 5,071,000)
   * - Rows (area left by macros and halos)
     - 1,795,455 um2 planned
     - 1,853,763 um2
   * - Routed cell area, every cell but fill (own check)
     - 812,041 um2
     - 813,831 um2 (113,576 cells)
   * - Utilization (own check, target 44%)
     - 45.0%
     - 43.9%
   * - ACS columns
     - 8 of 131.9 um
     - 8 of 133.1 um

The routed area rose by 1,790 um2 with the 558 buffers (4,190 um2) and
fewer repair buffers on the shorter nets.

The global route
----------------

The figure is the router's count after the repairs on the global route
(``GRT-9010``), the state that detailed routing starts from. Three attempts
followed the outline, each with the changes that the one before pointed
to.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Over the adjusted capacity after the repairs
     - Where
   * - ``route-8`` (base)
     - released layout
     - 5 tracks on 5 edges
     - south end of the middle columns
   * - Run 5 of ``pass-90-1``
     - first pass
     - 51 tracks on 49 edges
     - the array's middle band (x 1,000 to 1,400 um), a few at SV3's top edge
   * - A
     - outline at 44%, SRAM input buffers
     - 82 tracks on 65 edges
     - horizontal: 26 edges in the south of column 7, 24 in the halo above SV3, 7 in the channel west of SV4; vertical: 4 in column 7, 2 west of SV4; 2 in column 4
   * - B
     - as A, layer adjustments measured again on A's detailed routes
     - 140 tracks on 121 edges
     - horizontal: 50 in the south of column 7, 42 above SV3, 11 west of SV4, 10 in columns 4 to 6
   * - C
     - as B, front end 530 um, columns 136.8 um
     - 373 tracks on 368 edges
     - horizontal, spread over the middle and south of columns 2 to 7, and 80 above SV3

A moved the overflow from the array's middle band to its south-east corner.
The edges there carry 175 routes from the repair buffers to the new SRAM
input buffers of SV3 and SV4, which now end in the rows at the halo's edge
rather than at the pins inside it, among the through routes from the array
to the back end that pass between SV3's and SV4's halos
(``scripts/overflow_edges.tcl`` on A's database, 65 edges, every reported
net found on the guides). The middle band, where the broadcast fence sits,
has no overflowing edge in A, so the fence was left as it is.

For B the share of each layer's tracks that A's detailed routes fill was
measured over the ACS array (``scripts/track_usage.py``, x 565 to 1,630 um,
y 503 to 1,273 um), as for run 3:

.. code-block:: text

   met1: 17348 gcells with wire, share of tracks filled: median 0.40, 99th percentile 0.59, 99.9th 0.64, most 0.69
   met2: 17328 gcells with wire, share of tracks filled: median 0.53, 99th percentile 0.83, 99.9th 0.95, most 1.00
   met3: 17359 gcells with wire, share of tracks filled: median 0.65, 99th percentile 0.98, 99.9th 1.06, most 1.16
   met4: 17205 gcells with wire, share of tracks filled: median 0.76, 99th percentile 1.39, 99.9th 1.52, most 1.60

By the same rule (hold back one minus the 99.9th percentile) that gives
0.36, 0.05, 0 and 0 on met1 to met4, against 0.34, 0.10, 0 and 0 from run 3.
Almost all of the overflow lies on horizontal edges whose met1 share the new
figure holds back further, so B's count rose. The detailed routes fill
little more of met1 than before (64% against 66%), which the cells' own
met1 limits.

C gave the array the front end's room, since the front end's gcells were
the least used of the band at placement (73% horizontal and 69% vertical on
average, against 86% to 97% in the columns). Narrower by 30 um, the front
end crowded the west columns, and the overflow spread over the middle of
the array.

The closing layout is A, with the run-3 adjustments. Its 82 tracks on 65
edges, against 51 in run 5 and 5 in ``route-8``, go beside the base's
figure in the ``global_route_overflow`` row of ``signoff/pending``. Detailed
routing ended with 0 violations in A, B and C. What limits it is the
demand in the array's south-east corner, where the routes to SV3's and
SV4's inputs meet the traffic to the back end, and met1, which the detailed
router fills to 64% at most in the array.

Timing and clocks
-----------------

The layout needed no fix after routing: the routed repair stage of the flow
(``flow/eco.tcl``) left setup at +0.37 ns and hold at +0.04 ns on its own
estimate, and the final extraction gives +0.54 and +0.10 ns. Sign-off
agrees within 5 ps.

.. list-table:: Sign-off of the closing layout (commit ``36abd42``'s settings)
   :header-rows: 1

   * - Figure
     - Run 5 of ``pass-90-1``
     - Closing layout
   * - Setup, functional mode, ss 1.60 V 100 C
     - +0.548 ns
     - +0.540 ns
   * - Hold, ff -40 C 1.95 V (tt +0.201, ss +0.392)
     - +0.081 ns
     - +0.102 ns
   * - Setup, shift mode, slow corner
     - +8.202 ns
     - +8.231 ns
   * - Port skew, clock-pin slew (typical)
     - 0.385 ns, 132.6 ps
     - 0.365 ns, 135.1 ps
   * - Mean clock arrival, ``clk``, slow corner
     - 2.857 ns
     - 2.870 ns
   * - Static IR drop
     - 0.58% (10.46 mV)
     - 0.56% (10.16 mV), see below
   * - Power on the workload, typical corner
     - 295.1 mW
     - 296.8 mW
   * - Antennas
     - 4 SRAM input pins
     - none
   * - DRC, router, LVS, electrical
     - 0, 0, clean, 19 of 19
     - 0, 0, clean, 19 of 19

The tree has three roots, 51 arms and 69 taps and macro branches, and the
skew groups took 302 clock delay cells. Our own checks
(``make burwell_vd_90-checks``, run in the scratch copy whose final DEF is
byte for byte this one) give the latest clock pin at 3.369 ns
(``u_branch_metric.stage2_sum[1195]``, limit 3.5 ns), and every capture
register ahead of its macro by 0.222 ns or more (SV4). The skew groups keep
a residual of 0.539, 0.526 and 0.510 ns (acs_array, branch_metric,
monitor) over the planned 0.45 ns, measured derated at the tree, and every
endpoint of the three groups meets there: 1,845, 397 and 238 endpoints,
worst +1.154, +1.048 and +3.491 ns (``reports/cts/skew_groups_slack.rpt``).

``make burwell_vd_90-acs-unit-timing`` still fails as before; the model of
the unit alone was not changed.

Tests and scripts
-----------------

The speed grade's own bench has five runs now, each seen to fail on
hand-made mutants in scratch copies:

.. list-table::
   :header-rows: 1

   * - Run or check
     - What it adds
     - Mutants that fail it
   * - ``window_result``
     - reads ``RESULTS``, ``STATUS`` and ``GROWTH0`` to ``GROWTH2`` over the ring after each status toggle, with the first ring edge after the toggle at 16 phases of the ring period (1.25 to 38.75 ns), 64 windows, and checks growth, flag, count and sticky bit against the cases' window data
     - result 8 cycles after the flip (88.9 ns): 41 errors at phases 0 to 3; 11 cycles: all 64 windows stale; toggle one cycle late: 8 errors; 7 cycles (77.8 ns) passes
   * - ``read_clear_check`` (bound into the traceback, every run)
     - read-to-write distance of the survivor memory every cycle from reset, the count's hold included
     - a read address offset only while the count holds, a read of the entry being written during the hold: both missed by ``a_read_clear``, both caught
   * - ``start``
     - 12 added pages whose start states at offsets 62, 63 and 64 differ
     - start one slot early: fails on the 12 added pages (passed before); one slot late still fails
   * - ``switch_phases``
     - generated bursts on which a switch at step 1, 2 or 3 gives three different word sequences
     - switch at step 1 and at step 3 both fail, with the step that the words show

Known weaknesses: the bound read check does not run in sign-off's mutant
builds (a flattened copy without the traceback) nor on a netlist; the start
case tells 62 from 63 only on the added pages; the window case's growth
stays below 256, so ``GROWTH1`` and ``GROWTH2`` are always 0; the verdict
"matches no step" of ``switch_phases`` was never triggered by a mutant.

The shift SDC of the speed grade set the resets' input delays twice; one
block is gone, and the routed layout timed with either file gives the same
report (worst setup +8.2019 ns, the same reset paths and totals). The skew
groups' endpoint listing is a procedure beside their balance, and the
released DEFs stay byte for byte as before (``make released-defs`` after
``make final eco1 eco2 eco3``). ``make acs-unit-timing`` is now ``make
burwell_vd_90-acs-unit-timing``.

Sign-off
--------

``signoff run signoff/burwell_vd_90.toml -j 6 --record`` on the closing
layout (built at commit ``acd720c``), run at ``7a9f57e`` with the pending
list as committed in ``36abd42``, every check in both modes, 54 minutes on a
loaded machine:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 820 s
   PASS  slack        45 of 45 items passed, 614 s
   PASS  electrical   19 of 19 items passed, 611 s
   PASS  power        4 of 4 items passed, 1775 s
   PASS  ir           2 of 2 items passed, 2003 s
   PASS  lvs          11 of 11 items passed, 2414 s
   PASS  drc          3 of 3 items passed, 3218 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS burwell_vd_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 22 checks passed too (lock, size, structure, design, grid,
crossings, placement, equiv, bench, parasitics, corners, coverage, rtl,
routing, macros, exceptions, constrained, clocks, sdc, gatesim, mutants).
The run wrote the speed grade's figures into ``runs/signoff.csv``, so later
runs compare against this layout. The supply feed points of that run (``signoff/burwell_vd_90.power.toml``)
were still those of the first pass's floorplan, 128 points a net with the
east ends at 2,816.36 um, so the top VPWR strap of the new outline had no
feed and the east points stood 17 um inside the straps' ends. It gave
0.56% (10.07 mV). The file was written again from the closing floorplan
(``make burwell_vd_90-power-sources``: 65 straps and 130 points a net, east
ends at 2,832.0 um), and the power and IR checks were run again on the same
layout: power 296.8 mW as before, IR drop 0.564% (10.16 mV), both passing.

The three goals are throughput (990 Mbit/s of at least 990), latency (209
cycles of at most 290) and the outline (5,032,927 um2 of at most
5,071,000).

Open
----

- Global route overflow: 82 tracks on 65 edges after the repairs, in the
  pending row beside the base's figure. Detailed routing is clean.
- The ACS unit's own timing check misses on its metric and pointer paths in
  the unit-alone model, while the placed array meets.
- The skew groups' residual stays 0.06 to 0.09 ns over the planned 0.45 ns;
  every endpoint meets.
- Stubs of the parallel-transition macros' write ports and of the side pins
  reach 120 to 378 um, because those pins face channels without rows; the
  open tool's check passes them with the stub's diffusion, and the short
  met4 landing keeps them far from the rule.
