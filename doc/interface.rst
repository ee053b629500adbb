Burwell-VD interface
====================

Burwell-VD sits between the 8PSK demodulator and the frame synchronizer. The
demodulator side and the framer side run on the core clock ``clk``
(80 MHz). Configuration and status go over a daisy-chained register ring on
``ring_clk`` (25 MHz), which is asynchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - n/a
     - north
     - core clock, 12.5 ns (50 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, released through a two-flop synchronizer
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - ``in_data`` holds a 4D symbol in this cycle
   * - ``in_data``
     - in
     - 40
     - ``clk``
     - west
     - symbol k at bits 10k+9 to 10k, I (bits 10k+9 to 10k+5) above Q
       (bits 10k+4 to 10k), two's complement
   * - ``in_erase``
     - in
     - 1
     - ``clk``
     - west
     - erasure mark, not read by the base revision
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``out_data`` holds 11 decoded bits
   * - ``out_data``
     - out
     - 11
     - ``clk``
     - east
     - bit i is information bit w(i+1); holds the last word while
       ``out_valid`` is low, and is 0 from a core reset to the first word
   * - ``ring_clk``
     - in
     - 1
     - n/a
     - north
     - ring clock, 40 ns (50 ns in scan shift)
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - north
     - ring byte from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - north
     - ring byte to the next node; ``ring_out_data`` is 0 while
       ``ring_rst_n`` is low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan modes; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - 1 in scan shift; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - chain outputs (tied low in the RTL, driven after scan insertion)

Input timing is 5.0 ns after the clock on the demodulator side, output
timing 5.6 ns before it on the framer side, and 16 ns both ways on the ring.
The input has no backpressure. ``out_valid`` is high once for each valid
input cycle, a fixed number of cycles later. The block launches
``out_valid`` and ``out_data`` of the step taken on ``clk`` edge k on edge
k + 206, and the framer takes them on edge k + 207. A gap at the input
therefore appears as the same gap at the output.

Decoding
--------

The decoder starts from path metrics of zero and a precoder state of zero
after a core reset, as the transmitter does at the start of a pass. Every
cycle with ``in_valid`` high is a step of the code. A cycle with
``in_valid`` low is a bubble: it is not a step of the code, and the output
shows the same bubble. The output of a pass is complete a fixed latency after
its last symbol, whatever follows it.

Resets
------

A core reset alone (``rst_n`` low) restarts decoding: it clears the path
metrics, the pipeline and the output, drops ``out_valid`` and ignores
``in_valid`` until it is released. Ring registers keep their values, and the
core loads them again in slot 3, the fourth ``clk`` edge at which it is out
of reset (specification, "Data flow and pipeline").

A ring reset alone (``ring_rst_n`` low) returns the ring registers to their
defaults and drops ``ring_out_valid``. Ring bytes are ignored while it lasts.
The reset also clears the configuration toggle at once, and the core learns
of the reset only from that toggle. The toggle is 1 after an even number of
configuration writes since the ring left reset, and 0 after an odd number.

- If the core last sampled the toggle at 1, it sees the toggle fall and
  loads the defaults on about its third edge after ``ring_rst_n`` falls,
  while the ring is still in reset.
- If it last sampled 0, because the toggle was 0 or because it flipped to 1
  less than about one core cycle before the reset, the core keeps its own
  values through the whole reset. A write that flipped the toggle so late
  is never loaded.

Let R be the ring edge at which the node leaves reset, the second ring edge
after ``ring_rst_n`` rises. The node flips the toggle on the next ring edge,
and the core loads the defaults on its third or fourth edge after that flip, by
R + 40 ns + 4P at a core period P (R + 90 ns at 12.5 ns). Until then the core
may run on values that the ring no longer holds.

Either reset restarts the ring's status receiver: the last result, its count
and the valid bit are cleared, and no result is taken until the status
toggle from the core has settled, four ring cycles after both resets are
released.

Only a ring reset clears the bytes that ``GROWTH1`` and ``GROWTH2`` hold.
After a core reset alone they still return the bytes held by the last read
of ``GROWTH0`` before it, until ``GROWTH0`` is read again.

Register ring
-------------

The ring carries one byte per ``ring_clk`` cycle. Every node forwards each
byte with one cycle of delay. A frame is three consecutive valid bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0, header
     - 7
     - 1 for a write, 0 for a read
   * -
     - 6
     - acknowledge, set to 1 by the addressed node
   * -
     - 5:0
     - node address (Burwell-VD: 0x15)
   * - 1, register
     - 7:0
     - register address
   * - 2, data
     - 7:0
     - write data, or read data filled in by the addressed node

A cycle with ``ring_in_valid`` low ends a frame, and an incomplete frame has
no effect on any register. Its header still gets the acknowledge bit when the
address is ours, because the header leaves before the node can see that the
frame ends early. Frames can follow each other with no
idle cycle. A frame for another node address is forwarded unchanged. A frame with our
address is served whatever its acknowledge bit says, and the node sets that
bit. For a read it
replaces the data byte with the register's value, and for a write it stores
the data byte and forwards it unchanged. A read of an unused address returns
0, and a write to it or to a read-only register has no effect, but is still
acknowledged.

After a ring reset the node takes the first valid byte that counts, at the
third rising edge of ``ring_clk`` after ``ring_rst_n`` rises or later, as a
header. A frame must therefore not cross the release of a ring reset. The
node would split such a frame at the wrong byte, and its tail could be served
as a frame with our address and write a register.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - read
     - 0xBD
     - block identifier
   * - 0x01
     - ``WINDOW``
     - read/write
     - 0x06
     - bits 3:0: window code k, a window of 2^(k+4) valid steps; bits 7:4
       read 0
   * - 0x02
     - ``THRESHOLD0``
     - read/write
     - 0x40
     - threshold bits 7:0
   * - 0x03
     - ``THRESHOLD1``
     - read/write
     - 0x02
     - threshold bits 15:8
   * - 0x04
     - ``THRESHOLD2``
     - read/write
     - 0x00
     - threshold bits 23:16
   * - 0x05
     - ``STATUS``
     - read
     - 0x00
     - bit 0: the last window's growth was greater than the threshold;
       bit 1: a result has arrived since the receiver restarted; bit 2:
       reserved, reads 0; bits 7:3 read 0
   * - 0x06
     - ``GROWTH0``
     - read
     - 0x00
     - growth of the last window, bits 7:0; a read also holds bits 23:8
       for the next two registers
   * - 0x07
     - ``GROWTH1``
     - read
     - 0x00
     - growth bits 15:8, as held by the last read of ``GROWTH0``
   * - 0x08
     - ``GROWTH2``
     - read
     - 0x00
     - growth bits 23:16, as held by the last read of ``GROWTH0``
   * - 0x09
     - ``RESULTS``
     - read
     - 0x00
     - number of window results received, modulo 256

The window code and the threshold form the configuration. Every write to
0x01 to 0x04 updates the ring's copy and, one ring cycle later, flips the
configuration toggle. The core loads the whole configuration when it sees the
toggle change, restarts the window and keeps the new values. The order of
writes to the four registers is free, since each write causes its own load,
and a window measured while only some of them were written uses the mixed
value until the next load.

The core ends a window after 2^(k+4) valid steps, holds the growth and the
flag until the next window ends, and flips the status toggle one cycle after
it updates them. The ring takes the held result when it sees the toggle
change. The shortest window (16 steps, 200 ns) is longer than the ring needs
to take a result (two ring cycles for the synchronizer and one to capture),
so no result is lost.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Write and read port of one survivor or delay macro in the same cycle
     - never the same address: the write page and the read page differ
       (survivor), and the read address trails the write address by the
       fixed delay (parallel-transition)
   * - Ring write during a core reset
     - the ring's copy changes at once; the core loads it at its startup load
       in slot 3
   * - Ring write while the core loads the previous one
     - the toggle changes again, so the core loads once more and ends on the
       newest value
   * - Configuration change in mid-traffic
     - decoding is not affected; the monitor restarts its window with the new
       values
   * - Configuration load that meets a valid step (the step that entered 12
       core cycles before the load edge)
     - the load wins: the monitor clears its sum and count, so that step
       counts in no window, and the new window starts with the next valid
       step. If it was a window's last step, that window gives no result
   * - Ring reset during a core window
     - the core keeps measuring with its values until it loads the defaults,
       during the reset if it last sampled the toggle at 1, and otherwise
       only after the release, by R + 40 ns + 4P (see "Resets"). In the
       first case it loads them twice
   * - Frame that crosses the release of a ring reset
     - not allowed: the node takes the first valid byte after the release as
       a header (see "Register ring")
   * - Frames for other nodes
     - forwarded unchanged, one cycle later
   * - A read of ``GROWTH0`` while a new result arrives
     - the read returns the old or the new result, whole, and the held upper
       bytes belong to the same result
