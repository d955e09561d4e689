Interface
=========

The multiplexer has an AXI4-Stream slave on the west edge that takes
access units and configuration packets from the chip NoC, and an AXI4-Stream
master on the east edge that sends 16 multiple-program transport streams and
configuration replies to the IP encapsulator. This page gives what you see at
those ports, fully enough to build a sender, a receiver or a testbench. Byte
``k`` of a beat is always ``tdata[8k+7:8k]``.

The block comes in two speed grades, with ``clk_core`` at 800 MHz and at
900 MHz. Cycle counts of one clock are the same in both. Where a figure is
in nanoseconds or counts the cycles of one clock against another's, this page
gives it for both grades.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - 800 MHz clock from the chip PLL, 900 MHz in the faster grade
   * - ``clk_stc``
     - in
     - 
     - 27 MHz system time clock from the genlocked VCXO, asynchronous
   * - ``div_sync``
     - in
     - clk_core
     - Divider alignment pulse from the chip clock controller
   * - ``rst_core_n``, ``rst_pkt_n``, ``rst_eg_n``, ``rst_stc_n``
     - in
     - async
     - Active-low reset of each clock domain
   * - ``test_mode``
     - in
     - static
     - 1 selects ``clk_core`` for every internal clock
   * - ``scan_en``
     - in
     - clk_core
     - Scan shift enable, also the test enable of every clock gate but the
       two divider gates, which take ``test_mode``, and the 13 SRAM gates,
       whose test enable is tied low
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk_core
     - Scan chain inputs and outputs
   * - ``ing_tdata[127:0]``
     - in
     - clk_core
     - Ingress data
   * - ``ing_tkeep[15:0]``
     - in
     - clk_core
     - Ingress byte enables
   * - ``ing_tdest[5:0]``
     - in
     - clk_core
     - Program number of a data segment
   * - ``ing_tuser[1:0]``
     - in
     - clk_core
     - Bit 1 marks an access unit's first segment, bit 0 a configuration packet
   * - ``ing_tlast``
     - in
     - clk_core
     - Last beat of a segment or configuration packet
   * - ``ing_tvalid``, ``ing_tready``
     - in, out
     - clk_core
     - Ingress handshake
   * - ``ing_space[63:0]``
     - out
     - clk_core
     - Segment credit return, one toggle a credit, one bit a program
   * - ``egr_tdata[127:0]``
     - out
     - clk_eg
     - Egress data
   * - ``egr_tkeep[15:0]``
     - out
     - clk_eg
     - Egress byte enables
   * - ``egr_tdest[3:0]``
     - out
     - clk_eg
     - Stream of a transport packet, 0 for a reply
   * - ``egr_tuser``
     - out
     - clk_eg
     - Marks a configuration reply
   * - ``egr_tlast``
     - out
     - clk_eg
     - Last beat of a packet or reply
   * - ``egr_tvalid``
     - out
     - clk_eg
     - Egress valid. There is no ``egr_tready``.

Every ingress input is registered at the port, and ``ing_tready`` and
``ing_space`` come from registers through the gate that holds them low
during ``rst_core_n``. Every egress output is
registered on ``clk_eg`` (``egr_tvalid`` also passes the reset gate), the on-block divide-by-4 of ``clk_core`` whose
rising edges coincide with every fourth rising edge of ``clk_core``. The
encapsulator divides the same PLL clock and aligns to the same
``div_sync`` pulse, so it samples egress on the same edges.

Power-up and resets
-------------------

