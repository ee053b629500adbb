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
layout of ``eco3`` is ``eco3-2``, built on ``eco2-2``, and its figures come
from that run.

A fifth revision, the 90 MHz speed grade ``burwell_vd_90``, is ``eco3`` on
an 11.111 ns core clock with a layout of its own. Its outline, pin
positions and straps differ from the other four, and "90 MHz speed grade"
at the end of these notes gives what changes for the chip.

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

.. figure-source: release-2, eco3-2

The first two functional changes pass too, ``eco1`` and ``eco2``, both in
``release-2`` (see "Revisions"), and the third change, ``eco3``, passes the
whole sign-off in ``eco3-2``. The release is still not signed off as a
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
the layouts ``route-8``, ``eco1-2``, ``eco2-2`` and ``eco3-2``. Each
folder holds the same set of files. The GDS of each is the one that its
sign-off run judged. The SPEF views, and the timing models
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
before it are dropped. The node takes the first valid byte from there on as
a frame header, so the chip must not let a frame cross the release of a ring
reset (*Burwell-VD interface*, "Register ring"). The core loads the ring's
configuration three edges after it takes its first symbol (slot 3 in the
specification's "Data flow and pipeline"), so the ring may be programmed
before, during or after a core reset.

After a reset of either domain, ``GROWTH0``, ``RESULTS`` and bits 1:0 of
``STATUS`` read 0 until the next window result arrives. ``GROWTH1`` and
``GROWTH2`` return the bytes held by the last read of ``GROWTH0``, which a
ring reset clears and a core reset keeps. A read of ``GROWTH0`` after a
core reset holds the zeros of the cleared result.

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

.. figure-source: route-8, eco1-2, eco2-2, eco3-2, clock-1, release-2, pass-90-3

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Base (``route-8``)
     - ``eco1`` (``eco1-2``)
     - ``eco2`` (``eco2-2``)
     - ``eco3`` (``eco3-2``)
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
   * - 4
     - ``clk``
     - 738
     - 738
     - 738
     - 741
   * - 5
     - ``clk``
     - 738
     - 738
     - 738
     - 739
   * - 6
     - ``clk``
     - 738
     - 738
     - 738
     - 738
   * - 7
     - ``ring_clk``
     - 111
     - 111
     - 114
     - 115

The lengths are those that our floorplan check counts on each layout. Our
scan shift run passed through every chain of the final netlist of the first
three in ``release-2`` and of ``eco3`` in ``eco3-2``. The longest chain sets
the shift length, 738 cycles in the base and 744 in the three changes. The
speed grade has chains of its own synthesis. In ``pass-90-3`` chains 0 and 3
hold 1,122 flops, chains 1, 2, 4, 5 and 6 hold 1,123 and chain 7 holds 115,
so it shifts for 1,123 cycles, and our scan shift run passed through every
chain of its final netlist.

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

.. figure-source: route-8, clock-1, eco3-2, signoff-3, signoff-4, signoff-5

- Every path into or out of a macro at the slow and fast corners.
- The read data of a macro is held for only about 1 ns after the next rising
  edge, and the views have no arc for it. The margin of its capture
  registers (0.220 ns or more in all four layouts, ``clock-1`` and
  ``eco3-2``) is a clock arrival margin and assumes that hold time.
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

.. figure-source: route-8, eco1-2, eco2-2, eco3-2, release-2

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
     - ``eco3-2``
     - ``eco3-2``
     - PASS, 30 checks with the frozen table

The changes add the frozen check to the base's checks. It compares each
layout with the one that the change starts from and finds no change to the
logic, clock tree, placement, pins, pin order or outline beyond the cells
that the change lists. The figures that the changes move are these, with
those of the base given in the sections above:

.. figure-source: eco1-2, eco2-2, eco3-2, release-2

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco1-2`` (``release-2``)
     - ``eco2-2`` (``release-2``)
     - ``eco3-2`` (``eco3-2``)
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
     - 15, 0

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
P within the range of the specification's clock table (8.9 to 20 ns) the old
setting holds up to E + 40 ns - 4P and the new one from E + 40 ns - 2P
(interface description, "Erasure switch"). The bench's
``switch_write`` run checks the switching step of a simulation without
delays at eight ring phases, at core periods of 12.5, 11.111 and 10 ns
(``bench-period-1``).

Each reset acts on the bit as on the rest of the configuration:

- A ring reset alone clears the ring's copy at once. The core sees the reset
  through a synchronizer of its own and loads the defaults, ``ERASE_EN`` at
  0 among them, on its third ``clk`` edge after ``ring_rst_n`` falls at F,
  between F + 25 ns and F + 50 ns, while the ring is still in reset. Erased
  steps that enter at F - 50 ns or earlier may still be forced, and those
  from F - 25 ns on decode as the base. This holds wherever the reset falls
  against the last configuration write. The core loads the defaults again
  after the release, by R + 90 ns, where R is the ring edge at which the
  node leaves reset, the second rising edge of ``ring_clk`` after
  ``ring_rst_n`` rises.
- A core reset alone clears the core's copy, and the ring keeps its own. The
  core loads it again at its startup load, three ``clk`` edges after it takes
  its first symbol, before that symbol reaches the forcing stage, so every
  step after a core reset decodes with the ring's setting.
- Both resets together leave both copies at 0.

The change uses five spare flops. Two of the ring node hold the switch.
``u_ring_node.erase_enable`` holds the ring's copy on ``ring_clk``, and
``u_ring_node.cfg_erase_enable`` holds the core's copy on the gated ``clk``
leaf of the configuration. Three of the monitor group take the ring reset
into the core, the two stages of ``u_ring_node.u_ring_reset_core_sync`` and
``u_ring_node.ring_running_seen``, and keep the ``clk`` leaf that they had
as spares. The paths from the ring domain into ``cfg_erase_enable`` and into
the synchronizer's first stage are part of the configuration crossing,
which the constraints bound to one ``clk`` period with no hold check. Both
SDC views name ``cfg_erase_enable`` and ``u_ring_reset_core_sync.stage[0]``
in that bound, and so differ from those of ``eco2`` there. The ring tree has
115 register pins and the ``clk`` tree 5,180.

.. figure-source: eco3-2

For the chip, ``eco3`` differs from ``eco2`` in these views:

- The SDC views refer the ring ports to ``u_ring_node.config_flip`` (see
  "Port timing").
- The timing models have the same pins and arcs as those of ``eco2``, and
  the same pin capacitances within 0.002 fF. ``ring_in_data[4]``, which now
  also feeds the new ring flop, needs up to 0.10 ns more setup time and
  0.08 ns less hold time at the slow corner (up to 4.21 ns of setup). Every
  other arc moves by 0.05 ns at most, and the minimum ``ring_clk`` period
  stays at 9.8 ns.
- The abstract is the same as that of ``eco2``, byte for byte.
- Scan chain 4 holds 741 flops, chain 5 holds 739 and chain 7 holds 115,
  three, one and one more than in ``eco2`` (see "Scan and test mode").

The earliest and latest arrivals of both clocks in ``eco3-2`` are those of
``eco2-2`` within 1 ps at every corner, with and without OCV. The latest
``clk`` pin is reached at 3.270 ns with OCV at the slow corner (3.114 ns
nominal), and the latest ``ring_clk`` pin at 1.772 ns. Our own clock-tree
check of ``eco3-2`` gives the same 3.270 ns and a smallest macro capture
margin of 0.220 ns.

.. figure-source: eco3-2

The layout ``eco3-2`` has every cell of ``eco2-2`` in the same place with
the same master, the fill included. Fifteen spares are taken into use. The
ring node gives two flops and four ``mux2_2`` (the write and read
multiplexers, a repeater and the OR into the configuration load), the
monitor group three flops, a ``mux2_2`` as a repeater, two ``inv_2`` and a
``nor2_2``, and the branch-metric group an ``inv_2`` and an ``and2_2``. The
five flops are renamed to their registers, and 42 nets are routed again. The layers up to li1 are therefore those of ``eco2-2``, and a flat
comparison of the two GDS files finds no difference on them. The contacts
from li1 to met1 (mcon) do change, with 35 removed and 49 added on the
rerouted nets, as do met1 to met4 and their vias.


90 MHz speed grade
------------------

.. figure-source: pass-90-3, eco3-2

``burwell_vd_90`` is ``eco3`` on a 90 MHz core clock. ``clk`` runs at
11.111 ns, the 360 Msym/s channel rate divided by four, and ``ring_clk``
stays at 40 ns, asynchronous to it. The block decodes exactly as ``eco3``
does and keeps its ports, register map and pin edges, so the sections above
hold for it unless this section says otherwise. Unlike the three changes it
is laid out from its own synthesis, with its own outline, so its pin
positions, supply straps, clock arrivals and views are its own. The
figures below come from the layout of ``pass-90-3`` and from the sign-off
run of that layout, which passes every check that applies (29 checks pass
and five have nothing to judge). Its global route leaves 324 tracks over
the adjusted capacity on 317 gcell edges after the repairs, before detailed
routing, which then routes with no violation. This overflow is an open item
of ``signoff/pending``, beside the base's figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco3``
     - Speed grade
   * - Core clock ``clk``
     - 12.5 ns
     - 11.111 ns
   * - Ring clock ``ring_clk``
     - 40 ns
     - 40 ns
   * - Throughput, one 4D symbol a cycle
     - 880 Mbit/s
     - 990 Mbit/s
   * - Latency, ``in_valid`` to ``out_valid``, launch edge of the step taken
       on edge k
     - 206 cycles, edge k + 206
     - 209 cycles, edge k + 209
   * - Die
     - 2,629.82 x 1,648.32 um, 4,334,785 um2
     - 2,833.60 x 1,776.16 um, 5,032,927 um2
   * - Supply straps on met5
     - 60 a net
     - 65 a net

The three added cycles of latency are one register stage in the branch
metric unit and two in the monitor's tree. Sign-off's workload run in
``pass-90-3`` measures 990 Mbit/s and 209 cycles at 11.111 ns, against
limits of 990 Mbit/s and 290 cycles, and the die stays within the speed
grade's goal of 5,071,000 um2.

Outline and pins of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. figure-source: pass-90-3, eco3-2

The outline keeps the ratio of 1.60:1 and the macro arrangement of
``eco3``. The ten macros stand in the same rows, in the same order and with
the same orientations, spread over the larger die. Every pin stays on its
edge and layer with the same box, 0.8 by 0.3 um on met3 at the west and
east edges and 0.14 by 0.485 um on met2 at the north and south edges. The
floorplan places the pins in the same spans as before (the band on the west
and east edges, the gap between SV0 and SV1 on the north edge and the gap
between SV2 and SV3 on the south edge) and orders them anew within each
span. The pin order therefore differs from that of ``eco3`` on every edge.
On the east edge, for example, ``out_valid`` is the fifth pin from the south
in ``eco3`` (y = 816.34 um) and the northernmost in the speed grade
(y = 1,246.10 um). The chip must take the pin positions from the speed
grade's own abstract (``burwell_vd.lef``, 2,833.6 by 1,776.16 um, written
from the layout of ``pass-90-3``). The spans below were read from the final
DEF of that layout, which the abstract is written from.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span in ``eco3`` (um)
     - Span in the speed grade (um)
   * - West
     - met3
     - ``in_valid``, ``in_data[39:0]``, ``in_erase`` (42)
     - y = 463.95 to 951.13
     - y = 1,130.35 to 1,312.89
   * - East
     - met3
     - ``out_valid``, ``out_data[10:0]`` (12)
     - y = 579.55 to 1,087.13
     - y = 1,206.51 to 1,246.25
   * - North
     - met2
     - clock, reset and ring pins (22)
     - x = 1,324.50 to 1,343.96
     - x = 1,446.86 to 1,466.32
   * - South
     - met2
     - test pins (18)
     - x = 1,285.86 to 1,343.96
     - x = 1,366.82 to 1,466.32

