Burwell-VD design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each of them worked concrete cases through it.
A second review of the plan and the requirements added four cases on the
survivor memory and the crossings. Later plans were reviewed the same way,
the speed grade's with the figures of its request as well. Every case below
held for the plan as it then stood, and the plan was changed, except in the
review of the phase-flag plan, after which that plan was withdrawn, and
where a fix column says that a case held only in part or not at all. The
last column names the test or the run that shows the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Predecessors wired as 8j + s[5:3] describe a shift-register code. The
       CCSDS feedback encoder is different: state 0 reaches state 0 directly
       and through state 20 in two steps, and two steps reach only 32 states,
       so the array would decode another code.
     - serious
     - The trellis, the decision-to-predecessor map and the branch subsets
       come from the encoder recursion (specification, "Code and trellis").
       States form eight butterfly groups, and the bounds use three steps.
     - The model checks every branch against an encoder run and shows that
       the shift-register wiring differs. Bench run ``remerge`` decodes
       noise-free input with two-step remerges exactly.
   * - 2
     - With the decoder stalled on ``in_valid`` gaps, a 100-cycle gap makes a
       step leave 312 cycles after it arrived, the last steps of a pass never
       leave, and a stalled read register repeats one SRAM word and loses the
       next.
     - serious
     - Every unit behind the input register runs on cycles with tagged
       bubbles. The ACS array holds, memories advance, the traceback keeps
       its state across a bubble, and ``out_valid`` drops. Every macro is read
       every cycle.
     - Bench run ``gaps``: gaps of 79 to 200 cycles and input that stops,
       every bit checked, latency measured across the gaps.
   * - 3
     - The 7-bit modulo bound assumed two-step reachability. With three steps
       and branch metrics up to 31, candidates can differ by 124, so a
       compare can pick the wrong survivor.
     - serious
     - Branch metrics are clipped at 15. Candidates then differ by at most
       60 and path metrics spread by at most 45 (specification, "Path metrics
       and the modulo bound").
     - An assertion in every ACS unit on every compare, hit by every bench
       run. The model's worst-case search and its measure of the clip's cost.
   * - 4
     - SV4 and SV5 side by side need 1,080 um with channels, but east of a
       centred 900 um ACS array the band leaves 815 um, and stacked they
       need 795 um of a 587 um band.
     - serious
     - The band is laid out by width: front end about 490 um, ACS array
       about 900 um, SV4 and SV5 about 1,080 um, with the back-end logic
       beside them.
     - The floorplan script and the placed layout picture; the floorplan
       check in CI holds macro positions, channels and orientations.
   * - 5
     - With butterfly groups as rows 72 um tall, each row carries 144 or more
       broadcast nets against about 170 horizontal tracks, and nets run up to
       1.3 mm.
     - serious
     - Groups are columns about 112 um wide, so the broadcasts run on met2
       and met4, and the loop budget uses a 1.3 mm broadcast.
     - Global route of the placed design: overflow and the congestion map of
       the array in the run record.
   * - 6
     - After an even number of configuration writes the toggle is back at
       its reset value, so a ring reset alone leaves the core on programmed
       values while the ring reads defaults, and a core reset alone leaves
       the core on defaults.
     - serious
     - The ring node flips the toggle once in its first cycle after reset,
       and the core loads the held configuration once after its own reset.
     - Bench runs ``reset_core`` and ``reset_ring``: each reset alone in
       mid-traffic, after even and odd numbers of writes, with an access in
       the first cycle after the reset ends.
   * - 7
     - A window of two steps (25 ns) is shorter than the time the ring needs
       to take a result, so results are lost or torn, and four exceeding
       windows that were not consecutive could be counted as consecutive.
     - moderate
     - The window is 2^(k+4) steps, 16 at least (200 ns), and each result is
       held until the next.
     - Bench run ``monitor``: the shortest window with an alternating exceed
       pattern, every result read over the ring.
   * - 8
     - The SRAM holds read data only until about 1 ns after the next rising
       edge, and timing has no arc for it. A capture register clocked 1.2 ns
       after its macro captures X while timing shows ample hold slack.
     - moderate
     - Each macro's clock pins and its capture registers hang below one
       ungated branch buffer, the clock pins one delay cell lower, since a
       single leaf breaks the clock slew limit.
     - Our own script on the clock tree: no capture register is clocked
       later than its macro (margin at least 0.07 ns at both corners).
   * - 9
     - A 2,530 by 1,580 um die leaves 1.01 mm2 free, so 0.5 mm2 of cells is
       49%, not 44%.
     - moderate
     - The outline follows the free-area formula (about 2,570 by 1,605 um at
       0.5 mm2), and the rows serve 0.45 mm2 of cells and up.
     - The utilization figure of the floorplan check in CI, and the outline
       at RTL freeze.
   * - 10
     - With 32 units each step takes two cycles, so 192 steps of survivor
       memory are 384 cycles, over the 290-cycle limit.
     - moderate
     - A folded array would use pages of 32. The fold is not built.
     - The latency figure of the workload run, if the fold is ever built.
   * - 11
     - Folding keeps every state and decision flop and adds holding flops and
       muxes, so it saves about a tenth of the block, not a quarter.
     - minor
     - The fold is taken only on a first count above 57,000 (1.5 times
       38,000); below that, 64 units stay and the planned size is corrected.
     - The first synthesis count in the run records.
   * - 12
     - The ACS budget summed to 9.1 ns but claimed 1.5 ns of margin. With
       Liberty figures and a 1.3 mm broadcast the loop takes 11.5 to 12 ns.
     - minor
     - The budget is 11.9 ns with about 0.7 ns of margin, and the RTL takes
       the add out of the compare path where placed slack calls for it.
     - Placed timing at the slow corner with scan, gates, OCV and
       uncertainty, within 5% of the period.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 13
     - Tracing back from state 0 decodes the end of a pass wrongly. When the
       input stops, the pages after it hold only bubbles, so state 0 names
       itself as the start state, while the encoder ended in any state. Sparse
       input (one valid cycle in 16) gives pages of four steps, too few for
       the survivors to merge.
     - serious
     - At each page end the traceback starts from the pointer of the
       minimum-metric state, carried through the monitor's pipelined minimum
       tree.
     - Bench run ``gaps``: sparse input and a stopped pass decode exactly
       (noise-free), compared with the transmitted bits.
   * - 14
     - A bubble in the first cycle of a page leaves the trace-forward
       pointers on the old page, so the next traceback starts 64 cycles away
       from its page boundary. A page of bubbles keeps old pointers where each
       state should name itself.
     - serious
     - A page-start flag outside the gated array holds until the first valid
       step, which loads the predecessor's number. A flag still set at page
       end gives each state its own number.
     - Bench run ``gaps``: a bubble at a page start and a page of bubbles,
       noise-free, decoded exactly.
   * - 15
     - A ring reset alone clears the ring's status synchronizer, which then
       sees the toggle at 1 as a new event and takes an old result. A core
       reset alone with the toggle at 1 makes it fall, and the ring takes a
       cleared result as a window that was never measured. Tests at one
       toggle value pass.
     - moderate
     - Either reset restarts the ring's status receiver: the result and its
       count are cleared, and no result is taken until the synchronized
       toggle has settled.
     - Bench run ``status_reset``: each reset alone at both toggle values.
   * - 16
     - The configuration toggle is 1, the core is in reset, and a ring write
       flips the toggle to 0 just before the first core edge after release.
       The synchronizer samples 0, its reset value, and never reports a
       change, while a load on that edge can store a mix of old and new bits.
     - moderate
     - The one-time load comes four core cycles after release with the
       synchronizer running from the first cycle, and any later toggle change
       reloads. The held data paths are bounded below that wait.
     - Bench run ``config_race``, and the held-data bound in the constraints.

Review of the phase-flag plan
-----------------------------

The plan for a third functional change added a carrier-phase flag: the
growth of the un-normalized path metric (the block flag's growth plus each
step's subtracted minimum) summed over the monitor's window, compared in the
ring node with a 28-bit threshold, and shown as ``STATUS`` bit 3 with four
threshold and four result registers. It was reviewed before any RTL by a
reviewer who had only the requirements and the plan. Finding 17 holds for
any threshold on this measure, so the plan was withdrawn and no RTL was
written. The other findings are kept for a future measure, with the study
rows that show them (monitor study of the reference model).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 17
     - The measure follows the input amplitude more than the phase. At 12 dB
       the threshold sits 441 (0.4%) from both the aligned and the pi/8
       windows, and the rate falls by about 11 per step for each unit of
       amplitude. Aligned input at amplitude 11.75 is flagged in every
       window, pi/8 input at 12.25 in none, and a gain control that holds
       signal plus noise power gives 11.64 at 12 dB, where every aligned
       window is flagged.
     - serious
     - Plan withdrawn. The requirements give no amplitude tolerance, and the
       specification now states that no threshold on path-metric growth
       flags a phase error over the operating range.
     - Monitor study, tables "12 dB by amplitude" and "Gain control holding
       signal plus noise"; specification, "Alignment monitor".
   * - 18
     - The plan does not say what the subtracted minimum is for an erased
       step. Kept from the received symbols, an erased fade of zero input
       adds 256 against about 120, and 12 such steps in a window flag 6 of
       16 aligned windows; forced to zero, 8 erased steps hide pi/8 in 5 of
       16 windows.
     - serious
     - None needed once the plan is withdrawn; a future measure must define
       erased steps.
     - Scratch model runs of the review (12 and 16 erased steps per
       window); not part of the committed study.
   * - 19
     - Clean input is flagged. The diagonal points round to (8, 8) at
       amplitude 12, so noise-free aligned input gives 124.00 per step
       against 120.01 at 12 dB, above the threshold, and the noise-free
       rotations run would fail a phase check.
     - serious
     - Plan withdrawn; stated in the specification.
     - Monitor study, noise-free table (256 of 256 aligned windows over the
       threshold).
   * - 20
     - A 28-bit threshold written one byte at a time has no stated outcome
       for a result taken between the writes, for a write in the capture
       cycle, or for reads of ``STATUS`` and the result bytes while a
       result arrives.
     - moderate
     - Not taken up; the plan is withdrawn.
     - None.
   * - 21
     - The delay of the subtracted minimum is given as four stages in one
       place and seven in another, and a misalignment by one step moves P by
       about 10 in 123,000, which no threshold test sees.
     - moderate
     - Not taken up; a future change needs an exact comparison of P with
       the model at window edges, across bubbles and a configuration load.
     - None.
   * - 22
     - The default threshold fits only the default window: at code 7 every
       aligned window is flagged, at code 4 no pi/8 window is.
     - moderate
     - Not taken up; the study gives the separation per window code.
     - Monitor study, separation table.
   * - 23
     - Comparing the core's held sum with the ring's threshold in the
       capture cycle puts a 28-bit comparator across the crossing, outside
       the held-data bound and the crossing scheme.
     - moderate
     - Not taken up; capture first, then compare.
     - None.
   * - 24
     - The planned pi/16 check has no pass condition (140 of 256 windows
       over the threshold at 12 dB), and the exception for the first window
       after reset has no transient behind it.
     - minor
     - Not taken up.
     - Monitor study, 12 dB table.
   * - 25
     - The phase result has no sticky bit although the reason for the
       block flag's sticky bit applies to it.
     - minor
     - Not taken up.
     - None.
   * - 26
     - The plan gives no count of existing instances that the change would
       move or resize, and no route for the 9-bit minimum from the branch
       metric unit past the ACS array.
     - minor
     - Not taken up.
     - None.

Review of the erasure-switch plan
---------------------------------

The plan of the third functional change (``WINDOW`` bit 4 switches the
erasure forcing, made in metal only on the routed sticky-bit layout) was
reviewed before any RTL by a reviewer who had only the requirements and the
plan (the plan of the erasure switch). The plan was changed for every finding
below, except where the fix column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 28
     - A ring reset has two outcomes. With the toggle at 1 it falls, and the
       core loads 0 while the ring is still in reset; with it at 0 the core
       keeps forcing through the whole reset. An erased step in the first
       cycle after the reset ends had no defined result, and a reset 65 to
       90 ns after a write can leave a mixed configuration.
     - serious
     - Both outcomes are stated as they are for the window code and the
       threshold in the base: the core is at 0 by 90 ns after the release,
       steps entering from 15 ns after it decode as the base, and earlier
       ones may still be forced. A mixed configuration lasts until the load
       after the release.
     - Bench run ``switch_resets`` (ring reset after an odd and an even
       number of writes, with an erased step and a ring access in the first
       cycle after the release).
   * - 29
     - Loads that the toggle does not qualify (the startup load after a
       core reset, the load after a ring reset) and back-to-back writes can
       meet a write's change of the held bits.
     - moderate
     - Frames are three ring bytes, so writes end at least 120 ns apart,
       after the previous load. A write that meets a startup load is loaded
       again by its own toggle; the interface states the 90 ns in which the
       bit is free.
     - Bench run ``switch_resets`` (a write ending at each core edge around
       the startup load).
   * - 30
     - The free zone was given as three steps, which would let a latency
       error of a cycle pass. Worked through, the switching step is the one
       entering at L - 75 ns, where L is the load edge.
     - moderate
     - Free zone corrected to at most two steps (old up to E - 10 ns, new
       from E + 15 ns), with the pipeline edges written out. In a
       zero-delay simulation the switch is exact.
     - Bench run ``switch_write`` (writes at eight phases of the ring edge
       against the core clock, the switching step checked exactly).
   * - 31
     - The scan hops into the new flops change clock (a ring leaf into
       ``erase_enable``, an ungated leaf into the gated leaf of
       ``cfg_erase_enable``), so their hold is not that of a single leaf.
     - moderate
     - Each hop replaces one into the neighbour, from the same register to
       a place about 15 um away on the same leaf. Checked at the fast corner
       after the route; a miss moves the flop in the chain.
     - Change stage report ``scan_hold.rpt``, sign-off's shift mode, scan
       shift run (change record ``eco3-1``).
   * - 32
     - Existing paths that the change lengthens (``stage_erase[4]`` through
       the forcing gate, the old read bit through the read mux) were left
       out of the timing table. The reviewer also gave the ring register's
       read path a budget of 23 ns.
     - minor
     - Both paths added. The read path runs register to register in the
       ring domain, so its budget stays 39 ns; the input delay bounds only
       the write path from ``ring_in_data[4]``.
     - Change record ``eco3-1`` (slack of each path at both corners).
   * - 33
     - The write and read muxes rest on netlist facts: the read select must
       decode only ``WINDOW`` and the old bit may have no other load, the
       write data must come from the same byte as ``window``, and the
       tapped nets' polarity was not stated.
     - moderate
     - The stage checks each tap's structure before it connects (the
       ``window[0]`` hold gate, the read gate of ``window[0]``, the forward
       of ``ring_in_data[4]`` into ``ring_out_data[4]``). The read gate
       reads the new input only on a read access.
     - Sign-off's equivalence of the layout with the synthesized RTL; bench
       run ``switch_write`` (every register read with the bit at 1, bit 4
       written to every other writable register).
   * - 34
     - The first repeater drives about 145 fF against its 187 fF limit, so
       a detour of 30% breaks it; the repeater's pins were not named.
     - minor
     - A0 is the input, S and A1 stay on the low tie; the routed load is
       read.
     - Change stage report ``electrical.rpt``; sign-off's electrical check.
   * - 35
     - The requirements give 80 forced metric bits, the plan 64, and the
       claim "decoded as the base" holds only if the forcing is the only
       load of ``stage_erase[4]``.
     - minor
     - The netlist of the erasure change has 64 AND gates (16 metrics of 4
       bits, clipped at 15); ``stage_erase[4]``'s only other load is a scan
       input. Not a fault of the plan.
     - Bench run ``switch_write`` (erased steps with the bit at 0 against
       the base's expected output).
   * - 36
     - About 22 nets change, not 14, among them four clock leaves, and the
       route runs between 840 and 1,100 um north, not 830 to 940 um.
     - minor
     - Counts and route corrected; the own clock checks run again on the
       change's layout.
     - Change record ``eco3-1`` (nets routed again, congestion, insertion).

Functional changes
------------------

A case found while testing the second functional change (sticky status
bit), kept here because no test can show it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 28 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 27
     - The sticky bit's set term is gated by the ring's copy of the core
       reset (``ring_core_rst_n``). The gate matters only in the first ring
       edge of a core reset, the one edge at which the status receiver can
       still take a result while its copy of the reset is low. By then
       ``rst_n`` has already cleared ``status_flag`` through the core's own
       reset synchronizer, which also asserts at once, and a new flag needs
       a whole window of at least 16 steps. The set term is therefore 0 with
       or without the gate, and no input sequence tells them apart in a
       zero-delay simulation. In scan modes both resets are ``rst_n``
       itself, so the same holds.
     - minor
     - The gate stays. In silicon the ring node can see its copy of the
       reset before the core's reset tree clears ``status_flag``, and would
       then set the bit from a result that it does not take.
     - None can show it at RTL. Bench run ``sticky`` drives a core reset
       into the capture edge and checks that the result neither counts nor
       sets the bit; all twelve runs of the second change also pass on a
       scratch copy with the gate removed.

Review of the speed grade plan
------------------------------

The plan of the 90 MHz speed grade (``burwell_vd_90``) was reviewed before
any of its RTL by a reviewer who had only the requirements, the figures of
the request and the plan. The reviewer worked the ACS loop stage by stage,
the cells against the outline, a column's wires against its tracks, the
latency, the port paths and the crossings. The plan was changed for every
case that held, and where a case held only in part or not at all the fix
column gives what the plan now states. The record column gives the result of
each test or run once the speed grade was built (run records ``synth-90-1``
and ``pass-90-1``).

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 18 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Record
   * - 37
     - The loop slack of +1.58 ns rests on a pair compare that ends 0.15 ns
       after the add. From the Liberty the carry-save compare takes about
       3.7 ns, leaving +0.16 ns at 0.3 ns of skew and -0.27 ns at 0.73 ns.
       The plan's 2.22 ns of repeaters and its 0.75 ns a bit of ripple do not
       fit its own loop table.
     - serious
     - Loop estimated again from the worst released path read cell by cell, and
       the new compare timed on the slow Liberty (3.405 against 4.709 ns):
       +0.12 ns at a derated skew of 0.45 ns, -0.18 ns at 0.75 ns, +0.45 ns
       with the decision registers in their columns. Fallbacks in a fixed
       order. The 2.22 ns count every buffer, inverter and net (1.29 ns of
       repeaters), and 0.75 ns is one carry arc.
     - First synthesis of the ACS unit alone, ideal clocks, 144 fF input wire
       model and the skew added; first placed timing of the array.
     - Unit alone (``make burwell_vd_90-acs-unit-timing``): decision path +0.236 ns,
       metric path -0.087 ns and pointer path -0.156 ns, so the check fails
       on the unit's own registers (a listed miss). Array placed
       (``pass-90-1``, run 5): +0.74 ns, every endpoint meets with 0.45 ns
       of skew taken off.

   * - 38
     - The count of loop wires leaves out the column's inputs: with them a
       column needs 248 of 238 tracks, and the speed grade 272 of 251. The 48
       difference bits cross the crowded middle columns, and the plan has no
       measure against the overflow.
     - serious
     - Held in part. The 104 bits are the column's inputs, and a unit's outputs
       leave its column sideways. The released layout carries at most 252
       vertical wires across a column (75% of the adjusted tracks), and its
       overflow lies on horizontal edges. Estimate 313 wires, 87%. The
       differences cross at mid-height, where met3 is 31 to 50% full against
       80% in the south, in 137.3 um columns.
     - First global route edge by edge against ``route-8``, then the DRC count
       after detailed routing.
     - Global route after the repairs (``pass-90-1``): 132 tracks in run 1,
       49 edges and 51 tracks in run 5, against 5 in ``route-8``, most of it
       vertical in the array's middle band. Detailed routing: 0 violations
       in every run, sign-off DRC 0 markers (density not checked).

   * - 39
     - Balancing to 0.3 ns takes back only the skew above 0.3 ns. The branch
       metric's stage 2 to 3 group stays at -0.29 ns, and the monitor and
       symbol metric clock groups close only for skews that the plan does
       not give.
     - serious
     - Each group's residual after balancing is given from measured clock
       arrivals. Where it stays negative a logic change follows: prefix
       compares in the minimum over a (+2.2 ns), one tree level per monitor
       stage (+2.4 ns), the sum of the per-symbol minima as a prefix adder.
     - First clock tree: every endpoint of the three clock groups with its
       slack.
     - Tree of run 5: every endpoint of the groups listed with its slack
       (``reports/cts/skew_groups_slack.rpt``): ACS array 1,851 endpoints,
       worst +0.92 ns; branch metric stage 3 to 4, 392, worst +1.07 ns;
       monitor stage 1 to 2, 232, worst +2.77 ns. Residual derated skew
       after the balance 0.546, 0.517 and 0.517 ns derated at the tree stage
       (117, 25 and 12 leaves over 0.45 ns, 266 delay cells), a residual of
       the fastest delay cell; no endpoint negative.

   * - 40
     - The new branch-metric stage moves the forcing one cycle later, so the
       switching step becomes L - 7T and the locked bench, which checks it
       exactly, fails. The plan names no flag flops, and a step at exactly
       E - 4.4 ns takes the new value.
     - serious
     - The forcing decision is registered into ``stage_force[5]`` on edge t + 7,
       so ``ERASE_EN`` is taken after edge t + 6 as released and the
       switching step stays L - 6T. Flag flops listed (10, with reset). The
       boundary is E - 4.45 ns or earlier (E + 40 - 4T) for the old value and
       E + 17.8 ns for the new.
     - Bench runs ``switch_write`` and ``switch_resets`` at 11.111 ns; the speed
       grade's bench: erased slots zero at ``bm_metric`` and
       ``bm_difference``, writes at 16 phases of the core clock.
     - ``switch_write`` and ``switch_resets`` pass at 11.111 ns;
       ``differences`` checks every erased slot zero at ``bm_metric`` and
       ``bm_difference``; ``switch_phases`` meets step 2 at all 16 phases.
       Each fails on ``ERASE_EN`` taken a cycle late.

   * - 41
     - Modules that are not rewritten come from the frozen base, so the ring
       node loses ``ERASE_EN`` and the sticky bit, and the symbol metric unit
       its erase flags.
     - serious
     - The speed grade is a patch on ``eco3``'s patched copy, which the build
       makes from the base and the three patches, and it touches no bench
       file. The source step compares every file that the patch leaves with
       ``eco3``'s copy by checksum.
     - The source step's checksum comparison; bench runs ``sticky`` and the
       switch runs at 11.111 ns; sign-off's equivalence.
     - ``make burwell_vd_90-src`` compares 164 shared files with
       ``shared.sha256`` and stops on one changed or missing file (seen on a
       changed model file and a deleted case file). ``sticky`` and the
       switch runs pass at 11.111 ns; sign-off equivalence passes (6 of 6).

   * - 42
     - The traceback reads one cycle later with 256 entries, so a read and a
       write may meet on one address, which the 1rw1r macro leaves
       undefined. The plan gives no distance.
     - minor
     - Did not hold. A read and the write of its address are at least 65
       cycles apart in the released schedule, and 63 in the speed grade's,
       whose read address follows the slot count two cycles late. The plan
       states both and adds an assertion.
     - Assertion ``a_read_clear`` in every bench run, the workload and ``gaps``
       included.
     - ``a_read_clear`` holds in all twelve runs of ``eco3``'s bench and the
       four of the speed grade's, on the RTL and, through sign-off, on the
       netlists; it fails on a read of the slot being written (12,855 times
       in ``workload``).

   * - 43
     - Moving the clip leaves stage 3 to 4 at +0.07 ns, and about -0.05 ns
       once the band grows. The stage that then holds the clip, the
       difference and the forcing has no estimate, and its 80 flops are not
       in the size table.
     - moderate
     - Balancing adds 0.31 ns to the stage 3 to 4 group (+0.28 ns after the
       band's 0.10 ns). The last stage is estimated at 5.2 of 11.111 ns, and
       the 80 flops are in the size table.
     - First placed timing of both groups.
     - Unit alone (``make burwell_vd_90-branch-metric``): minimum over a
       +1.58 ns, last stage +5.20 ns (5.91 of 11.111 ns). Placed (run 5): no
       branch-metric endpoint fails with 0.45 ns of skew taken off.

   * - 44
     - The read margin of +2.95 ns rests on the typical 25 C view. The
       PDK's 100 C view gives read data 5.92 to 7.83 ns after the falling
       edge, beyond the half period.
     - moderate
     - Did not hold for the speed grade. That view belongs to another macro and
       gives 13 times its own 25 C figure; as a bound it would fail the
       released 12.5 ns too. The specification's typical views stay, and the
       plan says so and keeps the figure marked as an estimate.
     - Sign-off's read-path timing on the typical views, and our capture-margin
       check on the first routed layout.
     - Sign-off's read-path timing on the typical views: setup +0.548 ns in
       the functional mode (marked as estimates). Own capture-margin check
       on run 5: every macro 0.225 ns or more.

   * - 45
     - 990.0 Mbit/s is exactly the limit, and a half period of 5.5555 ns
       rounded to 5.556 ns gives 989.92 Mbit/s.
     - minor
     - Held in part. The bench takes the figure from a cycle count and
       ``+period_ns``, 990.0099 printed as 990.0, and the rounding (an
       11.112 ns clock in a short simulation) does not enter it. There is no
       margin: one bubble in the span would fail, and the plan says so.
     - Workload run at ``+period_ns=11.111``, ``FIGURE throughput_mbps``.
     - Workload at 11.111 ns: ``FIGURE throughput_mbps 990.0``, latency 209
       cycles; sign-off goals pass (990 Mbit/s, 209 cycles).

   * - 46
     - Insertion of 3.30 ns is not supported: a sixth level adds 0.3 to
       0.45 ns, balance cells move the mean that the ports refer to, and 5%
       OCV adds about 0.18 ns to a nominal 0.3 ns.
     - moderate
     - Five levels kept by width: a third root (the roots carry 145.5 of
       150 fF), arms within 300 fF, latest pin 3.30 to 3.35 ns. The balance
       target is 0.45 ns with the derate, about 0.2 ns nominal. The mean
       moves to about 3.1 ns, and the ports use the speed grade's own.
     - Own clock check on the first routed database: latest pin, mean, derated
       skew.
     - Own clock check on run 5: latest pin 3.348 ns (limit 3.5 ns), sign-
       off's mean clock arrival 2.857 ns; run 4 with the base's tap and
       level loads reached 3.603 ns.

   * - 47
     - The four released DEFs are claimed unchanged byte for byte, while the
       shared flow learns a new settings file and a balance step, and
       nothing checks it.
     - moderate
     - ``make signoff`` checks the four final DEFs against their SHA-256 values
       in ``runs/release-3.sha256`` before any sign-off run, and stops on a
       mismatch or a missing file.
     - ``make signoff``; the check failed on a scratch copy with a changed and
       with a missing DEF.
     - ``make released-defs`` passed on the four DEFs rebuilt with the speed
       grade's flow changes, and failed on a DEF with a byte appended and on
       a missing DEF.

   * - 48
     - IR drop is not addressed, though the clock, the flops and the outline
       all change.
     - minor
     - Scaled from 0.39% (7.03 mV) of the release run: about 0.59% against 3%.
       Own supply feed points for the new outline.
     - Sign-off's static IR run with the activity of the 11.111 ns workload.
     - Sign-off's static IR drop with the 11.111 ns workload's activity:
       0.58% (10.46 mV) against 3%, the plan's estimate 0.59%.

   * - 49
     - 8 um2 a cell is too low (one compare is about 258 um2), the size
       table leaves out several parts, and the die grows by 65,618 um2 more
       than the free area without a reason.
     - moderate
     - Areas from the Liberty and every added part in the table: +147,400 um2,
       about 62,900 cells, outline 2,773.34 by 1,738.08 um, columns
       137.3 um. The difference lies in halos of neighbouring macros that no
       longer overlap as the gaps widen (about 71,000 um2).
     - First synthesis area, placed utilization against the area left by
       macros and halos.
     - First synthesis (``synth-90-1``): 71,464 cells, scan netlist 661,238
       um2 (+196,237 um2 over ``eco3`` against +147,400). Outline from
       790,000 um2: 2,817.96 x 1,768.00 um. Placed and routed: utilization
       45.0% (812,041 um2 on 1,806,287 um2 of rows) of the area left by
       macros and halos (target 44%).

   * - 50
     - The limits appear to sit in the sign-off configuration, the base's
       shift budgets are given as 40% and 45% while the request says 45% and
       50% as now, and no shift-mode port row is given.
     - minor
     - Did not hold as a fault. The limits stand in the locked limits file that
       the configuration includes, and both files give the shift budgets as
       the functional budgets' share of the period (40% and 45% at 12.5 ns,
       45% and 50% at 11.111 ns). Shift-mode port rows added (+20.15 and
       +20.50 ns).
     - Sign-off's lock check; shift-mode port timing of the first sign-off
       run.
     - Sign-off lock check passes; shift-mode setup +8.20 ns at the slow
       corner with the 45% and 50% budgets.

   * - 51
     - The plan gives D a range of -15 to 15, while a 5-bit branch metric
       and a 6-bit port allow more, and the bench sweeps only the stated
       ranges.
     - minor
     - Held in part. The clip keeps D within -15 to 15. The bench now sweeps
       all 64 values of D with the metrics across the modulo-128 wrap.
     - The compare case of the speed grade's bench.
     - The compare case sweeps all 64 values of D across the wrap and passes
       (1,468,480 steps); it fails on D's sign flipped, the carry-in dropped
       and D zero-extended.

