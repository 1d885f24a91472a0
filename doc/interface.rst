Interface
=========

The block ``xdec`` is one interleave decoder slice. It receives requests from one compute-die link on
its north edge, decodes each line address to one of four root ports on its south edge, and sends back
invalidate snoops from those root ports to the host on its north transmit lanes, together with the
upstream credits. This document gives everything you can see at the ports and registers. The internal
structure is in the specification.

A cycle is a ``core_clk`` cycle unless another clock is named. A line address is physical address bits
47 to 6 (42 bits). Widths are in bits.

Ports
-----

Every root-port, receive and transmit port is on the edge named below, and the root ports are numbered
0 to 3 from west to east. The clock column names the clock against which the port is timed, and the
edge column gives the clock edges that launch or sample it.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 10 8 34

   * - port
     - dir
     - width
     - clock
     - clock edge
     - block edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - north
     - core clock, 1.0 GHz, from the I/O die PLL
   * - ``rx_fwd_clk0``, ``rx_fwd_clk1``
     - in
     - 1
     -
     -
     - north
     - forwarded clock of receive cluster 0 or 1, 1.0 GHz, asynchronous to ``core_clk`` and to each other
   * - ``rx<n>_valid``
     - in
     - 1
     - ``rx_fwd_clk<n>``
     - both
     - north
     - half word valid, sampled on both edges
   * - ``rx<n>_data[79:0]``
     - in
     - 80
     - ``rx_fwd_clk<n>``
     - both
     - north
     - receive lanes of cluster n
   * - ``tx_fwd_clk``
     - out
     - 1
     - generated from ``core_clk``
     -
     - north
     - forwarded transmit clock, low while the core is in reset
   * - ``tx_valid``
     - out
     - 1
     - ``tx_fwd_clk``
     - both
     - north
     - frame valid, the same on both edges of a cycle
   * - ``tx_data[39:0]``
     - out
     - 40
     - ``tx_fwd_clk``
     - both
     - north
     - transmit lanes
   * - ``rp<n>_hdr_valid``
     - out
     - 1
     - ``core_clk``
     - rising
     - south
     - header valid to root port n
   * - ``rp<n>_hdr[63:0]``
     - out
     - 64
     - ``core_clk``
     - rising
     - south
     - request or snoop response header
   * - ``rp<n>_data_valid``
     - out
     - 1
     - ``core_clk``
     - rising
     - south
     - data beat valid
   * - ``rp<n>_data[255:0]``
     - out
     - 256
     - ``core_clk``
     - rising
     - south
     - write data, half a line a beat
   * - ``rp<n>_hdr_credit``
     - in
     - 1
     - ``core_clk``
     - rising
     - south
     - one header credit per cycle asserted
   * - ``rp<n>_data_credit``
     - in
     - 1
     - ``core_clk``
     - rising
     - south
     - one line credit per cycle asserted
   * - ``rp<n>_snp_valid``
     - in
     - 1
     - ``core_clk``
     - rising
     - south
     - snoop valid from root port n
   * - ``rp<n>_snp[63:0]``
     - in
     - 64
     - ``core_clk``
     - rising
     - south
     - snoop from root port n
   * - ``rp<n>_snp_credit``
     - out
     - 1
     - ``core_clk``
     - rising
     - south
     - one snoop credit per cycle asserted
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - west
     - control port clock, 100 MHz, asynchronous
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - rising
     - west
     - access request
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - rising
     - west
     - 1 for a write, 0 for a read
   * - ``cfg_addr[11:0]``
     - in
     - 12
     - ``cfg_clk``
     - rising
     - west
     - register word address
   * - ``cfg_wdata[31:0]``
     - in
     - 32
     - ``cfg_clk``
     - rising
     - west
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - rising
     - west
     - access done
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - ``cfg_clk``
     - rising
     - west
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - west
     - core reset, active low
   * - ``rst_rx0_n``, ``rst_rx1_n``
     - in
     - 1
     - asynchronous
     -
     - west
     - receive link reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     -
     - west
     - control port reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - west
     - test clock, 100 MHz, used in shift mode only
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - west
     - 1 selects ``scan_clk`` in every domain
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - west
     - scan shift enable
   * - ``scan_in[31:0]``
     - in
     - 32
     - ``scan_clk``
     - chain edge
     - west
     - scan chain inputs
   * - ``scan_out[31:0]``
     - out
     - 32
     - ``scan_clk``
     - chain edge
     - west
     - scan chain outputs, 0 while ``scan_mode`` is 0

