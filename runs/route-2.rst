route-2: read ports to the band, outline for the routed area, repair after hold
===============================================================================

This run rebuilds ``route-1`` from the netlist with three changes that the
whole sign-off of ``signoff-1`` and our own checks called for. It is the
layout of ``signoff-2``.

The parallel-transition macros now turn their read port to the band (FS in
the north row, N in the south row). Their read data pins may carry only
27.56 fF, and a 2 kbyte macro stands within one channel of the core edge,
so no row lay near enough for the capture registers, and 122 pins carried
up to 89 fF. With the read port facing the band the registers stand just
past the halo, and sign-off's electrical check passes (a trial in a scratch
copy gave 19 of 19 before the change went in).

The outline is sized for 1.33 times the synthesized cell area instead of
1.15. The tree, the copied clock gates and the repairs took the routed
design to 47.9% of the free area at 1.15. Trials at 1.26, 1.30 and 1.38 gave
45.9%, 45.5% and 41.5%, and this run at 1.33 gives 40.6%. The area that the
repairs add varies by about 5% between runs, so the target of 44% is not
hit exactly.

The routed repair (``flow/eco.tcl``) inserted 153 hold buffers. The whole
sign-off of this outline before the last change ended ``SIGNOFF FAIL`` with
28 checks passed, a setup slack of +0.171 ns and a hold slack of +0.099 ns,
and only electrical failing, on three pins around one of those buffers:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst
        u_branch_metric.bm_choice[122]$_DFF_P_/SCD 1.852 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold32550/X 101 fF
        (at most 81.49)

The repair now fixes slew and load once more after the hold repair, with a
10% margin for the sign-off's extraction (``signoff-2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Die
     - 2,612 x 1,637 um
     - 2,687 x 1,686 um (1.59:1)
   * - Utilization of the free area (own check)
     - 42.6% placed
     - 36.9% placed, 40.6% routed
   * - Global-route overflow (adjusted capacity)
     - 321 tracks
     - 177 tracks, every edge with free tracks
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0
   * - Clock insertion, slow corner, extracted (own check)
     - 3.71 ns
     - 3.89 ns, 2,399 pins over 3.5 ns
   * - Capture registers against their macro (own check)
     - 8 to 10 ps late on four macros (one net per leaf)
     - 0.25 ns or more early on all ten (one branch per macro)
   * - Sign-off electrical
     - 13 of 19, 122 read pins over
     - 19 of 19

The insertion delay stays over the specification's 3.5 ns. The tree
builder's own leaves gave 7.06 ns (``cts-1``), nineteen scripted trees gave
3.59 to 4.42 ns (``cts-2``), and this run 3.89 ns, so the target is listed
as open with its cause: six or seven clock buffer stages of 0.35 to 0.8 ns
each at the slow corner are needed to hold the leaf slew within 150 ps over
the 2.7 mm die. The own clock check now asks for one ungated branch buffer
per macro above its clock pins and its capture registers, since one net for
all of them breaks the slew limit. Its arrival test, which is the hazard
that the shared leaf guards against, is unchanged and was seen to fail on a
database with a buffer inserted on one capture register's clock. The branch
test was seen to fail on a copy of the final database with one capture
register of SV0 moved onto a leaf of PT3:

.. code-block:: text

   FAIL leaf/u_traceback.u_survivor_0.u_macro: no common branch within three
        repeaters of clk0, clk1 and the capture registers
