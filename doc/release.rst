Release 1.0
===========

Release 1.0 hands ``xdec``, the interleave decoder slice, to chip integration as a hard block in
ASAP7 for eight copies on the I/O die. This document names the commit, what was run on it, the
verdict, the views and what the release leaves open. How to place, connect and time the copies is in
the integration notes.

Every figure below comes from the release run unless it names another, and the run record is
``runs/005-release-signoff.rst``.

Commit and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - ``make signoff`` and ``make handoff`` ran from a clean checkout of ``3226036``. The project's own
       timing checks ran again on that layout at ``b27e549``, on the sign-off command's
       parasitics of each corner. Later commits change documents, records and the own checks'
       extraction (``dc0b3d3``), and add the property proofs (``formal/``, ``c6bd205``); the
       release is the head of the repository that holds this document, and its layout is the one
       the run built.
   * - RTL
     - frozen from commit ``a50f015``. Every later RTL change names its report, review finding or
       failing test in its commit message, and the specification lists them.
   * - layout
     - built by ``make signoff`` in that checkout, with the flop-launched transmit stage, the receive
       lane padding and the shift-mode hold repair of the root-port inputs
   * - outline
     - die 336.42 x 170.37 um, core 332.10 x 166.05 um, 52.9% starting utilization from the scan
       netlist, 56.3% placed
   * - run record
     - ``runs/005-release-signoff.rst``, ``runs/signoff.csv`` (written by ``signoff run --record``)

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - run
     - what it does
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - every level from the RTL to GDS, the whole sign-off command and the project's own checks
     - ``SIGNOFF OPEN``: 27 checks pass, slack is open (the transmit window), 6 do not apply;
       2 h 26 min with synthesis and layout, at 8 layout threads and 6 sign-off jobs
   * - ``make own-checks`` on the sign-off parasitics (``b27e549``)
     - scan shift simulation, four-state reset, lane report, clock skew and insertion, SLVT share,
       supply layers
     - 6 passed, 0 failed: 32 chains shift, no unknown control output after 6 reset sequences,
       all 203 lanes within their limits, ``core_clk`` skew 56.1 ps and insertion 332.0 ps at SS,
       SLVT 6.4% of the cells, supply wiring on M8 and below
   * - ``make own-checks`` and ``make check-scripts-fail`` with the checks' own extraction
       (``dc0b3d3``)
     - the same checks, after their extraction was handed to the timer, and each check on a bad input
     - 6 passed, 0 failed; lane skews within 1 ps of the row above, clock skew within 1.5 ps,
       insertion 328.9 ps at SS; 10 of 10 bad inputs detected
   * - ``make formal`` and ``make formal-fail`` (``c6bd205``)
     - the three proofs that mutant 17 cannot be observed in functional mode and the input cone
       check of their premise, then each on a bad input
     - 3 proofs and the cone check pass in about 2.5 min; 4 of 4 bad inputs detected
   * - ``make handoff``
     - every hand-off view from the final layout
     - every view written, sizes and pin and arc counts as below
   * - ``make handoff-compare``
     - each timing model against the block's own timing at every port, SS, TT and FF
     - pass; the largest difference is +0.74 ps (``rp0_hdr_valid``, late output at SS)
   * - ``make handoff-check``
     - every view read back, eight copies on a top-level floorplan, the netlist with its parasitics and
       constraints in the timer
     - 5 passed, 0 failed
   * - ``make handoff-check-fail``, ``make handoff-compare-fail``
     - the read-back on a truncated abstract and the comparison on a model of the wrong corner, both
       of which must fail
     - both failed as they must
   * - ``make lane-report lane-report-doc``
     - every lane's skew at SS and FF, written into ``doc/lane_report.rst``
     - pass: receive -44.8 to +19.9 ps at SS and -33.0 to -5.1 ps at FF (least margin 5.2 ps),
       transmit -33.0 to +25.1 ps at SS and -21.1 to +15.2 ps at FF (least margin 7.0 ps)
   * - ``make ci`` (``.ci/run`` on a fresh clone, empty home)
     - property proofs, synthesis, testbench, coverage and mutants, placement, floorplan check,
       early sign-off and equivalence
     - 7 passed, 0 failed at ``c6bd205`` in 26 min; its synthesis and layout inputs are those of the
       release
   * - ``signoff run --release``
     - the release bars
     - not run, because the design is not signed off

Verdict
-------