The met5 straps keep their width of 3.2 um and their pitch of 27.2 um and
cross the whole outline. There are 65 VPWR straps (y = 25.84 um plus
multiples of 27.2 um, up to 1,766.64 um) and 65 VGND straps (y = 12.24 um
plus multiples of 27.2 um, up to 1,753.04 um). The chip grid must join each
of them at both ends, at x = 0 and at x = 2,833.60 um.

Switch, configuration and status timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window logic keeps the edges of ``eco3`` in core cycles. A configuration
load meets the step that entered 12 cycles before it, the status toggle
flips 14 cycles after a window's last step entered, and a load on core edge
L reaches every erased step from L - 6T on. In nanoseconds the erasure
switch follows the rule of "Erasure switch (``eco3``)" at a core period of
11.111 ns. With E the rising edge of ``ring_clk`` that ends the data byte of
a ``WINDOW`` write, the configuration toggle flips at E + 40 ns, and the core
loads on its third edge after that. A ring reset is timed from the fall of
``ring_rst_n`` at F and from R, the ring edge at which the node leaves reset
(the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises):

.. list-table::
   :header-rows: 1

   * - Event
     - ``eco3``
     - Speed grade
   * - Core loads the write
     - E + 65 to E + 90 ns
     - E + 62.2 to E + 84.4 ns
   * - An erased step keeps the old ``ERASE_EN`` if it enters
     - at E - 10 ns or earlier
     - at E - 4.45 ns or earlier
   * - An erased step takes the new ``ERASE_EN`` if it enters
     - at E + 15 ns or later
     - at E + 17.8 ns or later
   * - Steps in between, which may take either value
     - two at most
     - two at most
   * - Core loads the defaults at a ring reset, ``ERASE_EN`` at 0
     - F + 25 to F + 50 ns
     - F + 22.2 to F + 44.4 ns
   * - An erased step keeps the old ``ERASE_EN`` at a ring reset if it enters
     - at F - 50 ns or earlier
     - at F - 44.4 ns or earlier
   * - An erased step decodes as the base at a ring reset if it enters
     - at F - 25 ns or later
     - at F - 22.2 ns or later
   * - Core loads the defaults again after the ring reset
     - by R + 90 ns
     - by R + 84.4 ns
   * - Window result (growth and flag) updated
     - one core cycle before the status toggle
     - two core cycles after the status toggle