Each of the four resets clears its own clock domain. A reset is taken on its
own domain's clock through a two-flop synchronizer and a register stage, so
the domain enters reset at the third edge of its clock after the port falls,
its registers are cleared at the fourth (the system time count at the fifth,
one cycle after its valid bit), and it leaves reset at the third
edge after the port rises. The port handshake signals of a domain
(``ing_tready`` and ``ing_space`` for clk_core, ``egr_tvalid`` for clk_eg)
are the AND of their registers and the register stage, so they fall at the
edge at which the domain enters reset and never change between clock
edges.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_core_n``
     - 8 clk_core cycles (10 ns at 800 MHz, 8.9 ns at 900 MHz)
     - synchronizer, one cycle of synchronous clear, and the packetizer and
       egress seeing the reset
   * - ``rst_pkt_n``
     - 8 clk_pkt cycles (20 ns at 800 MHz, 17.8 ns at 900 MHz)
     - the same, seen by the core so that it re-issues unreleased jobs
   * - ``rst_eg_n``
     - 8 clk_eg cycles (40 ns at 800 MHz, 35.6 ns at 900 MHz)
     - the same, seen by the core and the configuration controller
   * - ``rst_stc_n``
     - 8 clk_stc cycles (296 ns)
     - the same, and the valid bit beside the system time count falling
       before the count clears

At power-up, hold all four resets low with ``clk_core`` and ``clk_stc``
running, and pulse ``div_sync`` high for one clk_core cycle at least 16
clk_core cycles after ``rst_pkt_n`` and ``rst_eg_n`` are both low and at
least 4 cycles before either is released. The divided clocks are undefined
until that pulse, so the minimum low times of ``rst_pkt_n`` and ``rst_eg_n``
count from it: release ``rst_pkt_n`` no sooner than 16 and ``rst_eg_n`` no
sooner than 32 clk_core cycles after the pulse. The configuration
controller's copy of the stream rates is cleared only while clk_eg is in
reset, so an egress reset that is released too soon leaves that copy
unknown. Then release the resets in any order. Repeat the same
sequence after scan test, since shifting leaves the divider counters with
any value.

The common rising edge of ``clk_pkt`` and ``clk_eg`` is the ``clk_core``
edge two cycles after the edge that samples ``div_sync`` high. A pulse that
arrives at that phase outside reset changes nothing. A pulse at any other
phase is ignored while ``rst_pkt_n`` or ``rst_eg_n`` is high, and sets the
sticky ``misaligned`` bit of the status reply, because a reload there would
shorten a divided cycle. The block reloads once both ports have been low for
two clk_core cycles, before the divided logic behind them has entered reset,
so the 16 cycles above are the chip clock controller's to keep. A pulse
sooner can give a running divided domain a short cycle.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears ingress, the ring pointers, the scheduler, the job queue,
       the ``misaligned`` bit and the configuration controller, except its
       copy of the stream rates.
       Every program is disabled until its context is written again (the
       context SRAM keeps its contents, but they are not used). ``ing_tready`` and all of ``ing_space`` are low
       during the reset. After it, each program again has 4 credits, and
       the sender must restart its own credit counts from 4. The packet
       that the packetizer is building when the reset begins is dropped, so
       a program's last packets before the reset can be missing. Packets
       already staged still leave, and the egress sends null packets for
       due streams with nothing staged. The streams owe no packets after
       the reset. Stream rates and the system time offset are kept, and a
       ``RATE`` after the reset is checked against the sum of the rates
       that the egress still uses.
   * - ``rst_pkt_n``
     - Clears the packetizer, staging and the PCR stamper, including the
       system time offset. Packets that were staged and not yet sent are
       lost, and the programs' continuity counters then show a gap. The core
       keeps every job that the packetizer has not released and issues each
       of them again, once, after the reset. No ring space is lost. A due
       that is served during the reset gets a null packet, and the stream
       owes a packet for it while it has more jobs whose packets are still
       to come than packets owed, up to 15 (`Streams and slots`_). A stream that owes N
       packets for the reset loses its staged packets, the packet being
       built, and at most N more, the last of them no later than the packet
       of its (N + 3)-th due counted from the first one served during the
       reset. A packet that the reset makes late for its due is kept and
       leaves at the stream's next due or in an earlier free slot
       (`Streams and slots`_). Jobs that the packetizer released before
       the reset and whose packets had not left are no longer counted as
       jobs of their streams, so they make no stream late. PCRs are left out until
       ``STC_OFFSET`` is written again.
   * - ``rst_eg_n``
     - Clears the egress, including the stream rates, so no stream falls due
       until ``RATE`` is written again. A ``RATE`` taken during the reset is
       replied to as accepted and then lost, so write the rates after the
       reset ends. ``egr_tvalid`` is low during the
       reset. A reply that the egress has not sent stays in the
       configuration controller and is sent after the reset. The packet
       being sent and the packet whose staging read has begun for the next
       slot are lost, and their programs' continuity counters show the gap.
       Other packets in staging leave at their streams' next due slots,
       or, for a stream that owes nothing, in a free slot once its rate
       has been written again.
       A stream owes packets for the dues that the reset clears: one for a
       single due, and for two or more one for each of its jobs whose
       packet has not been sent or dropped, up to 15 (`Streams and
       slots`_). These are the jobs whose dues the reset clears, jobs late
       for their dues and jobs picked as the reset begins. Besides the two packets
       above, a stream that owes N packets loses at most N, the last of
       them no later than the packet of its N-th due after its rate is
       written again. The underrun count restarts at 0.
   * - ``rst_stc_n``
     - Restarts the system time count at 0. The PCR stamper sees the valid
       bit fall at clk_pkt edge 4 of the fourth ``clk_stc`` edge after
       ``rst_stc_n`` falls (edge 0 as `PCR`_ defines it for a tick), and the
       time base is lost at edge 5. That is within 6 clk_pkt cycles of the
       ``clk_stc`` edge in simulation. In silicon allow 7 at 800 MHz and 8 at
       900 MHz, because the valid bit arrives up to 2.5 ns late like the Gray
       count. PCRs written before then are on the old time base, and their
       packets depart before the count clears. An
       ``STC_OFFSET`` that the stamper takes (edge O of `PCR`_) before edge 4
       is cancelled, and PCRs are left out until ``STC_OFFSET`` is written
       again.

