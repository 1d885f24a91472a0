Design review
=============

The plan of the slice was reviewed before design work by working concrete cases through it and
recomputing its budgets: area and pins against the floorplan, timing across boundaries and corners, the
clock and power plans, and the ordering, credit and reset hazards. Every finding below has its failing
case, the fix now in the specification or the reason for none, and the test or run that must show it.
The outcome column is updated as those runs are made, and "open" means that no run has shown it yet.
The counterexamples are numbered as in the specification, section Decisions from the protocol models.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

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
     - closed: pipeline model passes, fails without the recheck (counterexample 6). The ordering run's
       recheck case passes with snoops sent from 3 cycles before to 9 after the credit that moves their
       read out of dispatch, on every port
   * - 2
     - A snoop response meets a full port queue (root port 0 withholding credits, dispatch full), or a
       dispatched request at the queue's single write port. Queued behind a held request to its line,
       it also lets that request issue before the response.
     - high
     - A 16-entry response queue per port holds tracker entry numbers and cannot fill. It issues ahead
       of the request head, and the tracker entry and the rule 3 hold last until the response has
       issued.
     - testbench run with a response while port 0 is full and dispatch writes port 0, message model
     - closed: message model passes. In the ordering run a response with port 0 and dispatch full waits
       on the reserved credit for an older read of its line, and four responses that arrive while
       dispatch writes port 0 issue ahead of the queued requests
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
     - closed: the credits run passes with the next-edge assertion for headers and lines
   * - 4
     - Four unconflicted snoops arrive in one cycle. One snoop a cycle leaves in the frame, so with a
       5-cycle snoop path they leave at 5, 6, 7 and 8, over the limit of 7.
     - high
     - A 4-cycle snoop path (release, allocation and framing in one stage) with round-robin transmit.
     - testbench run with four simultaneous snoops, ``bench_max_snoop_latency_cycles``
     - closed: four snoops together leave within 7 cycles (``bench_max_snoop_latency_cycles`` = 7)
   * - 5
     - Responses shared the header slot with requests, so one response every 20 cycles held requests
       to 950 a thousand cycles against 1,000.
     - medium
     - The header slot carries a request and a 7-bit response field side by side (42-bit line address,
       12-bit tag).
     - workload run with snoop traffic, ``bench_req_per_kcycle``
     - closed: 1,001 requests per 1,000 cycles with snoop traffic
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
     - closed: the core reset run passes
   * - 7
     - A receive reset alone with port 0 full granted the initial credits again, so headers found no
       dispatch entry and writes overwrote queued data. A reset between a write's two words shifted
       every later write by one word.
     - high
     - After a receive reset only free space is granted, and the partner restarts from zero. A write
       header enters dispatch only with its high half, and a write cut by the reset is dropped with its
       slot returned.
     - testbench runs with each cluster reset alone while port 0 is full, and in each cycle of a write
     - closed: the receive reset run passes
   * - 8
     - With no bound on the maximum delay, the receive FIFO's Gray pointers could be constrained to 10 ns
       and skew by more than a core cycle.
     - medium
     - The specification's limits bound the crossings to 1.0 ns. The cell ceiling stays at twice the
       estimate, because synthesis settings alone move the count by half.
     - sign-off constraint check
     - closed: the sign-off constraint check passes
   * - 9
     - The transmit window leaves 10 ps after uncertainty. A clock used as data earns no credit for
       shared buffers, so 5% derate over a 300 ps tree path alone spreads 35 ps, and the flop-to-mux
       data paths arrive about 80 ps late on 82 endpoints.
     - high
     - The lane mux was replaced by a flop-launched stage (specification, section Pin timing): each
       lane is the XNOR of a rising-edge and a falling-edge state flop on one shared clock leaf, the
       forwarded clock one more such lane, so the timer credits the common clock path. No exception
       or data check remains.
     - transmit trials and sign-off slack group on the routed layout, lane report at SS and FF
     - open: setup -15.1 ps and hold -1.0 ps at SS, -8.2 ps setup at TT and -5.2 ps at FF in the
       release run (release run record); the best earlier layout gave setup -8.8 ps and hold -6.0 ps
       at SS. The lane report, which has no uncertainty, puts every lane within its limit (-32.7 to
       +25.4 ps at SS). The state flops alternate their output direction and the XNOR's input state
       from cycle to cycle, which costs about 20 ps at SS. Three launch stages were tried, all in the
       transmit run record
   * - 10
     - The receive setup budget leaves data at most about 25 ps late, and capture flops on the shared
       cluster tree are clocked 100 to 130 ps after the pin, so the lanes sit at -65 to -95 ps.
     - medium
     - Capture flops on their own short branch, listed as registers clocked apart for pin timing, and
       lanes padded to centre near -10 ps within -50 to +20 ps.
     - lane report at SS and FF, sign-off setup and hold on the receive ports
     - closed: each lane's flops fixed under its pin, a fishbone capture branch and per-lane padding;
       on the release layout with the sign-off parasitics -44.8 to +19.9 ps at SS and -33.0 to -5.1 ps
       at FF under derates, least margin 5.2 ps (release run record, lane report)
   * - 11
     - A register inventory gives about 19,000 flops and 11,500 um2 of cells, so a 300 x 150 um core
       starts at 54 to 56%. Hold buffers at 2,700 macro inputs may bring the placed count near 70,000.
     - medium
     - The core is sized from the scan netlist at 52% (about 310 x 155 um), with the extra width in the
       channels. The first synthesis count sets ``WINDOWS`` and the size, and the macros are clocked
       slightly early to save hold buffers.
     - utilization check at the first floorplan, cell count of the first synthesis in the run table
     - 88,960 cells at 8 windows, so ``WINDOWS`` = 4. First placement run 335.9 x 167.9 um, to be
       restated at 4 windows

