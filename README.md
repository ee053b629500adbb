# Burwell-VD

Burwell-VD is a 64-state Viterbi decoder for the 2.75 bit/symbol option of the
CCSDS 4D-8PSK trellis-coded modulation. It takes one 4D symbol (four 5-bit
soft 8PSK symbols) per cycle of an 80 MHz clock from the demodulator and gives
the frame synchronizer 11 decoded bits per cycle, 880 Mbit/s, with a fixed
latency of 206 cycles. It is a flat sky130hd block of about 48,000 cells and
ten SRAM macros, with a register ring on its own 25 MHz clock for
configuration and status.

A 90 MHz speed grade, `burwell_vd_90`, runs the same decoder (with the
erasure switch) at 990 Mbit/s. It has RTL of its own, is laid out from its
own synthesis and is signed off. Release 1.4 mends a ring reset that the
core of `eco3` and of the speed grade could miss: both now load the
defaults at every ring reset. `eco3` is built again in metal only, the speed
grade is laid out again, and both are signed off. The base, `eco1` and
`eco2` keep the layouts of release 1.2, byte for byte.

![Routed layout](doc/images/burwell_vd_layout.png)

The routed base, 2,630 by 1,648 um: the survivor and parallel-transition
macros in rows along the north and south edges, the front end and the ACS
array in the band between them, and SV4 and SV5 at its east end (picture of
`build/flow/final.def` from `scripts/layout_picture.tcl`, run `route-8`).

## Release 1.4

| Revision | Contents | Layout | Sign-off |
| --- | --- | --- | --- |
| base | the frozen design (RTL freeze, specification) | `route-8`, `make final` | **SIGNOFF PASS**, 30 checks |
| eco1 | base plus erasures (`eco/eco1.patch`) | `eco1-2`, `make eco1` on the routed base | **SIGNOFF PASS**, 31 checks with the frozen table |
| eco2 | eco1 plus the sticky status bit (`eco/eco2.patch`) | `eco2-2`, `make eco2` on the routed eco1 | **SIGNOFF PASS**, 31 checks with the frozen table |
| eco3 | eco2 plus the erasure switch, `WINDOW` bit 4, and the ring reset in the core domain (`eco/eco3.patch`), in metal only | `eco3-2`, `make eco3` on the routed eco2 | **SIGNOFF PASS**, 31 checks with the frozen table (`base_layers` kept) |
| burwell_vd_90 | eco3 at 90 MHz, RTL of its own (`burwell_vd_90/`) | `pass-90-3`, `make burwell_vd_90` | **SIGNOFF PASS**, 30 checks |

The sign-off column is that of the release run `release-6`: `make signoff`
from a clean checkout of commit b303fac, run once (104 minutes), with our
own checks of each layout (below). It rebuilt every layout byte for byte
and repeated the figures of `eco3-2` and `pass-90-3`. What
stays open is in `signoff/pending`, each row with its reason and attempts:
the global route's overflow before detailed routing (own target, every
revision) and the monitor's carrier-phase flag (specification). Neither is a
check of sign-off.

## 90 MHz speed grade

`burwell_vd_90` is the erasure-switch revision `eco3` on an 11.111 ns core
clock: one symbol a cycle, 990 Mbit/s, 209 cycles of latency. It keeps
`eco3`'s ports, registers and pin edges. Six modules are rewritten as whole
files in `burwell_vd_90/rtl/` (ACS unit and array, branch metric unit,
monitor, traceback, top), and the rest, with the bench, its cases and the
model, come from `eco3`'s copy, checked by checksum (`burwell_vd_90/README.rst`,
`doc/speed_grade_plan.rst`). The ACS pair compare works on branch-metric
differences formed a cycle early, the branch metric unit has one register
stage more, and the monitor's tree five stages. The window result now
changes two core cycles after the status toggle, which the ring takes at
least 80 ns after the flip. Its own modules are frozen at commit 2dea8d3,
and its ring node is `eco3`'s, with the ring reset synchronizer of commit
bcddf9c.

![Speed grade layout](runs/images/burwell_vd_90_layout.png)

The routed speed grade, 2,834 by 1,776 um: macros as in the base, the wider
front end (560 um) and eight ACS columns of 133.1 um in the band (picture of
`build/burwell_vd_90/final.def` from `scripts/layout_picture.tcl`, run
`pass-90-3`).

