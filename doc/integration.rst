Integration
===========

``xdec`` is one interleave decoder slice of the I/O die, built flat in ASAP7 as a hard block with
twelve SRAM macros and a 1.0 GHz core clock. The processor carries eight copies, one for each
compute-die link. Each copy takes requests from its link on the north edge, sends them to the four
root ports on the south edge, and returns snoops and upstream credits to the link on the north
transmit lanes. The control port and scan sit on the west edge. The east edge has no pins.

This document tells you what you need to place and connect the eight copies. The functions, pin
formats and rules at the ports are in the interface document, and the internal structure is in the
specification.

Block and pins
--------------

The abstract written by ``make handoff`` is the reference for the outline and every pin position.
In the current layout the block is 337.5 x 170.91 um. Every signal pin is on the block's edge, on M5
on the north and south edges and on M4 on the west edge. The macros and all of the block's own
wiring use M1 to M7, and M8 carries the supply straps only.

.. list-table::
   :header-rows: 1
   :widths: 30 9 7 8 46

   * - pins
     - edge
     - layer
     - count
     - position in the current layout (um)
   * - ``rx_fwd_clk0``, ``rx0_valid``, ``rx0_data[79:0]``
     - north
     - M5
     - 82
     - lanes from x = 118.0 to 150.8 in bit order with ``rx0_valid`` last, 0.384 apart, and the clock at 134.2 between bits 39 and 40
   * - ``tx_fwd_clk``, ``tx_valid``, ``tx_data[39:0]``
     - north
     - M5
     - 42
     - x = 156.8 to 180.7, forwarded clock at 167.1
   * - ``core_clk``
     - north
     - M5
     - 1
     - x = 168.7, beside the transmit lanes
   * - ``rx_fwd_clk1``, ``rx1_valid``, ``rx1_data[79:0]``
     - north
     - M5
     - 82
     - lanes from x = 186.1 to 218.7 in bit order with ``rx1_valid`` last, 0.384 apart, and the clock at 202.2 between bits 39 and 40
   * - root port 0 (``rp0_*``)
     - south
     - M5
     - 390
     - x = 2.2 to 85.4
   * - root port 1 (``rp1_*``)
     - south
     - M5
     - 390
     - x = 85.4 to 168.7
   * - root port 2 (``rp2_*``)
     - south
     - M5
     - 390
     - x = 168.8 to 251.9
   * - root port 3 (``rp3_*``)
     - south
     - M5
     - 390
     - x = 252.0 to 335.2
   * - control port (``cfg_*``)
     - west
     - M4
     - 80
     - y = 142.1 to 152.8
   * - resets (``rst_*_n``)
     - west
     - M4
     - 4
     - y = 117.4 to 143.0
   * - scan (``scan_*``)
     - west
     - M4
     - 67
     - y = 56.3 to 168.7, ``scan_out`` lowest
   * - ``VDD``, ``VSS``
     - top face
     - M8
     - 2
     - eight straps each, across the block

The north edge carries 207 signal pins, the south edge 1,560 and the west edge 151, 1,918 in all.
Root port 0 is the westmost. Each root port's quarter holds its header bus, data bus, credits and
snoop bus, so the wires to a root port stay inside its own quarter of the south edge.

Place every copy on the top's placement grid and with its pins on the top's M4 and M5 tracks, so that
the router reaches the pins without jogs. The outline is not a whole number of M4 or M5 pitches (0.048
um), so a mirrored copy's pins fall between your tracks unless you shift its origin to bring them back.
The abstract blocks every layer from M1 to M8
over the whole block, so your wires cross a copy on M9 only.

Power
-----

The block's supply pins are its M8 straps, 1.6 um wide and 21.6 um apart for each net, running from x
= 2.16 to 335.34 um. ``VDD`` and ``VSS`` alternate, 10.8 um apart. Join each copy from your M9 straps,
crossing every M8 strap of both nets with vias. Give the vias between M8 and M9 a cut pitch of 0.114
um, because the kit's default via arrays break the spacing rule there. The platform gives M8 and M9 no
resistance, so set their resistance from the extraction rules before you analyse the drop of your grid.