Ordering and reset cases
------------------------

A second reading of the ordering, credit and reset rules found these cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 12
     - The host evicts dirty line L and sends write W. The snoop for L found no pending match and was
       sent, W is held by rule 3, and the response issues ahead of W, so the device reads stale memory.
     - high
     - Rules 3 and 3a. A request received before the response issues ahead of it, and the response
       waits for every older request to its line.
     - testbench write-back run, message model
     - closed: both models pass, both fail with rule 3 of the plan (counterexamples 2 and 7). The
       ordering run's write-back rounds pass, with the write-back held by rule 3 in every tracker entry
       and in dispatch behind a full port
   * - 13
     - Snoop responses share header credits with requests, so a root port at zero credits deadlocks
       while its requests wait for a response that waits for a credit.
     - high
     - The header-credit reserve (a request needs 2, a response 1), and root ports that return header
       credits independently of their own snoops and never withhold a request's credit while they
       wait for a response.
     - testbench run with a root port that returns one credit at a time
     - both models pass with the root-port rule. Without it counterexamples 3, 4 and 10 deadlock even
       with the reserve. Closed in the credits run: with one header credit every 30 cycles and three
       snoops outstanding for its lines, port 1 drains on 10 credits, no request takes the last credit
       and no ready response waits while a credit is held
   * - 14
     - A reset of one receive cluster flushes a snoop response from the FIFOs. The entry stays
       outstanding and rule 3 blocks its port for ever.
     - high
     - Every tracker entry whose response has not been received is sent again after the receive link
       reset, and the host answers only the snoops sent again.
     - testbench receive reset with responses in the FIFOs
     - closed in the receive reset run: three responses flushed from the FIFOs are sent again once
       each, a received one is not, and the held reads issue. The message model passes with the
       resend and deadlocks without it (counterexample 11)
   * - 15
     - A drain and an incoming write need the single-port high-half macro in the same cycle.
     - high
     - The drain's read has priority, and a 256-bit hold register per port delays the incoming high
       half by one cycle.
     - testbench sustained write workload, ``bench_wline_per_kcycle``
     - closed: 501 write lines per 1,000 cycles
   * - 16
     - Hash aliases in the cross-queue check let one slow port stop the other three.
     - medium
     - Rule 4 compares only with queues whose stale count after a decode change is not zero.
     - testbench run with aliased lines and one port without credits, with and without a decode change
     - closed: pipeline model passes with aliases, fails without rule 4 (counterexample 9). In the
       decode run the other ports take 300 reads, half to aliases, in 300 and 301 cycles, without and
       after a decode change
   * - 17
     - A request that hits no window or bridge range has no defined outcome.
     - medium
     - The miss rule: the request is discarded with both beats, its credits are returned, and it is
       counted in ``ERR_MISS`` with its address in ``MISS_ADDR_LO`` and ``MISS_ADDR_HI``.
     - testbench miss run for reads and writes
     - closed: the decode run passes

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 18
     - A transmit lane that shows a rising-edge launch flop while the select is high glitches, because
       the flop on the main tree changes about 350 ps after the edge, inside the phase in which it is
       shown.
     - high
     - The high phase shows a falling-edge flop and the low phase a rising-edge flop, each changing
       while the other is shown (specification, section Pin timing).
     - sign-off check of the mux data inputs against the select, lane report at SS and FF
     - closed by construction: the flop-launched stage changes one XNOR input at a time, so an
       unchanged half never moves the pin, and the testbench checks both phases of every pin in every
       cycle; with the falling-edge flops on the wrong edge the workload run fails in its first cycle
   * - 19
     - The host sends a snoop response in the word of a write-back's header. The write enters dispatch
       only with its high half, after the response's rule 3a counts are taken, so the response
       overtakes the write-back.
     - high
     - A write counts as received with its second word, and rule 3a counts a request that enters
       dispatch in the response's arrival cycle (specification, section Ordering).
     - testbench write-back runs with the response in each word of the write
     - closed: pipeline model passes, fails without the arrival cycle (counterexample 8). The ordering
       run passes with the answer in the header word (the write-back waits for the response) and in
       the high-half word (the response waits for the write-back)
   * - 20
     - With low-half writes and drains both every two cycles and in phase, the low-half read ahead can
       only use the cycle just before a drain, and the register loads at the drain's own edge, so lines
       drain at half rate.
     - medium
     - A drain takes the low half straight from the macro output in the cycle right after the read
       (specification, section Dispatch and write data).
     - testbench sustained write workload, ``bench_wline_per_kcycle``
     - closed: 501 write lines per 1,000 cycles
   * - 21
     - A reset of one receive cluster also resets the other cluster's domain, which cannot clear while
       that cluster's forwarded clock is stopped.
     - low
     - The minimum length counts cycles of both forwarded clocks, and both must run (specification,
       section Resets).
     - testbench receive resets at the minimum length
     - closed: the reset runs at the minimum lengths pass