No port accepts or offers a transfer while the logic behind it is in reset,
and a transfer in the first cycle after a reset ends is taken normally.

Ingress
-------

Data segments
~~~~~~~~~~~~~

An access unit reaches the block as one or more segments. A segment is one
AXI4-Stream packet of at most 8 beats (128 bytes) with ``ing_tuser[0]`` low,
for the program given by ``ing_tdest``. The beats of one segment are
contiguous: a sender may interleave segments of different programs, but not
their beats. Idle cycles (``ing_tvalid`` low) between the beats of a segment
are allowed. ``ing_tdest`` and ``ing_tuser`` must hold the same value on
every beat of a segment, and the block reads them on the first beat.

The first segment of an access unit has ``ing_tuser[1]`` high, and its first
beat is a descriptor. Every other beat carries payload.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[32:0]``
     - PTS, in 90 kHz units
   * - ``[39:33]``
     - 0
   * - ``[72:40]``
     - DTS, in 90 kHz units
   * - ``[79:73]``
     - 0
   * - ``[103:80]``
     - Length of the access unit in bytes, 1 to 16,777,215
   * - ``[104]``
     - PTS present
   * - ``[105]``
     - DTS present (only with PTS present)
   * - ``[127:106]``
     - 0

Payload beats carry 16 bytes each, in byte order. Only the access unit's
last beat may be partial, and it then carries the remaining ``length mod 16``
bytes in its low byte lanes with ``ing_tkeep`` set for those lanes. Every
other beat, and the descriptor, has ``ing_tkeep`` all ones. So a segment that
is not the access unit's last must end on a full beat.

