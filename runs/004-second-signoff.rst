Second whole sign-off
=====================

The second whole run was made on the layout built from commit ``a476ea3`` in a fresh checkout, with
6 cores. That layout carries the transmit selects at the ``core_clk`` pin, the shift budgets from the
edge of each port's registers, the shift hold repair at a 5 ps margin, the scan enable and scan mode
nets built against real slews and a clock tap for each macro. The project's own checks ran on the same
layout.

Every check now passes but the slack group: clocks (clock-pin slew 28 ps at typical, port skew
29 ps), electrical, mutants (26 of 30, 17 of 20 in control logic), gatesim, equiv, rtl, structure,
crossings, drc, lvs, power (112 mW, an estimate) and ir (1.71%). The run took 60 minutes. What failed
was the transmit window in mode
``func`` and, in shift mode, the 42 transmit pins, whose one-cycle bound from ``core_clk`` could not
be met with 5 ns port budgets::

    fail output_setup/func/SS: -0.027253 ns (at least 0), core_clk to tx_data[2]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.006668 ns (at least 0), core_clk to tx_data[36]; 40 of 1366 endpoints miss
    fail output_setup/shift/SS: -9.6149 ns (at least 0), core_clk to tx_data[2]; 42 of 1399 endpoints miss

The shift constraints were then changed twice and judged with the slack group alone on the same
layout. Holding ``core_clk`` low in shift mode removed the bound but left each lane flop against the
rising-edge budget (-209 ps, then -167 ps on the other edge's flops). Giving each transmit pin a
budget from both edges closed shift mode. Two false paths that paired each budget with the lane flop
of its own edge were tried with it, and CI's early check then showed that they match no path, so
they were removed::

    OPEN  slack        38 of 42 items passed, 601 s

leaving only the four functional transmit items above (setup -27 ps at SS, -16 at TT, -10 at FF, hold
-7 ps at SS).

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - pass, 32 chains
   * - four-state reset
     - pass, 6 reset sequences, 54 control bits, RTL and layout netlist
   * - core_clk skew and insertion
     - pass, 47.7 ps and 254.7 ps at SS, 28.6 ps and 156.3 ps at FF
   * - SLVT share
     - pass, 5.4%
   * - supply layers
     - pass, M8 and below
   * - lane report
     - fail, 188 of 203 lanes outside their limits under derates

The lane report's summary::

    lanes: receive  SS skew -55.0 to 72.3 ps under derates, centres -28.0 to 39.9 ps
    lanes: receive  FF skew -31.3 to 21.0 ps under derates, centres -20.5 to 9.6 ps
    lanes: transmit SS skew -44.7 to 37.8 ps under derates, centres -5.8 to 0.1 ps
    lanes: transmit FF skew -24.5 to 20.7 ps under derates, centres -3.1 to -0.9 ps

The receive lanes need the per-lane delay padding of the plan, which is not built. The transmit lanes
follow the functional transmit miss.