.. figure-source: pass-90-3

The sign-off run of ``pass-90-3`` ran the ``switch_write`` and
``switch_resets`` runs of ``eco3``'s testbench at 11.111 ns on the RTL and on
the synthesized and routed netlists. It also ran the speed grade's own
``switch_phases`` case, which writes ``WINDOW`` at 16 phases of the ring
edge against the core clock and tells the switching step apart from the
steps before and after it (16 writes, 1,420 words checked, no error), and
its ``ring_flip`` case, in which six ring resets fall just after a flip of
the configuration toggle (2,124 words checked, no error).

The window result is the one change of order at the boundary. In ``eco3``
the core updates the growth and the flag a cycle before it flips the status
toggle. In the speed grade the toggle keeps its edge, but the growth of the
window's last step reaches the sum three cycles later, so the held result
changes two core cycles (22.2 ns) after the flip. The ring side works as in
``eco3``. It takes the result on the second ring edge after the toggle has
passed ``u_ring_node.u_status_sync``, at least 80 ns after the flip. The
constraints bound the paths from ``clk`` into the synchronizer and into the
result registers of the ring node (``result_growth``, ``result_flag``,
``flagged_count`` and ``status_sticky``) to one core period, with no hold
check, so the result has settled about 46 ns before the ring takes it. The
shortest window (16 steps, 178 ns) is still longer than the 120 ns that the
ring needs to take a result, so no result is lost.

