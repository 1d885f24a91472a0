Specification
=============

TAMARIND-XDEC is one interleave decoder slice of the I/O die. It receives requests from one compute-die
link, decodes each line address through the fixed memory windows and then through the host-bridge
ranges to one of four root ports, queues the request at that port and drains it under the port's
credits. Back-invalidate snoops from the root ports go the other way. They are ordered against the
queued requests and leave on the transmit lanes together with the upstream credits.

The block is built flat in ASAP7 as one level, ``xdec``, at a 1.0 GHz core clock, with twelve kit
macros. It was planned at about 50,000 instances, and the first synthesis count set ``WINDOWS`` to 4
(section Floorplan). The four root-port channels
are RTL instances of one module, placed by region and not hardened, because every snoop and every new
request compares against all four queues in the same cycle. With no hierarchy there is no flat-timing
step.

Everything that you can see at the ports and registers (pin formats, credit rules, register map,
ordering outcomes, the rules for the link partner and the root ports, resets and latency) is given in
the interface document. This document describes how the block meets it. A cycle is a ``core_clk``
cycle unless another clock is named.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 20

   * - unit (module)
     - clock
     - function
     - main state
   * - ``rx_lane_capture`` x2
     - ``rx_fwd_clk0``, ``rx_fwd_clk1``
     - DDR capture of 80 lanes and valid at the north pins, one 160-bit half word a cycle
     - 162 flops a cluster, next to the pins
   * - ``rx_cdc_fifo`` x2
     - receive write, core read
     - 8-entry asynchronous FIFO with Gray pointers and two-flop synchronizers
     - 8 x 161 flops
   * - ``rx_align``
     - core
     - pops both FIFOs together and forms the 320-bit word
     - 320 flops
   * - ``request_decode``
     - core
     - holds ``window_decode`` and both ``bridge_decode``, pairs a write's two words, routes responses
       to the tracker, counts what the host has used
     - one held write header
   * - ``window_decode``
     - core
     - ``WINDOWS`` windows, base and limit compare, parity of the line address under two masks,
       4-entry target list giving the host bridge
     - window registers
   * - ``bridge_decode`` x2
     - core
     - four ranges per bridge in the same form, giving one of the bridge's two root ports, evaluated
       beside ``window_decode`` and selected after it
     - range registers
   * - ``dispatch``
     - core
     - 32-entry dispatch queue (bypassed when empty), cross-queue check of rule 4, write-data slots
     - 32 x 80 flops
   * - ``port_channel`` x4
     - core
     - request queue (``fakeregfile_128x64``, read ahead), write data (two ``fakeram7_64x256``), low-half
       and hold registers, 16-entry response queue, credit counters, issue
     - 3 macros, 2 x 256 + 16 x 6 flops each
   * - ``pending_lines`` x4
     - core
     - 12-bit line hash and valid bit for each of the 128 queue entries, two compare ports
     - 128 x 13 flops each
   * - ``snoop_ingress`` x4
     - core
     - 4-entry snoop queue, snoop credit out
     - 4 x 64 flops each
   * - ``ordering``
     - core
     - rule 1 check and counts, 16-entry snoop tracker, rule 3 and 3a holds, resend after a receive
       link reset, one snoop a cycle to the frame
     - 16 tracker entries
   * - ``credit_return``
     - core
     - upstream header and line credits
     - credit counts
   * - ``tx_lane_launch``
     - core
     - DDR launch of 40 lanes, valid and the forwarded clock, each lane the XNOR of a rising-edge
       and a falling-edge state flop
     - 3 flops a lane, next to the pins
   * - ``cfg_port``
     - ``cfg_clk`` and core
     - four-phase handshake, register file in the core domain
     - registers
   * - wrappers
     -
     - ``clock_gate`` (ICG), ``clock_mux`` (test clock), ``sync_2ff``, ``reset_sync``, ``rq_queue_ram``,
       ``wd_ram``, ``metal_revision`` (tie cells of the ``ID`` metal revision)
     -

Every SRAM, clock gate, synchronizer and revision tie sits behind its wrapper, and kit cells are
instantiated only inside the wrappers.

Receive word
------------

Each cluster captures its lanes on both edges of its own forwarded clock and writes one 160-bit half
word into its FIFO for every cycle in which valid was high on both edges. ``rx_align`` pops both FIFOs
in the cycle in which both are non-empty, so the k-th half word of each cluster forms the k-th word.
Cluster 0 carries the 64-bit header slot and data bits 95 to 0, and cluster 1 carries data bits 255 to
96. The header slot holds a request (line address, opcode, tag) and, beside it, a 7-bit snoop response
field, so a response never takes a request's place. The field layouts are in the interface document,
section Receive lanes.

A write header carries the low half of its line in the same word, and the high half comes in the next
word. At most one write therefore starts every two words, which is the stated rate of one request a
cycle and one write line every two cycles. ``request_decode`` holds the write header until its high
half is decoded, and the header enters dispatch in the same cycle as its second beat. A write counts as
received with that second word. A read in the same word as the high half of a write that hit the
decode is sent to dispatch one cycle after the write, and while reads follow in every word each of
them is one cycle late in the same way.

The decode pipeline never stalls. Host requests are admitted by upstream credits, and the forwarded
clocks share the core clock's reference, so the FIFOs always drain and snoop responses always reach the
tracker.

Decode
------

