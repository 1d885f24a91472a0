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
unit's read, miss and count logic. No other cluster is used.

Distances are Manhattan, between cell origins in the release DEF. "Reads" is the farthest release
driver whose net the spare reads, "drives" the farthest load of its output.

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