The release is **not signed off**. The sign-off command ended::

    SIGNOFF OPEN xdec (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the layout passed: DRC (0 judged markers, 258 rules on 123 of the die's 612
windows), LVS (0 opens, 0 shorts), routing, grid, static drop (VDD 1.71%, VSS 1.42% against 3%),
power (112.7 mW at SS on the workload, 77.0 mW of it in the SRAMs; an estimate), electrical, clocks
(clock-pin slew 46.6 ps at TT, ``core_clk`` port skew 35.6 ps at SS), the gate-level bench on the
synthesized and the final netlist, equivalence with the RTL, crossings, the constraint audits, the
testbench (12 runs), coverage (100% lines and branches) and mutants (28 of 30, and 20 of 20 in
control logic). The slack group is open on the transmit window alone::

    fail output_setup/func/SS: -0.015112 ns (at least 0), u_tx.u_lane[23].rise_state$_SDFF_PP0_/QN to tx_data[23]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.001038 ns (at least 0), u_tx.u_lane[29].fall_state$_DFF_N_/QN to tx_data[29]; 3 of 1366 endpoints miss
    fail output_setup/func/TT: -0.008242 ns (at least 0), u_tx.u_lane[23].rise_state$_SDFF_PP0_/QN to tx_data[23]; 39 of 1366 endpoints miss
    fail output_setup/func/FF: -0.005223 ns (at least 0), u_tx.u_lane[23].fall_state$_DFF_N_/QN to tx_data[23]; 36 of 1366 endpoints miss

Every other path meets timing in both modes at SS, TT and FF: the worst other setup in ``func`` is
+38.5 ps at SS (``rp0_snp[32]``), the worst hold +8.5 ps at FF, and in ``shift`` the worst hold is
+4.8 ps at FF (``rp2_hdr_credit``). The project's own checks all pass. Since the design is not
signed off, ``signoff run --release`` was not run.

Views
-----

Written by ``make handoff`` into ``build/handoff/``. The first 16 hex digits of each file's SHA-256
are given, from the release run's checkout; the GDS holds its date of writing, so a rebuild gives a
different sum for it alone.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - view
     - content
     - size and sum
   * - ``xdec.gds``
     - routed layout with the kit's cells, SRAM macros as empty cells
     - 159.75 MB, ``84c2c7f5c2d1bf3f``
   * - ``xdec.lef``
     - outline 336.42 x 170.37 um, 1,918 signal pins, the ``VDD`` and ``VSS`` straps on M8 as supply
       pins, obstructions on M1 to M7, M9 free
     - 0.29 MB, ``10da38b2b23a8eae``
   * - ``xdec_ss.lib``, ``xdec_tt.lib``, ``xdec_ff.lib``
     - timing models, functional mode, 1,918 pins and 4,064 arcs each, each written in a session of
       its own corner
     - 5.20, 5.30 and 5.18 MB; ``5b9a9c3c17a063ba``, ``8d5c6fcf9ec989e5``, ``61df324d51b6c8cc``
   * - ``xdec_ss.spef``, ``xdec_tt.spef``, ``xdec_ff.spef``
     - parasitics of the routed layout, 111,261 nets
     - 162.5 MB each; ``c115b3e907b7862e``, ``cd37677a5a2009af``, ``317fae1fd56e54d3``
   * - ``xdec.v``
     - routed netlist without taps, fillers and decaps, 108,273 instances
     - 14.32 MB, ``67027d5b87b41c9c``
   * - ``func.sdc``, ``shift.sdc``
     - constraints of both modes
     - 6,946 and 6,372 bytes; ``f33b886861a99430``, ``682b186399de41fb``
   * - ``doc/lane_report.rst``
     - every lane's skew, limit and margin at SS and FF
     - generated by ``scripts/lane_table.tcl``, in the repository

Known limitations
-----------------

From the design review table, the testbench guide and the pending list.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - finding
     - limitation
     - state at release
   * - 9, 28
     - The transmit window of 40 ps at the pins with 30 ps of setup and 8 ps of hold uncertainty. Each
       lane's state flops alternate direction and its ``XNOR2x2`` falls in about 37 ps and rises in
       about 19 ps at SS, so setup pairs a lane's slowest arc with the forwarded clock's fastest.
     - open: setup -15.1 ps at SS, -8.2 ps at TT, -5.2 ps at FF, hold -1.0 ps at SS; in the pending
       list
   * - 10
     - The receive lane skew of 50 ps.
     - closed: every receive lane within +-50 ps, -44.8 to +19.9 ps at SS and -33.0 to -5.1 ps
       at FF under derates, least margin 5.2 ps (``doc/lane_report.rst``)
   * - 14, 23
     - A receive link reset with a snoop response in the FIFOs or a snoop on the transmit lanes.
     - closed in the receive reset run of the bench and in the message model. The slice guarantees
       only the requests whose halves were at the pins 8 cycles before the reset, so the host needs
       its own way to tell which later requests arrived, and a request replayed after it was
       delivered is in neither model (specification, section Decisions from the protocol models)
   * - 24
     - Rule 3 compared 12-bit hashes, so host traffic to an aliasing line could deadlock the slice.
     - closed: rule 3 compares the exact line; bench alias write-back case and pipeline model
   * - 1, 2, 12, 13, 16, 19, 22
     - Each passed in the protocol models without a bench case.
     - closed: each has its directed bench case, and all pass
   * - 29, 30
     - ``tx_fwd_clk`` stops for a whole core reset; the forwarded clock's offset from the lanes holds
       only at the specification's 10 fF on every transmit pin.
     - closed by the interface and load rules; the design is unchanged

Figures that include the SRAM macros rest on their typical-only views and are estimates: every path
into or out of a macro, the minimum period of the timing models, the macro power and with it the
block's power and static drop.

Testbench limits
----------------

The testbench guide lists them. Two mutants of the sign-off mutant run survive: mutant 8 holds one
bit of the round-robin choice of the next response to stage, which only delays a response by a cycle
or more and which no port shows (argued in the guide, not proved), and mutant 17 inverts the clock of
one pending-tag gate, which ``make formal`` proves that no port can observe in functional mode
(commit ``c6bd205``, after the release run; the premise that the pending unit's inputs come from
rising-edge flops is checked on the RTL). The bench does not shift the scan
chains (the scan shift simulation does) and does not reach the saturation of the error counts. Where
the exact cycle is free, its checks use bounds.

Pending list
------------

``signoff/pending`` at the release holds one row, ``xdec:slack``: the transmit window in ``func``
with the figures above, its cause and the three launch stages tried (``runs/tx-window.rst``).

What was not checked
--------------------

* The SRAM macros were checked through their typical-only views, and the GDS holds them as empty
  cells. Their real layouts, DRC and LVS inside them, and their timing at SS and FF are the top level's.
* The parasitics come from the platform's one set of extraction rules, so every corner carries the
  same wires.
* No top-level design or routing was built. The read-back places eight copies, checks overlaps,
  approach and pin access, and times the block alone.
* The timing models describe functional mode only. Shift mode is timed with the netlist.
* The models' pin capacitances, pulse-width and minimum-period arcs and the reset pins' arcs were not
  compared with the block.
* The kit's technology LEF has no antenna rules, so antennas across the block's edge are not checked.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1: the ``STALL_SNOOP`` count at 0x009 and ``ID`` 0x5844_0402.
The change was made on the routed database of release 1.0, which stays as it is and is still what
``make signoff`` builds. The interface document (Register map) and the specification (ECO 1)
describe the change, ``eco/README.rst`` the build, and ``runs/006-eco1-layout.rst`` the layout runs.

Commit and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - ``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` and the view, comparison and
       failure targets below ran from a clean checkout of ``4098e96``, with an empty home
   * - RTL and testbench
     - the frozen RTL and testbench with ``eco/rtl.patch`` and ``eco/tb.patch``, applied to a copy of
       the project in ``build/eco1``
   * - layout
     - the release 1.0 layout, which the checkout built again (its DEF equal to release 1.0's), with
       141 cells added by ``flow/eco1.tcl``: 117 of patch logic, 4 buffers and 20 flops
   * - outline, pins
     - unchanged: die 336.42 x 170.37 um, 1,918 signal pins in the same places and order
   * - run record
     - ``runs/006-eco1-layout.rst``, the rows of ``xdec_eco1`` in ``runs/signoff.csv`` (written by
       ``signoff run --record``)

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - run
     - what it does
     - result
   * - ``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6``
     - the release layout, the patched copy and its synthesis, the ECO layout stage, the whole
       sign-off command in the copy (``signoff/xdec_eco1.toml``) and the project's own checks on the
       ECO layout with the sign-off parasitics
     - ``SIGNOFF OPEN``: 27 checks pass, slack is open (the transmit window), 6 do not apply;
       own checks 6 of 6; 2 h 33 min with both layouts, at 8 layout threads and 6 sign-off jobs
   * - ``make eco-eqcheck``, ``make eco-eqcheck-fail``
     - the patched RTL against its synthesis and that synthesis against the ECO netlist register by
       register, then one swapped patch gate
     - equivalent in both steps (56 s); the swapped gate ends NOT-EQUIVALENT, as it must
   * - ``make eco-lane-compare``
     - the lane reports of both layouts, each on wires extracted in its own session
     - equal line by line, all 203 lanes within their limits
   * - ``make eco-handoff`` (its three steps, run in the copy)
     - the views from the ECO layout, each model against the block at every port, and the read-back
     - every view written; largest model difference +0.74 ps (``rp0_hdr_valid``, late output at SS);
       read-back 5 of 5
   * - ``make eco-handoff-diff``
     - the views of release 1.0, built again in the same checkout, beside those of release 1.1
     - the abstracts are equal but for their comment line, which names the database; the 1.1 models
       differ from the 1.0 models by at most +0.50 ps (``rp0_data_credit``, hold at SS)
   * - ``make eco-bench-fail``
     - the patched testbench on the release RTL
     - the control run fails on ``ID`` and ``STALL_SNOOP`` (``ID reads 58440401``, ``STALL_SNOOP
       reads 0, expected 158 to 198``), and reset_all on ``ID``
   * - ``make ci``
     - as for release 1.0, with the patched copy's bench after the bench
     - 8 passed, 0 failed at ``20e6ec7`` (``.ci/run`` on a fresh clone, empty home) in 42 min, run
       with 3 sign-off jobs beside the release 1.1 run; the patched copy's bench took 247 s of it
   * - ``signoff run --release``
     - the release bars
     - not run, because the design is not signed off

The rebuilt release layout in that checkout has the same DEF as release 1.0 (SHA-256
``e3a728ac868ff444...``), and its abstract, SS model and netlist have release 1.0's sums, so
``make signoff`` still builds release 1.0 unchanged. The ECO stage gave the same DEF in the
checkout as in the working build (``0d84e551ad4c8d4e...``).

Verdict
-------

Release 1.1 is **not signed off**. The sign-off command ended::

    SIGNOFF OPEN xdec_eco1 (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

The slack group is open on the transmit window alone, at release 1.0's figures to the tenth of a
picosecond::

    fail output_setup/func/SS: -0.015112 ns (at least 0), u_tx.u_lane[23].rise_state$_SDFF_PP0_/QN to tx_data[23]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.001038 ns (at least 0), u_tx.u_lane[29].fall_state$_DFF_N_/QN to tx_data[29]; 3 of 1366 endpoints miss
    fail output_setup/func/TT: -0.008242 ns (at least 0), u_tx.u_lane[23].rise_state$_SDFF_PP0_/QN to tx_data[23]; 39 of 1366 endpoints miss
    fail output_setup/func/FF: -0.005223 ns (at least 0), u_tx.u_lane[23].fall_state$_DFF_N_/QN to tx_data[23]; 36 of 1366 endpoints miss

Every other path meets timing as in release 1.0: the worst other setup in ``func`` is +38.5 ps at SS
(``rp0_snp[32]``), the worst hold +8.5 ps at FF, and in ``shift`` the worst hold is +5.3 ps at FF
(``rp2_hdr_credit``, +4.8 ps in release 1.0). The frozen check passed 7 of 7 items against the
release 1.0 database (ports, pins, pin order, outline, placement and the clock tree with the 20 new
flops as its only new sinks): 141 cells added, 0 removed, 0 resized, 0 moved, 320 nets rerouted. The equivalence check proved the ECO netlist against the
resynthesized patched RTL, and the RTL check leaves only release 1.0's two points
(``u_ordering.tracker_used``) to random cycles out of 77,001. DRC (0 judged markers on 123 of 612
windows), LVS (0 opens, 0 shorts), routing, grid, static drop (VDD 1.71%, VSS 1.42%), power,
electrical, the testbench (12 runs, the ``STALL_SNOOP`` cases in the control run), coverage (100%),
mutants (28 of 30 and 20 of 20, the two release 1.0 survivors), the gate-level bench (24 of 24) and
crossings passed. The constraint audits (clocks, sdc, constrained, exceptions) passed, the clocks check with a clock-pin slew of 46.6 ps at TT and a ``core_clk`` port skew of 38.4 ps at SS (35.6 ps in release 1.0, against 50 ps), and the goals passed 9 of 9, the ECO's limits among them. Power is 112.7 mW at SS, 77.0 mW of it in the SRAMs (an estimate), as in release 1.0.

The project's own checks on the ECO layout with the sign-off parasitics passed 6 of 6: 32 chains
shift their patterns with the new flops in them, no control output is unknown after 6 reset sequences
in the patched RTL and the ECO netlist, all 203 lanes lie within their limits, ``core_clk`` skew is
56.1 ps and insertion 332.0 ps at SS (41.9 and 222.8 ps at FF, all as in release 1.0), SLVT is 6.4%
of the cells (6,900 of 108,402), and the supply wiring stays on M8 and below.

Views
-----

Written in the copy into ``build/eco1/build/handoff-eco/``, with the first 16 hex digits of each
file's SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - view
     - content
     - size and sum
   * - ``xdec.gds``
     - routed layout of release 1.1
     - 160.07 MB, ``93ceb5560ba8a2fb``
   * - ``xdec.lef``
     - equal to release 1.0's but for the comment line that names the database
     - 0.29 MB, ``da57e9d5f22ce6f1``
   * - ``xdec_ss.lib``, ``xdec_tt.lib``, ``xdec_ff.lib``
     - timing models, 1,918 pins and 4,064 arcs each, each written in a session of its own corner
     - 5.20, 5.30 and 5.18 MB; ``2aca90143a856c03``, ``309b7f9472aa6255``, ``c4da244802cc3429``
   * - ``xdec_ss.spef``, ``xdec_tt.spef``, ``xdec_ff.spef``
     - parasitics of the routed layout, 111,402 nets
     - 162.9 MB each; ``d0cd621770621830``, ``70f75323823b38d5``, ``8898a82b9ec48654``
   * - ``xdec.v``
     - routed netlist without taps, fillers and decaps, 108,414 instances
     - 14.34 MB, ``292a61cdb93cec07``
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of release 1.0, unchanged
     - ``f33b886861a99430``, ``682b186399de41fb``

What changed for integration
----------------------------

Only the registers: ``STALL_SNOOP`` at 0x009 and the ``ID`` low byte. The ports, pins, outline,
supply straps, obstructions and constraints are those of release 1.0, so a top level built on the 1.0
abstract takes the 1.1 block as it is. Swap the GDS, netlist, timing models and parasitics. The models
move by at most 0.50 ps at any port, and the transmit window is the same.

Known limitations
-----------------

Release 1.0's limitations hold, the transmit window with its figures. For the change:

* The count is the narrower one of the specification (ECO 1): a cycle in which a held head also
  lacks header credits or waits behind a response does not count.
* The bench checks the count within the interface's windows. A read or clear takes about 40 cycles
  from ``cfg_req`` to ``cfg_ack``, and the stall cycles in that window are free, so the delay of two
  edges from a stall to the count is not seen at the ports.
* The ECO added base-layer cells. The block has no spare cells, so a later change needs a new base
  or another base-layer ECO.
* Mutant 25 of a second mutant draw (seed 2; port 2's hash compare bit 3 stuck at 0) survives the
  patched bench, as do mutants 4, 7 and 23 of that draw, all in release 1.0 logic. Mutant 25 appears
  to remove only an alias's one-cycle wait, which the interface allows; this is argued from the
  ports, not proved. The argument was wrong: the mutant drops a rule 3 hold in one tracker entry of
  port 2 for lines whose hash has bit 3 set, and release 2.0's ordering run catches it (section
  Release 2.0). The draw that sign-off makes leaves mutants 8 and 17, as for release 1.0, and
  in that second draw the one mutant in the new logic (port 2's stall flag inverted) was caught.

Pending list
------------

``signoff/pending`` holds ``xdec_eco1:slack`` beside ``xdec:slack``, the same transmit window, left
as it was.

What was not checked
--------------------

Release 1.0's list holds. Also:

* Shift-mode timing of the new scan paths was judged by the sign-off command alone, since the ECO
  stage times the touched ends in ``func``.
* The second mutant draw (seed 2) ran on the patched copy's bench while the stall cases were still a
  run of their own, before they moved into the control run. The draw that sign-off makes ran on the
  final bench.

Release 2.0
===========

Release 2.0 is the next base of the block: the function of release 1.1, laid out again on all layers
by the same flow from sources that hold ECO 1, with a metal revision in ``ID`` (0x5844_0410) and
1,020 spare cells, so that the change after it can be made in the metal layers alone. Its outline,
pins, pin order, supply straps and obstructions are release 1.0's. Two stages on the routed layout
repair one scan-shift hold end and trim eight transmit lanes' cells. The specification (section
Release 2.0) describes the change, ``runs/007-release-2.0-layout.rst`` the layout runs that decided
it, ``runs/009-release-2.0-routed-stages.rst`` the two routed-layout stages and
``runs/008-release-2.0-signoff.rst`` the release runs.

Commit and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` ran from a clean checkout of
       ``8654770`` with an empty home, and ``make handoff``, ``make handoff-compare``,
       ``make handoff-check`` and ``make handoff-diff`` in the same checkout beside it. After the
       testbench change, the same command ran from a clean checkout of ``31678da``, the run of
       record, and built the same layout
   * - RTL and testbench
     - release 1.0's RTL with ECO 1 and the revision scheme merged (``9efb3ed``), and its testbench
       with the ECO 1 cases and the four mutant cases (``0541e62``)
   * - layout
     - built by ``make signoff`` in that checkout, with the spare stage, every pin from release 1.0's
       layout, the shift hold repair and the transmit trim on the routed layout; its DEF
       (``ab29dd39a6fd4869``) equals the working tree's at ``8654770`` and at ``a60102b``, and the
       one that the run of ``31678da`` built
   * - outline and pins
     - die 336.42 x 170.37 um, core 332.10 x 166.05 um; every pin where release 1.0 has it
       (``flow/pin_places.txt``, generated from release 1.0's layout); 52.7% starting utilization from
       the scan netlist without the spares, which add 141.3 um2 (0.26% of the core)
   * - run record
     - ``runs/008-release-2.0-signoff.rst``, the rows of ``xdec`` in ``runs/signoff.csv`` (written by
       ``signoff run --record``)

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - run
     - what it does
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6``
     - synthesis, the layout with the spare stage, release 1.0's pins and the two routed-layout stages,
       the whole sign-off command in both modes and the project's own checks on the sign-off parasitics
     - ``SIGNOFF OPEN``: slack open (38 of 42 items, the transmit window alone), 26 other checks
       passed; own checks 7 of 7; 2 h 35 min in all, 2 h 27 min of it in the sign-off command
   * - the same at ``31678da``, after the testbench change
     - the same, with the testbench that runs in 23.9 s
     - the same layout (DEF ``ab29dd39a6fd4869``) and verdict, the same slack figures; bench 19 of 19
       items with 23.9 s of runs, gatesim 24 of 24, mutants with survivors 8 and 17; own checks 7 of
       7; 2 h 22 min in all
   * - ``make handoff``, ``make handoff-compare``, ``make handoff-check``
     - the views, each model against the block at every port, and the read-back
     - every view written; largest model difference +1.33 ps (``cfg_rdata[24]``, late output at SS);
       read-back 5 of 5; 28 min beside the sign-off run
   * - ``make handoff-diff`` against release 1.1's views
     - the abstracts without their comment lines, and the models at every port and corner
     - the abstracts are equal (15,408 lines); the largest model difference is +274.3 ps
       (``cfg_rdata[20]``, late output at SS)
   * - ``make lane-compare``
     - the lane report beside release 1.0's recorded one, lane by lane
     - every lane within its limit; receive centres moved -2.8 to +6.1 ps, transmit -6.1 to +10.1 ps; least margins 4.0 and 7.8 ps (``runs/lanes/``)
   * - ``make release-1.0``, ``make release-1.1`` (at ``06b87d8`` and ``57da542``)
     - the earlier releases from the commits of their release runs
     - release 1.0's DEF ``e3a728ac...`` in both, and release 1.1's ECO layout ``0d84e551...``
   * - ``make equivalence-layout`` on the routed netlist
     - the free spares taken out of the routed netlist, which is then proved equal to the synthesized
       one register by register (at ``a60102b``, on the same layout)
     - 918 gates, 102 flops and 102 ties taken out; EQUIVALENT in 11 s
   * - a stepped metal revision, by hand in a scratch copy
     - the routed netlist with bit 0's read logic moved from the low tie to the high tie, against the
       RTL with metal revision 1, through synthesis and ``make eqcheck``
     - equal to the RTL that reads 0x5844_0411; the routed netlist as built is NOT-EQUIVALENT to it
   * - ``make equivalence-spare-fault``, ``make spare-report-fail``, ``make lane-compare-fail``
     - the project's new checks on bad inputs
     - each bad input detected
   * - ``make ci``
     - proofs, then bench, coverage and mutants, beside synthesis, placement and its check, then the
       early run beside equivalence
     - 7 passed, 0 failed at ``5bdf838`` (``.ci/run`` on a fresh clone, empty home) in 17 min, at
       ``31678da`` in 17 min beside the release run, and at ``626d2f5`` in 19 min; from ``8654770`` to ``57da542`` CI left out the
       mutant draw and the early run (6 steps, 10 min)
   * - ``make routed-stages-fail``
     - the shift hold stage and the transmit trim on bad inputs
     - both stop (``runs/009-release-2.0-routed-stages.rst``)
   * - ``signoff run --release``
     - the release bars
     - not run, because the design is not signed off

Verdict
-------

Release 2.0 is **not signed off**. The release run of ``31678da`` ended ``SIGNOFF OPEN`` with the
slack check open on the transmit window alone, as the run of ``8654770`` did on the same layout::

    fail output_setup/func/SS: -0.013166 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.000207 ns (at least 0), u_tx.u_lane[9].fall_state$_DFF_N_/QN to tx_data[9]; 1 of 1366 endpoints miss
    fail output_setup/func/TT: -0.007277 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 41 of 1366 endpoints miss
    fail output_setup/func/FF: -0.004447 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 39 of 1366 endpoints miss

Each figure is better than release 1.0's (setup -15.1, -8.2 and -5.2 ps, hold -1.0 ps). The window
stands under the pending row ``xdec:slack`` with its cause. Size, placement, structure, design, grid,
equiv, crossings, lvs, macros, coverage, bench, rtl, power, parasitics, electrical, corners, routing,
ir (VDD 1.71%, VSS 1.43%), gatesim, drc, mutants, clocks, sdc, constrained, exceptions and goals
passed. The project's own checks passed 7 of 7 in the same run. The earlier run of ``dcbaa20``, whose
window was worse than release 1.0's and which missed one shift hold end, is kept in
``runs/008-release-2.0-signoff.rst``.

Views
-----

Written into ``build/handoff/`` of the checkout of ``8654770``, with the first 16 hex digits of each
file's SHA-256. The run of ``31678da`` built the same layout, whose GDS differs from this one only in
its date fields.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - view
     - content
     - size and sum
   * - ``xdec.gds``
     - routed layout of release 2.0
     - 166.71 MB, ``f79a4b44c2c1eb15``
   * - ``xdec.lef``
     - equal to release 1.1's (and 1.0's) but for the comment line that names the database
     - 0.29 MB, ``10da38b2b23a8eae``
   * - ``xdec_ss.lib``, ``xdec_tt.lib``, ``xdec_ff.lib``
     - timing models, 1,918 pins and 4,064 arcs each, each written in a session of its own corner
     - 5.15, 5.29 and 5.17 MB; ``ad583ddf8ecb4478``, ``cfc52377fac21a70``, ``cdf04a2f3892a022``
   * - ``xdec_ss.spef``, ``xdec_tt.spef``, ``xdec_ff.spef``
     - parasitics of the routed layout, 112,515 nets
     - 164.45 MB each; ``b5f59eb5b227f310``, ``f66a68a572ecf90a``, ``17d70c9899878fb9``
   * - ``xdec.v``
     - routed netlist without taps, fillers and decaps, 110,498 instances, the spares included
     - 14.59 MB, ``2db0e7cf7f079017``
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of release 1.0, unchanged
     - ``f33b886861a99430``, ``682b186399de41fb``
   * - ``spares/spares.csv``
     - every spare cell with its cluster, kind, master, place and whether it is free, for the next
       change's script
     - in the repository, generated by ``scripts/spare_report.py``

What changed for integration
----------------------------

The integration notes (section Release 2.0) give it: ``ID`` reads 0x5844_0410, and the spares change
no port, budget, constraint or the abstract. Swap the GDS, netlist, timing models and parasitics and
time the top level again with them, since a new layout moves every port's timing (up to +274.3 ps at
a control output and +94.8 ps at a root-port output against release 1.1's models), and take the
lane skews from the release 2.0 lane report.

Known limitations
-----------------

* The transmit window stays open, at setup -13.2 ps at SS (41 pins), -7.3 ps at TT and -4.4 ps at FF
  and hold -0.2 ps at SS (1 pin). The trim stage on the routed layout reached these figures by giving
  eight lanes another port buffer or falling-edge flop size, so the lanes are no longer built alike.
  It judges SS alone, and its hold floor of 0 ps lies inside the 1.4 ps between the flow's
  extraction and sign-off's, which left lane 9 at -0.2 ps of hold where it had +7.2 ps. Its flop
  swaps route the lanes' shared clock leaf again, which moved the other lanes by up to 1 ps, and no
  stage times shift mode after it (sign-off does: +6.0 ps of hold at FF)
  (``runs/009-release-2.0-routed-stages.rst``).
* Clock insertion of ``core_clk`` at SS is 319.0 ps against its 350 ps limit.
* A complement stand-in costs a spare inverter, and the far kinds of ECO 1's cells (AO21, flops)
  lie up to 107.0 um from their spares, so a change of ECO 1's size and place would need long wires.
* The spare flops are not kept, so repair may resize them (99 of 102 are ``SDFHx1`` in RVT); the
  inventory gives each one's master as built.
* A metal-only change that turns a spare flop into a register must rename it to its register's name,
  or the register-paired equivalence step refuses it.
* Shift-mode setup pairing exceptions, the host's replay near a receive link reset, and review
  findings 28, 29 and 30 stand as in release 1.0.
* The abstract obstructs M1 to M7 and takes the M8 straps as supply pins, with M9 free; no top-level
  router was tried on it.
* SS and FF parasitics come from one set of RC rules, and the SRAM views are typical only, so the
  macro paths, power and IR drop are estimates.
* CI takes 17 to 19 min, most of it in the early run's two constraint audits, which run one after
  the other.

Pending list
------------

``signoff/pending`` holds only ``xdec:slack``, the transmit window, with release 2.0's figures.

What was not checked
--------------------

* No top-level router or flat top-level timing was run on the release 2.0 views.
* The release bars (``signoff run --release``) were not run.
* The coverage report's distances are Manhattan distances between cell centres; no ECO was routed
  on the spares.
* The stepped metal revision was proved on a netlist edit, not on a rerouted layout.

Release 2.1
===========

Release 2.1 is ECO 2 on release 2.0: ``CONTROL.MISS_FIRST``, with which ``MISS_ADDR_LO`` and
``MISS_ADDR_HI`` keep the first miss of a count instead of the last, and metal revision 1, so ``ID``
reads 0x5844_0411. It is made in the metal layers alone on the routed database of release 2.0, from
ten spares of one cluster and one metal revision tie, and nothing of release 2.0 is added, removed,
moved or resized. The interface (section Register map) and the specification (section ECO 2)
describe the change, ``runs/011-eco2-layout.rst`` the layout stage and ``runs/012-release-2.1-signoff.rst``
the release run.

Commit and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=5`` ran from a clean checkout of
       ``71d93bb`` with an empty home, and the ECO 2 targets below in the same checkout beside it
   * - RTL and testbench
     - release 2.0's, with ``eco/rtl.patch`` and ``eco/tb.patch`` applied to a copy in
       ``build/eco2``
   * - base layout
     - release 2.0, rebuilt by the same run; its DEF equals the recorded one (``ab29dd39a6fd4869``),
       and so does the DEF that the ECO stage wrote from the database it loaded
   * - layout
     - the ECO 2 stage (``flow/eco2.tcl``) on it, DEF ``9674f2c643a68442``, equal to the working tree's
   * - used spares
     - cluster 48 at (256.6, 137.0) um: both flops, ``nor2`` x2, ``ao33``, ``oa211``, ``oa33``,
       ``inv``, ``and5``, ``or5``; farthest load 22.3 um (the ``or5`` to ``rdata_core[1]``)
   * - run record
     - ``runs/012-release-2.1-signoff.rst``, the rows of ``xdec_eco2`` in ``runs/signoff.csv``

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - run
     - what it does
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=5``
     - synthesis and the release 2.0 layout, the patched copy and its synthesis, the ECO 2 stage, then
       the whole sign-off of ``xdec`` and of ``xdec_eco2`` side by side, and the project's own checks
       on both layouts
     - ``SIGNOFF OPEN`` for both: ``xdec`` 26 passed and ``xdec_eco2`` 27 passed (frozen and the
       ECO's goals among them), slack open on the transmit window alone in each; own checks 7 of 7
       on each layout; the two sign-off runs took 3 h 2 min side by side, and the whole target
       about 3 h 20 min
   * - ``make eco2-eqcheck``
     - the patched RTL against its synthesis, then that synthesis against the 2.1 routed netlist
       register by register, with the list of used spares
     - both EQUIVALENT (the second step in 16 s); 10 listed spares kept and the two flops paired as
       ``u_cfg.miss_first`` and ``u_cfg.miss_counted``
   * - ``make eco2-eqcheck-fail``, ``make eco2-spare-refusal``
     - the used AND5 made an OR5; the two flops' registers swapped in the list; an unlisted spare gate
       and an unlisted tie put to use
     - NOT-EQUIVALENT twice (at ``rdata_core[1]`` and ``miss_first``); both unlisted spares refused by
       name
   * - ``make eco2-lane-compare``
     - the lane reports of 2.0 and 2.1, each timed in its own session
     - equal, 205 lines
   * - the patched copy's ``make handoff``, ``handoff-compare`` and ``handoff-check``, then ``make
       eco2-handoff-diff``
     - the 2.1 views, each model against the block, the read-back, and the views of both releases side
       by side
     - every view written; each model within +1.33 ps of the block (``cfg_rdata[24]``, late output at
       SS); read-back 5 of 5; the abstract equals 2.0's but for its comment lines (15,408 lines), both
       modes' constraints are the same files, and the models lie within 0.02 ps of 2.0's at every port
       and corner (largest ``tx_data[23]``, late output at TT)
   * - ``make eco2-spare-report``
     - the spare inventory and report of the 2.1 layout
     - 1,010 spares free and the 10 used ones marked with their roles; every one of ECO 1's 141 cells
       still has a free stand-in (worst 107.0 um); the ties read metal revision 1
   * - ``make eco2-bench-fail`` (working tree at ``71d93bb``)
     - the patched bench on the release 2.0 RTL, then on the release 2.0 RTL with only the metal
       revision stepped to 1
     - the control run fails on ``ID reads 58440410``, and in the second copy on the ``MISS_FIRST``
       cases (``CONTROL reads 00000001, expected 00000003``, ``MISS_ADDR_LO`` of a later miss)
   * - ``make formal``, ``make formal-fail`` (working tree at ``ba216ad``)
     - the proofs of mutant 17 and the new proofs for mutant 8, and each on a bad input
     - 6 proofs, 2 covers and the input cone pass; 7 bad inputs detected
   * - ``make ci``
     - the proofs, bench, coverage, mutants and the patched copy's bench, beside synthesis, placement,
       its check, the early run and equivalence
     - 8 passed, 0 failed at ``550dbec`` (``.ci/run`` on a fresh clone, empty home) in 22.5 min
       (1,350 s), beside the release run's constraint audits; the early run (1,185 s) is the long pole,
       and ``eco2-bench`` took 345 s after the bench, coverage and mutants (617 s); 8 passed in 22.4 min (1,342 s) at
       ``ff07ff7`` on an idle machine, 2.4 min over the 20-minute aim

Verdict
-------

Release 2.1 is **not signed off**. The run of ``xdec_eco2`` ended ``SIGNOFF OPEN`` with the slack
check open on the transmit window alone, at release 2.0's figures exactly::

    fail output_setup/func/SS: -0.013166 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.000207 ns (at least 0), u_tx.u_lane[9].fall_state$_DFF_N_/QN to tx_data[9]; 1 of 1366 endpoints miss
    fail output_setup/func/TT: -0.007277 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 41 of 1366 endpoints miss
    fail output_setup/func/FF: -0.004447 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 39 of 1366 endpoints miss

The window stands under the pending row ``xdec_eco2:slack``. Every other check passed, 27 in all:
frozen (7 of 7), goals (10 of 10: cells added, removed, moved and resized 0, nets rerouted 22 against
50, and the specification's throughput, latency and die area), size, placement, structure, design,
grid, equiv (6 of 6, against the resynthesized patched RTL), rtl (7 of 7, against the patched RTL),
crossings, lvs, macros, coverage, bench (19 of 19), mutants (28 of 30 and 20 of 20, survivors 8 and
17), gatesim (24 of 24 on the 2.1 netlist), power (112.8 mW, the SRAMs' share an estimate),
parasitics, electrical, corners, routing, ir (VDD 1.71%, VSS 1.43%), drc (0 judged markers on 123 of
612 windows), clocks, sdc, constrained and exceptions. The project's own checks passed 7 of 7 on the
2.1 layout with this run's parasitics: every one of the 32 chains shifts its pattern, no control
output is unknown after any reset, all 203 lanes lie within their limits, ``core_clk`` skew is 40.0
ps at SS and 33.6 ps at FF and its insertion 319.0 and 218.0 ps, SLVT is 5.5%, the supply wiring
stays on M8 and below, and the spare report passes with the used spares marked.

In the same run release 2.0 (``xdec``) ended ``SIGNOFF OPEN`` with the same four failed items and 26
checks passed, and its own checks passed 7 of 7 with the same clock and SLVT figures.

Views
-----

Written into ``build/eco2/build/handoff-eco/`` of the release checkout, with the first 16 hex digits
of each file's SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - view
     - content
     - size and sum
   * - ``xdec.gds``
     - routed layout of release 2.1
     - 166.72 MB, ``d3d06608b75691f9``
   * - ``xdec.lef``
     - equal to release 2.0's but for the comment line that names the database
     - 0.29 MB, ``da57e9d5f22ce6f1``
   * - ``xdec_ss.lib``, ``xdec_tt.lib``, ``xdec_ff.lib``
     - timing models, each written in a session of its own corner; within 0.02 ps of release 2.0's
       at every port and corner
     - 5.15, 5.29 and 5.17 MB; ``1daa32f450050710``, ``d1afdc76ecf68f4a``, ``c7c3453ceb45eb5e``
   * - ``xdec_ss.spef``, ``xdec_tt.spef``, ``xdec_ff.spef``
     - parasitics of the routed layout, 112,523 nets (8 more than release 2.0, the ECO's new nets)
     - 164.46 MB each; ``c6c3b567df49aec1``, ``3b1812bc26d4515b``, ``a5dc00da961f9b5b``
   * - ``xdec.v``
     - routed netlist without taps, fillers and decaps, 110,498 instances, the spares included
     - 14.59 MB, ``037514c14c326006``
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of release 2.0, the same files
     - ``f33b886861a99430``, ``682b186399de41fb``
   * - ``spares/spares.csv``, ``spares/spares.rpt``
     - every spare cell with its cluster, kind, master, place, whether it is free and, for the 10
       used ones, its role
     - in the repository, generated by ``scripts/spare_report.py``

What changed for integration
----------------------------

The integration notes (section Release 2.1) give it: ``ID`` reads 0x5844_0411 and ``CONTROL`` bit 1
is ``MISS_FIRST``, which resets to 0, and nothing else at the ports changed. Swap the GDS, netlist,
timing models and parasitics, and keep the top level of release 2.0, whose constraints, abstract and
lane skews stand.

Known limitations
-----------------

* The transmit window stays open at release 2.0's figures, for release 2.0's cause.
* The shift-mode hold end at ``rp0_data_credit`` has +5.5 ps at FF, against release 2.0's +6.0 ps.
  The path is release 2.0's; its budget counts from the earliest ``core_clk`` register, which moved
  by 0.5 ps, with the clock nets' extracted loads changed by a few attofarads near the rerouted nets.
  The worst other setup moved the other way, from +28.8 to +30.0 ps at ``rp1_snp[8]``, not traced.
* The bench checks a ``CONTROL`` write or a clear against a miss only through what the ports show,
  and the interface leaves about 40 cycles free around each, so the exact core cycle of the rule is
  proved by equivalence with the RTL patch, not by the bench. ``ERR_PROTOCOL`` and ``ERR_STALE_RSP``
  are not swept across their clearing write (design review, finding 79).
* The ECO stage times the changed logic in functional mode only; shift mode is timed by sign-off and
  by ``make eco2-paths``.
* Mutants 8 and 17 survive the sign-off draw as before. Mutant 8 only delays a response by a cycle,
  which the interface leaves free, and ``make formal`` now proves that the staging choice with it
  still grants every waiting port within four cycles with the content and order unchanged (testbench
  guide, section Limits of the bench).
* Cluster 48 keeps three inverters, a buffer, two NAND2s, an AOI221, an OA211, an XOR2 and an
  XNOR2 and no free flop, so a later change near the control unit must reach to clusters 47 or 49.
* The release 2.0 limitations stand: the trim stage's weaknesses, ``core_clk`` insertion within 31 ps
  of its limit, typical-only SRAM views and one RC rule set (figures that include the SRAMs are
  estimates), and no top-level router tried on the abstract.

Pending list
------------

``signoff/pending`` holds ``xdec:slack`` and ``xdec_eco2:slack``, the transmit window of each release
with release 2.0's figures and cause.

What was not checked
--------------------

* No top-level router or flat top-level timing was run on the release 2.1 views.
* The release bars (``signoff run --release``) were not run.
* The bench does not reach a ``CONTROL`` write and a miss in one core cycle on purpose; the sweep
  lands near it by the forwarded clocks' phase.

Release 3.0
===========

Release 3.0 is a new base: the RTL of release 2.1 with four faults mended, laid out again on all
layers with release 1.0's outline and pins and release 2.0's spare clusters, and ``ID`` 0x5844_0420
(base revision 2, metal revision 0). The faults were found by reading release 2.1 against the
requirements, the interface and the specification (design review, findings 81 to 84): transmit pins
high for one more phase after a core reset asserted in the high phase, a control access repeated
across a core reset, an unconflicted snoop taking 8 or 9 cycles behind snoops held by rule 1, and the
receive link reset's asynchronous assertion reaching registers that it keeps.
``runs/013-release-3.0.rst`` records the faults' tests and the first layout runs, and
``runs/014-transmit-balance.rst`` the layout of record and its release run. Placement keeps room
beside each transmit port buffer, and a balance stage on the routed layout gives each transmit lane
the port buffer that leaves it the most slack in the window (specification, section Transmit).

Commit and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` ran from a clean checkout of
       ``fe4663c`` with an empty home; later commits change documents, records and generated
       reports
   * - RTL and testbench
     - ``rtl/`` and ``tb/`` at that commit, with ECO 1 and ECO 2 in the sources and the new cases of
       the ``reset_core`` and ``latency`` runs
   * - layout
     - DEF ``46e9f5c2c4228c71``, the same in the release checkout and in the working tree, at 6 and
       8 threads
   * - run record
     - ``runs/014-transmit-balance.rst``, the rows of ``xdec`` in ``runs/signoff.csv``

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - run
     - what it does
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6``
     - synthesis and layout to GDS, the whole sign-off, then the project's own checks on the
       sign-off parasitics
     - ``SIGNOFF OPEN``, 26 passed, slack open on the transmit window's setup alone (39 of 42
       items); own checks 8 of 8; the sign-off took 1 h 20 min (4,820 s) beside other runs and the
       whole target 1 h 30 min
   * - ``signoff run --only lock,design,bench,coverage,mutants`` (working tree at ``8392ee9``), and
       the same with ``--seed 2``
     - the bench with the new cases, coverage and the mutant draw, before the release run
     - bench 19 of 19, coverage 3 of 3, mutants 28 of 30 and 20 of 20 (survivors 8 and 16); the seed
       2 draw 30 of 30 and 20 of 20
   * - the bench of the release 2.1 RTL with the new cases (branch of ``18c8dd8``)
     - the new cases on the faults' RTL
     - the three high-phase core resets, 5 of the 12 control reads and 24 of the 256 latency rounds
       fail; every other case passes
   * - ``make reset-check`` on release 2.1 and on release 3.0
     - each reset synchronizer's output tied to 1 in synthesis, every register it reaches judged
     - release 2.1: 1,809 register bits that the link reset reaches and keeps, named; release 3.0:
       7,161 bits judged for 6 resets, none unlisted, in 23 s
   * - ``make handoff``, ``handoff-compare``, ``handoff-check`` (working tree at ``37f9f27``)
     - the views of the release layout, each model against the block, the read-back
     - every view written; each model within +1.03 ps of the block (``cfg_rdata[25]``, late output
       at SS); read-back 5 of 5
   * - ``make release-2.1`` (working tree at ``37f9f27``), that commit's ``make eco2-handoff``, then
       ``make handoff-diff``
     - releases 2.0 and 2.1 from commit ``10cd372``, their views, and the views of 2.1 and 3.0 side by
       side
     - both recorded DEFs (``ab29dd39...``, ``9674f2c6...``) in 7 min 32 s; the abstract equals 2.1's
       but for its comment lines (15,408 lines); the models moved by up to -271.9 ps
       (``cfg_wdata[12]``, setup at SS)
   * - ``make routed-stages-fail`` (working tree at ``7297f9c``)
     - the shift stage without its repair, the balance choosing each lane's worst buffer and undoing
       none, the trim with a -9 ps setup floor and a 0.1 ps allowance, and the slew stage without its
       buffers at half the slew limit
     - all four stop as they must (73 ends under the margin; 6 and 8 lanes or figures worse; 821
       input pins still over 160.0 ps)
   * - ``make ci``
     - the proofs, bench, coverage and mutants, beside synthesis, placement, its check, the early
       run and equivalence
     - 7 passed, 0 failed at ``e362af3`` (``.ci/run`` on a fresh clone, empty home) in 12.0 min
       (720 s), at ``fd6a5cd`` in 10.5 min (627 s), and at ``37f9f27``, with the new placement, in
       14.4 min (865 s): proofs 207 s, then bench, coverage and mutants 631 s, beside synthesis
       16 s, placement 74 s, its check 0 s, the early run 775 s and equivalence 35 s

Verdict
-------

Release 3.0 is **not signed off**. The run ended ``SIGNOFF OPEN`` with the slack check open on the
transmit window alone::

    fail output_setup/func/SS: -0.012312 ns (at least 0), u_tx.u_lane[6].rise_state$_DFF_P_/QN to tx_data[6]; 41 of 1366 endpoints miss
    fail output_setup/func/TT: -0.0064 ns (at least 0), u_tx.u_lane[6].rise_state$_DFF_P_/QN to tx_data[6]; 41 of 1366 endpoints miss
    fail output_setup/func/FF: -0.003638 ns (at least 0), u_tx.u_lane[36].rise_state$_DFF_P_/QN to tx_data[36]; 38 of 1366 endpoints miss

Transmit hold passed at every corner (+0.3 ps at SS, ``tx_data[19]``). The window stands under the
pending row ``xdec:slack``. Every other check passed, 26 in all: size
(88,760 cells without buffers and ties, 100,000 planned), placement, structure, design, grid, equiv
(6 of 6), rtl (7 of 7; 3 of 77,130 points, ``u_ordering.tracker_used[3:1]``, rest on 20,000 random
cycles), crossings (8 of 8), lvs (7 of 7), macros, coverage, bench (19 of 19), electrical (13 of 13),
parasitics, corners, power (113.9 mW, 77.0 mW of it in the SRAMs, an estimate), routing (0 opens, 0
shorts, 0 violations), ir (VDD 1.71%, VSS 1.44%), gatesim (24 of 24), drc (0 judged markers on 123 of
612 windows), mutants (28 of 30 and 20 of 20, survivors 8 and 16), exceptions, clocks (13 of 13: slew
46.1 ps at TT, ``core_clk`` port skew 15.5 ps at SS), constrained, sdc and goals. The worst other
setup is +27.1 ps at SS (``rp2_snp[45]``), functional hold +9.9 ps at FF and shift hold +2.6 ps at FF
(``rp1_snp[44]``).

The project's own checks passed 8 of 8 on the sign-off parasitics: every one of the 32 chains shifts
its pattern, no control output is unknown after any reset (RTL and routed netlist), all 203 lanes lie
within their limits (least margin 4.4 ps receive and 8.3 ps transmit), ``core_clk`` skew is 30.2 ps
at SS and 22.1 ps at FF and its insertion 309.7 and 209.7 ps, SLVT is 6.8%, the supply wiring stays
on M8 and below, the spare report passes, and the reset check judges 7,161 register bits for six
resets with none unlisted.

Views
-----

Written into ``build/handoff/`` of the working tree on the release layout, with the first 16 hex
digits of each file's SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - view
     - content
     - size and sum
   * - ``xdec.gds``
     - routed layout of release 3.0
     - 162.41 MB, ``c357745b2c198e70``
   * - ``xdec.lef``
     - equal to release 2.1's but for its comment lines
     - 0.29 MB, ``10da38b2b23a8eae``
   * - ``xdec_ss.lib``, ``xdec_tt.lib``, ``xdec_ff.lib``
     - timing models, each written in a session of its own corner
     - 5.14, 5.27 and 5.14 MB; ``5bd9cd8188cb9ba3``, ``7a700b39608352ea``, ``ad6eccf94cb7e51f``
   * - ``xdec_ss.spef``, ``xdec_tt.spef``, ``xdec_ff.spef``
     - parasitics of the routed layout, 113,017 nets
     - 166.71 MB each; ``8871644de47535db``, ``2be1fa9c69c0a1b3``, ``6b5b3f0cdc5f28e9``
   * - ``xdec.v``
     - routed netlist without taps, fillers and decaps, 111,001 instances, the spares included
     - 14.63 MB, ``f557209eda8c0133``
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of releases 2.0 and 2.1, the same files
     - ``f33b886861a99430``, ``682b186399de41fb``
   * - ``spares/spares.csv``, ``spares/spares.rpt``
     - every spare cell with its cluster, kind, master and place, all free
     - in the repository, generated by ``scripts/spare_report.py``

What changed for integration
----------------------------

The pins, outline, abstract and constraints are those of release 2.1. ``ID`` reads 0x5844_0420. The
timing models moved with the new layout (up to -271.9 ps at ``cfg_wdata[12]``, setup at SS;
root-port inputs need up to 47.7 ps more setup at SS), so the top level must be timed again with the
new views. At the ports the behaviour changed where the faults were: the transmit pins stay 0 through
every core reset; a core reset no longer repeats a control access or drops its acknowledge; snoops
held by rule 1 no longer delay an unconflicted snoop beyond 7 cycles, and a held snoop leaves 2 to 5
cycles after its counts reach zero; and frames up to the fourth ``core_clk`` edge after a receive link
reset input falls may still carry credits or a snoop, which the host drops (interface, section
Resets).

Known limitations
-----------------

* The transmit window stays open on setup: -12.3 ps at SS, -6.4 ps at TT, -3.6 ps at FF; its hold
  is met (+0.3 ps at SS).
* Shift hold at FF is met by 2.6 ps (``rp1_snp[44]``), the smallest margin of the release.
* A core reset that reaches the transmit stage within a setup window of a falling edge can still give
  one lane one more high phase, and from an unknown start a reset asserted in the high phase leaves
  the lanes' flop pairs unknown to a four-state simulation (design review, finding 85).
* A control access that starts in the first two or three cycles of a core reset is carried out in the
  reset (finding 86).
* Mutants 8 and 16 survive the sign-off draw (16 was 17 in releases 2.0 and 2.1). ``make formal``
  bounds mutant 8 and proves mutant 16 unobservable in functional mode.
* The release 2.0 limitations stand: typical-only SRAM views and one RC rule set (figures that include
  the SRAMs are estimates), and no top-level router tried on the abstract.

Pending list
------------

``signoff/pending`` holds ``xdec:slack``, the transmit window with release 3.0's figures and cause.
The row for release 2.1's ECO configuration went with the ECO 2 targets, which the build no longer
runs.

What was not checked
--------------------

* No top-level router or flat top-level timing was run on the release 3.0 views.
* The release bars (``signoff run --release``) were not run.
