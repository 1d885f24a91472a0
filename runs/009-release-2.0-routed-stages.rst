Release 2.0: stages on the routed layout
========================================

The release run of commit ``dcbaa20`` (``runs/008-release-2.0-signoff.rst``) left two kinds of miss
that no earlier stage could mend without moving others: the transmit window, worse than release
1.0's at each corner, and one scan-shift hold end at FF. Both are now mended on the routed layout,
in two stages between detailed routing and the final views, each on extracted wires. Nothing ahead
of them changed: the routed DEF of ``5_2_route`` is byte for byte the release run's final DEF
(SHA-256 ``8247d3a024cee50c``), so the figures below are the same layout before and after.

Slack here is the flow's own, on its extraction (``-for_timing``, the platform's rules), in ps. The
transmit figures before each change, and the single swaps below, were also timed with sign-off's
parasitics of the ``dcbaa20`` run (``build/signoff-make/full/parasitics/CORNER.spef``) and that
run's libraries and constraints, one corner a session, in scratch sessions of the working tree
whose logs were not kept. The flow's extraction read up to 1.4 ps off sign-off's on a transmit
lane.

Shift hold (``5_3_shift``, ``flow/shift_route.tcl``)
----------------------------------------------------

The stage loads the routed layout with the shift constraints at SS and FF, extracts, and repairs
hold alone at the ends under 5 ps, routing again what it touched:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - shift hold at FF, ``rp0_data_credit`` to ``u_port0.data_credit``
     - -3.8 (sign-off: -5.7)
     - +7.7
   * - shift ends under 5 ps, both corners
     - 1
     - 0
   * - cells added
     - 
     - 1 hold buffer
   * - functional summary (``6_final_summary.rpt``)
     - ``core_clk`` +32.3 setup SS, +9.4 hold FF
     - unchanged

