# Burwell-VD

Burwell-VD is a 64-state Viterbi decoder for the 2.75 bit/symbol option of the
CCSDS 4D-8PSK trellis-coded modulation. It takes one 4D symbol (four 5-bit
soft 8PSK symbols) per cycle of an 80 MHz clock from the demodulator and gives
the frame synchronizer 11 decoded bits per cycle, 880 Mbit/s, with a fixed
latency of 206 cycles. It is a flat sky130hd block of about 48,000 cells and
ten SRAM macros, with a register ring on its own 25 MHz clock for
configuration and status.

![Routed layout](doc/images/burwell_vd_layout.png)

The routed layout, 2,687 by 1,686 um: the survivor and parallel-transition
macros in rows along the north and south edges, the front end and the ACS
array in the band between them, and SV4 and SV5 at its east end (picture of
`build/flow/final.def` from `scripts/layout_picture.tcl`, commit c0f5514).

## Status

The routed base revision passes the whole sign-off run: **SIGNOFF PASS**,
29 checks passed (run record `signoff-2`, layout of the flow at commit
c0f5514). It is **not signed off**, because our own clock-tree check fails:
the clock insertion delay reaches 3.89 ns at the farthest ACS registers
against the specification's 3.5 ns. The alignment monitor also cannot flag a
carrier phase offset. Both are listed in `signoff/pending`. The RTL is
frozen at commit 9b44ec3 (specification, "RTL freeze"). The two functional
changes have not been started. The figures below come from the layout of
commit c0f5514 and the runs named beside them (records in `runs/`). The flow
at commit 4570a16 rebuilds that layout with an identical final DEF.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.5 ns, slack >= 0 | +0.171 ns | signoff-2 |
| Hold at every corner, both modes | slack >= 0 | +0.099 ns (ff), +0.176 ns (tt), +0.359 ns (ss) | signoff-2 |
| Ring clock, scan shift | 40 ns, 50 ns | met in both modes | signoff-2 |
| Port budgets (in 5.0 ns, out 5.6 ns, ring 16 ns) | as locked | met, port skew within limits | signoff-2 |
| Slew, capacitance, fanout | Liberty and SDC | 19 of 19 items pass | signoff-2 |
| Clock insertion delay at every flop and macro pin | 3.5 ns | **3.89 ns (missed)** | route-2, own check |
| No capture register clocked after its macro | margin >= 0 | 0.25 ns or more | route-2, own check |
| Throughput | 880 Mbit/s | 880 Mbit/s | bench workload |
| Latency | 290 cycles | 206 cycles | bench workload |
| Outline | about 1.6:1 | 1.59:1, 2,687 x 1,686 um | route-2 |
| Utilization of the area left by macros and halos | 44% | 40.6% | route-2, own check |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | signoff-2 |
| Static IR drop per rail, 8 mW per macro | 3% | 0.33% (5.9 mV) | signoff-2 |
| Cells (first synthesis, buffers and ties aside) | plan 38,000, ceiling 76,000 | 47,633 | synth-1 |
| DRC and LVS | clean | 0 DRC markers, LVS clean (SRAMs as the kit's black boxes) | signoff-2 |
| Bench coverage (lines, branches) | 90% | 100%, 99.3% | signoff-2 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-2 |

SRAM timing and power rest on the macros' typical-only views, so their
figures are estimates.

Open items:

- Clock insertion delay up to 3.89 ns against 3.5 ns. Six or seven clock
  buffer stages of 0.35 to 0.8 ns each are needed at the slow corner to keep
  the leaf slew within 150 ps over a 2.7 mm die (runs `cts-1`, `cts-2`,
  `route-2`).
- A carrier phase offset of pi/8 does not show in normalized path-metric
  growth, so the monitor flags a misaligned 4D block but not a rotated phase
  (specification, "Alignment monitor").
- The global route leaves 177 tracks over its adjusted capacity (all on edges
  with free tracks) before detailed routing, which then routes with no
  violation.
- Utilization ends at 40.6% against 44%, because the area that the routed
  repair adds varies by about 5% between runs.
- The functional changes (erasures, sticky status bit) are not started.

## Building

Everything is rebuilt from committed files by make. `build/` may be a link to
a folder under `/var/cache`.

| Command | Result |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the model's checks, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and the scan shift and four-state runs |
| `make final` | synthesis, floorplan, placement, clock tree, routing, routed repair and GDS in `build/flow/` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the views, the whole sign-off run and our own checks (`own-checks`) |
| `make cases` | the testbench cases from the reference model |

`.ci/run` installs what the checks need and runs `make ci`.

The project needs the machine's `signoff` command, which is its sign-off,
and the four tools named in `tools/README.rst`, with the versions and the
step that each runs. Only SIGNOFF PASS is signed off.

## Contents

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`spec.rst`), interface and registers (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file, top `burwell_vd` |
| `tb/` | the self-checking testbench, the scan shift and four-state benches, SRAM models |
| `model/` | the reference model, which writes `tests/cases/` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout scripts by stage and their settings (`config.tcl`) |
| `scripts/` | own checks: floorplan and scan, clock tree, scan chains, pictures |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `runs/` | the table of runs, a record of each run that decided something, and the sign-off figures |
| `tools/` | the make include and scripts that name the team's tools |