In ``rx<n>`` and ``rp<n>`` the n is the cluster (0, 1) or the root port (0 to 3). The north edge
carries 207 signal pins, the south edge 1,560 (390 for each root port) and the west edge 151.

The port timing budgets are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - budget
   * - ``rx<n>_valid``, ``rx<n>_data``
     - data stable from 110 ps before to 110 ps after each edge of ``rx_fwd_clk<n>`` at the pins
   * - ``tx_valid``, ``tx_data``
     - each lane switches within 40 ps of its edge of ``tx_fwd_clk`` at the pins, so the forwarded clock
       is edge aligned and the host centres its own sampling clock
   * - ``rp<n>_*``
     - 650 ps input and output delay against ``core_clk``, so an input arrives up to 650 ps after the
       rising edge and an output must reach its pin within 350 ps of it
   * - ``cfg_*``
     - 5 ns input and output delay against ``cfg_clk``
   * - all ports in shift mode
     - 5 ns input and output delay against ``scan_clk``

Receive lanes
-------------

Each receive cluster is double data rate. Lane ``rx<n>_data[i]`` carries bit i of the cluster's 160-bit
half word at the rising edge of ``rx_fwd_clk<n>`` and bit 80 + i at the following falling edge. A half
word is accepted only when ``rx<n>_valid`` is high at both of these edges. Otherwise both samples are
dropped.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - cluster
     - half word bits
     - rising edge (bits 79:0)
     - falling edge (bits 159:80)
   * - 0
     - {data[95:0], hdr[63:0]}
     - hdr[63:0], data[15:0]
     - data[95:16]
   * - 1
     - data[255:96]
     - data[175:96]
     - data[255:176]

The k-th accepted half word of cluster 0 and the k-th of cluster 1 form the k-th receive word (64-bit
header slot and 256 data bits) when the two halves reach the pins within 2 cycles of each other.
Words are received in this order, and "received before" below always refers to it.

The header slot carries a request and, beside it, a snoop response field. A response never takes the
place of a request.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - hdr bits
     - field
   * - 41:0
     - line address
   * - 44:42
     - opcode: 0 none, 1 read, 2 write, 3 to 7 reserved
   * - 56:45
     - tag
   * - 57
     - response valid
   * - 61:58
     - response tracker entry
   * - 63:62
     - response result, passed to the root port unchanged

A read uses the header slot alone, and the word's data bits are ignored. A write header carries the low
half of its line (data[255:0] of the same word), and the high half of the line is the data of the next
accepted word. The header slot of that next word may hold a read, no request or a response, but not a
write. A write header in the word that carries another write's high half is a protocol error. That
header is dropped, its header and line credits are returned, and it is counted in ``ERR_PROTOCOL``. The
earlier write goes on normally with this word's data as its high half. A reserved opcode is dropped,
its header credit is returned, and it is counted in ``ERR_PROTOCOL``.

A read is received with its word, and a write with the word that carries its high half. When a word
carries a response, a write completed by that word counts as received before the response. The order
of the response and a read in the same word is free (see Ordering and conflicts). A write-back that
must reach the root port ahead of a snoop response must therefore have its high half in the response's
word or in an earlier one.

Transmit lanes
--------------

The transmit lanes carry one 80-bit frame a cycle. Lane ``tx_data[i]`` carries frame bit i during the
high phase of ``tx_fwd_clk`` and bit 40 + i during the low phase. ``tx_valid`` is high for the whole
cycle when the frame carries a snoop or a non-zero credit count, and low otherwise. The host must
ignore ``tx_data`` while ``tx_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - frame bits
     - field
   * - 41:0
     - snoop line address
   * - 44:42
     - snoop opcode, as received from the root port
   * - 48:45
     - tracker entry
   * - 49
     - snoop valid
   * - 52:50
     - header credits returned (0 to 7)
   * - 55:53
     - line credits returned (0 to 7)
   * - 79:56
     - 0

