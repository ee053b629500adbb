cts-2: clock levels built by the flow
=====================================

After ``cts-1`` the flow builds every level of ``clk`` itself: the H-tree
by hand, and below each tap levels that cut their loads across the widest
spread into groups (``split_loads`` in ``flow/cts.tcl``). Each try ran the
whole flow to GDS, which takes about five minutes on eight threads. Sign-off
figures come from ``signoff run --only slack,electrical,clocks`` on the
final DEF. Tries 5 to 7, 9 to 11 and 13 to 16 changed one setting each
and are summed up in the findings below. Insertion is the late arrival at the slow corner on placement
estimates, over every register and macro clock pin.

.. list-table::
   :header-rows: 1

   * - Try
     - Structure
     - Insertion (ns)
     - Typical clock-pin slew
     - Port skew, slow corner
   * - 4
     - gates drive their own leaves
     - up to 6.7
     - not run
     - not run
   * - 8
     - gates copied to 16 registers each, one leaf per macro, two roots
     - 2.75 to 4.15
     - 449.7 ps, 1,008 pins over 150 ps
     - 0.60 ns, 12 of 67 registers over
   * - 12
     - leaves of 16 within 100 um, branches of 4 leaves, macro branches
       with delay cells, 8 taps
     - up to 4.33
     - 279.3 ps, 75 pins over
     - 0.79 ns, 14 over
   * - 17
     - roots at the trunk's foot, levels of fanout 5, taps balanced
     - 2.75 to 4.42
     - 89.3 ps, none over
     - 0.80 ns, 10 over
   * - 18
     - macro branches a level higher
     - 2.75 to 3.89
     - none over
     - 0.60 ns, 9 over (early ones now)
   * - 19
     - all roots ``clkbuf_16``, leaves of early port registers delayed
     - 2.50 to 3.59
     - none over (``signoff-1``)
     - within 0.5 ns at every corner (``signoff-1``)

Three findings shaped the tree. First, an ``sdlclkp`` cell is a weak
driver: with 0.48 pF behind it, it took 2.0 ns and gave a 2.1 ns slew, so
every clock gate now drives one branch of at most four leaf buffers, and
the gates are copied (287 copies of the 56 gates) with their enable and
test enable shared. Second, a single leaf for a macro's two clock pins and
its 32 capture registers spans about a millimetre (the capture registers
lie along the read port, clk0 on the far side of the macro) and gave
449.7 ps of slew at the typical corner against 150 ps. So each macro has an
ungated branch buffer that drives the leaves of its capture registers and,
through a ``clkdlybuf4s25_2`` at the nearest row, each of its clock pins.
The read clock then comes 0.07 ns or more after the latest capture
register at both corners (``reports/final/macro_leaves.rpt``). Third, the
taps carry from 12 to 84 branches, and their registers' mean arrivals lay
0.64 ns apart, which broke the port skew limit. Each early tap now gets a
clock delay cell in front of it.

The cost of these stages at the slow corner is the open point. A
``clkbuf_16`` stage takes 0.35 to 0.8 ns by its load there, and a register
sits six or seven stages from the pin (root, tap, one or two levels,
branch, leaf). In try 19 the registers arrive between 2.5 and 3.5 ns on
placement estimates, and the macros' clock pins up to 3.59 ns. On extracted
wires (maximum RC) our own clock check reads up to 3.71 ns, at
``u_pt_delay.u_delay_2.u_macro/clk1``, with 841 pins over the limit of
3.5 ns, so the limit is not met. The plan's budget of 0.8 ns for the trunk
and 1.2 ns for the H-tree holds (the taps' outputs reach 1.5 to 1.9 ns),
but 1.2 ns for a gate and a leaf does not hold once the leaves must also
meet 150 ps of slew at the typical corner.

Note that a macro's clock pins now sit on their own leaves, one delay cell
below the branch that also feeds the capture registers' leaves. This
departs from the plan's single ungated leaf per macro, which the slew limit
rules out. The hazard that the single leaf guards against is covered by the
margin above, measured at both corners on extracted wires.
