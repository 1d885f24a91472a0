Runs
====

Each row is one run of the flow that decided something. Slack is setup at SS in mode ``func``
(``core_clk`` unless named), hold the worst over SS and FF, in ps. Figures that include paths into
the SRAM macros rest on their typical-only views and are estimates. The records beside this file
give causes, fixes and report lines.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 8 windows
     - ``e05d750``
     - synthesis
     - -28 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,145
     - first synthesis
   * - placement, no fences
     - ``fed71fa``
     - placement
     - -528
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,146
     - first placements
   * - placement, port fences
     - ``454b0e6``
     - placement
     - -355
     - n/a
     - n/a
     - 39% of the die over capacity
     - n/a
     - n/a
     - first placements
   * - placement, clock root and receive packing
     - ``8eceb3a``
     - placement
     - +37.8
     - 0
     - n/a
     - 120% worst gcell
     - n/a
     - 30,146
     - first placements
   * - first routed layout, 4 windows
     - ``de0b058``
     - GDS
     - +31.5 (transmit -51.5)
     - 0 (transmit -1,938.6)
     - +14.5 (transmit -18.3)
     - 0
     - 0 router, 0 deck
     - 31,261
     - first whole sign-off
   * - transmit selects at the pin
     - ``4fbf802``
     - GDS
     - transmit -25.8
     - n/a
     - transmit -8.0
     - 0
     - 0 router
     - n/a
     - transmit window
   * - shift budgets, macro clock taps, scan nets
     - ``a476ea3``
     - GDS, whole sign-off
     - +40.7 (transmit -27.3)
     - 0 (transmit -908.3)
     - +9.3 (transmit -6.7)
     - 0
     - 0 router
     - n/a
     - shift budgets, scan hold and clock arrivals; second whole sign-off
