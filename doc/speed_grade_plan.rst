Burwell-VD 90 MHz speed grade plan
==================================

The 90 MHz speed grade, ``burwell_vd_90``, is Burwell-VD on a 90 MHz core
clock (11.111 ns, the 360 Msym/s channel rate divided by four). It decodes
exactly as the erasure-switch revision (``eco3``) does: erasures on
``in_erase``, the sticky status bit and ``ERASE_EN`` in ``WINDOW`` bit 4,
reset 0. Unlike the three changes it is not built on a released database.
It has RTL of its own and is laid out from synthesis on, with its own
outline. Ports, registers, pins and edges stay as they are, so the interface
description holds for it, apart from the cycle counts and times given below.

Its limits stand in the locked file ``signoff/burwell_vd_90.limits.toml``,
which the speed grade's sign-off configuration ``signoff/burwell_vd_90.toml``
includes, as the base's configuration includes ``burwell_vd.limits.toml``.
Ring clock, scan shift clock, port budgets in nanoseconds, insertion,
utilization, outline ratio, layers, IR drop and scan are those of the base.
These differ:

.. list-table::
   :header-rows: 1

   * - Target
     - Base and changes
     - Speed grade
   * - Core clock
     - 12.5 ns
     - 11.111 ns, 0.4 ns setup uncertainty
   * - Scan shift port budgets (share of the 50 ns shift period)
     - 40% in, 45% out
     - 45% in, 50% out
   * - Throughput
     - 880 Mbit/s
     - 990 Mbit/s at least
   * - Cells
     - 76,000 at most
     - 100,000 at most
   * - Die area
     - 4,425,000 um2 at most
     - set at the speed grade's own RTL freeze

The shift budgets follow the functional ones. Both limits files give the
shift-mode port budget as the share of the core period that the functional
budgets take: 5.0 / 12.5 = 40% and 5.6 / 12.5 = 45% for the base, and
5.0 / 11.111 = 45% and 5.6 / 11.111 = 50% for the speed grade. The shift
period stays 50 ns, so the budgets grow from 20 to 22.5 ns in and from 22.5
to 25 ns out (see "Ports and crossings").

Throughput stays at one 4D symbol per cycle, 11 bits in 11.111 ns, which is
990.0 Mbit/s. Latency grows from 206 to 209 cycles (see "Latency"), against
the limit of 290.


What fails at 11.111 ns
-----------------------

A path fails at 11.111 ns if its setup slack at 12.5 ns is under 1.389 ns,
since every bound that moves (period, crossings) shrinks by that much and the
port budgets stay in nanoseconds. We timed the four released layouts as
sign-off timed them in the release run (``release-3``): its final database,
slow-corner OpenRCX SPEF and effective functional SDC, slow Liberty with the
typical SRAM views, 5% OCV. ``scripts/slack_groups.tcl`` lists every
endpoint under 1.389 ns, stops unless its worst slack matches the run's
report, and groups the paths by the units at both ends and by cause. A path
is put down to the first cause that alone covers its shortfall at 11.111 ns:

1. SRAM access, for a path that starts or ends on a macro pin.
2. Clock, when the launch clock arrives later than the capture clock by at
   least the shortfall.
3. Long wires, when the path spans 500 um or more (four ACS columns) and the
   delay of its buffers, inverters and nets covers the shortfall.
4. Logic depth, for the rest.

The table is that of ``eco3``, whose function the speed grade carries
(``release-3`` sign-off timing, slow corner). Slack is at 12.5 ns, and the
last column is the same path at 11.111 ns. Skews in this plan are
launch-after-capture clock arrivals as sign-off reports them, with the 5%
OCV derate and without a common path to credit, since the launch and capture
leaves of these paths hang on different roots.

.. list-table:: Paths under 1.389 ns, ``eco3``
   :header-rows: 1

   * - From, to
     - Cause
     - Paths
     - Worst path
     - Slack (ns)
     - At 11.111 ns
   * - ACS array, ACS array
     - long wires
     - 145
     - ``g_state[62]`` ``metric[0]`` to ``acs_decision[63]``, 543 um, 2.22 ns in buffers, inverters and nets, 0.75 ns skew
     - +0.158
     - -1.231
   * - ACS array, ACS array
     - logic depth
     - 120
     - ``g_state[62]`` ``metric[0]`` to a pointer of unit 2
     - +0.223
     - -1.166
   * - ACS array, ACS array
     - clock
     - 54
     - ``g_state[52]`` ``metric[1]`` to unit 14, 0.96 ns skew
     - +0.482
     - -0.907
   * - Branch metric, ACS array
     - logic depth
     - 199
     - ``stage5_metric[28]`` to ``acs_decision``
     - +0.109
     - -1.280
   * - Branch metric, ACS array
     - long wires
     - 413
     - ``stage5_metric[20]`` to ``acs_decision``, 949 um, 2.69 ns in repeaters
     - +0.164
     - -1.225
   * - Branch metric, ACS array
     - clock
     - 79
     - ``stage5_metric[60]`` to unit 58
     - +0.704
     - -0.685
   * - Branch metric, branch metric
     - long wires
     - 106
     - ``stage3_metric_min[1]`` to ``stage4_metric[17]``, 1,279 um
     - +0.158
     - -1.231
   * - Branch metric, branch metric
     - logic depth
     - 292
     - the same pair of registers by another bit, mostly stage 1 to stage 2
     - +0.255
     - -1.134
   * - Branch metric, branch metric
     - clock
     - 453
     - ``stage2_metric`` to ``stage3_q``, 0.93 ns skew
     - +0.467
     - -0.922
   * - ACS array, monitor
     - long wires
     - 41
     - ``g_state[54]`` ``metric[1]`` to ``stage_1[13]``, 744 um, 3.98 ns in repeaters
     - +0.403
     - -0.986
   * - ACS array, monitor
     - logic depth
     - 15
     - to ``stage_1[10]``
     - +0.719
     - -0.670
   * - ACS array, monitor
     - clock
     - 36
     - to ``stage_1[4]``
     - +0.742
     - -0.647
   * - Monitor, monitor
     - logic depth
     - 9
     - ``sum[0]`` to ``status_flag``
     - +0.755
     - -0.634
   * - Monitor, monitor
     - clock
     - 15
     - ``stage_1`` to ``stage_2``
     - +0.935
     - -0.454
   * - Symbol metric, branch metric
     - logic depth
     - 38
     - ``stage2_metric2[0]`` to ``stage1_m2a``
     - +0.503
     - -0.886
   * - Symbol metric, branch metric
     - clock
     - 4
     - to ``stage1_symbol_min``
     - +1.201
     - -0.188

