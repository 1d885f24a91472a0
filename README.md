# TAMARIND-XDEC

TAMARIND-XDEC is the CXL fixed-window interleave decoder slice of a server I/O die. It takes one
request header and half a write line each core cycle from one compute-die link, decodes the line
address through four memory windows and the two host bridges' address ranges to one of four root
ports, queues the request at that port and drains it under the port's credits. Back-invalidate snoops
from the root ports are ordered against the queued requests and leave on the transmit lanes with the
upstream credits. The block is one flat level, `xdec`, in ASAP7 at a 1.0 GHz core clock, with twelve
SRAM macros (per root port one 128x64 request queue and two 64x256 write-data macros).

![Routed layout of release 3.0](doc/images/layout_3.0.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes
(`doc/integration.rst`), with the lane report (`doc/lane_report.rst`) and the release notes of the
five releases (`doc/release.rst`). Run records are in `runs/`, and the spare cell report and
inventory of release 3.0 in `spares/`. The ECO 2 patches, stage and targets stay in `eco/`,
`flow/eco2.tcl` and `tools/eco.mk` as the record of release 2.1, outside the build and CI; they run
at commit `10cd372`, which `make release-2.1` extracts.

## Releases

| release | content | built by | run |
|---|---|---|---|
| 1.0 | the block as specified, `ID` 0x5844_0401 | `make release-1.0`, which runs `make layout` of commit `3226036` in `build/releases/1.0` | clean checkout of `3226036` (`runs/005-release-signoff.rst`) |
| 1.1 | ECO 1: `STALL_SNOOP` at 0x009, `ID` 0x5844_0402 | `make release-1.1`, which runs `make eco` of commit `4098e96` (release 1.0's layout and the scripted ECO on it) in `build/releases/1.1` | clean checkout of `4098e96` (`runs/006-eco1-layout.rst`) |
| 2.0 | ECO 1 in the sources, `ID` 0x5844_0410 with a metal revision, 1,020 spare cells | `make release-2.1`, which runs `make eco2` of commit `10cd372` in `build/releases/2.1` and so builds release 2.0 first | clean checkouts of `8654770` and `31678da` (`runs/007` to `runs/009`), and of `71d93bb` beside 2.1 |
| 2.1 | ECO 2 in metal alone on 2.0: `CONTROL.MISS_FIRST`, `ID` 0x5844_0411 | `make release-2.1` (release 2.0's layout and the scripted ECO 2 stage, from commit `10cd372`) | clean checkout of `71d93bb` (`runs/011-eco2-layout.rst`, `runs/012-release-2.1-signoff.rst`) |
| 3.0 | four RTL faults of 2.1 mended, a new layout, `ID` 0x5844_0420 | `make layout` and `make signoff` at the head | clean checkout of `fe4663c` (`runs/013-release-3.0.rst`, `runs/014-transmit-balance.rst`) |

Each release target extracts its release run's commit with `git archive` and runs that commit's own
targets, so no file of the head enters an earlier release, and it checks the layout's DEF against the
sum that its release run recorded. `make release-1.0` and `make release-1.1` were run at `57da542` and
gave the recorded layouts (release 1.0 `e3a728ac...`, release 1.1 `0d84e551...`). `make release-2.1`
was run at `0813e32` and gave release 2.0's
recorded DEF (`ab29dd39...`) and release 2.1's (`9674f2c6...`).

Release 3.0 is a new base. Release 2.1 was read against the requirements, the interface and the
specification, and four faults were found in its RTL (design review, findings 81 to 84):

- A core reset asserted in the high phase of `core_clk` gave `tx_fwd_clk` and some lanes one more
  high phase after the first falling edge. The rising-edge state flop of each lane is now cleared only
  at a rising edge that no falling edge of the reset has preceded.
- A control access held across a core reset was carried out again, and its acknowledge answered the
  next access. The core half of the handshake is now reset by `rst_cfg_n`, and a core reset no longer
  disturbs it.
- An unconflicted snoop could take 8 or 9 cycles to the pins, because the rule 1 checks and the
  releases were two round robins. They are now one.
- The receive link reset's asynchronous assertion reached registers that the link reset keeps, so a
  reset that split across an edge could lose or duplicate a snoop or miscount credits. Those
  registers now read a copy of the reset synchronized to the core clock.

Each has a testbench case, or for the last the reset check (`make reset-check`), that fails on the
release 2.1 RTL and passes on release 3.0. The changes need new logic in all 42 transmit lanes and in
several units, more than the spares hold, so release 3.0 is laid out again on all layers from the
mended RTL, with release 1.0's outline and pins, the spare clusters of release 2.0 and the ECO 2
change in the sources. Placement keeps room beside each transmit port buffer, and the routed layout
has three more stages than release 2.0's: a balance stage gives each transmit lane the port buffer
that leaves it the most slack in the window, the transmit trim offers only masters that fit beside a
lane's cells and undoes a swap that comes out worse, and a slew stage buffers long scan connections
that the functional constraints hide.

## Targets and results

Release 3.0 figures come from its release run, `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FULL_JOBS=6` in a clean checkout of `fe4663c` with an empty home, which built the layout
(DEF `46e9f5c2...`), ran the whole sign-off and then the project's own checks on the sign-off
parasitics (`runs/014-transmit-balance.rst`). The views come from `make handoff` in the working tree
on the same layout. Figures that include the SRAM macros rest on their typical-only views and are
estimates. The figures of earlier releases are in `doc/release.rst`.

| target | limit | release 3.0 | release 2.1 | status |
|---|---|---|---|---|
| clock, mode `func` | 1.0 GHz | every path met at SS, TT and FF but the transmit window's setup: -12.3 ps at SS (41 pins), -6.4 ps at TT, -3.6 ps at FF; transmit hold met, +0.3 ps at SS; worst other setup +27.1 ps at SS (`rp2_snp[45]`), hold +9.9 ps at FF | transmit setup -13.2 ps at SS, hold -0.2 ps; other setup +30.0 ps | open |
| scan shift | 100 MHz | met: setup +4.36 ns, hold +2.6 ps at FF (`rp1_snp[44]` into `u_snoop1.in_snoop[44]`) | hold +5.5 ps | met |
| requests, write lines | 1,000 and 500 per 1,000 cycles | 1,000 and 500 (testbench workload) | the same | met |
| request latency | 12 cycles | 11 at most | the same | met |
| snoop latency | 7 cycles | 7 at most, also with held snoops ahead (256 rounds of the latency run) | 7 in the workload, 8 or 9 with held snoops ahead | met |
| receive lane skew, pin to capture flop | +-50 ps | -45.6 to +25.9 ps at SS, -33.2 to -1.2 ps at FF, under derates; least margin 4.4 ps | least margin 4.0 ps | met |
| transmit lane skew at the pins | +-40 ps | -31.7 to +22.3 ps at SS, -19.0 to +13.6 ps at FF, under derates; least margin 8.3 ps | least margin 7.8 ps | met |
| core_clk skew, insertion | 80 ps, 350 ps | skew 30.2 ps at SS and 22.1 ps at FF, insertion 309.7 and 209.7 ps (own clock check, sign-off parasitics) | 40.0 and 319.0 ps at SS | met |
| SLVT share | 32% of cells | 6.8% of the standard cells | 5.5% | met |
| starting utilization | 52% | 52.8% of the frozen core from the scan netlist, without the spares | 52.7% | met |
| signal layers | M1 to M7 | M2 to M7 used, supply wiring on M8 and below | M2 to M7 | met |
| static drop | 3% a rail | VDD 1.71% (10.8 mV), VSS 1.44% (9.1 mV), at 113.9 mW (77.0 mW in the SRAMs; estimate) | VDD 1.71%, VSS 1.43% | met |
| cells | 100,000 planned, 150,000 synthesized at most | 89,095 synthesized (89,083 standard cells); 88,760 without buffers and ties (size check); 111,001 placed, the 1,122 spares and ties included | 88,835 and 110,498 | met |
| DRC, LVS, router | no violation | 0 DRC markers judged (258 rules on 123 of 612 windows), LVS 7 of 7, 0 opens, 0 shorts, 0 router violations | the same | met |
| clock-pin slew, port skew | 60 ps at TT, 50 ps | 46.1 ps at TT; `core_clk` port skew 15.5 ps at SS (clocks 13 of 13) | clocks 13 of 13 | met |
| equivalence, RTL against layout | proved | equiv 6 of 6; rtl 7 of 7 (3 of 77,130 points, `u_ordering.tracker_used[3:1]`, rest on 20,000 random cycles) | 6 of 6, 7 of 7 | met |
| scan chains, four-state reset | 32 chains; no control output unknown | 32 chains, each shifts its pattern in simulation; no control output unknown after any of 6 reset sequences, RTL and routed netlist | the same | met |
| testbench, coverage, mutants | 12 runs in 40 s, 90%, 85% and 70% | 19 of 19 bench items with the new cases; coverage 3 of 3; mutants 28 of 30 (93%) and 20 of 20, survivors 8 and 16; the seed 2 draw 30 of 30 and 20 of 20 (run at `8392ee9`, the same RTL and bench) | 19 of 19, 28 of 30 and 20 of 20 | met |
| gate-level bench, crossings, grid, power | pass | gate-level bench 24 of 24, crossings 8 of 8, grid 7 of 7, power 6 of 6 | pass | met |
| reset assertion into kept registers | none (interface, Resets) | `make reset-check`: 7,161 register bits judged for 6 resets, none unlisted; 1,809 bits named on release 2.1 | not checked | met |
| spare cells, ECO 1 coverage | about 1% of cells | 1,020 spares and 102 ties; every one of ECO 1's 141 cells has a free stand-in, worst 108.2 um, median 48.3 um (`spares/spares.rpt`) | 1,010 free | met |
| abstract, pins | equal to the earlier releases' | equal to release 2.1's but for its comment lines (`make handoff-diff`, 15,408 lines) | equal to 2.0's | met |

## Status

No release is **signed off**. The release run of `fe4663c` ended `SIGNOFF OPEN` with 26 checks
passed and slack open (39 of 42 items) on the transmit window's setup alone, and the project's own
checks passed 8 of 8. Every other check of the sign-off command passed: size, placement, structure,
design, grid, equiv, crossings, lvs, macros, coverage, bench, rtl, electrical, parasitics, corners,
power, routing, ir, gatesim, drc, mutants, exceptions, clocks, constrained, sdc and goals. The
sign-off itself took 1 h 20 min (4,820 s) on 6 jobs, beside other runs on the same machine, and the
whole target, layout and own checks included, 1 h 30 min.

The transmit window is the one open item, in `signoff/pending` (`xdec:slack`). Each lane is the XNOR
of a rising-edge and a falling-edge state flop, and the forwarded clock is one more such lane, so the
timer credits their common clock path. What it cannot credit is the lane's own arcs: the `XNOR2x2`
falls in about 37 ps and rises in about 19 ps at SS, and the state flops alternate direction from
cycle to cycle, so setup pairs a lane's slowest arc with the forwarded clock's fastest and hold the
reverse, and the derates add about 13 ps. Three launch stages were tried (`runs/tx-window.rst`). The
balance and trim stages on the routed layout place each lane in the window with its port buffer
size, which leaves setup -12.3 ps at SS and hold met. A DDR output cell, which the kit does not have,
is the remaining way to close it.

Open items that are not sign-off checks are listed in `doc/release.rst` (known limitations of each
release), in the design review (findings 85 and 86) and in the testbench guide's limits: two
surviving mutants of the sign-off draw (8, a round-robin choice that only delays a response by a
cycle, which the interface leaves free and `make formal` proves bounded, with content and order
unchanged, and 16, a clock gate's clock inverted, which `make formal` proves unobservable in
functional mode); a core reset that reaches the transmit stage within a setup window of a falling
edge, which can still give one lane one more high phase; a control access that starts in the first
cycles of a core reset, which is carried out in the reset; the host's replay near a receive link
reset, for which the slice guarantees only the requests at its pins 8 cycles before the reset; and
the count's window of free cycles at a read or clear of `STALL_SNOOP`. The `core_clk` insertion at
SS lies 40.3 ps inside its limit, and shift hold at FF is met by 2.6 ps. The release bars of the
sign-off command (`signoff run --release`) were not run, since no release is signed off.

## Hand-off

Release 3.0's views were written by `make handoff` in the working tree on the release layout (DEF
`46e9f5c2...`, the same as the release run's), and compared with release 2.1's views, which
`make release-2.1` and that commit's `make eco2-handoff` wrote again in `build/releases/2.1`.
`doc/release.rst` lists earlier releases' views with their sizes and checksums, and the integration
notes (`doc/integration.rst`) say how to place, connect and time the eight copies.

| view | content | release 3.0 against 2.1 |
|---|---|---|
| `xdec.gds` | routed layout, SRAM macros as empty cells | a new layout from the mended RTL |
| `xdec.lef` | outline 336.42 x 170.37 um, 1,918 signal pins, `VDD` and `VSS` straps on M8 as supply pins, obstructions on M1 to M7, M9 free | equal but for its comment lines |
| `xdec_ss.lib`, `xdec_tt.lib`, `xdec_ff.lib` | timing models of mode `func`, each written in a session of its own corner | moved by the new layout, up to -271.9 ps (`cfg_wdata[12]`, setup at SS); root-port inputs need up to 47.7 ps more setup at SS (`rp0_data_credit`), and root-port outputs come up to 85.2 ps earlier and 49.8 ps later, so the top must be timed again |
| `xdec_ss.spef`, `xdec_tt.spef`, `xdec_ff.spef` | parasitics of the routed layout | a new extraction |
| `xdec.v`, `func.sdc`, `shift.sdc` | routed netlist and the constraints of both modes | new netlist, constraints the same files |
| `doc/lane_report.rst` | every receive and transmit lane's skew, limit and margin at SS and FF | every lane within its limit |
| `spares/spares.csv` | every spare cell with its cluster, kind, master, place and state | new, all free |

Every model differs from the block's own timing at its ports by at most +1.03 ps (`cfg_rdata[25]`,
late output at SS, `make handoff-compare`), and every view loads in a fresh session, the abstract and
models as eight copies on a top-level outline (`make handoff-check`, 5 of 5). The views carry the open
transmit window of the layout.

## Building

You need the machine's `signoff` command (the project's sign-off) and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their versions and the step each
one runs, and the open tools of the property proofs. The test command, which CI runs, is:

    make ci

It runs two branches side by side (`scripts/ci.sh`). One runs the property proofs and then the
testbench, coverage and mutant draw through `signoff run --only lock,design,bench,coverage,mutants`
on half the cores. The other synthesizes the RTL, places the design with its spare cells and holds
the placement to the floorplan and scan targets. Once the design is placed, the sign-off command's
early run on it (taps and the constraint audits) runs beside the two-step proof that the placed
netlist equals the RTL, with the free spares taken out. A failed step ends its branch, and CI fails
when any step failed or did not run. CI ran at `37f9f27` on a fresh clone with an empty home in
14.4 min (865 s), 7 passed and 0 failed: proofs 207 s and then bench, coverage and mutants 631 s,
beside synthesis 16 s, placement 74 s and its check 0 s, then the early run 775 s beside
equivalence 35 s. Later commits change documents and generated reports alone. Earlier CI figures
are in `doc/release.rst`.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/syn/xdec.v` |
| `make place` | floorplan with release 1.0's pins, power grid, scan swap, placement, spare cells, scan stitching, placement report |
| `make layout` | clock trees, routing, the shift hold repair, transmit balance, transmit trim and slew stage on the routed layout, fill, GDS and the routed picture |
| `make routed-stages-fail` | the shift hold stage without its repair, the transmit balance choosing each lane's worst buffer and undoing none, the transmit trim with a -9 ps setup floor and a 0.1 ps allowance for the other lanes, and the slew stage without its buffers at half the slew limit, where each must stop |
| `make eqcheck` | equivalence of the placed netlist with the RTL, in two steps, the free spares taken out |
| `make equivalence-spare-fault` | the spares step refusing a spare gate and a spare flop put to use |
| `make bench` | the testbench, coverage and mutants through the sign-off command |
| `make ci-bench` | the same on half the cores, as CI runs them |
| `make early` | the sign-off command's early run on the placed design: taps and the constraint audits |
| `make ci-early` | the early run on the design that the step before placed, as CI runs it beside equivalence |
| `make own-checks` | the project's own checks (scan shift, four-state reset, lane report, clock, SLVT, supply layers, spare report, reset check) |
| `make reset-check`, `make reset-check-fail` | every register that a reset synchronizer's output reaches must load a constant when that output is tied to 1 in synthesis, or be listed with its reason in `scripts/reset_check_allowed.tsv` (about 20 s); the check on five bad inputs, where each must fail |
| `make signoff` | everything to GDS, the whole sign-off and the project's own checks |
| `make spare-report`, `make spare-report-keep`, `make spare-report-fail` | the spare cells by kind and cluster, ECO 1's coverage and the revision ties; copy them to `spares/`; the report on a layout without spare flops and on split revision ties, where it must fail |
| `make lane-compare`, `make lane-compare-fail` | the lane report beside release 1.0's recorded one, lane by lane; on a report missing a lane, where it must fail |
| `make release-1.0`, `make release-1.1`, `make release-2.1` | the earlier releases from the commits of their release runs, checked against their recorded DEF sums (`release-2.1` builds release 2.0 on the way) |
| `make model` | the two protocol models (needs the `rumur` package; not run in CI) |
| `make formal`, `make formal-fail` | the property proofs for mutants 8 and 16, and each proof on a bad input, where it must fail |
| `make handoff` | the hand-off views from the final layout: GDS, abstract, SS, TT and FF timing models and parasitics, netlist, constraints |
| `make handoff-compare` | each timing model against the block's own timing at every port, into the integration notes |
| `make handoff-check` | every hand-off view read back: eight copies on a top-level floorplan, the netlist in the timer |
| `make handoff-diff` | the views beside an earlier release's (`HANDOFF_BASE_DIR`): abstracts without their comment lines, and models at every port and corner |
| `make handoff-doc`, `make lane-report-doc` | the generated parts of the integration notes and the lane report document |

Every stage runs again when the content of its inputs changes. Results go to `build/`, which is not
part of the repository.
