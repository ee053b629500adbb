Burwell-VD specification
========================

Burwell-VD decodes the 2.75 bit/symbol option of the CCSDS four-dimensional
8PSK trellis-coded modulation (4D-8PSK-TCM). It takes one 4D symbol (four
8PSK soft symbols) per cycle of the 80 MHz core clock from the demodulator and
gives the frame synchronizer 11 decoded bits per cycle, 880 Mbit/s. It is a
flat block in sky130hd with ten SRAM macros, about 38,000 cell instances, and
a register ring on its own 25 MHz clock for configuration and status.

The code is defined in the CCSDS recommendation *Radio Frequency and
Modulation Systems, Part 1: Earth Stations and Spacecraft* (CCSDS 401.0-B),
section 2.4.17B (4D-8PSK-TCM), and summarised in the CCSDS report
*Bandwidth-Efficient Modulations: Summary of Definition, Implementation, and
Performance* (CCSDS 413.0-G), section 3. The metric decomposition, the
quantization and the survivor memory follow Rahman and Cowley, *1.672 Gbit/s
FPGA based Viterbi decoder for 4D 8PSK TCM*, Digital Signal Processing 20
(2010), sections 2 and 3.

Port and register details are in the interface description
(``doc/interface.rst``). The review findings and the tests that cover them are
in ``doc/design_review.rst``.


Code and trellis
----------------

Each 4D symbol carries 11 information bits w1 to w11. The transmitter works in
four steps.