That is 2,019 endpoints (one more, 2,020, under 1.39 ns), all on ``clk``.
The base has 2,007 (worst +0.160 ns), ``eco1`` 2,017 and ``eco2`` 2,018, in
the same sixteen groups within a few paths and 30 ps. The long-wire measure
counts every buffer and inverter on the path with the net delays. On the
first row that is 2.22 ns, of which 1.29 ns are the three ``buf_6``
repeaters of the broadcast and of the decision wire, and the rest the unit's
own inverters (see the loop table below). No path fails by SRAM access, at a
port, across a crossing or at a clock gate:

.. list-table:: Other checks of ``eco3`` at 11.111 ns (``release-3``, slow corner)
   :header-rows: 1

   * - Check
     - Worst slack at 12.5 ns
     - At 11.111 ns
   * - SRAM read data to its capture register (falling-edge launch, loses half the difference)
     - +3.646
     - +2.95 (estimate, typical SRAM views)
   * - Into an SRAM (address, write data)
     - +4.310
     - +2.92 (estimate)
   * - Demodulator inputs, scan inputs
     - +5.150
     - +3.76
   * - Framer outputs
     - +5.252
     - +3.86
   * - ``scan_out[0]`` in the functional mode
     - +2.444
     - +1.06
   * - Resets, bounded to one core period
     - +2.741
     - +1.35
   * - Configuration crossing, one core period
     - +10.337
     - +8.95
   * - Status crossing, one core period
     - +9.978
     - +8.59
   * - Clock gate enables
     - +5.570
     - +4.18
   * - Reset recovery at the ACS registers
     - +1.871
     - +0.48

The adders and comparators on the failing paths are mostly chains of full
adders. A full adder's carry arc takes 0.72 to 0.77 ns (``fa_2``) and 0.88
to 0.95 ns (``fa_1``) on these paths. Synthesis ripples only the low bits
of the short ACS adders and looks ahead over the rest, but the 14-bit 2D
sums at the entry of the branch metric unit ripple over ten bits (8.85 ns).
Most paths also carry 0.5 to 1.06 ns of clock skew from a gated leaf that
arrives late into an ungated leaf that arrives early.


Add-compare-select unit
-----------------------

The recursion stays at one step per cycle, so the unit's own path must get
shorter. Today a unit adds the branch metrics to the eight predecessor
metrics, compares the candidates in pairs, selects the pair winners, compares
them all-pairs, and selects again. The pair compare waits for the add. We
take it off that path with branch-metric differences that the branch metric
unit forms a cycle early.

For the pair of branches 2i and 2i + 1 of a state with parity bit n5 the two
subsets are 4i + n5 and 4i + 2 + n5, so the pair's branch-metric difference

.. code-block:: text

   D(i, n5) = BM(4i + 2 + n5) - BM(4i + n5)        i = 0 to 3

does not depend on the state. Branch metrics are clipped at 15, so D lies in
-15 to 15, and it is held in 6 bits. The branch metric unit forms the eight
values in its last stage, beside ``bm_metric``, and registers them as
``bm_difference[47:0]`` (see "Branch metric pipeline"). The upper candidate
of pair i wins when the lower one is greater:

.. code-block:: text

   upper_wins[i] = ((PM(2i+1) - PM(2i) + D(i, n5)) mod 128) >= 64

The unit forms this sign with a carry-save row of seven full adders (the
upper metric, the inverted lower metric and D sign-extended to 7 bits), a
carry of 1 into bit 0 for the negation, and a parallel-prefix carry into
bit 6 in three levels. The candidate adders run beside it and are written as
7-bit prefix adders, so that each candidate is ready before its select. The
modulo rule is the same as today's, because the pair's candidates differ by
at most 45 (specification, "Path metrics and the modulo bound"), so the
decisions, metrics and pointers are those of the released unit bit for bit.
The six compares of the pair winners, the select, the decision bits and the
pointer path stay as they are. Synthesis already builds each winner compare
in 1.79 ns on the worst path, so a rewrite would gain little.

Loop delay
~~~~~~~~~~

The worst loop path of ``eco3`` runs from ``g_state[62]`` ``metric[0]``
through unit 21 to ``acs_decision[63]`` (+0.158 ns). We read it cell by cell
from the ``release-3`` sign-off data (final database, slow SPEF, effective
SDC, 5% OCV) with the loads and slews of every stage, and split it where
each step ends:

.. list-table:: Worst loop path of ``eco3``, slow corner (``release-3``)
   :header-rows: 1

   * - Step
     - Cells, load
     - Delay (ns)
   * - Clock to Q
     - ``sdfrtp_4``, 144.8 fF of broadcast wire and loads, 0.41 ns slew
     - 1.331
   * - Broadcast repeater into the unit
     - ``buf_6``, 48.9 fF, 7 loads, wire 0.061
     - 0.512
   * - Candidate add and pair compare, merged by synthesis
     - 2 gates, three ``fa_2`` carries (0.72, 0.75, 0.77), 6 lookahead gates, ``xnor2_1`` into 20.4 fF
     - 4.313
   * - Pair select drive
     - ``inv_2``, 24.2 fF, 7 loads
     - 0.396
   * - Pair select mux and its output drive
     - ``nand2``, ``o21ai``, ``inv_2`` into 36.5 fF
     - 0.583
   * - Winner compare
     - 7 gates, ending in ``xor2_2``
     - 1.788
   * - Select of the winner
     - ``nor3``, ``buf_6`` (33.9 fF), ``and2_4`` (36.0 fF)
     - 1.136
   * - Decision bit and its wire to the register
     - ``nor2``, ``nand2``, ``buf_6`` into 140.0 fF
     - 0.741
   * - Clock pin to D
     - 
     - 10.800
   * - Setup (``sdfrtp_1``), uncertainty
     - 
     - 0.393 + 0.400
   * - Launch after capture (gated leaf 3.025, ungated leaf 2.275)
     - 
     - 0.750

That is 12.343 of 12.5 ns (+0.158). The new pair compare replaces the third
and fourth rows. We timed it with OpenSTA on the slow Liberty as a netlist of
the slice that ends in bit 6 (``inv_2``, ``fa_1``, ``xor2_1``, ``a21oi_1``,
``o21ai_1``, ``nand2_1``, ``buf_4``), with 3 fF of wire on every net, the
metrics arriving with the measured 0.10 ns slew, and 58 fF on the select
(13 mux selects and wire):

.. code-block:: text

   inverter of the lower metric              0.088
   full adder, A to SUM (9.5 fF)             1.155
   propagate, xor2                           0.378
   three prefix levels                       0.954
   sign, xor2                                0.387
   select driver, buf_4 at 58 fF             0.442
   pair compare and select drive             3.405  (released 4.709)