The block takes the descriptor's length as the truth, and handles a sender
that breaks these rules as follows. Each case adds one to the ingress error
count of the status reply.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``ing_tkeep`` differs from the rule above
     - The beat is stored as the rule expects: a full beat counts as 16
       bytes of payload and the last beat as the remaining bytes
   * - Payload beats after the access unit's last byte
     - They are dropped
   * - A segment without ``ing_tuser[1]`` for a program with no access unit
       open
     - The segment is dropped
   * - A first segment for a program whose access unit is not complete
     - The segment is dropped, and the open access unit continues
   * - A segment of more than 8 beats
     - Beats after the eighth are dropped
   * - A segment without a credit
     - It is stored if the ring has room for a whole segment at its first
       beat, and dropped otherwise
   * - A descriptor with length 0
     - The segment is dropped
   * - A segment for a program at or above ``NUM_PROGRAMS``
     - The segment is dropped. It counts this case alone, and no credit
       is spent or returned

A dropped segment of a program below ``NUM_PROGRAMS`` still returns its
credit. Each case counts once for each
segment in which it occurs, so a segment that shows several cases adds one
for each. A dropped segment counts no ``ing_tkeep`` case. A descriptor with
the DTS bit but not the PTS bit counts as having neither, with no error.

Segment credits
~~~~~~~~~~~~~~~

Each program has a ring of 512 bytes (32 words of 16 bytes). The sender keeps
a credit count for each program, which is 4 after ``rst_core_n``. It spends
one credit for each segment that it starts for the program, and may start a
segment only while the count is above zero. Every change of ``ing_space[p]``
returns one credit for program p. The block toggles the bit when the ring can
take one more whole segment beyond all segments that it has stored or that
the sender still holds credits for. A bit toggles at most once in two
clk_core cycles, and the sender must sample ``ing_space`` on every cycle.
Every segment spends one credit, also one sent without a credit. Such a
segment leaves the sender's count negative, and the block then returns
credits until the two counts agree.

A credit stands for 8 ring words. When a segment arrives, the words it did
not use go back to the free pool at once, and a descriptor takes one word.
Because credits count whole segments, beats in flight in the NoC never
overrun a ring, whatever the round trip. The round trip of a credit runs
from the toggle of ``ing_space[p]`` to the last beat of the segment that
spends that credit, and it does limit a program's rate. A credit returns only
while ``32 - occupied - 8 x outstanding`` is at least 8, and the words of a
packet that the scheduler has picked stay occupied until the packetizer reads
them, so far fewer than 512 bytes of a program are in flight. A program alone
on a stream at 4,088/65,536, with data always waiting and full segments of 8
beats, gets no null packet for round trips up to 1.4 us at 800 MHz (1.2 us at
900 MHz). The figure holds for full segments only, because a shorter segment
spends a whole credit.

One program with data always waiting sustains 4,088/65,536 of the link. A
stream at a higher rate needs one program with data for every 4,088/65,536 of
its rate.
Fewer programs leave it short of ready words and give it null packets,
because the words of their picked packets stay occupied while the due queue
is long.

Only ``ing_tready`` stops a beat at the port. It falls when a ring write
meets a packetizer read on the same SRAM, while a configuration packet is
decoded, and during reset. It never falls for a full ring, so a program
with no credits never blocks another. Each packetizer read costs the port
one beat, and the bandwidth that the reads leave at full load is given under
Port budgets in the specification.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet has ``ing_tuser[0]`` high, up to 8 beats, and needs
no credit. The block takes every beat of a longer packet as a command. ``ing_tdest`` is ignored. Each beat is one command. The block
sends one reply for each configuration packet, and you may have at most 4
configuration packets outstanding (sent and not yet answered).

.. list-table:: Command beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - Opcode
   * - ``[15:8]``
     - Tag, returned in the reply
   * - ``[21:16]``
     - Index: program, stream or lane, as the command says
   * - ``[63:22]``
     - 0
   * - ``[127:64]``
     - Data

