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

Not checked
-----------

Only the sign-off slack group ran. The electrical group was not run, so the buffer-at-port rule
for ``core_clk``, which now drives two branch cells beside the clock tree's root buffer, is
unchecked. The testbench ran its workload, latency and mix runs in Verilator and passed. The
other nine runs, the four-state simulation, equivalence and the shift-mode slack at the transmit
pins were not looked at. The layout was built while other clock tree and shift hold changes were
in progress in the same checkout, so core and receive figures from it are not comparable.
