Release 3.0 transmit window: room beside the port buffers and a balance stage
============================================================================

The release run of release 3.0 (clean checkout of ``8392ee9``, ``runs/013-release-3.0.rst``) read
the transmit window at setup -14.6 ps at SS (41 pins), -8.0 ps at TT and -4.8 ps at FF, and hold
-0.5 ps at SS (3 pins). The figure listed for the window before, from release 2.0's layout of
``8654770``, was -13.2, -7.3, -4.4 and -0.2 ps, so the release 3.0 layout made a listed miss worse.
The RTL is unchanged here; only the layout flow changed. All slack figures are in ps, at SS on the
flow's extraction unless marked as sign-off's.

Cause
-----

Each lane is a rising-edge and a falling-edge state flop into an XNOR and a port buffer fixed under
the lane's pin, and its setup and hold at the pin add up to about -8 ps on every lane. Where a lane
lies in the window depends on the wire from its XNOR to its port buffer, which global placement
leaves between about 2 and 13 um: each micrometre moves the lane about 0.55 ps towards the setup
side. The trim on the routed layout takes the lanes under its floors (-14.0 ps setup, 0.0 ps hold)
and swaps a port buffer or state flop master, but offers only masters that fit where the cell
stands. On the release 3.0 placement no wider master fitted beside the port buffers of the two worst
lanes (``tx_data[36]`` at -15.9 and ``tx_data[39]`` at -15.7 before the trim), so the trim found no
swap for them, where release 2.0's placement had had room for up to ``BUFx10``.

Runs
----

The first five runs were made on working trees of ``b844c12``; their layouts were not kept.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - change
     - result
   * - room only
     - placement fixes each transmit port buffer with 8 free sites on its right (``BUFx10`` less
       ``BUFx3``), kept by placement padding in every legalization up to the shift stage; shift
       hold margin 5 ps
     - before the trim -14.1 setup, +0.5 hold; after it -13.9 and +0.5, two lanes trimmed to
       ``BUFx4f`` and ``BUFx10``; ``core_clk`` setup +30.0. Sign-off's slack check: transmit setup
       -13.5 at SS, -7.2 at TT, -4.0 at FF, output hold +0.3 at SS, but shift hold -0.75 at FF
       (``rp3_snp_valid`` into ``u_snoop3.in_valid``)
   * - XNOR fixed beside the port buffer
     - the lane's XNOR placed next to its port buffer, to shorten the wire that spreads the lanes
     - the state flops then stood far from the XNORs and unevenly on the two edges, and the lanes
       read worse; not kept (figures not recorded)
   * - balance on the global routes, no guard
     - each lane's port buffer chosen for the most margin above the trim floors on the
       global-route estimates, before detailed routing; shift hold margin 8 ps
     - before the trim -12.7 and -0.3; the trim then stopped on its rule that neither worst figure
       may drop (setup -12.7 to -12.7 after rounding)
   * - balance on the global routes, 3 ps guard
     - the figure that a swap spends must stay 3 ps above its floor
     - before the trim -13.8 and +0.6 (``tx_data[36]``), no lane trimmed. The routed lanes read
       -2.0 to +2.7 from their global-route setup estimates and -0.9 to +3.1 from their hold
       estimates, too far to choose by
   * - balance on the routed layout, gain 1.0, guard 3.0
     - the stage moved after the shift stage on the routed layout; the swapped buffers' nets routed
       again incrementally
     - 5 swaps to ``BUFx4f``, each lane within 0.2 of its estimate; -13.8 and +0.5 after the
       balance, the guard barring ``tx_data[8]`` (hold estimated at 2.9)
   * - balance on the routed layout, gain 0.5, guard 1.0
     - the guard covers sign-off's lower reading of hold (up to 0.7 in earlier runs)
     - 12 swaps; ``tx_data[1]`` routed 1.2 off its estimate (setup -9.3, hold 0.9 against -10.6 and
       2.1), its margin 0.9 against 1.5 before; -12.6 and +0.5 after the balance
   * - the same with undo (``7297f9c``)
     - a swap whose lane routes worse than before is undone with a second incremental route
     - 12 swaps, 1 undone (``tx_data[1]``), 0 faults; -12.7 and +0.5 after the balance, and the
       trim found no lane under a floor

Balanced layout
---------------

The layout of ``7297f9c`` (DEF ``46e9f5c2c4228c71``, the same at 6 and 8 threads; the layout
from the floorplan to GDS took 5 min 37 s on 8 threads) has the balance report::

    before: worst setup -14.1 ps, worst hold 0.5 ps
    estimated after: worst setup -12.5 ps, worst hold 0.5 ps, 12 buffers swapped
    swap: 12 buffers swapped, 24 nets routed again
    tx_data[1]   margin 0.9 routed against 1.5 before, swap undone
    undo: 1 buffers swapped, 2 nets routed again
    after: worst setup -12.7 ps, worst hold 0.5 ps, 11 swaps kept, 1 undone
    least margin above the floors -0.1 ps before, 0.5 ps after, 0 faults

