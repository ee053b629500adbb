Burwell-VD integration notes
============================

Burwell-VD is the Viterbi decoder of the downlink demodulator chip. It sits
between the 8PSK demodulator on its west edge and the frame synchronizer on
its east edge, runs on the 80 MHz core clock ``clk``, and is configured over
the chip's register ring on ``ring_clk`` (25 MHz, asynchronous to ``clk``).
It is a flat sky130hd block with ten SRAM macros and one supply, VPWR and
VGND at 1.8 V.

Four revisions are handed off: the base, ``eco1`` with erasures, ``eco2``
with a sticky status bit and ``eco3``, in which a ring register switches the
erasures on and off (see "Revisions"). All four share the outline, the pins
and the supply straps, so the sections below hold for each of them unless
they say otherwise. Every layout figure names the run that it
comes from. For the base these are ``route-8``, the routed layout that
``make final`` builds at commit 2df9203, and ``signoff-3``, its whole
sign-off run, which the release run of release 1.1 (``release-2``) repeated
with the same layout and figures. The revisions of release 1.1 are
``eco1-2`` and ``eco2-2``, each signed off in ``release-2``. They differ from
the layouts of release 1.0 (``eco1-1`` with ``signoff-4`` and ``eco2-1``
with ``signoff-5``) only in the repair buffers of the changes' own nets, since
the change stages now judge their repairs on the same extraction as
sign-off. The clock arrivals, timing-model arcs, abstracts and scan chains of
``eco1-2`` and ``eco2-2`` were measured on those layouts in ``clock-1``. The
layout of ``eco3`` is built on ``eco2-2``, and its figures come from
``eco3-1``.

.. figure-source: signoff-3

The base passes sign-off. ``signoff-3`` gives SIGNOFF PASS, and its checks
include timing in both modes at the three corners, the port budgets, DRC,
LVS, the IR drop and the outline goal. These are its figures
nearest to their limits:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3``
     - Limit
   * - Setup slack, slow corner
     - +0.160 ns
     - 0 or more
   * - Hold slack, fast corner
     - +0.114 ns
     - 0 or more
   * - Clock-pin slew, typical corner
     - 138.25 ps
     - 150 ps at most

.. figure-source: release-2, eco3-1

The first two functional changes pass too, ``eco1`` and ``eco2``, both in
``release-2`` (see "Revisions"), and the third change, ``eco3``, passes the
whole sign-off in ``eco3-1``. The release is still not signed off as a
whole, because ``signoff/pending`` lists two open items:

- The global route of ``route-8``, on which the changes are built, leaves 6
  tracks over its adjusted capacity on six gcell edges of the ACS array, and
  5 on five edges after the repairs, before detailed routing. Every one of
  these edges has free tracks, and detailed routing then routes with no
  violation. The tracks go to broadcasts between ACS units and long wires to
  the monitor's tree and the decision registers. Four fixes were tried and
  did not remove it (layer adjustments measured on the detailed routes,
  padding in the ACS columns, a tighter density cap on the array and a lower
  routability target for the cells that draw the long wires).
- The alignment monitor flags a block misaligned by one, two or three 8PSK
  symbols, but not a carrier phase offset of pi/8. The normalized growth
  stays at the aligned rate, and the un-normalized growth separates pi/8
  only while the input amplitude stays within 0.4% of 12 (specification,
  "Alignment monitor"). The testbench checks the rotated case as not
  flagged. A phase flag needs a measure other than path-metric growth, and
  no change was built for it.