1. Differential precoding. The three rotation-sensitive bits form the
   number u = 4 w11 + 2 w8 + w4. The precoder sends v = (u + v') mod 8, where
   v' is its previous output (0 at the start), and sets x11, x8 and x4 to the
   bits of v. Every other bit passes unchanged (xk = wk).
2. Convolutional encoding. A 64-state systematic feedback encoder of rate 3/4
   with parity-check polynomials h3 = 050, h2 = 024, h1 = 006 and h0 = 103
   (octal) takes x1, x2 and x3 and adds the parity bit x0.
3. Mapping. The twelve bits x0 to x11 select four 8PSK points Z0 to Z3
   (natural mapping, point k at angle k pi/4):

   .. code-block:: text

      Z0 = A
      Z1 = A + B
      Z2 = A + C
      Z3 = A + B + C + D          (all mod 8)

      A = 4 x11 + 2 x8 + x4
      B = 4 x10 + 2 x6 + x2
      C = 4 x9  + 2 x5 + x1
      D = 4 x7  + 2 x3 + x0

4. Modulation. The points are sent in the order Z0, Z1, Z2, Z3.

A rotation of the carrier by pi/4 adds 1 to every Zk, which only changes A, so
the code is transparent to it and the precoding removes its effect on the
data.

The removal starts with the second word of a pass. After a core reset the
output undoes the precoding of the first valid word against v' = 0, as the
transmitter starts, but under a rotation of k pi/4 every received v is
v + k. The first word therefore carries u + k (mod 8) in w11, w8 and w4, and
its other eight bits are right. From the second word on the rotation has no
effect, because the difference of two received values equals that of the
sent ones. For example, at k = 3 a first sent word of 0x5BD (u = 7) comes out
as 0x1B5 (u = 2). The bench run ``rotations`` checks this on noise-free input
for k = 0 to 7.

Encoder state
~~~~~~~~~~~~~

We hold the encoder in observer form. The state is s = s5..s0, the parity bit
is x0 = s0, and the next state n is

.. code-block:: text

   n5 = s0
   n4 = s5 ^ x3
   n3 = s4 ^ x2
   n2 = s3 ^ x3
   n1 = s2 ^ x2 ^ x1
   n0 = s1 ^ s0 ^ x1

Bit i of the new state collects the terms of degree i+1 of the polynomials, so
h0 = D^6 + D + 1 gives the feedback of s0 into n5 and n0, h1 = D^2 + D puts x1
into n1 and n0, h2 = D^4 + D^2 puts x2 into n3 and n1, and h3 = D^5 + D^3 puts
x3 into n4 and n2. The model checks this form against a direct evaluation of
the parity-check equation on random sequences.

Trellis
~~~~~~~

Each state has eight branches, one for each input j = 4 x3 + 2 x2 + x1. The
predecessor of state n on input j is

.. code-block:: text

   s0 = n5
   s5 = n4 ^ x3
   s4 = n3 ^ x2
   s3 = n2 ^ x3
   s2 = n1 ^ x2 ^ x1
   s1 = n0 ^ n5 ^ x1

so the eight predecessors of n differ only in the bits that the inputs reach.
Every branch into n has the same parity bit x0 = s0 = n5. The branch carries
the subset number S = 8 x3 + 4 x2 + 2 x1 + x0 = 2 j + n5, and the 256 points
of that subset are its parallel transitions, chosen by the eight uncoded bits
x4 to x11.

The states fall into eight butterfly groups. The group of state n is

.. code-block:: text

   g = 4 n5 + 2 (n4 ^ n2) + (n3 ^ n1 ^ n0 ^ n5)

and all eight states of a group share the same eight predecessors, which are
the states s with s0 = g[2], s5 ^ s3 = g[1] and s4 ^ s2 ^ s1 = g[0]. For
example group 0 holds states 0, 3, 9, 10, 20, 23, 29 and 30, and its
predecessors are 0, 6, 18, 20, 40, 46, 58 and 60.

This is not a shift-register trellis. State 0 reaches state 0 directly (j = 0)
and also through state 20 in two steps, one step reaches 8 states, two reach
32 and three reach all 64. The bounds below therefore use three steps.


Metric arithmetic
-----------------

The decoder keeps the distance arithmetic of the reference decoder: 5-bit
inputs, coset survivors per 8PSK symbol, 2D and 4D sums, 5-bit branch metrics
and 7-bit modulo path metrics. Every rule here is exact, and the reference
model (``model/``) computes the same integers.

Soft symbols
~~~~~~~~~~~~

Symbol k of a 4D symbol lies on ``in_data[10k+9:10k]``, with I in the upper
five bits and Q in the lower five, each in two's complement (-16 to 15).

Coset survivors
~~~~~~~~~~~~~~~

Each 8PSK constellation splits into four cosets of antipodal pairs,
c = {c, c+4} for c = 0 to 3. The nearer point of a pair is the one on the same
side of the pair's axis, and its squared distance falls as the magnitude of
the projection on that axis grows. We form the projections

.. code-block:: text

   P0 = I        P1 = I + Q        P2 = Q        P3 = Q - I

scale them to a common unit (the diagonal ones carry a factor of 1/sqrt 2,
and 181/128 approximates sqrt 2 to 0.02%)

.. code-block:: text

   M0 = 4096 - 181 |P0|      M1 = 4096 - 128 |P1|
   M2 = 4096 - 181 |P2|      M3 = 4096 - 128 |P3|

and take Mc (13 bits, 0 to 4096) as the coset survivor metric. The choice bit
of coset c is 1 when Pc < 0, which selects point c + 4, and 0 otherwise
(point c, also on a tie at Pc = 0).

4D subset metrics
~~~~~~~~~~~~~~~~~

For a subset S with bits x0 to x3, the points of S have cosets

.. code-block:: text

   c0 = a + R0,   c1 = a + 2 b + R1,   c2 = a + 2 e + R2,   c3 = a + 2 b + 2 e + R3   (mod 4)

where the combination index q = 8 e + 4 b + a runs over a = 0 to 3 and b, e
= 0 or 1 (a = 2 x8 + x4, b = x6, e = x5), and the subset's offsets are the
residues of its coded bits, R0 = 0, R1 = x2, R2 = x1 and
R3 = (x2 + x1 + 2 x3 + x0) mod 4.

The symbol pairs (Z0, Z1) and (Z2, Z3) give 16 2D metrics each,
M2A[c0][c1] = M(0)c0 + M(1)c1 and M2B[c2][c3] = M(2)c2 + M(3)c3, and the
metric of a combination is M2A + M2B (15 bits). The subset metric M(S) is the
smallest of its 16 combinations. On a tie the lowest combination index q wins.

The winning combination and the four choice bits of its cosets give the
transmitted point, Zk = ck + 4 chk, and from it the uncoded bits:

.. code-block:: text

   A = Z0                      gives x4 = A[0], x8 = A[1], x11 = A[2]
   B = Z1 - Z0 (mod 8)         gives x6 = B[1], x10 = B[2]
   C = Z2 - Z0 (mod 8)         gives x5 = C[1], x9 = C[2]
   D = Z3 - Z1 - Z2 + Z0       gives x7 = D[2]  (mod 8; D[1:0] = 2 x3 + x0)

The eight bits form the parallel-transition choice of the subset, packed as
{x11, x10, x9, x8, x7, x6, x5, x4}.

Branch metrics
~~~~~~~~~~~~~~

The branch metric unit subtracts the smallest of the 16 subset metrics,
shifts right by 6 and clips at 15:

.. code-block:: text

   BM(S) = min(15, (M(S) - min over S' of M(S')) >> 6)

The shift sets one branch-metric unit to about 8.5 squared input steps at an
amplitude of 12, where neighbouring 8PSK points lie about 84 squared steps
apart. The clip keeps the modulo compares exact, as derived next. The metric
is held in 5 bits so that the clip level can be raised without a change of
width.

Path metrics and the modulo bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Path metrics are 7-bit and wrap modulo 128. For two 7-bit values a and b we
say that a is greater than b when the 7-bit difference b - a is negative,
that is when (b - a) mod 128 lies in 64 to 127. This is the true order
whenever the true values differ by less than 64. (At a difference of exactly
64 each value would count as greater than the other, which the bound below
rules out.)

