# TAMARIND-XDEC

TAMARIND-XDEC is the CXL fixed-window interleave decoder slice of a server I/O die. It takes one
request header and half a write line each core cycle from one compute-die link, decodes the line
address through four memory windows and the two host bridges' address ranges to one of four root
ports, queues the request at that port and drains it under the port's credits. Back-invalidate snoops
from the root ports are ordered against the queued requests and leave on the transmit lanes with the
upstream credits. The block is one flat level, `xdec`, in ASAP7 at a 1.0 GHz core clock, with twelve
SRAM macros (per root port one 128x64 request queue and two 64x256 write-data macros).

![Routed layout of release 1.1](doc/images/layout_eco1.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes
(`doc/integration.rst`), with the lane report (`doc/lane_report.rst`) and the release notes of both
releases (`doc/release.rst`). Run records are in `runs/`.

## Releases

| release | content | built by | run |
|---|---|---|---|
| 1.0 | the block as specified, `ID` 0x5844_0401 | `make signoff` from the frozen RTL and scripts | clean checkout of `3226036` (`runs/005-release-signoff.rst`) |
| 1.1 | ECO 1: `STALL_SNOOP` at 0x009, `ID` 0x5844_0402 | `make eco-signoff`, a scripted ECO on the 1.0 routed database (`eco/README.rst`) | clean checkout of `4098e96` (`runs/006-eco1-layout.rst`) |

Release 1.1 changes two registers and nothing at the pins. The RTL and testbench change is a patch in
`eco/` that the build applies to a copy of the project, so the frozen RTL and release 1.0 still
build. The ECO adds 141 cells (117 of patch logic, 4 buffers, 20 flops) into fill beside the logic
that they serve, moves or removes no release cell, and routes only the nets that gained a pin.

## Targets and results

Release 1.0 figures come from its release run (clean checkout of `3226036`), with the own timing
checks run again on that layout at `b27e549` on the sign-off parasitics. Release 1.1 figures come
from the release 1.1 run, `make eco-signoff SIGNOFF_FLAGS=--record` and the ECO targets in a clean
checkout of `4098e96`; where one figure stands for both, the two runs gave the same. Figures that
include the SRAM macros rest on their typical-only views and are estimates.

| target | limit | release 1.0 | release 1.1 | status |
|---|---|---|---|---|
| clock, mode `func` | 1.0 GHz | every path met at SS, TT and FF but the transmit window: setup -15.1 ps at SS (41 pins), -8.2 ps at TT, -5.2 ps at FF, hold -1.0 ps at SS (3 pins); worst other setup +38.5 ps at SS | the same transmit window and figures; every other path met, worst other setup +38.5 ps at SS (`rp0_snp[32]`) | open |
| scan shift | 100 MHz | met: recovery +0.71 ns (`rst_core_n`), setup +4.39 ns, hold +4.8 ps at FF (`rp2_hdr_credit`) | met: recovery +0.71 ns (`rst_core_n`), setup +4.39 ns, hold +5.3 ps at FF (`rp2_hdr_credit`) | met |
| requests | 1,000 per 1,000 cycles | 1,000 (testbench workload) | the same | met |
| write lines | 500 per 1,000 cycles | 500 | the same | met |
| request latency | 12 cycles | 11 at most | the same | met |
| snoop latency | 7 cycles | 7 at most (four together), 4 alone | the same | met |
| receive lane skew, pin to capture flop | +-50 ps | -44.8 to +19.9 ps at SS, -33.0 to -5.1 ps at FF, under derates; least margin 5.2 ps | equal to release 1.0, lane by lane (`make eco-lane-compare`) | met |
| transmit lane skew at the pins, no uncertainty | +-40 ps | -33.0 to +25.1 ps at SS, -21.1 to +15.2 ps at FF, under derates; least margin 7.0 ps | equal to release 1.0, lane by lane (`make eco-lane-compare`) | met |
| core_clk skew | 80 ps | 56.1 ps at SS, 41.9 ps at FF (own clock check, sign-off parasitics) | 56.1 ps at SS, 41.9 ps at FF (own clock check, sign-off parasitics) | met |
| core_clk insertion | 350 ps | 332.0 ps at SS, 222.8 ps at FF (own clock check, sign-off parasitics) | 332.0 ps at SS, 222.8 ps at FF (own clock check, sign-off parasitics) | met |
| SLVT share | 32% of cells | 6.4% (6,900 of 108,261 cells) | 6.4% (6,900 of 108,402 cells) | met |
| starting utilization | 52% | 52.9% of the frozen core from the scan netlist (56.3% placed, with taps, trees and repair) | the same base (141 cells added by the ECO) | met |
| signal layers | M1 to M7 | M2 to M7 used | M2 to M7 used | met |
| static drop | 3% a rail | VDD 1.71% (10.8 mV), VSS 1.42% (9.0 mV), at 112.7 mW (77.0 mW in the SRAMs; estimate) | VDD 1.71%, VSS 1.42%, at 112.7 mW (77.0 mW in the SRAMs; estimate) | met |
| cells | 100,000 planned, 150,000 synthesized at most | 89,154 synthesized, 108,261 placed | 88,661 synthesized from the patched RTL (for equivalence); 108,402 in the layout, release 1.0's 108,261 and the 141 of the ECO | met |
| DRC, LVS, router | no violation | 0 DRC markers judged (258 rules on 123 of 612 windows), 0 opens and 0 shorts, 0 router violations | 0 DRC markers judged (123 of 612 windows), 0 opens and 0 shorts, 0 router violations | met |
| clock-pin slew, port skew (sign-off clocks check) | 60 ps at TT, 50 ps | 46.6 ps at TT; core_clk port skew 35.6 ps at SS | 46.6 ps at TT; core_clk port skew 38.4 ps at SS | met |
| equivalence, RTL against layout | proved | proved (2 of 76,941 points on 20,000 random cycles) | proved against the patched RTL (2 of 77,001 points on 20,000 random cycles, both of release 1.0); eqcheck proves the ECO netlist too | met |
| scan chains | 32, each one domain and edge | 32, every chain shifts its pattern in simulation | 32, with the 20 new flops in chains next to them; every chain shifts its pattern | met |
| reset, four-state | no control output unknown | none, after each of 6 reset sequences, RTL and layout netlist | none, after each of 6 reset sequences, patched RTL and ECO netlist | met |
| testbench, coverage, mutants | 12 runs, 90%, 85% and 70% | 12 of 12 runs pass (19 of 19 bench items), 100% lines and branches, 28 of 30 (93%) and 20 of 20 in control logic | 12 of 12 runs pass (19 of 19 bench items), the `STALL_SNOOP` cases in the control run; 100% lines and branches; 28 of 30 and 20 of 20, the same two survivors | met |
| gate-level bench, equivalence, crossings, grid, power | pass | pass | pass (gate-level bench 24 of 24) | met |
| ECO: nothing moved or removed, pins, pin order, outline, clock tree kept | frozen check | n/a | 7 of 7 items passed: 141 cells added, 0 removed, 0 resized, 0 moved, 320 nets rerouted | met |
| ECO: cells added, nets rerouted | 141 and 350, from the patch | n/a | 141 cells added, 320 nets rerouted (goals 9 of 9) | met |
| ECO: lane report equal to release 1.0 | lane by lane | n/a | equal, 205 lines (`make eco-lane-compare`) | met |

## Status

Neither release is **signed off**. The release 1.1 run ends `SIGNOFF OPEN xdec_eco1 (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record`, as release 1.0's ended `SIGNOFF OPEN` on slack alone, with the transmit window
as its one open item in `signoff/pending` (`xdec:slack` and `xdec_eco1:slack`, the same item):

- The transmit window in mode `func`: setup -15.1 ps at SS on 41 pins, -8.2 ps at TT and -5.2 ps
  at FF, and hold -1.0 ps at SS on 3 pins, in both releases. Each lane is the XNOR of a rising-edge
  and a falling-edge state flop, and the forwarded clock is one more such lane, so the timer credits
  their common clock path. What it cannot credit is the lane's own arcs: the `XNOR2x2` falls in
  about 37 ps and rises in about 19 ps at SS, and the state flops alternate direction from cycle to
  cycle, so setup pairs a lane's slowest arc with the forwarded clock's fastest and hold the reverse,
  and the derates add about 13 ps. Three launch stages were tried (selects at the pin, matched NAND
  and AOI stages, the flop-launched stage), recorded in `runs/tx-window.rst`; the best layout gave
  setup -8.8 ps and hold -6.0 ps at SS. A DDR output cell, which the kit does not have, is the
  remaining way. ECO 1 left the lanes, their launch stage and their clock branches alone, and the
  lane reports of the two releases are equal line by line.

Every other check of the sign-off command and every project check passes in both releases, the lane
report included (every lane within its limit, which carries no clock uncertainty). Release 1.1's
frozen check compares its layout with release 1.0's database: 141 cells added, 0 removed, 0 resized, 0 moved, 320 nets rerouted. The `core_clk` insertion at
SS lies 18 ps inside its limit. The release bars of the sign-off command (`signoff run --release`)
were not run, since neither release is signed off.

The RTL is frozen from commit `a50f015` on: a change needs a reason from a report, a review or a
failing test, and the specification lists the three made since, and release 1.1's change as ECO 1.
The frozen outline is a die of 336.42 x 170.37 um (57,316 um2) with a core of 332.10 x 166.05 um
(55,145 um2).

Open items that are not sign-off checks are listed in `doc/release.rst` (known limitations of each
release) and in the testbench guide's limits: two surviving mutants (8, a round-robin choice that
only delays a response, and 17, a clock gate's clock inverted, which `make formal` proves
unobservable in functional mode), the host's replay near a receive link reset, for which the slice
guarantees only the requests at its pins 8 cycles before the reset (specification, section Decisions
from the protocol models), and for release 1.1 the count's window of free cycles at a read or clear.