The hand-off views are built by ``make views`` into ``build/flow/views``,
and by ``make eco1-views``, ``make eco2-views`` and ``make eco3-views`` into
the ``views`` folder of each change (``build/eco1/views`` and so on), from
the layouts ``route-8``, ``eco1-2``, ``eco2-2`` and ``eco3-1``. Each
folder holds the same set of files. The GDS of each of the first three is the
one that its sign-off run judged, and that of ``eco3`` is the final GDS of
``eco3-1``. The SPEF views, and the timing models
built on them, come from OpenRCX as sign-off extracts, so they differ
slightly from those of release 1.0, which took the router's extraction
(run record ``extract-1``).

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``burwell_vd.gds``
   * - Abstract
     - ``burwell_vd.lef``
   * - Netlist
     - ``burwell_vd.v``
   * - Timing models
     - ``burwell_vd_slow.lib``, ``burwell_vd_typical.lib``,
       ``burwell_vd_fast.lib``
   * - Parasitics
     - ``burwell_vd_slow.spef``, ``burwell_vd_typical.spef``,
       ``burwell_vd_fast.spef``
   * - Constraints
     - ``burwell_vd_func.sdc`` (functional mode), ``burwell_vd_shift.sdc``
       (scan shift)

The slow corner is ss at 1.60 V and 100 C with the maximum RC rules, the
typical corner tt at 1.80 V and 25 C with the nominal ones, and the fast
corner ff at 1.95 V and -40 C with the minimum ones. The timing models leave
out the driving cells of the block's SDC, so the chip's own drivers count at
the chip level. Both SDC views carry propagated clocks and refer every port
delay to a named register of each tree (see "Port timing").


Outline and pins
----------------

.. figure-source: route-8, signoff-3

The outline is 2,629.82 by 1,648.32 um, 1.60:1 and 4,334,785 um2
(``route-8``). The goal of the locked limits is 4,425,000 um2 at most, and
``signoff-3`` passes it. The abstract blocks met1 to met5 over the whole
outline, so no chip wire crosses the block. Signal pins sit on met3 on the west and east
edges and on met2 in the middle of the north and south edges, as the
floorplan settings place them.

.. figure-source: route-8, eco1-2, eco2-2

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span of the pin boxes (um, from the south-west corner)
   * - West
     - met3
     - ``in_valid``, ``in_data[39:0]``, ``in_erase`` (42)
     - y = 463.95 to 951.13
   * - East
     - met3
     - ``out_valid``, ``out_data[10:0]`` (12)
     - y = 579.55 to 1,087.13
   * - North
     - met2
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7:0]``, ``ring_out_valid``, ``ring_out_data[7:0]`` (22)
     - x = 1,324.50 to 1,343.96
   * - South
     - met2
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (18)
     - x = 1,285.86 to 1,343.96
   * - West and east
     - met5
     - ``VPWR``, ``VGND`` (the ends of the supply straps)
     - whole height

The north pins lie in the gap between the survivor macros SV0 and SV1, where
the clock trunk enters, and the south pins in the gap between SV2 and SV3
below it. The spans are read off the final DEF of ``route-8``, whose pin
section is the same, byte for byte, as those of ``eco1-2`` and ``eco2-2``.
The exact pin boxes are in the abstract.


Clocks
------

``clk`` is the channel clock divided by four. The demodulator must launch
``in_*`` and the framer must capture ``out_*`` on that same divided clock,
not on the symbol clock. ``ring_clk`` is
asynchronous to ``clk``, and the block synchronizes everything that crosses
between them.

.. figure-source: route-8, clock-1

The specification allows at most 3.5 ns of insertion delay at every flop and
macro clock pin at the slow corner, to match the neighbours' trees. In
``route-8`` the latest pin is reached at 3.259 ns with OCV
(``u_branch_metric.stage1_m2a[185]``), 0.241 ns inside the limit. Our own
clock-tree check, the table below and sign-off's arrival at that pin agree on
it (``clock-1``).

.. figure-source: route-8, clock-1

