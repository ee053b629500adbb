synth-90-1: first synthesis of the speed grade, cells and area by unit
======================================================================

The speed grade's RTL (``burwell_vd_90/rtl/`` over eco3's copy) synthesizes
to 71,464 cells at 11.111 ns (``make burwell_vd_90-synth``), ten of them SRAM
macros. That is 21,862 standard cells more than eco3's 49,592 at 12.5 ns
(``make eco3-synth``), where the size table of the speed grade plan (section
"Size and floorplan") expected about 13,300 more, about 62,900 in all. The
branch metric unit was the version whose SHA-256 is
``3e17b87bd4e3d1afea83cf0b686c9e458850920f9242cc8847980d09a3fa696c``. The
committed unit differs from it in two comment lines only, and synthesis gave
the same netlist for both. The page flag of the ACS array, copied per
butterfly group later (``pass-90-1``), brings synthesis to 71,761 cells
(71,751 in sign-off's count).

The flat synthesis keeps only the ACS unit's border, so we added a
measurement synthesis that keeps the cells of every module apart
(``make synth-parts``) and counted its netlist by unit with
``scripts/synth_parts.py``. It ran on eco3's copy at 12.5 ns with eco3's
constraints, on eco3's copy at 11.111 ns with the speed grade's constraints
(``PARTS_CONSTRAINTS=burwell_vd_90/constraints``), and on the speed grade's
copy at 11.111 ns. The speed grade's constraints differ from eco3's only in
the core period. A fourth run, the speed grade's copy at 12.5 ns with eco3's
constraints, checks how the split between RTL and period depends on the
order in which it is taken. With THREADS=4, each run took under 30 seconds:

.. code-block:: text

   make eco3-synth burwell_vd_90-synth
   make synth-parts PARTS_SOURCE=build/eco3/src PARTS_BUILD=build/burwell_vd_90/parts/eco3_12.5
   make synth-parts PARTS_SOURCE=build/eco3/src PARTS_CONSTRAINTS=burwell_vd_90/constraints \
       PARTS_BUILD=build/burwell_vd_90/parts/eco3_11.111
   make synth-parts PARTS_BUILD=build/burwell_vd_90/parts/burwell_vd_90
   make synth-parts PARTS_CONSTRAINTS=build/eco3/src/constraints PARTS_BUILD=build/burwell_vd_90/parts/burwell_vd_90_12.5
   python3 scripts/synth_parts.py build/burwell_vd_90/synth.v --liberty SLOW_LIBERTY

Cell counts below leave out the ten macros. Areas are those of the slow
Liberty. The scan netlist area adds what the layout's scan swap costs, since
the plan counted its areas in the scan netlist.

Measurement and flat synthesis
------------------------------

The measurement run still optimises logic across the module borders and then
groups the cells into the modules. On eco3's RTL it gives the flat netlist's
cells and area exactly, and on the speed grade's 890 more cells in the same
area. The flat figure at 11.111 ns for eco3 comes from the synthesis script
with ``CONSTRAINTS=burwell_vd_90/constraints`` in a scratch build.

.. list-table::
   :header-rows: 1

   * - Copy and core period
     - Flat cells
     - Measurement cells
     - Flat cell area (um2)
     - Measurement cell area (um2)
   * - eco3, 12.5 ns
     - 49,592
     - 49,592
     - 431,912
     - 431,912
   * - eco3, 11.111 ns
     - 53,733
     - 53,733
     - 440,521
     - 440,521
   * - Speed grade, 11.111 ns
     - 71,454
     - 72,344
     - 611,403
     - 611,494
   * - Speed grade, 12.5 ns (check)
     - not run
     - 70,823
     - not run
     - 602,699

The flat netlist names every register and every cell of the ACS units by its
path, which gives a check of the measurement's attribution. The flat
netlists have the same flops in each unit as the measurement netlists, and
the 64 ACS units hold 34,367 cells in the flat netlist against 34,668 in the
measurement.

Cells by unit
-------------

The shorter period is eco3 at 11.111 ns against eco3 at 12.5 ns, and the RTL
is the speed grade against eco3, both at 11.111 ns. The plan column is the
growth that the size table gives.

.. list-table::
   :header-rows: 1

   * - Unit
     - eco3, 12.5 ns
     - eco3, 11.111 ns
     - Speed grade, 11.111 ns
     - Shorter period
     - RTL
     - Plan
   * - Symbol metric
     - 880
     - 876
     - 884
     - -4
     - +8
     - 
   * - Branch metric
     - 17,348
     - 17,503
     - 28,359
     - +155
     - +10,856
     - +4,566
   * - ACS units (64)
     - 23,962
     - 28,003
     - 34,668
     - +4,041
     - +6,665
     - +8,190
   * - ACS array, own cells
     - 602
     - 537
     - 728
     - -65
     - +191
     - 
   * - Alignment monitor
     - 2,728
     - 2,733
     - 3,364
     - +5
     - +631
     - +570
   * - Traceback
     - 2,715
     - 2,752
     - 2,767
     - +37
     - +15
     - +16
   * - PT delay
     - 171
     - 170
     - 179
     - -1
     - +9
     - 
   * - Output
     - 149
     - 174
     - 163
     - +25
     - -11
     - 
   * - Ring node
     - 399
     - 391
     - 391
     - -8
     - 0
     - 
   * - Reset synchronizers
     - 4
     - 4
     - 4
     - 0
     - 0
     - 
   * - Top level
     - 634
     - 590
     - 837
     - -44
     - +247
     - 
   * - Total
     - 49,592
     - 53,733
     - 72,344
     - +4,141
     - +18,611
     - +13,342

Scan netlist area by unit
-------------------------

.. list-table::
   :header-rows: 1

   * - Unit (um2)
     - eco3, 12.5 ns
     - eco3, 11.111 ns
     - Speed grade, 11.111 ns
     - Shorter period
     - RTL
     - Plan
   * - Symbol metric
     - 12,366
     - 12,283
     - 12,319
     - -83
     - +36
     - 
   * - Branch metric
     - 165,491
     - 167,533
     - 269,235
     - +2,042
     - +101,701
     - +70,160
   * - ACS units (64)
     - 197,801
     - 204,601
     - 270,378
     - +6,800
     - +65,777
     - +62,800 (at most +93,500)
   * - ACS array, own cells
     - 10,073
     - 9,801
     - 12,010
     - -273
     - +2,210
     - 
   * - Alignment monitor
     - 24,780
     - 24,564
     - 40,586
     - -217
     - +16,023
     - +13,970
   * - Traceback
     - 38,280
     - 38,548
     - 38,966
     - +268
     - +418
     - +500
   * - PT delay, output, ring node, reset synchronizers
     - 12,135
     - 12,195
     - 12,195
     - +60
     - 0
     - 
   * - Top level
     - 4,074
     - 4,085
     - 5,639
     - +11
     - +1,554
     - 
   * - Total
     - 465,001
     - 473,610
     - 661,329
     - +8,610
     - +187,719
     - +147,430

The measurement of the speed grade ends in these lines of
``build/burwell_vd_90/parts/burwell_vd_90/parts.txt`` (cells, cell area,
flops, flop area and, last, the scan swap's area):

.. code-block:: text

   u_branch_metric                  28359    241933.3        4364     88095.7 ...     27301.2
   u_acs_array (64 units)           34668    265173.1         832     21074.0 ...      5205.0
   total                            72344    611494.0        7964    168918.3 ...     49835.3
   scan netlist area 661329.3

Where the cells come from
-------------------------

The speed grade has 9,410 cells and 48,900 um2 of scan netlist more than
the plan expected. The branch metric unit brings 6,445 cells and 33,600 um2
of that, the ACS units 2,516 cells and 9,800 um2, and buffers at the top
level and in the array 330 cells and 3,500 um2. The monitor and the
traceback are within 100 cells of the plan.

Branch metric unit
~~~~~~~~~~~~~~~~~~

We split the unit's logic by the registers that it feeds
(``--groups bvd_branch_metric``). A cell that feeds several register groups
counts towards each in equal shares. The shorter period changes no row by
more than 67 cells, so the table gives the RTL's growth at 11.111 ns.

.. list-table::
   :header-rows: 1

   * - Plan row
     - Plan cells
     - Cells
     - Plan area (um2)
     - Area (um2)
   * - New stage, with the minimum over b that it splits from the sums
     - +2,185
     - +7,090 (1,952 flops)
     - +56,900
     - +79,239
   * - Stage 4 excess
     - +80
     - +726 (80 flops)
     - +2,100
     - +3,985
   * - Differences
     - +210
     - +282 (48 flops)
     - +2,440
     - +2,686
   * - Flags of the new stage
     - +11
     - +11 (10 flops)
     - +320
     - +319
   * - Stage 1 prefix adders
     - +1,600
     - +1,306
     - +5,760
     - +5,032
   * - Prefix compares of the minimum over a
     - +480
     - +1,232
     - +2,640
     - +9,498
   * - Smallest metric, a prefix adder and one more register (not in the plan)
     - 
     - +168 (15 flops)
     - 
     - +1,021
   * - Clip in the last stage, outputs and a clock gate (not in the plan)
     - 
     - +41
     - 
     - -78
   * - Total
     - +4,566
     - +10,856
     - +70,160
     - +101,701

The new stage holds 1,952 more flops, close to the plan's 2,048, but it also
adds 5,138 logic cells (27,950 um2), which the plan did not count. In eco3,
synthesis builds each 4D sum together with the compare of the minimum over b
that reads it, in 10,052 cells. With a register between them the 128 sums
must be complete 15-bit results. The RTL writes them as Sklansky adders with
a kept net at each level, 10,607 cells or 83 a sum, and the minimum over b
behind the register takes another 4,583. The plan's 137 clock gate copies
are no part of synthesis, since the layout makes them.

The prefix compares of the minimum over a add 26 cells each against the
plan's 10, and the excess stage gains 646 logic cells for its prefix
subtraction where the plan counted only its 80 flops. Stage 1, the
differences and the flags come out as planned.

The cell mix shows the prefix trees. The unit's full adders and majority
cells drop from 1,353 to 42, while ``a21o_1`` grows by 2,896, ``nor2_1`` by 1,820, ``xor2_1`` by
1,517, ``nor2b_1`` by 1,494, ``xnor2_1`` by 951 and ``a31o_1`` by 809. Every
level of a tree is kept apart, so synthesis cannot merge a generate term into
the next level or share it between adders.

ACS units
~~~~~~~~~

The new unit itself is close to the plan. At 11.111 ns it adds 104 cells and
1,028 um2 a unit against the plan's 128 cells and 980 um2. Its cells show
the four carry-save rows (2,406 ``fa_1``, 37.6 a unit, of which the rows take
28) and the prefix levels of the candidate adders and the sign carry
(``and2_1`` +2,462, ``a21o_1`` +1,615, ``xor2_1`` +1,539). The strong
drivers, inverters and buffers of drive 4 and up, grow only from 99 to 176
in the 64 units.

The gap over the plan lies in the shorter period, which the plan, counting
from the unit at 12.5 ns, left out. At 11.111 ns synthesis rebuilds eco3's
ripple adders and subtractors in the unit as carry lookahead: ``fa_2`` drops
from 1,515 to 703 and ``maj3`` from 675 to 313, while ``nand2_1`` grows by
1,793, ``o21ai_1`` by 902 and ``inv_1`` by 704. That adds 63 cells a unit
but only 106 um2, many small cells for few large ones.

The check at 12.5 ns shows that this split depends on the order. The speed
grade's unit, whose adders are already prefix trees, gains only 1,037 cells
(16 a unit) from the shorter period, and its RTL adds 9,669 cells and
68,037 um2 at 12.5 ns, 18% and 8% above the plan. Over the whole design the
shorter period adds about the same area either way (8,610 um2 on eco3's RTL,
8,795 um2 on the speed grade's), but 4,141 cells on eco3's RTL against 1,521
on the speed grade's.

Other units
~~~~~~~~~~~

The monitor adds 556 flops. The five tree stages take the plan's 520, and
a copy of the threshold registered for the flag's prefix compare (24 flops)
and a few control flops take the rest. Its logic grows by 75 cells. The traceback adds its 16
address delay flops and no logic.

The top level and the array's own cells, which the plan did not list, add
438 cells with the RTL. Their strong drivers grow from 183 to 261 and from
170 to 245. At the top level they drive the path metrics into the array and
the monitor, whose loads grow by a full-adder input in each destination unit.

Scan and the routed area
------------------------

The layout swaps every flop for its scan twin, which adds 6.256 um2 a flop
(7.507 um2 for the ten set flops). Counting the same swap on the base's
synthesized netlist gives 456,579 um2, exactly the scan netlist of
``route-4`` on which the floorplan's rule rests.

.. list-table::
   :header-rows: 1

   * - Flat netlist
     - Flops
     - Cell area (um2)
     - Scan swap (um2)
     - Scan netlist (um2)
   * - Base, 12.5 ns
     - 5,275
     - 423,565
     - 33,014
     - 456,579
   * - eco3, 12.5 ns
     - 5,287
     - 431,912
     - 33,089
     - 465,001
   * - Speed grade, 11.111 ns
     - 7,964
     - 611,403
     - 49,835
     - 661,238

The scan netlist grows by 196,237 um2 over eco3's, against the plan's
147,400 um2. The plan's rule takes the added area over the netlist of
``route-4``, which is the base's, and eco3's synthesized netlist is 8,422 um2
larger than that. We also add the plan's 137 clock gate copies of the new
stage, which synthesis does not make:

.. code-block:: text

   scan netlist of the speed grade                      661,238 um2
   scan netlist of route-4                             -456,579
   clock gate copies of the new stage, 137 sdlclkp_4     +3,085
   added scan netlist area                              207,744
   routed area 542,029 + 1.187 x 207,744 + 1,800        790,400 um2 (estimate)

That is 71,400 um2 more than the plan's 719,000 um2 and 35,100 um2 more than
its upper bound of 755,300 um2, so the outline, the band and the ACS columns
of the plan's floorplan table are too small for this netlist. The count of
71,464 cells stays under the speed grade's limit of 100,000.

Not done
--------

No layout was built, so the factor of 1.187 from ``route-4`` at 12.5 ns is
not measured for the speed grade, whose shorter period may take more repair.
The outline was not replayed for 790,400 um2, and neither placement nor
utilization was checked here (see ``pass-90-1``). The split by
register group shares logic evenly where cones meet, and the measurement
run groups cells into modules by its own rule, so unit figures carry about
1% of uncertainty in cells. We ran no strict-border synthesis, no timing by
unit and no equivalence check of the measurement netlists, which serve only
for counting. The synthesis log lines are kept in
``tools/logs/synth-90-1.txt``.
