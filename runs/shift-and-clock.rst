Shift budgets, scan hold and clock arrivals
===========================================

The routed layout met setup and hold in functional mode off the transmit pins, but scan shift
missed on both, 36 pins of the scan enable tree broke the slew limit, and the macros were
clocked after the registers around them. This run gives the falling-edge registers their
budget in the shift constraints, repairs shift hold with a tenth of the buffers, buffers the
scan enable and scan mode nets against real slews, and clocks each macro a little ahead of
its channel's registers. The transmit pins are left out throughout, since their stage is
timed and built apart.

Shift budgets
-------------

Every shift port had its 5 ns budget from the rising edge of ``scan_clk``, so a falling-edge
register behind a port was left half a cycle. Sign-off's slack group showed it on 165 inputs
and 45 outputs (42 of them transmit pins)::

    fail setup/shift/SS: -0.36099 ns (at least 0), rx0_data[4] to u_rx0.fall_data[4]$_DFF_N_/D; 165 of 51277 endpoints miss
    fail output_setup/shift/SS: -0.40517 ns (at least 0), u_tx.u_lane[10].rise_hold$_DFF_N_/QN to scan_out[31]; 45 of 1399 endpoints miss

The shift constraints now find, by a walk from the data and output pins of each edge's
registers, which ports feed or are driven by falling-edge registers. Three scan inputs and
three scan outputs (the falling-edge chains) take their budget from the falling edge alone.
The 162 receive lanes feed one capture flop of each edge, so they take a budget from both
edges, and a false path pairs each edge with the flops of the same edge. The pairs across
edges are not real paths: in shift mode ``scan_en`` holds every capture flop on its scan
input, and the constraints stop with an error if a lane reaches a register whose scan enable
is not held, which a copy with ``scan_en`` held at 0 showed. Every budget stays 5 ns with a
minimum of 0. The transmit pins keep the rising edge.

Shift hold and its buffers
--------------------------

Hold repair in shift kept a margin of 25 ps and added 14,301 buffers. On the clock tree
stage, 12,453 of the ends inside that margin were chain hops between neighbouring flops that
met hold by 10 to 25 ps, and an earlier 5 ps margin had left 32 scan inputs short once
routed. The placement estimate goes wrong on the long wires from the west pins to their
first flops: ``scan_in[0]`` met hold by 29 ps on the estimate and missed by 36 ps on the
extracted layout. The repair now keeps 5 ps everywhere and, for the repair alone, lowers the
hold bound of the scan inputs by 100 ps. In the first build that bound covered the scan
inputs only, and 46 control inputs (``cfg_wdata``, ``cfg_addr``, ``cfg_req``, ``cfg_write``)
then missed hold in shift by up to 28 ps at SS, so the control inputs now share it. The same
stage repairs slew under the shift constraints, since only they show the scan input wires
switching (the first build left two scan input wires at 326 and 358 ps), and keeps the
buffers on the scan input paths as built.

Scan enable and scan mode slew
------------------------------

Case analysis holds ``scan_en`` and ``scan_mode`` in both modes, so the timer showed no
transition on their nets and the repair left inverters of size 1 on them::

    fail slew/shift/SS: 36 pins over; worst u_port3.u_response_gate.u_icg/SE 0.3518 ns (at most 0.32)

The placement and global-route stages now lift the case analysis around ``repair_design``.
With ``scan_en`` alone lifted, sign-off found the control clock mux's select, behind an
inverter on ``scan_mode``, at 346 ps. With both lifted, every slew item passed.

Macro clock taps
----------------

The macros had hung on the nearest leaf of the register tree, up to 50 um from its driver,
and were clocked up to 68 ps after the registers within 40 um of them. A first try gave each
macro a buffer fed from the tree net whose arrival, estimated from the driver, the buffer and
0.5 ps a micron, came nearest 30 ps ahead of those registers. That estimate was off by up to
106 ps, and the macros still arrived at 252 to 360 ps on the routed layout. The clock tree
stage now measures each macro after the pick and moves its tap twice by the measured error,
which brought every macro within 12 ps of its aim at that stage but one, which stayed 35 ps
early (``u_port2.u_wd_high``). The hold buffers directly ahead of macro
inputs fell from 3,909 to 1,738 with the first try and to 209 with the second.

Results
-------

Figures are at SS unless marked, from ``build/pnr/reports/6_final_summary.rpt``, sign-off's
slack, clocks and electrical groups, and the project's own clock check. Paths into the
macros rest on their typical-only views and are estimates. The first build synthesized the
RTL again, since it had changed since the earlier layout (24,146 flops), so part of each
difference comes from the netlist. Register skew had already fallen to 33.3 ps in that
first build, before the second macro tap.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - functional setup WNS, core_clk / rx_fwd_clk0 / rx_fwd_clk1 (ps)
     - 31.5 / 9.6 / 5.6
     - 40.7 / 6.4 / 6.2
   * - functional hold WNS at FF, core_clk (ps)
     - 14.5
     - 9.3
   * - shift setup off the transmit pins
     - 165 + 3 ends miss, worst -405 ps
     - none miss, worst +4.34 ns
   * - shift hold off the transmit pins
     - 6 ends miss, worst -35.5 ps
     - none miss, worst +21.3 ps (FF +1.4 ps)
   * - hold buffers of the shift stage
     - 14,301
     - 1,401 + 72, and 30 for slew
   * - hold buffers in the layout / directly ahead of macro inputs
     - 21,882 / 3,909
     - 7,224 / 209
   * - slew on the scan enable and scan mode nets (ps)
     - 352 (36 pins over 320)
     - 253 and 235, none over
   * - core_clk at the registers, min to max (skew) (ps)
     - 275.0 to 345.6 (70.7)
     - 292.0 to 327.0 (35.1)
   * - core_clk at the macros, min to max (ps)
     - 262.8 to 357.6
     - 248.6 to 292.6
   * - macro lead on its channel's registers (ps), SS / FF
     - -67.7 to +28.3 / -45.8 to +17.9
     - +22.5 to +66.9 / +15.5 to +41.9

The project's clock check, which times every register on its active edge from the
``core_clk`` pin, gave::

    PASS clock check: func SS, core_clk skew 47.7 ps late, 41.3 ps early (limit 80)
    PASS clock check: func SS, core_clk insertion 254.7 ps at u_port2.hold_data[0]$_DFF_P_/CLK behind clkbuf_leaf_2__026611_/Y (limit 350)
    PASS clock check: func FF, core_clk skew 28.6 ps late, 25.7 ps early (limit 80)

Not checked
-----------

Only sign-off's slack, clocks and electrical groups ran, not a full sign-off. The scan shift
simulation, the lane report and the equivalence of the new layout were not run. Shift hold
at FF is met by 1.4 ps on a receive FIFO entry into the alignment register, a path between
clock domains that only shift mode times. The transmit pins still miss in functional mode,
and in shift mode the bound of one core cycle from ``core_clk`` to the transmit pins cannot
be met while both ports carry 5 ns budgets (42 ends at -9.6 ns).
