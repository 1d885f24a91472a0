Hand-off views on the current layout
====================================

The hand-off views were built with ``make handoff`` from the routed layout of commit ``a476ea3`` (the
layout of the second whole sign-off), then compared with the block's own timing
(``make handoff-compare``) and read back (``make handoff-check``). The figures below are those of the last run of the targets, from an
empty ``build/handoff`` on commit ``ab3ca88``, which gave the same figures as the runs before it. The
layout is not signed off, so the views carry its open misses. The final views come from the release
layout, with the same targets.

Views
-----

::

    handoff: build/handoff/xdec.gds: 153.81 MB, GDSII
    handoff: build/handoff/xdec.lef: 0.29 MB, macro xdec 336.42 x 170.37 um, 1918 signal pins, 2 supply pins
    handoff: build/handoff/xdec.v: 13.77 MB, 1 module, 103776 instances
    handoff: build/handoff/xdec_ss.lib: 5.19 MB, library xdec_ss at 0.63 V and 100.0 C, 1 cell, 1918 pins, 4064 timing arcs
    handoff: build/handoff/xdec_tt.lib: 5.36 MB, library xdec_tt at 0.70 V and 25.0 C, 1 cell, 1918 pins, 4064 timing arcs
    handoff: build/handoff/xdec_ff.lib: 5.24 MB, library xdec_ff at 0.77 V and 0.0 C, 1 cell, 1918 pins, 4064 timing arcs
    handoff: build/handoff/xdec_ss.spef: 154.97 MB, design xdec, 106758 nets
    handoff: build/handoff/func.sdc: 8535 bytes, 5 clocks
    handoff: build/handoff/shift.sdc: 5633 bytes, 1 clocks

Three changes were made to the views. The abstract is now written from the routed database by the
project's own script, which obstructs M1 to M7 over the whole block, declares the M8 straps as the
supply pins and leaves M8 between the straps and M9 free. The earlier abstract obstructed M1 to M8 over
the whole block, its supply pins included. The netlist is written from the database without taps,
fillers and decaps, because the timer stopped at the first tap cell of the copied netlist, which has
no timing view. A typical model was added, since sign-off times the block at the typical corner as well.

Timing model against the block
------------------------------

The first comparison placed the SS model as one instance under the same driving cells and loads as
the block, with no derates, because the model had been written from derated timing. The inputs agreed
within 1.3 ps, but every output came out inside the block's own early and late times:

::

    rp_out clock_to_output_max   model less block  -24.47 .. -20.67
    rp_out clock_to_output_min   model less block  +20.80 .. +25.07
    tx clock_to_output_max       model less block   -5.56 ..  -4.51
    tx forwarded_clock (early)   model less block   +5.14 ..  +5.19

For ``rp0_hdr[3]`` the block gave 434.8 to 508.6 ps and the model 457.9 to 485.7 ps, around the same
mean of 471.7 ps. The spread that the model lacks is 5% of the path on either side, so the model's
delay arcs are nominal while its checks carry the derates. At the transmit pins this narrowed the
data and widened the forwarded clock by about 5 ps each, which would have misjudged the window by
about 10 ps at the top. A model written from the functional constraints with their driving cells kept
gave the same figures to the hundredth of a picosecond, so the driving cells are not counted into the
arcs (``constraints/views.sdc`` leaves them out all the same).

The fix is in how the model is used. The top derates every copy's cell and net delays by 5% like its
own cells, and leaves the model's checks underated. With that derate in the comparison, every figure
at every corner is within 1.5 ps of the block:

.. list-table::
   :header-rows: 1

   * - port group
     - largest difference without the top's derate, SS (ps)
     - largest difference with it, SS (ps)
     - with it, TT (ps)
     - with it, FF (ps)
   * - receive cluster 0
     - -0.5
     - +0.3
     - +0.2
     - +0.2
   * - receive cluster 1
     - -0.6
     - +0.4
     - +0.3
     - +0.3
   * - transmit lanes
     - -5.6
     - +1.0
     - +1.3
     - +1.4
   * - forwarded clock
     - -5.3
     - +0.9
     - +1.2
     - +1.2
   * - root-port inputs
     - -1.3
     - +0.7
     - +0.8
     - +0.9
   * - root-port outputs
     - +25.1
     - +1.5
     - +1.2
     - +1.3
   * - control inputs
     - -0.3
     - +0.2
     - +0.1
     - +0.1
   * - control outputs
     - -30.5
     - +0.6
     - +0.5
     - +0.4

The largest difference is +1.49 ps, at ``rp2_hdr_valid`` (late output, SS). The integration notes hold
the generated table and state the derate rule. ``make handoff-compare-fail`` pairs the SS block with the
FF model and fails as it must:

::

    compare: largest difference -320.85 ps, cfg_rdata[22], late output at SS
    FAIL handoff compare: the model differs from the block by more than 3 ps at receive cluster 0 (rx0_*) at SS (-51.1 ps), ...
    detected: a model of the wrong corner

