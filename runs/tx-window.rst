Transmit window
===============

Each transmit lane must switch within 40 ps of its forwarded-clock edge at the pins, at SS and FF
with 5% OCV. The constraints hold the output delays to a window of [40, -40] ps against
``tx_fwd_clk`` at its pin, on the same edge, with 30 ps setup and 8 ps hold uncertainty, so a lane
may lead the forwarded clock by 32 ps and trail it by 10 ps before the derates are counted.

Cause
-----

On the routed layout before this change all 41 transmit pins failed: setup -44.6 to -51.5 ps and
hold -10 to -18 ps at SS, setup -23.9 ps at FF. The lane muxes took both selects from one buffer
behind the core clock mux, and every lane made its own complement with an ``INVx1``. A clock used
as data earns no credit for shared cells, so the 98 to 152 ps from the ``core_clk`` pin were
derated in full, and the lanes that switch through the complement carried an extra inverter and
the slow falling arc of the ``AO222x2``. The worst setup path at SS read::

    42   30.8545  0.0364  0.0335  0.1078 ^ transmit_select_invert2/Y (BUFx12f_ASAP7_75t_SL)
     1    0.5910  0.0147  0.0108  0.1185 v u_tx.u_lane[37].u_select_invert/Y (INVx1_ASAP7_75t_SL)
     1    2.6629  0.0253  0.0435  0.1620 v u_tx.u_lane[37].u_mux/Y (AO222x2_ASAP7_75t_SL)
                                 -0.0446   slack (VIOLATED)

Fix
---

The selects now leave the ``core_clk`` pin ahead of the test clock mux, through one ``BUFx12f``
for the true select and one ``INVx8`` for the complement, both under the pin and both held off the
clock tree. The per-lane inverters are gone. In shift mode ``core_clk`` then reaches the transmit
pins as data, so the shift constraints bound those paths to one core cycle.

Results
-------

Sign-off slack group (``--only slack``) on the routed layout, transmit pins only, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS, worst
     - -51.5
     - -25.8
   * - hold at SS, worst
     - -18.3
     - -8.0
   * - setup at FF, worst
     - -23.9
     - -9.0
   * - hold at FF, worst
     - 4.0
     - 8.4
   * - ``core_clk`` pin to transmit pin at SS, placed trial
     - 97.7 to 156.8
     - 71.0 to 118.7
   * - lane spread at SS, placed trial
     - 59.1
     - 47.7

The before column of setup and hold is the layout flow's final report, and the after column is the
sign-off command's. The remaining miss has one cause at both edges. The worst setup path now
switches through the complement into the falling arc of the ``AO222x2`` (54.4 ps late) against the
forwarded clock's rising arc (31.0 ps early), and the worst hold path is the same pair at the
falling edge (29.8 ps early against 48.9 ps late). The ``core_clk`` input net, which now carries
three loads, adds about 6 ps between its late and early delays::

     3  10.6526  0.0504  0.0227  0.0227 ^ core_clk (in)
    42  29.9582  0.0454  0.0240  0.0467 v transmit_select_invert/Y (INVx8_ASAP7_75t_SL)
     1   3.1778  0.0273  0.0544  0.1011 v u_tx.u_lane[2].u_mux/Y (AO222x2_ASAP7_75t_SL)
                                -0.0258   slack (VIOLATED)

A lane cell whose rising and falling outputs match, or a launch stage in which data and forwarded
clock leave through the same arcs from flops on one clock branch, is the next step.

Release layout
--------------

The whole sign-off of the release (release run record) read the same stage on the layout rebuilt
with the exact rule 3 compare and the reset change of the transmit lanes: setup -15.1 ps and hold
-1.0 ps at SS, setup -8.2 ps at TT and -5.2 ps at FF. The spread is about what it was (16.1 ps of
misses at SS against 14.8 ps on the layout of ``50f681b``), but its centre moved 7 ps towards setup:
the forwarded clock's offset comes from its smaller port buffer alone, and the routed lanes of the new
placement arrive later against it. Moving the offset would share the miss between setup and hold and
close neither. The lane report, now on the sign-off command's parasitics, puts every transmit lane
within +-40 ps (-32.7 to +25.4 ps at SS), because its limit carries no clock uncertainty.

