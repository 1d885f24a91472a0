First placements
================

The first placements used the synthesized netlist at ``WINDOWS`` = 8 (88,960 cells) on a core sized
from the scan netlist at 52% utilization: 335.88 x 167.94 um (622 rows of 6,220 sites), die
340.20 x 172.26 um. The plan expected 310 x 155 um from 11,500 um2 of cells. The scan netlist holds
15,700 um2, so the core grew in both directions at the same 2:1 ratio.

Setup at SS in mode ``func`` (ideal clocks, 5% derates, 30 ps uncertainty) moved as follows.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk WNS (ps)
     - note
   * - 1
     - no region constraints
     - -528
     - the port logic spread across the die, with paths of 500 um
   * - 2
     - each port's registers fenced into its column
     - -355
     - 39% of the die over routing capacity, because a fence keeps every other cell out and the shared
       units were packed into the north band; reverted
   * - 3
     - no fences but for the pin-bound units, setup repair after legalization
     - -9
     -
   * - 4
     - core clock mux fixed under the ``core_clk`` pin, each receive cluster packed into 40 um with its
       forwarded clock in the middle
     - +37.8
     - rx_fwd_clk0 +45.4, rx_fwd_clk1 +47.7
   * - 5
     - root-port pin registers fenced into the south band
     - -11.7
     - 7% congestion; reverted

Run 4 is the placement that the flow keeps. On the netlist synthesized an hour earlier the same flow
gave -19.0 ps on 8 endpoints. The worst class is the request-queue read-ahead loop, from the queue
macro's read data through the hash compare and the issue decision back to its read address (12 gates
in about 14 um after 240 ps of macro clock-to-output, an estimate from the typical-only view plus 10%).

The global-route estimate said that the design will route: the tightest gcell was at 120% in port 1's
column, and 6% of the die was over 100%.

The placed trial of the transmit stage gave 98 to 152 ps from the ``core_clk`` pin to the transmit pins
at SS, against the plan's budget of about 90 ps. The four cells of the chain (clock mux AO22x2 40 ps,
select buffer 32 ps, select inverter 8 ps, lane AO222x2 64 ps) take about 144 ps by themselves, so the
budget needs a change of the stage, not of placement. It stays open.
