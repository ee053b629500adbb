cts-1: the tree builder below a hand-built H-tree
=================================================

The first trees put the trunk and an H-tree with four taps in by hand and
left the leaves to the tree builder (``clock_tree_synthesis -clk_nets`` on
the four tap nets, the 56 gated nets and ``ring_clk``). Placement was the
fixed one of ``make place`` (chain 7 now ends on the second stage of
``u_status_sync``). All figures are at the slow corner on placement
estimates, late arrivals with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Insertion (ns)
     - Spread (ns)
   * - 1
     - builder on taps and gates in one call, clusters of 24 within 80 um
     - 1.36 to 7.06
     - 5.70
   * - 2
     - gates built first, then the taps, clusters of 32 within 150 um
     - up to 6.7
     - 3.7 by the builder's own count
   * - 3
     - as 2, with ``-no_tree_balance``
     - unchanged
     - unchanged

The builder stacks a level for every two groups above its clusters. Below
the gate of the second branch-metric stage (1,119 registers) it built eight
levels, and below an ACS group gate (104 registers) three or four:

.. code-block:: text

   Clock net "_01484_"  Sinks 1119  Leaf buffers 81  Path depth 8 - 8
   Latency 2588.2 - 2604.6 ps, skew 16.4 ps
   Clock net "_01494_"  Sinks 104   Leaf buffers 12  Path depth 4 - 4
   Latency 1579.6 - 1589.1 ps, skew 9.4 ps

At the slow corner a clock buffer stage takes 0.3 to 0.5 ns even when
lightly loaded (``clkbuf_16`` with 51 fF, 0.40 ns), so the gated registers
ended behind the tap's own four to five levels, the gate and another eight
levels. The builder also balances each net on its own, so the gated and
ungated halves of the tree stayed 3.7 ns apart, and it lengthened trees to
spare hold cells (CTS-0957, up to 942 ps).

We dropped the builder for ``clk``. The levels below the taps are now
built by ``flow/cts.tcl`` itself, as ``cts-2`` records. ``ring_clk`` gets
its leaves the same way, since the builder gave its 111 registers a path
depth of 15 and 3.55 ns.