The 7-bit prefix candidate adder takes 1.87 ns in the same netlist, within
the compare. The new compare loads each metric bit with one more full-adder
input in each of the eight units of the column it feeds, 8 x 6.5 fF = 52 fF
on a broadcast that carries 145 fF at its root today. We allow 0.15 ns for
it, and 0.10 ns for the longer column of the speed grade (731.8 um between
halos against 642.2 um, see "Size and floorplan"):

.. code-block:: text

   clock to Q and repeater (measured)              1.843
   more full-adder loads, longer column            0.250
   pair compare and select drive (timed)           3.405
   pair mux to decision register (measured)        4.248
   clock pin to D                                  9.746
   setup, uncertainty                              0.793
   launch after capture                            s
   slack at 11.111 ns                              0.572 - s

The clock tree balances these leaves to s = 0.45 ns or less (see "Clock
tree"), so the estimate is +0.12 ns. If the skew stayed at the released
0.75 ns it would be -0.18 ns. The last measured row ends in a ``buf_6``
that drives 140 fF to a decision register placed near the survivor macros.
The speed grade places each unit's decision register in its own column
instead (0.48 ns for that driver today, about 0.15 ns into a local load),
which moves the long wire into the macro's write-data path (+2.92 ns at
11.111 ns, estimate). That brings the decision path to about +0.45 ns at
s = 0.45 ns. The metric loop itself has more room: the worst path into a
metric register (unit 53 to unit 37, +0.279 ns at 12.5 ns with 0.70 ns of
skew) spends 5.00 ns from its broadcast to the pair select, so the new
compare and the 0.25 ns of loads and column bring it to
11.111 - 8.995 - 0.778 - 0.400 - 0.45 = +0.49 ns.

The margins are thin, so the fallbacks are fixed now. The worst loop path
spends 1.33 ns in the clock-to-Q of a metric register that drives 145 fF,
and 0.51 ns in the broadcast repeater behind it, and the monitor's taps hang
on the same net. In order:

1. ``buf_8`` repeaters on the metric broadcasts (about 0.1 ns), which change
   no register and cost a few cells.
2. Duplicated metric registers: one copy of each unit's metric drives the
   broadcast to the destination column, the other the unit's own pointer
   logic and the monitor's taps. That takes about 448 flops (64 units x 7
   bits) and takes the monitor's load and part of the wire off the loop's
   launch register, which is where the loop spends most of its clock-to-Q.
   It comes before the all-pairs compare because it costs some 448 flops
   against about 42,000 cells, and because it leaves the compare logic and
   the decisions as they are. The copies must be kept apart by synthesis,
   which otherwise merges equal registers.
3. The all-pairs compare of the eight candidates (see "Cells and loop
   wires" for its cost).

The first synthesis of the new unit alone, timed with ideal
clocks, the 144 fF input wire model of the released broadcast and the skew
s = 0.45 ns added, must show +0.12 ns or more on the decision path (with the
released long decision wire modelled) before any array work starts. The
first placed timing of the array checks the broadcasts.

Cells and loop wires
~~~~~~~~~~~~~~~~~~~~

The released unit has about 372 cells (run record ``synth-1``, 23,796 in 64
units). Areas below are those of the slow Liberty. One pair compare takes 37
cells and 302.8 um2: seven ``inv_2`` (26.3 um2), seven ``fa_1`` (140.1),
one ``inv_1``, five ``nand2_1`` and five ``xor2_1`` for generate and
propagate (62.5), nine prefix cells (45), two ``xor2_1`` (17.5) and a
``buf_4`` (7.5). It replaces the released pair subtractor of about 17 cells
and 120 um2 (estimate). The prefix form of the eight candidate adders adds
about 6 cells and 31 um2 each. A unit therefore grows by about 128 cells and
980 um2, and the array by about 8,200 cells and 62,800 um2 (estimate). With
no credit for the removed subtractors it would grow by 12,500 cells and
93,500 um2, which we take as the upper bound. The all-pairs compare of the
eight candidates would need 28 compares of 7 bits, about 660 cells per unit
and 42,000 in the array, which is why it is the last fallback.

A column holds one butterfly group. The eight units of a group take the
same eight predecessors, and each state is a predecessor of one group only,
so a unit's 13 output bits run to one other column and down its whole
height there. Counted at a horizontal cut through a column, the loop wires
are the column's inputs:

.. code-block:: text

   8 predecessors x (7 metric + 6 pointer bits)   104
   8 branch metrics x 5 bits                        40
   4 differences x 6 bits                           24  (new)
                                                   168  (released: 144)

A unit's outputs leave its column sideways and add no vertical wire to it.
We measured the real use in the final DEF of ``eco3`` by counting routed
vertical segments on met2 and met4 that cross a horizontal cut in each
126.6 um column (columns from x = 490 um in the column order, which hold
the median of each group's cells), at five heights of the band, and horizontal segments on
met1 and met3 across vertical cuts:

.. list-table:: Vertical wires across a column (``eco3`` final layout)
   :header-rows: 1

   * - Cut
     - Fewest
     - Most
   * - y 567 um (south)
     - 146
     - 212
   * - y 695 um
     - 196
     - 246
   * - y 823 um (middle)
     - 190
     - 252
   * - y 951 um
     - 179
     - 224
   * - y 1,078 um (north)
     - 140
     - 193

A 126.6 um column has 275 met2 tracks (0.46 um pitch) and about 132 met4
tracks (0.92 um pitch, less the straps), 407 in all, or 334 after the global
route's layer adjustments (22% of met2, 10% of met4, run record
``congestion-1``). The fullest cut carries 252 wires, 62% of the tracks and
75% of the adjusted ones, and about 108 of them are local nets beside the
144 broadcasts. The figure of about 238 usable tracks in the specification's
floorplan was a planning figure. The overflow that the released route leaves
lies on horizontal edges in the south of the middle columns (three of the
five edges in run record ``congestion-2``), not in the vertical tracks of a
column.

For the speed grade we take 168 broadcasts and local nets grown with the
unit's cells (about 108 x 1.34 = 145), about 313 wires, in a 137.3 um column
with 441 tracks, 361 after the adjustments: 71% and 87%, against 62% and
75% today (estimate).

The 48 difference bits run east from the branch metric unit. The four
columns with n5 = 0 (groups 0, 3, 1 and 2) lie at both ends of the column
order, so their 24 bits cross the whole array, and those of n5 = 1 (groups 4
to 7) reach the middle. Across a vertical cut the released route fills met3
in 127 um bands of the array's height as follows (``eco3`` final DEF, met1 in
parentheses):

