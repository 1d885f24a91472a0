Release 3.0: four RTL faults mended, a new layout and its sign-off
===================================================================

Release 2.1 was checked against the requirements, the interface and the specification, and four
faults were found in its RTL. Each needs new logic in several places (42 transmit lanes among them),
which the spares of release 2.0 cannot give, so release 3.0 is a new layout from the mended RTL with
release 1.0's pins and outline. ``ID`` reads 0x5844_0420 (base revision 2, metal revision 0).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - cause
     - mend
   * - a core reset asserted in the high phase gives the transmit pins one more high phase
     - the falling-edge state flop took the inverse of the rising-edge one at the first falling edge,
       and the next rising edge cleared the rising-edge flop, so a lane whose rising-edge flop held 1
       showed 1 again
     - the rising-edge flop is cleared only at a rising edge that no falling edge of the reset has
       preceded (a stage flop notes it), and otherwise keeps the inverse of the falling-edge flop
   * - a control access is carried out again after a core reset, and its acknowledge answers the
       next access
     - the core half of the handshake was cleared by the core reset while the ``cfg_clk`` half kept
       its state
     - the core half is reset by ``rst_cfg_n`` through a new core-domain synchronizer, and an access
       starts only when a synchronized copy of the core reset is low
   * - an unconflicted snoop takes 8 or 9 cycles to the pins
     - the rule 1 checks and the releases were two round robins, so a held snoop checked first took a
       second turn ahead of a later snoop at the release
     - one round robin for checks and releases; a ready head takes a turn and leaves in its slot two
       cycles later
   * - the receive link reset's asynchronous assertion reaches kept state
     - ``link_rst`` fed the snoop release, tracker, response intake, held write, credit grant and
       ``STATUS`` read, which the link reset keeps
     - all of them read ``link_hold``, a two-flop synchronized copy; ``link_rst`` stays on the
       receive FIFOs' read side and the word aligner, which it clears

The testbench cases that fail on release 2.1 and pass on release 3.0, and the reset check that
shows the fourth fault, are listed below with their runs.

Layout
------

The flow ran unchanged up to the transmit trim, in 250 s of stage time on 8 threads. The trim then
failed on the new placement: three upsized port buffers found no room beside them in the stage's
rows and moved up to 17.7 um in legalization, and the estimates, which keep the routed wires, missed
by up to 2.7 ps once the swapped nets were routed again::

    transmit trim: fault: tx_data[10] ends at setup -16.8 hold 9.2, under a floor
    transmit trim: fault: tx_data[32] ends at setup -10.4 hold -1.4, under a floor
    transmit trim: 9 lanes trimmed, 7 faults

The stage now offers only masters that fit beside the cell, undoes a swap whose lane comes out
worse (with a second incremental route), and fails if any lane still ends worse than before or
either worst figure drops. Three runs led there, all at SS on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - trim run
     - lanes tried, kept
     - worst setup, ps
     - worst hold, ps
     - faults
   * - before the trim
     - n/a
     - -15.9
     - -0.9
     - n/a
   * - first, every master
     - 9, 9
     - -16.8
     - -1.4
     - 7 (moves in legalization, estimate misses)
   * - masters that fit
     - 6, 6
     - -15.7
     - -0.4
     - 3 (lanes under a floor by 0.1 to 0.4 ps)
   * - undo of a swap that came out worse
     - 6, 5
     - -15.7
     - -0.4
     - 1 (``tx_data[5]`` routed twice, 0.9 ps worse than before)
   * - undone lanes judged like the untrimmed ones
     - 6, 5
     - -15.7
     - -0.4
     - 0

The last run's routed layout, flow figures at ``6_final``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` setup
     - ``core_clk`` hold
     - transmit setup
     - transmit hold
   * - SS
     - +9.7 (``rp3_snp[9]`` into ``u_snoop3.in_snoop[9]``)
     - +23.3
     - -15.7 (41 pins)
     - -0.4 (2 pins)
   * - FF
     - +169.0
     - +9.1
     - -5.1
     - +13.3

Register insertion at SS is 254.7 to 289.5 ps to the sinks (34.7 ps of skew) on the flow's
extraction. Starting utilization is 52.8% against the target of 52%, the floorplan check passes.

Slew on the routed layout
-------------------------

A first sign-off of this layout (clean checkout of ``0813e32``, stopped after 24 checks once the
result below was known) failed electrical on one pin::

    fail slew/func/SS: 1 pins over; worst u_rx0_fifo.storage[2][144]$_DFFE_PP_/SI 0.3856 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst u_rx0_fifo.storage[2][144]$_DFFE_PP_/SI 0.3856 ns (at most 0.32)