This order sets the speed grade's longest core period for window results.
The result is settled when the ring takes it only while 2P + 11.111 ns stays
below 80 ns, that is up to P = 34.4 ns. At longer periods the ring can take
the growth and the flag of the window before, while ``RESULTS`` still counts
every window. The configuration crossing limits the core period to 20 ns in
any case (specification, "Clocks, resets and modes").

.. figure-source: pass-90-3

The ``window_result`` case of the speed grade's own testbench
(``burwell_vd_90/tb/window_result_case.sv``) checks this order. After each
of 64 windows it reads ``STATUS``, the growth and ``RESULTS`` over the ring,
with the ring edge after the toggle at 16 phases of the ring period, so that
the ring takes the result 81.25 to 118.75 ns after the flip. Every window's
growth differs from the one before it, so a stale result shows, and four
rounds at different thresholds give runs of flagged windows, so the sticky
bit is set and cleared again. In ``pass-90-3`` the case ran on the RTL in sign-off's
coverage build at 11.111 ns and found no error at any phase.

Port timing of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade's constraints are those of ``eco3`` with the core period
changed. The functional port budgets stay in nanoseconds, so the table in
"Port timing" holds as it is, with the same driver
(``sky130_fd_sc_hd__buf_4``), the same 20 fF loads and the same
uncertainties (0.4 ns for setup on ``clk``, 1.0 ns on ``ring_clk`` and 50 ps
for hold on both). In scan shift both clocks still run at 50 ns, and the
budgets take the share of the period that the functional budgets take of
the core period. These figures differ:

.. list-table::
   :header-rows: 1

   * - Constraint
     - ``eco3``
     - Speed grade
   * - ``clk`` period, functional mode
     - 12.5 ns
     - 11.111 ns
   * - Bound of ``rst_n`` and ``ring_rst_n``, functional mode
     - 12.5 ns
     - 11.111 ns
   * - Bound of the configuration and status crossings, both modes
     - 12.5 ns
     - 11.111 ns
   * - Input delay in scan shift
     - 20 ns (40%)
     - 22.5 ns (45%)
   * - Output delay in scan shift
     - 22.5 ns (45%)
     - 25 ns (50%)

Both SDC files refer the port delays to a register near the mean arrival of
each tree, which the sign-off helper ``at_mean_arrival`` picks on the
layout. Sign-off times each corner in a session of its own, so the register
is chosen for each corner. In ``pass-90-3`` these were the registers and the
mean arrivals of the trees, the same in both modes:

.. figure-source: pass-90-3

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference
     - ``clk`` mean (ns)
     - ``ring_clk`` reference
     - ``ring_clk`` mean (ns)
   * - slow
     - ``u_branch_metric.stage2_sum[1318]``
     - 2.911
     - ``u_ring_node.growth_held[15]``
     - 1.721
   * - typical
     - ``u_align_monitor.stage_1[29][1]``
     - 1.599
     - ``u_ring_node.growth_held[15]``
     - 0.949
   * - fast
     - ``u_branch_metric.stage2_sum[338]``
     - 1.042
     - ``u_ring_node.window[1]``
     - 0.611

The SDC views carry the register that their own session picks. In the
views that ``make burwell_vd_90-views`` built from the layout of
``pass-90-3``, both SDC files refer ``clk`` to
``u_traceback.g_reorder_group[1].steps[4][0]`` and ``ring_clk`` to
``u_ring_node.config_flip``.

.. figure-source: pass-90-3

In ``pass-90-3`` every port budget is met in both modes at the three
corners. The smallest margins of each group are these, for setup at the
slow corner and for hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Setup margin (ns)
     - Hold margin (ns)
   * - ``in_valid``, ``in_data``, ``in_erase``
     - functional
     - 2.830 (``in_valid``)
     - 0.131 (``in_data[28]``)
   * - ``out_valid``, ``out_data``
     - functional
     - 3.720 (``out_data[1]``)
     - 0.242 (``out_data[7]``)
   * - ``ring_in_valid``, ``ring_in_data``
     - functional
     - 17.124 (``ring_in_data[2]``)
     - 0.275 (``ring_in_valid``)
   * - ``ring_out_valid``, ``ring_out_data``
     - functional
     - 20.503 (``ring_out_data[0]``)
     - 0.353 (``ring_out_valid``)
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - functional
     - 4.003 (``scan_in[1]``)
     - 0.135 (``scan_in[6]``)
   * - ``scan_out``
     - functional
     - 1.232 (``scan_out[2]``)
     - 0.310 (``scan_out[3]``)
   * - ``rst_n``, ``ring_rst_n`` (bound of 11.111 ns)
     - functional
     - 1.294 (``rst_n``)
     - not checked
   * - Every input but the resets
     - scan shift
     - 20.624 (``ring_in_data[2]``)
     - 0.131 (``in_data[28]``)
   * - ``rst_n``, ``ring_rst_n``
     - scan shift
     - 14.166 (``rst_n``, recovery)
     - not checked
   * - Every output
     - scan shift
     - 19.036 (``scan_out[7]``)
     - 0.242 (``out_data[7]``)

The port registers of each clock lie within the skew that sign-off allows
around the tree's mean arrival, with the largest spread at the slow corner:

.. figure-source: pass-90-3, eco3-2

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival, slow corner (ns)
     - Largest distance from the mean (ns)
     - Allowed, functional and shift mode (ns)
   * - ``clk``
     - 68
     - 2.911
     - 0.401 (``u_output.out_data[7]``)
     - 0.5 and 1.5
   * - ``ring_clk``
     - 70
     - 1.721
     - 0.091 (``u_ring_node.ring_out_valid``)
     - 1.2 and 1.5