.. list-table:: Horizontal wires on met3 (met1) across vertical cuts (``eco3`` final layout)
   :header-rows: 1

   * - Band of y (um)
     - x 700
     - x 900
     - x 1,000
     - x 1,100
     - x 1,250
   * - 503 to 630 (south)
     - 127 (158)
     - 149 (178)
     - 118 (156)
     - 132 (167)
     - 111 (160)
   * - 760 to 890 (middle)
     - 80 (124)
     - 77 (106)
     - 60 (72)
     - 92 (116)
     - 59 (78)
   * - 890 to 1,015
     - 84 (126)
     - 88 (100)
     - 69 (94)
     - 93 (121)
     - 69 (74)

A 127 um band has 187 met3 tracks. The south band, where the overflow lies,
fills up to 80% of them, and the middle bands 31 to 50%. The speed grade
therefore brings the differences across at mid-height. Their registers are
placed at the middle of the front end's height by a placement region, so
that the 48 bits enter the array between the middle bands, where they add
about 24 wires to each band (13% of its met3). The columns grow to 137.3 um
(+8.5% of tracks), the array keeps its density margin of 0.05 (run record
``congestion-1``), and the global route keeps the measured layer
adjustments. The first global route of the speed grade is compared with
``route-8`` edge by edge (6 tracks on 6 edges, 5 after the repairs). If it
ends with more overflow there, the adjustments are measured again on its
detailed route as ``congestion-1`` did, and the result goes into that run's
record before routing is repeated.


Other groups
------------

Every clock group keeps a residual after balancing, since balancing takes
only the skew above s. The table gives each group's slack at 11.111 ns, its
skew, the slack once its skew is brought to s = 0.45 ns, the logic change and
the slack after it. Where the skew is already below s, balancing gives
nothing. The clock arrivals of the monitor and branch-metric clock groups
were read from their worst paths in the ``release-3`` data (launch 3.096 and
3.222 ns, capture 2.041 and 2.246 ns). Figures after a logic change are
estimates.

.. list-table::
   :header-rows: 1

   * - Group (``eco3`` paths)
     - At 11.111 ns
     - Skew
     - Balanced
     - Change
     - After (estimate)
   * - ACS array to ACS array, long wires (145)
     - -1.231
     - 0.75
     - -0.93
     - New pair compare (+1.30), more loads and the longer column (-0.25), decision register in its column (+0.33)
     - +0.45
   * - ACS array to ACS array, logic depth (120)
     - -1.166
     - 0.51
     - -1.11
     - New pair compare (+1.30, -0.25), and the repair's sizing of the driver into each state register's D pin, whose setup is 0.78 ns at the 0.41 ns slew of the worst metric path against 0.39 ns at a sharp slew (+0.3)
     - +0.24
   * - ACS array to ACS array, clock (54)
     - -0.907
     - 0.96
     - -0.40
     - New pair compare (+1.30, -0.25)
     - +0.65
   * - Branch metric to ACS array, logic depth (199)
     - -1.280
     - 0.71
     - -1.02
     - New pair compare (+1.30), longer band (-0.10)
     - +0.18
   * - Branch metric to ACS array, long wires (413)
     - -1.225
     - 0.75
     - -0.93
     - As above
     - +0.27
   * - Branch metric to ACS array, clock (79)
     - -0.685
     - 0.71
     - -0.43
     - As above
     - +0.77
   * - Branch metric, stage 3 to stage 4, long wires (106)
     - -1.231
     - 0.76
     - -0.92
     - The clip (1.30 ns on the worst path) moves to the last stage, longer band (-0.10)
     - +0.28
   * - Branch metric, stage 1 to stage 2, logic depth (292)
     - -1.134
     - 0.67
     - -0.91
     - A register stage between the 128 sums and the minimum over b
     - +3 or more
   * - Branch metric, ``stage2_metric`` to ``stage3_q``, clock (453)
     - -0.922
     - 0.98
     - -0.39
     - The minimum over a uses prefix compares. The worst path holds two 15-bit ripple compares of 2.70 and 2.31 ns, each about 1.2 ns as a prefix compare.
     - +2.2
   * - ACS array to monitor, long wires (41)
     - -0.986
     - 0.49
     - -0.95
     - The first monitor stage keeps the wires and one tree level (one level is about 2.3 ns)
     - +1.2
   * - ACS array to monitor, logic depth (15)
     - -0.670
     - 0.36
     - -0.67
     - As above
     - +1.6
   * - ACS array to monitor, clock (36)
     - -0.647
     - 0.67
     - -0.43
     - As above
     - +1.9
   * - Monitor, ``sum`` to ``status_flag``, logic depth (9)
     - -0.634
     - 0.22
     - -0.63
     - The 24-bit compare with the threshold as a prefix compare (9.82 ns of logic today, about 3 ns)
     - +6
   * - Monitor, ``stage_1`` to ``stage_2``, clock (15)
     - -0.454
     - 1.06
     - +0.15
     - Tree levels 2 to 4 in stages of one level each
     - +2.4
   * - Symbol metric to branch metric stage 1, logic depth (38)
     - -0.886
     - 0.02
     - -0.89
     - The 2D sums as 14-bit prefix adders. The worst path ripples through ten full-adder carries in 8.85 ns, and a prefix adder of the slice's cells takes about 2 ns.
     - +5.9
   * - Symbol metric to ``stage1_symbol_min``, clock (4)
     - -0.188
     - 0.22
     - -0.19
     - The sum of the per-symbol minima as a prefix adder, as above
     - +3 or more

The monitor tree thus keeps its six levels in five register stages instead
of three: the first takes the wires from the array and level 1, the next
three take levels 2, 3 and 4, and the last levels 5 and 6 as today. The
stages hold 32, 16, 8 and 4 entries of 13 bits against 16 and 4, which is
520 flops more, and ``start_valid`` comes two cycles later.


Branch metric pipeline
----------------------

The branch metric unit gets one register stage more, between the 128 sums
and the minimum over b. The new stage keeps each pair of sums with its e
bits, 2 x 64 x (15 + 1) = 2,048 flops behind a clock gate of its own. Its
stage 4 keeps the subtraction of the smallest metric and registers bits 14
to 6 of each excess with an overflow bit (10 bits against 5 today, 80 flops
more). The last stage, which today only copies, then shifts and clips,
forms the eight differences from the clipped metrics, and zeroes metrics and
differences of a forced step.

.. list-table:: Branch metric stages of the speed grade
   :header-rows: 1

   * - Stage
     - Loads on edge (step entering on edge t)
     - Work
   * - 1
     - t + 3
     - 2D sums (prefix adders) and the better e of the second pair
   * - new
     - t + 4
     - the 128 4D sums with their e bits
   * - 2
     - t + 5
     - minimum over b
   * - 3
     - t + 6
     - minimum over a (prefix compares)
   * - 4
     - t + 7
     - subtraction of the smallest metric, excess bits 14 to 6
   * - 5 (last)
     - t + 8
     - shift, clip at 15, differences, forcing, ``bm_metric``, ``bm_difference``