``tx_fwd_clk`` is driven by the same output stage as the data lanes, with 1 in the high phase and 0 in
the low phase, so it follows ``core_clk`` with the lanes' delay. It is held low from the first falling
edge of a core reset, so it stops for the whole reset, and it rises first at the first rising edge
after the reset ends. A link partner that needs a running clock to reset its receiver must take it
from elsewhere. Because each lane's state flops alternate their direction from cycle to cycle, the
forwarded clock's periods and high phases alternate by up to about 20 ps at SS.

The host answers a snoop with the response field of a receive header, giving the frame's tracker entry
and its result.

Root-port buses
---------------

A header is sent on ``rp<n>_hdr`` in each cycle in which ``rp<n>_hdr_valid`` is high, at most one a
cycle. The bus carries a request or a snoop response.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - rp_hdr bits
     - request
     - snoop response
   * - 41:0
     - line address
     - line address of the snoop
   * - 44:42
     - opcode (1 read, 2 write)
     - 3'b100
   * - 56:45
     - tag
     - snoop tag
   * - 58:57
     - 0
     - response result
   * - 63:59
     - 0
     - 0

A line is sent on ``rp<n>_data`` as two beats on consecutive cycles, with ``rp<n>_data_valid`` high on
both, the low half first. Lines are sent in the order of their write headers at that port, each at the
earliest in the cycle after its header. Data are sent only for writes. The buses are don't care while
their valid is low.

A snoop is received on ``rp<n>_snp`` in each cycle in which ``rp<n>_snp_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - rp_snp bits
     - field
   * - 41:0
     - line address
   * - 44:42
     - snoop opcode
   * - 56:45
     - snoop tag
   * - 63:57
     - ignored

Credits
-------

Upstream credits
~~~~~~~~~~~~~~~~

The slice grants the host header credits and line credits in the transmit frame, at most 7 of each a
frame. A read costs the host one header credit, and a write costs one header credit and one line
credit. A word without a request (opcode 0) costs nothing, even when it carries a response, so the host
can always answer a snoop.

Header credits stand for free entries of the 32-entry dispatch queue, less headers in the receive and
decode pipeline and less credits that the host already holds. Line credits stand for the least number
of free data slots over the four ports (64 each), less writes in the pipeline that have not yet taken a
slot and less line credits that the host already holds. The host therefore never holds more than 32
header credits or 64 line credits. A header credit comes back when its request leaves the dispatch
queue or is dropped (miss, protocol error or reserved opcode). A line credit comes back when the least
free-slot count over the ports rises, or when a write is dropped without taking a slot.

No credit is granted while ``CONTROL.ENABLE`` is 0, while the core is in reset or while either receive
cluster is in reset. The host keeps the credits that it holds when ``ENABLE`` is cleared and may use
them. After any reset the host holds zero credits.

Root-port credits
~~~~~~~~~~~~~~~~~

Each port keeps a header-credit count and a line-credit count, both zero after a core reset. The count
rises by one for each rising edge at which ``rp<n>_hdr_credit`` (or ``rp<n>_data_credit``) is sampled
high. The counts are 8 bits wide, so a root port must never leave more than 255 credits of one kind
unused at the slice.

Let H(t) be the header-credit count after edge t, counting the credits sampled at edge t and the
headers issued at edges up to t. A header issues at edge t + 1 (``rp<n>_hdr_valid`` high in the cycle
after that edge) only when:

* a request: H(t) is at least 2
* a snoop response: H(t) is at least 1

The last header credit is thus kept for snoop responses, and a response can always issue once the root
port returns one credit. A credit sampled at edge t can release an issue at edge t + 1, also when
credits arrive in every cycle, so a port sends one header a cycle under a steady credit stream. A port
issues at most one snoop response every two cycles, and a request can issue in the cycle between.

Line credits work the same way without a reserve. The low beat of a line issues at edge t + 1 only when
the line-credit count after edge t is at least 1 and the line's header issued at edge t or earlier. The
high beat follows at edge t + 2, and the next line's low beat can go at edge t + 3 at the earliest. A
line credit that arrives while the bus sends a high half therefore waits one cycle. A write header needs
only a header credit, and its line needs only a line credit.