The table gives the earliest and latest clock arrival over every register
and macro clock pin of each clock (in the base 5,184 register and 20 macro
pins of ``clk`` and 111 register pins of ``ring_clk``). We measured it with
``scripts/clock_insertion.tcl`` on the final database of ``route-8``, whose
final DEF is the one that ``signoff-3`` judged, in ``clock-1``. Each corner
reads the OpenRCX parasitics of that DEF, which are the same files that
sign-off extracts. The nominal figures are the ones to balance the chip's
tree against. The others carry the 5% OCV derates of the block's
constraints, as the 3.5 ns limit is judged.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Earliest with OCV (ns)
     - Latest with OCV (ns)
   * - ``clk``
     - slow
     - 1.905
     - 3.104
     - 1.810
     - 3.259
   * - ``clk``
     - typical
     - 1.077
     - 1.708
     - 1.023
     - 1.793
   * - ``clk``
     - fast
     - 0.730
     - 1.115
     - 0.694
     - 1.171
   * - ``ring_clk``
     - slow
     - 1.199
     - 1.658
     - 1.139
     - 1.741
   * - ``ring_clk``
     - typical
     - 0.670
     - 0.932
     - 0.637
     - 0.979
   * - ``ring_clk``
     - fast
     - 0.447
     - 0.604
     - 0.425
     - 0.634

.. figure-source: route-8, clock-1

The earliest ``clk`` pins are the registers that capture the read data of
the parallel-transition macros. The latest are branch-metric registers of
stage 1 at the slow and typical corners and a symbol-metric register at the
fast one. The 20 macro clock pins lie between 2.17 and 2.95 ns at the slow
corner (2.06 to 3.10 ns with OCV). Because the macros also use the falling
edge, the earliest figures take at every pin the earlier of the rising edge
and the falling edge less half a period. At the registers, which use only the
rising edge, that edge arrives no earlier than 2.225 ns on ``clk`` and
1.533 ns on ``ring_clk`` at the slow corner, nominal, as sign-off measures
too. The latest figures are the same as sign-off's at every corner.

To measure again, run ``scripts/clock_insertion.tcl`` with the layout tool
(``$(LAYOUT)`` of ``tools/tools.mk``) once for each corner, with ``CORNER``
set to ``slow``, ``typical`` or ``fast``, ``BUILD`` to the flow folder and
``CONSTRAINTS`` to the revision's constraints. The slow and fast corners read
the final stage's SPEF, and the script stops if it is missing or older than
the database. The typical corner runs OpenRCX on the final DEF through
``EXTRACTOR``, as the Makefile names it. ``CHECK_DATABASE`` names another
database, which is extracted in the session unless it is a final one.


Port timing
-----------

Every port is timed against the clock as it reaches the block's own
registers. The constraints take a register near the mean arrival of each
tree as the reference of the port delays, and the chip sees the budgets
below from the edge at that register. The SDC views name that register with
``-reference_pin``. In the base and ``eco1`` these are
``u_branch_metric.bm_choice[117]`` for ``clk`` and
``u_ring_node.byte_index[0]`` for ``ring_clk``. In ``eco2`` the three new
ring flops move the mean of the ring tree, and ``ring_clk`` refers to
``u_ring_node.growth_held[1]``. The ring flop of ``eco3`` moves it again,
and there ``ring_clk`` refers to ``u_ring_node.config_flip``. The chip's tree
to the neighbours must therefore match the insertion delays above.