The specification's limit of 3% static drop per rail at SS (18.9 mV on each of ``VDD`` and ``VSS``)
belongs to the block alone and is counted from its own M8 pins. At the top, the drop of your grid from
the bumps to those pins adds to the block's drop, so the chip's limit for each rail is shared between
the two levels. Your grid may take only what is left of the chip's limit after the block's share. The
sign-off command measures the block's drop on the routed layout. Until that run has passed, budget the
block at its full 3%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - period
     - what you must provide
   * - ``core_clk``
     - 1.0 ns
     - The I/O die PLL's clock. The timing models give the insertion delay from the pin to the
       registers, so balance your tree to the root ports against it.
   * - ``rx_fwd_clk0``, ``rx_fwd_clk1``
     - 1.0 ns
     - Forwarded by the link with each receive cluster, asynchronous to ``core_clk`` and to each other.
       Route each one matched to its own lanes.
   * - ``tx_fwd_clk``
     - 1.0 ns
     - Generated inside the block from ``core_clk`` and driven out with the transmit lanes. Create it
       as a generated clock on each copy's ``tx_fwd_clk`` pin, with ``core_clk`` of that copy as its
       source, divided by 1 and combinational.
   * - ``cfg_clk``
     - 10 ns
     - The control port's clock, asynchronous to all others.
   * - ``scan_clk``
     - 10 ns
     - The test clock, used in shift mode only, when every domain runs on it.

The setup uncertainty of every clock is 30 ps and the hold uncertainty 8 ps. In the current layout the
mean ``core_clk`` arrival at the block's registers is 290 ps at SS and 187 ps at FF. Take the figure
for your tree from the timing models of the layout that you receive, because the tree changes with
each layout.

Port budgets
------------

The budgets below hold at the block's pins. Your wires between a pin and its partner must fit in
the part of the cycle that the block leaves.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - budget at the block's pins
   * - ``rp<n>_*``
     - 650 ps input and output delay against the mean ``core_clk`` arrival at the block's registers.
       An input may arrive up to 650 ps after the edge, and an output reaches its pin within 350 ps
       of it, so the 650 ps that remain are yours for the wire and the root port's own register.
   * - ``cfg_*``
     - 5 ns input and output delay against ``cfg_clk``
   * - ``rx<n>_valid``, ``rx<n>_data``
     - data stable from 110 ps before to 110 ps after each edge of ``rx_fwd_clk<n>``
   * - ``tx_valid``, ``tx_data``
     - each lane switches within 40 ps of its edge of ``tx_fwd_clk``
   * - all ports in shift mode
     - 5 ns input and output delay against ``scan_clk``

The receive eye and the transmit window are measured at the block's pins against the forwarded clock
at its own pin. Any skew that your wiring adds between a lane and its forwarded clock comes out of the
link's own budget, so route each cluster's 82 nets and the transmit stage's 42 nets as matched
groups. The root-port and control budgets count from the mean clock arrival, so a change of the
block's insertion delay moves them with it.

Resets
------

Every reset is active low, asserted asynchronously, and released through a synchronizer inside the
block. The clocks named below must run during the reset. Drive each reset pin from a signal that is
free of glitches, because any low pulse starts a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - the core and both receive domains. The link partner and the four root ports must be reset with
       it.
     - 16 cycles of ``core_clk`` and of each ``rx_fwd_clk``
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - the receive link, whichever cluster is reset
     - 16 cycles of ``core_clk`` and of each ``rx_fwd_clk``
   * - ``rst_cfg_n``
     - the ``cfg_clk`` side of the control port, with its master
     - 8 cycles of ``cfg_clk``

What each reset does at the ports is given in the interface document, section Resets.

Link partner and root ports
---------------------------