The line hash used by the compares of rules 1, 3a and 4 (section Ordering) is

   hash(a) = a[11:0] ^ a[23:12] ^ a[35:24] ^ {6'b0, a[41:36]}

for the 42-bit line address a. Rule 3 compares the whole line address.

A window hits when it is enabled and a[41:14] lies between its ``BASE`` and ``LIMIT`` (both inclusive,
1 MiB granularity), and the lowest-numbered hit wins. The window's index is the parity of a under
``MASK1`` and under ``MASK0``, {^(a & ``MASK1``), ^(a & ``MASK0``)}, and ``TARGET[index]`` selects the
host bridge. Each bridge has four ranges of the same form, and the hit range's ``TARGET[index]``
selects the bridge's first or second root port, so the port is 2 x bridge + ``TARGET[index]``. Root
ports 0 and 1 belong to bridge 0, ports 2 and 3 to bridge 1.

Decode takes two cycles. In the first, all windows and the ranges of both bridges are compared in
parallel, together with both parities of each. In the second, the window hit selects the bridge, and
the bridge's range hit selects the port. ``WINDOWS`` can be set from 4 to 12, and it is 4, the value
that the first synthesis count chose (section Floorplan). The address and mask compares of 4 windows
and 8 ranges make the first stage 24 comparators of 28 bits and 24 masked parity trees of 42 inputs,
which fit one cycle. Twelve windows would make it 40 of each.

A request that hits no window, or whose chosen bridge has no range hit, is a miss. It is discarded with
both data beats, never becomes pending, and its credits are returned. ``ERR_MISS`` counts it, and
``MISS_ADDR_LO`` and ``MISS_ADDR_HI`` capture its line address and tag. A write miss still consumes the
next word's data as its high half.

A write to any address from 0x100 to 0x2FF raises a one-cycle ``decode_change`` pulse in the core
domain, which rule 4 uses.

Dispatch and write data
-----------------------

A decoded request enters the 32-entry dispatch queue, which is bypassed when empty. It leaves in order
when its port queue has room and rule 4 allows it, and it passes one transport register on its way
south. Its hash is written into its port's ``pending_lines`` on the edge on which it leaves dispatch,
so the transport stage is never outside the compare.

Each port has 64 write-data slots. A port's two data macros hold the low and the high half of each line
at the same slot, and slots are used in the port's write order. The data of a write go into the port's
macros as soon as the port is decoded, even while its header waits in dispatch. Beat 0 (low half) is
written into the low macro and beat 1 (high half) into the high macro in the next decoded word, so each
single-port macro sees at most one write every two cycles. The slot pointer moves only when the high
half is written, so a write cut by a receive link reset leaves its slot free.

The low half of the next line to drain is read ahead from the low macro in a cycle that no low-half
write uses. The read data are taken into the port's 256-bit low-half register at the next edge. A drain
sends the low half from that register, or straight from the macro output in the cycle right after the
read, and reads the high macro in the same cycle, so the high half follows in the next cycle. Because
low-half writes are at least two cycles apart, one of every two cycles is free for the read, and a line
can drain every two cycles.

A drain and an incoming high half can need the single-port high macro in the same cycle. The drain's
read has priority, and the incoming high half waits one cycle in the port's 256-bit hold register and is
written in the next cycle. That cycle is always free, because drains and high-half writes each come at
most every two cycles. The delayed line cannot be read before it is written, because its header enters
dispatch only in the cycle of its high half and needs at least three more cycles to issue.

The request queue is two-port and never conflicts. It is read ahead, so the oldest entry is already on
the read port when a credit arrives, and the output register loads it from there.

A snoop response is routed by its tracker entry, not by address. It goes into the 16-entry response
queue of the port that sent the snoop, which holds tracker entry numbers and so can never fill. The
response header is built from the tracker entry (line address and snoop tag) and issues ahead of the
request queue's head when rule 3a allows it. The head response is staged in a register one cycle ahead
of its issue, so a port issues at most one response every two cycles, and a request can take the cycle
between two responses.

Credits
-------

Upstream credits are granted in the transmit frame, at most 7 headers and 7 lines a frame. Header
credits stand for free dispatch entries, less headers in the receive and decode pipeline and less
credits the host already holds. Line credits stand for the least number of free data slots over the four
ports, less writes in the pipeline that have not yet taken a slot and less line credits the host holds.
No credit is granted while ``CONTROL.ENABLE`` is 0, while the core is in reset or while either receive
cluster is in reset.

The dispatch queue is sized for the credit loop. A header credit freed at dispatch takes about 3 cycles
to the transmit pins, at most 8 for the link partner's turnaround and 8 to 9 from the receive pins back
to dispatch, about 21 cycles in all. One request a cycle needs at least 21 credits in flight, so 32
entries leave 11 of margin. The 64 slots of a port carry writes at one line every two cycles over the
same loop, so the line credits never limit the write rate.

Each port counts root-port header and line credits, one for each cycle in which its credit input is
sampled high. A request may issue only while the header-credit count is at least 2, and a snoop response
while it is at least 1, counting the credit captured at this edge. The last header credit is kept for
responses, so requests can never use up the credits that a response needs. This is the fix of the
header-credit deadlock, in which a root port at zero credits waited for a response that waited for a
credit.

The credit inputs are registered at the pins, in the south band. A credit sampled at edge t is in the
count that the issue decision reads in the next cycle, so it can release an issue registered at edge
t + 1, also with credits every cycle. This meets the requirement that a credit received in one cycle
can release an issue in the next. The credit inputs arrive 650 ps into the cycle, so 350 ps remain
(320 ps after uncertainty) for the wire to the input register. From there the issue decision, the
output register's load
from the queue's read port and the next read address all fit in one cycle, and the next read's data
(about 220 ps after the edge, an estimate from the typical-only macro view) arrive well before the next
edge. A line takes two beats, so a line credit that arrives while the data bus sends a high half waits
one cycle.

Each port grants its root port one snoop credit per free entry of its 4-entry snoop queue, one a cycle.

Ordering
--------

A request is pending from the cycle it enters the dispatch queue until it issues to its root port. Its
hash is in the dispatch queue's tags while it is there, and it is written into its port's
``pending_lines`` on the edge on which it leaves dispatch. Requests still in the receive and decode
pipeline are not pending. The order of receipt is the word order at ``rx_align``, and a write is
received with its second word. In a word that carries a response, a write completed by that word counts
as received before the response, and so does a read when the word completes no write. A read in the
word that carries the high half of a write that hit the decode enters dispatch one cycle after the
write, so it counts as received after the response and may then wait for it under rule 3. This is
allowed because the order of a read and a response in one word is free (interface document, section
Ordering and conflicts).

Rule 1 (snoop release)
   A snoop from root port p is checked when it reaches the head of its snoop queue. Checks and
   releases share one round robin over the snoop-queue heads, one turn a cycle: a head takes a turn
   for its check, for a recheck, and once all its counts are zero, to be released in that turn's slot
   two cycles later. Each other root port therefore takes at most one turn ahead of a snoop. The
   snoop's hash is compared with every pending tag of the four port queues and of the dispatch queue.
   For each queue with a match, the number of entries in that queue at the check is recorded and
   counted down as the queue pops. A snoop with no match is released in the slot of its check turn.
   If the dispatch queue had a match, the snoop is checked again against the port queues when its
   dispatch count reaches zero, and it is released only when no count is left. Hash matches only
   delay.

Rule 2 (tracker)
   A released snoop takes a free tracker entry (16) and is sent in the transmit frame in the same
   cycle as the release, because release, allocation and framing form one stage. With all entries in
   use, or while an entry is sent again, the snoop misses its slot and takes another turn. It is outstanding from the next cycle until its response has issued to root
   port p.

Rule 3 (host requests to a tracked line)
   The request at the head of a port queue does not issue while an outstanding tracker entry is for its
   line, except when that entry's response has been received and the request was received before the
   response. Requests that the host sent after the snoop left thus wait until the response arrives.
   Those received before the response then issue ahead of it, and those received after it issue after
   it.

   The compare is exact on the 42-bit line address. The tracker keeps each entry's line address and
   presents it to the ports as bits 41:12 with the hash in place of bits 11:0. This is the form in
   which the request queue holds a request, and it fixes the address, so nothing is rebuilt ahead of the
   compare. Only the hash part is compared in the cycle of the decision, because the issue path after
   the queue read has little slack. Bits 41:12 are compared a cycle ahead into one registered flag per
   entry and port. In every cycle each port compares its head with every tracker entry and with the
   heads of the four snoop queues, so an entry taken at an edge gets its flag from the snoop that was
   released into it.

   The flags are used only when the head is the same request as in the previous cycle. When the head
   is new, the hash alone decides. A head is new in these cycles:

   * after an issue, when the next request comes from the queue's read port, from the register that
     holds the entry written at the last edge, or from the transport register;
   * when a request reaches the head of an empty queue from the transport register, which is both the
     bypass and the first write into the empty queue;
   * in the first cycle after a core reset, which empties the queue.

   A request whose line only shares the hash of an outstanding entry therefore waits at most one cycle,
   in the cycle in which it becomes the head. An entry that becomes outstanding while the request waits
   at the head costs it no cycle.

Rule 3a (response order)
   A response for entry e is routed by entry to the response queue of e's port. At its arrival, for
   each port queue q, the slice records a count of the requests older than the response that are
   destined for q. These are the entries in q, the dispatch entries and the transport register decoded
   to q, and a request that enters dispatch in the arrival cycle, the transport register counted once.
   If any of them matches e's hash, the count is all of them, and otherwise it is zero, so a match
   only delays the response. The count for q falls as q pops. The response may issue only when all its counts are
   zero, and it then issues ahead of the request-queue head under the header-credit reserve. A
   write-back that the host sent before the response therefore always reaches the root port first. The
   tracker entry stays outstanding until the response has issued.

Rule 4 (cross-queue order after a decode change)
   A new request at the head of the dispatch queue is compared with the pending tags of the other three
   port queues, but only of queues that still hold requests decoded before the latest
   ``decode_change``. Each port has a stale count, set at ``decode_change`` to the requests then in the
   port queue plus those in dispatch, transport and decode destined for it, and counted down as that
   port pops. With a match the request waits, and everything behind it waits, until the recorded number
   of entries of each matching queue have issued. While the stale count of any other port is not zero,
   the check takes each dispatch head two extra cycles. With no decode change since reset it costs
   nothing and never stalls, so one slow port cannot stop the others through hash aliases.

A response for an entry that is not outstanding (free, or already answered) is dropped and counted in
``ERR_STALE_RSP``.

No cycle of waits can form. Order every request and response by receipt. Every wait between them points
to an older one: the dispatch queue and each port queue are in order, rule 4 waits for older requests in
other port queues, rule 3a makes a response wait for older requests, and rule 3, once the response has
arrived, makes a request wait only for an older response. The other waits end outside the chain. Before
its response arrives, rule 3 waits for the host, which answers snoops in any order, holds an answer
only behind that snoop's own write-back and has no request in flight to a line that it holds dirty,
and a response needs no upstream credit.
A snoop waits under rule 1 for requests that were already pending at its check and under rule 2 for
tracker entries, which free when responses issue, and nothing waits for a snoop's release. Credit waits
end because the root ports return header credits independently of their own snoops, and the reserve
keeps the last header credit for responses when requests have used every other one. The oldest blocked
request or response can therefore always move, and the receive path never stalls.

Hashes are used only where a match can only delay. An alias under rule 1, 3a or 4 adds a wait for a
request that is older or was already pending, which ends as above. Under rule 3 an alias costs one
cycle at most, which ends by itself. Rule 3 waits for the host, so it compares exact lines. With a
hash there, sustained host traffic to a line that aliases a snooped line L could fill the port queue
and then the dispatch queue with held requests, and the write-back that answers the snoop for L would
find no header credit, so the slice would deadlock.

Latency
-------

Request latency runs from the later of the two edges of ``rx_fwd_clk0`` and ``rx_fwd_clk1`` that
sample the halves of the header's word to the edge after which ``rp<n>_hdr_valid`` shows it, with
credits available, no conflict and empty queues. Cycles in which rule 3 holds a request at the head of its port queue, the one cycle of an
alias included, are outside this latency and outside the credit-to-issue target (section Credits).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - request stage
     - cycles
   * - DDR capture and FIFO write
     - 2
   * - Gray pointer synchronization (phase unknown)
     - 2 to 3
   * - FIFO read and cluster alignment
     - 1
   * - window and bridge decode
     - 2
   * - dispatch and transport south
     - 1
   * - issue to the output register
     - 1
   * - total for a read (limit 12)
     - 9 to 10

A read takes 9 or 10 cycles, depending on the phase of the forwarded clock. A write enters dispatch
with its second word, so with that word in the next cycle it takes one cycle more than a read (10 to
11). A read deferred behind a completing write (section Receive word) also takes one more. The back
end takes 2 edges from the decode output to the output register. A smoke simulation of the RTL gave 9
edges for one read, and the testbench's latency run gives the measured maximum over its traffic
(``bench_max_req_latency_cycles``, limit 12).

Snoop latency runs from the edge that samples ``rp<n>_snp_valid`` to the edge at which the frame's
first half is on ``tx_data``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - snoop stage
     - cycles
   * - snoop input register
     - 1
   * - snoop queue head and pending-line compare
     - 1
   * - release, tracker allocation and framing
     - 1
   * - DDR launch to the pins
     - 1
   * - total (limit 7)
     - 4

The snoop queue shows its input register as the head while the queue is empty, so the compare of a
snoop that finds the queue empty starts in the cycle after it is sampled, which gives the 4-cycle path.
A snoop is unconflicted when no pending line matches it, a tracker entry is free, its own snoop queue
is empty when it is sampled and at most three other snoops, from the other root ports, are ahead of it
for the transmit slot. Checks and releases share one turn a cycle, and each other root port takes at
most one turn ahead of it (rule 1), so four unconflicted snoops that arrive together leave at 4, 5, 6
and 7 cycles, whatever the other snoops wait for. A held snoop leaves 2 to 5 cycles after its counts
reach zero, with a free tracker entry. Snoops that follow one another into one root port's queue leave
two cycles apart: four sampled on consecutive edges at one port left at 4, 6, 8 and 10 cycles in
simulation, before and after the change to one round robin.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - clock
     - source
     - period
     - reaches
   * - ``core_clk``
     - port ``core_clk``, I/O die PLL
     - 1.0 ns
     - decode, dispatch, ports, ordering, transmit, registers
   * - ``rx_fwd_clk0``, ``rx_fwd_clk1``
     - ports of those names
     - 1.0 ns, asynchronous to ``core_clk`` and to each other
     - capture and FIFO write of their cluster
   * - ``tx_fwd_clk``
     - generated on the output port ``tx_fwd_clk`` from ``core_clk``
     - 1.0 ns
     - forwarded with the transmit lanes
   * - ``cfg_clk``
     - port ``cfg_clk``
     - 10 ns, asynchronous
     - control port
   * - ``scan_clk``
     - port ``scan_clk``
     - 10 ns, shift mode only
     - every domain, through a ``clock_mux`` at each domain's root

The setup uncertainty is 30 ps and the hold uncertainty 8 ps on every clock. There are two modes,
``func`` (``scan_mode`` 0, ``scan_en`` 0) and ``shift`` (both 1, every domain on ``scan_clk`` at 100
MHz), each with its own constraints. Crossings between the receive, core and control domains go through
the Gray-pointer FIFOs, ``sync_2ff`` and the four-phase handshake only, and their paths are bounded by a
maximum delay of 1.0 ns so that no Gray pointer skews by more than a core cycle.

Pin timing
----------

Receive
~~~~~~~

Receive inputs are timed against their forwarded clock at the pins, on rising and falling edges. The
eye of 110 ps on either side of each edge is written as input delays of 0.110 ns (minimum) and 0.390 ns
(maximum) from the launching edge half a period earlier. The skew of a lane is the delay from its data
pin to its capture flop less the delay from the ``rx_fwd_clk`` pin to that flop's clock pin.

For setup, the 110 ps before the edge less 30 ps of uncertainty and the flop's setup leave the data at
most about 25 ps later than the clock. Capture flops on the shared cluster tree would be clocked 100 to
130 ps after the pin, which puts the lanes at -65 to -95 ps. Each cluster's 162 capture flops therefore
get their own short branch from the ``rx_fwd_clk`` pin, ahead of the FIFO tree, and are listed as
registers clocked apart for pin timing. Each data lane is padded with delay cells so that its skew
centres within a window of -50 to +20 ps at SS, inside the report limit of ±50 ps.

Every lane is built alike. The pins of a cluster lie in bit order 0.384 um apart with the forwarded clock
between bits 39 and 40, and under each pin stand its port buffer (``BUFx2``), two fixed delay cells
(``HB1xp67``), one delay cell chosen for the lane, and its rising and falling capture flops, 0.7 to 3 um
from the pin. The flops of successive lanes take turns over four tiers of two rows. The capture branch is
a fishbone: a ``BUFx12f`` root beside the clock mux drives six ``BUFx12f`` leaves in the row under the
flops, and each leaf clocks the 26 to 28 flops of the lanes above it, so the clock reaches every flop
straight down from the edge as its data does. About 100 ps of insertion at SS remains on the routed
layout, and the delay cells match it. After the clock tree a padding stage times every lane with each
cell of a small set (``HB1xp67`` in three thresholds and ``HB2xp67`` in two) on placement parasitics
at SS and gives each lane the one that keeps its derated skew furthest inside the limit. Extraction
reads the routed lanes 5 to 14 ps later than that estimate, so the stage adds 10 ps before it
chooses. The falling-edge flops lie about 8 ps behind the rising-edge ones, because the clock's
falling edge is slower, and the choice centres both edges together. On the routed layout the lane
centres therefore lie between -9 and +8 ps at SS rather than near -10 (run record Receive lane skew).

Transmit
~~~~~~~~

Transmit outputs are timed against ``tx_fwd_clk`` at its pin on the same edge (multicycle 0 for setup,
-1 for hold) with output delays of -0.040 ns (maximum) and 0.040 ns (minimum), so a lane may switch
from 40 ps before to 40 ps after its edge. The window leaves 42 ps, from 32 ps before to 10 ps after
the edge, once the
30 ps of setup and 8 ps of hold uncertainty are taken off, and the 5% derates, early on one side and
late on the other, spread each check by about 0.1 of the delay that the lane and the forwarded clock
do not share.

Each lane is the XNOR of two state flops, one on each core_clk edge, behind a port buffer, and the
forwarded clock is one more such lane. At the rising edge the rising-edge flop takes the value that
makes the XNOR show the rising half of the frame (bits 39 to 0), and at the falling edge the
falling-edge flop takes the value that makes it show the falling half (bits 79 to 40), which a
rising-edge flop holds for the low phase. Only one input of the XNOR moves at a time, so a half that
equals the one before it never glitches the pin. The forwarded-clock lane shows 1 in the high phase
and 0 in the low phase. In reset the falling-edge state flop takes the inverse of the rising-edge
one, so every pin is 0 from the first falling edge of the reset whatever it showed before. A flop of
the stage notes at each falling edge whether the reset is asserted. The rising-edge state flop is
cleared only at a rising edge that no falling edge of the reset has preceded, that is, when the reset
was asserted in the low phase, and otherwise takes the inverse of the falling-edge flop, so the pin
stays 0 through the high phases too. ``tx_fwd_clk`` stays low until the first rising edge after the
reset ends. The lane coding is relative, so a lane runs alike from either complementary pair. A reset
asserted in the low phase leaves both flops known, which the four-state reset check needs from an
unknown start. One asserted in the high phase from an unknown start leaves the pair unknown to a
four-state simulation although the pins are 0, and a reset that reaches the stage within a flop's
setup window of a falling edge can still give a lane one more high phase if the stage's flop and that
lane's falling-edge flop resolve it differently.

The 84 state flops hang on one leaf of their own, placed among them, and the tree reaches that leaf
through the same cells for every lane. The timer credits the forwarded clock and the data lanes with
that whole common path, so only the leaf wire, the flop, the XNOR and the port buffer differ between
them. The port buffers sit under their pins and the stage within about 13 um of ``core_clk``. The
forwarded clock's port buffer is one size smaller than the lanes' (``BUFx2`` against ``BUFx3``), so
that its edges come a few picoseconds after the lanes' at the slow corner. That offset holds for the
10 fF load of the specification's limits on every pin, and all 42 pins must see the same load. The
layout keeps the stage's flops, XNORs, port buffers and their nets out of every repair, so the lanes
keep one cell and one input order. Where a lane lies in the window follows the wire from its XNOR
to its port buffer, about 0.55 ps of setup for each micrometre, and placement leaves 2 to 13 um.
Placement therefore keeps free sites on the right of each lane's port buffer for the widest master
of the trim's list (``BUFx10``). After routing, a balance stage gives each lane the port buffer
master that leaves it the most slack at SS above the trim floors (setup -14 ps, hold 0 ps), where
that gains at least 0.5 ps and the figure it spends stays 1 ps above its floor, and undoes a swap
whose lane comes out worse once routed. A trim then offers each lane still under a floor the port
buffer or state flop sizes that fit beside the cell, swaps the one that leaves it most slack above
both, and likewise undoes a swap that comes out worse. In release 3.0 eleven lanes take a larger
port buffer (ten ``BUFx4f``, one ``BUFx10``), and no lane falls under a floor for the trim.

Each check still carries the state flop's rising and falling outputs and the XNOR's two input states,
since a flop that turns at every edge alternates its direction. At SS these arcs differ by about 20 ps,
which with the derates exceeds the 42 ps window. The forwarded clock alternates in the same way, so
its periods and high phases alternate by up to about that much from cycle to cycle. The transmit run record has the figures, and the
transmit window stays open in the design review (finding 9).

In shift mode every state flop shifts on ``scan_clk`` like the other registers. The leaf hangs on the
tree at the point where its lanes switch the pins just after the registers' mean clock arrival, since
the shift constraints time every output against that arrival.

Root ports and control port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Root-port ports have 650 ps input and output delays against the mean clock arrival, because the root
ports sit across the quadrant. Every root-port input and output is registered in the south band under
its pin, so each boundary path is one register and its wire. Control ports have 5 ns against
``cfg_clk``.

Resets
------

Every reset is asserted asynchronously and released through a ``reset_sync`` in its own domain. All
other flops reset synchronously, because the kit's scan flops have no asynchronous reset. Only the reset
synchronizers stay out of the scan chains, and in shift mode their outputs are held inactive. A reset's
asynchronous assertion reaches only registers that the reset clears. Logic whose registers a reset
keeps reads a copy of it taken through a two-flop synchronizer, so that a reset asserted at any point
of a cycle reaches every such register at the same edge: the receive link reset's copy
(``link_hold``) drives the snoop release, the response intake, the resend marking, the held write, the
credit grant and ``STATUS[8]``, and the core reset's copy gates the start of a control access. Every
credit and valid output is held low while its logic is in reset, and no port accepts a transfer then.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - reset
     - what it does alone
     - minimum length
   * - ``rst_core_n``
     - Clears the core domain (queues, tracker, registers, counts, credit counters) except the core
       side of the control port's handshake. Its level also enters both receive reset synchronizers,
       so the FIFOs restart empty. The link partner and the root ports reset with it and restart from
       zero credits.
     - 16 cycles of ``core_clk`` and of each ``rx_fwd_clk``, all running
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - Either one is a receive link reset. Both levels are ANDed with ``rst_core_n`` into each receive
       synchronizer and into a core-side synchronizer. Both FIFOs flush, because a word needs both
       halves. A write waiting for its high half is dropped with its slot returned, and requests
       already out of the FIFOs complete. No credit is granted and no snoop is sent during the reset.
       Frames up to the fourth edge after the input falls may still carry credits or a snoop, which
       the host ignores. Afterwards the slice grants only free space, and every tracker entry whose
       response has not been received is marked and sent again before any new snoop.
     - 16 cycles of ``core_clk`` and of each ``rx_fwd_clk``, all running
   * - ``rst_cfg_n``
     - Clears the control port's handshake on both sides, through ``u_cfg_reset`` in the ``cfg_clk``
       domain and ``u_cfg_core_reset`` in the core domain. The master resets with it and drops
       ``cfg_req``.
     - 8 cycles of ``cfg_clk``, with ``core_clk`` running

Sixteen cycles cover the two-flop reset synchronizer, the FIFO's two-flop pointer synchronizers in both
directions, the synchronized copy of the link reset and the deepest pipeline that the reset must
empty, with margin. Eight ``cfg_clk`` cycles (80 ns) are far longer than the core side's synchronizer.
The core reset leaves the handshake alone, so an access is never carried out twice and its
acknowledge never answers the next access. An access that the core has not started when its reset
begins waits for the end of the reset, and one that starts in the first cycles of the reset, before
the synchronized copy asserts, is carried out in the reset.

Resending every unanswered entry settles the case in which a receive reset flushes a snoop response
from the FIFOs. Without it the entry would stay outstanding and rule 3 would block the port for ever.
The host never answers a snoop that it received before the end of the reset, and answers the resent
ones, so every entry is answered once. Requests on the receive lanes at the reset are lost, and the
host's link layer replays them, including a write-back owed for an outstanding snoop, in their
first order and ahead of every new request and every snoop answer. A response therefore still follows
its write-back. The message model
checks the reset, the resend and the replay (section Decisions from the protocol models).

Scan
----

There are 32 scan chains, each inside one clock domain and one clock edge, stitched by placement. The
domain and edge groups are the core on the rising edge, the core on the falling edge (transmit), each
receive cluster on its rising and its falling edge, and the control port. Each small group takes one
chain and the rest are shared out by flop count, which puts about 700 flops on the longest chain and a
load of about 7 us at 100 MHz. Flops are mapped to ``DFFHQN*`` and ``DFFLQN*``, with ``DFFHQx4`` not
used, and are swapped to ``SDFH*`` and ``SDFL*`` after the floorplan. In the RTL ``scan_in`` is unread
and ``scan_out`` is tied to 0, and each ``scan_out`` is gated by ``scan_mode`` so that it is a constant
in functional mode.

A ``clock_mux`` at each domain root (``core_clk``, ``rx_fwd_clk0``, ``rx_fwd_clk1``, ``cfg_clk``)
selects ``scan_clk`` when ``scan_mode`` is 1. Clock gates (``ICGx*``, test enable on ``scan_en``) sit on
the queue, tag, dispatch and register write banks, so every gated flop shifts.

Floorplan
---------

The core is sized at 52% utilization, counting standard cells and macros over the core, from the scan
netlist, and is twice as wide as tall. The plan took its cell area from a register inventory of about
19,000 flops.

The first synthesis, at ``WINDOWS`` = 8, gave 88,960 cells and 25,060 flops, or about 103,000 placed
instances with the taps and the repair buffers, far above the estimate of 50,000. ``WINDOWS`` is
therefore set to 4, the value in its range nearest the estimate, which saves about 2,600 cells. The
scan netlist at ``WINDOWS`` = 8 holds 15,700 um2 of cells rather than 11,500, so the first placement run sized the core
at 335.9 x 167.9 um (die 340.2 x 172.3 um) instead of 310 x 155 um. The size below is that of the first
placement run, and it will be restated after the synthesis at ``WINDOWS`` = 4.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - item
     - count
     - plan
     - first placement run (``WINDOWS`` = 8)
   * - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 8
     - 12,449 um2
     - 12,449 um2
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 4
     - 1,124 um2
     - 1,124 um2
   * - standard cells
     -
     - 11,500 um2 (inventory estimate)
     - 15,700 um2 (scan netlist)
   * - core at 52%
     -
     - 48,216 um2, about 310 x 155 um
     - 56,300 um2, 335.9 x 167.9 um

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - band
     - y (um, approx.)
     - contents
   * - north
     - 112 to the top (167.9)
     - receive capture and FIFOs below their pins (cluster 0 west, cluster 1 east), transmit and the
       core clock root at the centre, alignment, decode, dispatch, ordering, tracker and configuration
       registers
   * - middle
     - 18 to 112
     - four port columns, west to east
   * - south
     - 0 to 18
     - root-port input and output registers under their pins

Every pin of both macros is on its west edge (M4). In each port column the data macros are stacked on
the east side (low half above, high half below, orientation R0, pins facing west), which needs 93.6 um
of the middle band's 94. The request queue macro is on the west side at the bottom, mirrored (MY) so
that its pins face east. The channel between them holds the port's write path, pending-line tags,
low-half and hold registers, response queue and issue logic. Every macro pin faces its own port's
channel, the queue read sits next to the credit inputs, and each column's data macros back onto the next
column's request queue. Column 0's queue macro is flush with the west edge and column 3's data macros
with the east edge. West-edge pins stay above that queue macro.

A column needs 74.6 um (8.36 + 33 + 33.25). The core width is shared equally between the four
columns, and all width beyond 298.4 um goes to the channels. The first placement run gives columns of
84.0 um with a 42.4 um channel, where the plan's 310 um gave 77.5 um and 35.9 um.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - macro in column k (width w, x0 = k w)
     - x (um)
     - y (um)
     - orientation
   * - request queue
     - x0 to x0 + 8.36
     - 18 to 51.6
     - MY
   * - high-half data
     - x0 + w - 33.25 to x0 + w
     - 18 to 64.8
     - R0
   * - low-half data
     - x0 + w - 33.25 to x0 + w
     - 64.8 to 111.6
     - R0

The coordinates are before snapping to the placement grid. The south edge carries 1,560 pins, 390 in
each quarter of about 84 um, about one every 0.2 um, so they are spread over more than one layer. The
west edge has 151 pins on the 116 um above column 0's queue macro, and the north edge 207 pins, the 42
transmit pins among them within about 20 um of ``core_clk``.

Write data cross from the north band into each channel. Snoops, the tracker's lines (16 x 42 bits) and
check results cross east and west over the macros on M6. Macro pins need room for hold buffers, and the
macros are clocked a little ahead of their channel's registers to keep those buffers few.

Power grid
----------

Rails are on M1 and M2, with straps on M5, M6, M7 and M8 and macro grids on M5 over the macros' M4
supply pins. The block's supply pins are its M8 straps, which the top level connects to. Signal routing
uses M1 to M7.

The limit is 3% static drop per rail at SS (0.63 V), 18.9 mV on each of VDD and VSS, counted from the
block's own supply pins. The drop in the top-level grid adds to it and is the top level's share. Each
64x256 macro is taken at 3 mW (4.8 mA) and each 128x64 at 2 mW (3.2 mA), 32 mW and 51 mA for the twelve,
nearly all of it in the middle band. The macro figures are the specification's, because the SRAM views
are typical only. The standard-cell power comes from the sustained workload's activity.

Targets
-------

The sign-off command measures timing in both modes at SS and FF with 5% OCV, port budgets, slew,
capacitance and fanout, drop, DRC and LVS against the specification's limits. The project's own
scripts measure the rest.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - target
     - value
     - measured by
   * - core clock
     - 1.0 GHz in both modes
     - sign-off timing
   * - receive lane skew, pin to capture flop, SS and FF
     - within ±50 ps
     - lane report
   * - transmit lane switching at the pins, SS and FF
     - within ±40 ps of ``tx_fwd_clk``
     - lane report
   * - ``core_clk`` skew
     - 80 ps
     - clock tree script
   * - ``core_clk`` insertion delay
     - 350 ps
     - clock tree script
   * - SLVT share of cells
     - at most 32%
     - cell count script
   * - starting utilization
     - 52%
     - floorplan check
   * - routing layers
     - M1 to M7
     - floorplan check, sign-off
   * - static drop per rail
     - 3%
     - sign-off
   * - scan chains
     - 32, each one domain and edge
     - shift simulation
   * - control outputs after reset
     - none unknown
     - four-state simulation
   * - requests
     - at least 1,000 a thousand cycles
     - testbench, ``bench_req_per_kcycle``
   * - write lines
     - at least 500 a thousand cycles
     - testbench, ``bench_wline_per_kcycle``
   * - request latency
     - at most 12 cycles
     - testbench, ``bench_max_req_latency_cycles``
   * - snoop latency
     - at most 7 cycles
     - testbench, ``bench_max_snoop_latency_cycles``
   * - credit to issue
     - next edge, with credits every cycle
     - testbench assertion
   * - cells
     - at most 100,000
     - sign-off

Decisions from the protocol models
----------------------------------

Two Murphi models check the ordering and credit rules at the smallest sizes at which requests collide,
and ``make model`` runs them with Rumur outside CI. The whole target, with the configurations that must
fail, took 17 minutes on a shared machine, and no configuration ran for more than 200 seconds. Two sets
of runs were cut down to stay within five minutes. The reset runs of the message model take one snoop
for each line, and the write-back runs of the pipeline model make no decode change.

.. list-table::
   :header-rows: 1
   :widths: 12 36 36 16

   * - model
     - covers
     - leaves out
     - passing runs
   * - message model
     - The host, the slice and one root port with two lines, with every message on an ordered channel
       and a message that a state does not expect as an error. The slice is one request queue, the
       snoop queue, 2 tracker entries and the response queue. It checks ownership, data, order of
       requests to one line, and deadlock. The reset runs add one receive link reset in any state,
       with the resend of unanswered entries and the host's replay of lost requests.
     - The receive and decode pipeline and its timing, the split into dispatch and port queues (so
       rule 4 does not apply), the two data beats, the limit of 7 credits a frame, core reset, decode
       misses and protocol errors, read data back to the host, and hash aliases. The reset runs leave
       out a second reset, a second snoop for a line and a host that cannot tell which requests a
       reset lost.
     - 8,140,925 states in 71 s, 12,177,333 in 111 s with the rules as written and a root port that
       holds no credit, and 11,647,830 in 108 s with a receive link reset
   * - pipeline model
     - The slice cycle by cycle: 2 dispatch entries, the transport register, two port queues of 2, the
       snoop queue of root port 0 with the rule 1 counts and recheck, 2 tracker entries with the rule 3a
       counts, the response queue and the root-port credits, with 3 requests, 2 snoops and a decode
       change a run. It checks order, data, that no request is lost or issued twice, the snoop release
       and response conditions, and that the empty state stays reachable. The write-back runs add a
       host that holds line 0 dirty and writes it back before it answers, with line 1 aliasing it and
       5 requests.
     - Outside the write-back runs, a host that is not a cache (it writes nothing back and sends any
       request while dispatch has room), so ownership is not checked. Decode changes in the
       write-back runs. Snoops from the other root ports, the receive and decode latency, the two data
       beats, the transmit frame and the resets.
     - 220,099 states in 63 s, 264,279 in 72 s with one hash for both lines, and 451,806 in 148 s
       with the write-back host

The models had to decide these points, and the rules above follow them:

* A request in the same receive word as a response is older than it, for rule 3 and for the rule 3a
  counts. This covers a write whose high half shares the response's word. The design's later read in
  such a word is the other order of a read and a response, which is free.
* The rule 3a count of a port queue is its entries plus the dispatch and transport entries decoded to
  it, with the transport register counted once. A count that takes it twice never reaches zero.
* A snoop check records its counts after the issues of its own cycle.
* A host that is snooped for a line with its own read in flight answers with a conflict result, and the
  root port keeps the line held.
* The host answers the snoops that it holds in any order.
* In the base message model the root port holds a read to a line with its own snoop outstanding,
  keeping that read's header credit, which is the only way a root port can keep a credit from a
  response.
* A receive link reset keeps the words already out of the FIFOs and lasts until the slice has taken
  them. Unanswered entries are marked for the resend when it ends, and a response for a marked entry
  is stale.
* A host that holds a line dirty writes it back before it answers a snoop for it, and it keeps no
  upstream credit back for that write-back.

They settled three rules for the host and the root ports, which the interface document states in
section Rules for the link partner and the root ports:

* A root port returns header credits independently of its own snoops and never withholds a request's
  header credit while it waits for a snoop response. With that rule both models pass with the rules as
  written. Without it, counterexamples 3, 4 and 10 below deadlock even with the one-credit reserve. The
  reserve stays, because it lets responses through when requests have used every other credit.
* The host answers snoops in any order and never holds an answer behind a write-back for another snoop
  that waits for an upstream credit (counterexample 5).
* The host never answers a snoop that it received before the end of a receive link reset
  (counterexample 12). Its link layer replays the requests lost at the reset (counterexample 13), in
  their first order, before any new request and any snoop answer. In counterexample 14 the answer that overtakes a lost
  write-back is for a new snoop, so the rule covers every answer. The model's host knows exactly
  which requests were lost, while the slice guarantees only those whose halves were at the pins 8
  cycles before the reset (interface document, section Resets), so the host needs its own way to
  tell which later requests arrived. A request replayed after it was delivered is not in the models.

The slice's rules hold in both models with these host and root-port rules. Rule 3 must compare the
exact line address with the tracker entries (section Ordering), because rule 3 on hashes deadlocks
with a host that writes back (counterexample 15).

Each counterexample becomes a directed test for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 22 56 18

   * - #
     - configuration
     - failing case
     - testbench run
   * - 1
     - message model without the reserve
     - Two reads that the root port holds behind its own snoops take both header credits, and neither
       response can issue.
     - ``+test=models``, directed case listed in the testbench guide
   * - 2
     - message model with rule 3 of the plan
     - The write-back that the host sends before its response waits behind the response, which
       reaches the root port first.
     - ``+test=models``, directed case listed in the testbench guide
   * - 3
     - message model, rule 1 counting every entry, root port holding a read
     - A snoop waits for an unrelated read behind the held read, and that read needs 2 header credits
       with 1 left.
     - ``+test=models``, directed case listed in the testbench guide
   * - 4
     - message model, in-order response queue, root port holding a read
     - A response that waits for a read to its line blocks a ready response behind it while the held
       read keeps one credit.
     - ``+test=models``, directed case listed in the testbench guide
   * - 5
     - message model, host answering in order
     - The host waits to send a write-back for its first snoop, which needs a header credit while rule
       3 holds every queued request on its second snoop, so neither snoop is answered.
     - ``+test=models``, directed case listed in the testbench guide
   * - 6
     - pipeline model without the recheck
     - A snoop checked while a read to its line moves from dispatch to the transport register is
       released while the read is still in its port queue.
     - ``+test=models``, directed case listed in the testbench guide
   * - 7
     - pipeline model with rule 3 of the plan
     - A write and the response in one word leave the write held, and the response issues ahead of it.
     - ``+test=models``, directed case listed in the testbench guide
   * - 8
     - pipeline model, rule 3a not counting the arrival cycle
     - The response issues ahead of a write that enters dispatch in the cycle of its arrival.
     - ``+test=models``, directed case listed in the testbench guide
   * - 9
     - pipeline model without rule 4
     - Two reads to one line, decoded to two ports on either side of a decode change, issue in the same
       cycle with nothing ordering the second after the first.
     - ``+test=models``, directed case listed in the testbench guide
   * - 10
     - pipeline model, root port holding a read
     - The held first read keeps one header credit, the response waits under rule 3a for a second read
       to the line, and that read needs 2 credits, so nothing drains.
     - ``+test=models``, directed case listed in the testbench guide
   * - 11
     - message model with a receive link reset and no resend
     - The reset loses a response from the FIFOs. The entry stays outstanding, and rule 3 holds the
       host's next read of the line at the queue head for ever.
     - ``+test=reset_link``, responses flushed from the FIFOs (design review finding 14)
   * - 12
     - message model with a receive link reset, host answering the snoops it held
     - The host answers a snoop that was on its way at the reset, and the resend, so one entry gets
       two responses. The second is taken for a later snoop of the other line that reuses the entry,
       and the root port sees that line given up while the host holds it.
     - ``+test=reset_link``, snoop framed around the reset (design review finding 23)
   * - 13
     - message model with a receive link reset and no replay
     - The reset loses two reads, and the host waits for their data for ever.
     - ``+test=reset_link``, snoop framed around the reset (design review finding 23)
   * - 14
     - message model with a receive link reset, host answering before its replay
     - The reset loses a write-back. The host answers a new snoop for the line before it replays the
       write-back, and the response reaches the root port with stale memory.
     - ``+test=reset_link``, write-back replayed ahead of the response (design review finding 23)
   * - 15
     - pipeline model with a write-back host and rule 3 on hashes
     - With a snoop outstanding for line 0, which the host holds dirty, two reads and two writes to
       line 1, which aliases it, fill port queue 1, whose head rule 3 holds, and then the dispatch
       queue. The write-back that the host owes before its answer never gets a dispatch entry.
     - ``+test=ordering``, alias write-back case (design review finding 24)

RTL freeze
----------

The RTL is frozen from the commit that moved the transmit selects to the ``core_clk`` pin. From then
on an RTL change needs a reason from a sign-off report, a review finding or a failing test, and its
commit message states it. The frozen outline is a die of 336.42 x 170.37 um (57,316 um2) with a core of
332.10 x 166.05 um, sized from the scan netlist at 52% utilization. At the first whole sign-off the
placed design held 116,100 cells at 57.0% utilization. The floorplan keeps that outline for every
later netlist.

The RTL changed three times after the freeze up to release 1.0, each for a reason in the design review
table:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - rule 3 compares the exact line, with the alias cycle bounded to one
     - finding 24 (a hash alias could deadlock the slice) and findings 25 and 27 of its independent
       review
   * - the transmit lanes are launched from two state flops each through an XNOR
     - finding 9 (the transmit window), after the two earlier stages in the transmit run record
   * - in reset each transmit lane's falling-edge flop takes the inverse of its rising-edge flop
     - finding 32 of the independent review of the transmit stage

With them the scan netlist fills 52.9% of the frozen core, inside the floorplan check's band of one
point around the 52% target. Release 2.0 changes the RTL again as a new base (section Release 2.0).


ECO 1 (release 1.1)
-------------------

Release 1.1 adds the ``STALL_SNOOP`` count at 0x009 and raises the ``ID`` low byte to 0x02, as the
interface describes. Release 1.0 stays as it is, and the change was made on its routed database. The
RTL and testbench change was kept as a patch that the build applied to a copy of the project, so that
the frozen RTL kept building release 1.0. Since release 2.0 the sources hold the change, and release
1.1, with its patch and ECO stage, is rebuilt from the commit of its own release run, as release 1.0
is from its own.

Each port channel registers a stall flag next to its issue logic. The flag is set for a cycle in
which a request is at the head, no response is ready, the header count allows a request (the same
``header_two`` term that the issue uses) and the rule 3 hold is active. This is the issue condition
with the hold inverted, so a flagged cycle is exactly one in which the request would have issued
without rule 3. The count is thus narrower than "cycles in which rule 3 held the head": a cycle in
which the head also lacks header credits or waits behind a response does not count. This was decided
so that the count shows only the waits that outstanding snoops cause, since credits are the root
port's own pace, and because the ECO can build exactly this function from the release netlist, which
has no single net for the hold. ``cfg_port`` takes the OR of the four flags into a 16-bit saturating counter, reset by
the core reset, cleared by a write to 0x009 that loads the current OR (as the error counts load their
event), and read through the existing read multiplexer. The flag register keeps the hold decision,
which is late in the cycle, away from the long wire to the control unit. The count therefore sees a
stall cycle two edges after it.

The ECO builds the same function from the release netlist, since synthesis left no single net for the
hold. A port's flag is the AND of the inverted reset, ``present``, the inverted ``response_ready``, the
header-count term and the inverse of the ``request_issued`` register's next state. With the other
terms true, that next state is the inverted hold. The ECO adds four flag flops next to their port's
issue registers, 16 counter flops and the count logic next to the control unit's error counts, and
changes the read data registers' next state for 0x009 and for the two ``ID`` bits. The new flops are
scan flops on the ``core_clk`` tree's existing leaves, inserted into scan chains next to them. The
equivalence check proves the ECO netlist against the resynthesized patched RTL.


Release 2.0
-----------

Release 2.0 is the next base, laid out again on all layers by the same flow. It keeps the function of
release 1.1 and the outline, ports, pin places and order, supply straps and obstructions of release
1.0, so its abstract is release 1.0's. It adds what the change after it needs to be made in the metal
layers alone: a revision in ``ID`` that a change of wiring can step, and spare cells over the
standard-cell area. ``make signoff`` builds release 2.0.

RTL changes
~~~~~~~~~~~

Against release 1.0 the RTL changes in these points and no others.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - ``STALL_SNOOP`` at 0x009, with the registered stall flag in each ``port_channel`` and the
       saturating count in ``cfg_port``, as the RTL patch of ECO 1 has them (section ECO 1)
     - Release 1.1's change, taken into the base so that the sources build it and no patch is applied
       to a copy. The flag is taken from the hold term itself, where the ECO had to rebuild it from the
       next state of ``request_issued``. The testbench runs the ECO 1 cases in its control run.
   * - ``ID`` in four fields, with the low byte split into a base and a metal revision (0x5844_0410)
     - Software must be able to tell a new base from a metal-only change of it (section Revisions).
   * - ``metal_revision`` in ``cfg_port``, which drives the four metal revision bits from kept tie
       cells
     - A metal-only change must be able to step the revision without a base-layer cell.

Revisions
~~~~~~~~~

The interface document gives the fields of ``ID`` (section Register map). The base revision (bits 7
to 4) is a constant of the logic. It steps only with a new base, which is laid out again on all
layers, so a constant that synthesis folds into the read logic costs nothing there. The metal
revision (bits 3 to 0) must step in a change that leaves every base layer as it is. Releases 1.0 and
1.1 had the whole low byte as a constant of the logic. Synthesis folded it into the read data
registers' next state, so ECO 1 had to change base-layer cells to raise it from 0x01 to 0x02.

Each metal revision bit therefore comes from a tie cell of its value (``TIELOx1`` for 0), with a tie
cell of the other value beside it whose output is open. Both are kit cells instantiated under keep in
``metal_revision``, so synthesis keeps them and reads the driving one as an input of the read data
logic. It never folds the constant in, which would leave no net to move. The spare stage places each
pair just east of the control unit's read data register of that bit (``u_cfg.rdata_core[b]``), the
driving tie first, firm so that no repair moves it, and keeps both cells and the driven net from every
repair. A metal-only change steps a bit by moving the driven pins from one tie to the other, 0.16 um
apart. The coverage report checks each pair on the final layout and gives the wire to the farthest
driven pin. Each base thus allows 15 metal-only changes.

Spare cells
~~~~~~~~~~~

The spare cells are added after global placement in a stage of their own (``3_1_spares``), before the
scan stitch. Clusters stand on a 30 um grid over the standard-cell area, in the south band, in the
port channels beside the SRAM columns and in the north band. A grid point that falls on a macro moves
sideways into the nearer channel. A point within 12 um of a fence or of another cluster is dropped.
The fences hold the transmit stage and the receive capture rows, whose clock branches start inside
them, and the 12 um reach keeps the spares off those branches too. These units are matched lane by
lane and kept out of every repair, so a spare must neither take their room nor, once used, load their
clock. This leaves 51 clusters, each of which holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - cell
     - a cluster
     - in all
     - stands in for
   * - ``TIELOx1`` (``spare_NN_tielo``)
     - 1
     - 51
     - nothing (drives the cluster's low net ``spare_NN_low``)
   * - ``TIEHIx1`` (``spare_NN_tiehi``)
     - 1
     - 51
     - nothing (its net ``spare_NN_high`` is the 1 for a later change)
   * - ``INVx1``
     - 4
     - 204
     - INV
   * - ``BUFx4f``
     - 1
     - 51
     - BUFx4f
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 204
     - NAND2, NOR2, and AND2, OR2 with an inverter
   * - ``AOI221x1``
     - 1
     - 51
     - AO221 and AO21 with an inverter
   * - ``AO33x2``
     - 1
     - 51
     - AND2, AND3, AO21, AO32, AO33, OR2
   * - ``OA211x2``
     - 2
     - 102
     - AND2, AND3, OA211, OR2
   * - ``OA33x2``
     - 1
     - 51
     - AND2, OA33, OR2, OR3
   * - ``AND5x1``, ``OR5x1``
     - 1 each
     - 102
     - AND2 to AND5, OR2 to OR5
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 102
     - XOR2, XNOR2
   * - ``SDFHx1``
     - 2
     - 102
     - a rising-edge ``core_clk`` register

The mix is sized from ECO 1, which took 141 cells after mapping (117 of logic, 4 buffers and 20
flops), all of the kinds in the last column but XOR2 and XNOR2. Each kind is carried in the inverting
or wider form that can stand in for the others with some inputs tied. Inverters were the most common
of ECO 1's cells, so a cluster has four, and one cell in ten is a flop where ECO 1 had one in seven.
XOR2 and XNOR2 are added because ECO 1's kinds need several gates for either. In all there are 1,020
spare cells (918 gates and 102 flops) and 102 ties, 141.3 um2 of cell area and about 1% of the placed
cells, seven times ECO 1's count. A cell stands in when its function, with each of the ECO cell's
inputs on one of its inputs and the others on the low or high net, equals the ECO cell's function, or
its complement together with a spare inverter. The coverage script derives this from the Liberty
functions. The coverage report in ``spares/`` gives, for each of ECO 1's cells as placed in
release 1.1, the distance to the nearest free spare that can stand in for it.

The high tie's net has no load. The pins are connected as follows:

* gates: every input on the cluster's low net and the output open, so a gate holds one state and
  draws only leakage
* flops: D on the low net, scan enable on ``scan_en`` and the clock on the core clock root net, so
  that the tree builder puts each flop on a leaf of the ``core_clk`` tree as one more sink, and the
  scan stitch joins its scan input and output into a ``core_clk`` rising-edge chain like any other
  flop

A register added in metal thus needs no new clock branch and no new chain. The gates, the ties and
the tie nets are kept from every repair, which would otherwise remove a gate that drives nothing or
change its size. The flops are not kept, because the tree builder and the stitch cannot connect a pin
of a kept cell, and the layout would stop at clock tree synthesis. Their size and threshold may
therefore change in repair, and the coverage report reads the final layout.

The equivalence step that pairs registers by name, from the synthesized netlist to the placed one,
finds no partner for a spare flop. It therefore takes the free spares out of the placed netlist first
and bridges each spare flop in its scan chain, so that the next scan input reads what the spare's
read. It refuses a spare that logic uses, so a change that puts spares to work must pair them itself.

Starting utilization is still measured on the scan netlist without the spares, because the floorplan
check reads the layout from before the spare stage. The floorplan stage of the release 2.0 sources
gives 52.7% at the frozen outline (target 52%). The spares add 141.3 um2, 0.26% of the 55,145 um2
core.


ECO 2 (release 2.1)
-------------------

Release 2.1 adds ``CONTROL.MISS_FIRST`` and steps the metal revision to 1, so ``ID`` reads
0x5844_0411 (interface, Register map). With the bit at 1, ``MISS_ADDR_LO`` and ``MISS_ADDR_HI`` keep
the first miss that ``ERR_MISS`` counts after it was last 0 instead of the last miss. A burst of misses
usually comes from one wrong window or a host that runs off the end of a range, and the first access
of the burst names the cause, where the last one only shows how far the host went.

The change was made in the metal layers alone on the routed database of release 2.0. Its RTL and
testbench change, kept in ``eco/rtl.patch`` and ``eco/tb.patch``, is part of ``rtl/`` and ``tb/``
since release 3.0, and the layout change is the scripted stage ``flow/eco2.tcl``, which runs at
commit ``10cd372`` (``make release-2.1``).

Function
~~~~~~~~

The RTL patch adds two registers to ``cfg_port``, both on the plain core clock with a synchronous
reset, because the layout builds them from spare flops, which have no reset pin:

* ``miss_first``, written from bit 1 of a write to 0x001 and read back there
* ``miss_counted``, set by a counted miss and loaded with the miss event by a clearing write of
  ``ERR_MISS``, so that it equals ``ERR_MISS`` not 0 (the count saturates and never wraps)

The miss address clock gate is then enabled by ``miss_event & (~miss_first | clear_miss |
~miss_counted)``, with the reset as before. The ``clear_miss`` term lets a miss in the cycle of the
clearing write through, since the count already loads that miss as its first (design review, finding
65). The capture sees the ``miss_first`` register, not the write data, so a miss in the cycle of a
``CONTROL`` write sees the old setting. A write of 1 while the flag is set therefore captures nothing
until the next clear.

A flag in place of a compare of the 16-bit count with 0 keeps the change inside one spare cluster,
since that compare alone would take about nine spare gates (design review, finding 67).

Layout
~~~~~~

Every term that the change needs already exists as a net of the release netlist, so the stage only
rewires. It uses both flops and eight gates of spare cluster 48, which stands among the control
unit's read and miss logic, and the tie pair of metal revision bit 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - spare
     - function
   * - ``spare_48_flop_0``
     - ``miss_first``; its data input is the AO33 below
   * - ``spare_48_flop_1``
     - ``miss_counted``; its data input is the OA211 below
   * - ``spare_48_nor2_0``
     - hold term of ``miss_first``: the control register's clock gate enable (a write to 0x001 or the
       reset) is low and the register is set
   * - ``spare_48_ao33_0``
     - ``miss_first`` next state: the gate enable with the entry registers' data net for bit 1 (write
       data bit 1 and not reset), or the hold term
   * - ``spare_48_nor2_1``
     - hold term of the flag: no clearing write and the flag set
   * - ``spare_48_oa211_0``
     - flag next state: the miss event or the hold term, and not reset
   * - ``spare_48_oa33_0``
     - capture enable, from both flops' inverted outputs, the clearing write and the miss event; it
       takes the place of the miss event at the input of the OR that feeds the miss clock gate
   * - ``spare_48_inv_0``, ``spare_48_and5_0``, ``spare_48_or5_0``
     - read of ``miss_first``: the read strobe, the decode of 0x001 and the inverted reset, ORed into
       the data input of ``rdata_core[1]``, which reads 0 at that address in release 2.0