Read-back
---------

``make handoff-check`` read every view in fresh sessions and passed. The abstract and the three models
were placed as eight copies in one row on a top of 2782.404 x 191.97 um, 346.464 um apart with their
origins on a grid of 0.432 x 2.16 um. No copy overlaps another, every pin has 2 um free in front of
it, and pin access found a point for each of the 15,344 pins. The netlist linked with 103,776 cells,
each corner's parasitics annotate every driven net (446 outputs that nothing reads have none), and the
constraints matched every object they name.

::

    handoff-check: abstract and timing models as eight copies
        readback: every one of the 15344 signal pins of the 8 copies has an access point
    handoff-check: netlist with SS parasitics and func constraints
        readback: func at ss timed, worst slack max -35.10, worst slack min -12.63
    handoff-check: netlist with TT parasitics and func constraints
        readback: func at tt timed, worst slack max -21.30, worst slack min 0.09
    handoff-check: netlist with FF parasitics and shift constraints
        readback: shift at ff timed, worst slack max -153.39, worst slack min 3.61
    handoff-check: layout against the abstract
        readback: the layout spans 336.420 x 170.370 um inside the outline of 336.42 x 170.37 um
    handoff-check: 5 passed, 0 failed

The first placement put the copies 10 um apart from a 10 um margin, off the tracks, and pin access
found no point for 1,232 pins, the 151 west pins and three others of every copy. With the origins on the grid every pin
was reached. A trial with the copies abutted passed pin access, which does not see the neighbour, so
the check also looks for a free approach in front of each pin, and that trial then failed on the 1,057
west pins of seven copies.

``make handoff-check-fail`` cut the abstract to 7,705 of its 15,410 lines. The LEF reader stopped at
line 7,706, where the file ends too early, and the other four sessions passed on the same views:

::

    FAIL handoff check: abstract and timing models as eight copies, see build/handoff-bad/readback_place.log
    handoff-check: 4 passed, 1 failed
    detected: a truncated abstract

What failed or was not checked
------------------------------

* The layout's own timing fails, as the pending list says. The read-back timer gives the transmit
  pins -35.1 ps of setup and -12.6 ps of hold at SS, against -27.3 and -6.7 ps from the sign-off
  command on the same layout. The two extract the parasitics separately, and the difference was not
  followed up.
* In shift mode at FF the read-back timer gives -153.4 ps of setup on the transmit pins with the
  current shift constraints: the falling-edge lane flop ``u_tx.u_lane[30].rise_hold`` launches at the
  falling edge of ``scan_clk`` and is judged against the budget of the rising edge. The false paths that
  paired each budget with the flop of its own edge were removed from the constraints after the early
  check found no path for them on the placed design, and on the routed netlist these paths exist. This
  belongs to the shift constraints and is not changed here.
* The lane report fails 188 of 203 lanes (``doc/lane_report.rst``).
* The model's pin capacitances, pulse-width and minimum-period arcs were not compared with the block,
  nor the reset pins' arcs, which the block bounds by a maximum delay to its synchronizers.
* The GDS was checked for its top cell and outline only. DRC and LVS are the sign-off command's.
* No top-level routing was made.

Release views
-------------

The views of release 1.0 were built with ``make handoff`` in the checkout of the release run (commit
``3226036``, the layout that the whole sign-off judged), then ``make handoff-compare``,
``make handoff-check``, ``make handoff-check-fail`` and ``make handoff-compare-fail``, each once, on 2
threads. The comparison's model session first defined ``tx_fwd_clk`` as a combinational clock of
``core_clk``, as for the earlier mux stage, and on the layout of ``5d0c664`` it failed at the
forwarded clock by -449.1 ps at SS: the flop-launched stage gives the model clock-to-output arcs, not a
combinational one, so the clock found no arc and its arrival stayed at zero. Commit ``010701c`` defines
it as the functional constraints do. The release views then gave::

    PASS handoff compare: the model is within 3 ps of the block at every port group
    The largest difference is +0.74 ps (rp0_hdr_valid, late output at SS).
    readback: every one of the 15344 signal pins of the 8 copies has an access point
    readback: func at ss timed, worst slack max -15.75, worst slack min -0.14 (the layout's own figures, which sign-off judges)
    readback: shift at ff timed, worst slack max 850.14, worst slack min 5.64 (the layout's own figures, which sign-off judges)
    handoff-check: 5 passed, 0 failed

and both failure targets failed as they must (a truncated abstract; the SS block against the FF
model, which differs by up to 216.2 ps). On the transmit pins the read-back timer, with its own
extraction, gives -15.75 ps of setup and -0.14 ps of hold at SS, against -15.1 and -1.0 ps from the
sign-off command. The shift-mode miss of the read-back noted above is gone, since the shift
constraints pair each transmit pin's setup with the state flop of its own edge (commit ``c1284ad``).