Found by the protocol models and by reasoning
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 22
     - A host that answers snoops in order waits to send the write-back for its first snoop, which needs
       a header credit while rule 3 holds every queued request on its second snoop, so neither snoop is
       answered (counterexample 5).
     - high
     - The host answers snoops in any order and never holds an answer behind a write-back that waits
       for an upstream credit.
     - message model, testbench models run (``+test=models``)
     - message model passes with the rule. Closed in the models run: with 160 reads held on the second
       snoop and no host credit left, the host answers the second snoop first and everything drains,
       the write-back ahead of the first response
   * - 23
     - At a receive link reset the host answers a snoop that was on the transmit lanes, and the slice
       sends it again, so one entry gets two responses and the second may meet the entry after its
       reuse. A write-back flushed from the FIFOs is lost, and the response to the resent snoop reaches
       the root port ahead of the data.
     - high
     - The host never answers a snoop that it received before the end of the reset, and its link layer
       replays the lost requests, a write-back owed for an outstanding snoop included, ahead of every
       new request and every snoop answer.
     - testbench receive reset run (``+test=reset_link``) with a snoop on the transmit lanes and a
       write-back in the FIFOs, message model
     - closed in the receive reset run: with the snoop framed 1 cycle before to 1 cycle after the reset
       starts, both entries are sent again once, each gets one response, and the replayed write-back
       reaches its root port first. The message model passes with the host rules and fails when the
       host answers its old snoops (counterexample 12), without the replay (13) and with an answer
       ahead of the replay (14)
   * - 24
     - Rule 3 compares 12-bit hashes. With a snoop outstanding for line L, sustained host traffic to a
       line that aliases L fills the port queue and the dispatch queue with held requests. The
       write-back that answers the snoop then finds no header credit, and the slice deadlocks.
     - high
     - Rule 3 compares the exact 42-bit line against the 16 tracker entries (specification, section
       Ordering). Hashes remain only in rules 1, 3a and 4, where a match can only delay.
     - testbench ordering run, alias write-back case, pipeline model
     - closed with the exact compare: the ordering run passes, and the frozen RTL, which compared
       hashes, deadlocks in the case and fails it. The pipeline model with a host that writes back
       passes with the exact compare and deadlocks with rule 3 on hashes (counterexample 15)

Independent review of the exact rule 3 compare
----------------------------------------------

The changed rule was given, with the requirements, to a reviewer who had no part in it and read only
the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 25
     - As worded, a head that arrives by the bypass into an empty queue, or the first head after a core
       reset, could be decided by a stale registered compare of the upper line bits, so a request to
       a snooped line could issue ahead of the response.
     - medium
     - The stored compare counts only while the head is the same request as in the cycle before, and
       every new head is decided by the hash alone. The specification lists the new-head events.
     - directed case on the RTL (exact read of a snooped line by the bypass, write, first head after a
       core reset)
     - the RTL already behaved so and passed the case, and a copy that kept the compare across a
       bypass failed it, so only the wording changed. The case ran in a scratch copy of the testbench
       and is not one of the twelve runs
   * - 26
     - Neither protocol model held the changed rule.
     - medium
     - The pipeline model gets a host that writes back and the exact rule, with the hashed rule as a
       switch (counterexample 15).
     - ``make model``
     - closed for the deadlock. The registered upper-bit compare and its clearing are not in the model
   * - 27
     - An alias could hold a head once when it became the head and again each time an aliasing entry
       became outstanding, so a write could take 13 cycles and a credit could miss the next issue.
     - low
     - Each port compares its head with the four snoop-queue heads every cycle, so a new entry has a
       valid compare in its first cycle and an alias costs a head at most one cycle. Cycles held by
       rule 3 are outside the latency and credit-to-issue targets (specification, section Ordering).
     - port-level directed case, latency run
     - closed: an alias head loses no cycle to a newly released entry in the directed case, and the
       latency run gives 11 cycles at most

Independent review of the flop-launched transmit stage
------------------------------------------------------

The new stage was given to a reviewer in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 28
     - Each state flop alternates its output direction and the XNOR's other input alternates with it,
       so setup takes a lane's slowest arc against the clock's fastest and hold the reverse. With the
       derates on the unshared delay this exceeds the 42 ps window, and no offset of the forwarded
       clock narrows it.
     - high
     - None in this stage. A stage without the flop in the pin path needs the clock as data again,
       which loses the common-path credit (finding 9).
     - sign-off slack group
     - open, with finding 9 and the pending list
   * - 29
     - ``tx_fwd_clk`` stops for the whole core reset, so a link partner whose receiver runs on it sees no
       edge while it resets.
     - medium
     - The partner resets with ``rst_core_n`` (interface document, section Resets). The interface
       document states that the clock stops and when it starts again.
     - documents
     - closed by the interface rule
   * - 30
     - The forwarded clock's smaller port buffer makes its offset from the lanes depend on the pin load.
     - medium
     - The offset is set for the 10 fF of the specification's limits, and the specification and the
       integration notes require the same load on all 42 pins.
     - documents, lane report at 10 fF
     - closed by the load rule; not changed in the design
   * - 31
     - The reset values of the stage were not given, and equal values would put every pin at 1.
     - low
     - The specification gives them (rising-edge flop 0, falling-edge flop the inverse of it).
     - testbench core reset run
     - closed
   * - 32
     - A core reset asserted between the edges of a valid frame could leave valid high in both phases
       with a wrong falling half.
     - low
     - In reset the falling-edge flop takes the inverse of the rising-edge flop, so every pin is 0 from
       the first falling edge.
     - testbench core reset and reset runs
     - closed: the testbench's core reset and reset runs pass on the changed RTL (sign-off bench group
       on commit ``8eb9bec``). Its monitor holds ``tx_valid`` at 0 in both phases from the third
       cycle of each core reset on, not from the first falling edge
   * - 33
     - The output delays' signs were not stated, and read in the usual order no lane could pass both
       checks.
     - low
     - The specification names the maximum (-0.040 ns) and the minimum (0.040 ns).
     - sign-off constraint check
     - closed
   * - 34
     - Nothing kept the 42 lanes' cells alike through timing repair.
     - low
     - The layout keeps the stage's flops, XNORs, port buffers and their nets out of every repair, and
       the specification says so.
     - layout stages
     - closed
   * - 35
     - The forwarded clock's periods and high phases alternate from cycle to cycle.
     - low
     - The interface document states it, up to about 20 ps at SS.
     - documents
     - closed

