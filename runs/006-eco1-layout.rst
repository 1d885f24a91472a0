ECO 1 layout
============

Release 1.1 is built by ``make eco`` on the routed database of release 1.0: the patch logic is
synthesized on its own, its cells and 20 new flops are copied into the release database next to the
registers that they read, and only the nets that gain a pin are routed again. The stage takes under a
minute on 8 threads. Two runs of the stage decided its form, both judged at placement and global
route before the detailed route, with the touched endpoints (the new flops' and the read data
registers' D pins) timed at SS and FF in ``func`` on the estimates of each step.

First run: a first version of the stage, not committed
------------------------------------------------------

The patch logic was synthesized without budgets, so it came out as a ripple carry chain, and the
fill next to each new cell was cleared one filler at a time, nearest first. Freed single sites lay
apart in different rows, so the legalizer found no gap wide enough near many aims and put cells up
to 126 um away. Port 3's stall flag was the furthest, and it drove the wire to the control
unit straight from its flop::

    226.7  546.0 ^ u_port3.rule3_stall$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    168.2  714.2 ^ eco1_logic_089_/Y (AND4x1_ASAP7_75t_R)
    ...
           -267.8   slack (VIOLATED)

Second run: commit ``3522594``
------------------------------

Three changes, each from that path:

* The patch logic is synthesized against budgets of its own (inputs 300 ps into the cycle, the issue
  register's next state at 850 ps, outputs 100 ps before the edge). Its estimate meets them but
  for 8 ps on the issue path, with the same 117 cells.
* Each new cell takes the nearest run of touching fill cells that is at least as wide as itself and
  is placed where the run began, so the legalizer moves nothing.
* Each stall flag drives its wire through a ``BUFx4f`` beside the flop, and the count logic aims at
  the control unit's registers alone.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - fill cells taken out
     - 517
     - 181
   * - furthest new cell from its aim (um)
     - 126.0
     - 8.2
   * - touched ends, setup at SS, placement / global route / route (ps)
     - -360.2 / -358.2 / -267.8
     - +95.9 / +42.8 / +63.4
   * - touched ends, hold at FF, placement / global route / route (ps)
     - +45.2 / +48.7 / +48.4
     - +45.1 / +49.0 / +50.7
   * - nets routed again by the stage
     - 255
     - 259
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The routed summary of the whole block on the stage's own extraction equals release 1.0's in every
group but one (core_clk hold at SS, +27.7 ps before and +26.8 ps after), and the transmit window
reads the same -15.7 ps at SS and -5.2 ps at FF. The worst touched setup end after routing is
``u_cfg.rdata_core[15]`` at +63.4 ps, and the worst stall flag ``u_port3.rule3_stall`` at +145.4 ps.

Checks on the second run's layout
---------------------------------

Run in the patched copy on that layout before the whole sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen (sign-off command)
     - 7 of 7 items passed, 141 cells added, 0 removed, 0 resized, 0 moved, 320 nets rerouted
   * - equiv (sign-off command), against the resynthesized patched RTL
     - 6 of 6 items passed
   * - eqcheck, patched RTL against its synthesis, then that synthesis against the ECO netlist
     - equivalent, 35 s and 12 s
   * - own checks, on wires extracted in their own sessions
     - 6 of 6 passed, 32 chains shift, core_clk skew 55.3 ps and insertion 328.9 ps at SS
   * - lane reports of both releases, same extraction
     - equal, line by line

The limit on rerouted nets had been set at 300 from the 259 nets that the stage takes the wires off.
The router also ripped up 61 neighbours, so the frozen check counted 320, and the limit now allows
about a third more than the stage's own count (350).

Release 1.1 run: commit ``4098e96``
-----------------------------------

``make eco-signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` in a clean checkout with an empty
home took 2 h 33 min. It built release 1.0 again (the same DEF as release 1.0), the ECO layout (the
same DEF as the second run above) and ran the whole sign-off in the patched copy::

    PASS  frozen       7 of 7 items passed, 513 s
    OPEN  slack        38 of 42 items passed, 2051 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN xdec_eco1 (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check counted 141 cells added, 0 removed, 0 resized, 0 moved and 320 nets rerouted, and
slack is open on the transmit window alone at release 1.0's figures. The own checks passed 6 of 6 on
the sign-off parasitics. ``doc/release.rst`` (Release 1.1) gives every figure.