Every SRAM input but the clocks has a buffer in the nearest row across the
halo from its pin, so no long route ends at a macro pin (558 pins). That
closed the antennas that sign-off found on four SRAM pins of the first pass,
which the router's own check judged within their allowance because it
credits the driver's diffusion to a macro pin on met4 where sign-off's check
does not (`pass-90-2`). The outline is sized from the frozen netlist's
routed cell area at 44%.

| Target (speed grade), sign-off of `pass-90-3` (layout of commit bcddf9c), again in `release-6` (commit b303fac) | Limit | burwell_vd_90 |
| --- | --- | --- |
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 11.111 ns, slack >= 0 | +0.290 ns |
| Hold at every corner, both modes | slack >= 0 | +0.094 ns (ff) |
| Scan shift, setup | 50 ns | +8.629 ns |
| Port budgets, port skew, clock-pin slew (typical) | as locked, 150 ps | met, 0.401 ns, 137.7 ps |
| Clock insertion at every flop and macro pin, slow corner (own check) | 3.5 ns | 3.449 ns, mean 2.911 ns (sign-off) |
| No capture register clocked after its macro (own check) | margin >= 0 | 0.240 ns or more |
| Throughput, latency | 990 Mbit/s, 290 cycles | 990 Mbit/s, 209 cycles |
| Cells | 126,000 | 71,199 synthesized |
| Die area (outline goal) | at most 5,071,000 um2 | 5,032,927 um2, 2,833.6 x 1,776.2 um (1.60:1) |
| Utilization of the area left by macros and halos (own check) | 44% | 43.2% (801,691 um2 routed) |
| Static IR drop per rail | 3% | 0.57% (10.29 mV) |
| Power, workload, typical corner | none | 298.9 mW |
| Antennas | none | none |
| DRC, LVS, electrical | clean | 0 markers, clean, 19 of 19 |
| Bench coverage (lines, branches) | 90% | 100%, 100% |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 100%, 100% |
| Global route over the adjusted capacity (own target) | none | 324 tracks on 317 edges after the repairs (open) |

The new synthesis maps the design with 552 cells fewer than that of
`pass-90-2` (the old RTL gives the old count with the same script), and the
layout from it has less setup slack (+0.290 against +0.540 ns) and more
global-route overflow (324 against 82 tracks), with the same flow and
settings (`pass-90-3`). `eco3`'s twelve bench runs pass on the speed
grade's RTL at 11.111 ns and, in sign-off, on its synthesized and routed
netlists. The speed grade's own bench has six runs: the new ACS unit
against the released one over 1,468,480 steps, the branch-metric
differences and every erased step, the erasure switch at 16 phases of the
ring against the core clock (telling steps 1, 2 and 3 apart), the traceback
start against the model at every page end, the window result read over the
ring after each toggle at 16 ring phases, and six ring resets 1 ns after a
configuration toggle flip. A check bound into the traceback holds the
survivor reads against the writes every cycle from reset. Each was seen to
fail on hand-made mutants or on the old ring node (`pass-90-2`,
`pass-90-3`).

Open for the speed grade:

- Global route: 324 tracks over the adjusted capacity on 317 edges after
  the repairs, almost all horizontal over the array's middle and south
  north-west of SV3 (`pass-90-3`). The netlist of `pass-90-2` gave 82 on
  65, and three attempts on it (measured layer adjustments, a narrower
  front end) gave more. Detailed routing is clean (`signoff/pending`).
- The ACS unit's own timing check (`make burwell_vd_90-acs-unit-timing`)
  misses on its metric and pointer paths in the unit-alone model (-0.087
  and -0.156 ns) while the placed array meets.
- The skew groups keep a residual of 0.51 to 0.53 ns over the planned 0.45
  ns; every endpoint of the three groups meets by 0.8 ns or more at the
  tree.
- The latest clock pin is 51 ps inside the 3.5 ns of our own check.
- Bench weaknesses: the check bound into the traceback does not run in
  sign-off's mutant builds or on netlists, the start case tells offsets 62
  and 63 apart only on its added pages, the speed grade's own bench is not
  run on netlists, and the timing self-checks of its `ring_flip` run (where
  the flip and the load fall) were not seen to fail on a bad input.