.. list-table:: Commands
   :header-rows: 1
   :widths: 14 8 78

   * - Command
     - Opcode
     - Effect
   * - ``NOP``
     - 0x00
     - Nothing
   * - ``LOAD``
     - 0x01
     - Copies the data into lane ``index[1:0]`` of the context staging
       register, whose lane k is bits ``[64k+63:64k]`` of a context word
   * - ``CTX_WRITE``
     - 0x02
     - Writes the staging register to the context of program ``index``, sets
       the program's three bucket headrooms to the sizes in the word and
       clears their remainders. The continuity counter and the ring are
       kept.
   * - ``CTX_READ``
     - 0x03
     - Returns lane ``data[1:0]`` of program ``index``'s stored context
   * - ``RATE``
     - 0x04
     - Sets the rate of stream ``index[3:0]`` to ``data[15:0]``, in units of
       1/65,536 of the link. Rejected with no change when the 16 rates would
       then sum to more than 65,408.
   * - ``STC_OFFSET``
     - 0x05
     - Sets the system time offset to ``data[63:0]`` ticks of 27 MHz, and
       makes the time base valid
   * - ``STATUS``
     - 0x06
     - Returns the status word and clears the ``misaligned`` bit
   * - ``IDENTITY``
     - 0x07
     - Returns the identity word and sets no status bit. The index and data
       are ignored, and the status word, its ``misaligned`` bit included, is
       unchanged.

An unknown opcode (0x08 and above) sets the reply's ``bad opcode`` bit, and
a program index at or above ``NUM_PROGRAMS`` sets ``bad index``. Neither has
any other effect. A refused ``CTX_READ`` leaves the reply's data as the
packet's earlier commands set it.
Commands of one packet take effect in order. The block decodes a command in
the clk_core cycle that begins two edges after the port takes its beat, when
no earlier beat waits in ingress and no context access of an earlier command
is under way. Data beats ahead of the packet that wait for ring writes behind
packetizer reads can delay the decode by up to 5 clk_core cycles.

.. list-table:: Context word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[12:0]``
     - PID
   * - ``[23:16]``
     - PES stream_id
   * - ``[27:24]``
     - Stream that carries the program
   * - ``[28]``
     - Enable
   * - ``[29]``
     - PCR: the first packet of each access unit carries a PCR
   * - ``[47:32]``
     - Transport buffer leak, bytes per sweep, 8.8 fixed point
   * - ``[63:48]``
     - Multiplex buffer leak, bytes per sweep, 8.8 fixed point
   * - ``[79:64]``
     - Elementary buffer leak, bytes per sweep, 8.8 fixed point
   * - ``[105:96]``
     - Transport buffer size in bytes (at least 188)
   * - ``[147:128]``
     - Multiplex buffer size in bytes (at least 184)
   * - ``[181:160]``
     - Elementary buffer size in bytes (at least 184)
   * - others
     - 0

A sweep is the 192 clk_core cycles (240 ns at 800 MHz, 213 ns at 900 MHz) in
which every program's buckets leak once.

.. list-table:: Status word, returned by ``STATUS``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``
     - Ingress errors, saturating, cleared by ``rst_core_n``
   * - ``[31:16]``
     - Underruns, saturating, cleared by ``rst_eg_n``
   * - ``[32]``
     - ``misaligned``: a ``div_sync`` pulse was ignored
   * - ``[33]``
     - Time base valid
   * - ``[63:34]``
     - 0

A ``STATUS`` counts the errors of every segment whose last beat the port took
before the ``STATUS`` beat. It counts those of no later segment, except that a
``STATUS`` that ends its packet and directly follows a ``CTX_WRITE`` or
``CTX_READ`` can also count a segment of one beat that comes next at the
port, because that segment is checked while the ``STATUS`` waits for the
context access.

.. list-table:: Identity word, returned by ``IDENTITY``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[6:0]``
     - Program count, ``NUM_PROGRAMS`` (48 in ``tsmux``, 64 in ``tsmux_p64``)
   * - ``[7]``
     - 0
   * - ``[15:8]``
     - Major revision of the RTL, 0x05 (0x04 in release 1.7, 0x03 in
       release 1.6, 0x02 in release 1.5, 0x01 in releases 1.3 to 1.4.1)
   * - ``[19:16]``
     - Metal revision, 0. A metal-only change of the layout sets it, as the
       specification describes under Metal revision.
   * - ``[63:20]``
     - 0

