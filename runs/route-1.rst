route-1: routing, the routed repair and the GDS
================================================

This run takes the tree of ``cts-2`` (try 19) through ``make final``:
global and detailed routing with antenna repair (``flow/route.tcl``), the
repair on extracted wires (``flow/eco.tcl``), fill, the router's check and
the GDS (``flow/final.tcl``, ``flow/stream_gds.py``). The whole flow from
the netlist to the GDS takes about five minutes on eight threads, of which
routing takes 75 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - After routing
     - After the routed repair and fill
   * - Setup WNS, slow corner
     - +0.36 ns (global-route estimate)
     - +0.28 ns (extracted, maximum RC)
   * - TNS
     - 0
     - 0
   * - Hold WNS, both corners
     - +0.08 ns
     - +0.11 ns (extracted, minimum RC)
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0, after 12 diodes and 4 bridges, then 1 diode
     - 0
   * - Global-route overflow
     - 321 tracks on 308 edges
     - n/a
   * - Cells
     - 66,501 cells and 10 macros, 2.892 mm2, 68% of the core
     - 16,328 taps and 104,619 fill cells

Sign-off's timing and electrical checks on the layout of try 18, which
differs from this one only in the clock tree:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   FAIL  electrical   13 of 19 items passed
         fail capacitance/func/ss_100C_1v60: 121 pins over; worst
         u_pt_delay.u_delay_0.u_macro/dout1[6] 87.35 fF (at most 27.56)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk: 0.5977 ns (at most 0.5),
         u_output.out_data[2]$_DFFE_PP0P_/CLK at 2.794, mean 3.392

The late port registers of try 17 and the early ones of try 18 led to the
last change of the tree (try 19), which delays the leaves of early port
registers. The whole sign-off run on this layout is in ``signoff-1``.

The repair on extracted wires added 20 buffers and 53 hold buffers and
routed 192 nets again. Before it, the write data pin ``din0[3]`` of
``u_traceback.u_survivor_2`` had a slew of 1.618 ns against 1.5, and the
scan enable's copies into the clock gates had 1.94 ns. The first is now
repaired on extracted wires, the second by repairing the scan enable and
test mode trees with their case analysis lifted, since the timer sees no
slew on a constant.

The read data pins of the four parallel-transition macros stay over their
capacitance limit (27.56 fF) by up to three times. Their read ports face
the outer channel, and a 2 kbyte macro reaches to within 41 um of the core
edge, so no row lies above or below it within the 40 um halo. The capture
registers and any buffer stand 100 um to 700 um away, at the ends of the
macro. This needs a floorplan change (rows in the outer channel of these
macros, or their read ports towards the band), and no stage after
placement can mend it.

The global route stops with 321 tracks over the adjusted capacity, all on
edges that still have free tracks (GRT-9010), in the south half of the ACS
array above SV2 and SV3, where the decision bits turn down to the write
ports. The router routed through it with no violation. The specification's
condition of no overflow before detailed routing is therefore not met at
the adjusted capacity, and it was not pursued further in placement.

The stream keeps the route's vias (17 via cells, placed 572,418 times) and
copies the 454 pin shapes to the drawing datatype. The SRAM LEF copies in
``build/flow/lef`` give each of the 57 and 59 macro inputs an antenna gate
area of 0.06 um2, and the router's antenna repair counted them.
