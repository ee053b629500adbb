# Burwell-VD

Burwell-VD is a 64-state Viterbi decoder for the 2.75 bit/symbol option of the
CCSDS 4D-8PSK trellis-coded modulation. It takes one 4D symbol (four 5-bit
soft 8PSK symbols) per cycle of an 80 MHz clock from the demodulator and gives
the frame synchronizer 11 decoded bits per cycle, 880 Mbit/s, with a fixed
latency of 206 cycles. It is a flat sky130hd block of about 48,000 cells and
ten SRAM macros, with a register ring on its own 25 MHz clock for
configuration and status.

![Routed layout](doc/images/burwell_vd_layout.png)

The routed base, 2,630 by 1,648 um: the survivor and parallel-transition
macros in rows along the north and south edges, the front end and the ACS
array in the band between them, and SV4 and SV5 at its east end (picture of
`build/flow/final.def` from `scripts/layout_picture.tcl`, run `route-8`).

## Release 1.1

Release 1.1 holds three revisions of the block, each laid out and run
through the whole sign-off on its own. Every functional change lives in the
revision named beside it and in each revision after it:

| Revision | Contents | Layout | Sign-off |
| --- | --- | --- | --- |
| base | the frozen design (RTL freeze, specification) | `route-8`, `make final` | `release-2`: **SIGNOFF PASS**, 29 checks (the lock check N/A in the clone) |
| eco1 | base plus erasures (`eco/eco1.patch`) | `eco1-2`, `make eco1` on the routed base | `release-2`, run again on b5f4660: **SIGNOFF PASS**, 30 checks with the frozen table |
| eco2 | eco1 plus the sticky status bit (`eco/eco2.patch`) | `eco2-2`, `make eco2` on the routed eco1 | `release-2`, run again on b5f4660: **SIGNOFF PASS**, 30 checks with the frozen table |

There is no third change. A phase flag built on the growth of the
un-normalized path metric was studied in the reference model and reviewed
before any RTL, and withdrawn, because that growth follows the input
amplitude more than the phase (see below and `doc/design_review.rst`).

Since release 1.0 (commit e150cfb, which still builds it):

- The monitor study, cases and bench cover blocks misaligned by one, two and
  three 8PSK symbols, and the frozen design flags all three at the default
  window and threshold.
- The flow's own timing reads parasitics from OpenRCX, as sign-off does, in
  place of the router's extraction, which read setup 0.14 ns worse
  (`extract-1`). The base layout is unchanged; the erasure change rebuilt
  with it stops its repairs after two rounds and adds 58 cells instead of 47
  (`eco1-2`), and the sticky-bit change on it keeps its counts (`eco2-2`).
- Further mutant draws on both changes drew the changed logic 16 times, and
  the survivors in the shared logic got tests (`mutants-1`).
- The cells on the last overflowing gcell edges were found, and a fourth
  attempt at them made (`congestion-2`); the congestion maps now include
  met4.

Our own checks (scan shift through every chain, the four-state run, clock
insertion and capture registers, floorplan and utilization) pass on all
three layouts. The release is **not signed off** as a whole, because two
items stay in `signoff/pending`:

- Global routing: 6 tracks over the adjusted capacity on six gcell edges of
  the ACS array, 5 on five edges after the repairs (best seen: 2 tracks in
  `route-7`), one track each and every edge with free tracks; detailed
  routing then routes with no violation. The tracks go to broadcasts between
  ACS units and long wires to the monitor's tree and the decision registers.
  Four fixes were tried: measured layer adjustments, padding in the ACS
  columns, a tighter density cap on the array, and a lower routability
  target for the cells that draw the long wires (`congestion-1`,
  `congestion-2`).
- Carrier phase: the monitor flags a misaligned block but not a carrier
  rotated by pi/8. Three path-metric measures were studied: the normalized
  growth stays at the aligned rate, and the growth of the un-normalized
  metric, or of the subtracted minimum alone, separates pi/8 at 12 dB only
  while the input amplitude stays within 0.4% of 12 (specification,
  "Alignment monitor"). A phase flag needs a measure outside path-metric
  growth, which the requirements do not provide for.

