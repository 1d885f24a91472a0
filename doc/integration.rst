Integration
===========

``xdec`` is one interleave decoder slice of the I/O die, built flat in ASAP7 as a hard block with
twelve SRAM macros and a 1.0 GHz core clock. The processor carries eight copies, one for each
compute-die link. Each copy takes requests from its link on the north edge, sends them to the four
root ports on the south edge, and returns snoops and upstream credits to the link on the north
transmit lanes. The control port and scan sit on the west edge. The east edge has no pins.

This document tells you what you need to place, connect and time the eight copies. The functions, pin
formats and rules at the ports are in the interface document, and the internal structure is in the
specification.

The generated figures below are those of the release 3.0 layout, built by the release run from commit
``fe4663c`` (release notes, section Release 3.0); the figures of the sections on earlier releases name
their own. That layout is not signed off: the transmit window at the pins is open (release notes,
section Release 3.0, Verdict). The outline, the pin map, the supply straps, the
clock insertion and the timing model comparison are generated from the hand-off views (``make
handoff handoff-doc handoff-compare``), so they are written again from that layout without editing.

Release 1.1 (ECO 1) changes two registers and nothing that this document describes. Its abstract
equals release 1.0's but for the comment line that names the database, its constraints are the same
files, and its timing models differ from release 1.0's by at most 0.50 ps at any port and corner
(release notes, section Release 1.1). The figures below hold for both releases within that
difference, so you swap the GDS, netlist, models and parasitics and keep the top level as it is.

Release 2.0
-----------

Release 2.0 is a new base of the block, laid out again on all layers, with the function of release
1.1. For you it changes these points:

* ``ID`` reads 0x5844_0410, where release 1.0 reads 0x5844_0401 and release 1.1 0x5844_0402. The low
  byte now holds a base revision and a metal revision (interface document, section Register map),
  so a later metal-only change of this base would read 0x5844_0411.
* The layout holds 1,020 spare cells (918 gates and 102 flops) and 102 tie cells in 51 small clusters
  over the standard-cell area, for a later change made in metal alone. They change no port, budget
  or constraint, nor the abstract. The gates' inputs are tied and their outputs open, so they add a
  little leakage, and the spare flops are sinks of the ``core_clk`` tree. The routed netlist lists
  them as instances ``spare_*``, the gates with their outputs unconnected. Leave them as they are.
* The spare flops are in the ``core_clk`` rising-edge scan chains, about four more flops in each, so
  a scan load takes a little longer.