.. list-table:: Functional mode (``clk`` 12.5 ns, ``ring_clk`` 40 ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - ``in_valid``, ``in_data``, ``in_erase``
     - ``clk``
     - 5.0, 0.0
     -
   * - ``out_valid``, ``out_data``
     - ``clk``
     -
     - 5.6, 0.0
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 16.0, 0.0
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     -
     - 16.0, 0.0
   * - ``test_mode``, ``scan_en``, ``scan_in[6:0]``
     - ``clk``
     - 5.0, 0.0
     -
   * - ``scan_out[6:0]``
     - ``clk``
     -
     - 5.6, 0.0
   * - ``scan_in[7]``
     - ``ring_clk``
     - 5.0, 0.0
     -
   * - ``scan_out[7]``
     - ``ring_clk``
     -
     - 5.6, 0.0
   * - ``rst_n``, ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - 5.0, 0.0
     -

Inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and outputs carry 20 fF.
The clock uncertainty is 0.4 ns for setup on ``clk`` and 1.0 ns on
``ring_clk``, and 50 ps for hold on both. The two resets reach only their
synchronizers and are bounded to 12.5 ns from the pin, with no removal check,
because they are released through the synchronizers.

In scan shift both clocks run at 50 ns. The input delay is then 40% of the
period (20 ns) and the output delay 45% (22.5 ns), on the clock of each
port's chain.

.. figure-source: signoff-3

In ``signoff-3`` every budget is met in both modes at the three corners. The
smallest output margins are 2.45 ns for setup at the slow corner
(``scan_out[0]``) and 0.21 ns for hold at the fast one (``ring_out_valid``).
The port registers of each clock lie within the skew that sign-off allows
around the tree's mean arrival, with the largest spread at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival, slow corner (ns)
     - Largest distance from the mean (ns)
     - Allowed, functional and shift mode (ns)
   * - ``clk``
     - 67
     - 2.785
     - 0.251
     - 0.5 and 1.5
   * - ``ring_clk``
     - 66
     - 1.624
     - 0.085
     - 1.2 and 1.5


Supply and IR drop
------------------

The block has one supply, VPWR and VGND. The SRAM macros' own supply pins
join the same nets inside the block. The grid ends in horizontal met5
straps, 3.2 um wide at a pitch of 27.2 um, that cross the whole outline,
macros included. The chip grid must join every strap at both ends, on the
west and east edges. These strap ends are the block's only supply pins.

.. figure-source: route-8

In ``route-8`` there are 60 VPWR straps (y = 25.84 um plus multiples of
27.2 um) and 60 VGND straps (y = 12.24 um plus multiples of 27.2 um).

.. figure-source: signoff-3

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the workload at the typical corner
     - 212.2 mW (estimate)
     - ``signoff-3``
   * - Static IR drop on VPWR, fed at both ends of every strap
     - 0.39% (6.99 mV), against 3%
     - ``signoff-3``
   * - Static IR drop on VGND, fed at both ends of every strap
     - 0.36% (6.46 mV), against 3%
     - ``signoff-3``

The drop is the block's own, from the strap ends inward. The chip's drop up
to the strap ends adds to it, and the two together must stay within the
chip's budget. ``signoff-3`` fed the grid at the 120 points of each net in
``signoff/burwell_vd.power.toml``, one at each end of every strap of this
outline.


Resets
------

Each clock domain has an asynchronous, active-low reset, ``rst_n`` for the
core and ``ring_rst_n`` for the ring. A reset acts at once and is released
through a two-flop synchronizer on its own clock, so that clock must run for
the release to take effect. The two resets are independent, and the order in
which the chip releases them is free. What a reset of one domain alone does
is specified in the interface description (*Burwell-VD interface*,
"Resets").

If ``rst_n`` rises between rising edges R and R+1 of ``clk``, the first
symbol that the block takes is the one at edge R+3. ``in_valid`` is ignored
before that, and ``out_valid`` stays low while the core is in reset. The
same holds on the ring: the first ring byte that counts is the one at the
third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and bytes
before it are dropped. The core loads the ring's configuration four cycles
after its own release, so the ring may be programmed before, during or
after a core reset. After a reset of either domain the ring's status
registers read 0 until the next window result arrives.

In ``test_mode`` both synchronizers are bypassed, so the tester controls
every reset directly.


Register ring
-------------

The block is one node of the chip's register ring, at node address 0x15. It
forwards every byte one ``ring_clk`` cycle later, serves three-byte frames
for its own address and passes all others unchanged. The frame format, the
ten registers (0x00 to 0x09) and the outcome of requests that meet are in
the interface description (*Burwell-VD interface*, "Register ring",
"Registers" and "Requests that meet").


Scan and test mode
------------------

Every flip-flop but the unused spare flops is on one of eight chains, each
from ``scan_in[i]`` to ``scan_out[i]``, with no inversion along the chain.
No chain crosses a clock domain. New flops of a functional change join the
chain of their neighbours, so the chain lengths differ by revision.

.. figure-source: route-8, eco1-2, eco2-2, eco3-1, clock-1, release-2

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Base (``route-8``)
     - ``eco1`` (``eco1-2``)
     - ``eco2`` (``eco2-2``)
     - ``eco3`` (``eco3-1``)
   * - 0
     - ``clk``
     - 737
     - 737
     - 737
     - 737
   * - 1 and 2
     - ``clk``
     - 738 each
     - 738 each
     - 738 each
     - 738 each
   * - 3
     - ``clk``
     - 737
     - 744
     - 744
     - 744
   * - 4 and 6
     - ``clk``
     - 738 each
     - 738 each
     - 738 each
     - 738 each
   * - 5
     - ``clk``
     - 738
     - 738
     - 738
     - 739
   * - 7
     - ``ring_clk``
     - 111
     - 111
     - 114
     - 115

The lengths are those that our floorplan check counts on each layout. Our
scan shift run passed through every chain of the final netlist of the first
three in ``release-2`` and of ``eco3`` in ``eco3-1``. The longest chain sets
the shift length, 738 cycles in the base and 744 in the three changes.

In scan shift the tester holds ``test_mode`` and ``scan_en`` at 1 and runs
both clocks at 20 MHz at most. ``scan_en`` is also the test enable of every
clock gate, so all gates are open while it is high. ``test_mode`` bypasses
the reset synchronizers, and the tester must hold both resets released while
it shifts. In functional operation the chip holds ``test_mode`` and
``scan_en`` at 0.

Only the functional and the shift modes are timed. A capture cycle with
``test_mode`` high runs the functional paths at the tester's clock, but its
reset paths are timed only in the shift mode.


Estimates from the typical SRAM views
-------------------------------------

The SRAM macros come with typical Liberty only. Sign-off and the flow use
those views at every corner, with a 10% derate on the macros' own delays.
The following figures therefore rest on them and are estimates:

.. figure-source: route-8, clock-1, eco3-1, signoff-3, signoff-4, signoff-5

- Every path into or out of a macro at the slow and fast corners.
- The read data of a macro is held for only about 1 ns after the next rising
  edge, and the views have no arc for it. The margin of its capture
  registers (0.220 ns or more in all four layouts, ``clock-1`` and
  ``eco3-1``) is a clock arrival margin and assumes that hold time.
- The macros' power, from their typical views and the 8 mW per macro that
  the specification assumes, and with it the power and IR drop above. The
  macros make up 116.4 mW of that power in ``signoff-3``.
- LVS treats the macros as the kit's black boxes (``signoff-3`` to
  ``signoff-5``).

