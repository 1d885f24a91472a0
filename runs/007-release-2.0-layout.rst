Release 2.0 layout
==================

Release 2.0 is laid out again on all layers from the merged sources, with the spare stage
(``3_1_spares``) between global placement and the scan stitch. These runs decided the spare stage's
naming and placement and what the transmit stage keeps. Each ran the whole flow to GDS on eight
threads, in a build folder of the working tree, except where the table says four. The slack
figures are the flow's own at the final stage (``build/pnr/reports/6_final_summary.rpt``), in ps;
where a row says so, ``signoff run --only slack`` ran on that layout too.

Spares
------

The first layout placed 51 clusters on the 30 um grid (4 grid points dropped: 3 on the fences' reach
and 1 too close to a moved point), 1,020 spare cells and one tie each, and the stitch took the 102
spare flops into the ``core_clk`` rising-edge chains (24,402 of 24,402 scan flops on a chain). Three
faults came out of it, each fixed before the release run:

* The tie cell and its net had the same name, ``spare_NN_tie``, and sign-off's netlist reader stopped
  every check that reads the final netlist::

      error run: yosys exited with 1: .../final.v:439489: ERROR: Cannot add cell `\spare_00_tie' because a signal with the same name was already created

  The ties are now ``spare_NN_tielo`` and ``spare_NN_tiehi`` on nets ``spare_NN_low`` and
  ``spare_NN_high``, and the stage stops on a name that is taken.
* Repair moved each driving revision tie towards its load (``RSZ-9984 Moved tie cells ... nearer``),
  up to 5 um from its partner. The pairs are now placed firm, 0.16 um apart on the final layout.
* The coverage report took complement stand-ins without the inverter they need, and a cluster had no
  1 to tie to. Each cluster now has a high tie, and a complement takes a spare inverter too.

Transmit window
---------------

The first layout met every path but the transmit window, which was narrower than release 1.0's but
lay 3.5 ps further towards hold. Release 1.0's flow figures were setup -15.7 at SS and -5.2 at FF and
hold -0.1 at SS, and its sign-off gave -15.1, -5.2 and -1.0 (TT setup -8.2).

The worst hold path shows where the window went. Against release 1.0's lane 29, the forwarded clock
reaches the pin 3.1 ps earlier after the shared path, but the timer credits 6.1 ps less of it, because
the transmit leaf hangs on a net 33 ps earlier in the tree (252.8 ps, where 1.0's took 285.8 ps)::

    release 1.0   clock network delay 270.3 launch, 450.0 capture, reconvergence -53.4, slack +0.1
    release 2.0   clock network delay 227.2 launch, 403.8 capture, reconvergence -47.3, slack -3.4

A later tap should give the credit back, so one run hung the leaf on the latest net within reach.
The credit rose to 56.8 ps, but the net was a leaf of the register tree, whose slew (59 ps at the
state flops) took more than the credit gave, and it loaded that leaf's registers (skew 60.5 ps). The
change was dropped. The rest of the runs moved the window's centre with the forwarded clock's port
buffer, the data lanes' falling-edge flops, or the load on the data lanes' flops:

.. list-table::
   :header-rows: 1
   :widths: 38 10 10 10 32

   * - run
     - setup SS
     - hold SS
     - setup FF
     - outcome
   * - release 1.0 (for reference)
     - -15.7
     - -0.1
     - -5.2
     - sign-off -15.1, -1.0, -5.2, TT -8.2
   * - first 2.0 layout
     - -11.8
     - -3.4
     - -2.9
     - sign-off -11.7, -3.6, -2.9, TT -5.8
   * - leaf on the latest net within reach
     - -13.8
     - -3.9
     - -4.3
     - dropped: core_clk setup -1.9, skew 60.5
   * - forwarded clock buffer ``BUFx3`` SLVT (4 threads)
     - -22.4
     - +7.5
     - -8.3
     - dropped
   * - forwarded clock buffer ``BUFx3`` LVT
     - -15.9
     - +1.4
     - -6.5
     - dropped: sign-off -16.0, +0.7, -6.3, TT -9.3
   * - forwarded clock buffer ``BUFx3`` RVT
     - -10.0
     - -8.6
     - -4.7
     - dropped
   * - high tie in each cluster, firm revision ties
     - -12.0
     - -1.4
     - -3.1
     - kept: sign-off -12.6, -1.1, -3.4, TT -6.5
   * - and data lanes' falling-edge flops in LVT
     - -19.8
     - +0.4
     - -6.3
     - dropped
   * - and data lanes' falling-edge flops ``x3``
     - -29.8
     - +3.1
     - -15.1
     - dropped
   * - and data lanes' falling-edge flops ``x2``
     - -21.7
     - +3.6
     - -10.2
     - dropped
   * - and data lanes' side buffers ``BUFx4``
     - -12.5
     - -2.0
     - -3.3
     - dropped
   * - and data lanes' side buffers ``BUFx8``
     - -13.3
     - -2.5
     - -3.7
     - dropped

No setting met all four of release 1.0's figures. Each step of the forwarded clock's buffer moves the
window by 4.5 ps or more at SS, where the first layout needed 3.3 to 3.9, and moves FF setup by 0.8
times as much, which FF had no room for. Slower falling-edge flops give hold its picoseconds but cost
the falling-edge lanes' setup several times more, since those lanes' setup at SS was as short as the
rising-edge ones'. The load on the data flops moved the window less than a new placement does. The
kept layout differs from the first only in the spare stage (the high ties and the firm revision
ties), and its new placement put the window 2.0 ps nearer setup. Its sign-off slack is better than
release 1.0's in setup at every corner (-12.6 against -15.1 at SS, -6.5 against -8.2 at TT and -3.4
against -5.2 at FF) and 0.1 ps worse in hold at SS (-1.1 against -1.0), with its whole window 2.4 ps
narrower.

Pins
----

That layout's abstract was then found to differ from release 1.1's: the pin placer had placed 1,601
of the 1,918 signal pins again for the new netlist, within the same stretches of edge but in other
places and order (``cfg_ack`` at y = 150.444 um where release 1.0 has 139.884 um). The floorplan now
takes every pin from ``flow/pin_places.txt``, which ``scripts/pin_places.py`` generates from release
1.0's layout, and the abstract equals release 1.1's but for its comment lines. With the pins back, the
placement and every lane's wiring changed once more, and the window moved towards setup:

.. list-table::
   :header-rows: 1
   :widths: 38 10 10 10 32

   * - run
     - setup SS
     - hold SS
     - setup FF
     - outcome
   * - kept layout above, pins from the pin placer
     - -12.0
     - -1.4
     - -3.1
     - dropped: pins differ from release 1.0's
   * - the same with release 1.0's pins
     - -16.5
     - -0.6
     - -5.5
     - the release layout (sign-off figures in ``runs/008-release-2.0-signoff.rst``)

Its whole window (17.1 ps at SS by the flow's figures) is about 1 ps wider than release 1.0's, where
the layouts of the runs above gave 14.5 to 17.7 ps: with the same transmit stage, scripts and cells,
the lanes' own wires and neighbours move each layout's window by a picosecond or two at each edge, and
no setting of the stage tried here moves it by less than the 4.5 ps of one buffer step. The release
run builds this layout, and the transmit window stays open with its figures.