ECO 1 review
------------

The change for release 1.1 was reviewed from its request, the specification's sections Ordering and
ECO 1, the interface document's control port, register, credit and ordering sections, and the RTL
patch read against the frozen RTL around it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 36
     - The testbench reads ``ID`` at the start of every run and expects 0x01 in the low byte there, in
       the control run and in its reference model, and the control run treats 0x009 as an unlisted
       address. With the patch applied every run fails at its first register read (``ID reads
       58440402``), so the patched RTL cannot pass the bench as it stands. The ECO's make recipe already
       names a testbench patch that does not exist yet.
     - high
     - The testbench patch expects 0x02 in all three places (the window count taken from bits 15:8 stays
       4 to 12), drops 0x009 from the unlisted addresses and gives the model's register file
       ``STALL_SNOOP``.
     - every bench run on the patched RTL, the control run's ``STALL_SNOOP`` cases
     - closed: the testbench patch expects 0x02 in the control and reset_all runs and sizes every run
       from the window count. The patched bench passes 12 of 12 runs in the release 1.1 run of ``4098e96``, and
       ``make eco-bench-fail`` shows the control and reset_all runs failing on the release RTL
   * - 37
     - The count cannot be predicted from the ports. A request received after a response is still held,
       and counted, in the cycle after the response issues, because its tracker entry is freed one edge
       after the issue (21 such cycles in the workload run of the patched RTL, taken with a probe in a
       scratch copy). A request received before the response stays held, and counted, until the response
       has passed decode and the tracker check, some cycles after it is received. The alias cycle and a
       "ready" response depend on new-head and staging cycles that the interface document does not
       define.
     - medium
     - The interface document states what you can check at the ports, for example that the count stays 0
       while no outstanding entry shares the hash of a queued request, and that with one held request,
       at least 2 header credits throughout and no response queued at its port, the count rises by that
       request's latency less its unconflicted latency, to within one cycle. It names the cycle after
       the response's issue as counted.
     - the control run's ``STALL_SNOOP`` cases
     - closed: the interface document states the count at the ports and names the cycle after the
       response. The bench holds every read between low and high bounds and passes in the release 1.1 run of ``4098e96``
   * - 38
     - The clear is described by "the write's core cycle", which is not visible at the ports, and "up to
       two cycles before" also reads as "within two cycles before". The RTL clears the stall cycles that
       end two or more cycles before the write strobe's cycle and counts the two after them, which fits
       the stated freedom. A read has the same uncertainty and is not described. The sentence that
       ``rst_cfg_n`` leaves the count as it is overlooks a clearing write cut by that reset, which the
       Resets section allows to take effect.
     - medium
     - State both at the ports. Stall cycles before ``cfg_req`` rises for a clearing write are cleared,
       those after ``cfg_ack`` rises are counted, and those in between may be either. A read includes
       every stall cycle before ``cfg_req`` rises and none after ``cfg_ack`` rises. A clearing write cut
       by ``rst_cfg_n`` may have cleared the count.
     - the control run's clear cases, 21 clears across the handshake
     - closed: the interface document gives the clear and read windows by ``cfg_req`` and ``cfg_ack``
       and the clearing write cut by ``rst_cfg_n``. The clear cases pass in the release 1.1 run of ``4098e96``
   * - 39
     - The register table repeats the request's wording (cycles in which rule 3 held the head), while
       the paragraph below it and the RTL count only cycles with 2 header credits and no ready response.
       In the ordering run of the scratch copy rule 3 held a head in 68 port cycles without 2 header
       credits and in 51 with a ready response, and none of them counted. A root port that returns
       credits slowly can thus hide long snoop waits.
     - low
     - The table row says "rule 3 alone", and the specification records the narrower count as a
       decision. It is also the function that the ECO can build without a hold net.
     - the control run's case of a read held on the reserved credit alone
     - closed: the table row says "rule 3 alone" and the specification (ECO 1) records the decision.
       The case passes in the release 1.1 run of ``4098e96``
   * - 40
     - The release equivalence check left 2 points to 20,000 random cycles. If the new flag or count
       flops are not matched to the resynthesized RTL's registers, the same fallback cannot reach the
       saturation at 0xFFFF, which needs 65,535 counted cycles, or a clear in a stall cycle.
     - medium
     - The ECO gives its new flops the register names and polarity of the resynthesized netlist, so that
       every new point is proved, and the ECO's equivalence fails if one of them is left to random
       cycles.
     - equivalence of the ECO netlist against the resynthesized patched RTL
     - closed: the new flops carry the patched synthesis's register names. The sign-off equivalence
       passes, and its RTL check leaves only the two release points (``u_ordering.tracker_used``) to
       random cycles, so every new point is proved; eqcheck proves the ECO netlist too
   * - 41
     - The ECO takes the flag from the next state of ``request_issued``, the end of the issue decision
       that the specification gives little slack after the queue read. The flag's endpoint lies one or
       two gates beyond it and adds a load to that net, where the RTL taps the hold in parallel. The
       four flag wires to the control unit also cross the port columns on new routes.
     - medium
     - Sign-off timing must show the flag flops and ``request_issued`` at SS with OCV. If they miss, one
       more flop per port registers the other three terms and is combined with the inverted
       ``request_issued`` output, and the count then sees a stall three edges after it. The RTL patch
       and the interface text change with it.
     - sign-off timing of the ECO layout
     - closed: after routing the stall flags have +145.4 ps of setup at SS and the touched ends at
       least +63.4 ps (``runs/006-eco1-layout.rst``). Sign-off slack of release 1.1 fails on the
       transmit window alone, at release 1.0's figures
   * - 42
     - The count cannot be written, so saturation and a clear at 0xFFFF are reached only after 65,535
       counted cycles, far longer than the current runs (at most 767 counted cycles in the scratch
       copy).
     - low
     - The stall run has the host withhold one answer for more than 65,536 cycles with credits given,
       checks that the count stays at 0xFFFF, and then clears it while the hold continues.
     - the control run's saturation case
     - closed: one read is held for 66,000 cycles, the count reads 0xFFFF at the limit and 300 cycles
       later, and a clear restarts it. The case passes in the release 1.1 run of ``4098e96``
   * - 43
     - The RTL patch adds an empty line after the hold in the port channel, a change to a frozen file
       with no function.
     - low
     - Drop that hunk from the patch.
     - none, as the line has no function
     - closed: the hunk is out of ``eco/rtl.patch`` from commit ``3522594`` on

