Release sign-off
================

Two whole runs of ``make signoff SIGNOFF_FLAGS=--record`` were made in fresh checkouts for release
1.0, each with its own empty build folder, the layout on 8 threads and the sign-off command on 4 and
6 jobs. The first found three faults of the project's own making; the second is the release run.

First run: commit ``5d0c664``
-----------------------------

Layout and sign-off took 2 h 10 min, with the hand-off views and a CI run on the same machine at the
same time. Verdict SIGNOFF FAIL::

    SIGNOFF FAIL xdec (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; open: slack

Every check of the layout passed (drc, lvs, routing, grid, ir, power, electrical, gatesim, equiv,
mutants and the rest). What failed, and the fix of each:

1. Shift-mode hold at FF, one endpoint, under the pending row of the transmit window::

       fail hold/shift/FF: -5e-05 ns (at least 0), rp0_data_credit to u_port0.data_credit$_SDFF_PP0_/D; 1 of 51578 endpoints miss

   The root-port inputs' budget counts from the mean ``scan_clk`` arrival, and their flops are
   clocked about 43 ps after it, so each input path needs about 51 ps at FF. The shift hold stage
   had repaired them on placement estimates with 5 ps of margin, and routing took that margin:
   four more root-port inputs were within 3.9 ps. Commit ``cba6b70`` repairs the root-port inputs
   against a bound lowered by 10 ps (238 more hold buffers, on those paths alone). On the same
   layout rebuilt from that commit the worst shift hold at FF is +4.8 ps (``rp2_hdr_credit``).

2. The timing audit of mode ``func`` at SS, which the clocks, sdc, constrained and exceptions checks
   read, stopped at its 60-minute time-out. It had written its 1,814 port rows before the
   exceptions and 1,744 of the 1,814 after them::

       run error openroad had not finished after 60 minutes (patience = 3 triples every time-out)

   Commit ``d626a42`` sets ``patience = 6`` in the sign-off configuration, which doubles every
   time-out. No constraint was changed for it.

3. The lane report failed every transmit lane, -113.5 to +16.8 ps at SS against the limit of
   +-40 ps. It took the timer's reconvergence credit with its sign flipped in the min bound, so the
   credit (38 to 55 ps) counted twice against the forwarded clock. Commit ``3226036`` takes the
   credit with the timer's sign. The report's own extraction also read the transmit lanes about
   8 ps earlier than the sign-off timer (setup skew +16.8 ps against +25.4 ps from the sign-off's
   worst path), so commit ``8da695d`` has ``make signoff`` time the lane report and the clock check
   on the sign-off command's parasitics of each corner. With both changes the lane report of this
   layout gives transmit -32.7 to +25.4 ps at SS, equal to the sign-off's worst setup and hold
   paths, and receive -44.9 to +19.9 ps at SS.

The transmit window stood as before, with its centre moved towards hold::

    fail output_setup/func/SS: -0.015364 ns (at least 0), u_tx.u_lane[23].rise_state$_SDFF_PP0_/QN to tx_data[23]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.000672 ns (at least 0), u_tx.u_lane[29].fall_state$_DFF_N_/QN to tx_data[29]; 3 of 1366 endpoints miss
    fail output_setup/func/TT: -0.008406 ns (at least 0), u_tx.u_lane[23].rise_state$_SDFF_PP0_/QN to tx_data[23]; 39 of 1366 endpoints miss
    fail output_setup/func/FF: -0.00531 ns (at least 0), u_tx.u_lane[23].fall_state$_DFF_N_/QN to tx_data[23]; 36 of 1366 endpoints miss

The worst setup path shows where the window goes. After the transmit leaf, which the timer credits
(49.0 ps), lane 23 takes 128.5 ps late and the forwarded clock 103.4 ps early: the lane's ``XNOR2x2``
falls in 37.0 ps where the clock's rises in 18.8 ps, and the derates add the rest::

    84   62.8568    0.0552    0.0403    0.3094 ^ transmit_leaf18752/Y (BUFx16f_ASAP7_75t_SL)
     2    2.9655    0.0207    0.0529    0.3685 ^ u_tx.u_lane[23].rise_state$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
     1    1.7736    0.0159    0.0370    0.4054 v u_tx.u_lane[23].u_drive/Y (XNOR2x2_ASAP7_75t_SL)
     1   10.3803    0.0323    0.0308    0.4363 v transmit_output37/Y (BUFx3_ASAP7_75t_SL)
     (forwarded clock)
     2    1.3372    0.0170    0.0445    0.3096 ^ u_tx.u_lane[41].rise_state$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
     1    0.7103    0.0086    0.0188    0.3284 ^ u_tx.u_lane[41].u_drive/Y (XNOR2x2_ASAP7_75t_SL)
     1   10.1757    0.0569    0.0340    0.3624 ^ transmit_output1/Y (BUFx2_ASAP7_75t_SL)

(These lines are from the layout of ``cba6b70``, whose transmit stage is the same.)

The project's own checks on this layout: scan shift simulation, four-state reset, clock check, SLVT
share and supply layers passed; the lane report failed as above.

Release run: commit ``3226036``
-------------------------------

``make signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 SIGNOFF_FULL_JOBS=6`` in a fresh checkout with an
empty build folder took 2 h 26 min, synthesis and layout included; the sign-off command's constraint
audits took 2 h 13 min of it. The layout is the same as that of ``cba6b70`` (the DEF has the same
SHA-256, ``e3a728ac868ff444``), since the later commits changed the sign-off configuration and the
checks only. Verdict::

    SIGNOFF OPEN xdec (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but slack passed, the clocks, sdc, constrained and exceptions audits now within their
time-outs. The slack group is open on the transmit window alone (pending row ``xdec:slack``)::

    fail output_setup/func/SS: -0.015112 ns (at least 0), u_tx.u_lane[23].rise_state$_SDFF_PP0_/QN to tx_data[23]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.001038 ns (at least 0), u_tx.u_lane[29].fall_state$_DFF_N_/QN to tx_data[29]; 3 of 1366 endpoints miss
    fail output_setup/func/TT: -0.008242 ns (at least 0), u_tx.u_lane[23].rise_state$_SDFF_PP0_/QN to tx_data[23]; 39 of 1366 endpoints miss
    fail output_setup/func/FF: -0.005223 ns (at least 0), u_tx.u_lane[23].fall_state$_DFF_N_/QN to tx_data[23]; 36 of 1366 endpoints miss
    pass setup/func/SS: 0.038531 ns (at least 0), rp0_snp[32] to u_snoop0.in_snoop[32]$_DFF_P_/D
    pass hold/func/FF: 0.008485 ns (at least 0), u_dispatch.u_ring[4].stored[22]$_DFF_P_/QN to u_ordering.frame_valid$_SDFF_PP0_/SI
    pass hold/shift/FF: 0.004826 ns (at least 0), rp2_hdr_credit to u_port2.header_credit$_SDFF_PP0_/D

Other figures of the run: drc 0 judged markers (258 rules on 123 of 612 windows), lvs 0 opens and
0 shorts, routing 0 violations, static drop VDD 1.71% (10.8 mV) and VSS 1.42% (9.0 mV), power
112.7 mW at SS on the workload with 77.0 mW in the SRAMs (an estimate), clock-pin slew 46.6 ps at TT,
``core_clk`` port skew 35.6 ps at SS, 89,154 synthesized and 108,261 placed cells, 56.3% utilization,
mutants 28 of 30 (survivors 8 and 17) and 20 of 20 in control logic, 100% lines and branches,
equivalence with the RTL on every output and register (2 of 76,941 points by 20,000 random cycles),
gate-level bench 24 of 24. ``runs/signoff.csv`` holds the run's recorded figures.

The project's own checks passed in the same run, 6 of 6. The lane report and the clock check there
still extracted the parasitics in their own sessions, because commit ``8da695d`` came after
``3226036``. They ran again at commit ``b27e549`` on that layout with the sign-off command's
parasitics of each corner, and passed 6 of 6:

.. list-table:: Own timing checks on the release layout, sign-off parasitics, ps
   :header-rows: 1

   * - check
     - SS
     - FF
     - limit
   * - receive lane skew under derates
     - -44.8 to +19.9 (margin 5.2)
     - -33.0 to -5.1 (margin 17.0)
     - +-50
   * - transmit lane skew under derates, no uncertainty
     - -33.0 to +25.1 (margin 7.0)
     - -21.1 to +15.2 (margin 18.9)
     - +-40
   * - ``core_clk`` skew, late
     - 56.1
     - 41.9
     - 80
   * - ``core_clk`` insertion
     - 332.0
     - 222.8
     - 350

The same checks with their own extraction had read the clock insertion as 232.5 ps at SS and
140.5 ps at FF. The cause was in the checks' loading script, not in the extraction: it extracted the
routed layout without ``-for_timing``, so the timer never received the extracted wires and timed the
layout without them. The 8 ps between the lane report and the sign-off timer found in the first run
came from the same fault. Commit ``dc0b3d3`` adds ``-for_timing``. ``make own-checks`` with the
checks' own extraction then passed 6 of 6 on the release layout: insertion 328.9 ps at SS and
219.7 ps at FF, skew 55.3 and 40.4 ps, receive lanes -44.7 to +20.3 ps at SS and -32.9 to -5.0 ps at
FF, transmit lanes -32.1 to +25.7 ps at SS and -20.4 to +15.2 ps at FF: the lane skews within 1 ps of
the table above, the clock skew within 1.5 ps and the insertion within 3.1 ps. ``make check-scripts-fail`` at that commit still detected all 10 bad inputs. The clock
insertion at SS lies 18 ps inside its limit.

The hand-off views were built from the same layout in the same checkout (``runs/handoff.rst``,
section Release views): the model comparison passed, the largest difference being +0.74 ps
(``rp0_hdr_valid``, late output at SS), and the read-back passed 5 of 5. The hand-off sessions write
their parasitics and read them back, so the fault above did not touch them.