The outline, pins, pin order, supply straps and obstructions are release 1.0's, so a top level built
on the release 1.0 abstract takes release 2.0 as it is. The layout, clock tree and lane wiring are
new, so swap the GDS, netlist, models and parasitics, and take the insertion delay and lane skews
from the release 2.0 views and lane report. The generated tables in this document are written from
the release 2.0 views. Against release 1.1's models the largest change at a port is +274.3 ps
(``cfg_rdata[20]``, late output at SS, inside the control port's 10 ns clock), the root-port outputs
move by up to +94.8 ps, the root-port inputs by up to -44.5 ps and the transmit lanes by up to -33.7
ps, so a top level must be timed again with the release 2.0 models. Eight transmit lane cells of the
release 2.0 layout were trimmed after routing (release notes, section Release 2.0); the lane report
and the models include them.

The control port's outputs move most because the control unit moved. Global placement of release
2.0 put the control unit's registers about 195 um from the west edge, where release 1.1 had them
about 16 um from their pins. Each read data bit now crosses about 210 um of wire through three
repeaters, and the clock mux of the ``cfg_clk`` domain moved east with its registers, which adds
about 40 ps of ``cfg_clk`` insertion at every one of its 83 registers (141 to 144 ps at SS, against
102 to 103 ps). For ``cfg_rdata[20]`` at SS the late rising arrival at the pin went from 371.7 to
645.3 ps: +40.3 ps of clock insertion, -33.3 ps of clock-to-output (the register now drives a short
wire), and +266.7 ps from the register to the pin (36.8 um of wire before, 215.5 um now). Bit 20
moves most because its repeater chain is the weakest of the 32 (an x1 and two x2 inverters), and the
other bits move by +138 to +257 ps. These figures come from the block timed with each release's
view parasitics and agree with the model difference (+274.3 ps) within 1 ps. Every bit still arrives
within 650 ps at SS against the 5 ns output budget, so you need not change your constraints, but time
the control port with the release 2.0 models. What made global placement move the unit was not
found; the merged ``STALL_SNOOP`` logic and the new netlist are possible causes that were not tested.

Release 2.1
-----------

Release 2.1 is a metal-only change of release 2.0. For you it changes two things at the ports, both
in the register file, and nothing else:

* ``ID`` reads 0x5844_0411 (base revision 1, metal revision 1).
* ``CONTROL`` bit 1 is the new ``MISS_FIRST`` (interface document, section Register map). It resets
  to 0 with ``rst_core_n``, so software that never writes it sees release 2.0's behaviour. Bit 1 read
  0 in every earlier release, and a write to it was ignored.

Every cell of release 2.0 keeps its master and place, and only the wiring of 22 nets around one spare
cluster changed. The abstract equals release 2.0's but for the comment line that names the database,
the constraints of both modes are the same files, and the timing models lie within 0.02 ps of release
2.0's at every port and corner (release notes, section Release 2.1). Swap the GDS, netlist, models and
parasitics, and keep the top level as it is for release 2.0.

Release 3.0
-----------

Release 3.0 is a new base, laid out again on all layers from RTL with four faults of release 2.1
mended (release notes, section Release 3.0). The outline, pins, pin order, supply straps and
abstract are release 2.1's (the abstract differs only in its comment lines), and the constraints of
both modes are the same files. For you it changes these points:

* ``ID`` reads 0x5844_0420 (base revision 2, metal revision 0).
* The transmit pins stay 0 from the first falling edge of a core reset to its end, whatever phase the
  reset is asserted in, and ``tx_fwd_clk`` first rises at the first rising edge after the reset.
* A core reset leaves the control port's handshake alone: ``cfg_ack`` rises once for each
  ``cfg_req``, also when the master holds ``cfg_req`` across a core reset. ``rst_cfg_n`` now needs
  ``core_clk`` running (interface document, sections Control port and Resets).
* Frames up to the fourth ``core_clk`` edge after a receive link reset input falls may still carry
  credits or a snoop, which the host drops; ``STATUS[8]`` follows the reset by 2 to 3 cycles.
* Snoops held by rule 1 no longer delay an unconflicted snoop beyond 7 cycles, and a held snoop leaves
  2 to 5 cycles after its counts reach zero.

The layout, clock tree and lane wiring are new, so swap the GDS, netlist, models and parasitics, and
take the insertion delay and lane skews from the release 3.0 views and lane report; the generated
tables in this document are written from them. Against release 2.1's models the largest change at a
port is -271.9 ps (``cfg_wdata[12]``, setup at SS, inside the control port's 10 ns clock), the
root-port inputs need up to 47.7 ps more setup at SS, and the root-port outputs come up to 85.2 ps
earlier and up to 49.8 ps later, so a top level must be timed again with the release 3.0 models. The
control port moves for the reason given for release 2.0 above; the unit's placement was not examined
again for release 3.0.

Block and pins
--------------

The abstract written by ``make handoff`` (``xdec.lef``) is the reference for the outline and every pin
position. Every signal pin is on the block's edge, on M5 on the north and south edges and on M4 on the
west edge.

.. Generated by flow/handoff_pin_table.tcl from here on.

From build/handoff/xdec.lef of 2026-12-26 15:36 UTC (this table written on commit ``37f9f27``), the outline is 336.42 x 170.37 um.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count
     - position (um)
   * - receive cluster 0
     - north
     - M5
     - 82
     - x = 119.532 to 152.268, ``rx_fwd_clk0`` at 135.708
   * - transmit
     - north
     - M5
     - 42
     - x = 156.300 to 175.500, ``tx_fwd_clk`` at 175.500
   * - core clock
     - north
     - M5
     - 1
     - x = 168.204
   * - receive cluster 1
     - north
     - M5
     - 82
     - x = 184.524 to 217.260, ``rx_fwd_clk1`` at 200.700
   * - root port 0
     - south
     - M5
     - 390
     - x = 2.220 to 85.068
   * - root port 1
     - south
     - M5
     - 390
     - x = 85.164 to 168.108
   * - root port 2
     - south
     - M5
     - 390
     - x = 168.204 to 251.148
   * - root port 3
     - south
     - M5
     - 390
     - x = 251.244 to 334.188
   * - control port
     - west
     - M4
     - 80
     - y = 135.756 to 156.108, ``cfg_clk`` at 150.732
   * - resets
     - west
     - M4
     - 4
     - y = 119.148 to 136.716
   * - scan
     - west
     - M4
     - 67
     - y = 56.268 to 168.204, ``scan_clk`` at 150.924

The north edge carries 207 signal pins, the south edge 1560 and the west edge 151, 1918 in all, and the east edge none.

The bits of ``rx0_data`` run in bit order from west to east. The bits of ``rx1_data`` run in bit order from west to east. The bits of ``tx_data`` follow neither their bit order nor the text order of their names, so take each position from the abstract.

``VDD`` has 8 straps on M8, 1.600 um wide and 21.600 um apart, from x = 2.160 to 334.260 um, the lowest at y = 16.160 um.

``VSS`` has 8 straps on M8, 1.600 um wide and 21.600 um apart, from x = 2.160 to 334.260 um, the lowest at y = 5.360 um.

.. End of the generated pin table.

Root port 0 is the westmost. Each root port's quarter holds its header bus, data bus, credits and
snoop bus, so the wires to a root port stay inside its own quarter of the south edge.

Placing the copies
~~~~~~~~~~~~~~~~~~

Place each copy with its origin on a multiple of 0.432 um in x and 2.16 um in y. The pins then lie on
the kit's M4 and M5 tracks as they do inside the block, and the copy sits on the placement grid. The
figures come from the least common multiple of the M5 pitch (0.048 um) and the site width (0.054 um),
and of the M4 pitch (0.048 um) and the row height (0.27 um). The outline is not a whole number of
M4 or M5 pitches, so a mirrored copy's pins fall between your tracks unless you shift its origin to
bring them back.

The west pins are reached from outside the block only, so leave a routing channel in front of every
west edge. Copies in the same orientation cannot abut, because a copy's east edge would then cover the
west pins of its neighbour. The read-back check places eight copies in one row, 346.464 um apart with a
channel of about 10 um, and finds an access point for every pin.

Layers over the block
~~~~~~~~~~~~~~~~~~~~~

The block routes its signals and clocks on M1 to M7 (the router's top layer and that of the
sign-off routing check), and its supply straps lie on M5 to M8. The abstract says exactly this:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - layer
     - over the block
   * - M1 to M7
     - obstructed over the whole outline. These layers hold the rails, the block's wiring, the macro
       pins and the straps on M5 to M7.
   * - M8
     - the ``VDD`` and ``VSS`` straps only, which are the block's supply pins and have no obstruction
       of their own. The 9.2 um between neighbouring straps is free for your M8 wiring.
   * - M9 and above
     - free over the whole block. Your M9 grid connects to the M8 straps with V8 vias.

An earlier abstract obstructed M1 to M8 over the whole block, which left only M9 to the top level and
covered the supply pins with an obstruction. Obstructing M8 only where the straps lie gives you the
horizontal M8 tracks between them, and the straps need no obstruction because they are pins of the
block.

Power
-----

The block's supply pins are its M8 straps (figures above), with ``VDD`` and ``VSS`` alternating.
Join each copy from your M9 straps, crossing every M8 strap of both nets with vias. Give the vias
between M8 and M9 a cut pitch of 0.114 um, because the kit's default via arrays break the spacing rule
there. The platform gives M8 and M9 no resistance, so set their resistance from the extraction rules
before you analyse the drop of your grid.

The specification's limit of 3% static drop per rail at SS (18.9 mV on each of ``VDD`` and ``VSS``)
belongs to the block alone and is counted from its own M8 pins. At the top, the drop of your grid from
the bumps to those pins adds to the block's drop, so the chip's limit for each rail is shared between
the two levels. On the release layout the sign-off command measured 1.71% (10.8 mV) on ``VDD`` and
1.42% (9.0 mV) on ``VSS``, each from the block's own M8 pins as ideal supplies, at 112.7 mW at SS on
the testbench workload, 77.0 mW of it in the macros. The macro power is the specification's figure,
so both figures are estimates. Your grid may take only what is left of the chip's limit after the
block's share; budget the block at 1.8% of each rail, or at its full 3% if the macro power may grow.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - clock
     - period
     - what the block assumes and what you must provide
   * - ``core_clk``
     - 1.0 ns
     - The I/O die PLL's clock, taken at the pin with no source latency, 30 ps of setup and 8 ps of
       hold uncertainty. Any skew or jitter between a copy's pin and the root ports' clocks beyond
       that comes out of the root-port share of the cycle. Balance your tree so that the root ports'
       registers are clocked at the block's mean register arrival (insertion below).
   * - ``rx_fwd_clk0``, ``rx_fwd_clk1``
     - 1.0 ns
     - Forwarded by the link with each receive cluster, asynchronous to ``core_clk`` and to each
       other. The block times its lanes against the clock at its own pin, so route each clock matched
       to its own 81 lanes.
   * - ``tx_fwd_clk``
     - 1.0 ns
     - Generated inside the block from ``core_clk`` by one more transmit lane, whose state flops turn
       at both edges. Create it on each copy's ``tx_fwd_clk`` pin as a generated clock of that copy's
       ``core_clk`` with ``-edges {1 2 3}``, traced through the block (not combinational), which the
       timing models carry as clock-to-output arcs from both edges of ``core_clk``. Route it matched
       to the 41 transmit lanes with the same load on all 42 pins. Its periods and high phases
       alternate by up to about 20 ps at SS from cycle to cycle.
   * - ``cfg_clk``
     - 10 ns
     - The control port's clock, asynchronous to all others.
   * - ``scan_clk``
     - 10 ns
     - The test clock, used in shift mode only, when every domain runs on it. Stop ``core_clk`` while
       you shift: the shift constraints hold ``scan_clk`` alone, so the block is timed in shift mode
       with ``core_clk`` stopped.

.. Generated clock insertion from here on.

From the timing models of 2026-12-26 15:36 UTC (this table written on commit ``37f9f27``), the insertion delay from each clock pin to its registers is as follows, in ps from early to late at the sharpest input edge.

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 217 to 316
     - 172 to 248
     - 149 to 212
   * - ``rx_fwd_clk0``
     - 107 to 217
     - 79 to 165
     - 65 to 137
   * - ``rx_fwd_clk1``
     - 106 to 199
     - 79 to 151
     - 64 to 126
   * - ``cfg_clk``
     - 130 to 137
     - 104 to 110
     - 90 to 95

.. End of the generated clock insertion.

The tree changes with each layout, so take the insertion for your own tree from the timing models of
the layout that you receive.

Port budgets
------------

The budgets below hold at the block's pins in each mode. Your wires between a pin and its partner must
fit in the part of the cycle that the block leaves.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - ports
     - budget at the block's pins
   * - func
     - ``rp<n>_*``
     - 650 ps input and output delay against the mean ``core_clk`` arrival at the block's registers.
       An input may arrive up to 650 ps after the edge, and an output reaches its pin within 350 ps
       of it, so the 650 ps that remain are yours for the wire and the root port's own register.
   * - func
     - ``cfg_*``
     - 5 ns input and output delay against ``cfg_clk``
   * - func
     - ``rx<n>_valid``, ``rx<n>_data``
     - data stable from 110 ps before to 110 ps after each edge of ``rx_fwd_clk<n>``
   * - func
     - ``tx_valid``, ``tx_data``
     - each lane switches within 40 ps of its edge of ``tx_fwd_clk``
   * - func
     - ``rst_*_n``
     - asynchronous, with no budget. Each is held to 1.0 ns to its synchronizers inside the block.
   * - shift
     - every port
     - 5 ns input and output delay against ``scan_clk``, on the edge of the registers behind the port

The receive eye and the transmit window are measured at the block's pins against the forwarded clock
at its own pin. Any skew that your wiring adds between a lane and its forwarded clock comes out of the
link's own budget. The root-port and control budgets count from the mean clock arrival, so a change of
the block's insertion delay moves them with it. Every lane's skew is in the lane report
(``doc/lane_report.rst``).

Resets
------

Every reset is active low, asserted asynchronously, and released through a synchronizer inside the
block. Drive each reset pin from a signal that is free of glitches, because any low pulse starts a
reset. Bring the block up in this order:

#. Start ``core_clk``, both ``rx_fwd_clk`` and ``cfg_clk``, and hold ``scan_mode`` and ``scan_en`` at 0.
#. Assert all four resets together with the link partner's and the four root ports' resets.
#. Hold them for at least the lengths below, with every clock running.
#. Release them. The link partner and the root ports restart from zero credits.
#. From the fourth rising edge of each domain's clock you may start transfers. The slice sends its
   first frame once both receive domains are out of reset.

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
and one clock edge. In the release 1.0 layout the longest chain has 872 flops, which makes one load
8.7 us at 100 MHz. Release 2.0 adds its 102 spare flops to the ``core_clk`` rising-edge chains.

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

In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, ``core_clk`` is stopped
and every domain shifts on ``scan_clk``. Tie or drive ``scan_mode`` and ``scan_en`` to 0 in functional
mode, and hold ``scan_in`` low there. The timing models describe functional mode only, so they carry no
arcs on the scan pins. Time your scan wiring in shift mode against the block's 5 ns budgets, with the
netlist, its parasitics and ``shift.sdc``.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final routed layout that
``make layout`` builds, and it depends on that layout. Each view is written by a script from the
routed database. The target prints one line for each view, with its size and, for the abstract and
the timing models, their pin and arc counts, and it fails on a view that lacks its content. It also
fails when the layout is rebuilt while the views are written, and then you run it again. The views are
written from the layout as it is, whether or not it is signed off, and the README says whether it is
and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - content
   * - ``xdec.gds``
     - The routed layout merged with the kit's cell layouts. The kit has no layout of its two SRAM
       macros, so they stay empty cells that you replace with the real memories.
   * - ``xdec.lef``
     - The abstract: outline, signal pins with their layers and shapes, the ``VDD`` and ``VSS`` straps
       on M8 as supply pins, and the obstructions on M1 to M7 (section Layers over the block).
   * - ``xdec_ss.lib``, ``xdec_tt.lib``, ``xdec_ff.lib``
     - The block as one Liberty cell at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
       Each holds every port's setup, hold and clock-to-output arcs against its clock, with arcs from
       both edges of ``core_clk`` to the transmit pins and ``tx_fwd_clk``, the clock pins with their
       insertion delays, and the pin capacitances and limits, in functional mode.
   * - ``xdec_ss.spef``, ``xdec_tt.spef``, ``xdec_ff.spef``
     - The parasitics of the routed layout, extracted with the platform's rules. The platform has one
       set of rules, so every file carries the same wires.
   * - ``xdec.v``
     - The routed netlist, without tap, filler and decap cells, which have no function.
   * - ``func.sdc``, ``shift.sdc``
     - The constraints of both modes, as the block was built and timed with them. They source the
       sign-off command's ``sdc.tcl`` for the mean clock arrival.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each timing model is written in a session of its own, with only its corner's libraries loaded,
because with several corners in one session the fast view would take the slow corner's
clock-to-output and hide hold misses at the top. The models are written from ``constraints/views.sdc``,
which reads the functional constraints without their driving cells, so that no driving cell can be
counted into the arcs. A model written from the functional constraints with their driving cells gave
the same figures in the comparison below, so the model writer leaves them out in any case.

The model's setup and hold arcs hold the block's 5% derates, and its clock-to-output and
combinational arcs are nominal. Derate the cell and net delays of every copy as the block does (0.95
early, 1.05 late, with ``set_timing_derate -cell_delay`` and ``-net_delay``), as you do for your own
cells, and leave its checks underated (no ``-cell_check`` derate). Without that derate the model's
outputs lie inside the block's own early and late times, by up to 5.6 ps at the transmit pins,
24 ps at the root-port outputs and 30 ps at the control outputs at SS.

The model writer leaves out exceptions that name ``-through`` or ``-to``. Every transmit pin and
``tx_fwd_clk`` is reached in the model by clock-to-output arcs from the rising and the falling edge of
``core_clk``, each from the state flop of that edge. The functional constraints' pairing of each edge
with the forwarded-clock edge that leaves beside it and their multicycle values at the transmit pins
are not in the model, so give each copy the same output delays, multicycle values and false paths
from ``func.sdc`` (section Transmit outputs at the pins and the two sections after it).

Timing model against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` times every port of the block on the routed database with its extracted
parasitics and the sign-off constraints, and the same ports of the model placed as one instance with
the same driving cell, load, uncertainty and derates. For an input it takes the data delay to the flop
plus the setup time less the clock delay (setup), and the reverse (hold). For an output it takes the
arrival from the launching clock edge, early and late, and for the transmit lanes also the arrival of
``tx_fwd_clk`` at its own pin. Each figure counts from the port, so the port budgets drop out. The
target fails when the model differs from the block by more than 3 ps in any group, and
``make handoff-compare-fail`` shows it failing when the slow block is paired with the fast model.
Bits 63 to 57 of each snoop bus are reserved and read by nothing, so neither side has a figure for
them.

.. Generated by flow/handoff_compare_table.tcl from here on.

Run of 2026-12-26 15:44 UTC on commit ``37f9f27``, at each corner:

* SS: the block from build/pnr/6_final.odb with build/handoff/xdec_ss.spef and constraints/func.sdc, against build/handoff/xdec_ss.lib as one instance
* TT: the block from build/pnr/6_final.odb with build/handoff/xdec_tt.spef and constraints/func.sdc, against build/handoff/xdec_tt.lib as one instance
* FF: the block from build/pnr/6_final.odb with build/handoff/xdec_ff.spef and constraints/func.sdc, against build/handoff/xdec_ff.lib as one instance

.. list-table::
   :header-rows: 1

   * - port group
     - ports
     - block's own figures at SS (ps)
     - model less block, SS (ps)
     - model less block, TT (ps)
     - model less block, FF (ps)
   * - receive cluster 0 (``rx0_*``)
     - 81
     - hold 21.0 to 66.1, setup 1.9 to 43.2
     - +0.3
     - +0.3
     - +0.3
   * - receive cluster 1 (``rx1_*``)
     - 81
     - hold 23.8 to 66.1, setup 2.7 to 37.3
     - +0.3
     - +0.2
     - +0.2
   * - transmit lanes (``tx_valid``, ``tx_data``)
     - 41
     - early output 329.5 to 349.8, late output 388.7 to 416.5
     - +0.8
     - +0.6
     - +0.5
   * - forwarded clock (``tx_fwd_clk``)
     - 1
     - early clock 336.8 to 352.3, late clock 397.1 to 419.0
     - +0.7
     - +0.5
     - +0.4
   * - root-port inputs
     - 240
     - hold 101.9 to 173.9, setup -84.3 to -4.8
     - +0.3
     - +0.6
     - +0.4
   * - root-port outputs
     - 1292
     - early output 361.9 to 444.7, late output 423.2 to 511.5
     - +0.7
     - +0.6
     - +0.5
   * - control inputs
     - 46
     - hold -150.4 to -24.0, setup 95.7 to 226.3
     - +0.4
     - +0.4
     - +0.4
   * - control outputs
     - 33
     - early output 429.4 to 563.8, late output 496.1 to 640.8
     - +1.0
     - +0.8
     - +0.7

The largest difference is +1.03 ps (cfg_rdata[25], late output at SS).

.. End of the generated table.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the views back in fresh sessions, each of which stops on any error,
unmatched object or guess of the tools, and it fails when any session does. The messages that may pass
are listed with their reasons in ``tools/handoff.mk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - session
     - what is read and checked
   * - abstract and models
     - ``xdec.lef`` over the kit's technology LEF and the three models. The abstract's signal pins and
       each model's ports must be the same. Eight copies are placed in one row on a top-level outline
       with their origins on the grid above, and the session checks that no copy overlaps another or
       leaves the top, that every pin lies on its copy's edge with 2 um free in front of it, and that
       the router's pin access finds an access point for every pin of every copy.
   * - netlist in the timer
     - ``xdec.v`` linked from the libraries, with each corner's parasitics and the constraints
       (``func.sdc`` at SS and TT, ``shift.sdc`` at FF), then ``report_checks`` and ``check_setup``.
       Every driven net must have parasitics, and the constraints must match every object they name.
   * - layout
     - ``xdec.gds`` in KLayout, with one top cell ``xdec`` that fills the abstract's outline.

``make handoff-check-fail`` cuts the abstract after half its lines, and the check then fails on it.
No top-level design or routing is built.

What you must not change
------------------------

The figures of this document hold only while these stay as they are:

* The pin order, layers and positions of the north edge, above all the receive clusters around their
  forwarded clocks and the transmit lanes around ``tx_fwd_clk`` and ``core_clk``. The lane skews in
  the lane report are measured from these pins.
* The receive eye (110 ps on either side of each edge) and the transmit window (40 ps) at the pins.
  Your link wiring must keep each lane matched to its forwarded clock, because the block has used the
  whole of its share.
* The same load on all 42 transmit pins, ``tx_fwd_clk`` included, at the specification's 10 fF. The
  forwarded clock's port buffer is one size smaller than the lanes', and its offset from the lanes
  holds only at that load.
* The root-port input and output delays of 650 ps and the control port's 5 ns, counted from the mean
  clock arrival of the timing model that you use.
* The origin grid, so that every pin stays on a track, and a channel in front of every west edge.
* The M8 straps as the supply pins, with your grid on M9, and the block's share of the static drop.
* ``scan_mode`` and ``scan_en`` at 0 in functional mode, and ``core_clk`` stopped in shift.

Figures that are estimates
--------------------------

The SRAM macros have a typical view only, which the block's timing uses at every corner with a 10%
derate either way. Every path that starts or ends at a macro inside the block, and with them the
minimum period in the timing models, is therefore an estimate. No port arc passes through a macro,
because every root-port pin is registered in the block's south band. The macros' power (3 mW for each
``fakeram7_64x256`` and 2 mW for each ``fakeregfile_128x64``) is the specification's figure and not a
property of their views, so the block's power and static drop rest on it too.