- Seen by reading `flow/views.tcl`, not yet checked: the port reference
  register of the SDC views is picked before the SPEF is read, and the
  functional SDC view carries `set_drive 0` beside the `buf_4` driving
  cells. Both hold for the released views too.

The integration notes (`doc/integration.rst`, "90 MHz speed grade") give
its boundary, switch times, the window result's order, port timing, power
by unit and kind, and the hand-off views that `make views` writes in
`build/burwell_vd_90/views/`.

## Released revisions

Release 1.2.1 held four revisions of the block, each laid out and run
through the whole sign-off on its own. Release 1.4 ships the base, `eco1`
and `eco2` unchanged, with the layouts of release 1.2 byte for byte, and
`eco3` with the ring reset mended (table above). Every functional change
lives in the revision named beside it and in each revision after it.

At a ring reset the node clears its configuration toggle at once. In the
base, `eco1` and `eco2` the core learns of the reset only from that toggle:
it loads the defaults during the reset if it last sampled the toggle at 1,
and otherwise keeps its own window code and threshold until the load after
the release, which also happens when the toggle flipped to 1 less than a
core cycle before the reset. Their interface descriptions say so. In
`eco3` and the speed grade the ring's reset also enters the core domain
through a synchronizer of its own, so the core loads the defaults,
`ERASE_EN` at 0 among them, on its third edge after `ring_rst_n` falls at
every ring reset, and again after the release (`eco3-2`).

The erasure switch makes the forcing of `eco1` depend on a ring bit,
`ERASE_EN` (reset 0, so erased steps decode as the base until it is set),
which the core takes with the configuration load. It is built on `eco2`'s
routed database from fifteen spare cells and 42 rerouted nets, the ring
reset's synchronizer among them: no cell is added, removed, moved or
resized, fill, taps and ties stay, and sign-off's
frozen check keeps `base_layers` against `eco2`'s final DEF, so the next
stepping reuses every mask up to li1 (the li1-to-met1 contacts and the
metals change). Its plan was reviewed before any RTL (design review,
findings 28 to 36; `doc/erasure_switch_plan.rst`).

![Nets of the erasure switch](runs/images/eco3_change.png)

The 42 nets that the erasure switch routed again, alone over the layout:
from the ring node under the north macro row down to the monitor and west
to the branch metric unit, and the ring reset from the ring node to the
monitor group's spare flops and back to the load (picture of
`build/eco3/final.def` from `scripts/change_picture.tcl`, run `eco3-2`).

Since release 1.2 (commit bb3ca4c, which still builds it):

- The bench runs at any core period from 10 to 12.5 ns. The configuration
  load sweep of `registers` and the sticky bit's meeting sweep no longer wait
  for the two clocks to repeat every 200 ns: they measure the clock edges,
  aim each pass at a step or ring edge from the documented crossing, and
  derive each outcome from the edges they saw. `make bench-periods` runs
  every run of the four benches at 12.5, 11.111 and 10.0 ns on the RTL: 135
  of 135 pass, and both sweeps kill their mutants at all three periods
  (`bench-period-1`). Sign-off still runs the bench at 12.5 ns.
- The plan of a 90 MHz speed grade, `burwell_vd_90`
  (`doc/speed_grade_plan.rst`), reviewed before any of its RTL (design
  review, findings 37 to 51). At 11.111 ns, 2,019 endpoints of `eco3` would
  fail (release-3's sign-off timing, slow corner, `scripts/slack_groups.tcl`).
  The plan precomputes branch-metric differences for the ACS pair compare
  (loop estimate +0.12 ns at 0.45 ns of derated skew), adds a pipeline stage
  to the branch metric unit and to the monitor's tree (latency 209 cycles of
  290), and estimates about 62,900 cells. The throughput of one symbol a
  cycle is 990.0 Mbit/s, with no margin on the limit. Its limits are in
  `signoff/burwell_vd_90.limits.toml`. The speed grade is now built (see
  above).
- The frozen table of `eco3` names the cells that change instead of whole
  register groups, each with its reason, and the change record measures the
  wiring that the metal-only stage moved on the nets that it routed again:
  on the five long nets 131 um of new branch against 967 um laid anew. A
  scratch run showed that the router can keep those nets' wires and add
  only the branches (`eco3-1`).