The last stage holds the clip (1.30 ns on the released worst path), the
6-bit subtraction of two clipped metrics (a 5-bit prefix subtractor, about
1.5 ns), the forcing gate (about 0.2 ns) and a register beside it, with
short wires inside the front end. With the clock-to-Q of about 0.9 ns, setup
and uncertainty of 0.8 ns and a skew of 0.45 ns, that is about 5.2 of
11.111 ns (estimate).

Erasures and the switch
~~~~~~~~~~~~~~~~~~~~~~~

``in_erase`` enters the input register with ``in_valid`` on edge t, as
released, and its flag travels beside the valid flag. The switch is taken at
the same core edge as in ``eco3``: the forcing decision
``stage_erase[4] & cfg_erase_enable`` is registered on edge t + 7 into
``stage_force[5]``, and the last stage zeroes on that flag one edge later.
So an erased step still takes ``ERASE_EN`` as the core held it after edge
t + 6, six core cycles after it enters, and a load on edge L reaches every
step from L - 6T on, which is the rule that the locked bench of ``eco3``
checks exactly (its switch cases hold every erased step to it). Had the
bit been read at the new last stage, the switching step would move one
cycle earlier, to L - 7T, and the bench would fail.

.. list-table:: Flag registers of the branch metric unit (ungated clock, core reset)
   :header-rows: 1

   * - Register
     - Loaded from
   * - ``stage_valid[1]`` to ``stage_valid[5]``
     - ``sm_valid``, then each from the one before
   * - ``stage_slot[1]`` to ``stage_slot[5]``
     - ``sm_slot``, then each from the one before
   * - ``stage_erase[1]`` to ``stage_erase[4]``
     - ``sm_erase``, then each from the one before
   * - ``stage_force[5]``
     - ``stage_erase[4] & cfg_erase_enable``
   * - ``bm_valid``, ``bm_slot``
     - ``stage_valid[5]``, ``stage_slot[5]``

The flags of the new stage are ``stage_valid[5]``, ``stage_slot[5]`` and
``stage_force[5]``, 10 flops with reset. The data flops of the new stage
need no reset, as the released data stages have none.

In nanoseconds, with E the ring edge that takes the data byte of a
``WINDOW`` write and T = 11.111 ns, the toggle flips at E + 40 ns and the
core loads on its third edge after that, strictly after E + 40 + 2T and at
the latest at E + 40 + 4T (E + 62.2 to E + 84.4 ns). A step that enters at
t takes the new bit when t + 6T is at or after the load edge:

.. list-table::
   :header-rows: 1

   * - Erased step entering (``in_valid`` edge)
     - Forcing
   * - before E + 40 - 4T, that is at E - 4.45 ns or earlier
     - old setting
   * - at E + 40 - 2T = E + 17.8 ns or later
     - new setting
   * - in between (22.2 ns, at most two steps)
     - either

A step at exactly E - 4.44 ns takes the old value because the load edge comes
strictly after E + 62.2 ns. After a ring reset released at R the core holds
0 by R + 84.4 ns, and steps entering from R + 17.8 ns decode as the base.
The interface description of the speed grade gives these figures in place of
the 12.5 ns ones (E - 10, E + 15, R + 90 and R + 15 ns).


Survivor memory schedule
------------------------

In the released traceback the read address is the write address
(``acs_slot``) with the page bits advanced by two and the offset bits
inverted (specification, "Survivor memory and traceback"). In the cycle that
writes slot 64q + o the memory reads entry 64(q - 2) + 63 - o. That entry was
written 65 + 2o cycles earlier and is written again 191 - 2o cycles later,
so a read and the write of the same address are at least 65 cycles apart
either way (o = 0 to 63). The slot count advances every cycle, bubbles
included, so the distance does not depend on the input.

The monitor's two extra stages bring ``start_valid`` two cycles later. The
speed grade's traceback takes its read address from ``acs_slot`` delayed by
two cycles (16 flops), with the same page and offset rule. A read then
follows the write of its entry by 67 to 193 cycles and precedes the next
write by 63 to 189 cycles. The decision register's write path and the page
rule stay. An assertion in the traceback holds the distance while the count
runs:

.. code-block:: text

   a_read_clear: (read_address - acs_slot) mod 256 lies in 63 to 189

