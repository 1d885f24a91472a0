Release 2.0 sign-off
====================

Three whole runs of ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` were started in fresh
checkouts with empty build folders and an empty home, the layout on 8 threads and the sign-off
command on 6 jobs. The third, of commit ``8654770``, is the release run.

First run: commit ``4445fec``
-----------------------------

Its layout had the pins that the pin placer gave the new netlist, and the views comparison that ran
beside it found 1,601 of the 1,918 signal pins away from release 1.0's places, so the abstract was
not release 1.1's. The run was stopped after 17 checks had passed (size, placement, structure,
design, grid, crossings, lvs, macros, corners, coverage, bench, equiv, routing, rtl, power, parasitics
and ir), and commit ``dcbaa20`` takes every pin from release 1.0's layout
(``runs/007-release-2.0-layout.rst``). Those passes are of a layout that was not released.

Second run: commit ``dcbaa20``
------------------------------

Synthesis and layout took 9 min, and the layout's DEF (SHA-256 ``8247d3a024cee50c``) equals the one
built in the working tree from the same commit. The sign-off command's checks began 9 min in; the constraint audits were still running 2 h 15 min in, when this record was written and the release was landed. Verdict::

    OPEN  slack        37 of 42 items passed

The failed items::

    fail output_setup/func/SS: -0.016528 ns (at least 0), u_tx.u_lane[33].rise_state$_SDFF_PP0_/QN to tx_data[33]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.001237 ns (at least 0), u_tx.u_lane[29].fall_state$_DFF_N_/QN to tx_data[29]; 2 of 1366 endpoints miss
    fail output_setup/func/TT: -0.009306 ns (at least 0), u_tx.u_lane[33].rise_state$_SDFF_PP0_/QN to tx_data[33]; 41 of 1366 endpoints miss
    fail output_setup/func/FF: -0.005568 ns (at least 0), u_tx.u_lane[33].rise_state$_SDFF_PP0_/QN to tx_data[33]; 38 of 1366 endpoints miss
    fail hold/shift/FF: -0.005693 ns (at least 0), rp0_data_credit to u_port0.data_credit$_SDFF_PP0_/D; 1 of 51720 endpoints miss

The transmit window is 1.4, 1.1 and 0.4 ps worse in setup at SS, TT and FF and 0.2 ps worse in hold
than release 1.0's (-15.1, -8.2, -5.2 and -1.0 ps), for the cause in ``runs/007-release-2.0-layout.rst``.

Every other check passed: size, placement, structure, design, grid, equiv (6 of 6, with the spare flops), crossings, lvs, macros, coverage, bench (19 of 19), rtl (7 of 7, 2 of 77,097 points on random cycles), power, parasitics, electrical (13 of 13), corners, routing, ir (VDD 1.71%, VSS 1.43%), gatesim (24 of 24), drc (0 judged markers on 123 of 612 windows) and mutants (28 of 30 and 20 of 20, survivors 8 and 17). The constraint audits (clocks, sdc, constrained, exceptions) and goals had not finished, so they are not judged here, and ``runs/signoff.csv`` still holds release 1.0's and 1.1's recorded rows.

The shift-mode hold miss is new. The shift hold stage repairs the root-port inputs against a bound
10 ps low, because their flops are clocked up to about 43 ps after the mean arrival that their budget
counts from (``runs/005-release-signoff.rst``), and release 1.0's layout met that end by 4.8 ps. In the
new placement the path into port 0's data credit flop came out 21 ps under the stage's estimate at
FF. A run in the working tree with a bound 25 ps low met it but left three ``core_clk`` setup misses
at SS (-1.6 ps), because those paths carry the functional root-port inputs too, and its transmit
window was no better (setup -16.8, hold -1.1 ps at SS at the flow's own figures), so the change was
dropped. The end needs a shift-mode hold repair of that one path on the routed database, which is
not made here.

The project's own checks ran in the working tree on the same layout (equal DEF) with the release
run's parasitics of each corner, at ``a05d3a9``, and passed 7 of 7:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - release 2.0
     - release 1.0
   * - scan shift simulation
     - 32 chains shift their patterns, the 102 spare flops among them
     - 32 chains
   * - four-state reset
     - no control output unknown after 6 reset sequences, RTL and routed netlist
     - the same
   * - lane report (SS, FF)
     - all 203 lanes within their limits; receive -46.0 to +26.5 ps at SS, -33.4 to +0.2 at FF, least
       margin 4.0 ps; transmit -33.2 to +26.5 at SS, -21.4 to +15.6 at FF, least margin 6.8 ps
     - receive least margin 5.2 ps, transmit 7.0 ps
   * - ``core_clk`` skew and insertion
     - 39.5 ps and 319.0 ps at SS, 33.0 ps and 218.1 ps at FF, the spare flops among the sinks
     - 56.1 and 332.0 ps at SS, 41.9 and 222.8 ps at FF
   * - SLVT share
     - 5.5% of the standard cells
     - 6.4%
   * - supply layers
     - supply wiring on M8 and below
     - the same
   * - spare report
     - 1,020 spares and 102 ties, all free; every ECO 1 cell covered, worst 107.0 um, median 48.5 um,
       90th percentile 82.3 um, 25 with a complement and an inverter; revision ties 0.16 um apart
     - n/a

The run's own ``make own-checks`` step comes after the sign-off command and had not started when this was written.

Lanes against release 1.0
-------------------------

``make lane-compare`` set the new lane report beside release 1.0's recorded one
(``runs/lanes/release-2.0-against-1.0.tsv``, generated). Every lane stays within its limit. The new
placement moved the receive lanes' centres by -2.8 to +6.1 ps and their bounds by up to +8.7 ps
(``rx0_data[77]``), and the transmit lanes' centres by -6.1 to +10.3 ps and their bounds by up to
+11.1 ps (``tx_data[38]``). The least margins went from 5.2 to 4.0 ps (receive) and from 7.0 to 6.8 ps
(transmit).

Release run: commit ``8654770``
-------------------------------

This commit adds the two stages on the routed layout (``runs/009-release-2.0-routed-stages.rst``):
the shift hold repair and the transmit trim. Everything ahead of them is ``dcbaa20``'s, and the
routed DEF before them equals that run's final one. Synthesis and layout took 13 min, the sign-off
command 2 h 27 min (the constraint audit of mode ``shift`` last) and the own checks 3 min. The final
DEF (SHA-256 ``ab29dd39a6fd4869``) equals the working tree's. Verdict::

    SIGNOFF OPEN xdec (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own-checks: 7 passed, 0 failed

The slack check failed on the transmit window alone (38 of 42 items)::

    fail output_setup/func/SS: -0.013166 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.000207 ns (at least 0), u_tx.u_lane[9].fall_state$_DFF_N_/QN to tx_data[9]; 1 of 1366 endpoints miss
    fail output_setup/func/TT: -0.007277 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 41 of 1366 endpoints miss
    fail output_setup/func/FF: -0.004447 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 39 of 1366 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ``dcbaa20``
     - ``8654770``
   * - transmit setup at SS, TT, FF (ps)
     - -15.1, -8.2, -5.2
     - -16.5, -9.3, -5.6
     - -13.2, -7.3, -4.4
   * - transmit hold at SS (ps)
     - -1.0 (3 pins)
     - -1.2 (2 pins)
     - -0.2 (1 pin, lane 9)
   * - shift hold at FF (ps)
     - +4.8
     - -5.7 (``rp0_data_credit``)
     - +6.0 (the same end)
   * - worst other setup at SS (ps)
     - +38.5
     - +28.6
     - +28.8 (``rp1_snp[8]``)
   * - worst functional hold (ps)
     - +8.5
     - +9.1 at FF
     - +9.1 at FF (a spare flop's scan output into ``u_align.word_data[122]``)

The lane 9 hold miss is the trim's: the lane had +7.2 ps of hold before it and took the faster port
buffer that the trim's 0 ps floor allowed. Every other check passed: size, placement, structure,
design, grid, equiv (6 of 6), crossings, lvs, macros, coverage, bench (19 of 19, 46 s of runs),
rtl (7 of 7), power (112.8 mW), parasitics, electrical (13 of 13), corners, routing, ir (VDD 1.71%,
VSS 1.43%), gatesim (24 of 24), drc (0 judged markers on 123 of 612 windows), mutants (survivors 8
and 17), clocks (13 of 13: clock-pin slew 48.4 ps at TT, ``core_clk`` port skew 21.0 ps at SS), sdc
(26 of 26), constrained (19 of 19), exceptions (3 of 3) and goals. ``runs/signoff.csv`` holds the
run's recorded figures.

The project's own checks in the same run, on its parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - scan shift simulation
     - 32 chains shift their patterns
   * - four-state reset
     - no control output unknown after 6 reset sequences, RTL and routed netlist
   * - lane report (SS, FF)
     - all 203 lanes within their limits; receive -46.0 to +26.5 ps at SS, -33.4 to +0.2 ps at FF,
       least margin 4.0 ps; transmit -32.2 to +23.2 ps at SS, -20.4 to +14.4 ps at FF, least margin
       7.8 ps
   * - ``core_clk`` skew and insertion
     - 40.0 ps and 319.0 ps at SS, 33.6 ps and 218.0 ps at FF
   * - SLVT share
     - 5.5% (6,056 of 110,486 standard cells)
   * - supply layers
     - supply wiring on M8 and below
   * - spare report
     - every ECO 1 cell covered, worst 107.0 um, 25 with a complement and an inverter; revision ties
       in order

``make lane-compare`` on this run's report (``runs/lanes/release-2.0-against-1.0.tsv``) gives the
receive centres moved by -2.8 to +6.1 ps against release 1.0 and the transmit centres by -6.1 to
+10.1 ps, with the largest transmit bound change +11.6 ps (``tx_data[29]``, whose falling-edge flop
was trimmed to be later) and least margins 4.0 ps (receive) and 7.8 ps (transmit).

Release run after the testbench change: commit ``31678da``
-----------------------------------------------------------

This commit changes the testbench alone (``runs/010-testbench-time.rst``), and CI and documents
since ``8654770``. The same command ran in a clean checkout with an empty home. Synthesis and layout
gave the same layout as ``8654770`` (final DEF SHA-256 ``ab29dd39a6fd4869``, routed netlist equal;
the GDS differs only in its date fields), so the slack figures and the layout checks are those
above. Verdict::

    SIGNOFF OPEN xdec (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own-checks: 7 passed, 0 failed

The slack check failed on the same four items, at the same figures (setup -13.2, -7.3 and -4.4 ps at
SS, TT and FF on lane 17, hold -0.2 ps at SS on lane 9). The bench check passed 19 of 19 items with
23.9 s of runs (46 s at ``8654770``, with the note that over 40 s slows the gate-level check and the
mutant draw), and without that note. The gate-level check passed 24 of 24 runs on the synthesized
and the routed netlist, and the mutant draw left survivors 8 and 17 alone, as before. Every other check passed
as at ``8654770``, with the same figures but power, which the changed bench drive moved from 112.78
to 112.81 mW: equiv 6 of 6, rtl 7 of 7 (2 of 77,097 points on random cycles), crossings 8 of 8,
lvs, drc (0 judged markers on 123 of 612 windows), ir (VDD 1.71%), clocks 13 of 13 (clock-pin slew
48.4 ps at TT), sdc 26 of 26, constrained 19 of 19, exceptions 3 of 3 and the rest. The whole
target took 2 h 22 min. The own checks gave the figures above (``core_clk`` skew 40.0 ps and
insertion 319.0 ps at SS, all 203 lanes within their limits, SLVT 5.5%, every ECO 1 cell covered,
worst 107.0 um). ``runs/signoff.csv`` now holds this run's recorded figures.