No port path passes through a macro, so the port timing does not rest on
these views.


Revisions
---------

Each functional change is a layout stage on the routed database of the
revision before it, ``eco1`` on the base, ``eco2`` on ``eco1`` and ``eco3``
on ``eco2``. The base netlist, macro placement and clock tree stay as they
are. A change takes spare cells that the base placed for it. ``eco1`` and
``eco2`` also add a few cells of their own, while ``eco3`` is made in metal
only and adds none. Pins and outline are frozen, so all four revisions have
the same abstract geometry, pin boxes and supply straps, and the port
budgets, supply and reset sequencing above hold for each. What differs for
the chip is the erasure input, one status bit, the erasure switch, the timing
models and, in ``eco2`` and ``eco3``, the reference register of the ring
ports.

.. figure-source: route-8, eco1-2, eco2-2, eco3-1, release-2

.. list-table::
   :header-rows: 1

   * - Revision
     - Change at the boundary
     - Layout
     - Sign-off run
     - Result
   * - Base
     - none, ``in_erase`` is not read
     - ``route-8``
     - ``release-2``
     - SIGNOFF PASS
   * - ``eco1``
     - ``in_erase`` is read
     - ``eco1-2``
     - ``release-2``
     - SIGNOFF PASS
   * - ``eco2``
     - ``STATUS`` bit 2 is a sticky bit
     - ``eco2-2``
     - ``release-2``
     - SIGNOFF PASS
   * - ``eco3``
     - ``WINDOW`` bit 4 (``ERASE_EN``) switches the erasures
     - ``eco3-1``
     - ``eco3-1``
     - PASS, 30 checks with the frozen table