The first try, in a scratch build on the same route, let the repair pad every end under its margin
as well as those that miss it, and it added 556 buffers and resized 69 cells for the one end. The stage now repairs only ends that miss
(the option stands in the layout tool's hook), which added one buffer.

Transmit lane trim (``5_4_trim``, ``flow/transmit_trim.tcl``)
-------------------------------------------------------------

The sign-off parasitics of ``dcbaa20`` showed the window's misses on a few lanes only. At SS, setup
fell under release 1.0's -15.1 ps on lanes 33 (-16.5) and 9 (-15.3), and hold under -1.0 ps on
lanes 29 (-1.2) and 32 (-1.1). Each lane's slack by launching flop showed that the setup misses come
from the rising-edge state flop and the hold misses from the falling-edge one, while lanes 29 and
32 had 14 ps of setup to spare on their falling-edge path. So a faster port buffer moves a lane's
setup, and a slower falling-edge flop moves its hold alone. Single swaps, timed on those
parasitics at SS (setup, hold):

.. list-table::
   :header-rows: 1

   * - lane and cell
     - as built
     - candidates
   * - 33, port buffer ``BUFx3`` SLVT
     - -16.5, +8.6
     - ``BUFx4f`` -14.5, +5.9; ``BUFx6f`` -11.3, +2.5; ``BUFx10`` -14.5, +4.2; ``BUFx4`` -22.6, +12.1; ``BUFx5`` -17.3, +7.5; ``BUFx4f`` LVT -20.1, +11.0
   * - 9, port buffer ``BUFx3`` SLVT
     - -15.3, +7.2
     - ``BUFx4f`` -13.3, +4.5; ``BUFx6f`` -10.2, +1.1; ``BUFx10`` -13.3, +2.8
   * - 29, falling-edge flop ``SDFLx4`` SLVT
     - -7.2, -1.2
     - ``SDFLx1`` -12.8, +4.1; ``SDFLx2`` -15.8, +4.1; ``SDFLx4`` LVT -13.8, +4.1; port buffer ``BUFx2`` -13.8, +6.1
   * - 32, falling-edge flop ``SDFLx4`` SLVT
     - -10.3, -1.1
     - ``SDFLx1`` -12.5, +6.5; ``SDFLx4`` LVT -14.0, +6.5; port buffer ``BUFx2`` -16.9, +6.3

The steps are coarse (2 to 13 ps), so the stage does not aim at a centre. It takes each lane under
either floor (setup -14.0 ps, hold 0.0 ps at SS, each about a picosecond above release 1.0's figure
for the difference between the two extractions), tries every master of the lists in
``flow/settings.tcl`` on the lane's port buffer and both state flops, one at a time, and keeps the
one that leaves the most slack above both floors. Only the slow corner is loaded, since the
forwarded clock's latency mixes corners in one session. The swapped cells are legalized with all
others locked (largest move 2.6 um, the wider buffers beside their old places; six of them joined
the transmit fence group there), their 20 nets are routed again and the rows filled again. For the
two flops these nets include the lanes' shared clock leaf and a scan enable, so every other lane
moved too, by -1.0 to +0.6 ps in setup and -0.6 to +0.5 ps in hold (``tx_valid`` -13.6 to -13.8
ps). The stage stops if a trimmed lane ends under a floor, another lane loses more than 1.5 ps in
either figure, or a worst figure comes out lower.

On the release 2.0 route it swapped eight cells:

.. list-table::
   :header-rows: 1

   * - lane
     - before (setup, hold)
     - swap
     - estimate at the swap
   * - 6
     - -14.6, +6.5
     - port buffer ``BUFx3`` to ``BUFx10`` SLVT
     - -12.6, +2.1
   * - 9
     - -15.4, +7.4
     - port buffer ``BUFx3`` to ``BUFx6f`` SLVT
     - -10.1, +1.2
   * - 17
     - -14.8, +7.1
     - port buffer ``BUFx3`` to ``BUFx10`` SLVT
     - -12.7, +2.6
   * - 29
     - -7.6, -0.6
     - falling-edge flop ``SDFLx4`` to ``SDFLx1`` SLVT
     - -14.0, +4.6
   * - 30
     - -14.1, +5.5
     - port buffer ``BUFx3`` to ``BUFx4f`` SLVT
     - -12.1, +2.7
   * - 32
     - -10.9, -0.3
     - falling-edge flop ``SDFLx4`` to ``SDFLx1`` SLVT
     - -13.7, +7.2
   * - 33
     - -16.5, +8.6
     - port buffer ``BUFx3`` to ``BUFx6f`` SLVT
     - -11.3, +2.4
   * - 38
     - -14.0, +6.2
     - port buffer ``BUFx3`` to ``BUFx4f`` SLVT
     - -12.0, +3.5

After routing again, the transmit window (``tx_fwd_clk``) read as follows. The flow's figures
are from the stage's SS session; sign-off's are from the release runs of ``dcbaa20`` (before) and
``8654770`` (after), one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - before the trim
     - after the trim
     - release 1.0 (sign-off)
   * - setup at SS, flow
     - -16.5
     - -13.8
     - 
   * - hold at SS, flow
     - -0.6
     - +0.5
     - 
   * - setup at SS, TT and FF, sign-off
     - -16.5, -9.3, -5.6
     - -13.2, -7.3, -4.4
     - -15.1, -8.2, -5.2
   * - hold at SS, sign-off
     - -1.2 (lanes 29 and 32)
     - -0.2 (lane 9)
     - -1.0
   * - ``core_clk`` setup SS, hold FF, flow (two-corner session)
     - +32.3, +9.4
     - +32.3, +9.4
     - 

A trial of seven swaps close to the stage's (lanes 6 and 17 with ``BUFx4f``, lane 30 left as
built), timed on the ``dcbaa20`` sign-off parasitics without routing again, gave setup -13.2, -6.7
and -3.6 ps at SS, TT and FF and hold +0.5 ps at SS. The release run of the trimmed layout is in
``runs/008-release-2.0-signoff.rst``.

The trim changes no function (each swap keeps the cell's logic and pins, and the lane cells keep
their dont_touch) and no constraint. It trades slack between the two checks of a lane: lanes 6, 9,
17, 30, 33 and 38 gave hold for setup, and lanes 29 and 32 gave setup for hold.

Both stages stop on a bad input (``make routed-stages-fail``, run at ``a60102b``). The shift stage
without its repair stopped with ``1 ends under the margin and 0 routing violations after the
repair``, and the trim with an allowance of 0.1 ps for the other lanes stopped on 33 lanes that
moved by more (``33 lanes or figures came out worse than the trim allows``).

Weaknesses of the two stages
----------------------------

* The trim judges SS alone, since the forwarded clock needs a session of one corner. TT and FF are
  judged by sign-off only.
* The hold floor of 0.0 ps sits inside the 1.4 ps gap between the two extractions, so the trim took
  lane 9 from +7.2 ps of hold (sign-off) to -0.2 ps, the window's worst hold in the release run. A
  floor raised by that gap would have given lane 9 ``BUFx4f`` (about -13.3 ps setup and +4.5 ps hold
  at sign-off, from the single-swap trial) in place of ``BUFx6f``.
* Swapping a state flop routes the lanes' shared clock leaf again. Only Vt swaps of the same size keep
  the flop's pins where they were, and would need no new route.
* The shift repair runs before the trim, which swaps two scan flops and routes their clock and scan
  enable again; no stage times shift mode after the trim, so sign-off alone judges it (hold +6.0 ps at
  FF in the release run).
* The trim fills the rows again after its detailed route, without a design rule check of its own;
  sign-off's deck judges the result.