Ten port buffers are ``BUFx4f`` and one (``tx_data[36]``) ``BUFx10``; the other lanes and
``tx_valid`` keep ``BUFx3``. Flow figures at ``6_final``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` setup
     - ``core_clk`` hold
     - transmit setup
     - transmit hold
   * - SS
     - +30.0
     - +24.4
     - -12.7 (41 pins)
     - +0.5
   * - FF
     - +178.6
     - +10.2
     - -3.7
     - +13.5

Register insertion at SS is 256.5 to 285.2 ps (28.7 ps of skew) on the flow's extraction. The
shift stage on the routed layout repaired 73 ends under its 8 ps margin, the worst at -1.6 at FF
before the repair.

Sign-off's slack check alone (``signoff run --only slack``, 6 jobs, 11 min 43 s) on this layout::

    fail output_setup/func/SS: -0.012312 ns (at least 0), u_tx.u_lane[6].rise_state$_DFF_P_/QN to tx_data[6]; 41 of 1366 endpoints miss
    fail output_setup/func/TT: -0.0064 ns (at least 0), u_tx.u_lane[6].rise_state$_DFF_P_/QN to tx_data[6]; 41 of 1366 endpoints miss
    fail output_setup/func/FF: -0.003638 ns (at least 0), u_tx.u_lane[36].rise_state$_DFF_P_/QN to tx_data[36]; 38 of 1366 endpoints miss

Output hold passed at every corner (+0.3 at SS, ``tx_data[19]``), as did every other item: setup
in func +27.1 at SS (``rp2_snp[45]``), hold in func +9.9 at FF, shift hold +2.6 at FF
(``rp1_snp[44]`` into ``u_snoop1.in_snoop[44]``).

Stages on bad inputs
--------------------

``make routed-stages-fail`` on this layout (4 threads, 70 s)::

    detected: shift_route on a bad input: ... 73 ends under the margin and 0 routing violations after the repair
    detected: transmit_balance on a bad input: ... 6 lanes or figures came out worse than the stage allows
    detected: transmit_trim on a bad input: ... 8 lanes or figures came out worse than the trim allows
    detected: slew_route on a bad input: ... 821 input pins still over 160.0 ps

The balance copy chooses the master that leaves each lane the least margin and undoes nothing; the
trim copy has a -9 ps setup floor, so that it swaps, and a 0.1 ps allowance for the other lanes.
This layout leaves no pin over the slew stage's own bound (288 ps), so its copy, without buffers,
judges the pins at half the kit's limit.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` ran in a clean checkout of ``fe4663c``
with an empty home. It built the layout again (the same DEF, ``46e9f5c2c4228c71``, as the working
tree) and ended after 1 h 30 min, the sign-off itself 4,820 s; ``make release-2.1`` and the views
of the working tree ran beside it on the same machine for part of that time::

    OPEN  slack        39 of 42 items passed, 1070 s
    SIGNOFF OPEN xdec (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own-checks: 8 passed, 0 failed

The slack items are those of the slack check alone above, to the digit. Against the release run of
``8392ee9`` and release 2.0's listed figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (listed)
     - release 3.0, ``8392ee9``
     - release 3.0, ``fe4663c``
   * - transmit setup at SS, TT, FF (ps)
     - -13.2, -7.3, -4.4
     - -14.6, -8.0, -4.8
     - -12.3, -6.4, -3.6
   * - transmit hold at SS (ps)
     - -0.2 (1 pin)
     - -0.5 (3 pins)
     - +0.3, met
   * - worst other setup at SS (ps)
     - +28.8
     - +8.5 (``rp3_snp[9]``)
     - +27.1 (``rp2_snp[45]``)
   * - hold at FF, func and shift (ps)
     - n/a
     - +8.9 and +7.4
     - +9.9 and +2.6
   * - ``core_clk`` skew and insertion at SS (ps, own check)
     - n/a
     - 35.2 and 313.5
     - 30.2 and 309.7
   * - receive and transmit lane margin (ps)
     - n/a
     - 4.0 and 7.5
     - 4.4 and 8.3
   * - placed cells, SLVT
     - n/a
     - 110,836, 4.8%
     - 111,001, 6.8%
   * - power, IR drop VDD and VSS
     - n/a
     - 113.7 mW, 1.71%, 1.44%
     - 113.9 mW, 1.71%, 1.44%

The trim floors (-14.0 ps setup, 0.0 ps hold on the flow's extraction) are unchanged. The pending
row ``xdec:slack`` states the new figures. Shift hold at FF (+2.6 ps) is now the release's smallest
margin; the shift stage's flow figure for that end was not read.

Not run: the release bars of the sign-off command and a seed 2 mutant draw (the RTL and bench are
those of ``8392ee9``, whose draw caught 30 of 30 and 20 of 20).