The changes add the frozen check to the base's checks. It compares each
layout with the one that the change starts from and finds no change to the
logic, clock tree, placement, pins, pin order or outline beyond the cells
that the change lists. The figures that the changes move are these, with
those of the base given in the sections above:

.. figure-source: eco1-2, eco2-2, eco3-1, release-2

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco1-2`` (``release-2``)
     - ``eco2-2`` (``release-2``)
     - ``eco3-1`` (``eco3-1``)
   * - Setup slack, slow corner
     - +0.111 ns
     - +0.111 ns
     - +0.109 ns
   * - Hold slack, fast corner
     - +0.114 ns
     - +0.114 ns
     - +0.114 ns
   * - Clock-pin slew, typical corner
     - 138.25 ps
     - 138.25 ps
     - 138.25 ps
   * - Port skew of ``clk``, slow corner
     - 0.254 ns (68 port registers)
     - 0.255 ns (68 port registers)
     - 0.255 ns (68 port registers)
   * - Port skew of ``ring_clk``, slow corner
     - 0.085 ns (66 port registers)
     - 0.091 ns (67 port registers)
     - 0.092 ns (68 port registers)
   * - Static IR drop on VPWR
     - 0.39% (7.03 mV)
     - 0.39% (7.03 mV)
     - 0.39% (7.03 mV)
   * - Static IR drop on VGND
     - 0.36% (6.49 mV)
     - 0.36% (6.50 mV)
     - 0.36% (6.50 mV)
   * - Power on the workload, typical corner (estimate)
     - 212.7 mW
     - 212.8 mW
     - 212.8 mW
   * - Cells of the layout before moved, resized or removed (200 at most)
     - 0
     - 10
     - 0
   * - Spare cells used, cells added
     - 75, 58
     - 28, 45
     - 8, 0

In all three changes the worst setup path runs from a stage 5 metric
register of the branch-metric unit (``u_branch_metric.stage5_metric[28]``)
into the ACS array. The erasure gates sit just ahead of these registers.

Erasures (``eco1``)
~~~~~~~~~~~~~~~~~~~

From ``eco1`` on, the block reads ``in_erase``. A cycle with ``in_valid`` and
``in_erase`` high is an erased step. It is a step of the code with all 16
branch metrics forced to zero, and it gives an output word with the same
latency as any other step. The word's coded bits (w1 to w3) come from the
decoded path and its other bits from the received symbols, and the next valid
step takes w4, w8 and w11 against the erased step's point. ``in_erase`` in a
cycle with ``in_valid`` low has no effect, and a core reset ignores it like
``in_valid``. The base does not read the pin, so the chip can connect it to
the demodulator from the start, with the timing of ``in_data``.

.. figure-source: eco1-2, clock-1

For the chip, ``eco1`` differs from the base in these views:

- The timing models give ``in_erase`` setup and hold arcs to ``clk`` and
  3.3 fF of pin capacitance at the slow corner. The base models give it no
  arc and no capacitance. Every other arc moves by 0.05 ns at most.
- The abstract has the same geometry, and only ``in_erase`` gains antenna
  figures, since it now drives a gate.
- Scan chain 3 holds 744 flops, because the seven erase flag registers join
  it (see "Scan and test mode").

The clock arrivals of ``eco1-2`` are those of the table in "Clocks" within
2 ps. The latest ``clk`` pin is reached at 3.261 ns with OCV at the slow
corner (3.106 ns nominal), and ``ring_clk`` is unchanged.