Not checked
-----------

Only the sign-off slack group ran. The electrical group was not run, so the buffer-at-port rule
for ``core_clk``, which now drives two branch cells beside the clock tree's root buffer, is
unchecked. The testbench ran its workload, latency and mix runs in Verilator and passed. The
other nine runs, the four-state simulation, equivalence and the shift-mode slack at the transmit
pins were not looked at. The layout was built while other clock tree and shift hold changes were
in progress in the same checkout, so core and receive figures from it are not comparable.

Matched lane stages
-------------------

Two more launch stages were tried on the tree database of the same layout with
``make transmit-options`` (``flow/transmit_options.tcl``). The script rebuilds every lane beside
its pin and times the pins as the sign-off timer does, with propagated clocks, 5% OCV and the
placement parasitics. The as-built stage reads about 10 ps worse there than in sign-off's routed
run, so only the differences between rows count.

* ``aoi_inv`` is the two inverting stages of the plan, an ``AOI222xp33`` with the consensus term
  and an ``INVx3`` at the pin, so that each output edge passes one rising and one falling arc.
* ``nand_inv`` is three ``NAND2xp5`` (the two phase terms and the consensus term), a ``NAND3x1`` and an
  ``INVx3``, so that every arc from a select to the pin has a single sensitizing condition.
* ``nand_inv_trim`` is the same with an ``INVx2`` at the forwarded-clock pin, to let the lanes lead.

.. list-table:: Worst transmit pin, ps, placed estimate
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - as built (``AO222x2`` and ``BUFx6f``)
     - -36.9
     - -15.6
     - -15.8
     - 2.9
   * - ``aoi_inv``
     - -46.5
     - -28.7
     - -24.8
     - -8.4
   * - ``nand_inv``
     - -30.0
     - -4.7
     - -16.8
     - 8.1
   * - ``nand_inv_trim``
     - -26.3
     - -8.8
     - -15.4
     - 6.5

The ``AOI222xp33`` is too weak for the pin stage. Its arcs from a select change by up to 30 ps with
the state of its four data inputs, which the timer takes at their worst for the data and at their
best for the forwarded clock. The NAND stage matches the edges: one lane's four arrivals from the
``core_clk`` edges lie within 4 ps of each other at SS, against 9 ps as built, and the sum of setup
and hold slack improves by 12 ps.

None of the three fits, for one cause. The timer gives each path from the ``core_clk`` pin an early
and a late arrival about 30 ps apart at SS (``tx_data[20]``, rising from the rising edge: 90.5 to
121.2 ps, and the forwarded clock 91.5 to 123.2 ps). Of that, 10% is the derate. The reports show the
rest to follow the load: the select nets carry 26.5 fF early and 32.2 fF late, since the libraries
give each input pin a capacitance range whose low end is about 20% under the nominal, and that moves
every slew and delay of the select nets and of the small lane gates. Data and forwarded
clock share the pin and the select drivers, but a clock used as data gets no common-path credit (the
reconvergence line reads 0.0 even when both paths pass the same buffer), so both spreads count. With
a window of 42 ps after uncertainty, setup plus hold slack cannot be positive while each path runs
about 100 ps from the pin. A stage must either be launched from flops whose clock path the forwarded
clock shares, so that the timer credits the common part, or reach the pins in well under 70 ps.
Neither was built. The as-built stage stays, and the transmit window stays open in the pending list
with the routed figures of the second whole sign-off.

Data checks
-----------

``make transmit-data-check`` (``flow/transmit_data_check.tcl``) times the data check of lane 5's
rising half on the routed layout, then with 40 ps assigned to the wire into the mux data input, then
with the rising-half flop swapped to a rising-edge flop.