Release 2.0 review
------------------

The plan of release 2.0 was reviewed before the work, from the requirements and the rest of the plan
with release 1.1 as it stood (findings 44 to 48). The change itself, the merge of ECO 1, the revision
scheme and the spares, was then read by a reviewer who had no part in it, against the requirements,
the specification and the sources, with a few probe runs of its own (findings 49 to 55). The two stages on
the routed layout, added after the first release run, were read the same way from their scripts,
logs and run record (findings 56 to 64).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 44
     - Every spare cell, the flops included, is kept from optimization while the spare flops are also
       clock sinks and scan cells. The tree builder and the scan stitch cannot connect a pin of a kept
       cell, so the layout stops at clock tree synthesis.
     - high
     - Only the spare gates and ties are kept. The spare flops stay free, with D tied, the clock on the
       core clock root net, which the tree builder turns into a leaf of the ``core_clk`` tree, and the
       scan pins in a chain of their domain and edge.
     - layout through the clock tree and the stitch with the spares, the scan shift simulation through
       every chain, the clock check with the spare sinks
     - closed: in the release run the tree builder took the 102 spare flops as sinks (``core_clk`` skew 39.5 ps and insertion 319.0 ps at SS in the own clock check), the stitch put them into ``core_clk`` rising-edge chains, and the scan shift simulation passed through all 32 chains
   * - 45
     - The spare flops stand in the placed netlist with no partner in the synthesized one, so an
       equivalence step that pairs registers by name stops on them, CI's on every landing included,
       and later the metal-only change's proof when a spare flop becomes a register.
     - high
     - The register-paired step takes the free spares out of its copy of the placed netlist and bridges
       each spare flop in its scan chain. It refuses a spare that logic uses, so the metal-only change
       must rename a used spare flop to its register's name.
     - CI's equivalence step, sign-off ``equiv`` and ``rtl`` on the release 2.0 layout,
       ``make equivalence-spare-fault``
     - closed: CI's equivalence step passed at ``5cb37fe`` and again at ``dcbaa20`` (8 s for the layout step); in the release run sign-off ``equiv`` passed 6 of 6 and ``rtl`` 7 of 7 (2 of 77,097 points on random cycles, both of release 1.0) with the spare flops in the netlist; ``make equivalence-spare-fault`` refuses both planted spares
   * - 46
     - With ECO 1 merged into the sources, the patched-copy bench applies the patch to sources that
       already hold it, so that step and CI fail, and the ECO 1 stage would take the 2.0 layout as its
       base.
     - medium
     - The patched-copy bench leaves CI. Releases 1.0 and 1.1 are rebuilt from the commits of their
       release runs, the ECO 1 stage from 1.1's own commit (``make release-1.0``, ``make
       release-1.1``).
     - CI on the head, a rebuild of release 1.0 to its recorded DEF
     - closed: CI at ``5cb37fe`` ran formal, synthesis, the bench, placement, the floorplan check, the early check and equivalence, 7 passed, 0 failed, with no patched-copy step; ``make release-1.0`` gave release 1.0's DEF (``e3a728ac...``) and ``make release-1.1`` both release 1.0's and release 1.1's (``0d84e551...``), at ``06b87d8``
   * - 47
     - Comparing the 2.0 lane report for equality with a 1.0 report made again from 1.0's commit fails
       twice over: that commit's own checks timed the layout without the sign-off parasitics, and a new
       layout moves every lane by amounts of the size of the margins (5.2 ps receive, 7.0 ps transmit).
     - medium
     - The 2.0 lane report, made by the head's scripts on the sign-off parasitics, keeps every lane
       within its limit and is set beside release 1.0's recorded report lane by lane, with the
       differences stated.
     - the lane report of the release 2.0 run beside release 1.0's
     - closed: ``make lane-compare`` on the release layout's report (sign-off parasitics): every lane within its limit, receive centres moved -2.8 to +6.1 ps and transmit -6.1 to +10.3 ps, least margins 4.0 and 6.8 ps (``runs/lanes/``)
   * - 48
     - "Inputs tied, outputs open" is said of every spare while the spare flops sit in scan chains, and a
       spare flop left off a chain fails the floorplan check's scan cover.
     - medium
     - Gates: inputs tied, outputs open. Flops: D tied, scan input and output in a chain.
     - the scan shift simulation, the floorplan check's scan cover
     - closed: the floorplan check's scan cover and the scan shift simulation passed on the release layout, the spare flops in the chains
   * - 49
     - The spare stage named each cluster's tie cell and its net alike (``spare_NN_tie``). Sign-off reads
       the final netlist through a parser that refuses a cell with the name of a net, so ``equiv``,
       ``rtl``, ``structure`` and ``crossings`` stop before they judge anything.
     - high
     - The ties are ``spare_NN_tielo`` and ``spare_NN_tiehi`` on nets ``spare_NN_low`` and
       ``spare_NN_high``, and the stage stops if a name it would give is taken.
     - sign-off ``equiv``, ``rtl``, ``structure`` and ``crossings`` on the release 2.0 layout
     - closed: in the release run of ``dcbaa20`` ``structure`` passed 7 of 7, ``equiv`` 6 of 6, ``rtl`` 7 of 7 and ``crossings`` 8 of 8
   * - 50
     - The register-paired step refused the routed netlist, the base of the metal-only change: routing's
       hold repair put a buffer between 41 spare flops and the next scan input, and the step took the
       buffer for logic.
     - medium
     - The step follows a spare flop's output through single-input buffers to the scan inputs and
       bridges the chain at the first buffer's input.
     - the step on the routed netlist and a proof of the result against the synthesized netlist
     - closed: on the routed netlist of the release layout the step took out 918 gates, 102 flops and 102 ties, and eqcheck proved the synthesized netlist equal to the result, register by register, in 10 s
   * - 51
     - ``make equivalence-spare-fault`` passed on any failure of the step, a step that failed on every
       netlist included, and tried a spare gate in use but no spare flop.
     - medium
     - The target first needs the step to pass on the placed netlist as it is, then plants a spare gate
       that drives a register and a spare flop that takes a register's data, and needs a refusal that
       names each.
     - ``make equivalence-spare-fault``
     - closed: the target passes the placed netlist as it is and then refuses ``spare_00_nand2_0`` (drives ``u_align.word_data[0]``) and ``spare_00_flop_0`` (data input on a register's data net), each by name
   * - 52
     - The coverage report took a spare whose function is only the complement of the ECO cell's as a
       stand-in by itself, and allowed inputs tied to 1 where the clusters had no 1.
     - medium
     - A complement takes a free spare inverter as well, the nearest to the spare, and the cell's
       distance is the farther of the two. Each cluster gains a high tie whose net is left unloaded.
     - the coverage report on the release 2.0 layout
     - closed: on the release layout every one of ECO 1's 141 cells has a free stand-in, 25 of them a complement and an inverter, worst distance 107.0 um, median 48.5 um (``spares/spares.rpt``)
   * - 53
     - Repair moved each driving revision tie towards its load, away from its partner, and nothing
       checked the pairs on the final layout.
     - low
     - The pairs are placed firm, and the coverage report checks on the final layout that each bit has
       exactly one driving tie on a direct net, the other tie open and within 2 um.
     - the coverage report's revision lines on the release 2.0 layout
     - closed: on the release layout each pair stands 0.16 um apart and drives its read logic directly (farthest pin 0.16 to 18.85 um). A copy of the routed netlist with bit 0's pins moved from the low tie to the high tie was proved equal to the RTL with metal revision 1 (``ID`` 0x5844_0411) by synthesis and register-paired equivalence, and the routed netlist as built is NOT-EQUIVALENT to that RTL, run by hand in a scratch copy
   * - 54
     - Each cluster's low tie drives 53 inputs, which repair reports as a constant output with too many
       pins, and the electrical check had not been run on a layout with spares.
     - low
     - None in the design: the net is constant, so no slew or delay limit applies to it. The sign-off
       electrical check judges it.
     - sign-off ``electrical`` on the release 2.0 layout
     - closed: sign-off ``electrical`` passed 13 of 13 in the release run
   * - 55
     - The documents and the sources disagreed in places: the coverage report was not in ``spares/``, a
       trial setting of the forwarded clock's buffer stood in the working tree against the
       specification, and ``make release-1.1`` had not been run.
     - low
     - Commit the report with the layout, keep the trial settings in run records only, and run the
       release 1.1 rebuild.
     - ``spares/``, ``runs/007-release-2.0-layout.rst``, ``make release-1.1``
     - closed: ``spares/`` holds the report and inventory of the release layout; the trial settings stand only in ``runs/007-release-2.0-layout.rst``; ``make release-1.1`` gave both recorded layouts
   * - 56
     - The transmit trim routes again every net of a swapped cell. For a state flop these are the
       lanes' shared clock leaf and a scan enable, so lanes that the trim did not choose moved too,
       and the script said they stay as routed.
     - medium
     - None in this release: the movement is measured and bounded instead. A flop swap of the same
       size (a Vt swap) would keep the pins and need no new route.
     - the trim's after table and its bound on other lanes
     - open, listed: the other lanes moved by -1.0 to +0.6 ps in setup and -0.6 to +0.5 ps in hold;
       the script's header and the record say so
   * - 57
     - The trim compared only the two worst figures before and after, so a lane could get worse, or a
       trimmed lane end under a floor, without the stage failing.
     - medium
     - The stage fails if a trimmed lane ends under either floor or another lane loses over 1.5 ps.
     - ``make routed-stages-fail``
     - closed: the check passes on the release layout and stops a run with a 0.1 ps allowance
       (33 lanes)
   * - 58
     - The shift stage computed its after count and never tested it, nor the router's violations.
     - medium
     - The stage fails on an end still under its margin or a routing violation.
     - ``make routed-stages-fail``
     - closed: the stage without its repair stops on the one end
   * - 59
     - The shift repair runs before the trim, which swaps two scan flops and routes their clock and
       scan enable again, and no stage times shift mode after the trim.
     - low
     - None in the flow; sign-off times shift mode on the final layout.
     - sign-off ``slack`` in mode ``shift``
     - open, listed: shift hold +6.0 ps at FF in the release run
   * - 60
     - The trim judges SS alone, and the record took FF figures from a session with both corners
       loaded, which mixes the forwarded clock's latency.
     - low
     - The record gives sign-off's figures of each corner.
     - ``runs/009-release-2.0-routed-stages.rst``
     - closed for the record; the stage still judges SS alone (listed)
   * - 61
     - The hold floor of 0 ps lies inside the 1.4 ps by which the flow's extraction differs from
       sign-off's, so the trim gave lane 9 a buffer that left it under zero.
     - low
     - None in this release: a floor raised by the gap would have chosen the smaller buffer.
     - sign-off ``slack`` on the release layout
     - open, listed: lane 9 hold -0.2 ps at SS, within release 1.0's -1.0 ps
   * - 62
     - The trim fills the rows again after its detailed route, without a rule check of its own.
     - low
     - None; sign-off's deck judges the final layout.
     - sign-off ``drc``
     - closed: drc passed in the release run
   * - 63
     - Six of the trimmed port buffers joined the transmit fence group when they were legalized, which
       the record did not say.
     - note
     - State it in the record.
     - ``runs/009-release-2.0-routed-stages.rst``
     - closed
   * - 64
     - The trim took a lane's cells by name and count, so a hold buffer between a flop and the XNOR
       would have been taken for a port buffer.
     - low
     - The stage checks each lane's cell kinds (port buffer, XNOR, two scan flops) and stops otherwise.
     - the trim's lane search on the release layout
     - closed: 41 lanes found with the expected cells

Release 2.1 review
------------------

The plan of release 2.1 was reviewed before the work, from the requirements, the plan and release
2.0 as built (findings 65 to 67). The change itself, the RTL patch, the ECO stage, its make targets
and sign-off configuration, the list of used spares and the equivalence step that reads it, was then
read by a reviewer who had no part in it, against the requirements, the specification and the
interface, with the two routed netlists and the stage's logs (findings 68 to 80). The testbench patch
did not exist yet when that review ended, so it was not read.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 65
     - With ``MISS_FIRST`` at 1 and ``ERR_MISS`` at 5, a miss A in the cycle of the clearing write
       meets a capture enable built from the old count, so ``MISS_ADDR`` keeps line B from before the
       clear while the count becomes 1 and no later miss is captured.
     - high
     - The capture enable is ``miss_event & (~MISS_FIRST | clear_miss | ~miss_counted)``, and the
       interface states that the count after a clearing write with an event in its cycle is 1.
     - bench case on the patched RTL with a miss stepped from 3 cycles before to 3 cycles after the
       clearing write's core cycle; the same case in the gate-level bench on the 2.1 netlist
     - closed: the control run passes on the patched RTL (bench 19 of 19) and on the 2.1 routed
       netlist (gatesim 24 of 24) in the release run of ``71d93bb``, and fails on the release RTL
   * - 66
     - The register-paired equivalence step refuses any spare in use, so the used gates and flops of
       a metal-only change are refused, and stripping every spare would drop them.
     - high
     - The ECO stage writes the list of used spares. The step keeps the listed gates, gives each
       listed flop its register's name, keeps the ties they read, strips only free spares and still
       refuses an unlisted spare in use.
     - ``make eco2-eqcheck`` on the 2.1 routed netlist; ``make eco2-spare-refusal`` with a planted
       unlisted gate
     - closed: EQUIVALENT in 13 s with 10 listed spares kept; the planted gate is refused by name
   * - 67
     - A 16-bit count-is-zero term takes about nine spare gates, more than the nearest cluster holds
       of the kinds needed.
     - medium
     - A second spare flop holds "a miss counted since the clear", which equals ``ERR_MISS`` not 0
       because the count saturates; the RTL patch holds the same register.
     - the used-spare list with each spare's distance; sign-off slack of 2.1
     - closed for the layout: 8 gates and 2 flops, all of cluster 48, farthest load 22.3 um
   * - 68
     - The commit that put the ECO 2 bench into CI and ``make signoff`` came before the bench patch,
       so both stopped on the missing patch.
     - high
     - Land the bench patch with them.
     - ``make eco2-source`` and CI on a fresh clone
     - closed: CI at ``550dbec`` passed 8 of 8 steps, ``eco2-bench`` among them
   * - 69
     - ``signoff/pending`` held only ``xdec:slack``, which does not cover the name ``xdec_eco2``, so
       the 2.1 run would end SIGNOFF FAIL on the transmit window.
     - medium
     - Add the row ``xdec_eco2:slack``.
     - the 2.1 sign-off run
     - closed: ``xdec_eco2`` ended ``SIGNOFF OPEN`` on slack alone in the release run of ``71d93bb``
   * - 70
     - The stage counts 21 nets routed again, while the sign-off frozen check counts 22: the detailed
       router also patched one scan enable net near the cluster.
     - medium
     - The documents give 21 as the stage's nets and 22 as the rerouted figure; sign-off's count is
       the one judged.
     - sign-off ``frozen`` and ``goals``
     - closed in the documents
   * - 71
     - The run record stopped at the bound, with no results.
     - medium
     - Complete it with the stage's figures and the runs that judged it.
     - ``runs/011-eco2-layout.rst``
     - closed
   * - 72
     - The specification cited the plan's finding numbers, which in this table are other findings.
     - medium
     - Enter the plan's findings here as 65 to 67 and cite those.
     - the specification, section ECO 2
     - closed
   * - 73
     - The port-level windows for a clearing write and for a ``CONTROL`` write timed an event at the
       pins as though it reached the core at once, but a miss reaches its count up to 12 cycles after
       its header was sampled.
     - medium
     - The interface times each event from its word at the receive pins, with the 12-cycle bound.
     - the interface, sections Register map and Decode
     - closed in the interface; the bench reads the core cycle of each case
   * - 74
     - The stage timed only paths through the spares' outputs, in functional mode, and checked no
       slew or load.
     - low
     - Time the release nets that gained a pin too, and check slew, load and fanout on the whole
       layout; shift mode is left to sign-off.
     - the stage's log
     - closed: 0 slew, 0 load and 0 fanout limits broken; shift mode by the release run
   * - 75
     - The equivalence step never refused a spare tie, so release logic could read a tie unlisted,
       and it took a gate tied high as in use where the spare report took it as free.
     - low
     - Refuse a tie that release logic reads, and take both tie nets as free inputs.
     - ``make eco2-spare-refusal`` with revision bit 0 planted on ``spare_48_high``
     - closed: refused by name
   * - 76
     - Nothing showed that a wrong mapping of the two flops fails.
     - low
     - Swap the two registers in a copy of the list, where eqcheck must fail.
     - ``make eco2-eqcheck-swap-fail``
     - closed: NOT-EQUIVALENT in 9 s
   * - 77
     - The run record counted nine gates and gave planned distances as though measured.
     - low
     - Eight gates and two flops; the planned and the stage's distances both given and named.
     - ``runs/011-eco2-layout.rst``
     - closed
   * - 78
     - The ``lock`` check in the patched copy's bench step judges nothing there.
     - low
     - Leave it out of that step; CI's own bench step at the head covers the lock.
     - ``make eco2-bench``
     - closed
   * - 79
     - Only ``ERR_MISS`` is tested for the count of 1 after a clearing write with an event in its
       cycle, while the interface states it for every count.
     - low
     - The interface states it for the three error counts alone; ``STALL_SNOOP`` keeps its own
       window.
     - the interface, section Register map
     - closed in the interface; the other two counts are not tested at the exact cycle (listed)
   * - 80
     - The base check hashed the DEF while the stage loads the database.
     - low
     - The stage writes the database it loaded as DEF, and make holds it to the recorded sum.
     - the ECO stage
     - closed: ``base.def`` equals ``ab29dd39a6fd4869``

Release 2.1 against the requirements
------------------------------------

Release 2.1 was read against the requirements, the interface and the specification. These faults
were found in its RTL and are mended in release 3.0, each with a test that fails on release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - 81
     - A core reset asserted in the high phase of ``core_clk`` gives ``tx_fwd_clk`` and every lane
       whose rising-edge state flop held 1 one more high phase after the first falling edge.
     - high
     - Clear the rising-edge flop only at a rising edge that no falling edge of the reset has
       preceded, and otherwise keep it the inverse of the falling-edge flop.
     - testbench ``reset_core`` run, core resets at six points of the cycle; the four-state reset
       check
     - closed: the three high-phase resets fail on release 2.1 and pass; the four-state check passes
       from an unknown start, and fails when the flop only keeps the inverse
   * - 82
     - A control access whose ``cfg_req`` is held across a core reset is carried out again, and its
       acknowledge answers the next access or comes with no request.
     - high
     - Reset the core half of the handshake with ``rst_cfg_n`` through a core-domain synchronizer,
       and start an access only when a synchronized copy of the core reset is low.
     - testbench ``reset_core`` run, twelve reads at shifted ``cfg_clk`` phases
     - closed: 5 of 12 reads fail on release 2.1, all pass
   * - 83
     - An unconflicted snoop with three snoops ahead reaches the pins after 8 or 9 cycles when two of
       those were held by rule 1 and become ready as it is checked.
     - high
     - One round robin for rule 1 checks and releases, a ready head leaving in its own turn's slot.
     - testbench ``latency`` run, 256 rounds over ports, order and credit timing
     - closed: 24 of 256 rounds fail on release 2.1 (8 cycles), all pass at 7 at most
   * - 84
     - The receive link reset's asynchronous assertion reaches registers that it keeps (snoop release,
       tracker, held write, credit grant, ``STATUS``), so a reset that splits across an edge loses or
       duplicates a snoop or miscounts credits. No simulation shows it.
     - high
     - Take every such use from ``link_hold``, a two-flop synchronized copy, and keep the
       asynchronous assertion for registers that the reset clears.
     - ``make reset-check``, which ties each reset synchronizer's output to 1 in synthesis and judges
       every register it reaches
     - closed: 1,809 register bits named on release 2.1, none on release 3.0
   * - 85
     - A core reset that reaches the transmit stage within a setup window of a falling edge can leave
       the stage's reset flop and a lane's falling-edge flop on different sides, and that lane then
       shows one more high phase. From an unknown start, a reset asserted in the high phase leaves
       every lane's pair unknown to a four-state simulation, although the pins are 0.
     - low
     - None in release 3.0: both need the stage's flops to take the reset at one edge, which the rule
       "0 from the first falling edge" does not leave time for.
     - the specification, section Transmit
     - open (listed)
   * - 86
     - An access that the core starts in the first two or three cycles of a core reset, before the
       synchronized copy of the reset asserts, is carried out in the reset: a write is lost with the
       registers and a read returns 0.
     - low
     - Stated in the interface (Control port), since the access is acknowledged once either way.
     - the interface, section Control port
     - closed in the interface