Our own checks (scan shift through every chain, the four-state run, clock
insertion and capture registers on the final stage's parasitics, floorplan
and utilization) pass on all four layouts in the same run. The release is **not signed off** as a whole,
because two items stay in `signoff/pending`:

- Global routing: 6 tracks over the adjusted capacity on six gcell edges of
  the ACS array, 5 on five edges after the repairs (best seen: 2 tracks in
  `route-7`), one track each and every edge with free tracks; detailed
  routing then routes with no violation. The tracks go to broadcasts between
  ACS units and long wires to the monitor's tree and the decision registers.
  Four fixes were tried: measured layer adjustments, padding in the ACS
  columns, a tighter density cap on the array, and a lower routability
  target for the cells that draw the long wires (`congestion-1`,
  `congestion-2`). The changes are built on this layout and keep it.
- Carrier phase: the monitor flags a misaligned block but not a carrier
  rotated by pi/8. Three path-metric measures were studied: the normalized
  growth stays at the aligned rate, and the growth of the un-normalized
  metric, or of the subtracted minimum alone, separates pi/8 at 12 dB only
  while the input amplitude stays within 0.4% of 12 (specification,
  "Alignment monitor"). A phase flag needs a measure outside path-metric
  growth, which the requirements do not provide for.

Also open: the bench holds from 10 to 12.5 ns. At 10 ns the watchdog of `config_race` reaches 58,500 of its
60,000 cycles, and at 9 ns it trips. The two sweeps predict the crossings
of a simulation without delays (`bench-period-1`).

The figures below come from the release run `release-6`: `make signoff`
from a clean checkout of commit b303fac, run once without interruption (104
minutes), with our own checks of each layout in the same run. The final
DEFs of the base, `eco1` and `eco2` are byte for byte those of release 1.2
(`route-8`, `eco1-2`, `eco2-2`) and that of `eco3` is that of `eco3-2`; the
figures of the first three equal those of `release-5`, and those of `eco3`
equal those of `eco3-1` but for the frozen check's counts. Later commits
change documents and run records only.

| Target (specification), all from `release-6` | Limit | base | eco1 | eco2 | eco3 |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.5 ns, slack >= 0 | +0.160 ns | +0.111 ns | +0.111 ns | +0.109 ns |
| Hold at every corner, both modes | slack >= 0 | +0.114 ns (ff) | +0.114 ns | +0.114 ns | +0.114 ns |
| Ring clock, scan shift | 40 ns, 50 ns | met | met | met | met |
| Port budgets and port skew | as locked | met, skew 0.251 ns of 0.5 | met, 0.254 ns | met, 0.255 ns | met, 0.255 ns |
| Clock-pin slew, typical corner | 150 ps | 138.3 ps | 138.3 ps | 138.3 ps | 138.3 ps |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 | 19 of 19 | 19 of 19 | 19 of 19 |
| Clock insertion delay at every flop and macro pin, slow corner (own check) | 3.5 ns | 3.259 ns | 3.261 ns | 3.270 ns | 3.270 ns |
| No capture register clocked after its macro (own check) | margin >= 0 | 0.221 ns or more | 0.221 ns or more | 0.220 ns or more | 0.220 ns or more |
| Throughput | 880 Mbit/s | 880 Mbit/s | 880 Mbit/s | 880 Mbit/s | 880 Mbit/s |
| Latency | 290 cycles | 206 cycles | 206 cycles | 206 cycles | 206 cycles |
| Die area (outline goal) | at most 4,425,000 um2 | 4,334,785 um2, 2,629.8 x 1,648.3 um (1.60:1) | same outline | same outline | same outline |
| Utilization of the area left by macros and halos (own check) | 44% (43% to 45%) | 44.4% | 44.4% | 44.5% | 44.5% |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | same | same | same |
| Static IR drop per rail, 8 mW per macro | 3% | 0.39% (6.99 mV) | 0.39% (7.03 mV) | 0.39% (7.03 mV) | 0.39% (7.03 mV) |
| Power, workload, typical corner | none | 212.2 mW | 212.7 mW | 212.8 mW | 212.8 mW |
| Start cells moved, resized or removed: own count (`flow/eco_count.tcl`) | at most 200 | n/a | 0, 58 added | 10: 3 moved, 7 removed, 45 added | 0, 0 added (15 spares rewired) |
| The same by sign-off's frozen check | at most 200 | n/a | 0 removed, 51 added | 10 removed, 45 added | 5 removed, 5 added |
| DRC and LVS | clean | 0 markers, LVS clean | clean | clean | clean |
| Bench coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30, 20 | 30, 20 | 30, 20 |