Each copy works only if its link partner and its four root ports keep the rules of the interface
document, section Rules for the link partner and the root ports. The credit rules are in its section
Credits, and the order in which requests, snoops and responses reach the root ports in its section
Ordering and conflicts. Wire the root ports of every copy so that root ports 0 and 1 belong to host
bridge 0 and ports 2 and 3 to host bridge 1, as the decode expects.

Scan
----

The block holds 32 scan chains, stitched after placement. Each chain stays inside one clock domain
and one clock edge. In the current layout the longest chain has 866 flops, which makes one load 8.7
us at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``scan_clk``
     - test clock, 100 MHz, selected in every domain while ``scan_mode`` is 1
   * - ``scan_mode``
     - 1 in test, 0 in functional mode
   * - ``scan_en``
     - 1 while shifting
   * - ``scan_in[31:0]``
     - one input for each chain
   * - ``scan_out[31:0]``
     - one output for each chain, held at 0 while ``scan_mode`` is 0

There are two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1
and every domain shifts on ``scan_clk``. Tie or drive ``scan_mode`` and ``scan_en`` to 0 in
functional mode, and hold ``scan_in`` low there. The timing models describe functional mode only, so
they carry no arcs on the scan pins. Time your scan wiring in shift mode against the block's 5 ns
budgets.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final routed layout that
``make layout`` builds, and it depends on that layout. It prints one line for each view, with its
size and, for the abstract and the timing models, their pin and arc counts, and it fails on a view
that lacks its content. It also fails when the layout is rebuilt while the views are written, and
then you run it again. The views are written from the layout as it is, whether or not it is signed
off, and the README says whether it is and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``xdec.gds``
     - The routed layout merged with the kit's cell layouts, copied from the final layout. The kit has
       no layout of its two SRAM macros, so they stay empty cells that you replace with the real
       memories.
   * - ``xdec.lef``
     - The abstract of the block. Its size, the signal pins on their layers, the ``VDD`` and ``VSS``
       straps on M8, and an obstruction over the whole block on every layer in use.
   * - ``xdec_ss.lib``, ``xdec_ff.lib``
     - The block as one Liberty cell at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C). Each holds the
       port checks and arcs, the clock tree delays, pin loads and limits, in functional mode.
   * - ``xdec_ss.spef``, ``xdec_ff.spef``
     - The parasitics of the routed layout, extracted with the platform's rules. The platform has one
       set of rules, so both files carry the same wires.
   * - ``xdec.v``
     - The final netlist, without filler and decap cells.
   * - ``func.sdc``, ``shift.sdc``
     - The constraints of both modes, as the block was built and signed off with them. They source the
       sign-off command's ``sdc.tcl`` for the mean clock arrival.

Each timing model is written in a session of its own, with only its corner's libraries loaded,
because with both corners in one session the fast view would take the slow corner's clock-to-output
and hide hold misses at the top. The models are written from ``constraints/views.sdc``, which reads the
functional constraints without their driving cells, because a driving cell on the clock port would
otherwise be counted into every arc. A trial with the driving cells kept gave the same model, so
the writer already leaves them out, and the separate constraints keep the views right either way.

The model writer leaves out the exceptions that name ``-through`` or ``-to``. These are the transmit
lanes' false paths through the lane muxes' data inputs and their multicycle pairing. The transmit arcs
of the models are therefore pessimistic, and the transmit window is judged at the block's pins by the
lane report, not by the models at the top.

Figures that are estimates
--------------------------

The SRAM macros have a typical view only, which the block's timing uses at both SS and FF with a 10%
derate either way. Every path that starts or ends at a macro inside the block, and with them the
minimum period in the timing models, is therefore an estimate. No port arc passes through a macro,
because every root-port pin is registered in the block's south band. The macros' power (3 mW for each
``fakeram7_64x256`` and 2 mW for each ``fakeregfile_128x64``) is the specification's figure and not a
property of their views, so the block's power and static drop rest on it too.
