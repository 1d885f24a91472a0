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