Metal revision bit 0 is stepped by moving the one pin that the low tie of its pair drives to the high
tie beside it. No cell is added, removed, moved or resized, and the used flops keep their place, their
``core_clk`` leaf and their scan connections, so the chains of release 2.0 stand. The stage routes
only the 21 nets that gain or lose a pin (the router patched one neighbour too, so sign-off counts
22 rerouted), and writes the list of used spares
(``spares_used.csv``) beside the layout.

Each equivalence step that pairs registers by name reads that list. It keeps the listed gates, gives
each listed flop the name of its register in the golden netlist, keeps the ties that a kept cell reads
and takes out the free spares. A spare in use that the list leaves out still stops it (design review,
finding 66). The spare report marks the used spares in the inventory, and fails when the layout and
the list disagree.

Release 3.0
-----------

Release 3.0 is a new base, built from the sources of release 2.1 with four faults mended (design
review, findings 81 to 84) and laid out again on all layers by the same flow, with changes to
placement and to the stages on the routed layout. ``ID`` reads 0x5844_0420 (base revision 2, metal revision 0).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - reason
   * - the transmit lanes' rising-edge state flop cleared in reset only at a rising edge that no
       falling edge of the reset has preceded, with ``reset_held`` in ``tx_lane_launch`` (section
       Transmit)
     - A core reset asserted in the high phase gave the pins one more high phase.
   * - the core half of the control port's handshake reset by ``rst_cfg_n`` through
       ``u_cfg_core_reset``, and an access started only when ``core_ready`` is high (section Resets)
     - A core reset repeated an access and let its acknowledge answer the next one.
   * - one round robin for rule 1 checks and releases (section Ordering, rule 1)
     - Snoops held by rule 1 took a second turn ahead of a later snoop, which then took 8 or 9 cycles.
   * - ``link_hold``, the synchronized copy of the receive link reset, for every register that the
       link reset keeps (section Resets)
     - The asynchronous assertion could reach those registers at different edges.
   * - the transmit trim offers only masters that fit beside a lane's cells and undoes a swap that
       comes out worse (section Transmit), and a slew stage buffers input pins over 90% of the limit
       under the shift constraints
     - On the new placement the trim's upsized buffers moved in legalization, and the functional
       constraints hid a long scan connection's slew from the routing stage's repair.
   * - placement keeps room beside each transmit port buffer, and a balance stage on the routed
       layout gives each lane the port buffer that leaves it the most slack above the trim floors
       (section Transmit)
     - The lanes spread across the window with their XNOR-to-buffer wires, and a larger master
       needs room beside the cell.