The two cell counts differ by a counting rule, and either count stays far
below the limit. The frozen check leaves out cells with no output (the 7
antenna diodes of `eco1`, 3 of `eco2`), and it matches cells by name, so a
spare flop renamed to its register counts as removed and added (3 in `eco2`,
5 in `eco3`), where our count follows the spare to its new name and sees a
move in `eco2` and nothing in `eco3`, whose flops stay where they were
(`eco1-1`, `eco2-1`, `eco3-2`).

SRAM timing, power and IR drop rest on the macros' typical-only views, so
their figures are estimates. The RTL of the base is frozen at commit 9b44ec3
(specification, "RTL freeze"), and each change's RTL lives only in its
patch. The integration notes (`doc/integration.rst`) give pins, clock
insertion by corner, port timing, supply, resets, scan and the differences
between the revisions.

## Building

Everything is rebuilt from committed files by make. `build/` may be a link to
a folder under `/var/cache`. Stage hashes include the thread count, so keep
`THREADS` at its default of 8 for the layout targets, or the base is laid out
again.

| Command | Result |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the model's checks, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and the scan shift and four-state runs; then the speed grade's lock, design, bench, coverage and mutant checks, its flow through placement and its early sign-off |
| `make final` | synthesis, floorplan, placement, clock tree, routing, routed repair and GDS of the base in `build/flow/` |
| `make eco1`, `make eco2`, `make eco3` | the functional changes, each a layout stage on the routed database of the revision before it, in `build/eco1/` to `build/eco3/`; `eco3` in metal only |
| `make eco1-src eco1-bench eco1-synth` (and `eco2-`, `eco3-`) | the patched copies of the sources, their model checks and bench runs, and their synthesis |
| `make views` | hand-off views of the four released revisions and the speed grade, each in its `views/` folder (`make eco1-views`, `eco2-views`, `eco3-views` or `burwell_vd_90-views` makes those of one): GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make signoff` | all four revisions from a clean checkout and their views, the check of their final DEFs against `runs/eco3-2.sha256`, the four sign-off runs two at a time and our own checks of each layout, then the speed grade's layout, sign-off and own checks |
| `make released-defs` | the check of the four released final DEFs against their SHA-256 values alone |
| `make burwell_vd_90` (and `burwell_vd_90-src`, `-bench`, `-own-bench`, `-diff`, `-checks`, `-acs-unit-timing`) | the 90 MHz speed grade: its source copy with its checks, `eco3`'s bench at 11.111 ns, its own bench, the difference of each rewritten module against `eco3`, synthesis to GDS in `build/burwell_vd_90/`, our own checks (`burwell_vd_90/README.rst`) |
| `make bench-periods` | every run of the four revisions' benches on the RTL at the core periods of `BENCH_PERIODS` (12.5, 11.111 and 10.0 ns), one line a run in `build/bench-periods/summary.txt` |
| `make cases` | the testbench cases from the reference model |

`.ci/run` installs what the checks need and runs `make ci`.

The project needs the machine's `signoff` command, which is its sign-off,
and the four tools named in `tools/README.rst`, with the versions and the
step that each runs. Only SIGNOFF PASS is signed off.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`), plans of the erasure switch (`erasure_switch_plan.rst`) and of the 90 MHz speed grade (`speed_grade_plan.rst`) |
| `rtl/` | SystemVerilog of the base, one module per file, top `burwell_vd` |
| `eco/` | the three functional changes as patches to a copy of the sources, and the make include that applies them |
| `burwell_vd_90/` | the 90 MHz speed grade: its rewritten modules, constraints, design.json, own bench, layout settings and make include |
| `tb/` | the self-checking testbench, the scan shift and four-state benches, SRAM models |
| `model/` | the reference model, which writes `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout scripts by stage, the change stages and their settings (`config.tcl`) |
| `scripts/` | own checks (floorplan and scan, clock tree, scan chains) and the scripts behind the run records and pictures |
| `signoff/` | sign-off configuration with a file for each revision, locked limits, open items (`pending`) |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the make include and scripts that name the team's tools |
