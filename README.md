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

Figures from the sign-off command and the project's own checks on the layout built from commit
`a476ea3` (the second whole sign-off run), unless marked. Figures that include the SRAM macros rest on
their typical-only views and are estimates.

| target | limit | measured | status |
|---|---|---|---|
| clock, mode `func` | 1.0 GHz | every path met at SS, TT and FF but the 41 transmit pins: setup -27 ps and hold -7 ps at SS, setup -10 ps at FF | open |
| scan shift | 100 MHz | every path met but the 42 transmit pins, retimed from the falling edge since (see runs/) | open |
| requests | 1,000 per 1,000 cycles | 1,000 (testbench workload) | met |
| write lines | 500 per 1,000 cycles | 500 | met |
| request latency | 12 cycles | 11 at most | met |
| snoop latency | 7 cycles | 7 at most (four together), 4 alone | met |
| receive lane skew, pin to capture flop | +-50 ps | -55 to +72 ps at SS with derates (centres -28 to +40), -31 to +21 at FF | open |
| transmit lane skew at the pins | +-40 ps | -45 to +38 ps at SS with derates (centres -6 to 0), -25 to +21 at FF | open |
| core_clk skew | 80 ps | 48 ps at SS, 29 ps at FF | met |
| core_clk insertion | 350 ps | 255 ps at SS, 156 ps at FF | met |
| SLVT share | 32% of cells | 5.4% | met |
| starting utilization | 52% | 52.0% from the scan netlist (55.2% placed, with taps, trees and repair) | met |
| signal layers | M1 to M7 | M2 to M7 used | met |
| static drop | 3% a rail | 1.71% at 112 mW, of it 77 mW in the macros (estimate) | met |
| cells | 100,000 planned, 150,000 synthesized at most | 85,027 synthesized, 103,764 placed | met |
| DRC, LVS, router | no violation | 0, 0, 0 | met |
| clock-pin slew, port skew (sign-off clocks check) | 60 ps at TT, 50 ps | 28 ps, 29 ps | met |
| equivalence, RTL against layout | proved | proved (2 of 76,509 points on random cycles) | met |
| scan chains | 32, each one domain and edge | 32, every chain shifts its pattern in simulation | met |
| reset, four-state | no control output unknown | none, after each of 6 reset sequences, RTL and layout netlist | met |
| testbench, coverage, mutants | 12 runs, 90%, 26 of 30 and 14 of 20 | pass, 100% lines and branches, 26 of 30 and 17 of 20 | met |
| gate-level bench, equivalence, crossings, grid, power | pass | pass | met |

## Status

The design is **not signed off**. Two whole sign-off runs were made (commits `de0b058` and
`a476ea3`, records in `runs/`), both SIGNOFF FAIL, and every remaining miss is listed in
`signoff/pending`:

- The transmit window in mode `func`. Each lane's `AO222` cell falls about 20 ps slower than it
  rises, so a lane that falls at an edge lags the forwarded clock, which rises there. Moving the
  selects to the `core_clk` pin halved the miss, to setup -27 ps and hold -7 ps at SS. A lane cell
  with matched edges is the next step.
- The receive lane skew under derates (-55 to +72 ps at SS against +-50), which needs the planned
  per-lane delay padding.
- The sign-off record. `runs/signoff.csv` holds the second run's figures (written by
  `signoff run --record`), and the later shift constraints moved its setup figure, so the next whole
  run must record again.

Shift mode meets setup and hold on the second layout with the shift constraints of the current
commit, judged by the slack group alone (the whole run read the earlier shift constraints).

The RTL is frozen from commit `a50f015` on: a change needs a reason from a report, a review or a
failing test. The frozen outline is a die of 336.42 x 170.37 um (57,316 um2) with a core of
332.10 x 166.05 um (55,145 um2), sized from the scan netlist at 52% utilization.

The specification's open design question (the replay of requests near a receive link reset) is in
`doc/design_review.rst`.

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