This page describes major revision 5, metal revision 0. A chip that reads
major revision 4, 3, 2 or 1 differs in the cases that the integration notes give
under Earlier revisions.

Egress
------

The egress link has a slot of 12 clk_eg cycles (60 ns at 800 MHz, 53.3 ns at
900 MHz). In each slot it
sends exactly one of these, starting in the slot's first cycle:

- a transport packet of a due stream, or a late packet in a free slot: 12 beats with ``egr_tvalid`` high,
  beats 0 to 10 with 16 bytes and beat 11 with 12 bytes
  (``egr_tkeep`` = 0x0FFF) and ``egr_tlast``, ``egr_tdest`` the stream and
  ``egr_tuser`` low. The packet is a program's packet or a null packet.
- a configuration reply: one beat with ``egr_tuser``, ``egr_tlast`` and
  ``egr_tkeep`` all high and ``egr_tdest`` 0, then 11 idle cycles
- nothing, with ``egr_tvalid`` low for the whole slot

Streams and slots
~~~~~~~~~~~~~~~~~

Each stream has a rate as a 16-bit fraction of the link. A slot boundary is
the clk_eg edge at which a slot's first beat is loaded into the port
registers, and slot n begins at boundary n. At each boundary every stream
adds its rate to a 16-bit accumulator and falls due at that boundary on the
carry. Each accumulator is 0 after ``rst_eg_n``, and a ``RATE`` command
leaves it as it is. One stream falls due at most once a slot and all 16 can
fall due in the same slot. A stream's due is served with its oldest staged
packet if one is ready, and with a null packet otherwise. A null packet
counts as an underrun when the scheduler had issued a job for that stream
whose packet has not yet been sent or dropped. A job whose packet a reset of
clk_pkt loses after the packetizer released it no longer counts from the
start of that reset. A reply
leaves only in a slot in which no due is served. Since the rates sum to at
most 65,408/65,536, at least one slot in 512 is free.

A packet that is late for its due, because it was not yet staged when the
due was served, is kept. A stream with more jobs counted than dues fallen
and not yet served is late, unless it owes packets. The scheduler picks no
job for a due that falls while its stream is late, and that due is served
with the stream's oldest staged packet, the late one. A late packet can
also leave earlier in a free slot, one in which no due is served and no
reply leaves: at the decision for a free slot the egress sends the oldest
staged packet of the lowest late stream whose rate has been written since
``rst_eg_n``. So a late stream gets back to its own dues at its next due,
losing nothing, however few slots are free, whether or not its programs
keep up with its rate, and also when its rate is then set to 0. A stream
that is late never has more than one packet for each open due on its way,
so its packets do not hold the jobs of other streams.

A packet waits for a full staging buffer while its stream has a due that
has fallen and not yet been served, a packet on its way out, or a staged
packet and a rate written since ``rst_eg_n``, because each of these empties
a buffer. A packet that finds both buffers of its stream full otherwise is
dropped, and its program's continuity counter shows the gap.

A stream owes a packet for each job or due that a reset takes, as the reset
table gives. The next packets of a stream that owes are dropped as they
reach staging, one for each packet owed, whether or not a buffer is free.
They are the packets of those jobs, or, for each packet left in staging by
the reset, the packet of one of the stream's next dues, which the staged
packet takes. So the stream's later packets leave at their own dues, and no
packet left by a reset holds the jobs of other streams.

Dues are served one a slot, in the order of their boundaries and in stream
order within one boundary. A due of boundary n is served in slot n + 3 when no
earlier due is still waiting, so its first beat is on the port from the clk_eg
edge 36 cycles after its own boundary. Otherwise it is served in the slot after
the due before it.

A new rate reaches the egress as follows. The configuration controller sends
the egress one changed stream a clk_eg cycle, the lowest first, from the first
clk_eg edge that comes two or more clk_core edges after the start of the
cycle in which the ``RATE`` command is decoded. The egress adds the rate from
the first slot boundary that is two or more clk_eg cycles after the edge at
which its stream was sent.