Snoop credits
~~~~~~~~~~~~~

``rp<n>_snp_credit`` grants root port n one snoop credit per cycle asserted, one for each free entry of
its 4-entry snoop queue. After a core reset the slice grants the four credits one a cycle within the
first 8 cycles after the reset ends. A credit comes back when a snoop leaves the head of its snoop
queue. A root port sends a snoop only while it holds a snoop credit, and a snoop sent without one is
lost.

Control port
------------

The control port is a four-phase handshake in the ``cfg_clk`` domain, and the registers are in the core
domain.

1. The master drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. These must
   stay stable until ``cfg_ack`` is high.
2. The slice carries out the access in the core domain and then raises ``cfg_ack``. After a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The master drops ``cfg_req``.
4. The slice drops ``cfg_ack``, and the next access may start.

A write has taken effect in the core domain before ``cfg_ack`` rises, so traffic that you start after
you see ``cfg_ack`` uses the new value.

A core reset does not disturb the handshake, and ``cfg_ack`` rises exactly once for each rise of
``cfg_req``. An access that the core has carried out before ``rst_core_n`` falls is acknowledged as
usual, and a read returns the value that it read before the reset. An access that the core has not yet
carried out waits, and it is carried out when the core leaves reset. The one exception is an access
that the core starts in the first three ``core_clk`` cycles after ``rst_core_n`` falls, before the
control port has seen the reset. It is carried out in the reset, so a write is lost and a read returns
reset values.

Register map
~~~~~~~~~~~~

Addresses are 12-bit word addresses. Every register resets to 0 with ``rst_core_n`` (``ID`` is a
constant), and no other reset changes a register. Unlisted addresses read 0 and ignore writes. Bits not
listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 44

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x5844 ("XD"), [15:8] ``WINDOWS``, [7:4] base revision, [3:0] metal revision,
       described below (with the 4 windows built, 0x5844_0420 in release 3.0)
   * - 0x001
     - ``CONTROL``
     - RW
     - [0] ``ENABLE``: upstream credits are granted; [1] ``MISS_FIRST``: ``MISS_ADDR_LO`` and
       ``MISS_ADDR_HI`` keep the first miss of the count instead of the last, described below (from
       release 2.1; earlier releases read 0 here and ignore the bit)
   * - 0x002
     - ``STATUS``
     - RO
     - [4:0] tracker entries outstanding (0 to 16), each entry counts from the cycle in which its frame
       is on the transmit lanes through the cycle after its response header is on ``rp<n>_hdr``; [8]
       receive link in reset
   * - 0x004
     - ``ERR_MISS``
     - RO, a write clears
     - [15:0] saturating count of decode misses
   * - 0x005
     - ``MISS_ADDR_LO``
     - RO
     - [31:0] line address bits 31:0 of the last miss, or of the first one counted in
       ``ERR_MISS`` while ``CONTROL.MISS_FIRST`` is 1
   * - 0x006
     - ``MISS_ADDR_HI``
     - RO
     - [9:0] line address bits 41:32, [27:16] tag of the same miss as ``MISS_ADDR_LO``
   * - 0x007
     - ``ERR_PROTOCOL``
     - RO, a write clears
     - [15:0] saturating count of reserved opcodes and writes in a high-half word
   * - 0x008
     - ``ERR_STALE_RSP``
     - RO, a write clears
     - [15:0] saturating count of dropped snoop responses
   * - 0x009
     - ``STALL_SNOOP``
     - RO, a write clears
     - [15:0] saturating count of cycles in which rule 3 alone held the request at the head of at
       least one port queue, described below (from release 1.1; release 1.0 reads 0 here)
   * - 0x100 + 8w
     - ``WIN<w>_BASE``
     - RW
     - [27:0] line address bits 41:14 of the window's first MiB
   * - 0x101 + 8w
     - ``WIN<w>_LIMIT``
     - RW
     - [27:0] line address bits 41:14 of the window's last MiB (inclusive)
   * - 0x102 + 8w
     - ``WIN<w>_MASK0_LO``
     - RW
     - [31:0] mask 0 bits 31:0
   * - 0x103 + 8w
     - ``WIN<w>_MASK0_HI``
     - RW
     - [9:0] mask 0 bits 41:32
   * - 0x104 + 8w
     - ``WIN<w>_MASK1_LO``
     - RW
     - [31:0] mask 1 bits 31:0
   * - 0x105 + 8w
     - ``WIN<w>_MASK1_HI``
     - RW
     - [9:0] mask 1 bits 41:32
   * - 0x106 + 8w
     - ``WIN<w>_TARGET``
     - RW
     - [0] ``ENABLE``, [7:4] ``TARGET[3:0]`` (host bridge for each index)
   * - 0x200 + 32b + 8r
     - ``BR<b>_RANGE<r>_BASE`` and the six registers after it
     - RW
     - the same seven registers as a window, with ``TARGET`` choosing the bridge's first (0) or second
       (1) root port