It fails for a read of the address being written in the same cycle
(distance 0) or in the next one (distance 255), on any input. After a
reset the count holds 0 for a few cycles, where the distance is 191 and then
190, so the assertion waits until the delayed count moves and leaves those
cycles (twelve in the own bench's runs) unchecked. The speed grade's own
bench therefore binds a check into the traceback that holds every cycle from
the reset on. An entry read must not be written again within 63 cycles,
which the count shows in the hold as in running, because it advances by at
most one a cycle. It must also have been written at least 67 cycles earlier,
or not at all since the reset, in which case its tag is clear.


Latency
-------

.. code-block:: text

   released                                   206 cycles (release-3 bench, FIGURE latency_cycles)
   branch metric stage between sums and b      +1
   monitor tree in five stages                 +2
   speed grade                                 209 cycles, against 290

The choice word of slot k then leaves the branch metric unit after edge k+8
and the decoded step leaves the traceback after edge k+207, so ``PT_DELAY``
becomes 207 - 8 = 199 (197 today). The bench measures the latency and checks
that it is the same for every word and within 290, so no bench change follows.


Throughput
----------

The bench computes ``FIGURE throughput_mbps`` as 11 x 1000 x words / (span x
period), from the count of words checked, the span of the output in cycles
and the ``+period_ns`` value, not from simulated time. With every cycle of
the span carrying a word that is 11,000 / 11.111 = 990.0099 Mbit/s, printed
as 990.0 against the limit of 990.0. The margin is 0.001%, so a single bubble
in the span of 10,000 cycles or more would fail the limit. The released
workload has none in its span (880.0 Mbit/s at 12.5 ns), and the speed grade
keeps the input and the output at one word per cycle.

The bench's timescale is 1 ns with 1 ps precision, so the simulator rounds
the half period of 5.5555 ns to 5.556 ns and runs the clock at 11.112 ns. A
short run of the same clock code in the simulator showed exactly that (1,000
cycles in 11,112.000 ns). The rounding moves the simulated edges by 1 ps a cycle against an
arithmetic of whole periods, which the switch cases of the bench use to
predict load edges. That is a matter of the bench, which runs every case at
11.111 ns on the RTL before it is locked. The rounding does not change the
figure, which does not read the simulated time. Measured from simulated time
the rate would be 989.92 Mbit/s.


Size and floorplan
------------------

Cell areas are those of the slow Liberty, and the added parts are counted
in the scan netlist as synthesis will give them:

.. list-table:: Size (estimates, except the ``eco3`` row)
   :header-rows: 1

   * - Part
     - Cells
     - Cell area (um2)
   * - ``eco3`` synthesized (``release-3``, sign-off's count)
     - 49,592
     - 
   * - ACS units: pair compares, prefix candidate adders (see "Cells and loop wires")
     - +8,190
     - +62,800 (upper bound +93,500)
   * - Branch metric, new stage: 2,048 ``sdfxtp_1`` (26.28 um2), 137 clock gate copies ``sdlclkp_4`` (22.52 um2)
     - +2,185
     - +56,900
   * - Branch metric, stage 4 excess: 80 ``sdfxtp_1``
     - +80
     - +2,100
   * - Branch metric, differences: eight 6-bit subtractors, 48 ``sdfxtp_1``, 48 forcing gates
     - +210
     - +2,440
   * - Branch metric, flags of the new stage: 10 ``sdfrtp_1`` (31.28 um2) and a gate
     - +11
     - +320
   * - Branch metric, stage 1 prefix adders (32 sums of 14 bits, +50 cells and +180 um2 each)
     - +1,600
     - +5,760
   * - Branch metric, prefix compares of the minimum over a (48, +10 cells and +55 um2 each)
     - +480
     - +2,640
   * - Monitor: 520 ``sdfxtp_1``, prefix threshold compare
     - +570
     - +13,970
   * - Traceback: read address delay, 16 ``sdfrtp_1``
     - +16
     - +500
   * - Speed grade, scan netlist
     - about 62,900, limit 100,000
     - +147,400

The layout adds the clock balance cells (about 150 ``clkdlybuf4s50_1`` at
10.01 um2) and a third root with its arms and taps (about 12 ``clkbuf_16``
at 25.02 um2), some 1,800 um2. The outline follows the floorplan's rule from
the routed area, which we take as 1.187 times the scan netlist's as in
``route-4`` (542,029 against 456,579 um2), plus the balance cells:
542,029 + 1.187 x 147,400 + 1,800 = about 719,000 um2 (755,300 um2 with the
upper bound of the ACS units). Replaying the floorplan's outline rule
(macros, channels, 40 um halos, 44% of the free area, 1.6:1) for 542,029 um2
gives the released outline to the hundredth, and for 719,000 um2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - Speed grade (estimate)
   * - Die
     - 2,629.82 x 1,648.32 um, 4,334,785 um2
     - 2,773.34 x 1,738.08 um, 4,820,287 um2 (1.596:1)
   * - Free area (core less macros and halos)
     - 1,233,100 um2
     - 1,634,324 um2
   * - Band between the macro rows
     - 457.5 to 1,179.7 um (722 um)
     - 457.5 to 1,269.3 um (812 um)
   * - ACS column, width and height between halos
     - 126.6 um, 642.2 um
     - 137.3 um, 731.8 um
   * - ACS array, from the front end to the halo of SV4
     - 1,012.5 um
     - 1,098.5 um
   * - Upper bound of the ACS units (755,300 um2 routed)
     - 
     - 2,795.42 x 1,751.68 um, column 139.0 um

The die grows by 485,502 um2 and the free area by 401,224 um2. The
difference lies in the halos. The macros of a row stand (core width - macro
widths) / 5 apart, 58.8 um in the released outline, so the 40 um halos of
neighbours overlap by 21.2 um. At 87.4 um apart they no longer do, and the
keep-out grows by about 6 x 21.2 x 478 um2 in the two rows and 21.2 x 478 um2
between SV4 and SV5, some 71,000 um2. The ring of 5 um between core and die
and the rounding of halos to whole rows take the rest.

The front end keeps its 490 um and the column order 0, 3, 4, 5, 6, 7, 1, 2.
The die-area goal joins the speed grade's limits at its RTL freeze, from the
routed area of its first routed run, as the base's did. The overflow stays
in ``signoff/pending`` for the speed grade until its first routed run gives
its figure (see "Cells and loop wires" for the measures), and so does
``monitor_phase``, since the function is that of ``eco3``.


Clock tree
----------

The tree keeps its structure, five cells from the pin to every register.
The roots drive 145.5 fF of arm inputs today against their 150 fF, so the
arms of the new stage and of the wider die hang on a third root beside the
two at the foot of the gap, and the new stage's 137 gate copies on level
buffers of their own below those arms. The tree grows in width, not in
depth. A sixth level would cost 0.35 to 0.45 ns at the slow corner and put
the latest pin above 3.5 ns, so it is not an option. The die grows by
144 um in width and 90 um in height, and each arm by about 70 um of wire
(some 17 ps a millimetre, specification, "Clock tree and power"). The
slowest arm of ``eco3`` drives 297 fF in 0.600 ns, and the arms stay within
300 fF. We therefore estimate the latest pin at 3.30 to 3.35 ns against
3.270 ns in ``eco3`` (``release-3``, own clock check) and the limit of
3.5 ns. The balance below raises early leaves and not the latest ones.

The failing paths carry 0.5 to 1.06 ns of launch-after-capture skew, because
gated copies of the ACS groups and of the branch metric stages arrive later
than the ungated leaves of their capture registers (3.025 ns at
``g_state[62]`` against 2.275 ns at ``acs_decision[63]``, with the derate).
The speed grade balances the taps and leaves of the branch metric unit, the
ACS array, the decision registers and the monitor tree to within
s = 0.45 ns as sign-off reports it, with the 5% derate. About 0.25 ns of that
is the derate on some 2.5 ns of unshared clock path, so the nominal arrivals
must meet within about 0.2 ns. The array's gated copies and the capture
leaves of its paths hang below the same arms, so that the common path of
root and arm is credited, which leaves about 1.1 ns unshared on each side.
The balance cells are the clock delay cells that the tree already uses, and
no capture register of a macro gets one. They lift the early leaves by up to
0.7 ns, so the tree's mean moves from 2.937 ns to about 3.1 ns (estimate).

The macros' capture margin (0.220 ns or more in ``eco3``) is a property of
the tree and not of the period, and our own check keeps it. Read data come
after the falling edge, so the shorter period takes half of 1.389 ns from
the read paths (+2.95 ns remain, estimate on the typical SRAM views, see
below).

The first clock tree of the speed grade gives the latest pin (limit 3.5 ns),
the mean of the tree, and the derated skew of every endpoint of the groups
above. Every endpoint of the three clock groups (ACS array, branch metric
stage 2 to 3, monitor stage 1 to 2) is listed with its slack after the tree,
and a residual that stays negative calls for more logic change before
routing.


SRAM timing views
-----------------

The specification (section "Memories") and sign-off time the macros with
their typical views (``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C`` and
``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C``) and a 10% derate, and mark
the figures that rest on them as estimates. The PDK has no slow or hot view
of either macro. Its only 100 C view, ``sram_1rw1r_32_256_8_sky130_TT_1p8V_100C``,
belongs to another macro (``sram_1rw1r_32_256_8_sky130``). It gives read
data 5.92 to 7.83 ns after the falling edge, against 0.45 to 0.60 ns in that
macro's own 25 C view at the same voltage and 0.49 to 0.65 ns in its slow
25 C view. Taken as a bound it would fail the read capture at any period
below about 17 ns, the released 12.5 ns included, so it says nothing about
the speed grade in particular. We keep the specification's views, so the
read margin of +2.95 ns stays an estimate, as the released one is. Capturing
a cycle later is no fallback, because the macros hold read data only until
about 1 ns after the next rising edge.


IR drop
-------

The release run gives 0.39% (7.03 mV) on VPWR for ``eco3`` against 3%
(``release-3``). Logic power grows with the clock (x1.125) and with the cells
(about +27%), and the met5 straps, fed at the west and east edges, are 5.5%
longer. Scaling the whole drop by 1.125 x 1.27 x 1.055 gives about 10.6 mV,
0.59% of 1.8 V (estimate, high because the macros' 8 mW each do not grow). The speed
grade's sign-off configuration has its own supply feed points for the new
outline (63 met5 straps a net at 27.2 um pitch), and sign-off's static IR run
uses the activity of the 11.111 ns workload.


Ports and crossings
-------------------

The port budgets stay in nanoseconds, so a port path loses the whole
1.389 ns. The framer output ``out_data[0]`` of ``eco3`` leaves its register
1.40 ns after the register's clock pin (clock to Q 1.01 ns, output buffer
0.40 ns). The constraints refer the ports to the tree's mean register,
2.937 ns today and about 3.1 ns after the balance. With that register
clocked at the limit of 3.5 ns, the output is ready at 4.90 ns against
11.111 + 3.1 - 0.4 - 5.6 = 8.21 ns, a margin of 3.31 ns (3.15 ns at the
released mean). Counted from an ideal clock at the pin, as a chip without a
matched tree would, the margin is 11.111 - 0.4 - 5.6 - 3.5 - 1.40 =
0.21 ns. The framer therefore still needs its tree matched to the block's
insertion, as the integration notes ask today, and the speed grade's
constraints take the mean from its own first tree.

In scan shift the budgets grow with the share of the period. The worst
shift-mode ports of ``eco3`` (``release-3`` sign-off, shift mode, slow
corner) have +22.65 ns (``scan_out[7]``, at 22.5 ns of output delay) and
+23.00 ns (``ring_in_valid``, at 20 ns of input delay). At 25 and 22.5 ns
they keep +20.15 and +20.50 ns.

Every bound of one core period becomes 11.111 ns:

.. list-table::
   :header-rows: 1

   * - Bound
     - Mode
     - Released
     - Speed grade
   * - ``rst_n``, ``ring_rst_n`` to their synchronizers (maximum delay)
     - functional
     - 12.5 ns
     - 11.111 ns
   * - Configuration, ``ring_clk`` to the core's registers and ``u_config_sync``
     - functional and shift
     - 12.5 ns
     - 11.111 ns
   * - Status, ``clk`` to the ring's result registers and ``u_status_sync``
     - functional and shift
     - 12.5 ns
     - 11.111 ns

The crossings keep their reasons, since the held data are still settled a
core period before the loading edge. A window of 16 steps lasts 178 ns,
still longer than the 120 ns that the ring needs to take a result. The
switch times are in "Erasures and the switch".


Departures in the build
-----------------------

The RTL and the first full pass (run records ``synth-90-1`` and
``pass-90-1``) changed these parts of the plan.

- **Window result after the toggle.** The locked bench fixes two window
  timings in core cycles: a configuration load on edge L meets the step that
  entered on edge L - 12, and the status toggle flips 14 cycles after the
  window's last step entered. The three added cycles would move both, and
  the ``registers`` and ``sticky`` runs fail. The monitor's window count
  therefore runs three cycles after ``acs_valid``, so the load and the
  toggle keep their edges, and the sum takes each step's growth three cycles
  later. The held result now changes two core cycles after the toggle
  flips. The ring takes it on the second ring edge after the toggle has
  passed ``u_status_sync``, at least 80 ns after the flip, and the status
  bound of one core period has it settled about 46 ns before that. The
  threshold is held from each window end. The constraints and sign-off's
  crossing give this reason.
- **Size.** Synthesis gives 71,464 cells (plan: about 62,900) and a scan
  netlist of 661,238 um2 (+196,237 um2 over ``eco3``, plan +147,400). The
  registered 4D sums are built apart from the minimum over b (+5,100 cells),
  and the shorter period turns the ACS units' ripple adders into lookahead
  logic (+4,000 cells). The outline follows the floorplan's rule from
  790,000 um2: 2,817.96 x 1,768.00 um.
- **Front end and columns.** The branch metric unit needs 560 um of the band
  (plan: 490 um), so the columns are 131.9 um (plan: 137.3 um).
- **Placement repair.** The repair keeps the planned skew of 0.45 ns in hand
  and runs again on the global route's wires, which took 1.5 ns more on the
  loop paths than the placement's estimate.
- **Tree.** The third root comes from lighter taps and level buffers (150 and
  160 fF), which the long arms to the front end needed to keep the latest
  pin under 3.5 ns.
- **Overflow.** The global route's layer adjustments were measured on the
  speed grade's own detailed routes, as the plan says, and the broadcast
  fence is three met3 bands tall. The overflow did not go to zero.


Repository and build
--------------------

The released revisions keep their files. ``rtl/`` stays frozen, the three
changes stay patches, and the constraints and benches of the four revisions
do not change. The layout scripts are shared, and the released layouts must
come out byte for byte as released (see below).

The speed grade is a product of its own, laid out from synthesis on, so its
RTL is read, linted, reviewed and handed off as source files. The folder
``burwell_vd_90/`` holds every file that it rewrites or adds as a whole file:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``burwell_vd_90/rtl/``
     - the ACS unit and array, the branch metric unit, the monitor, the
       traceback and the top
   * - ``burwell_vd_90/constraints/``
     - the functional and shift SDC at 11.111 ns
   * - ``burwell_vd_90/design.json``
     - eco3's, with ``clk`` at 11.111 ns; its bench runs are eco3's
   * - ``burwell_vd_90/shared.sha256``
     - the SHA-256 of every file that the speed grade takes from eco3's copy
       (the other nine modules, the bench, its cases and the model),
       written by ``make burwell_vd_90-shared``
   * - ``burwell_vd_90/tb/``
     - the speed grade's own bench, sign-off's ``[[extra_bench]]``
   * - ``burwell_vd_90/config.tcl``
     - the layout settings that differ (routed area, column width, third
       root, tree balance, placement region of the difference registers);
       ``flow/config.tcl`` reads it at its end only when the build names it
   * - ``burwell_vd_90/burwell_vd_90.mk``
     - the speed grade's make targets
   * - ``signoff/burwell_vd_90.toml``
     - the sign-off configuration, which includes the locked
       ``signoff/burwell_vd_90.limits.toml``, its own supply feed points and
       the crossings of ``eco3``
   * - ``runs/release-3.sha256``
     - the SHA-256 of the four released final DEFs

``make burwell_vd_90-src`` copies eco3's patched copy (``build/eco3/src``)
to ``build/burwell_vd_90/src`` and puts the speed grade's files over it. It
stops unless every other file of the copy matches ``shared.sha256``, and
unless ``design.json`` is eco3's with only the core clock changed
(``burwell_vd_90/check_design.py``), so the speed grade's bench runs are
eco3's with ``+period_ns=11.111`` and nothing else. The shared modules are
then the released files and need no equivalence proof of their own.
Sign-off's equivalence check compares the speed grade's netlists with its
own RTL. ``make burwell_vd_90-diff`` prints the difference of each rewritten
module against eco3's copy, for review. ``make burwell_vd_90-bench`` runs
eco3's twelve runs on the speed grade's RTL at 11.111 ns, and
``make burwell_vd_90`` runs synthesis, floorplan, placement, tree, routing
and GDS in ``build/burwell_vd_90/`` with the shared stage scripts.

The shared flow reads ``burwell_vd_90/config.tcl`` only when the speed
grade's build names it. So that this is shown and not only claimed,
``make signoff`` checks the four released final DEFs against
``runs/release-3.sha256`` with ``sha256sum -c`` once they are built, before
any sign-off run, and stops on a mismatch or a missing file
(``make released-defs`` runs the check alone). The file records the values
of the release build:

.. code-block:: text

   c3f7484ed7daea4a63328d9fc7c6e13d09fc361cc0dfc7549ce552ae3bd6bc27  build/flow/final.def
   c37f1174915add377e186d90e8a6af22a76efbb8b93cc7a6956ec034d5ad7c3d  build/eco1/final.def
   cd401cdd624fdda527ed93012aa07ba7984301965c2952c0ce5aebdd00991329  build/eco2/final.def
   5683d92485c8f7f025109c155a90524acf7c0bf7c1914d5c53a067214af5691e  build/eco3/final.def

``make signoff`` then builds the speed grade and runs
``signoff run signoff/burwell_vd_90.toml`` into ``build/signoff/burwell_vd_90``
after the two pairs of released runs (memory allows two at a time), then our
own checks of its layout. CI runs its lock, design, bench, coverage and
mutant checks, its flow through placement and its early sign-off beside the
base's.


Tests
-----

The bench of ``eco3`` (``tb/`` with the three patches) is locked. It runs at
any core period from 10.0 to 12.5 ns, and it runs for the speed grade as it
is, at ``+period_ns=11.111``, on the RTL and on the netlists: all twelve
sign-off runs, whose ``workload`` gives ``FIGURE throughput_mbps`` (990.0
against 990) and ``FIGURE latency_cycles`` (209 against 290). It covers the
speed grade's function, since that is ``eco3``'s: the erasures and the
switch (its switching step exact, by the six-cycle rule above), the sticky
bit and ``ERASE_EN`` through the ring node of ``eco3``'s copy, the resets,
gaps and bubbles, and the traceback start that moves by two cycles
(``gaps``: a bubble at a page start, a page of bubbles, a stopped pass, each
decoded exactly).

What it lacks goes into ``burwell_vd_90/tb/burwell_vd_90_tb.sv``:

- The new compare against the released one. The bench drives the released
  ACS unit and the speed grade's with the same metrics and branch metrics
  and compares metric, pointer and decision on every step. It sweeps every
  6-bit value of ``D`` (-32 to 31, beyond the -15 to 15 that the clip
  allows), pair differences of -45 to 45 and winner differences of -60 to
  60 with the metrics placed across the modulo-128 wrap, every tie of a
  pair and of the winners, and a million random draws within the modulo
  bound.
- The branch-metric differences against ``bm_metric`` of the same slot, and
  every erased step: at ``in_erase`` with ``ERASE_EN`` at 1, ``bm_metric``
  and ``bm_difference`` of that slot must be zero, with ``ERASE_EN`` at 0
  they must equal those of the same symbols not erased.
- The switching step across the core edges: ``WINDOW`` writes with the data
  byte at 16 phases of E against the core clock, the switching step checked
  against t + 6T at or after the load edge. The case has input of its own,
  with bursts drawn so that a switch at the step before, at or after the
  planned one gives three different word sequences, and the bench names the
  step that the words around each burst show.
- The monitor's five stages: ``start_state`` and ``start_page`` against the
  model at every page end of the ``gaps`` input and of twelve added pages,
  through the two extra cycles. The added pages end in five to eight valid
  steps of random points, so that the start differs at offsets 62, 63 and 64
  and a start taken a slot early or late is seen.
- The window result's order against the ring: after each status toggle a
  ring master reads ``RESULTS``, ``STATUS`` and the growth bytes with the
  first ring edge after the toggle at 16 phases of the ring period, over 64
  windows of growth that never repeats from one window to the next, and
  checks growth, flag, count and sticky bit each time. A result that lags
  the flip by more than 80 ns is seen.

The speed grade's ACS unit keeps the released assertions and adds one that
``upper_wins`` equals the modulo compare of the two candidates on every valid
step, so every bench run checks the precomputed decision. The traceback
carries ``a_read_clear`` (see "Survivor memory schedule"), which every run
hits, the no-bubble workload and the ``gaps`` input included, and the own
bench's check of the same distance from the reset on. The scan shift
and four-state benches run on its netlist with its own chain lengths.

Each estimate here has its check:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Check
   * - Pair compare 3.405 ns, decision path +0.12 ns at s = 0.45 ns
     - first synthesis of the ACS unit alone, ideal clocks, 144 fF input wire model, s added
   * - Cells and area per part, column width, outline
     - first synthesis (its run record), first placement and its utilization
   * - Tracks per column, overflow
     - first global route, edge by edge against ``route-8``, then the DRC count after detailed routing
   * - Residual of every group after balancing
     - first clock tree: every endpoint of the clock groups with its slack
   * - Latest pin 3.30 to 3.35 ns, mean 3.1 ns, derated skew 0.45 ns
     - own clock check on the first routed database
   * - Branch metric stages 3 to 4 and the last stage
     - first placed timing of these two groups
   * - IR drop 0.59%
     - sign-off's static IR run with the 11.111 ns workload's activity
