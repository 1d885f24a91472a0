Release 2.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=5`` ran in a clean checkout of ``71d93bb``
with an empty build folder and an empty home. It rebuilt release 2.0, made the patched copy and
the ECO 2 layout on it, and then ran the whole sign-off of ``xdec`` (release 2.0) and of
``xdec_eco2`` (release 2.1) side by side, 5 jobs each, followed by the project's own checks on both
layouts with each run's parasitics.

Build
-----

Synthesis and the release 2.0 layout took about 11 min, and the layout's DEF equals the recorded
release 2.0 one (``ab29dd39a6fd4869``). The patched copy's synthesis gave 88,835 cells (24,312
registers, two more than release 2.0's 88,717 and 24,310). The ECO stage took about a minute: the
database it loaded, written as DEF, equals the recorded one too, and it wrote the same 2.1 layout as
the working tree (DEF ``9674f2c643a68442``)::

    eco: metal revision bit 0 moved from _039088_ to _027879_ at _102758_/C2
    eco: 10 spares used, listed in build/eco2/build/pnr-eco/spares_used.csv
    eco: 21 nets to route again
    eco: 0 violations after detailed routing
    eco: 0 slew, 0 load and 0 fanout limits broken

The two sign-off runs began 14 min after the start, and the whole target ended with exit 0 after
about 3 h 20 min, the own checks of both layouts included.

Verdicts
--------

Both runs ran side by side for 3 h 2 min (10,917 s); the constraint audits of mode ``shift`` were the
last to end, each after about 2 h 15 min on one core, against 1 h 48 min for the same audit alone in
the release 2.0 run of ``31678da``::

    SIGNOFF OPEN xdec (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN xdec_eco2 (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 715 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 2294 s
    PASS  rtl          7 of 7 items passed, 2382 s
    PASS  gatesim      24 of 24 items passed, 5762 s

The failed items of ``xdec_eco2``, each under the pending row ``xdec_eco2:slack``::

    fail output_setup/func/SS: -0.013166 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.000207 ns (at least 0), u_tx.u_lane[9].fall_state$_DFF_N_/QN to tx_data[9]; 1 of 1366 endpoints miss
    fail output_setup/func/TT: -0.007277 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 41 of 1366 endpoints miss
    fail output_setup/func/FF: -0.004447 ns (at least 0), u_tx.u_lane[17].rise_state$_SDFF_PP0_/QN to tx_data[17]; 39 of 1366 endpoints miss

These are release 2.0's figures to the femtosecond, and ``xdec`` gave the same four lines. The ECO
touches no lane, lane clock branch or lane row, so the window is release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 2.0 (``xdec``)
     - release 2.1 (``xdec_eco2``)
   * - frozen and goals of the ECO
     - n/a
     - frozen 7 of 7; 0 cells added, removed, moved and resized; 22 nets rerouted (bound 50)
   * - worst other setup (SS, ``func``)
     - +28.8 ps, ``rp1_snp[8]``
     - +30.0 ps, the same input path; what moved it by 1.2 ps was not traced
   * - worst hold (FF, ``func``)
     - +9.1 ps
     - +9.1 ps
   * - worst shift hold (FF)
     - +6.0 ps, ``rp0_data_credit``
     - +5.5 ps, the same path; its input budget counts from the earliest ``core_clk`` register,
       which the rerouted nets' coupling moved by 0.5 ps (from ``u_snoop1.queue[190]`` at 287.3 ps
       to ``u_dispatch.u_ring[25].stored[5]`` at 286.8 ps)
   * - paths through the ECO logic (``make eco2-paths`` on this run's parasitics)
     - n/a
     - setup +84.4 ps at SS in ``func`` (``access_pending`` to ``rdata_core[1]``); hold +22.6 ps at
       FF in both modes, +60.4 ps at SS (``spare_48_flop_1`` to the next scan input)
   * - static drop
     - VDD 1.71%, VSS 1.43%
     - VDD 1.71% (10.8 mV), VSS 1.43% (9.0 mV)
   * - gate-level bench
     - 24 of 24
     - 24 of 24, the MISS_FIRST cases on the 2.1 routed netlist among them
   * - mutants
     - 28 of 30 and 20 of 20, survivors 8 and 17
     - 28 of 30 and 20 of 20, survivors 8 and 17; no mutant of this draw fell in the new logic
   * - drc
     - 0 judged markers, 123 of 612 windows
     - 0 judged markers, 123 of 612 windows

The project's own checks ran on both layouts with each run's parasitics and passed 7 of 7 each,
with the same figures: 32 chains shift their patterns, no control output unknown after any reset,
all 203 lanes within their limits, ``core_clk`` skew 40.0 ps at SS and 33.6 ps at FF and insertion
319.0 and 218.0 ps, SLVT 5.5%, supply wiring on M8 and below, and the spare report (on 2.1 with the
10 used spares on the list).

The ECO targets ran in the same checkout beside the sign-off runs, with these results (logs in
``/var/cache`` of the build machine, not kept):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - result
   * - ``make eco2-eqcheck``
     - EQUIVALENT in both steps, the second in 16 s, with the 10 listed spares kept
   * - ``make eco2-eqcheck-fail``
     - NOT-EQUIVALENT for the swapped AND5 and for the swapped flop registers
   * - ``make eco2-spare-refusal``
     - the unlisted gate and the unlisted tie refused by name
   * - ``make eco2-lane-compare``
     - the lane reports of 2.0 and 2.1 are equal, 205 lines
   * - the copy's ``handoff``, ``handoff-compare``, ``handoff-check``; ``make eco2-handoff-diff``
     - each model within +1.33 ps of the block; read-back 5 of 5; abstract equal to 2.0's but for its
       comment lines; constraints the same files; models within 0.02 ps of 2.0's
   * - ``make eco2-spare-report``
     - 1,010 spares free, 10 used and marked, ECO 1's cells still covered (worst 107.0 um)

A second mutant draw (``--seed 2``) on the patched RTL and bench, in the working tree at
``71d93bb``, caught 30 of 30 and 20 of 20, one of them in the new logic (the value that a write
gives ``miss_first``, stuck at 0, caught by the control run).

CI ran on a fresh clone of ``550dbec`` beside the constraint audits of this run: 8 steps passed in
22.5 min (1,350 s). The early run took 1,185 s of it, against 926 s on an idle machine at
``31678da``, and the patched copy's bench 345 s.

A first attempt to run CI beside the whole of this run, and a second mutant draw with it, took the
machine to 45 of its 47 GB of memory within a minute, and both were stopped to keep the sign-off
runs alive. The two sign-off runs use about 28 GB side by side at 5 jobs each.
