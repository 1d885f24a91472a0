ECO 1
=====

Release 1.1 adds the ``STALL_SNOOP`` count and the new ``ID`` low byte to release 1.0 without
touching the frozen RTL, testbench, scripts or layout. The interface document (Register map) and the
specification (ECO 1) describe the change.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``rtl.patch``
     - the RTL change: the stall flag in each port channel, the count and the read path in the
       control unit, the ``ID`` value
   * - ``tb.patch``
     - the testbench change: the reference model's register, the bench case, the new ``ID``
   * - ``stall_snoop_logic.sv``, ``stall_snoop_logic.sdc``
     - the same function written on the registers and nets of the release netlist, with its timing
       budgets, which the layout stage copies into the release database
   * - ``eco.mk``
     - the targets below

``make eco-source`` copies the project into ``build/eco1`` and applies both patches there, and every
other target works from that copy. The copy has a build folder of its own, and the release layout
stays in ``build/pnr``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it does
   * - ``make eco``
     - the release layout (``make layout``), the patched copy and its synthesis, the patch logic,
       and the ECO layout stage with its GDS and picture in ``build/eco1/build/pnr-eco``
   * - ``make eco-bench``
     - the testbench of the patched copy through the sign-off command (CI runs it)
   * - ``make eco-bench-fail``
     - the patched testbench on the release RTL, where the ``STALL_SNOOP`` case must fail
   * - ``make eco-signoff``
     - the whole sign-off of release 1.1 and the project's own checks on the ECO layout
   * - ``make eco-eqcheck``, ``make eco-eqcheck-fail``
     - the ECO netlist against the patched RTL in two steps, and a copy with one swapped patch gate,
       which must fail
   * - ``make eco-lane-compare``
     - the lane reports of both releases, which must be equal
   * - ``make eco-handoff``, ``make eco-handoff-diff``
     - the hand-off views of release 1.1 with their model comparison and read-back, and the views of
       both releases side by side

The layout stage (``flow/eco1.tcl``) reads ``build/pnr/6_final.odb`` and moves and removes no cell
of it. Each new cell goes into the nearest run of fill cells that is wide enough, next to the
registers that it reads. The four stall flags sit beside their port's issue register, each with a
buffer for its wire to the control unit, and the 16 count flops beside the error counts. Every new
flop takes the clock leaf and scan enable of its neighbour and enters the scan chain just ahead of
it. Only the nets that gain or lose a pin are routed again, and the chains are written to
``scan_chains.txt`` beside the layout for the scan shift simulation.
