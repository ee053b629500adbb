Plan of the erasure switch
==========================

The erasure forcing of the first functional change zeroes the branch metrics
of every step that the demodulator marks on ``in_erase``. The demodulator's
criterion is not yet approved, so the third change makes the forcing
switchable from the register ring. The change is made in metal only on the
routed layout of the second change (``eco2``): it rewires spare cells and
reroutes nets, and adds, removes, moves, resizes or turns no cell, so the
next stepping reuses every base-layer mask.

Function
--------

``WINDOW`` bit 4 becomes ``ERASE_EN``, read/write, reset value 0. Bits 3:0
keep the window code and bits 7:5 still read 0.

.. list-table::
   :header-rows: 1

   * - ``ERASE_EN``
     - Erased step (``in_erase`` high with ``in_valid``)
   * - 0
     - decoded as the base decodes it; the mark is ignored
   * - 1
     - branch metrics forced to zero, as in ``eco2``

A read of ``WINDOW`` returns the ring's copy of the bit, so it reads back at
once what was written. The bit is part of the configuration: a write of
``WINDOW`` updates the ring's copy with the window code, flips the
configuration toggle one ring cycle later, and the core loads the bit with
the window code and the threshold through the existing clock gate of the
configuration load (``u_config_gate``).

We reuse the configuration load rather than a second synchronizer because it
costs one flop in the core against two, and because the bit then changes in
the core on the same edge as the rest of the configuration. The toggle's own
synchronizer already qualifies the load, and the clock gate already has a
leaf beside the ring node's spare flops.

From the ring edge that ends the write's data byte (E), the toggle flips at
E + 40 ns. The first core edge after that (k0, within E + 40 to E + 52.5 ns)
takes it into ``u_config_sync``, the second stage follows one edge later, and
the load edge L comes one edge after that, or one more if the first stage
missed k0, so L lies between E + 65 ns and E + 90 ns. A step taken at the
input on core edge t is in ``input_erase`` after t, in ``stage1_erase`` and
``sm_erase`` after t + 1 and t + 2, in ``stage_erase[1]`` to ``[4]`` after
t + 3 to t + 6, and stage 5 loads its metrics on t + 7 with the core's bit as
it stood after t + 6. So the step takes the new setting when L is at or
before t + 6, that is when t is at or after L - 75 ns:

- a step that enters at E - 10 ns or earlier decodes with the old setting,
- a step that enters at E + 15 ns or later decodes with the new one,
- at most two steps in between may take either.

A ring frame is three ring bytes, so two writes end at least 120 ns apart,
after the first one's load. In a zero-delay simulation the first stage never
misses, L is k0 + 25 ns, and the bench checks the switching step exactly.

Resets:

- Ring reset alone: the ring's copy clears at once. If the toggle was 1, it
  falls with the reset and the core loads 0 a few core cycles later, while
  the ring is still in reset, as the base does with the window code and the
  threshold. If it was 0, the core keeps its bit through the reset. The ring
  leaves reset with ``config_flip`` set, so the toggle flips on the first
  ring edge after the release R and the core loads 0 by R + 90 ns. Erased
  steps that enter from R + 15 ns decode as the base; those before may still
  be forced. A ring reset asserted while a write's load is under way (65 to
  90 ns after E) can leave a mixed configuration in the core, which the load
  after the release replaces.
- Core reset alone: the core's copy clears with the reset and the ring's copy
  is kept. The startup load four core edges after the release takes it
  again, before the first step taken after the release reaches stage 5
  (seven edges). A write that ends within about 90 ns of that load is loaded
  again by its own toggle.
- Both: both copies at 0.

RTL
---