.. list-table:: Data check at ``u_tx.u_lane[5].u_mux/A2``, ps
   :header-rows: 1

   * - case
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - as built
     - 63.5
     - 270.4
     - 209.8
     - 160.5
   * - 40 ps on the data wire
     - 21.6
     - 308.4
     - 167.8
     - 198.5
   * - flop on the rising edge
     - 581.6
     - 763.3
     - 721.6
     - 655.3

The check follows a delay on the data input exactly (41.9 ps of setup slack lost at SS for 40 ps, the
rest being the derate), but it does not see a launch flop on the wrong edge. The margins of -980 and
+1020 ps shift the check by one core period, and a flop on the other edge is then paired with the
other select edge, where it passes by more than half a cycle. The data checks therefore bounded how
late the data of a correctly clocked lane might settle, and said nothing about the edge of its flop.
The stage below replaces them, so they were not mended. The two trials of this section and the last
ran on the layout of commit ``a476ea3`` with the scripts of commit ``da45d7e``.

Flop-launched stage
-------------------

Both trials point at the missing common-path credit. A small netlist with two flops on one leaf and
a generated clock traced through one of them showed that the timer does credit a flop-launched lane
against a forwarded clock that leaves through a flop of the same leaf. The stage was rebuilt that
way (commit ``040ffd1``). Each lane is the XNOR of a rising-edge and a falling-edge state flop, each
edge turning its own flop, behind a port buffer fixed under the pin. The forwarded clock is one more
such lane, with ``tx_fwd_clk`` traced through its flops. The 84 state flops hang on one leaf, and
each flop's other loads (next state and scan) hang on one buffer beside it. The mux exceptions and
data checks are gone, since every pin path now starts at a flop.

The sign-off slack group ran on the routed layout of this stage in a separate build, first with
``XOR2x2``, ``x1`` flops and ``BUFx4`` port buffers, then with the cells chosen from a sweep of cell
swaps timed on that routed database with its extracted parasitics: ``XNOR2x2``, ``x4`` flops,
``BUFx3`` port buffers and a ``BUFx2`` for the forwarded clock, which puts its edges a few picoseconds
after the lanes'. The second run also hangs the leaf on the tree at about the registers' mean
arrival less the lane delay, because with the leaf on the clock root the transmit pins switched
76 ps before the mean scan_clk arrival that the shift budgets count from.

.. list-table:: Worst transmit pin, ps, sign-off slack group on the routed layout
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup TT
     - setup FF
     - hold FF
     - shift hold SS
   * - lane mux, selects at the pin (second whole run)
     - -25.8
     - -8.0
     - -16.0
     - -9.0
     - 8.4
     - met
   * - state flops and XOR, leaf on the clock root
     - -21.7
     - 1.7
     - -13.3
     - -9.3
     - 17.4
     - -75.9
   * - state flops and XNOR, chosen cells, leaf tapped from the tree
     - -12.0
     - -6.7
     - -7.7
     - -5.9
     - 8.2
     - 51.5

The worst setup path of the first flop-launched run shows what is left. After the leaf, which both
paths share and the timer credits (21.9 ps), the lane runs 144.5 ps late and the forwarded clock
112.9 ps early::

    84   49.5303    0.0381    0.0360    0.6046 v transmit_leaf15610/Y (BUFx16f_ASAP7_75t_SL)
     2    1.9521    0.0312    0.0648    0.6753 v u_tx.u_lane[27].fall_state$_SDFF_NP0_/QN (SDFLx1_ASAP7_75t_SL)
     1    1.1599    0.0139    0.0376    0.7129 ^ u_tx.u_lane[27].u_drive/Y (XOR2x2_ASAP7_75t_SL)
     1   10.2267    0.0343    0.0347    0.7477 ^ transmit_output29/Y (BUFx4_ASAP7_75t_SL)
                                        -0.0217   slack (VIOLATED)