## Hand-off

Release 1.0's views were written by `make handoff` in its release run's checkout (`3226036`), release
1.1's by the view steps of `make eco-handoff` in the copy of its run's checkout (`4098e96`).
`doc/release.rst` lists each with its size and checksum, and the integration notes
(`doc/integration.rst`) say how to place, connect and time the eight copies.

| view | content | release 1.1 against 1.0 |
|---|---|---|
| `xdec.gds` | routed layout, SRAM macros as empty cells | 141 cells more |
| `xdec.lef` | outline 336.42 x 170.37 um, 1,918 signal pins, `VDD` and `VSS` straps on M8 as supply pins, obstructions on M1 to M7, M9 free | equal but for the comment line naming the database |
| `xdec_ss.lib`, `xdec_tt.lib`, `xdec_ff.lib` | timing models of mode `func`, each written in a session of its own corner | within 0.50 ps at every port and corner |
| `xdec_ss.spef`, `xdec_tt.spef`, `xdec_ff.spef` | parasitics of the routed layout | 141 nets more |
| `xdec.v`, `func.sdc`, `shift.sdc` | routed netlist and the constraints of both modes | netlist with the ECO cells, constraints equal |
| `doc/lane_report.rst` | every receive and transmit lane's skew, limit and margin at SS and FF (all within their limits) | equal |

In each release every model differs from the block's own timing at its ports by at most +0.74 ps
(`make handoff-compare`), and every view loads in a fresh session, the abstract and models as eight
copies on a top-level outline (`make handoff-check`, 5 of 5). The views carry the open transmit
window of the layout.

## Building

You need the machine's `signoff` command (the project's sign-off) and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their versions and the step each
one runs, and the open tools of the property proofs. The test command, which CI runs, is:

    make ci

It runs the property proofs, synthesizes the RTL, runs the testbench, coverage and mutants through
`signoff run --only lock,design,bench,coverage,mutants`, runs the testbench of release 1.1's
patched copy (`make eco-bench`), places the design, holds the placement to the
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
| `make eco`, `make eco-signoff`, `make eco-handoff` | release 1.1: the ECO layout on the release 1.0 database, its whole sign-off and own checks, its views (`eco/README.rst` lists the other ECO targets) |
| `make handoff-doc`, `make lane-report-doc` | the generated parts of the integration notes and the lane report document |

Every stage runs again when the content of its inputs changes. Results go to `build/`, which is not
part of the repository.