Windows are numbered w = 0 to ``WINDOWS`` - 1 (``WINDOWS`` is 4, and can be set from 4 to 12), bridges
b = 0, 1 and ranges r = 0 to 3. A write to one of the three error counts (``ERR_MISS``,
``ERR_PROTOCOL``, ``ERR_STALE_RSP``) sets it to 0 whatever the data. An event in the core clock cycle
in which that write takes effect is the first of the new count, so the count after the write is 1
(release 2.0 and earlier leave 0 or 1 free; every release built counts it). Seen from the ports, an
event is timed by the word that caused it at the receive pins, and it reaches its count up to 12 core
cycles after the later of the two edges of ``rx_fwd_clk0`` and ``rx_fwd_clk1`` that sample the halves of
that word (the request latency limit). Events
whose word was sampled more than 12 cycles before ``cfg_req`` rises for the clearing write are cleared,
those whose word was sampled after ``cfg_ack`` rises are counted, and those in between may be either.
Every accepted write in 0x100 to 0x2FF counts as a decode change (see Ordering and conflicts), also one
that leaves the value as it was.

``STALL_SNOOP`` shows how often host traffic waits behind outstanding snoops. It counts cycles, not
requests. A cycle counts when, in at least one of the four port queues, rule 3 alone keeps the request
at the head from issuing: a request is at the head, no response is ready to issue ahead of it, the
port holds the two header credits that a request needs (see Root-port credits), and rule 3 holds the
request (see Ordering and conflicts). The count rises by one in such a cycle however many port queues
are held in it. A cycle in which a head request also lacks header credits or waits behind a response
does not count, nor does a request that waits in the dispatch queue. Rule 3 also holds for one cycle a
request whose line only shares the hash of an outstanding entry, in the cycle in which it becomes the
head, and that cycle counts too. The hold behind an entry ends one cycle after its response has
issued, so a request held behind it also counts in that cycle.

Seen from the ports, the count stays 0 while no outstanding snoop's line shares the hash of a queued
request. With one held request, at least two header credits at its port throughout and no response
queued there, the count rises by that request's latency less its latency without the conflict, to
within one cycle.

A write sets the count to 0 whatever the data. Stall cycles before ``cfg_req`` rises for the clearing
write are cleared, those after ``cfg_ack`` rises are counted, and those in between may be either. In
the same way a read returns every stall cycle before its ``cfg_req`` rises and none after its
``cfg_ack`` rises. The count stops at 0xFFFF and stays there until a write clears it. It resets to 0
with ``rst_core_n`` only. A receive link reset leaves it as it is, and so does ``rst_cfg_n``, except
that a clearing write cut by that reset may have taken effect.

Release 1.1 changes two registers and nothing else at the ports: ``STALL_SNOOP`` is new at 0x009, where
release 1.0 has no register, and ``ID`` reads 0x02 in its low byte, so that software can tell the two
releases apart. Release 2.0 has the registers of release 1.1 and changes only the value of ``ID``.
Release 2.1 adds ``CONTROL.MISS_FIRST`` and changes the value of ``ID``, and nothing else at the ports.

``CONTROL.MISS_FIRST`` chooses which decode miss ``MISS_ADDR_LO`` and ``MISS_ADDR_HI`` keep, so that
software can see the access that started a burst of misses rather than the last one:

- At 0 (after ``rst_core_n``), they take every miss, and keep the last one, as in release 2.0.
- At 1, they take only the first miss that ``ERR_MISS`` counts after it was last 0: the first miss
  after ``rst_core_n`` or after a clearing write of ``ERR_MISS``. Later misses are counted and not
  captured until the next clearing write.
- A miss in the core clock cycle of the clearing write of ``ERR_MISS`` is the first of the new count:
  it is captured, and the count after the write is 1, so a count of at least 1 always goes with the
  first miss after the clear.
- A write of ``MISS_FIRST`` = 1 while ``ERR_MISS`` is not 0 captures nothing until the next clearing
  write; the registers keep the miss that they held.
- A miss in the core clock cycle of a ``CONTROL`` write sees the setting from before the write, and a
  miss in any later cycle the new one. Seen from the ports, and with a miss timed by its request
  header at the receive pins as for the error counts, misses whose header was sampled more than 12
  cycles before ``cfg_req`` rises for the write see the old setting, those whose header was sampled
  after ``cfg_ack`` rises the new one, and those in between either.
- ``MISS_FIRST`` reads back as written. It resets to 0 with ``rst_core_n`` only; ``rst_cfg_n`` and the
  receive link resets leave it as it is, like every other register. The two address registers reset
  to 0 with ``rst_core_n``, so with ``MISS_FIRST`` at 1 and no miss yet they read 0.

``ID`` tells you which slice and which release you are talking to. Bits 31:16 read 0x5844 ("XD") and
bits 15:8 the number of windows built. Bits 7:4 are the base revision, which steps with each new base,
a release built again on all layers. Bits 3:0 are the metal revision, which starts at 0 in each base
and steps with each change made in the metal layers alone. Release 2.0 is base revision 1 and metal
revision 0, so it reads 0x5844_0410. Release 2.1, a metal-only change of it, is metal revision 1 and
reads 0x5844_0411. Release 3.0 is base revision 2 and reads 0x5844_0420.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - release
     - ``ID`` (4 windows)
     - low byte
   * - 1.0
     - 0x5844_0401
     - release number 0x01
   * - 1.1
     - 0x5844_0402
     - release number 0x02
   * - 2.0
     - 0x5844_0410
     - base revision 1, metal revision 0
   * - 2.1
     - 0x5844_0411
     - base revision 1, metal revision 1
   * - 3.0
     - 0x5844_0420
     - base revision 2, metal revision 0

Releases 1.0 and 1.1 came before the two fields, and their low byte is a plain release number. Read a
low byte of 0x01 or 0x02 as one of those releases and never as base revision 0, which no release
has.

Decode
~~~~~~

With line address a, a window hits when its ``ENABLE`` is 1 and ``BASE`` <= a[41:14] <= ``LIMIT``. The
lowest-numbered hit wins. Its index is {^(a & ``MASK1``), ^(a & ``MASK0``)}, and ``TARGET[index]``
selects host bridge 0 (root ports 0, 1) or 1 (root ports 2, 3). The chosen bridge's four ranges are
compared the same way, the lowest-numbered hit wins, and its ``TARGET[index]`` gives the root port
2 x bridge + ``TARGET[index]``.

A request that hits no window, or whose bridge has no range hit, is a decode miss. It is discarded,
with both data beats for a write, and no root port sees it. Its header credit, and its line credit for
a write, are returned. ``ERR_MISS`` counts it, and ``MISS_ADDR_LO`` and ``MISS_ADDR_HI`` hold its line
address and tag until the next miss, or, while ``CONTROL.MISS_FIRST`` is 1, until the first miss after
the next clearing write of ``ERR_MISS`` (Register map).

Ordering and conflicts
----------------------

