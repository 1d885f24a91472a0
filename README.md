# TAMARIND-XDEC

TAMARIND-XDEC is the CXL fixed-window interleave decoder slice of a server I/O die. It takes one
request header and half a write line each core cycle from one compute-die link, decodes the line
address through four memory windows and the two host bridges' address ranges to one of four root
ports, queues the request at that port and drains it under the port's credits. Back-invalidate snoops
from the root ports are ordered against the queued requests and leave on the transmit lanes with the
upstream credits. The block is one flat level, `xdec`, in ASAP7 at a 1.0 GHz core clock, with twelve
SRAM macros (per root port one 128x64 request queue and two 64x256 write-data macros).

![Routed layout](doc/images/layout.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes
(`doc/integration.rst`), with the lane report (`doc/lane_report.rst`) and the draft release notes
(`doc/release.rst`). Run records are in `runs/`.

## Targets and results

Figures from the release run: `make signoff` from a clean checkout of commit `3226036` (the sign-off
command and the project's own checks on the layout built there), with the own timing checks run
again on that layout at commit `b27e549` on the sign-off command's parasitics (record in
`runs/005-release-signoff.rst`). Later commits change documents and records and the own timing
checks' extraction (commit `dc0b3d3`, below), and add the property proofs (`formal/`, commit
`c6bd205`); the layout that the flow builds from them is the same. Figures that include the SRAM
macros rest on their typical-only views and are estimates.

| target | limit | measured | status |
|---|---|---|---|
| clock, mode `func` | 1.0 GHz | every path met at SS, TT and FF but the transmit window: setup -15.1 ps at SS (41 pins), -8.2 ps at TT, -5.2 ps at FF, hold -1.0 ps at SS (3 pins); worst other setup +38.5 ps at SS | open |
| scan shift | 100 MHz | met: recovery +0.71 ns (`rst_core_n`), setup +4.39 ns, hold +4.8 ps at FF (`rp2_hdr_credit`) | met |
| requests | 1,000 per 1,000 cycles | 1,000 (testbench workload) | met |
| write lines | 500 per 1,000 cycles | 500 | met |
| request latency | 12 cycles | 11 at most | met |
| snoop latency | 7 cycles | 7 at most (four together), 4 alone | met |
| receive lane skew, pin to capture flop | +-50 ps | -44.8 to +19.9 ps at SS, -33.0 to -5.1 ps at FF, under derates; least margin 5.2 ps | met |
| transmit lane skew at the pins, no uncertainty | +-40 ps | -33.0 to +25.1 ps at SS, -21.1 to +15.2 ps at FF, under derates; least margin 7.0 ps | met |
| core_clk skew | 80 ps | 56.1 ps at SS, 41.9 ps at FF (own clock check, sign-off parasitics) | met |
| core_clk insertion | 350 ps | 332.0 ps at SS, 222.8 ps at FF (own clock check, sign-off parasitics) | met |
| SLVT share | 32% of cells | 6.4% (6,900 of 108,261 cells) | met |
| starting utilization | 52% | 52.9% of the frozen core from the scan netlist (56.3% placed, with taps, trees and repair) | met |
| signal layers | M1 to M7 | M2 to M7 used | met |
| static drop | 3% a rail | VDD 1.71% (10.8 mV), VSS 1.42% (9.0 mV), at 112.7 mW (77.0 mW in the SRAMs; estimate) | met |
| cells | 100,000 planned, 150,000 synthesized at most | 89,154 synthesized, 108,261 placed | met |
| DRC, LVS, router | no violation | 0 DRC markers judged (258 rules on 123 of 612 windows), 0 opens and 0 shorts, 0 router violations | met |
| clock-pin slew, port skew (sign-off clocks check) | 60 ps at TT, 50 ps | 46.6 ps at TT; core_clk port skew 35.6 ps at SS | met |
| equivalence, RTL against layout | proved | proved (2 of 76,941 points on 20,000 random cycles) | met |
| scan chains | 32, each one domain and edge | 32, every chain shifts its pattern in simulation | met |
| reset, four-state | no control output unknown | none, after each of 6 reset sequences, RTL and layout netlist | met |
| testbench, coverage, mutants | 12 runs, 90%, 85% and 70% | 12 of 12 runs pass (19 of 19 bench items), 100% lines and branches, 28 of 30 (93%) and 20 of 20 in control logic | met |
| gate-level bench, equivalence, crossings, grid, power | pass | pass | met |

## Status

The design is **not signed off**. The release run ends `SIGNOFF OPEN xdec (not signed off): 27
passed; open: slack`, and its one open item is in `signoff/pending`:

- The transmit window in mode `func`: setup -15.1 ps at SS on 41 pins, -8.2 ps at TT and -5.2 ps
  at FF, and hold -1.0 ps at SS on 3 pins. Each lane is the XNOR of a rising-edge and a falling-edge
  state flop, and the forwarded clock is one more such lane, so the timer credits their common clock
  path. What it cannot credit is the lane's own arcs: the `XNOR2x2` falls in about 37 ps and rises
  in about 19 ps at SS, and the state flops alternate direction from cycle to cycle, so setup pairs a
  lane's slowest arc with the forwarded clock's fastest and hold the reverse, and the derates add
  about 13 ps. Three launch stages were tried (selects at the pin, matched NAND and AOI stages, the
  flop-launched stage), recorded in `runs/tx-window.rst`; the best layout gave setup -8.8 ps and hold
  -6.0 ps at SS. A DDR output cell, which the kit does not have, is the remaining way.

Every other check of the sign-off command and every project check passes, the lane report included
(every lane within its limit, which carries no clock uncertainty). The own timing checks had
extracted the layout in their own sessions without handing the wires to the timer, which read the
`core_clk` insertion 100 ps short; since commit `dc0b3d3` they agree with the sign-off parasitics
within a few picoseconds, and the insertion at SS, 332.0 ps, lies 18 ps inside its limit. The
hand-off views were built from the release layout, and the model comparison and the read-back checks
pass (`runs/handoff.rst`, `doc/integration.rst`). Release 1.0 is described in `doc/release.rst`; the
release bars of the sign-off command (`signoff run --release`) were not run, since the design is not
signed off.

The RTL is frozen from commit `a50f015` on: a change needs a reason from a report, a review or a
failing test, and the specification lists the three made since. The frozen outline is a die of
336.42 x 170.37 um (57,316 um2) with a core of 332.10 x 166.05 um (55,145 um2).

Open items that are not sign-off checks are listed in `doc/release.rst` (known limitations) and in
the testbench guide's limits: two surviving mutants (8, a round-robin choice that only delays a
response, and 17, a clock gate's clock inverted, which `make formal` proves unobservable in
functional mode), and the host's replay near a receive link reset, for which the slice guarantees
only the requests at its pins 8 cycles before the reset (specification, section Decisions from the
protocol models).

## Hand-off

`make handoff` wrote the views from the release layout in the release run's checkout (commit
`3226036`); `doc/release.rst` lists each with its size and checksum, and the integration notes
(`doc/integration.rst`) say how to place, connect and time the eight copies.

| view | content |
|---|---|
| `xdec.gds` | routed layout, SRAM macros as empty cells |
| `xdec.lef` | outline 336.42 x 170.37 um, 1,918 signal pins, `VDD` and `VSS` straps on M8 as supply pins, obstructions on M1 to M7, M9 free |
| `xdec_ss.lib`, `xdec_tt.lib`, `xdec_ff.lib` | timing models of mode `func`, each written in a session of its own corner |
| `xdec_ss.spef`, `xdec_tt.spef`, `xdec_ff.spef` | parasitics of the routed layout |
| `xdec.v`, `func.sdc`, `shift.sdc` | routed netlist and the constraints of both modes |
| `doc/lane_report.rst` | every receive and transmit lane's skew, limit and margin at SS and FF (all within their limits) |

Each model differs from the block's own timing at its ports by at most +0.74 ps
(`make handoff-compare`), and every view loads in a fresh session, the abstract and models as eight
copies on a top-level outline (`make handoff-check`, 5 of 5). The views carry the open transmit
window of the layout.

## Building

You need the machine's `signoff` command (the project's sign-off) and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their versions and the step each
one runs, and the open tools of the property proofs. The test command, which CI runs, is:

    make ci

It runs the property proofs, synthesizes the RTL, runs the testbench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, places the design, holds the placement to the
floorplan and scan targets, runs `signoff run --early` on the placed design and proves the placed
netlist equal to the RTL.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/syn/xdec.v` |
| `make place` | floorplan, power grid, scan swap, placement, scan stitching, placement report |
| `make layout` | clock trees, routing, fill, GDS and the routed picture |
| `make eqcheck` | equivalence of the placed netlist with the RTL, in two steps |
| `make bench` | the testbench, coverage and mutants through the sign-off command |
| `make own-checks` | the project's own checks (scan shift, four-state reset, lane report, clock, SLVT, supply layers) |
| `make signoff` | everything to GDS, the whole sign-off and the project's own checks |
| `make model` | the two protocol models (needs the `rumur` package; not run in CI) |
| `make formal`, `make formal-fail` | the property proofs that mutant 17 cannot be observed, and each proof on a bad input, where it must fail |
| `make handoff` | the hand-off views from the final layout: GDS, abstract, SS, TT and FF timing models and parasitics, netlist, constraints |
| `make handoff-compare` | each timing model against the block's own timing at every port, into the integration notes |
| `make handoff-check` | every hand-off view read back: eight copies on a top-level floorplan, the netlist in the timer |
| `make handoff-doc`, `make lane-report-doc` | the generated parts of the integration notes and the lane report document |

Every stage runs again when the content of its inputs changes. Results go to `build/`, which is not
part of the repository.
