ECO 2 layout: CONTROL.MISS_FIRST in metal on release 2.0
=========================================================

ECO 2 adds ``CONTROL.MISS_FIRST`` and steps the metal revision to 1 (interface, Register map). It is
made on the routed database of release 2.0 (DEF SHA-256 ab29dd39a6fd4869) by rewiring free spares
and one metal revision tie. No cell is added, removed, moved or resized.

Planned cells
-------------

The change was mapped by hand onto the release netlist before the first run. Every term it needs
already exists as a net of the control unit, so the two registers, the capture enable and the read
path take nine gates and both flops of cluster 48, which sits at (256.6, 137.0) um among the control
unit's read, miss and count logic. No other cluster is used: eight gates and both flops.

The distances below were planned before the first run. They are Manhattan, between cell origins in
the release DEF. "Reads" is the farthest release driver whose net the spare reads, "drives" the
farthest load of its output. The stage's own list measures from cell centres, so its figures differ
by up to 0.6 um (the OR5 drives 22.3 um there, the OA33 21.5 um).

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 15 15

   * - spare
     - kind
     - function
     - reads (um)
     - drives (um)
   * - ``spare_48_flop_0``
     - flop
     - ``MISS_FIRST`` register (``u_cfg.miss_first``)
     - 0.0
     - 2.5
   * - ``spare_48_flop_1``
     - flop
     - miss-counted flag (``u_cfg.miss_counted``)
     - 0.0
     - 6.6
   * - ``spare_48_nor2_0``
     - nor2
     - ``MISS_FIRST`` held: no write and no reset, bit set
     - 11.9
     - 2.4
   * - ``spare_48_ao33_0``
     - ao33
     - ``MISS_FIRST`` next state
     - 15.0
     - 4.3
   * - ``spare_48_nor2_1``
     - nor2
     - flag held: no clearing write, flag set
     - 16.9
     - 3.1
   * - ``spare_48_oa211_0``
     - oa211
     - flag next state with the synchronous reset
     - 39.7
     - 1.3
   * - ``spare_48_oa33_0``
     - oa33
     - capture enable into the miss gate's OR with the reset
     - 39.9
     - 21.4
   * - ``spare_48_inv_0``
     - inv
     - ``MISS_FIRST`` in true polarity
     - 0.0
     - 0.7
   * - ``spare_48_and5_0``
     - and5
     - read of ``MISS_FIRST`` at 0x001
     - 18.1
     - 1.9
   * - ``spare_48_or5_0``
     - or5
     - read data bit 1 next state
     - 25.2
     - 21.8

The release nets that the change reads are the control register's clock gate enable (reset or a
write to 0x001), the entry registers' data net for bit 1 (write data bit 1 and not reset), the
clearing write of ``ERR_MISS``, the registered miss event, an inverted core reset, the read strobe,
the decode of address 0x001 and the old data input of ``rdata_core[1]``. The miss gate's OR with the
reset takes the capture enable on its second input, and the read input of metal revision bit 0
moves from the low tie of its pair to the high tie beside it.

The plan's finding 19 expected a third of the gates from clusters 32 to 50 um away. With the flag
flop and the release's own decode and reset nets, no gate beyond cluster 48 is needed.

Bound on rerouted nets
----------------------

The change touches 21 nets: 13 release nets gain or lose a pin (the eight read nets above, both
spare flops' outputs, cluster 48's low tie, and both ties of revision bit 0) and 8 nets are new. The
router may also rip up neighbours. ECO 1 ripped up 61 neighbours for 259 nets, about a quarter, but
a small change in one spot can disturb more per net, so the bound allows more than one neighbour
for each net: **at most 50 nets rerouted**, rip-up included. This bound is written before the first
run and is not raised afterwards.

Runs
----

The stage (``flow/eco2.tcl``, ``make build/eco2/build/pnr-eco/6_final.gds``) ran on the release 2.0
database in the working tree at ``9092c0f`` and again, with the checks of review findings 74 and 80,
at ``e0ecf0f``. Both runs wrote the same DEF (SHA-256 ``9674f2c643a68442``), in about a minute with 4
threads. The first ran from a copy of the project that held the RTL patch alone, because the bench
patch did not exist yet; the layout does not read the bench.

.. code-block:: text

   eco: metal revision bit 0 moved from _039088_ to _027879_ at _102758_/C2
   eco: 10 spares used, listed in build/eco2/build/pnr-eco/spares_used.csv
   eco: 21 nets to route again
   eco: 0 violations after detailed routing
   eco: 0 antenna violations
   eco: route slow max worst slack through the changed logic 66.2 ps
   eco: route fast min worst slack through the changed logic 23.5 ps
   eco: 0 slew, 0 load and 0 fanout limits broken

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (functional mode, the flow's extraction)
     - at global route
     - after detailed route
   * - worst setup through the changed logic, SS
     - +37.9 ps
     - +66.2 ps
   * - worst hold through the changed logic, FF
     - +21.0 ps
     - +23.5 ps
   * - worst hold through the changed logic, SS
     - +57.0 ps
     - +61.8 ps

Shift mode is not timed by the stage; the sign-off run times both modes on the whole layout.

The sign-off frozen check (``signoff run signoff/xdec_eco2.toml --only frozen,goals`` in the copy)
passed 7 of 7 items, ports, pins, pin order, outline, placement, base layers and clock tree, with 0
cells added, removed, resized and moved and 22 nets rerouted, within the bound of 50. The 22nd net
is a scan enable branch near the cluster that the detailed router patched. The goals of the
specification (throughput, latency, die area) need the bench and layout checks, which that partial
run left out, so it judged only the ECO's five.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - result
   * - ``make eco2-eqcheck``: patched RTL against its synthesis, then that synthesis against the 2.1
       routed netlist register by register with the used-spare list
     - both EQUIVALENT; 910 free gates, 100 free flops and 102 ties taken out, 10 listed spares kept,
       the two flops paired as ``u_cfg.miss_first`` and ``u_cfg.miss_counted``; the second step in 13 s
   * - ``make eco2-eqcheck-fail``: the used AND5 made an OR5, and the two flops' registers swapped in
       the list
     - NOT-EQUIVALENT in 11 s at ``rdata_core[1]``, and in 9 s at ``miss_first``
   * - ``make eco2-spare-refusal``: an unlisted gate on a register's data input, and revision bit 0 on
       the cluster's high tie
     - both refused by name (``spare_48_nand2_0``, ``spare_48_tiehi``)
   * - ``make eco2-own-checks`` with the flow's extraction
     - 7 of 7: every one of the 32 chains shifts its pattern, no control output unknown after any
       reset, all 203 lanes within limits, core_clk skew 36.3 ps and insertion 315.4 ps at SS, SLVT
       5.5%, supply layers, and the spare report with the used spares marked
   * - ``make eco2-lane-compare``
     - the lane report of 2.1 equals 2.0's, 205 lines
   * - the copy's ``make handoff``, ``handoff-compare``, ``handoff-check``, then ``make
       eco2-handoff-diff``
     - the abstract equals 2.0's but for its comment lines, both modes' constraints are unchanged, the
       models lie within 0.02 ps of 2.0's at every port and corner, and read-back 5 of 5

The whole sign-off of both releases is recorded in ``runs/012-release-2.1-signoff.rst``.