.. figure-source: eco1-2, release-2

In ``eco1-2`` seven spare flops of the branch-metric group become the erase
pipeline, and spare gates of the same group zero the stage 5 metric inputs.
No cell of the base moves or changes size. In ``release-2`` the bench runs,
the erasure test among them, pass on the RTL and on the netlist of
``eco1-2``.

Sticky status bit (``eco2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``eco2``, bit 2 of ``STATUS`` (0x05) is a sticky bit. The ring node counts
the flagged window results that it takes in a row, and the fourth sets the
bit, so it tells the operator that the path-metric growth stayed above the
programmed threshold for four consecutive windows at some time since the bit
was last cleared. A ring write of ``STATUS`` with bit 2 at 1 clears it, a
write with bit 2 at 0 leaves it, and a set wins over a clear in the same
ring cycle. A ring reset clears the bit. A core reset keeps it, but restarts
the count. The base and ``eco1`` read the bit as 0. The exact rules are in
the interface description (*Burwell-VD interface*, "Sticky bit").

The change adds three flops on ``ring_clk``, a 2-bit count and the bit. They
are spare flops of the ring node, moved onto ``ring_clk`` leaves, so the tree
of ``clk`` has 5,181 register pins in ``eco2`` and that of ``ring_clk`` 114.
Its constraints add the three flops to the bound of the status crossing from
``clk``, so both SDC views differ from those of ``eco1`` there.

.. figure-source: eco2-2, clock-1

For the chip, ``eco2`` differs from ``eco1`` in these views:

- The SDC views refer the ring ports to ``u_ring_node.growth_held[1]`` (see
  "Port timing").
- The timing models ask up to 1.7 ns more setup time of the ring inputs at
  the slow corner, and give ``ring_clk`` a minimum period of 9.8 ns in place
  of 7.7 ns. Both stay far inside the ring's 40 ns period and 16 ns budgets.
- The abstract is the same as that of ``eco1``.
- Scan chain 7 holds 114 flops, because the three new flops join it.

The ``clk`` arrivals of ``eco2-2`` are those of the table in "Clocks" within
11 ps, with the latest pin at 3.270 ns with OCV at the slow corner (3.114 ns
nominal). The ``ring_clk`` pins arrive up to 31 ps later than in the base,
the latest at 1.772 ns with OCV at the slow corner.

.. figure-source: eco2-2, release-2

In ``eco2-2`` the ten cells of ``eco1-2`` that change are the three spare
flops that become the new registers, which move beside the ring registers
whose leaf they take, and the seven gates of the old read cone of
``ring_out_data[2]``, which are removed. In ``release-2`` the bench runs, the
sticky-bit test among them, pass on the RTL and on the netlist of
``eco2-2``.

Erasure switch (``eco3``)
~~~~~~~~~~~~~~~~~~~~~~~~~

In ``eco3``, bit 4 of ``WINDOW`` (0x01) is ``ERASE_EN``, read/write with
reset value 0. Bits 3:0 still hold the window code, and bits 7:5 read 0.
While ``ERASE_EN`` is 0, an erased step decodes as the base decodes it, and
the mark on ``in_erase`` is ignored. While it is 1, the step's branch metrics
are forced to zero as in ``eco1`` and ``eco2``. A ring reset clears
the bit, so ``eco3`` decodes like the base until the chip writes it. Note that
every write of ``WINDOW`` also writes the switch, so software must set bit 4
in each write of ``WINDOW`` to keep erasures on.

A read of ``WINDOW`` returns the ring's copy of the bit, so it reads back at
once what was written. The core takes the bit with the rest of the
configuration, through the same toggle and load as the window code and the
threshold. A write of ``WINDOW`` therefore also restarts the monitor's window,
as it does in the other revisions. Let E be the rising edge of ``ring_clk``
that ends the write's data byte. The core loads the bit between E + 65 ns and
E + 90 ns, and a step that enters the block on a rising edge of ``clk``
decodes as follows:

.. list-table::
   :header-rows: 1

   * - Step taken at the input
     - ``ERASE_EN`` that it decodes with
   * - at E - 10 ns or earlier
     - the old value
   * - between E - 10 ns and E + 15 ns (two steps at most)
     - either value
   * - at E + 15 ns or later
     - the new value

A ring frame is three ring bytes long, so two writes of ``WINDOW`` end at
least 120 ns apart, and the first is loaded before the second. These bounds
come from counting clock edges through the toggle's synchronizer and the
erase pipeline, and they hold for the 12.5 ns core period. At a core period
P the old setting holds up to E + 40 ns - 4P and the new one from
E + 40 ns - 2P (interface description, "Erasure switch"). The bench's
``switch_write`` run checks the switching step of a simulation without
delays at eight ring phases, at core periods of 12.5, 11.111 and 10 ns
(``bench-period-1``).

Each reset acts on the bit as on the rest of the configuration:

- A ring reset alone clears the ring's copy at once. The core's copy is 0 at
  the latest 90 ns after the ring reset is released (R), so erased steps that
  enter from R + 15 ns decode as the base, and those before may still be
  forced.
- A core reset alone clears the core's copy, and the ring keeps its own. The
  core loads it again four ``clk`` cycles after its release, before the first
  step taken after the release reaches the forcing stage, so every step after
  a core reset decodes with the ring's setting.
- Both resets together leave both copies at 0.

The change uses two spare flops of the ring node. ``u_ring_node.erase_enable``
holds the ring's copy on ``ring_clk``, and ``u_ring_node.cfg_erase_enable``
holds the core's copy on the gated ``clk`` leaf of the configuration. The
path between them is part of the configuration crossing, which the
constraints bound to one ``clk`` period with no hold check. Both SDC views
name ``cfg_erase_enable`` in that bound, and so differ from those of
``eco2`` there. The ring tree has 115 register pins and the ``clk`` tree
5,180.

.. figure-source: eco3-1

For the chip, ``eco3`` differs from ``eco2`` in these views:

- The SDC views refer the ring ports to ``u_ring_node.config_flip`` (see
  "Port timing").
- The timing models have the same pins, arcs and pin capacitances as those of
  ``eco2``. ``ring_in_data[4]``, which now also feeds the new ring flop, needs
  up to 0.08 ns more setup time and 0.07 ns less hold time at the slow corner
  (up to 4.20 ns of setup). Every other arc moves by 0.02 ns at most, and the
  minimum ``ring_clk`` period stays at 9.8 ns.
- The abstract is the same as that of ``eco2``, byte for byte.
- Scan chain 5 holds 739 flops and chain 7 holds 115, one more each (see
  "Scan and test mode").

The earliest and latest arrivals of both clocks in ``eco3-1`` are those of
``eco2-2`` at every corner, with and without OCV, to the picosecond. The
latest ``clk`` pin is reached at 3.270 ns with OCV at the slow corner
(3.114 ns nominal), and the latest ``ring_clk`` pin at 1.772 ns. Our own
clock-tree check of ``eco3-1`` gives the same 3.270 ns and a smallest macro
capture margin of 0.220 ns.

.. figure-source: eco3-1

The layout ``eco3-1`` has every cell of ``eco2-2`` in the same place with
the same master, the fill included. Eight spares are rewired: the two flops,
three ``mux2_2`` of the ring node (the write and read multiplexers and a
repeater), one ``inv_2`` of the monitor group and an ``inv_2`` and an
``and2_2`` of the branch-metric group. The two flops are renamed to their
registers, and 28 nets are routed again. The layers up to li1 are therefore
those of ``eco2-2``, which we also compared in the GDS around every changed
pin contact. The contacts from li1 to met1 (mcon) do change, with 22 removed
and 29 added on the rerouted nets, as do met1 to met4 and their vias.
