First whole sign-off
====================

The first whole run of the sign-off command was made on the layout built from commit ``de0b058``
in a fresh checkout (synthesis, then every layout stage to GDS in about 4 minutes), with 4 cores.
It took 68 minutes. The verdict was SIGNOFF FAIL, but every failing item other than timing, the
clock checks, two slew limits and the record was a pending row with nothing left under it, so the
pending list now holds only those.

What passed: lock, design, bench (12 runs), coverage (100% of lines and branches), size, equiv, rtl
(2 of 76,509 points on random cycles: ``u_ordering.tracker_used[1]`` and ``[2]``), crossings,
placement, macros, grid, routing (0 router violations), antenna (the kit has no rules), power, ir,
drc (0 violations, 86,375 markers in the 15 rules that stock blocks also break), lvs (macros as black
boxes), corners, parasitics, gatesim, sdc, constrained, exceptions and goals. Structure failed only on
the seven reserved bits of each snoop bus, which are now listed as allowed unread inputs. Mutants
caught 22 of 30 with the bench of that commit; the later bench catches 26 of 30 and 17 of 20 in
control logic.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, utilization
     - 116,100, 57.0%
   * - die
     - 336.42 x 170.37 um
   * - power, of it macros
     - 111.9 mW, 77.0 mW (estimate: typical-only macro views and the specification's macro power)
   * - static drop
     - 1.71% (10.8 mV), limit 3%
   * - setup, func, SS / TT / FF
     - -42.4 / -26.9 / -19.1 ps, transmit pins only
   * - hold, func, SS / TT / FF
     - -13.2 / -0.4 / +6.2 ps, transmit pins only
   * - setup, shift, SS
     - -433 ps, falling-edge registers behind 5 ns port budgets
   * - hold, shift, SS
     - -146 ps, transmit pins against the mean ``scan_clk`` arrival
   * - core_clk arrival, SS
     - 297 ps mean

The failing lines of the report::

    fail output_setup/func/SS: -0.042432 ns (at least 0), core_clk to tx_data[28]; 41 of 1366 endpoints miss
    fail output_hold/func/SS: -0.013157 ns (at least 0), core_clk to tx_data[22]; 41 of 1366 endpoints miss
    fail setup/shift/SS: -0.32241 ns (at least 0), rx1_data[19] to u_rx1.fall_data[19]$_DFF_N_/D; 165 of 51289 endpoints miss
    fail port_skew/func/SS/core_clk: 0.05406 ns (at most 0.05), u_port0.header_credit$_SDFF_PP0_/CLK at 0.3511, mean 0.297
    fail slew/func/TT: 125.2 ps (at most 60), u_port3.write_slot[3]$_SDFFE_PP0P_/CLK; 57 of 24146 pins over
    fail slew/func/SS: 39 pins over; worst rebuffer816/A 0.3419 ns (at most 0.32)

The transmit window is the subject of the transmit run record. The shift budgets, the scan-net slew
and the macro clock arrivals are the subject of the shift and clock record. The port skew and the
clock-pin slew at typical remain open.
