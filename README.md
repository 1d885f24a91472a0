# TAMARIND-XDEC

TAMARIND-XDEC is the CXL fixed-window interleave decoder slice of a server I/O die. It takes one
request header and half a write line each core cycle from one compute-die link, decodes the line
address through four memory windows and the two host bridges' address ranges to one of four root
ports, queues the request at that port and drains it under the port's credits. Back-invalidate snoops
from the root ports are ordered against the queued requests and leave on the transmit lanes with the
upstream credits. The block is one flat level, `xdec`, in ASAP7 at a 1.0 GHz core clock, with twelve
SRAM macros (per root port one 128x64 request queue and two 64x256 write-data macros).

![Routed layout of release 2.1](doc/images/layout_2.1.png)

![Release 2.1: the 22 rerouted nets of ECO 2 around spare cluster 48, the rest of the wiring hidden](doc/images/eco2_area.png)

![Spare cells of release 2.0 beside ECO 1's cells](doc/images/spares_2.0.svg)

The documents are in `doc/`: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the design review table (`doc/design_review.rst`) and the integration notes
(`doc/integration.rst`), with the lane report (`doc/lane_report.rst`) and the release notes of the
four releases (`doc/release.rst`). Run records are in `runs/`, and the spare cell report and
inventory of release 2.1, with the spares that it used marked, in `spares/`. The ECO 2 patches and
their targets are in `eco/`.

## Releases

| release | content | built by | run |
|---|---|---|---|
| 1.0 | the block as specified, `ID` 0x5844_0401 | `make release-1.0`, which runs `make layout` of commit `3226036` in `build/releases/1.0` | clean checkout of `3226036` (`runs/005-release-signoff.rst`) |
| 1.1 | ECO 1: `STALL_SNOOP` at 0x009, `ID` 0x5844_0402 | `make release-1.1`, which runs `make eco` of commit `4098e96` (release 1.0's layout and the scripted ECO on it) in `build/releases/1.1` | clean checkout of `4098e96` (`runs/006-eco1-layout.rst`) |
| 2.0 | the next base: ECO 1 in the sources, `ID` 0x5844_0410 with a metal revision, 1,020 spare cells | `make layout` at the head (and `make signoff`, which builds 2.0 and then 2.1) | clean checkouts of `8654770` and, after the testbench change, `31678da`, which built the same layout (`runs/007-release-2.0-layout.rst`, `runs/008-release-2.0-signoff.rst`, `runs/009-release-2.0-routed-stages.rst`); the release 2.1 run of `71d93bb` built it again and signed it off beside 2.1 with the same figures (`runs/012-release-2.1-signoff.rst`) |
| 2.1 | ECO 2 in metal alone on 2.0: `CONTROL.MISS_FIRST`, `ID` 0x5844_0411 (metal revision 1), from 10 spares of one cluster | `make eco2` at the head (release 2.0's layout, the patched copy in `build/eco2` and the scripted ECO stage), and `make signoff` | clean checkout of `71d93bb` (`runs/011-eco2-layout.rst`, `runs/012-release-2.1-signoff.rst`) |

Each release target extracts its release run's commit with `git archive` and runs that commit's own
targets, so no file of the head enters an earlier release, and it checks the layout's DEF against the
sum that the release run recorded. Both were run at `06b87d8` and again at `57da542` (8 and 12 min) and gave the recorded layouts: release
1.0 `e3a728ac...`, and release 1.1 both release 1.0's base and its ECO layout `0d84e551...`.

Release 2.0 is the base for the next change, which is meant to be made in metal alone on its routed
database. It keeps release 1.0's outline, pins and abstract, takes ECO 1 into the RTL and testbench,
steps the metal revision of `ID` from tie cells that a rewiring can swap, and spreads 51 clusters of
spare cells (ECO 1's kinds, two scan flops and a low and a high tie each) over the standard-cell area.
Two stages on the routed layout mend what a new placement moved: a scan-shift hold repair, and a trim
that gives the transmit lanes under its floors another port buffer or state flop size.

Release 2.1 is that change. `CONTROL.MISS_FIRST` makes `MISS_ADDR_LO` and `MISS_ADDR_HI` keep the
first miss that `ERR_MISS` counts after a clear instead of the last, and the metal revision steps to
1. The frozen RTL, testbench and scripts of release 2.0 stay as they are: the RTL and bench change are
`eco/rtl.patch` and `eco/tb.patch`, which make applies to a copy in `build/eco2`, and the layout
change is the scripted stage `flow/eco2.tcl` on the routed database of release 2.0. It rewires both
flops and eight gates of spare cluster 48, beside the control unit's miss and read logic, and moves
one pin of metal revision bit 0 from its low tie to the high tie beside it. No cell is added, removed,
moved or resized, 22 nets are routed again, and the lane report, abstract and constraints are
release 2.0's.

## Targets and results

Release 1.0 figures come from its release run (clean checkout of `3226036`), with the own timing
checks run again on that layout at `b27e549` on the sign-off parasitics. Release 1.1 figures come
from the release 1.1 run, `make eco-signoff SIGNOFF_FLAGS=--record` and the ECO targets in a clean
checkout of `4098e96`; where one figure stands for both, the two runs gave the same. Release 2.0
figures come from its release run, `make signoff SIGNOFF_FLAGS=--record` with the project's own checks
in a clean checkout of `31678da` (`runs/008-release-2.0-signoff.rst`). That run built the same layout
(DEF `ab29dd39...`) as the earlier release run of `8654770`, whose checkout wrote the views with
`make handoff`. Figures that include the SRAM macros rest on their typical-only views and are
estimates.

| target | limit | release 1.0 | release 1.1 | release 2.0 | status of 2.0 |
|---|---|---|---|---|---|
| clock, mode `func` | 1.0 GHz | every path met at SS, TT and FF but the transmit window: setup -15.1 ps at SS (41 pins), -8.2 ps at TT, -5.2 ps at FF, hold -1.0 ps at SS (3 pins); worst other setup +38.5 ps at SS | the same transmit window and figures; every other path met, worst other setup +38.5 ps at SS (`rp0_snp[32]`) | every path met at SS, TT and FF but the transmit window: setup -13.2 ps at SS (41 pins), -7.3 ps at TT, -4.4 ps at FF, hold -0.2 ps at SS (1 pin), each better than release 1.0's; worst other setup +28.8 ps at SS (`rp1_snp[8]`) | open |
| scan shift | 100 MHz | met: recovery +0.71 ns (`rst_core_n`), setup +4.39 ns, hold +4.8 ps at FF (`rp2_hdr_credit`) | met: recovery +0.71 ns (`rst_core_n`), setup +4.39 ns, hold +5.3 ps at FF (`rp2_hdr_credit`) | met: recovery +0.70 ns (`rst_core_n`), setup +4.38 ns, hold +6.0 ps at FF (`rp0_data_credit`, one hold buffer from the shift stage on the routed layout) | met |
| requests | 1,000 per 1,000 cycles | 1,000 (testbench workload) | the same | 1,000 (testbench workload) | met |
| write lines | 500 per 1,000 cycles | 500 | the same | 500 | met |
| request latency | 12 cycles | 11 at most | the same | 11 at most | met |
| snoop latency | 7 cycles | 7 at most (four together), 4 alone | the same | 7 at most | met |
| receive lane skew, pin to capture flop | +-50 ps | -44.8 to +19.9 ps at SS, -33.0 to -5.1 ps at FF, under derates; least margin 5.2 ps | equal to release 1.0, lane by lane (`make eco-lane-compare`) | -46.0 to +26.5 ps at SS, -33.4 to +0.2 ps at FF, under derates; least margin 4.0 ps; beside release 1.0 lane by lane, centres moved -2.8 to +6.1 ps (`make lane-compare`, `runs/lanes/`) | met |
| transmit lane skew at the pins, no uncertainty | +-40 ps | -33.0 to +25.1 ps at SS, -21.1 to +15.2 ps at FF, under derates; least margin 7.0 ps | equal to release 1.0, lane by lane (`make eco-lane-compare`) | -32.2 to +23.2 ps at SS, -20.4 to +14.4 ps at FF, under derates; least margin 7.8 ps; centres moved -6.1 to +10.1 ps against release 1.0, eight lanes trimmed | met |
| core_clk skew | 80 ps | 56.1 ps at SS, 41.9 ps at FF (own clock check, sign-off parasitics) | 56.1 ps at SS, 41.9 ps at FF (own clock check, sign-off parasitics) | 40.0 ps at SS, 33.6 ps at FF (own clock check, sign-off parasitics, the 102 spare flops among the sinks) | met |
| core_clk insertion | 350 ps | 332.0 ps at SS, 222.8 ps at FF (own clock check, sign-off parasitics) | 332.0 ps at SS, 222.8 ps at FF (own clock check, sign-off parasitics) | 319.0 ps at SS, 218.0 ps at FF (own clock check, sign-off parasitics) | met |
| SLVT share | 32% of cells | 6.4% (6,900 of 108,261 cells) | 6.4% (6,900 of 108,402 cells) | 5.5% (6,056 of 110,486 standard cells) | met |
| starting utilization | 52% | 52.9% of the frozen core from the scan netlist (56.3% placed, with taps, trees and repair) | the same base (141 cells added by the ECO) | 52.7% of the frozen core from the scan netlist without the spares, which add 141.3 um2 (0.26%); 56% placed | met |
| signal layers | M1 to M7 | M2 to M7 used | M2 to M7 used | M2 to M7 used | met |
| static drop | 3% a rail | VDD 1.71% (10.8 mV), VSS 1.42% (9.0 mV), at 112.7 mW (77.0 mW in the SRAMs; estimate) | VDD 1.71%, VSS 1.42%, at 112.7 mW (77.0 mW in the SRAMs; estimate) | VDD 1.71% (10.8 mV), VSS 1.43% (9.0 mV), at 112.8 mW (SRAM power an estimate) | met |
| cells | 100,000 planned, 150,000 synthesized at most | 89,154 synthesized, 108,261 placed | 88,661 synthesized from the patched RTL (for equivalence); 108,402 in the layout, release 1.0's 108,261 and the 141 of the ECO | 88,717 synthesized; 110,498 in the routed netlist, 109,376 without the 1,122 spare cells and ties | met |
| DRC, LVS, router | no violation | 0 DRC markers judged (258 rules on 123 of 612 windows), 0 opens and 0 shorts, 0 router violations | 0 DRC markers judged (123 of 612 windows), 0 opens and 0 shorts, 0 router violations | 0 DRC markers judged (123 of 612 windows), LVS 7 of 7 items, 0 router violations, the trim's route included | met |
| clock-pin slew, port skew (sign-off clocks check) | 60 ps at TT, 50 ps | 46.6 ps at TT; core_clk port skew 35.6 ps at SS | 46.6 ps at TT; core_clk port skew 38.4 ps at SS | 48.4 ps at TT; core_clk port skew 21.0 ps at SS (clocks 13 of 13) | met |
| equivalence, RTL against layout | proved | proved (2 of 76,941 points on 20,000 random cycles) | proved against the patched RTL (2 of 77,001 points on 20,000 random cycles, both of release 1.0); eqcheck proves the ECO netlist too | proved with the spare flops in the netlist (2 of 77,097 points on 20,000 random cycles, both of release 1.0) | met |
| scan chains | 32, each one domain and edge | 32, every chain shifts its pattern in simulation | 32, with the 20 new flops in chains next to them; every chain shifts its pattern | 32, the 102 spare flops in the `core_clk` rising-edge chains; every chain shifts its pattern | met |
| reset, four-state | no control output unknown | none, after each of 6 reset sequences, RTL and layout netlist | none, after each of 6 reset sequences, patched RTL and ECO netlist | none, after each of 6 reset sequences, RTL and routed netlist | met |
| testbench, coverage, mutants | 12 runs in 40 s, 90%, 85% and 70% | 12 of 12 runs pass (19 of 19 bench items), 100% lines and branches, 28 of 30 (93%) and 20 of 20 in control logic | 12 of 12 runs pass (19 of 19 bench items), the `STALL_SNOOP` cases in the control run; 100% lines and branches; 28 of 30 and 20 of 20, the same two survivors | 12 of 12 runs pass (19 of 19 bench items) in 23.9 s together, under the 40 s that sign-off asks for, the ECO 1 cases and the four cases of the second mutant draw included; coverage 3 of 3 items; 28 of 30 and 20 of 20, survivors 8 and 17; the second draw catches 30 of 30 and 20 of 20 | met |
| gate-level bench, equivalence, crossings, grid, power | pass | pass | pass (gate-level bench 24 of 24) | pass (gate-level bench 24 of 24, equivalence 6 of 6, crossings 8 of 8, grid 7 of 7, power 6 of 6) | met |
| spare cells, ECO 1 coverage | about 1% of cells; ECO 1 could be made from them | n/a | n/a | 1,020 spares and 102 ties (1.02% of the placed cells, 141.3 um2); every one of ECO 1's 141 cells has a free stand-in, worst 107.0 um, median 48.5 um, 90th percentile 82.3 um (`spares/spares.rpt`) | met |
| abstract, pins | equal to release 1.1's | n/a | equal to 1.0's but for the comment line | equal to 1.1's but for the comment line (`make handoff-diff`), every pin from release 1.0's layout | met |
| ECO: nothing moved or removed, pins, pin order, outline, clock tree kept | frozen check | n/a | 7 of 7 items passed: 141 cells added, 0 removed, 0 resized, 0 moved, 320 nets rerouted | n/a (release 1.1 only) | n/a |
| ECO: cells added, nets rerouted | 141 and 350, from the patch | n/a | 141 cells added, 320 nets rerouted (goals 9 of 9) | n/a (release 1.1 only) | n/a |
| ECO: lane report equal to release 1.0 | lane by lane | n/a | equal, 205 lines (`make eco-lane-compare`) | n/a (release 1.1 only) | n/a |

Release 2.1 figures come from its release run, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=5`
in a clean checkout of `71d93bb`, which built release 2.0 again (the same DEF, `ab29dd39...`), the
ECO 2 layout on it (DEF `9674f2c6...`) and signed off both side by side, and from the ECO 2 targets run
in that checkout beside it (`runs/012-release-2.1-signoff.rst`).

| target | limit | release 2.1 | status |
|---|---|---|---|
| clock, mode `func` | 1.0 GHz | the transmit window at release 2.0's figures exactly: setup -13.2 ps at SS (41 pins), -7.3 ps at TT, -4.4 ps at FF, hold -0.2 ps at SS (1 pin); every other path met, worst other setup +30.0 ps at SS (`rp1_snp[8]`, +28.8 in 2.0; the same input path, whose change was not traced); the paths through the ECO logic +84.4 ps setup at SS and +22.6 ps hold at FF (`make eco2-paths` on the sign-off parasitics) | open |
| scan shift | 100 MHz | met; hold +5.5 ps at FF (`rp0_data_credit`, release 2.0's path, whose budget reference moved by 0.5 ps); the paths through the ECO logic +60.4 ps hold at SS and +22.6 ps at FF | met |
| requests, write lines | 1,000 and 500 per 1,000 cycles | 1,000 and 500 (testbench workload on the patched RTL) | met |
| request, snoop latency | 12 and 7 cycles | 11 and 7 at most | met |
| receive and transmit lane skew | +-50 ps, +-40 ps | equal to release 2.0, lane by lane (`make eco2-lane-compare`, 205 lines) | met |
| core_clk skew, insertion | 80 ps, 350 ps | skew 40.0 ps at SS and 33.6 ps at FF, insertion 319.0 and 218.0 ps (own clock check, sign-off parasitics), equal to release 2.0's | met |
| SLVT share | 32% of cells | 5.5%, as release 2.0 | met |
| static drop | 3% a rail | VDD 1.71% (10.8 mV), VSS 1.43% (9.0 mV), SRAM power an estimate | met |
| cells | 100,000 planned, 150,000 synthesized | 88,835 synthesized from the patched RTL (for equivalence); 110,498 in the routed netlist, as in release 2.0, with 1,010 free spares and 102 ties | met |
| ECO: cells added, removed, moved, resized | 0 each (frozen goals) | 0, 0, 0, 0; frozen 7 of 7 (ports, pins, pin order, outline, placement, base layers, clock tree) | met |
| ECO: nets rerouted | at most 50, written before the first run | 22 (21 with a changed pin and one scan enable net that the router patched) | met |
| equivalence, RTL against layout | proved | sign-off equiv 6 of 6 and rtl 7 of 7 against the patched RTL; `make eco2-eqcheck` EQUIVALENT with the used-spare list | met |
| testbench, coverage, mutants | 12 runs in 40 s, 90%, 85% and 70% | 19 of 19 bench items on the patched RTL and bench, coverage 3 of 3, mutants 28 of 30 and 20 of 20 (survivors 8 and 17); the seed 2 draw 30 of 30 and 20 of 20, one mutant in `miss_first` caught | met |
| gate-level bench, DRC, LVS, routing | pass | gatesim 24 of 24 on the 2.1 netlist, drc 0 judged markers (123 of 612 windows), lvs 7 of 7, routing 5 of 5 | met |
| scan chains, four-state reset | 32 chains; no control output unknown | 32 chains, the two used spare flops still in theirs, each shifts its pattern; no control output unknown after any of 6 reset sequences, patched RTL and 2.1 netlist | met |
| views | abstract and constraints equal to 2.0's, models within 0.5 ps | abstract equal but for its comment lines, constraints the same files, models within 0.02 ps (`tx_data[23]`, late output at TT); read-back 5 of 5 | met |

## Status

No release is **signed off**. The release run of `71d93bb` took release 2.0 and release 2.1 through the whole sign-off,
and both stopped where release 2.0 did: `xdec` ended `SIGNOFF OPEN` with 26 checks passed and `xdec_eco2` with 27
(frozen and the ECO's goals among them), each with slack open on the transmit window alone, at release
2.0's figures. The project's own checks passed 7 of 7 on each layout.

The release 2.0 run of `31678da` ended `SIGNOFF OPEN` with slack open (38 of 42
items) and every other check passed, 26 in all, as releases 1.0 and 1.1 ended on slack alone. The
transmit window is the one open item, in `signoff/pending` (`xdec:slack`, and `xdec_eco2:slack` for
release 2.1 at the same figures):

- The transmit window in mode `func`: setup -13.2 ps at SS on 41 pins, -7.3 ps at TT and -4.4 ps at
  FF, and hold -0.2 ps at SS on one pin in release 2.0, against setup -15.1 ps at SS on 41 pins,
  -8.2 ps at TT and -5.2 ps at FF, and hold -1.0 ps at SS in releases 1.0 and 1.1. Each lane is the
  XNOR of a rising-edge and a falling-edge state flop, and the forwarded clock is one more such lane,
  so the timer credits their common clock path. What it cannot credit is the lane's own arcs: the
  `XNOR2x2` falls in about 37 ps and rises in about 19 ps at SS, and the state flops alternate
  direction from cycle to cycle, so setup pairs a lane's slowest arc with the forwarded clock's
  fastest and hold the reverse, and the derates add about 13 ps. Three launch stages were tried
  (`runs/tx-window.rst`). A DDR output cell, which the kit does not have, is the remaining way.
  Release 2.0's new placement moved each lane by a picosecond or two (setup -16.5 ps and hold -1.2 ps
  at SS before the trim, `runs/007-release-2.0-layout.rst`). The trim stage on the routed layout then
  gave the eight lanes under its floors another port buffer or falling-edge flop size
  (`runs/009-release-2.0-routed-stages.rst`), which brought every figure of the window to or above
  release 1.0's. It also took lane 9 from +7.2 to -0.2 ps of hold, because its hold floor of 0 ps
  lies inside the 1.4 ps by which the flow's extraction differs from sign-off's.

The shift-mode hold end of the earlier run (-5.7 ps at FF, `rp0_data_credit`) is met at +6.0 ps,
with one buffer from the shift stage on the routed layout. Every other check of the sign-off command
passed in release 2.0: size, placement, structure, design, grid, equiv, crossings, lvs, macros,
coverage, bench, rtl, power, parasitics, electrical, corners, routing, ir, gatesim, drc, mutants,
clocks, sdc, constrained, exceptions and goals. The project's own checks passed 7 of 7 in the same
run. The `core_clk` insertion at SS lies 31 ps inside its limit. The release bars of the sign-off
command (`signoff run --release`) were not run, since no release is signed off.

Open items that are not sign-off checks are listed in `doc/release.rst` (known limitations of each
release) and in the testbench guide's limits: two surviving mutants of the sign-off draw (8, a
round-robin choice that only delays a response by a cycle, which the interface leaves free and
`make formal` proves bounded, with content and order unchanged, and 17, a clock gate's clock
inverted, which `make formal` proves unobservable in functional mode; the four of a second draw now
have cases that catch them), the host's replay near a receive link reset, for which the slice guarantees only the
requests at its pins 8 cycles before the reset, and the count's window of free cycles at a read or clear
of `STALL_SNOOP`.

## Hand-off

Release 1.0's views were written by `make handoff` in its release run's checkout (`3226036`), release
1.1's by the view steps of `make eco-handoff` in the copy of its run's checkout (`4098e96`), and
release 2.0's by `make handoff` in the checkout of its first release run (`8654770`), whose layout the
run of `31678da` built again, and release 2.1's by the view steps in the patched copy of its release
checkout (`71d93bb`). `doc/release.rst` lists each with
its size and checksum, and the integration notes (`doc/integration.rst`) say how to place, connect and
time the eight copies.

| view | content | release 1.1 against 1.0 | release 2.0 against 1.1 | release 2.1 against 2.0 |
|---|---|---|---|---|
| `xdec.gds` | routed layout, SRAM macros as empty cells | 141 cells more | a new layout with 1,122 spare cells and ties | the same cells in the same places, 22 nets rewired |
| `xdec.lef` | outline 336.42 x 170.37 um, 1,918 signal pins, `VDD` and `VSS` straps on M8 as supply pins, obstructions on M1 to M7, M9 free | equal but for the comment line naming the database | equal but for the comment line naming the database | equal but for the comment line naming the database |
| `xdec_ss.lib`, `xdec_tt.lib`, `xdec_ff.lib` | timing models of mode `func`, each written in a session of its own corner | within 0.50 ps at every port and corner | moved by the new layout, up to +274.3 ps (`cfg_rdata[20]`, late output at SS; the control unit moved east, see the integration notes) | within 0.02 ps at every port and corner (`tx_data[23]`, late output at TT) |
| `xdec_ss.spef`, `xdec_tt.spef`, `xdec_ff.spef` | parasitics of the routed layout | 141 nets more | 112,515 nets | 112,523 nets, the ECO's 8 new ones |
| `xdec.v`, `func.sdc`, `shift.sdc` | routed netlist and the constraints of both modes | netlist with the ECO cells, constraints equal | netlist with the spares and the trimmed lane cells, constraints equal | netlist with 10 spares in use, constraints the same files |
| `doc/lane_report.rst` | every receive and transmit lane's skew, limit and margin at SS and FF | equal | every lane within its limit, differences from 1.0 in `runs/lanes/` | equal, lane by lane |
| `spares/spares.csv` | every spare cell with its cluster, kind, master, place and state | n/a | new | written again on 2.1, the 10 used spares marked with their roles |

In release 2.0 every model differs from the block's own timing at its ports by at most +1.33 ps
(`make handoff-compare`), and every view loads in a fresh session, the abstract and models as eight
copies on a top-level outline (`make handoff-check`, 5 of 5). The views carry the open transmit window
of the layout.

## Building

You need the machine's `signoff` command (the project's sign-off) and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their versions and the step each
one runs, and the open tools of the property proofs. The test command, which CI runs, is:

    make ci

It runs two branches side by side (`scripts/ci.sh`). One runs the property proofs and then the
testbench, coverage and mutant draw through `signoff run --only lock,design,bench,coverage,mutants`
on half the cores, and then the ECO 2 bench in the patched copy. The other synthesizes the RTL, places the design with its spare cells and holds
the placement to the floorplan and scan targets. Once the design is placed, the sign-off command's
early run on it (taps and the constraint audits) runs beside the two-step proof that the placed
netlist equals the RTL, with the free spares taken out. A failed step ends its branch, and CI fails
when any step failed or did not run. A run of the script with two unknown steps failed, with 0
passed, 2 failed and 2 not run. CI ran at `31678da` on a fresh clone with an empty home in 17 min
(1,038 s), 7 passed and 0 failed, beside the release run: proofs 163 s and then bench, coverage and
mutants 509 s, in parallel with synthesis 20 s, placement 91 s, floorplan check 1 s, and then the
early run 926 s beside equivalence 43 s. The early run's two constraint audits, which run one after
the other, make up most of its time. At `5bdf838`, whose later commits change documents alone, it
took 17 min (1,033 s) on an idle machine, 7 passed and 0 failed, and at `626d2f5`, with the earlier
testbench, 19 min. Since release 2.1 the first branch also runs the patched copy's bench
(`make eco2-bench`) after the mutant draw. CI ran at `550dbec` on a fresh clone with an empty home in
22.5 min (1,350 s), 8 passed and 0 failed, beside the constraint audits of the release run: proofs
320 s, bench, coverage and mutants 617 s and the ECO 2 bench 345 s, in parallel with synthesis 33 s,
placement 130 s and its check, then the early run 1,185 s beside equivalence 50 s. On an idle
machine at `ff07ff7`, whose later commits change documents alone, it took 22.4 min (1,342 s), 8
passed and 0 failed: proofs 299 s, bench, coverage and mutants 659 s and the ECO 2 bench 341 s, beside
synthesis 26 s, placement 116 s, its check 2 s, equivalence 49 s and the early run 1,198 s. That is
about 2.4 min over the 20-minute aim; the early run's two constraint audits, which run one after the
other, and now the ECO 2 bench after the mutant draw make up the time.

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/syn/xdec.v` |
| `make place` | floorplan with release 1.0's pins, power grid, scan swap, placement, spare cells, scan stitching, placement report |
| `make layout` | clock trees, routing, fill, the shift hold repair and transmit trim on the routed layout, GDS and the routed picture |
| `make routed-stages-fail` | the shift hold stage without its repair, and the transmit trim with a 0.1 ps allowance for the other lanes, where each must stop |
| `make eqcheck` | equivalence of the placed netlist with the RTL, in two steps, the free spares taken out |
| `make equivalence-spare-fault` | the spares step refusing a spare gate and a spare flop put to use |
| `make bench` | the testbench, coverage and mutants through the sign-off command |
| `make ci-bench` | the same on half the cores, as CI runs them |
| `make early` | the sign-off command's early run on the placed design: taps and the constraint audits |
| `make ci-early` | the early run on the design that the step before placed, as CI runs it beside equivalence |
| `make own-checks` | the project's own checks (scan shift, four-state reset, lane report, clock, SLVT, supply layers, spare report) |
| `make signoff` | releases 2.0 and 2.1: everything to GDS, the ECO 2 layout on it, the whole sign-off of both side by side and the project's own checks on both layouts |
| `make eco2` | release 2.1: release 2.0's layout, the patched copy in `build/eco2` and its synthesis, and the ECO 2 stage with its GDS and picture |
| `make eco2-signoff`, `make eco2-own-checks` | the whole sign-off of release 2.1 alone, and the project's own checks on its layout |
| `make eco2-bench`, `make eco2-bench-fail` | the patched copy's testbench through the sign-off command (CI runs it), and the patched bench on the release 2.0 RTL, where the control run must fail |
| `make eco2-eqcheck`, `make eco2-eqcheck-fail`, `make eco2-spare-refusal` | the 2.1 netlist against the patched RTL in two steps with the list of used spares; a swapped spare gate and swapped flop registers, where each must fail; an unlisted spare gate and an unlisted tie in use, which the spares step must refuse |
| `make eco2-lane-compare`, `make eco2-handoff`, `make eco2-handoff-diff` | the lane reports of both releases, which must be equal; the 2.1 views with their model comparison and read-back; the views of both releases side by side (abstract, constraints, models within 0.5 ps) |
| `make eco2-spare-report`, `make eco2-layout-picture` | the spare inventory and report of the 2.1 layout into `spares/`; the 2.1 pictures for this page |
| `make spare-report`, `make spare-report-keep`, `make spare-report-fail` | the spare cells by kind and cluster, ECO 1's coverage and the revision ties; copy them to `spares/`; the report on a layout without spare flops and on split revision ties, where it must fail |
| `make lane-compare`, `make lane-compare-fail` | the lane report beside release 1.0's recorded one, lane by lane; on a report missing a lane, where it must fail |
| `make release-1.0`, `make release-1.1` | the earlier releases from the commits of their release runs, checked against their recorded DEF sums |
| `make model` | the two protocol models (needs the `rumur` package; not run in CI) |
| `make formal`, `make formal-fail` | the property proofs that mutant 17 cannot be observed, and each proof on a bad input, where it must fail |
| `make handoff` | the hand-off views from the final layout: GDS, abstract, SS, TT and FF timing models and parasitics, netlist, constraints |
| `make handoff-compare` | each timing model against the block's own timing at every port, into the integration notes |
| `make handoff-check` | every hand-off view read back: eight copies on a top-level floorplan, the netlist in the timer |
| `make handoff-diff` | the views beside an earlier release's (`HANDOFF_BASE_DIR`): abstracts without their comment lines, and models at every port and corner |
| `make handoff-doc`, `make lane-report-doc` | the generated parts of the integration notes and the lane report document |

Every stage runs again when the content of its inputs changes. Results go to `build/`, which is not
part of the repository.