On ``clk`` the spread is larger than in ``eco3`` (0.255 ns in ``eco3-2``),
and on ``ring_clk`` it is about the same (0.092 ns). At the typical and fast
corners it is 0.197 and 0.112 ns on ``clk``.

.. figure-source: pass-90-3

The speed grade's clock arrivals are its own as well. The table gives the
earliest and latest arrival over every register and macro clock pin of each
clock (7,879 register and 20 macro pins of ``clk`` and 115 register pins of
``ring_clk``), measured with ``scripts/clock_insertion.tcl`` on the final
layout of ``pass-90-3`` as for the base (see "Clocks"). The latest pin is
reached at 3.449 ns with OCV at the slow corner
(``u_branch_metric.stage1_m2a[23]``), 0.051 ns inside the 3.5 ns limit. Our
own clock-tree check gives the same figure, with the capture registers of
every macro 0.240 ns or more ahead of its clock pin.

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
     - 1.980
     - 3.285
     - 1.881
     - 3.449
   * - ``clk``
     - typical
     - 1.105
     - 1.802
     - 1.049
     - 1.892
   * - ``clk``
     - fast
     - 0.744
     - 1.168
     - 0.707
     - 1.227
   * - ``ring_clk``
     - slow
     - 1.290
     - 1.739
     - 1.225
     - 1.826
   * - ``ring_clk``
     - typical
     - 0.715
     - 0.962
     - 0.679
     - 1.010
   * - ``ring_clk``
     - fast
     - 0.474
     - 0.620
     - 0.450
     - 0.651

Hand-off views of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make burwell_vd_90-views`` writes the speed grade's views into
``build/burwell_vd_90/views`` from its final database and its own
constraints, and ``make views`` writes them together with those of the four
released revisions. The top is ``burwell_vd`` in every revision, so the
files have the same names as the released views and must be kept apart by
folder:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``burwell_vd.gds``, a copy of the final GDS that sign-off judged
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

Each timing model is written in a session of its own, which reads the cell
Liberty of its corner alone, with the typical SRAM views, and the SPEF that
OpenRCX extracts from the final DEF for that corner. With several corners loaded, a model would take the slow
clock-to-output at the fast corner too, which hides hold at the next level.
The typical session also writes the netlist, the abstract and the functional
SDC, and the shift SDC comes from a session of its own with no timing
model. Each session leaves its log in the same folder.

Power by unit and kind
~~~~~~~~~~~~~~~~~~~~~~

.. figure-source: route-8, pass-90-3

Most of the block's power on the workload goes to the SRAM macros and to the
units of the trellis. In the base, 116.4 mW of the 212.2 mW are the ten
macros, and 80 mW of that is the 8 mW a macro that the specification assumes
on top of the macros' own views. The standard cells take 95.8 mW, of which
50.5 mW is logic, 24.0 mW registers and 21.3 mW the clock tree. By unit, the
traceback (73.5 mW) and the parallel-transition delay (52.6 mW) are mostly
their macros. The branch metric unit (35.2 mW) and the ACS array (34.7 mW)
come next, every other unit takes less than 5 mW, and the top of the clock
tree, which serves several units, takes 7.9 mW.

The speed grade takes 298.9 mW, 86.7 mW (41%) more than the base. The
macros' own views grow with the clock, from 36.4 to 40.9 mW, and the assumed
80 mW stay. The standard cells grow from 95.8 to 177.9 mW, a factor of 1.125
from the clock and 1.65 from the larger netlist, which holds 86,010 cells
without fill and taps against 57,098 in the base. Of the growth, 67 mW lie
in the branch metric unit (79.2 mW), with its extra register stage and the
branch-metric differences that it forms for the ACS compare, and in the ACS
array (58.1 mW). The clock tree grows from 21.3 to 38.6 mW.

.. list-table:: Power by kind, workload, typical corner
   :header-rows: 1

   * - Kind
     - base (mW)
     - Share
     - burwell_vd_90 (mW)
     - Share
   * - Clock tree
     - 21.31
     - 10.0%
     - 38.61
     - 12.9%
   * - Registers
     - 24.04
     - 11.3%
     - 40.38
     - 13.5%
   * - Logic
     - 50.46
     - 23.8%
     - 98.94
     - 33.1%
   * - Macros
     - 116.39
     - 54.8%
     - 120.94
     - 40.5%
   * - Of which assumed, 8 mW a macro
     - 80.00
     - 37.7%
     - 80.00
     - 26.8%
   * - Total
     - 212.21
     - 100.0%
     - 298.88
     - 100.0%

