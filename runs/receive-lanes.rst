Receive lane skew
=================

Each receive lane's skew, the delay from its data pin to its capture flop less the forwarded
clock's delay from its pin to that flop's clock pin, must lie within ±50 ps at SS and FF under
the 5% derates, on both edges. The plan builds the lanes so that their centres lie in a window
of -50 to +20 ps at SS.

Cause
-----

On the routed layout before this change the lane report gave the receive lanes -55.0 to +72.3 ps
at SS under derates, with centres from -28.0 to +39.9 ps, and -31.3 to +21.0 ps at FF. The
derates were not the cause: the centres of the lanes spread over 68 ps. The pin placer had packed
``rx0_data`` into 8 um at the east end of its span, away from ``rx_fwd_clk0``, and scattered
``rx1_data`` over 40 um. The capture flops were placed freely inside a fence, the capture branch
grouped them by position alone, and the repairs after the tree then put two to five hold buffers
into each lane at random. One lane read::

    0.5   14.8   40.3  431.4 v hold22851/Y (BUFx4_ASAP7_75t_R)
    0.5   14.8   40.4  471.8 v hold22852/Y (BUFx4_ASAP7_75t_R)
    1.0   16.2   41.5  513.3 v input12939/Y (BUFx4_ASAP7_75t_R)
    0.5   14.9   40.9  554.2 v hold25995/Y (BUFx4_ASAP7_75t_R)
          14.9    0.0  554.2 v u_rx0.fall_data[0]$_DFF_N_/D (SDFLx1_ASAP7_75t_SL)

Fix
---

Every lane is now built alike. The pins of each cluster are moved, after the pin placer so that
no other pin moves, into bit order 0.384 um apart with the forwarded clock between bits 39 and
40. Under each pin the flow fixes, in rows of their own, the port buffer (``BUFx2``), two fixed
delay cells (``HB1xp67``), one delay cell left to the padding stage, and the lane's two capture
flops, which take turns over four tiers of two rows. The flops stand 0.7 to 3.1 um from their
pins. The lanes, their flops and their nets are kept out of every repair. The capture branch is
a fishbone by script: a ``BUFx12f`` root beside the clock mux and six ``BUFx12f`` leaves in the
row under the flops, each clocking the 26 to 28 flops of the lanes above it.

A new stage between the tree and global routing (``4_receive_pad``, ``flow/receive_pad.tcl``)
times every lane with each cell of a small set (``HB1xp67`` in SLVT, LVT and RVT, ``HB2xp67`` in
LVT and RVT) on placement parasitics at SS, and gives each lane the cell that keeps its derated
skew, both edges together, furthest inside the limit. The choice and every lane's figures at SS
and FF go to ``reports/receive_pad.rpt``.

The first routed layout with this stage read -30.8 to +48.0 ps at SS, 2.0 ps inside the limit.
Extraction reads the lanes 5 to 14 ps later than the placement estimate (5.5 ps in cluster 0,
14 ps in cluster 1), because the estimate prices the capture clock nets about 40% heavier than
they route: the clock mux output 6.3 against 3.6 fF, the spine 15.6 against 11.0 fF. Global-route
parasitics and the extraction rules as the estimate's basis gave the same figures to within
3 ps. The stage therefore adds 10 ps to every estimated skew before it chooses.

Results
-------

The lane report (``make lane-report``) on the routed layout, parasitics extracted in the check's own
session, now passes every receive lane at both corners and both edges::

    lanes: receive  SS skew -36.1 to 33.8 ps under derates, least margin 13.9 ps, centres -8.5 to 8.1 ps, 324 of 324 lane edges centred within the build window of -50.0 to 20.0 ps
    lanes: receive  FF skew -24.9 to 4.5 ps under derates, least margin 25.1 ps, centres -13.4 to -6.1 ps, 324 of 324 lane edges centred within the build window of -50.0 to 20.0 ps

Within a cluster the routed lanes agree to 0.4 ps, so the spread left is the two clusters' cells
(``HB1xp67_ASAP7_75t_R`` in cluster 0, ``HB2xp67_ASAP7_75t_L`` in cluster 1) and the two edges.
Two rows of the report (ps)::

    rx0_data[0]  receive  -50.0..50.0  -23.1  23.7  0.5  -35.8  18.7  -8.2  -21.1  -2.0  -11.5  -24.7  -2.1  -13.2  -35.8  14.2  pass
    rx1_valid    receive  -50.0..50.0  -18.2  33.6  7.8  -30.8  28.6  -0.9  -17.1   4.3   -6.3  -20.7   4.2   -8.1   33.6  16.4  pass

The report still fails, on the 41 transmit lanes alone, which this change does not touch.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - before
     - after
   * - receive centres at SS
     - -28.0 to +39.9
     - -8.5 to +8.1
   * - receive skew under derates at SS
     - -55.0 to +72.3
     - -36.1 to +33.8
   * - receive centres at FF
     - -20.5 to +9.6
     - -13.4 to -6.1
   * - receive skew under derates at FF
     - -31.3 to +21.0
     - -24.9 to +4.5
   * - receive lanes outside ±50 ps
     - 147 of 162
     - 0 of 162
   * - worst receive setup slack at SS / FF
     - -8.5 / +48.6
     - +36.5 / +67.9
   * - worst receive hold slack at SS / FF
     - +27.9 / +59.1
     - +48.1 / +65.5

Slack in the table is from the receive pins in mode ``func``, timed in a check session on the
routed layout with parasitics extracted there, for both layouts alike. Sign-off's slack group
(``signoff run --only slack``, 15 minutes) on the routed layout agrees: the receive pins meet setup
by 36.8 ps at SS and 67.9 ps at FF, and no receive path misses hold. Its timing sessions report no
slew, capacitance or fanout miss in either mode.

What failed or went unchecked
-----------------------------

Sign-off's slack group also failed on paths this change does not build, and one of them is new.
``core_clk`` setup at SS misses by 0.6 ps on two root-port snoop inputs, where the second whole
sign-off met it by 40.7 ps::

    fail setup/func/SS: -0.000591 ns (at least 0), rp1_snp[39] to u_snoop1.in_snoop[39]$_DFF_P_/D; 2 of 51342 endpoints miss

The path passes seven hold buffers that the tree and shift stages put in against the 0 ps minimum
budget, and its register is clocked 54 ps ahead of the mean arrival. The core clock tree came out
differently around the new receive placement (mean register arrival 297 ps at global route, against
326), and the flow's own final report still read +10.5 ps there. This miss is not mended. The 41
transmit pins miss their window in mode ``func`` as before, and in mode ``shift`` the 42 transmit
outputs now miss setup by up to 243 ps at SS, because the shift constraints no longer pair each
transmit pin's budgets with the lane flop of the same edge. Neither touches the receive lanes.

The lane report at both corners, the stage reports and the slack group were run. The rest of
sign-off, the electrical group among it, and the project's other checks were not run on this
layout. The pad choice rests on placement estimates with the 10 ps allowance, which was measured on
the first routed layout of this change alone.