``bvd_ring_node``: a ring register ``erase_enable`` (reset 0), written with
``window`` from ``ring_in_data[4]``; ``read_data`` for ``WINDOW`` becomes
``{3'b000, erase_enable, window}``; a core register ``cfg_erase_enable``
(reset 0) loaded with ``cfg_window`` on ``config_clk``, and a new output
``cfg_erase_enable``. ``burwell_vd`` passes it to ``bvd_branch_metric``,
whose stage 5 loads zero metrics when ``stage_erase[4] & erase_enable``.
Nothing else changes, and the erase pipeline still runs with the bit at 0.

Gates and spares
----------------

The netlist of ``eco2`` gives the taps. Every new gate is a spare of the
group beside its taps.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare (group, kind)
     - Inputs
     - Output to
   * - Ring register ``erase_enable``
     - ring node, ``sdfrtp_1``
     - D from the write mux; ``ring_clk_leaf_8`` (the leaf of ``window``);
       the ring reset net of ``window[0]``
     - write mux, read mux, core register
   * - Write mux
     - ring node, ``mux2_2``
     - S = the ``WINDOW`` write strobe (the net that selects the data into
       ``window[3:0]``), A0 = ``erase_enable``, A1 = ``ring_in_data[4]``
       (its input buffer's net)
     - D of ``erase_enable``
   * - Read mux
     - ring node, ``mux2_2``
     - S = the ``WINDOW`` address decode (the net that gates ``window[0]``
       into the read data), A0 = the read-data bit 4 net that feeds
       ``ring_out_data[4]``, A1 = ``erase_enable``
     - that input of the ``ring_out_data[4]`` gate. The old bit 4 is 0 for
       ``WINDOW``, so the mux adds only that term. The gate reads this
       input only on a read access, so a decode that is not qualified by the
       access changes nothing else, and the old net has no other load.
   * - Core register ``cfg_erase_enable``
     - ring node, ``sdfrtp_1``
     - D = ``erase_enable``; the gated leaf ``u_config_gate`` copy 1 (which
       now clocks ``cfg_threshold[9:7]``); the core reset net of
       ``cfg_threshold[8]``
     - repeater
   * - Repeater at the ring node
     - ring node, ``mux2_2``, S and A1 left on the low tie
     - A0 = ``cfg_erase_enable``
     - 0.7 mm to the monitor group
   * - Repeater at the monitor
     - monitor, ``inv_2``
     - from the ring node
     - 0.5 mm to the branch-metric group
   * - Repeater at the branch metric unit
     - branch metric, ``inv_2``
     - from the monitor
     - forcing gate
   * - Forcing gate
     - branch metric, ``and2_2``
     - ``stage_erase[4]``, the enable
     - the four ``inv_2`` that drive the 64 metric AND gates (16 metrics of
       4 bits), in place of ``stage_erase[4]``, whose only other load is the
       scan input of ``stage_valid[4]``

The core register's Q can drive 115 fF at the slow corner and the wire to the
branch metric unit is about 1.2 mm (some 0.2 fF/um), so three repeaters carry
the enable. The first one drives about 145 fF over 0.7 mm against the mux's
187 fF limit, so a route more than 30% longer than the straight one breaks
it, and the routed load is checked. The repeaters sit in the existing spare groups,
whose places fix the route: ring node (1,810, 1,100 um) to monitor
(1,380, 840 um) to branch metric (950, 935 um).

.. list-table::
   :header-rows: 1

   * - Group and kind
     - Before (free)
     - Used
     - Left
   * - Ring node ``sdfrtp_1``
     - 3
     - 2
     - 1
   * - Ring node ``mux2_2``
     - 4
     - 3
     - 1
   * - Monitor ``inv_2``
     - 4
     - 1
     - 3
   * - Branch metric ``inv_2``
     - 4
     - 1
     - 3
   * - Branch metric ``and2_2``
     - 32
     - 1
     - 31

Eight spares in all. The ring node then keeps 1 flop, 1 mux, 4 XOR and 2
AND gates, and the monitor and branch-metric groups most of theirs.

Scan and clocks
---------------

Both flops take their leaf and their scan enable from the neighbour that
they join. ``erase_enable`` goes into the ring chain right ahead of
``window[0]`` (after ``threshold[16]``), and ``cfg_erase_enable`` into its
core chain right ahead of ``cfg_threshold[8]`` (after the monitor's
``sum[7]``), so each chain grows by one and the neighbour is the one
register whose scan input changes. Each new flop shares its leaf with the
register after it. The hop into each new flop replaces an existing hop into
its neighbour, from the same register to a flop about 15 um away on the same
leaf, so its hold stays as it was; both hops are checked at the fast corner
after the route, and a miss moves the flop to another place in the chain.
The spare flops stand today on core leaves (``clk_leaf_115`` and ``116``),
which lose one load each.

Crossing
--------

``erase_enable`` joins the qualified crossing of the configuration: the
constraint that bounds ring-to-core configuration paths to one core period
with no hold check names ``cfg_erase_enable`` too. The path is some 20 um
inside the ring node. In sign-off the crossing entry of the configuration
lists the new register.

Timing estimates
----------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Slow-corner estimate
   * - ``erase_enable`` to ``cfg_erase_enable`` (max delay)
     - 12.5 ns
     - under 1 ns
   * - ``cfg_erase_enable`` to ``stage5_metric`` (three repeaters, forcing
       gate, inverter, metric AND)
     - 12.5 ns less clock skew and 0.4 ns uncertainty
     - about 4 ns
   * - ``ring_in_data[4]`` to ``erase_enable``
     - 40 ns less 16 ns input delay and 1 ns uncertainty
     - about 2 ns
   * - ``erase_enable`` to ``ring_out_data[4]``, and the old read bit
       through the read mux
     - 39 ns
     - about 1.5 ns
   * - ``stage_erase[4]`` through the forcing gate to ``stage5_metric``
     - 12.5 ns
     - 0.5 ns more than today

At the fast corner every new path is longer than the hold requirement. No
repair can add a cell, so a miss is fixed by another choice of spare or
chain place, or is listed.

Routing
-------

About 22 nets change: the eight spares' pins, the four inverters' inputs,
the two scan inputs of the neighbours, the taps, the tie nets that the spares
leave, the two clock leaves that they join and the two that they leave, and
the reset and scan-enable nets that they join. The long enable runs from the
ring node (1,100 um north) down to the monitor group (840 um) and west to the
branch metric unit (935 um), north of the ACS array's crowded band (530 to
720 um), and its congestion is read from the global route. The route is
incremental on the changed nets, with fill, taps and ties left in place. The
clock checks run again on the layout, since four leaves change.

Tests
-----

In the change's bench: erased steps with the bit at 0 decode as the base
decodes them, and at 1 as ``eco2``; the bit written in mid-traffic both ways,
at several phases of the ring edge against the core clock, with the
switching step checked exactly; a ring reset with the toggle at 0 and at 1,
and a core reset, each alone in mid-traffic, with a ring access and an
erased step in the first cycle after each reset ends; the reset value read
back; every register read with the bit at 1, and bit 4 written to the other
registers, which leaves the bit as it was. Sign-off's equivalence check
compares the layout with the synthesized RTL. In the layout: sign-off with
``base_layers`` kept against ``eco2``'s final DEF, the scan shift run with
the two longer chains, and ``flow/eco_count.tcl`` reporting 0 added, moved or
resized.