A request is pending from the cycle it enters the dispatch queue until it issues to its root port.
Requests that are still in the receive and decode pipeline are not pending. The hash of a line address
is hash(a) = a[11:0] ^ a[23:12] ^ a[35:24] ^ {6'b0, a[41:36]}. The hold of a request behind an
outstanding tracker entry compares the whole line address, and every other comparison below is on this
hash. Two different lines with the same hash are aliases. An alias can only delay a request, snoop or
response as though it were the same line, and it never changes an order that the table states.

Requests to one root port issue in the order they were received, and their lines follow their headers
in that order. Between root ports, and between requests to different lines, the order is free except
where the table says otherwise. A tracker entry is outstanding from the cycle after its snoop is sent
until its response has issued to the root port that sent the snoop.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - same line in two port queues
     - Only possible after a decode change with requests queued. A request to line L that decodes to
       port q after the change issues only after every request to L that was received before it and
       decoded to another port has issued. Requests received behind it wait with it.
   * - window change with requests queued
     - Queued requests keep the port they were decoded to. A request decoded while a window or range
       register changes uses the old or the new value of that register, and which one is free. Set the
       window's ``ENABLE`` to 0 while you change its other registers.
   * - snoop against a queued request
     - A snoop for line L is sent only after every request to L that was pending when the snoop reached
       the head of its snoop queue has issued. Requests that became pending later are not waited for.
   * - request received after a snoop was sent
     - A request to L at a port queue's head does not issue while an entry for L is outstanding and its
       response has not been received. It then issues ahead of the response if it was received before
       the response, and after the response otherwise.
   * - response against a held request
     - A snoop response issues to its root port only after every request to L received before the
       response has issued, whichever port it goes to. Every request to L received after the response
       issues after it. A ready response issues ahead of the port's request queue.
   * - read and response in one word
     - Which of the two counts as received first is free. A read in a word that also carries the high
       half of a write that hit the decode counts as received after the response, and it may then wait
       for the response as the rows above describe. A write completed by the response's word counts as
       received before it.
   * - write-back sent before a response
     - The header of a write to L that is received before the response for L (Receive lanes) issues
       before the response, also when the two go to different root ports. The write's data follow under line
       credits and can reach the data bus after the response header, so a root port must order a
       write by its header.
   * - two snoops for one line
     - Each is checked and tracked on its own. Snoops from one root port are sent in the order received.
       Between root ports the order is free (round robin over the four snoop queues).
   * - credit in the same cycle as an issue
     - A credit sampled at edge t counts for the issue decision at edge t + 1 (Root-port credits). When
       a response and a request are both ready, the response takes the cycle, and with a count of 1
       only the response can issue.
   * - decode miss
     - The request is discarded and counted, and no pending state is created (Decode).
   * - response for an entry that is not outstanding
     - A response for a free entry, or a second response for an entry already answered, is dropped and
       counted in ``ERR_STALE_RSP``. It changes nothing else.
   * - hash aliases
     - Any of the waits above may also be caused by an alias. A request whose line only shares the hash
       of an outstanding entry is not held behind that entry. It can wait one cycle when it reaches the
       head of its port queue, and no more. Throughput and latency figures assume no aliases. With no
       decode change since reset, the cross-port check of the first row never stalls.
   * - all tracker entries in use
     - A released snoop waits for a free entry. Which free entry a snoop takes is free, and you take it
       from the frame.

The waits above depend only on older requests, on tracker entries and on root-port credits, and the
receive path never stalls, so no cycle of waits can form as long as the host and the root ports keep
the rules below.

Rules for the link partner and the root ports
---------------------------------------------

The host (link partner) must:

* reset with ``rst_core_n`` and start from zero credits after it
* send a read only with a header credit, and a write only with a header credit and a line credit
* send a write's high half in the next accepted word, and never start a write in that word
* send the same number of half words on both clusters, the two halves of each word reaching the pins
  within 2 cycles of each other
* answer every snoop once, with the frame's tracker entry, without waiting for any of its own requests
  to complete (the slice holds the host's requests to that line until the response)
* answer snoops in any order, and never hold an answer behind a write-back for another snoop that waits
  for an upstream credit
* have no request of its own in flight to a line that it holds dirty
* send nothing while either receive cluster is in reset, and nothing after a reset until it has
  received a frame with ``tx_valid`` high
* never answer a snoop that it received before the end of a receive link reset, because the slice
  sends every unanswered entry again afterwards, and answer the snoops sent again
* replay the requests on the receive lanes that a receive link reset lost (see Resets), including a
  write-back owed for an outstanding snoop, in their first order and ahead of every new request and
  every snoop answer

Each root port must:

* reset with ``rst_core_n`` and start from zero credits held by the slice and zero snoop credits
* send a snoop only with a snoop credit
* order each write by its header, and match lines to write headers in the order the headers came
* accept snoop responses past its own waiting requests
* return header credits independently of its own snoops, and never withhold a request's header credit
  while it waits for a snoop response, because the reserve alone does not prevent a deadlock then
* never leave more than 255 header or line credits unused at the slice

Resets
------

Every reset input is asserted asynchronously and released through a synchronizer in its own domain.
A reset ends at the latest at the third rising edge of the domain's clock after its input rises, and
you may start a transfer in the next cycle. While a reset is asserted, every credit and valid output
behind it is low and no port behind it accepts a transfer. In shift mode every synchronizer output is
held inactive.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - reset
     - what it clears alone
     - minimum length
   * - ``rst_core_n``
     - The core domain (queues, tracker, registers, error counts, credit counts) and both receive
       domains, so the receive FIFOs restart empty. The host and the root ports are reset with it.
       Every request and snoop inside the slice is lost. The control port's handshake goes on (see
       Control port).
     - 16 cycles of ``core_clk`` and of each ``rx_fwd_clk``, all running
   * - ``rst_rx0_n`` or ``rst_rx1_n``
     - The receive link: both receive domains and the receive side of the core, whichever cluster is
       reset. Both FIFOs flush. Requests already out of the FIFOs complete. A write waiting for its
       high half is dropped and its data slot is returned. Frames up to the fourth ``core_clk`` edge
       after the reset input falls may still carry credits or a snoop. The host drops those credits
       and never answers such a snoop, which is sent again after the reset. Later frames carry no
       credit and no snoop until the reset ends. Afterwards the host holds zero credits, the slice grants only free space, and
       every tracker entry whose response has not been received is sent again, before any new snoop.
       Registers, queues and root-port credits keep their state.
     - 16 cycles of ``core_clk`` and of each ``rx_fwd_clk``, all running
   * - ``rst_cfg_n``
     - The control port's handshake, in the ``cfg_clk`` and the core domain. The master resets with it
       and drops ``cfg_req``. An access cut by the reset may have taken effect or not. Registers keep
       their values.
     - 8 cycles of ``cfg_clk``, with ``core_clk`` running

A request whose two halves were both at the receive pins at least 8 cycles before a receive link reset
is asserted is delivered. A later one may be lost, always with its data, and never delivered twice or
in part. ``STATUS[8]`` is 1 while the receive link reset is in effect in the core, from 2 to 3
``core_clk`` cycles after the reset input falls until 2 cycles after the receive link leaves reset. The slice sends its first frame after a
reset only when both receive domains are out of reset.

Latency
-------

Latency is counted in rising edges of ``core_clk`` with credits available, no conflict and empty
queues.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - path
     - from, to
     - cycles
   * - read request
     - the later of the two edges of ``rx_fwd_clk0`` and ``rx_fwd_clk1`` that sample the halves of the
       header's word, to the edge after which ``rp<n>_hdr_valid`` shows it
     - 9 to 10, depending on the forwarded clock's phase
   * - write request
     - the same, for the write header, with its second word in the next cycle
     - 10 to 11
   * - read in a write's second word
     - the same, for a read in the word that carries the high half of a write that hit the decode, and
       for a read in each following word while every word carries a read
     - 10 to 11
   * - snoop
     - the edge at which ``rp<n>_snp_valid`` is sampled to the edge at which the frame's high-phase half
       appears on ``tx_data``
     - 4
   * - four snoops together
     - the same, for four unconflicted snoops sampled at one edge
     - 4, 5, 6 and 7

No request takes more than 12 cycles (the specification's limit), and the testbench's latency run
reports the maximum that it measures. A snoop is unconflicted when no pending request matches it, a
tracker entry is free, its own root port's snoop queue is empty when it is sampled and at most three
other snoops, from the other root ports, are ahead of it for the transmit slot. The slice
accepts one request a cycle and one write line every two cycles.