The figures below come from the layouts that commit 7d4e07a builds and the
release run `release-2` (`make signoff` from a clean checkout of that
commit), with our own checks of each layout in the same run. In that run one
coverage run of the sticky-bit change failed on a new bench check whose
random window was too short; commit b5f4660 lengthens it, and both changes
then ran the whole sign-off again in the same clone, with the same layouts.
Later commits add records and documents, and put the extraction call of the
final stage, the change stages and the views in one procedure (d8898de), with
which all three layouts rebuild to the same DEFs and SPEF.

| Target (specification) | Limit | base | eco1 | eco2 | Run |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.5 ns, slack >= 0 | +0.160 ns | +0.111 ns | +0.111 ns | release-2 |
| Hold at every corner, both modes | slack >= 0 | +0.114 ns (ff) | +0.114 ns | +0.114 ns | release-2 |
| Ring clock, scan shift | 40 ns, 50 ns | met | met | met | release-2 |
| Port budgets and port skew | as locked | met, skew 0.251 ns of 0.5 | met, 0.254 ns | met, 0.255 ns | release-2 |
| Clock-pin slew, typical corner | 150 ps | 138.3 ps | 138.3 ps | 138.3 ps | release-2 |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 | 19 of 19 | 19 of 19 | release-2 |
| Clock insertion delay at every flop and macro pin, slow corner | 3.5 ns | 3.215 ns | 3.218 ns | 3.219 ns | release-2, own check |
| No capture register clocked after its macro | margin >= 0 | 0.213 ns or more | passes | passes | release-2, own check |
| Throughput | 880 Mbit/s | 880 Mbit/s | 880 Mbit/s | 880 Mbit/s | release-2, bench workload |
| Latency | 290 cycles | 206 cycles | 206 cycles | 206 cycles | release-2, bench workload |
| Die area (outline goal) | at most 4,425,000 um2 | 4,334,785 um2, 2,629.8 x 1,648.3 um (1.60:1) | same outline | same outline | release-2 goals |
| Utilization of the area left by macros and halos | 44% (43% to 45%) | 44.4% | 44.4% | 44.5% | release-2, own check |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | same | same | release-2 |
| Static IR drop per rail, 8 mW per macro | 3% | 0.39% (6.99 mV) | 0.39% | 0.39% | release-2 |
| Power, workload, typical corner | none | 212.2 mW | 212.7 mW | 212.8 mW | release-2 |
| Moved or resized start cells | at most 200 | n/a | 0 (58 added) | 3 moved, 7 removed (45 added) | eco1-2, eco2-2 (extract-1) |
| DRC and LVS | clean | 0 markers, LVS clean | clean | clean | release-2 |
| Bench coverage (lines, branches) | 90% | 100%, 99.3% | 100%, 100% | 100%, 100% | release-2 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30, 20 | 30, 20 | release-2; further draws in mutants-1 |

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the model's checks, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and the scan shift and four-state runs |
| `make final` | synthesis, floorplan, placement, clock tree, routing, routed repair and GDS of the base in `build/flow/` |
| `make eco1`, `make eco2`, `make eco3` | the functional changes, each a layout stage on the routed database of the revision before it, in `build/eco1/` to `build/eco3/`; `eco3` in metal only |
| `make eco1-src eco1-bench eco1-synth` (and `eco2-`, `eco3-`) | the patched copies of the sources, their model checks and bench runs, and their synthesis |
| `make views` | hand-off views of all four revisions, each in its `views/` folder (`make eco1-views`, `eco2-views` or `eco3-views` makes the views of one change): GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make signoff` | all four revisions from a clean checkout, their views, the four sign-off runs side by side, and our own checks of each layout |
| `make cases` | the testbench cases from the reference model |

`.ci/run` installs what the checks need and runs `make ci`.

The project needs the machine's `signoff` command, which is its sign-off,
and the four tools named in `tools/README.rst`, with the versions and the
step that each runs. Only SIGNOFF PASS is signed off.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`), plan of the erasure switch (`erasure_switch_plan.rst`) |
| `rtl/` | SystemVerilog of the base, one module per file, top `burwell_vd` |
| `eco/` | the three functional changes as patches to a copy of the sources, and the make include that applies them |
| `tb/` | the self-checking testbench, the scan shift and four-state benches, SRAM models |
| `model/` | the reference model, which writes `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout scripts by stage, the change stages and their settings (`config.tcl`) |
| `scripts/` | own checks (floorplan and scan, clock tree, scan chains) and the scripts behind the run records and pictures |
| `signoff/` | sign-off configuration with a file for each revision, locked limits, open items (`pending`) |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the make include and scripts that name the team's tools |