Transport packets
~~~~~~~~~~~~~~~~~

For each due stream that is not late the scheduler picks the most urgent
eligible program that the stream carries. A program is eligible when it is
enabled, its ring holds a full payload or the end of an access unit, and its
buckets have room for the packet (``T-STD buckets`` in the specification). The packet is built
as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bytes
     - Content
   * - 0 to 3
     - 0x47, then ``PUSI`` (first packet of an access unit), priority 0 and
       the PID, then scrambling 00, adaptation field control and the
       continuity counter
   * - adaptation field
     - Present when the packet carries a PCR or when the payload is short of
       filling the packet. Its length byte, then a flags byte (bit 7
       discontinuity, bit 4 PCR), then the 6-byte PCR if flagged, then 0xFF
       stuffing. A field of one byte is the length byte 0 alone.
   * - PES header
     - In the first packet of an access unit only: 00 00 01, stream_id,
       PES_packet_length, 0x84, the PTS and DTS flags (0x80 or 0xC0 or
       0x00), the header data length (5, 10 or 0), then PTS and DTS in the
       standard 5-byte form
   * - payload
     - The access unit's bytes, in order

PES_packet_length is 3 plus the header data length plus the access unit's
length, or 0 when that exceeds 65,535. The first packet of an access unit
takes ``min(length, 184 - H - P)`` payload bytes, where H is the PES header
(9, 14 or 19 bytes) and P is 8 when the program carries a PCR. Later packets
take ``min(remaining, 184)``. A packet never holds bytes of two access units.

The continuity counter of each program starts at 0 after ``rst_core_n`` and
counts every packet of the program, modulo 16. A null packet has the PID
0x1FFF, adaptation field control 01, continuity counter 0 and 184 bytes of
0xFF.

PCR
~~~

A program with its PCR bit set carries a PCR in the first packet of every
access unit. The PCR is the system time at the packet's departure: the
clk_eg edge at which its first beat is taken from the port. The system time
is the count of ``clk_stc`` ticks plus the offset, modulo 300 x 2^33, where
the count is 0 from the fifth rising edge of ``clk_stc`` after ``rst_stc_n``
falls and becomes 1 on the fourth rising edge of ``clk_stc`` at which
``rst_stc_n`` is high. A PCR is correct
when it equals the system time at some instant within one clk_eg cycle of the
departure edge (5 ns at 800 MHz, 4.44 ns at 900 MHz).

Until ``STC_OFFSET`` has been written after the last reset of clk_pkt or
clk_stc, the time base is invalid. A packet that would carry a PCR then has
its PCR flag clear and 0xFF in the six PCR bytes, and the length of its
adaptation field is unchanged. After the time base becomes valid, the first
PCR of each program that leaves the block whole has the discontinuity bit
set, and the program's later PCRs have it clear. A packet that a reset of
clk_eg or clk_pkt cuts or loses does not count, so that program's next PCR
carries the bit.

The time base becomes valid a fixed number of clk_pkt cycles after a tick of
``clk_stc``. Edge 0 of a tick is the first clk_pkt edge after its rising
``clk_stc`` edge. This holds in simulation, where the system time count has
no wire delay. In silicon the Gray count's bits arrive up to 2.5 ns after the
``clk_stc`` edge in both grades, so edge 0 can be the clk_pkt edge after that
one, and at 900 MHz, where 2.5 ns is more than a clk_pkt cycle, the edge after
that.

.. list-table:: Time base after ``STC_OFFSET``
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Clock edge
   * - The port takes the command's beat
     - clk_core edge W
   * - The block decodes the command
     - the clk_core cycle that begins at edge D, which is W + 2 when nothing
       holds the command in ingress
   * - The PCR stamper takes the offset
     - the second clk_pkt edge at or after clk_core edge D + 2 (edge O)
   * - The tick that starts the reload
     - the first tick whose edge 0 is at or after clk_pkt edge O - 3
   * - The time base is valid
     - clk_pkt edge 43 of that tick (edge V)

