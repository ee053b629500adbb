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

## Release 1.0

Release 1.0 holds three revisions of the block, each laid out and run
through the whole sign-off on its own:

| Revision | Contents | Layout | Sign-off |
| --- | --- | --- | --- |
| base | the frozen design (RTL freeze, specification) | `route-8`, `make final` | `signoff-3`: **SIGNOFF PASS**, 29 checks |
| eco1 | base plus erasures (`eco/eco1.patch`) | `eco1-1`, `make eco1` on the routed base | `signoff-4`: **SIGNOFF PASS**, 30 checks with the frozen table |
| eco2 | eco1 plus the sticky status bit (`eco/eco2.patch`) | `eco2-1`, `make eco2` on the routed eco1 | `signoff-5`: **SIGNOFF PASS**, 30 checks with the frozen table |

Our own checks (scan shift through every chain, the four-state run, clock
insertion and capture registers, floorplan and utilization) pass on all
three layouts. The release is **not signed off** as a whole, because two
items stay in `signoff/pending`:

- The global route leaves 6 tracks over its adjusted capacity on five single
  gcell edges of the ACS array before detailed routing (best seen: 2 tracks),
  every edge with free tracks, and detailed routing then routes with no
  violation. Measured layer adjustments, padding in the ACS columns and a
  tighter density cap on the array took it from 177 tracks (run record
  `congestion-1`).
- A carrier phase offset of pi/8 does not show in normalized path-metric
  growth, so the monitor flags a misaligned 4D block but not a rotated phase
  (specification, "Alignment monitor"). The code is transparent to
  rotations by multiples of pi/4, which the bench run `rotations` checks.

The figures below come from the layouts that commit e150cfb builds and the
sign-off runs named beside them (records in `runs/`). The release run,
`make signoff` from a clean checkout of that commit (`release-1`), rebuilt
all three layouts byte for byte, gave SIGNOFF PASS for each with the record
check, and passed our own checks on each. Later commits add documents,
records and the script that measures clock insertion for the integration
notes, and put the procedures that both change stages share in one file;
rebuilt with it, both changes give the same final DEFs.

| Target (specification) | Limit | base | eco1 | eco2 | Run |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.5 ns, slack >= 0 | +0.160 ns | +0.113 ns | +0.112 ns | signoff-3, -4, -5 |
| Hold at every corner, both modes | slack >= 0 | +0.114 ns (ff) | +0.114 ns | +0.114 ns | signoff-3, -4, -5 |
| Ring clock, scan shift | 40 ns, 50 ns | met | met | met | signoff-3, -4, -5 |
| Port budgets and port skew | as locked | met, skew 0.251 ns of 0.5 | met, 0.254 ns | met, 0.254 ns | signoff-3, -4, -5 |
| Clock-pin slew, typical corner | 150 ps | 138.3 ps | 138.3 ps | 138.3 ps | signoff-3, -4, -5 |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 | 19 of 19 | 19 of 19 | signoff-3, -4, -5 |
| Clock insertion delay at every flop and macro pin, slow corner | 3.5 ns | 3.215 ns | 3.219 ns | 3.219 ns | route-8, eco1-1, eco2-1, own check |
| No capture register clocked after its macro | margin >= 0 | 0.213 ns or more | passes | passes | own check |
| Throughput | 880 Mbit/s | 880 Mbit/s | 880 Mbit/s | 880 Mbit/s | bench workload |
| Latency | 290 cycles | 206 cycles | 206 cycles | 206 cycles | bench workload |
| Die area (outline goal) | at most 4,425,000 um2 | 4,334,785 um2, 2,629.8 x 1,648.3 um (1.60:1) | same outline | same outline | signoff-3 goals |
| Utilization of the area left by macros and halos | 44% (43% to 45%) | 44.4% | 44.4% | 44.5% | own check |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | same | same | signoff-3, -4, -5 |
| Static IR drop per rail, 8 mW per macro | 3% | 0.39% (6.99 mV) | 0.39% | 0.39% | signoff-3, -4, -5 |
| Power, workload, typical corner | none | 212.2 mW | 212.7 mW | 212.8 mW | signoff-3, -4, -5 |
| Moved or resized start cells | at most 200 | n/a | 0 | 3 moved, 7 removed | eco1-1, eco2-1 |
| DRC and LVS | clean | 0 markers, LVS clean | clean | clean | signoff-3, -4, -5 |
| Bench coverage (lines, branches) | 90% | 100%, 99.3% | 100%, 99.4% | 100%, 99.4% | signoff-3, -4, -5 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30, 20 | 30, 20 | signoff-3, -4, -5 |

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
| `make eco1`, `make eco2` | the functional changes, each a layout stage on the routed database of the revision before it, in `build/eco1/` and `build/eco2/` |
| `make eco1-src eco1-bench eco1-synth` (and `eco2-`) | the patched copies of the sources, their model checks and bench runs, and their synthesis |
| `make views` | hand-off views of all three revisions, each in its `views/` folder (`make eco1-views` or `eco2-views` makes the views of one change): GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make signoff` | all three revisions from a clean checkout, their views, the three sign-off runs side by side, and our own checks of each layout |
| `make cases` | the testbench cases from the reference model |

`.ci/run` installs what the checks need and runs `make ci`.

The project needs the machine's `signoff` command, which is its sign-off,
and the four tools named in `tools/README.rst`, with the versions and the
step that each runs. Only SIGNOFF PASS is signed off.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog of the base, one module per file, top `burwell_vd` |
| `eco/` | the two functional changes as patches to a copy of the sources, and the make include that applies them |
| `tb/` | the self-checking testbench, the scan shift and four-state benches, SRAM models |
| `model/` | the reference model, which writes `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout scripts by stage, the change stages and their settings (`config.tcl`) |
| `scripts/` | own checks (floorplan and scan, clock tree, scan chains) and the scripts behind the run records and pictures |
| `signoff/` | sign-off configuration with a file for each revision, locked limits, open items (`pending`) |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the make include and scripts that name the team's tools |
