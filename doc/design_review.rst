Design review
=============

The plan of the slice was reviewed before design work by working concrete cases through it and
recomputing its budgets: area and pins against the floorplan, timing across boundaries and corners, the
clock and power plans, and the ordering, credit and reset hazards. Every finding below has its failing
case, the fix now in the specification, and the test or run that must show it. The outcome column is
updated as those runs are made.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 1
     - A snoop for line L is checked while a read of L sits in the transport register or in the
       dispatch queue. The snoop is released when the read leaves dispatch, the read is then held by
       rule 3 behind the response, and a request queued before the snoop issues after it.
     - high
     - A request is pending from dispatch entry until issue, and its tag goes into its port's tags on
       the edge on which it leaves dispatch. A snoop whose dispatch count is passed is compared again
       with the port queues (rule 1).
     - testbench ordering runs with both sequences, pipeline model with the transport stage
     - open
   * - 2
     - A snoop response meets a full port queue (root port 0 withholding credits, dispatch full), or a
       dispatched request at the queue's single write port. Queued behind a held request to its line,
       it also lets that request issue before the response.
     - high
     - A 16-entry response queue per port holds tracker entry numbers and cannot fill. It issues ahead
       of the request head, and the tracker entry and the rule 3 hold last until the response has
       issued.
     - testbench run with a response while port 0 is full and dispatch writes port 0, message model
     - open
   * - 3
     - Header credits every cycle to one port give one issue every two cycles, because the queue read
       lands after the output register needs it. A line credit waits for the low macro's read and
       misses the next edge.
     - high
     - The request queue is read ahead and the output register loads from its read port. The next
       line's low half is read ahead into a 256-bit register, and a line credit sends it and starts the
       high-half read.
     - testbench assertion that a credit releases an issue at the next edge, with credits every cycle,
       for headers and lines
     - open
   * - 4
     - Four unconflicted snoops arrive in one cycle. One snoop a cycle leaves in the frame, so with a
       5-cycle snoop path they leave at 5, 6, 7 and 8, over the limit of 7.
     - high
     - A 4-cycle snoop path (release, allocation and framing in one stage) with round-robin transmit.
     - testbench run with four simultaneous snoops, ``bench_max_snoop_latency_cycles``
     - open
   * - 5
     - Responses shared the header slot with requests, so one response every 20 cycles held requests
       to 950 a thousand cycles against 1,000.
     - medium
     - The header slot carries a request and a 7-bit response field side by side (42-bit line address,
       12-bit tag).
     - workload run with snoop traffic, ``bench_req_per_kcycle``
     - open
   * - 6
     - A core reset alone in mid-traffic left the receive write pointers, the host's credits, the root
       ports' credit counts and three outstanding snoops, so entries were read twice, credits granted
       twice and responses sent to stale ports.
     - high
     - ``rst_core_n`` also resets both receive domains. The link partner and the root ports reset with
       it and restart from zero credits. Credit and valid outputs are low in reset, and a response to a
       free tracker entry is dropped and counted.
     - testbench core reset with credits held and snoops outstanding, then a request, a credit and a
       snoop in the first cycle after
     - open
   * - 7
     - A receive reset alone with port 0 full granted the initial credits again, so headers found no
       dispatch entry and writes overwrote queued data. A reset between a write's two words shifted
       every later write by one word.
     - high
     - After a receive reset only free space is granted, and the partner restarts from zero. A write
       header enters dispatch only with its high half, and a write cut by the reset is dropped with its
       slot returned.
     - testbench runs with each cluster reset alone while port 0 is full, and in each cycle of a write
     - open
   * - 8
     - With no bound on the maximum delay, the receive FIFO's Gray pointers could be constrained to 10 ns
       and skew by more than a core cycle.
     - medium
     - The specification's limits bound the crossings to 1.0 ns. The cell ceiling stays at twice the
       estimate, because synthesis settings alone move the count by half.
     - sign-off constraint check
     - open
   * - 9
     - The transmit window leaves 10 ps after uncertainty. A clock used as data earns no credit for
       shared buffers, so 5% derate over a 300 ps tree path alone spreads 35 ps, and the flop-to-mux
       data paths arrive about 80 ps late on 82 endpoints.
     - high
     - At most about 90 ps from the ``core_clk`` pin to every transmit pin at SS, selects from a short
       branch off the clock input buffer, the same cells in every lane, the stage within 20 um of
       ``core_clk``, and a written exception for the flop-to-pin paths with the data checked against
       the select.
     - placed trial of the transmit stage before the full layout, lane report at SS and FF
     - open
   * - 10
     - The receive setup budget leaves data at most about 25 ps late, and capture flops on the shared
       cluster tree are clocked 100 to 130 ps after the pin, so the lanes sit at -65 to -95 ps.
     - medium
     - Capture flops on their own short branch, listed as registers clocked apart for pin timing, and
       lanes padded to centre near -10 ps within -50 to +20 ps.
     - lane report at SS and FF, sign-off setup and hold on the receive ports
     - open
   * - 11
     - A register inventory gives about 19,000 flops and 11,500 um2 of cells, so a 300 x 150 um core
       starts at 54 to 56%. Hold buffers at 2,700 macro inputs may bring the placed count near 70,000.
     - medium
     - The core is sized from the scan netlist at 52% (about 310 x 155 um), with the extra width in the
       channels. The first synthesis count sets ``WINDOWS`` and the size, and the macros are clocked
       slightly early to save hold buffers.
     - utilization check at the first floorplan, cell count of the first synthesis in the run table
     - open

