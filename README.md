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
command and the project's own checks on the layout built there), with the own timing checks run again
on that layout at commit `8da695d` on the sign-off command's parasitics (record in
`runs/005-release-signoff.rst`). Later commits change documents and records only, and the layout
that the flow builds from them is the same. Figures that include the SRAM macros rest on their
typical-only views and are estimates.

| target | limit | measured | status |
|---|---|---|---|
| clock, mode `func` | 1.0 GHz | every path met at SS, TT and FF but the transmit window: setup -15.1 ps at SS (41 pins), -8.2 ps at TT, -5.2 ps at FF, hold -1.0 ps at SS (3 pins); worst other setup +38.5 ps at SS | open |
| scan shift | 100 MHz | met: setup +0.69 ns and hold +4.8 ps at worst (@@) | met |
| requests | 1,000 per 1,000 cycles | 1,000 (testbench workload) | met |
| write lines | 500 per 1,000 cycles | 500 | met |
| request latency | 12 cycles | 11 at most | met |
| snoop latency | 7 cycles | 7 at most (four together), 4 alone | met |
| receive lane skew, pin to capture flop | +-50 ps | @@RX | met |
| transmit lane skew at the pins, no uncertainty | +-40 ps | @@TX | met |
| core_clk skew | 80 ps | @@SKEW | met |
| core_clk insertion | 350 ps | @@INS | met |
| SLVT share | 32% of cells | @@SLVT | met |
| starting utilization | 52% | 52.9% of the frozen core from the scan netlist (56.2% placed, with taps, trees and repair) | met |
| signal layers | M1 to M7 | M2 to M7 used | met |
| static drop | 3% a rail | @@IR | met |
| cells | 100,000 planned, 150,000 synthesized at most | 89,154 synthesized, 107,715 placed | met |
| DRC, LVS, router | no violation | @@DRC | met |
| clock-pin slew, port skew (sign-off clocks check) | 60 ps at TT, 50 ps | @@CLK | met |
| equivalence, RTL against layout | proved | proved (2 of 76,941 points on 20,000 random cycles) | met |
| scan chains | 32, each one domain and edge | 32, every chain shifts its pattern in simulation | met |
| reset, four-state | no control output unknown | none, after each of 6 reset sequences, RTL and layout netlist | met |
| testbench, coverage, mutants | 12 runs, 90%, 85% and 70% | 19 of 19 bench items, 100% lines and branches, 28 of 30 (93%) and 20 of 20 in control logic | met |
| gate-level bench, equivalence, crossings, grid, power | pass | pass | met |

## Status

The design is **not signed off**. The release run ends @@VERDICT, and its one open item is in
`signoff/pending`:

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
(every lane within its limit, which carries no clock uncertainty). The hand-off views were built from
the release layout, and the model comparison and the read-back checks pass (`runs/handoff.rst`,
`doc/integration.rst`). Release 1.0 is described in `doc/release.rst`; the release bars of the
sign-off command (`signoff run --release`) were not run, since the design is not signed off.

The RTL is frozen from commit `a50f015` on: a change needs a reason from a report, a review or a
failing test, and the specification lists the three made since. The frozen outline is a die of
336.42 x 170.37 um (57,316 um2) with a core of 332.10 x 166.05 um (55,145 um2).

Open items that are not sign-off checks are listed in `doc/release.rst` (known limitations) and in
the testbench guide's limits: two surviving mutants (8, a round-robin choice that only delays a
response, and 17, a clock gate's clock inverted, argued unobservable but not proved), and the
specification's open design question on the replay of requests near a receive link reset.

## Building

You need the machine's `signoff` command (the project's sign-off) and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their versions and the step each
one runs. The test command, which CI runs, is:

    make ci

It synthesizes the RTL, runs the testbench, coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants`, places the design, holds the placement to the floorplan and scan
targets, runs `signoff run --early` on the placed design and proves the placed netlist equal to the RTL.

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
| `make handoff` | the hand-off views from the final layout: GDS, abstract, SS, TT and FF timing models and parasitics, netlist, constraints |
| `make handoff-compare` | each timing model against the block's own timing at every port, into the integration notes |
| `make handoff-check` | every hand-off view read back: eight copies on a top-level floorplan, the netlist in the timer |
| `make handoff-doc`, `make lane-report-doc` | the generated parts of the integration notes and the lane report document |

Every stage runs again when the content of its inputs changes. Results go to `build/`, which is not
part of the repository.