The bound follows from the trellis. Branch metrics lie in 0 to B = 15 and at
least one subset has a metric of 0 in every step. Take any two states a and b
at step t, and let x be the state on the survivor of b three steps earlier.
The survivor of b costs at least nothing after x, so PM(b, t) >= PM(x, t-3).
State a is reachable from x in three steps, so PM(a, t) <= PM(x, t-3) + 3 B.
The spread of the path metrics is therefore at most 3 B = 45. Two candidates
into one state differ by at most the spread plus one branch metric, 4 B = 60,
which is below 64. Two steps would not do, because the eight predecessors of a
state are not all reachable in two steps from one earlier state, so the
unclipped metric (B = 31) would allow candidate differences up to 124.

The two candidates of one pairwise compare are tighter. Their predecessors
differ only in state bits 1 and 2, and every state reaches both of them or
neither in two steps, so the same argument taken two steps back keeps their
path metrics within 2 B, and the pair's candidates within 3 B = 45. Only the
six compares between pair winners can see differences of up to 60.

The model searches for the largest candidate difference and spread that real
input reaches (noisy input at low and high signal-to-noise ratio, misaligned
blocks, rotated phase and saturated input), and measures what the clip at 15
costs against a clip at 31 in decoded bit errors. An assertion in every ACS
unit checks the bound on every compare.

Add-compare-select
~~~~~~~~~~~~~~~~~~

For state n and input j the candidate is
C(j) = (PM(pred(n, j)) + BM(2 j + n5)) mod 128. The unit compares in pairs
(0, 1), (2, 3), (4, 5) and (6, 7), and the upper index of a pair wins only
when the lower candidate is greater. The four pair winners v0 to v3 go through
six comparators, and winner i is selected when every v with a lower index is
greater than vi and vi is greater than no v with a higher index. So the lowest
index wins among equal candidates. The decision is the 3-bit index j of the
selected candidate, and the new path metric is C(j).

Trace-forward pointers
~~~~~~~~~~~~~~~~~~~~~~

Each state also carries a 6-bit pointer to the state on its survivor at the
start of the current page. A page is 64 consecutive slots (see the pipeline
below). The first valid step of a page loads each pointer with the number of
the selected predecessor, and every later valid step copies the selected
predecessor's pointer. A page-start flag outside the gated array records
whether the page has had a valid step yet. Bubbles hold metrics and pointers.
At the end of a page the effective pointer of a state is its own number if the
page had no valid step, and its pointer otherwise.

Alignment monitor arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A minimum tree over the 64 path metrics (pairs of neighbouring state numbers,
the lower number winning unless it is greater, six levels) gives the smallest
metric and, carried alongside, its state's effective pointer. The growth of
the minimum over a valid step, (min(t) - min(t-1)) mod 128, lies in 0 to 15 by
the bound above, so it unwraps exactly. The monitor sums the growth over a
window of 2^(k+4) valid steps, where k (0 to 15) is the programmed window
code, and flags the window when the sum is greater than the programmed
24-bit threshold. The sum is at most 2^19 x 15, so 23 bits hold it.


Data flow and pipeline
----------------------

Every unit behind the input register runs on cycles. The input register
numbers each cycle with an 8-bit slot count and tags it valid when
``in_valid`` was high, and a bubble otherwise. The tag (valid bit and slot)
travels with the data through every stage. The ACS array holds its metrics and
pointers on a bubble, the memories and delay lines still advance, the
traceback keeps its state across a bubble entry, and the output drops
``out_valid`` for it. The latency is therefore fixed in cycles, gaps or not.

Slot 0 is the first rising edge of ``clk`` at which the core is out of reset.
The reset synchronizer releases the core two rising edges after ``rst_n``
rises, so if ``rst_n`` rises between edges R and R+1, slot 0 is edge R+3 and
slot k is edge R+3+k. The ring node loads the configuration into the core
for the first time on edge R+6 (slot 3), the startup load. Pages are slots
64p to 64p+63 (slot count mod 256 selects one of four pages of the survivor
memory).

.. list-table:: Units and latencies
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Registers from its input to its output
   * - Input register
     - ``burwell_vd``
     - registers ``in_valid`` and ``in_data`` at the west edge, makes the tag
     - 1 (edge k for slot k)
   * - Symbol metric
     - ``bvd_symbol_metric``
     - projections, coset survivors and choice bits
     - 2 (output after edge k+2)
   * - Branch metric
     - ``bvd_branch_metric``
     - 2D and 4D sums, subset minima, normalization, clip, choices
     - 5 (output after edge k+7)
   * - ACS array
     - ``bvd_acs_array``, ``bvd_acs_unit``
     - 64 units, metrics, decisions and pointers
     - 1 (state after edge k+8)
   * - Alignment monitor
     - ``bvd_align_monitor``
     - minimum tree with pointers, growth per window
     - 3 for the tree
   * - Survivor memory and traceback
     - ``bvd_traceback``
     - decision memory, tag file, backward trace, reorder buffer
     - see below
   * - Parallel-transition delay
     - ``bvd_pt_delay``
     - 128 choice bits per slot, read back a fixed number of cycles later
     - fixed delay
   * - Output
     - ``bvd_output``
     - picks the uncoded bits, undoes the precoding, drives ``out_*``
     - 2
   * - Register ring node
     - ``bvd_ring_node``
     - ring protocol, registers, both crossings
     - n/a