The pin ends a 144 um scan connection from a ``BUFx2`` (``load_slew27206``) that the placement repair
had put at the driver's end. The routing stage repairs slew under the functional constraints, where
the flow's timer holds the scan enables by case analysis and read the pin at 201 ps; under the shift
constraints the same extraction gives 394 ps, and the shift stage had warned of it (``RCX-0952``). The
new stage ``5_5_slew`` times the routed layout under the shift constraints at SS and buffers each
input pin over 90% of the limit halfway along its net::

    slew route: before, 2 input pins over 288.0 ps
    slew route: u_rx0_fifo.storage[2][144]$_DFFE_PP_/SI gets slew_buffer30356 at (161.1, 19.2) um, 144.5 um from its driver
    slew route: u_rx1_fifo.storage[2][13]$_DFFE_PP_/SI gets slew_buffer30357 at (181.7, 20.4) um, 126.0 um from its driver
    slew route: after, 0 input pins over 288.0 ps

The stage touches four scan nets and no functional path, so the flow's figures at ``6_final`` did not
move. The layout with it (DEF ``a6e2d1aea18fa7fc``) is the release layout. ``make routed-stages-fail``
runs a copy without the buffers, which stops with two pins over.

Tests of the faults
-------------------

The testbench cases were written from the interface by someone who had not written the RTL change, and
were run on the release 2.1 RTL before the mends were merged (the bench's logs stay outside the
repository):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case (run)
     - release 2.1
     - release 3.0
   * - transmit pins at six points of the cycle (``reset_core``)
     - the three resets asserted in the high phase fail, for example
       ``core reset at 0.260 of a cycle: high phase of cycle 1 of the reset shows tx_fwd_clk 1``
     - pass
   * - twelve control reads across a core reset (``reset_core``)
     - 5 fail, for example ``read of CONTROL after the reset: cfg_ack rises with cfg_req low
       (acknowledge 3 for 2 requests)``
     - pass
   * - 256 latency rounds beside held snoops (``latency``)
     - 24 fail at 8 cycles, for example ``snoop for M left 8 cycles after the edge that sampled it,
       above 7``
     - pass, 7 cycles at most
   * - ``make reset-check``
     - fails, 1,809 register bits that the link reset reaches and keeps, in ``u_ordering``,
       ``u_decode``, the snoop queues and ``u_cfg.rdata_core[8]``
     - passes, 7,161 bits judged for 6 resets, the link reset reaching 34 registers, all cleared

The four-state reset check passes on the RTL and fails on a copy in which the rising-edge flop only
keeps the inverse of the falling-edge one (3,300 unknown samples, ``tx_fwd_clk`` first). The control
port's mend was also shown in a scratch simulation of the two cases of the fault, not kept.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_FULL_JOBS=6`` ran in a clean checkout of ``8392ee9``
with an empty home. It built the layout again (the same DEF, ``a6e2d1aea18fa7fc``, as the working
tree) and ended after 1 h 10 min, the sign-off itself 3,611 s::

    SIGNOFF OPEN xdec (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own-checks: 8 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run of ``71d93bb``)
     - release 3.0
   * - transmit setup at SS, TT, FF (ps)
     - -13.2, -7.3, -4.4
     - -14.6, -8.0, -4.8
   * - transmit hold at SS (ps)
     - -0.2 (1 pin)
     - -0.5 (3 pins)
   * - worst other setup at SS (ps)
     - +30.0 (``rp1_snp[8]``)
     - +8.5 (``rp3_snp[9]``)
   * - hold at FF, func and shift (ps)
     - +9.1 and +5.5
     - +8.9 and +7.4
   * - ``core_clk`` skew and insertion at SS (ps, own check)
     - 40.0 and 319.0
     - 35.2 and 313.5
   * - receive and transmit lane margin (ps)
     - 4.0 and 7.8
     - 4.0 and 7.5
   * - cells synthesized, placed
     - 88,823 standard cells, 110,498
     - 89,083, 110,836
   * - power, IR drop VDD and VSS
     - 112.8 mW, 1.71%, 1.43%
     - 113.7 mW, 1.71%, 1.44%
   * - SLVT
     - 5.5%
     - 4.8%
   * - mutants, default draw
     - 28 of 30, 20 of 20 (survivors 8, 17)
     - 28 of 30, 20 of 20 (survivors 8, 16, the same two)

The transmit window is the one open item. The trim gained less here than on release 2.0: the two worst
lanes before it (``tx_data[36]`` at -15.9 ps and ``tx_data[39]`` at -15.7 ps of setup on the flow's
extraction) found no port buffer or flop master that fits beside their cells, where the first trim
run, without the fit rule, had chosen ``BUFx6f`` and ``BUFx10`` for them. The worst other setup fell
to +8.5 ps at a root-port snoop input whose budget follows the clock tree; it was not traced further.

Not run or not checked: the release bars of the sign-off command, a top-level router or flat timing on
the views, and the write-back through a core reset of a control write (covered only by the existing
mid-traffic cases).
