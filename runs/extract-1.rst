extract-1: the flow's extraction against sign-off's
===================================================

The change stages of ``eco1-1`` and ``eco2-1`` judged every repair round on
their own extraction, which read setup at -0.031 ns on six endpoints in the
ACS array. The rounds could not mend that, so each stage ran all three and
ended with ``timing still missed``, while sign-off read the same layouts at
+0.113 and +0.112 ns. The base showed the same gap, with +0.02 ns in its
final stage against +0.160 ns in ``signoff-3``.

Diagnosis
---------

We ran sign-off's timing on the layout of ``eco2-1`` (``signoff run ...
-D rev=eco2 --only corners,parasitics,slack``) and then loaded the same
database in a session of the router with ``flow/setup.tcl`` and the patched
SDC. Reading sign-off's own SPEF files there with ``read_spef -corner`` gave
sign-off's slack within 3 ps on all six endpoints, and hold at the fast
corner read 0.114 ns with either extraction. Timing the slow corner alone
changed no setup figure. The corners, derates, clock propagation, CRPR and the SRAM
views therefore agree, and the whole gap lies in the parasitics.

Both extractions use the kit's maximum rules
(``rules.openrcx.sky130A.max.calibre``), but the router's extractor put 5%
more capacitance on the nets (790.5 pF against 752.3 pF over 59,859 nets).
Its ground capacitance was 17% higher and its coupling 11% lower. The excess
falls on short nets, where the median net carried 21% more (about 0.3 fF on
a 1 fF net, flattening at about 1.5 fF above 15 fF), while long nets such as
the clock arms came out a few percent lighter. On the worst path, into
``u_acs_array.acs_decision[186]``, the 25 stages on short nets each ran 1 to
18 ps slower and the three on long nets up to 10 ps faster, for 0.186 ns
more data delay in all. The lighter tree clocked the
launch flop 0.050 ns earlier and the capture flop 0.028 ns earlier, and the
result is 0.144 ns less slack:

.. code-block:: text

   stage                              cap (fF) router / sign-off   delay (ns) router / sign-off
   u_unit._553_/Y (xnor2_1)           8.8 / 8.2                     0.4077 / 0.3917
   u_unit._559_/X (a22o_1)            28.9 / 27.6                   0.6169 / 0.5985
   u_unit._664_/Y (xnor2_1)           11.4 / 10.8                   0.5078 / 0.4900
   clk_tap_23/X (clkbuf_16)           119.6 / 123.6                 0.5199 / 0.5344

The technology LEF gives no resistance for the cuts. Sign-off sets the kit's
values (9.3 ohm for mcon down to 0.38 ohm for via4), and the platform's
``setRC.tcl`` leaves 0.38 ohm on via3 and 0.006 ohm on via4. Giving the
router's extraction sign-off's cut values moved the six slacks by under 10
ps. None of the router's extraction options or earlier engine versions
brought the worst slack above +0.055 ns. OpenRCX itself, run in OpenROAD
on the flow's own DEF with the kit's cut resistances, gave SPEF files equal
to sign-off's in total, ground and coupling capacitance and in resistance,
for both corners, in 73 s.

Fix
---

``flow/extract.tcl`` is an OpenROAD session that reads the DEF, sets the
cut resistances and writes one SPEF a corner. ``flow/final.tcl`` calls it on
``final.def``, and ``extract_both_corners`` in ``flow/eco_common.tcl`` writes
the round's DEF and calls it at the start of every repair round. Both then
read the files with ``read_spef -corner``. The Makefile names the command
(``EXTRACTOR``) and adds the script to the inputs of the final and change
stages. A missing DEF or rules file stops the stage with an error.

Results
-------

The base's final stage wrote the same database and DEF as before, byte for
byte. With the new extraction the erasure change read +0.111 ns in its first
round, skipped setup repair and stopped after the second. Its slew repair
then added 43 buffers instead of 39, and hold repair one more, so the stage
added 58 cells instead of 47, still with no start cell moved or resized. The
sticky-bit change on that layout kept its counts (10 start cells, 45 added)
and stopped after two rounds as well. ``make eco2`` took 13 minutes from
the base's final stage, on four cores.

.. list-table::
   :header-rows: 1

   * - Endpoint (eco2)
     - Flow before (ns)
     - Flow, sign-off SPEF (ns)
     - Sign-off, eco2-1 (ns)
     - Flow after, rebuilt (ns)
     - Sign-off, rebuilt (ns)
   * - ``acs_decision[186]``
     - -0.0329
     - +0.1112
     - +0.1122
     - +0.1095
     - +0.1105
   * - ``g_state[55].pointer[4]``
     - -0.0276
     - +0.1952
     - +0.1974
     - +0.1940
     - +0.1961
   * - ``acs_decision[96]``
     - -0.0174
     - +0.1931
     - +0.1942
     - +0.1934
     - +0.1945
   * - ``g_state[62].pointer[3]``
     - -0.0123
     - +0.2347
     - +0.2365
     - +0.2355
     - +0.2374
   * - ``g_state[37].pointer[5]``
     - -0.0069
     - +0.2452
     - +0.2477
     - +0.2458
     - +0.2482
   * - ``acs_decision[63]``
     - -0.0007
     - +0.1606
     - +0.1604
     - +0.1587
     - +0.1585

The final stages now read +0.16, +0.11 and +0.11 ns for the base and the two
changes. Sign-off's timing of the rebuilt layouts
(``--only parasitics,slack,electrical``) passed, with setup at +0.1114 ns
for the erasure change and +0.1105 ns for the sticky bit, and hold at
+0.1140 ns for both.

Not covered
-----------

The hand-off views (``flow/views.tcl``) take their SPEF from the same
script on the final DEF, one corner a session. The repair after routing in
``flow/eco.tcl`` and the clock checks in ``scripts/`` still use the router's
extraction. Changing ``flow/eco.tcl`` would rebuild the frozen base, so it
was left as it is. The rebuilt change layouts were timed by sign-off
(parasitics, slack and electrical only). No whole sign-off, DRC, LVS or frozen
check was run on them.