Survivor memory and traceback
-----------------------------

Decisions of slot k (192 bits, state n at bits 3n+2 to 3n) are written to
address k mod 256 of one 192-bit memory made of six 256x32 macros, and the
tag bit of slot k to the same entry of a 256-entry tag file of flip-flops.
The tag file resets to all bubbles, so nothing that was written before reset
reaches the output.

When page p ends, the monitor's tree gives the effective pointer of the
minimum-metric state. This is the state at the boundary between pages p-1 and
p on the most likely path, and the traceback of page p-1 starts from it. The
traceback reads page p-1 backward, one entry per cycle, during page p+1. For a
valid entry of slot k in state n with decision j, the decoded step is
{x3, x2, x1, x0} = {j, n5} and the state becomes pred(n, j). A bubble entry
gives a bubble step and keeps the state. Read data is registered next to the
macros and again next to the trace logic, so the recursion (state register,
64:1 select of three bits, predecessor) stays within one cycle.

The depth of the traceback is therefore counted in slots, bubbles included.
A step of page p-1 is traced back from the end of page p, 64 to 127 slots
after it, whatever the gaps, and this keeps the latency fixed. Sparse input
is decoded over fewer valid steps: at one valid step in n cycles a step has
only 64/n to 127/n valid steps after it, and it decodes with more bit errors
at the same signal-to-noise ratio. The reference model gives these rates at
12 dB, over 32,768 steps each (run record ``sparse-input-1``):

.. list-table::
   :header-rows: 1

   * - Valid steps
     - Depth in valid steps
     - Bit error rate
   * - every cycle
     - 64 to 127
     - 7.2e-4
   * - one in 8 cycles
     - 8 to 15
     - 2.0e-3
   * - one in 64 cycles
     - 1 or 2
     - 1.3e-2

Down to one valid step in four cycles the rate hardly changes (7.7e-4).

The decoded steps come out in reverse order. A 64-entry reorder buffer of
five bits (the decoded step and its tag) restores the order. Its address
direction alternates per page, so one buffer serves both writing and reading.

Every macro is read on every cycle, because its read data is valid only until
just after the next rising edge. Writing page p+1, reading page p-1 and
holding page p use three of the four pages, and the fourth is slack.

Parallel-transition delay and output
------------------------------------