Of the 31.6 ps between them, 12.9 ps is the derate and the rest comes from the state flop and the
XOR. A flop that turns at every edge alternates the direction of its output from cycle to cycle, and
the gate's other input alternates with it, so every lane, the forwarded clock included, passes
either a rising or a falling flop output and either state of the gate. At SS those arcs differ by
about 13 ps in the flop and 13 ps in the gate. The chosen cells halve that, and the window still
misses by 12 ps of setup and 7 ps of hold at SS. Its cause is the alternation itself, which no
choice of cells removed, and a stage without it would need a DDR cell that the kit does not have.

In shift mode both state flops of a lane now shift, so each transmit pin changes after both
scan_clk edges. The shift constraints hold each pin's setup to the budget of the edge whose flop
changes it and keep the hold of every change against the other edge's strobe (commit
``c1284ad``). Timed with those constraints on the second layout and its SS parasitics (a session of the
layout tool, not the sign-off command), the transmit pins meet shift setup by more than 4.8 ns and
hold by 51.5 ps at SS. The shift hold column of the table comes from that session.

``make transmit-data-check`` (``flow/transmit_data_check.tcl``) now times one lane's pins on the routed layout as built, with 40 ps assigned before its port
buffer, and with its falling-edge state flop swapped to a rising-edge flop.

.. list-table:: Lane 5, worst of both edges, ps, placement parasitics on the routed layout
   :header-rows: 1

   * - case
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - as built
     - -9.7
     - -0.4
     - -4.7
     - 15.3
   * - 40 ps before the port buffer
     - -51.6
     - 37.6
     - -46.6
     - 53.2
   * - falling-edge flop on the rising edge
     - -9.6
     - 5.8
     - -4.6
     - 21.5

The pin checks follow the delay (41.9 ps of setup lost at SS). A wrong-edge flop is not a timing
fault, since the pin then has no path from the falling edge at all, so timing cannot show it. The
testbench does: with every lane's falling-edge flop on the rising edge, the workload run fails in
its first cycle (``tx_fwd_clk shows 1 in the high phase and 1 in the low phase``).

Not checked
-----------

The cell sweep timed swapped cells on the wires of the first routed layout, so its figures were
estimates until the second layout was routed. The FF figures of the as-built check row come from
placement parasitics on a routed layout. The electrical group did not run on these layouts, so the
port buffer rule was seen only in the whole sign-off (runs/ record of that run).

Budget of the window
--------------------

After the release run the window was budgeted once more from the release run's worst paths and the
SS Liberty tables of the cells in the stage, to judge a fourth stage before building it. No layout
was built for it, so the figures below are estimates.

For a lane of late delay L and early delay L' from the shared leaf, and a forwarded clock of C and C',
setup needs 1.05 L - 0.95 C' <= 10 ps and hold 0.95 L' - 1.05 C >= -32 ps, so the window of 42 ps
must hold (L - L') + (C - C') + 0.05 (L + L' + C + C'). With each path about 110 ps from the leaf,
the derates alone take about 22 ps of the 42. The four arcs of ``XNOR2x2`` from one input read 23.0
to 34.6 ps at a 20 ps input slew and 1.8 fF, a range of 11.6 ps; the other ``XOR2`` and ``XNOR2``
sizes of the kit range from 9.4 to 13.8 ps. The forwarded clock adds its own two rising arcs (6.3 ps
apart in ``XNOR2x2``), and the state flops' rising and falling outputs differ by about 1.6 ps. The rest
of the 58 ps that the release run needs comes from the early and late pin capacitances and slews.

A stage whose forwarded clock leaves the shared leaf through buffers alone, so that the clock passes
the same arc at every edge, would drop (if the timer credits its common path, which was not tried)
the clock's arc spread, about 8 ps, and need about 50 ps: still over the window. By this estimate no
stage that launches from the kit's flops through an ``XOR2`` or ``XNOR2`` and a port buffer fits
with these derates, which is why the pending row names a DDR output cell.
