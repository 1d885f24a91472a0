Release 1.0
===========

Release 1.0 hands ``xdec``, the interleave decoder slice, to chip integration as a hard block in
ASAP7 for eight copies on the I/O die. This document names the commit, what was run on it, the
verdict, the views and what the release leaves open. How to place, connect and time the copies is in
the integration notes.

This is a draft written before the release run. Every figure that the release run gives is marked
**[release run]** and is filled in from that run, with the run's own name. The rest holds for the
release as it stands.

Commit and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - **[release run]** (the commit from which ``make signoff`` and ``make handoff`` were run)
   * - RTL
     - frozen from commit ``a50f015``. Every later RTL change names its report, review finding or
       failing test in its commit message.
   * - layout
     - built by ``make signoff`` from a clean checkout of that commit, including the changed transmit
       stage and the receive lane padding
   * - outline
     - die 336.42 x 170.37 um, core 332.10 x 166.05 um, 52.0% starting utilization (frozen at RTL
       freeze)
   * - run record
     - ``runs/`` **[release run]**

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - run
     - what it does
     - result
   * - ``make signoff``
     - every level from the RTL to GDS, the whole sign-off command and the project's own checks
     - **[release run]**
   * - ``make own-checks``
     - scan shift simulation, four-state reset, lane report, clock skew and insertion, SLVT share,
       supply layers
     - **[release run]**
   * - ``make handoff``
     - every hand-off view from the final layout
     - **[release run]**
   * - ``make handoff-compare``
     - each timing model against the block's own timing at every port, SS, TT and FF
     - **[release run]** (largest difference)
   * - ``make handoff-check``
     - every view read back, eight copies on a top-level floorplan, the netlist with its parasitics and
       constraints in the timer
     - **[release run]**
   * - ``make handoff-check-fail``, ``make handoff-compare-fail``
     - the read-back on a truncated abstract and the comparison on a model of the wrong corner, both
       of which must fail
     - **[release run]**
   * - ``make lane-report lane-report-doc``
     - every lane's skew at SS and FF, written into ``doc/lane_report.rst``
     - **[release run]**
   * - ``make ci``
     - synthesis, testbench, coverage and mutants, placement, floorplan check, early sign-off and
       equivalence
     - **[release run]**

Verdict
-------

**[release run]**: SIGNOFF PASS or SIGNOFF FAIL, with the project's own checks. Where the run fails,
the README says that the block is not signed off, and every miss stands in ``signoff/pending`` with its
figure and cause. The views are then written from the best routed layout, and this section lists what
the top level must allow for.

On the current layout (commit ``a476ea3``, not the release) the whole sign-off failed only on the
transmit window in mode ``func`` (setup -27 ps and hold -7 ps at SS on 41 pins), and the lane report
found 188 of 203 lanes outside their limits.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - view
     - content
     - size and sum
   * - ``xdec.gds``
     - routed layout with the kit's cells, SRAM macros as empty cells
     - **[release run]**
   * - ``xdec.lef``
     - outline, pins, M8 supply straps, obstructions on M1 to M7
     - **[release run]**
   * - ``xdec_ss.lib``, ``xdec_tt.lib``, ``xdec_ff.lib``
     - timing models, functional mode
     - **[release run]**
   * - ``xdec_ss.spef``, ``xdec_tt.spef``, ``xdec_ff.spef``
     - parasitics of the routed layout
     - **[release run]**
   * - ``xdec.v``
     - routed netlist without taps, fillers and decaps
     - **[release run]**
   * - ``func.sdc``, ``shift.sdc``
     - constraints of both modes
     - **[release run]**
   * - ``doc/lane_report.rst``
     - every lane's skew, limit and margin at SS and FF
     - **[release run]**

Known limitations
-----------------

These come from the design review table and stay open unless the release run closes them.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - finding
     - limitation
     - state at release
   * - 9
     - The transmit window of 40 ps at the pins. The lane ``AO222`` falls about 20 ps slower than it
       rises, which the changed transmit stage is to remove.
     - **[release run]**
   * - 10
     - The receive lane skew of 50 ps, which needs the per-lane delay padding.
     - **[release run]**
   * - 14, 23
     - A receive link reset with a snoop response in the FIFOs or a snoop on the transmit lanes. The
       resend and the host's replay rules are not in the protocol models, and the bench runs are open.
     - **[release run]**
   * - 24
     - Rule 3 compares 12-bit hashes, so sustained host traffic to a line that aliases a snooped line can
       deadlock the slice (specification, section Ordering, Known limitation). Not fixed.
     - open
   * - 1, 2, 12, 13, 16, 19, 22
     - Each passes in the protocol models, and its testbench run is still open.
     - **[release run]**

Figures that include the SRAM macros rest on their typical-only views and are estimates: every path
into or out of a macro, the minimum period of the timing models, the macro power and with it the
block's power and static drop.

Testbench limits
----------------

The testbench guide lists them. The slot sweep of the ordering run does not yet hold a read in its
port queue while the snoop for it is checked, so it does not yet show a lost pending tag. The bench
does not shift the scan chains (the scan shift simulation does) and does not reach the saturation of
the error counts. Where the exact cycle is free, its checks use bounds.

Pending list
------------

``signoff/pending`` at the release commit: **[release run]**. Before the release run it holds the
transmit window in ``func``, the sign-off record, which must be written again by the next whole run,
and the lane report.

What was not checked
--------------------

* The SRAM macros were checked through their typical-only views, and the GDS holds them as empty
  cells. Their real layouts, DRC and LVS inside them, and their timing at SS and FF are the top level's.
* The parasitics come from the platform's one set of extraction rules, so every corner carries the
  same wires.
* No top-level design or routing was built. The read-back places eight copies, checks overlaps,
  approach and pin access, and times the block alone.
* The timing models describe functional mode only. Shift mode is timed with the netlist.
* The models' pin capacitances, pulse-width and minimum-period arcs and the reset pins' arcs were not
  compared with the block.
* The kit's technology LEF has no antenna rules, so antennas across the block's edge are not checked.