Ordering and reset cases
------------------------

A second reading of the ordering, credit and reset rules found these cases.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 12
     - The host evicts dirty line L and sends write W. The snoop for L found no pending match and was
       sent, W is held by rule 3, and the response issues ahead of W, so the device reads stale memory.
     - high
     - Fixed in the specification by rules 3 and 3a. A request received before the response issues
       ahead of it, and the response waits for every older request to its line.
     - testbench write-back run, message model
   * - 13
     - Snoop responses share header credits with requests, so a root port at zero credits deadlocks
       while its requests wait for a response that waits for a credit.
     - high
     - Settled by the header-credit reserve (a request needs 2, a response 1) and the root-port rule
       in the interface document, section Rules for the link partner and the root ports.
     - testbench run with a root port that returns one credit at a time
   * - 14
     - A reset of one receive cluster flushes a snoop response from the FIFOs. The entry stays
       outstanding and rule 3 blocks its port for ever.
     - high
     - Settled by resending every tracker entry whose response has not been received after the
       receive link reset, and the host rule to discard owed responses and answer the resent snoops.
     - testbench receive reset with responses in the FIFOs, message model
   * - 15
     - A drain and an incoming write need the single-port high-half macro in the same cycle.
     - high
     - Settled by the drain's read priority and a 256-bit hold register per port that delays the
       incoming high half by one cycle.
     - testbench sustained write workload, ``bench_wline_per_kcycle``
   * - 16
     - Hash aliases in the cross-queue check let one slow port stop the other three.
     - medium
     - Fixed in the specification by rule 4, which compares only with queues whose stale count after a
       decode change is not zero.
     - testbench run with aliased lines and one port without credits, with and without a decode change
   * - 17
     - A request that hits no window or bridge range has no defined outcome.
     - medium
     - Settled by the miss rule: the request is discarded with both beats, its credits are returned,
       and it is counted in ``ERR_MISS`` with its address in ``MISS_ADDR_LO`` and ``MISS_ADDR_HI``.
     - testbench miss run for reads and writes

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 18
     - A transmit lane that shows a rising-edge launch flop while the select is high glitches, because
       the flop on the main tree changes about 350 ps after the edge, inside the phase in which it is
       shown.
     - high
     - Fixed in the specification, section Pin timing. The high phase shows a falling-edge flop and the
       low phase a rising-edge flop, each changing while the other is shown.
     - sign-off check of the mux data inputs against the select, lane report at SS and FF
   * - 19
     - The host sends a snoop response in the word of a write-back's header. The write enters dispatch
       only with its high half, after the response's rule 3a counts are taken, so the response
       overtakes the write-back.
     - high
     - Fixed in the specification, section Ordering. A write counts as received with its second word,
       and rule 3a counts a request that enters dispatch in the response's arrival cycle.
     - testbench write-back runs with the response in each word of the write
   * - 20
     - With low-half writes and drains both every two cycles and in phase, the low-half read ahead can
       only use the cycle just before a drain, and the register loads at the drain's own edge, so lines
       drain at half rate.
     - medium
     - Fixed in the specification, section Dispatch and write data. A drain takes the low half straight
       from the macro output in the cycle right after the read.
     - testbench sustained write workload, ``bench_wline_per_kcycle``
   * - 21
     - A reset of one receive cluster also resets the other cluster's domain, which cannot clear while
       that cluster's forwarded clock is stopped.
     - low
     - Settled in the specification, section Resets. The minimum length counts cycles of both forwarded
       clocks, and both must run.
     - testbench receive resets at the minimum length