Ticks come at most 15 clk_pkt cycles apart at 800 MHz and 17 at 900 MHz, so
the time base is valid 43 to 58 clk_pkt cycles after edge W at 800 MHz and 43
to 60 at 900 MHz, when D is W + 2. A ``STATUS`` command reads it valid when
it is decoded in the clk_core cycle that begins at edge V or later, and
invalid when it is decoded earlier. The reply to ``STC_OFFSET`` does not wait
for the time base. Its beat departs (the encapsulator takes it) at the
earliest 24 clk_core cycles after edge W, so the time base is
valid at most 46 clk_pkt cycles (115 ns) after the reply departs at 800 MHz,
and 48 (107 ns) at 900 MHz. It can be valid before the reply leaves, when the
reply waits for a slot without a due.

Replies
~~~~~~~

.. list-table:: Reply beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - Number of commands in the packet, modulo 256
   * - ``[15:8]``
     - Tag of the packet's last command
   * - ``[23:16]``
     - Status, the OR over the packet's commands: bit 0 bad opcode, bit 1
       bad index, bit 2 rate sum exceeded
   * - ``[63:24]``
     - 0
   * - ``[127:64]``
     - Data of the packet's last ``CTX_READ``, ``STATUS`` or ``IDENTITY``,
       else 0

Replies leave in the order in which their packets arrived. When no earlier
reply waits, a reply leaves at the latest in the first slot with no due whose
boundary is at least 32 clk_core cycles after its packet's last command is
decoded.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - A ring write from ingress and a packetizer read on one ring SRAM in
       one cycle
     - The read goes first and the write waits a cycle. ``ing_tready`` may
       fall for a cycle, and no data is lost or reordered.
   * - A configuration write and a pick on one program's context
     - A pick reads its context in the first cycle of the frame after its
       update. A pick whose update falls in the write's cycle loses its
       charge to the write and carries the new PID, stream_id and PCR bit.
       The pick of the next frame is chosen from the state before the write
       and charged after it.
   * - A leak sweep and a pick update on one program's buckets in one frame
     - Both are applied, the sweep in the frame's second cycle and the pick
       in its third, so the headroom becomes ``min(size, headroom + leak) -
       charge``.
   * - ``CTX_WRITE`` and a pick update on one program in one cycle
     - The write wins: the headroom becomes the new sizes and the charge is
       not applied.
   * - Several streams due in one slot
     - They are picked and served in stream order, one a slot.
   * - A reply and a due packet in one slot
     - The due packet goes, and the reply waits for a slot with no due.
   * - A stream due with both of its staging buffers busy
     - The packetizer holds the job until the egress frees a buffer, and the
       stream's packets keep their order. Dues of the stream that come first
       are served with the buffered packets.
   * - A pick for a program whose access-unit start is still in the
       packetizer
     - The program is not eligible until the packetizer has released that
       job.
   * - A release and a segment for one program in one cycle
     - Both are counted.
   * - A ``RATE`` command and a slot boundary in one cycle
     - The new rate is added from a later boundary, as `Streams and slots`_
       gives.
   * - A ``RATE`` command decoded in the first cycle of a clk_core reset
       (the cycle that begins at the third clk_core edge after
       ``rst_core_n`` falls)
     - The rate is taken and reaches the egress, and its packet gets no
       reply.
   * - A ``CTX_WRITE`` command decoded in that first cycle of a clk_core
       reset
     - The write is lost, the context SRAM keeps its earlier word, and the
       packet gets no reply.
   * - A ``STATUS`` command decoded in the clk_core cycle that begins at
       the edge that samples an ignored ``div_sync`` pulse
     - The reply reports only earlier pulses. That pulse leaves the
       ``misaligned`` bit set, so the next ``STATUS`` reports it.