The figures come from sign-off's power check of each final layout. It
simulates the bench's workload run on the final netlist at the signed-off
period (12.5 ns in the base, 11.111 ns in the speed grade), takes the
parasitics that it extracts from the final DEF, and reports the power of
every instance at the typical corner (tt, 1.80 V, 25 C) in
``power/instances.tsv``. ``scripts/power_split.py`` sums those figures and
adds the assumed 8 mW for each macro, as sign-off does, so nothing is
recomputed. Its totals equal sign-off's ``power_mw`` to the microwatt, and
its four kinds equal sign-off's own clock, sequential, combinational and
macro figures. The clock tree is every cell that a clock net drives on the
way from the clock ports to the register and macro clock pins, clock gates
included (1,197 cells in the base and 2,234 in the speed grade, the same
cells as sign-off's clock group).

The split gives each instance to a top-level unit. Registers, macros, clock
gates and the logic of the ACS units keep their unit's prefix in the flat
netlist. Any other cell (synthesized logic, repair buffers, SRAM input
buffers) is followed forward from its output, breadth-first, to the first
instances that carry a unit's prefix, and takes the unit of most of them. A
cell that reaches none forward, such as an output port buffer, is followed
backward in the same way. Logic between two units therefore counts with the
unit whose registers capture its result. A clock buffer goes to the unit
that it clocks when every register, macro and gate below it belongs to that
unit, and to the shared row otherwise. Connectivity places 49.1 mW of the
base's instance power and 104.3 mW of the speed grade's. The nine cells
left unattributed are a tie cell and eight buffers without a load, at no
measurable power.

.. list-table:: Power by unit, base
   :header-rows: 1

   * - Unit
     - Logic (mW)
     - Registers (mW)
     - Macros (mW)
     - Clock (mW)
     - Total (mW)
     - Share
   * - ``u_traceback``
     - 2.29
     - 2.12
     - 66.58
     - 2.52
     - 73.51
     - 34.6%
   * - ``u_pt_delay``
     - 1.19
     - 0.70
     - 49.81
     - 0.88
     - 52.59
     - 24.8%
   * - ``u_branch_metric``
     - 16.64
     - 12.28
     -
     - 6.23
     - 35.16
     - 16.6%
   * - ``u_acs_array``
     - 26.98
     - 5.13
     -
     - 2.55
     - 34.66
     - 16.3%
   * - ``u_align_monitor``
     - 2.20
     - 1.39
     -
     - 0.69
     - 4.28
     - 2.0%
   * - ``u_symbol_metric``
     - 0.52
     - 1.74
     -
     - 0.37
     - 2.63
     - 1.2%
   * - ``u_output``
     - 0.53
     - 0.15
     -
     - 0.05
     - 0.73
     - 0.3%
   * - ``u_ring_node``
     - 0.02
     - 0.16
     -
     - 0.10
     - 0.28
     - 0.1%
   * - ``u_core_reset_sync``
     - 0.00
     - 0.01
     -
     -
     - 0.01
     - 0.0%
   * - ``u_ring_reset_sync``
     - 0.00
     - 0.00
     -
     - 0.00
     - 0.01
     - 0.0%
   * - Top level
     - 0.07
     - 0.29
     -
     - 0.01
     - 0.37
     - 0.2%
   * - Spare cells
     - 0.00
     - 0.08
     -
     - 0.04
     - 0.11
     - 0.1%
   * - Clock tree, shared
     - 0.00
     -
     -
     - 7.86
     - 7.86
     - 3.7%
   * - No signal pins (taps, fill)
     - 0.00
     -
     -
     -
     - 0.00
     - 0.0%
   * - Unattributed
     - 0.00
     -
     -
     -
     - 0.00
     - 0.0%
   * - Total
     - 50.46
     - 24.04
     - 116.39
     - 21.31
     - 212.21
     - 100.0%


.. list-table:: Power by unit, burwell_vd_90
   :header-rows: 1

   * - Unit
     - Logic (mW)
     - Registers (mW)
     - Macros (mW)
     - Clock (mW)
     - Total (mW)
     - Share
   * - ``u_branch_metric``
     - 39.07
     - 24.60
     -
     - 15.52
     - 79.19
     - 26.5%
   * - ``u_traceback``
     - 4.44
     - 2.51
     - 68.90
     - 3.20
     - 79.05
     - 26.4%
   * - ``u_acs_array``
     - 47.42
     - 6.07
     -
     - 4.63
     - 58.12
     - 19.4%
   * - ``u_pt_delay``
     - 1.68
     - 0.80
     - 52.03
     - 0.99
     - 55.50
     - 18.6%
   * - ``u_align_monitor``
     - 4.54
     - 3.81
     -
     - 1.44
     - 9.79
     - 3.3%
   * - ``u_symbol_metric``
     - 0.94
     - 1.76
     -
     - 0.43
     - 3.12
     - 1.0%
   * - ``u_output``
     - 0.66
     - 0.19
     -
     - 0.03
     - 0.89
     - 0.3%
   * - ``u_ring_node``
     - 0.03
     - 0.18
     -
     - 0.10
     - 0.31
     - 0.1%
   * - ``u_core_reset_sync``
     - 0.00
     - 0.01
     -
     -
     - 0.01
     - 0.0%
   * - ``u_ring_reset_sync``
     - 0.00
     - 0.00
     -
     - 0.00
     - 0.01
     - 0.0%
   * - Top level
     - 0.16
     - 0.36
     -
     - 0.05
     - 0.57
     - 0.2%
   * - Spare cells
     - 0.00
     - 0.09
     -
     - 0.03
     - 0.12
     - 0.0%
   * - Clock tree, shared
     - 0.00
     -
     -
     - 12.20
     - 12.20
     - 4.1%
   * - No signal pins (taps, fill)
     - 0.00
     -
     -
     -
     - 0.00
     - 0.0%
   * - Unattributed
     - 0.00
     -
     -
     -
     - 0.00
     - 0.0%
   * - Total
     - 98.94
     - 40.38
     - 120.94
     - 38.61
     - 298.88
     - 100.0%

What the split does not show:

- Glitches. The workload is simulated without cell delays, so sign-off
  counts no glitch power. The deep adder and compare logic of the branch
  metric unit and the ACS array would gain most from it.
- The macros' real power. Their figures rest on the typical-only views and
  on the 8 mW a macro that the specification assumes, which does not grow
  with the clock, so every macro figure and each total is an estimate.
- The clock power at the registers. The internal power of a register's or
  macro's clock pin is part of that instance, so it counts with the
  registers or macros (as in sign-off's groups), and the clock tree row
  holds only the tree's own cells and the nets that they drive.
- Power by wire. A net's switching power belongs to the cell that drives
  it. Repair buffers on the nets between units count with the unit that
  they feed. The opposite rule (the unit that drives them) would move
  6.7 mW of the speed grade's logic to the branch metric unit on balance,
  most of it from the ACS array.
- Other traffic and corners. Every figure holds for the workload at the
  typical corner. Leakage there is 0.13 mW, nearly all of it the macros'.

.. list-table:: Sign-off runs behind the figures
   :header-rows: 1

   * - Revision
     - Layout
     - Sign-off run
     - Power check
   * - Base
     - ``route-8``, ``build/flow/final.def`` (SHA-256 c3f7484e...)
     - the power check alone (``signoff run signoff/burwell_vd.toml --only power``)
     - pass, 212.2 mW (as in ``release-4``), workload of 160,688 ns at 12.5 ns
   * - ``burwell_vd_90``
     - layout of ``pass-90-3``, ``build/burwell_vd_90/final.def`` (SHA-256 614e6a9f...)
     - the whole sign-off of ``pass-90-3`` (SIGNOFF PASS)
     - pass, 298.9 mW, workload of 144,168 ns at 11.111 ns

To split a layout again, run the script on its sign-off output folder and
final DEF with the kit's LEF files and the revision's limits, for example::

  scripts/power_split.py \
    --revision base build/signoff/base build/flow/final.def \
    --revision burwell_vd_90 build/signoff/burwell_vd_90 build/burwell_vd_90/final.def \
    --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
    --lef build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
    --lef build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    --limits signoff/burwell_vd.limits.toml --limits signoff/burwell_vd_90.limits.toml

It stops with exit status 1 when a file, a figure or the power check's pass
is missing, a line can't be parsed, the DEF is not the one that sign-off
read, or the total differs from ``power_mw`` by more than 0.5%.