The 128 parallel-transition bits of each slot (subset S at bits 8S+7 to 8S)
go into four 512x32 macros at a write address that advances every cycle, and
are read back a fixed number of cycles later, at the cycle at which the
output stage takes the decoded step of the same slot. The output stage picks
the eight bits of the decoded subset, undoes the precoding,
u = (v - v') mod 8 with v = 4 x11 + 2 x8 + x4 and v' the previous valid v
(0 after reset), and drives

.. code-block:: text

   out_data[i] = w(i+1)      i = 0 to 10
   w1 = x1, w2 = x2, w3 = x3, w4 = u[0], w8 = u[1], w11 = u[2],
   w5 = x5, w6 = x6, w7 = x7, w9 = x9, w10 = x10

Decoded bits leave a fixed number of cycles after their symbol's slot,
within the specification's 290 cycles.

Unit interfaces
---------------

Every unit takes the tag of its input (``*_valid``, ``*_slot``) beside the
data and passes it on with its own latency. All flip-flops reset
asynchronously, active low, from the synchronized reset of their domain.
Units with clock gates take ``scan_en`` for the gates' test enable.

.. list-table:: Unit ports (core clock ``clk``, reset ``rst_n`` unless noted)
   :header-rows: 1

   * - Module
     - Inputs
     - Outputs
   * - ``bvd_symbol_metric``
     - ``in_valid``, ``in_slot[7:0]``, ``in_data[39:0]``
     - ``sm_valid``, ``sm_slot[7:0]``, ``sm_metric[207:0]`` (symbol k, coset c
       at bits 13(4k+c)+12 to 13(4k+c)), ``sm_choice[15:0]`` (bit 4k+c)
   * - ``bvd_branch_metric``
     - ``scan_en``, the ``sm_*`` outputs
     - ``bm_valid``, ``bm_slot[7:0]``, ``bm_metric[79:0]`` (subset S at bits
       5S+4 to 5S), ``bm_choice[127:0]`` (subset S at bits 8S+7 to 8S)
   * - ``bvd_acs_array``
     - ``scan_en``, ``bm_valid``, ``bm_slot``, ``bm_metric``
     - ``acs_valid``, ``acs_slot[7:0]`` (tag of the step just taken),
       ``acs_decision[191:0]`` (state n at bits 3n+2 to 3n),
       ``acs_metric[447:0]`` (7n+6 to 7n), ``acs_pointer[383:0]`` (effective
       pointer, 6n+5 to 6n)
   * - ``bvd_acs_unit``
     - the eight candidates' metrics, pointers and branch metrics, the page
       start flag, the gated clock
     - its metric, pointer and decision
   * - ``bvd_align_monitor``
     - ``scan_en``, ``acs_valid``, ``acs_slot``, ``acs_metric``,
       ``acs_pointer``, ``cfg_window[3:0]``, ``cfg_threshold[23:0]``,
       ``cfg_load``
     - ``start_valid``, ``start_state[5:0]``, ``start_page[1:0]``,
       ``status_growth[23:0]``, ``status_flag``, ``status_toggle``
   * - ``bvd_traceback``
     - ``scan_en``, ``acs_valid``, ``acs_slot``, ``acs_decision``,
       ``start_valid``, ``start_state``, ``start_page``
     - ``tb_valid``, ``tb_step[3:0]`` ({x3, x2, x1, x0}), in slot order
   * - ``bvd_pt_delay``
     - ``bm_choice[127:0]``; parameter ``DELAY``
     - ``pt_choice[127:0]``, equal to ``bm_choice`` of ``DELAY`` cycles
       earlier
   * - ``bvd_output``
     - ``tb_valid``, ``tb_step``, ``pt_choice``
     - ``out_valid``, ``out_data[10:0]``
   * - ``bvd_ring_node``
     - ``ring_clk``, ``ring_rst_n`` (synchronized), ``ring_in_*``,
       ``clk``, ``core_rst_n`` (synchronized), ``rst_n`` (the raw pin, for the
       status receiver), ``test_mode``, ``scan_en``, ``status_*``
     - ``ring_out_*``, ``cfg_window``, ``cfg_threshold``, ``cfg_load`` (core
       domain)
   * - ``bvd_sram_256x32``, ``bvd_sram_512x32``
     - ``clk``, write port (``write_enable``, ``write_address``,
       ``write_data``), read port (``read_address``)
     - ``read_data``, valid after the next rising edge
   * - ``bvd_clock_gate``
     - ``clk``, ``enable``, ``test_enable``
     - ``gated_clk``
   * - ``bvd_sync``
     - ``clk``, ``rst_n``, ``d``
     - ``q``, two flip-flops later
   * - ``bvd_reset_sync``
     - ``clk``, ``rst_n`` (asynchronous), ``test_mode``
     - ``sync_rst_n``, asserted at once and released after two edges,
       or ``rst_n`` itself in test mode

The monitor pulses ``start_valid`` three cycles after the ACS array took the
last slot of a page (slot mod 64 = 63), with the effective pointer of the
minimum-metric state in ``start_state`` and the page number (slot bits 7:6) in
``start_page``.

Instance names at the top are ``u_symbol_metric``, ``u_branch_metric``,
``u_acs_array``, ``u_align_monitor``, ``u_traceback``, ``u_pt_delay``,
``u_output`` and ``u_ring_node``. The ACS units are ``u_acs_array.g_state[n].u_unit``.
The survivor macros are ``u_traceback.u_survivor_i.u_macro`` (i = 0 to 5, bits
32i+31 to 32i of the decision word) and the parallel-transition macros are
``u_pt_delay.u_delay_i.u_macro`` (i = 0 to 3).


Alignment monitor
-----------------

A demodulator that has picked the wrong 4D block boundary, one, two or three
8PSK symbols away from the right one, gives symbols that fit no codeword well,
so the survivors gain metric faster than the branch metric normalization
takes away. The growth of the smallest path metric therefore measures how
well the block alignment fits the code. The monitor study of the reference
model measures these rates per valid step, over 8,192 steps of each input in
1,024-step windows:

.. list-table:: Growth per valid step
   :header-rows: 1

   * - Input
     - Noise-free
     - 16 dB Es/N0
     - 12 dB
     - 9 dB
     - 6 dB
   * - aligned
     - 0.00
     - 0.00
     - 0.15
     - 0.38
     - 0.28
   * - misaligned by one 8PSK symbol
     - 1.54
     - 1.19
     - 0.71
     - 0.40
     - 0.28
   * - misaligned by two symbols
     - 1.53
     - 1.18
     - 0.71
     - 0.41
     - 0.28
   * - misaligned by three symbols
     - 1.54
     - 1.19
     - 0.71
     - 0.40
     - 0.28
   * - carrier phase offset of pi/8
     - 0.00
     - 0.02
     - 0.11
     - 0.20
     - 0.25

Saturated random input grows by 2.41 per step. The three offsets grow at
nearly the same rate at every noise level, so one threshold serves all of
them.

The monitor shares the minimum tree of the traceback start state. It sums the
growth over windows of 2^(k+4) valid steps (16 to 2^19) and compares each sum
with the threshold. A window of 16 steps lasts at least 16 core cycles (200
ns). The ring takes a result at most three ring cycles (120 ns) after its
toggle flips, and the next result replaces it 15 core cycles after that flip at
the earliest, so every result reaches the ring at the core periods that the
clock table gives (derived under "Clocks, resets and modes").
How long a window lasts, and so the ring edge at which its result arrives,
follows the core period. A misaligned block is told apart from noise reliably
only over long windows and above about 10 dB. The default window is 1,024
steps with a threshold of 576, about 0.56 units per step, between the aligned
rate (0.15) and the rate of every offset (0.71) at 12 dB.

Note that a carrier phase error cannot be seen in this growth. The code is
transparent to rotations by multiples of pi/4, which the precoding removes.
A point rotated by pi/8 lies halfway between a codeword and its rotation by
pi/4, which is also a codeword, and the normalization removes the distance
that both share, so the growth stays at the aligned rate.

The path metric before normalization does see a rotated carrier, since it is
the kept metric plus the smallest subset metric that the branch metric unit
takes away at every step. The monitor study of the reference model measures
its growth, g plus the subtracted minimum shifted right by 6 (about 120 units
per step), summed over the same windows, with 262,144 steps per input:

.. list-table:: Un-normalized growth per valid step, at amplitude 12
   :header-rows: 1

   * - Input
     - Noise-free
     - 16 dB
     - 14 dB
     - 12 dB
     - 10 dB
     - 6 dB
   * - aligned
     - 124.00
     - 119.84
     - 119.89
     - 120.01
     - 120.06
     - 118.21
   * - rotated by pi/16
     - 120.00
     - 122.31
     - 122.17
     - 121.58
     - 120.82
     - 118.39
   * - rotated by pi/8
     - 128.00
     - 125.37
     - 124.24
     - 122.96
     - 121.57
     - 118.43
   * - misaligned by one symbol
     - 125.52
     - 121.01
     - 120.80
     - 120.54
     - 120.16
     - 118.26

At amplitude 12 and the default window, a threshold of 124,441 (121.52 per
step) lies 441 above the largest aligned window from 12 to 16 dB and 441
below the smallest pi/8 window at 12 dB. Nothing separates pi/8 at 10 dB and
below at this window, and clean input is flagged, because its diagonal
points round to (8, 8) and fit worse than noisy ones. The growth of the
subtracted minimum alone behaves the same way, since it is almost all of the
un-normalized growth.

The measure follows the input amplitude more than the phase. Each symbol
metric is a correlation, so the rate falls by about 11 units per step for
each unit of amplitude:

.. list-table:: Un-normalized growth per valid step at 12 dB, and windows over 124,441 of 256
   :header-rows: 1

   * - Amplitude
     - Aligned
     - Rotated by pi/8
   * - 11.75
     - 122.75 (256)
     - 125.66 (256)
   * - 11.95
     - 120.57 (1)
     - 123.50 (256)
   * - 12.00
     - 120.01 (0)
     - 122.96 (256)
   * - 12.05
     - 119.45 (0)
     - 122.42 (255)
   * - 12.25
     - 117.34 (0)
     - 120.35 (0)

An amplitude 2% low makes aligned input look like pi/8 at the right
amplitude, and the threshold keeps its margins only while the amplitude
stays within 0.4% of 12. A gain control that holds signal plus noise at the
power of amplitude 12 gives an amplitude of 11.64 at 12 dB, where every
aligned window is flagged, and 11.85 at 16 dB, where 111 of 256 are. The
amplitude of 12 is a scale that the metrics are sized for, not a tolerance
that the demodulator guarantees, and no gain control holds 0.4% over noise,
so no threshold on path-metric growth flags a carrier phase error over the
operating range. The monitor therefore flags the block alignment only. A
phase flag would need a measure that scales with the amplitude, such as the
gap between the two best subset metrics of a step, which a rotation by pi/8
closes.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Scan shift period
     - Domain
   * - ``clk``
     - ``clk``
     - 12.5 ns (80 MHz); the crossings work as described from 8.9 to 20 ns
     - 50 ns
     - everything but the ring side of the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - 50 ns
     - ring side of the ring node

Each domain has an asynchronous, active-low reset (``rst_n``,
``ring_rst_n``), released through a two-flop synchronizer that test mode
bypasses. Only two things cross between the domains. Configuration goes to
the core as held data with a toggle, and status comes back the same way.

The configuration toggle flips one ring cycle after every write of a
configuration register, and once in the first ring cycle after a ring reset,
so the core takes the defaults after a ring reset at the latest. The core runs
its toggle synchronizer from the first cycle after its own reset and loads
the held configuration once in slot 3, taking the synchronizer's output as
the last toggle seen. Every later change of the
synchronized toggle loads again. So the core never keeps its own defaults
while the ring holds other values, and a toggle that flips just as the core
leaves reset, while the held bits are still settling, is followed by a second
load with settled bits.

The status toggle flips one core cycle after each window result is stored.
The ring takes the held result when its synchronized toggle differs from the
last value seen. A reset of either domain restarts this receiver. It clears
the result, the count and the valid bit, and for four ring cycles after both
resets are released it only follows the synchronized toggle. A toggle that
falls with a core reset, or a synchronizer that restarts from 0 after a ring
reset, is then never taken for a new window.

Both crossings count clock edges, so they work as described over a range of
core periods P, with ``ring_clk`` at 40 ns. The constraints bound each path
between the domains to one rated core period (B, 12.5 ns), with no lower
bound.

- Configuration. The ring takes a write's data byte on its edge E, the
  toggle flips at E + 40 ns, and the core loads between E + 40 ns + 2P and
  E + 40 ns + 4P. A frame is three bytes, so the next write changes the held
  bits at E + 120 ns at the earliest. The load takes settled bits while
  40 ns + 4P <= 120 ns, that is for P up to 20 ns.
- Status. The core holds a result one core cycle before it flips the status
  toggle at f. The toggle reaches the ring by f + B, and the ring takes the
  result at most three ring cycles later, by f + B + 120 ns. The next window
  ends 16 valid steps later at the earliest, so the next result is held from
  f + 15P. Every result is taken before it is replaced while
  15P > 120 ns + B = 132.5 ns, that is for P above 8.83 ns.

At 12.5 ns the load comes at least 30 ns before the next write can reach the
held bits, and a result stands at least 55 ns longer than the ring needs.

In the 90 MHz speed grade (B = 11.111 ns) the held result changes two core
cycles after the flip, at f + 2P, and the next one at f + 18P at the
earliest. The ring takes a result 80 ns after the flip at the earliest, on
the third ring edge after the toggle reaches it. The result is settled then
while 2P + B < 80 ns, that is for P up to 34.4 ns, and taken before it is
replaced while 18P > 120 ns + B = 131.1 ns, for P above 7.29 ns. With the
configuration's bound, the speed grade's crossings work from 7.3 to 20 ns.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clocks run at 20 MHz. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind ``bvd_clock_gate`` with their test
enable on ``scan_en``. They gate the ACS array on valid steps, the data
registers of the front pipeline, the tag file and the reorder buffer per group
of eight entries, and the configuration registers. Every flip-flop is on a
scan chain. Chains 0 to 6 hold the core flops and chain 7 the ring flops, so
no chain crosses a domain, and no chain ends on a synchronizer's first stage.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Count
     - Use
     - Port 0
     - Port 1
   * - ``u_traceback.u_survivor_0`` to ``_5``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 6
     - decisions, 192 bits by 256 slots (four pages)
     - write every cycle
     - read backward every cycle
   * - ``u_pt_delay.u_delay_0`` to ``_3``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4
     - parallel-transition choices, 128 bits by 512 cycles
     - write every cycle
     - read at a fixed delay every cycle

The macros have typical Liberty only, so timing at the slow and fast corners
uses the typical views with a 10% derate, and figures that rest on them are
estimates. They give read data after the falling clock edge and hold it only
until about 1 ns after the next rising edge, and timing has no arc for that
hold. Each macro's clock pins and the registers that capture its read data
therefore hang on the same ungated leaf of the clock tree, and a script of
our own checks that no capture register is clocked later than its macro.

Their 0.04 ns slew limit on the address and mask pins is met by no cell. The
flow works on a copy of their Liberty without that limit, the constraints set
a maximum transition on those pins, and sign-off lists them as macro pins
with a limit that no cell meets.


Size
----

The specification plans about 38,000 instances and accepts a folded array of
32 units only if the first synthesis overruns, which we take as a count above
1.5 times the plan (57,000). The first synthesis of the complete RTL counted
47,633 logic cells, buffers and ties aside (run record ``synth-1``), so the
array keeps 64 units and one trellis step per cycle. The planned size is
corrected to about 47,600 cells. The ACS array holds about half of them
(23,800, about 370 per unit) and the branch metric unit about a third.

Folding would not have paid anyway. A folded array keeps every state and
decision flop and adds holding flops and input multiplexers, so it saves about
a tenth of the block, and it would need pages of 32 slots to hold the latency
limit, since two cycles per step would stretch 192 steps of survivor memory
to 384 cycles.


Floorplan
---------

Data flows from west to east. Eight macros sit in two rows along the north
and south edges, with the survivor macros above and below the ACS array and
the parallel-transition macros at the ends. SV4 and SV5 sit side by side in
the east part of the middle band.

.. code-block:: text

   north   [PT0] [SV0] [SV1] [PT1]        clk, rst_n and ring pins in the middle gap
   band    in -> symbol and branch metric -> ACS array -> [SV4] [SV5] -> out
   south   [PT2] [SV2] [SV3] [PT3]        test pins in the middle gap

The width follows from the macro rows: two 683 um and two 480 um macros with
three 40 um channels and the edge channels need about 2,530 um. The band
between the rows is about 600 um high. From the west, the front end takes
about 490 um, the ACS array about 900 um, and SV4 and SV5 with their channels
about 1,080 um. SV4 and SV5 cannot stack in a 600 um band (795 um), and
beside a centred array they would not fit, so the band is laid out by width.

The outline is a rectangle of 1.6:1 whose free area (core area less the
macros and their 40 um halos) holds the routed cells at 44%. The routed layout
must land within one point of that, between 43% and 45%. The outline is sized
from the cell area of the last routed run (taps, tree, repairs and hold
buffers included), which was 542,029 um2 in ``route-4`` against 456,579 um2
for the scan netlist. The die must also stay within the specification's
4,425,000 um2. The survivor
macros face the band with their write port (N in the north row, FS in the
south row), because their write data come from the ACS array in the band.
The parallel-transition macros face it with their read port (FS in the north
row, N in the south row). Their read data pins may carry only 27.56 fF, so
the registers that capture them must stand within about 100 um, and a
2 kbyte macro leaves no row between its outer edge and the core edge. No row
narrower than 14 um is left beside a macro, where it would get no taps.
Soft placement blockages fill the channel mouths, because logic placed there
blocks the wires that must enter the channels.

The ACS units are placed by butterfly group, one column per group, from the
end of the front end to the halo of SV4 (about 125 um per column). Each
column carries about 144 broadcast nets (metric, pointer and branch-metric
bits) on the vertical layers, against about 238 usable tracks, so the array
is sized for its loop wiring rather than for its cells. The columns run in
the group order 0, 3, 4, 5, 6, 7, 1, 2, which puts each group beside the
groups that feed it (1,024 column pitches of predecessor links in all,
against 1,344 in numerical order).

Pins are on met3 on the west edge (demodulator) and the east edge (framer),
and on met2 in the north gap (clocks, resets and ring) and the south gap
(test). Spare-cell groups sit beside the branch-metric output registers
(AND gates and flops for the erasure change), the monitor and the ring node
(flops and gates for the sticky status bit).


Clock tree and power
--------------------

The ``clk`` pin enters in the middle of the north edge, and its wire runs
down the central gap to the band. Every flop is five cells below the pin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load
     - Slow-corner delay
   * - Root, at the foot of the gap (two side by side)
     - ``clkbuf_16``
     - up to 150 fF of arm inputs
     - 0.5 ns
   * - Arm, beside the roots, with the long wire out to its taps
     - ``clkbuf_16``
     - up to 300 fF
     - 0.5 to 0.6 ns
   * - Tap, at the centre of its level buffers
     - ``clkbuf_16``
     - up to 220 fF
     - 0.35 to 0.6 ns
   * - Level buffer, or a macro branch
     - ``clkbuf_16``
     - up to 220 fF
     - 0.45 to 0.55 ns
   * - Clock gate copy, or ungated leaf
     - ``sdlclkp_4``, ``clkbuf_16``
     - up to 40 fF, 100 fF
     - 0.5 to 0.6 ns

Each level is cut into groups by load (pin capacitance plus the wire
estimated from the group's spread), not by a fixed fanout, and each buffer
stands at the centre of its group. A clock gate is copied as often as its
registers need, and each copy drives its registers directly, so no leaf
buffer sits below a gate. Taps whose registers come early get a clock delay
cell, but never one that brings them within 0.25 ns of the latest pin.
Insertion delay must stay within 3.5 ns at every flop and macro pin at the
slow corner. The wire of a stage is a small share of its delay (some 17 ps
of RC on a millimetre of met3), so the trunks use the default rule. The
pin stays in the middle gap, because every gap is equally deep and the
middle one keeps the longest arm, to either end of the band, shortest.

Each macro and the registers that capture its read data hang below one
ungated branch buffer, and the macro's clock pins are reached through a delay
cell, so that no capture register is clocked later than its macro. One leaf
for both clock pins and the 32 registers would span about a millimetre and
give 450 ps of clock slew at the typical corner against the 150 ps limit.
The macro branches hang on the arms, a level above the registers' level
buffers, which pays for the delay cells. ``ring_clk`` has its own small tree
at the ring node.

Met1 rails, met4 vertical straps in the logic areas (1.6 um wide, 54.3 um
pitch) and met5 horizontal straps over the whole die, macros included
(3.2 um wide, 27.2 um pitch), form the grid. The met5 straps end at the west
and east edges, where the chip grid joins them, and sign-off feeds the
supply only there. Each macro's met4 supply pins connect to the met5 straps
above it. Fed from both ends, the met5 straps of one net have about 0.39 ohm
from the ends to the middle in parallel, so 85 mA (ten macros at 8 mW and
about 70 mW of logic) drops about 4 mV, far within the 3% limit of 54 mV.


RTL freeze
----------

The RTL is frozen at commit ``9b44ec3``, the last commit that changed
``rtl/``. The whole sign-off runs of the routed base (run records
``signoff-1`` and ``signoff-2``) called for no RTL change, and the benches
cover 100% of the RTL's lines and 99.3% of its branches, which CI holds at
90% or more. From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.
