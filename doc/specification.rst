Specification
=============

The transport stream multiplexer (``tsmux``) takes access units for up to 64
live programs from the encoder cores, holds them in per-program ring buffers,
and combines them into 16 multiple-program transport streams of 188-byte
packets for the IP encapsulator. It is one flat block in ASAP7 at 800 MHz,
with 13 SRAM macros. What is seen at the ports is given in the interface
document; this page gives how the block works inside, its clocks and
timing, and its floorplan. A faster speed grade runs ``clk_core`` at
900 MHz, and where a figure is in nanoseconds or counts the cycles of one
clock against another's, this page gives it for both grades.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Unit
     - Clock
     - Function
   * - ``ingress``
     - core
     - Port registers and skid buffer, segment and descriptor parse, ring
       writes, per-program credits, configuration beats to ``config_ctrl``
   * - ``ring_buffer``
     - core
     - Eight 256x128 SRAMs, the packetizer's reads ahead of ingress writes
   * - ``scheduler``
     - core
     - Program state, T-STD buckets in flops, context SRAM and its frame,
       leak sweep, 64-entry pick, job queue
   * - ``config_ctrl``
     - core
     - Command decode, context writes and reads, stream rates, system time
       offset, replies, status, identity
   * - ``packetizer``
     - pkt
     - Ring reads, TS header, adaptation field, PES header, payload
       alignment, staging writes, releases
   * - ``staging``
     - pkt
     - Four 256x64 SRAMs as two 128-bit pairs, two packet buffers a stream,
       the read pipeline toward egress with PCR insertion
   * - ``pcr_stamper``
     - pkt
     - Gray count synchronizer, PCR mirror, departure prediction, time base
       state
   * - ``stc_counter``
     - stc
     - 64-bit count of 27 MHz ticks, Gray register, valid bit
   * - ``egress``
     - eg
     - Slot timer, stream rate accumulators, due queue, job counts, null
       packets, replies, port registers
   * - ``clock_gen``
     - core
     - Divider counter and gates, shadow phase counter, the stc test mux

A segment enters ``ingress``, which writes it into the program's ring and
tells the scheduler how many words it added and whether it ended an access
unit. Once per slot the egress sends the scheduler the streams that fell due.
For each due stream the scheduler picks a program and appends a job to the
job queue. The packetizer takes jobs in order, reads the ring words, builds
the 188-byte packet and writes it as 12 beats into a staging buffer of the
stream, and then releases the job, which frees its ring words. When the due
reaches the head of the egress queue, the egress has the staging buffer read
out, the PCR stamper writes the PCR on the way, and the packet leaves.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period at 800 MHz
     - Setup uncertainty at 800 MHz
     - Period at 900 MHz
     - Setup uncertainty at 900 MHz
   * - clk_core
     - port ``clk_core``
     - 1.250 ns
     - 38 ps
     - 1.111 ns
     - 34 ps
   * - clk_pkt
     - clk_core divided by 2
     - 2.500 ns
     - 75 ps, 38 ps from clk_core
     - 2.222 ns
     - 67 ps, 34 ps from clk_core
   * - clk_eg
     - clk_core divided by 4
     - 5.000 ns
     - 150 ps, 38 ps from clk_core
     - 4.444 ns
     - 134 ps, 34 ps from clk_core
   * - clk_stc
     - port ``clk_stc``
     - 37.037 ns
     - 1.111 ns
     - 37.037 ns
     - 1.111 ns

Hold uncertainty is 8 ps on every clock. Insertion delay is at most 350 ps
on clk_core and 420 ps on the divided clocks, both from the ``clk_core``
port. Skew is at most 80 ps within each domain and between the launch and
capture registers of every path between clk_core and a divided clock.

Each sign-off configuration sets the clk_core period in ps as
``CORE_PERIOD_PS`` among the variables of its ``func`` mode (1250 for the
block and the derivative, and the default where none is set). The
constraints take the divided clocks and every setup uncertainty from it: 3%
of each period, rounded up to the picosecond, and clk_core's on paths from
clk_core into a divided clock. At 1.111 ns that gives 34, 67 and 134 ps. The
port delays, the hold uncertainty and the 2.5 ns bounds stay in picoseconds
at any period. The ``shift`` mode sets the tester's period the same way
(``SHIFT_PERIOD_PS``, 10 ns). The insertion, skew and Gray spread limits of
the project's own clock checks are variables of the ``func`` mode too, and
make passes all of them to the flow and the checks.

Divider and phase
~~~~~~~~~~~~~~~~~

``clock_gen`` holds a two-bit divider counter ``div_count_q`` beside two
clock gates on the clk_core root. The gate of clk_pkt passes every second
clk_core pulse and the gate of clk_eg every fourth, so clk_pkt and clk_eg
are clk_core pulses of half a clk_core cycle that rise together on the
common edge. Because the divided clocks are gated copies of clk_core rather
than register outputs, their edges are clk_core edges, in simulation as in
silicon, and the three trees are balanced as one.

A shadow counter ``phase_q`` on the normal clk_core tree counts the same
way and is the only source of phase for clk_core logic. The phase is k in the
k-th clk_core cycle after the common edge.

.. list-table:: Phase enables
   :header-rows: 1

   * - Enable
     - Phase
     - Meaning
   * - ``pkt_first``
     - 0, 2
     - this clk_core cycle begins at a clk_pkt edge
   * - ``pkt_last``
     - 1, 3
     - this clk_core cycle ends at a clk_pkt edge
   * - ``eg_first``
     - 0
     - this clk_core cycle begins at a clk_eg edge
   * - ``eg_last``
     - 3
     - this clk_core cycle ends at a clk_eg edge

``div_sync`` is registered at the port. The cycle after the register holds it
high is phase 3, so the common edge is two edges after the sampling edge.
Both counters reload only while ``rst_pkt_n`` and ``rst_eg_n`` are both low,
as seen through a clk_core synchronizer. A pulse at any other time changes
nothing if it is aligned (``phase_q`` is 2 while the register holds it) and
otherwise sets the sticky ``misaligned`` bit. The counters have no reset;
the first pulse defines them.

A ``STATUS`` command clears the ``misaligned`` bit in the cycle in which it
is decoded, and a pulse that the register holds in that cycle sets it
regardless, so the next ``STATUS`` reports it. In release 1.3 the clear wins,
and such a pulse is in no reply (defect D2).

``test_mode`` holds both gates open, so every divided register takes
clk_core in test, and the clk_stc branch passes a ``clock_mux`` that selects
clk_core then. The generated clocks clk_pkt and clk_eg are created on the
gate outputs, with the edges of clk_core that they pass.

Paths between clocks
~~~~~~~~~~~~~~~~~~~~

Every path between clk_core and a divided clock is timed as synchronous.
Where the table gives two times, the second is that of the 900 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Path
     - Timing
     - Rule
   * - Ring read data, ring SRAM (clk_core) to packetizer (clk_pkt)
     - single cycle, 1.25 ns (1.111 ns)
     - The SRAM samples the read at the clk_core edge in the middle of a
       clk_pkt cycle, and the packetizer captures the data at the next
       clk_pkt edge.
   * - Ring read request, packetizer to ring SRAM pins
     - single cycle, 1.25 ns (1.111 ns)
     - The request is held for a whole clk_pkt cycle, and the ring presents
       it to the SRAM only in the ``pkt_first`` cycle.
   * - Jobs, clk_core to clk_pkt
     - multicycle 2
     - Launch registers load only in ``pkt_last`` cycles
   * - Configuration (system time offset), clk_core to clk_pkt
     - multicycle 2
     - Launch registers load only in ``pkt_last`` cycles
   * - Issued streams, released jobs, stream rates, replies, clk_core to
       clk_eg
     - multicycle 4
     - Launch registers load only in ``eg_last`` cycles
   * - Releases, job accept, reset state, clk_pkt to clk_core
     - single cycle, 1.25 ns (1.111 ns)
     - clk_core logic takes a clk_pkt pulse only in a ``pkt_first`` cycle,
       so it counts once
   * - Dues, reply taken, underruns, reset state, clk_eg to clk_core
     - single cycle, 1.25 ns (1.111 ns)
     - clk_core logic takes a clk_eg pulse only in an ``eg_first`` cycle
   * - Phase, clk_core to clk_pkt and clk_eg
     - single cycle, 1.25 ns (1.111 ns)
     - ``phase_q`` is read directly
   * - Staging read data, discontinuity flag and program, staging SRAM (clk_pkt) to egress (clk_eg)
     - single cycle, 2.5 ns (2.222 ns)
     - The read is issued on the clk_pkt edge before a clk_eg edge
   * - Discontinuity flag on the port and packet sent, with their programs, clk_eg to clk_pkt
     - single cycle, 2.5 ns (2.222 ns)
     - Staging takes them in the first half of the clk_eg cycle, so the
       sent pulse counts once
   * - Staging read start and stream, waiting and owing streams, clk_eg to clk_pkt
     - single cycle, 2.5 ns (2.222 ns)
     - 
   * - Staging ready, clk_pkt to clk_eg
     - single cycle, 2.5 ns (2.222 ns)
     - 
   * - Packet dropped and its stream, clk_pkt to clk_eg
     - single cycle, 2.5 ns (2.222 ns)
     - Staging holds the pulse for two clk_pkt cycles, so exactly one
       clk_eg edge takes it
   * - Gray count and valid, clk_stc to clk_pkt
     - asynchronous, at most 2.5 ns in both grades
     - Two-flop synchronizers, ``set_max_delay -ignore_clock_latency`` 2.5
       ns with ``set_false_path -hold``. That is one clk_pkt cycle at
       800 MHz and 1.125 cycles at 900 MHz.
   * - Reset ports to their synchronizers
     - asynchronous, at most 2.5 ns in both grades
     - Two-flop synchronizers

Launch registers hold for a whole cycle of the capturing clock, so pulses
count once. Divided-clock logic finds the half of the clk_eg cycle from
``phase[1] ^ phase[0]``, which is steady across every clk_pkt edge. The
SRAM models give their outputs a clock-to-output delay, as the macros have.

A register that launches a multicycle path holds its value between two loads,
so the capturing domain sees it stable for a whole cycle of its own clock.
Each multicycle path is listed in the SDC with its reason, and the testbench
asserts that its launch registers change only on the clk_core edges that end
a ``pkt_last`` or ``eg_last`` cycle.

SRAM timing
~~~~~~~~~~~

The kit has only typical views of the three SRAM types, so the SDCs derate
the SRAMs' delays and their setup and hold checks by 10%, where the other
cells take the 5% on-chip variation. A hold of 50 ps in the view becomes
55 ps. Every figure that rests on an SRAM path is an estimate. The SRAM
paths keep this much slack beyond the derated checks in the functional
mode (run ``signoff-7``, runs/sram_margin.rst by pin group):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow
     - Setup, typical
     - Hold, typical
     - Hold, fast
   * - Address, data and enable inputs
     - 373 ps
     - 634 ps
     - 27 ps
     - 3 ps
   * - Clock gate enables
     - 324 ps
     - 610 ps
     - 158 ps
     - 116 ps
   * - Read data to their registers
     - 486 ps
     - 651 ps
     - 162 ps
     - 162 ps

SRAM clocks
~~~~~~~~~~~

Each SRAM wrapper clocks its macro through a clock gate of its own, enabled
by the macro's chip enable. The kit's SRAM views charge internal power on
every clock edge, whatever the chip enable (1.345 pJ, about 2.15 mW for a
clk_core macro), and a ring SRAM is accessed in about one cycle in eight at
full load, so the ungated clocks were 23.7 mW of the 37.4 mW that the
views and cells gave in release 1.0.1. The standby power of the real macro
is not known, which the typical-only views already leave open.

The gate opens for exactly the edges at which the macro was enabled, so a
write or read happens as before. Between accesses the read data keeps the
last word read, as the real macro's output does, where the kit's model
shows an unknown word after an idle edge. Every reader takes the read data
at the next edge of its own clock after the access: the packetizer at the
clk_pkt edge after the ring read, configuration at ``ctx_done``, the job
entry and the sweep in their slots, and egress at the clk_eg edge after
the staging read. No unit relies on an idle edge. Note that a reader that
took the word one edge late would now pass the bench wherever no other
access comes between, since the word is no longer made unknown.

The gate's test enable is tied low, because no scan flop is clocked behind
it. In shift the macro is clocked whenever the shifting enable logic asks
for it, as before. The gate stands beside the macro and drives its clock
pin, so the gate's clock arrives one gate delay ahead of the macro's. The
gate's enable is checked against the gate's clock, and the enable paths
keep their margin in runs/sram_margin.rst. The ring SRAMs' enables come
from clk_pkt registers of the packetizer, so their gates are held within
the 80 ps skew limit of those registers like any gate of a crossing enable.
The clock tree stage aims each SRAM at its registers, and the ECO stage
delays a gate that the routed layout shows too far ahead. The clock report
gives the SRAM clock pins of each clock against the mean of that clock's
registers.

Resets
------

Each domain has a ``reset_sync``: a two-flop synchronizer of the reset port
on the domain's clock, then a stage of equal registers, one for the logic and
one for each port group. Assertion and release are both synchronous, because
the clocks run during reset and an asynchronous clear would change port
outputs between clock edges. No register has an asynchronous clear. Every
register that needs a reset has a synchronous one from its domain's stage.
The copy for a port group is placed beside the port registers and forces
``ing_tready``, ``ing_space`` or ``egr_tvalid`` low in the same cycle that the
logic enters reset.

Each domain sees the others' reset stage as an ordinary synchronous input.
Logic that talks to a domain in reset holds its requests and drops nothing
that it has not handed over:

- The scheduler keeps every job in the job queue until the packetizer
  releases it. While clk_pkt is in reset it offers no job, and after the
  reset it offers again every job that was not released, in order.
- The packetizer offers no release and takes no job while clk_core is in
  reset, and drops the packet that it is building, because ingress writes
  the rings again from their start after the reset.
- ``config_ctrl`` keeps each reply until the egress reports it sent, and
  offers it again after a reset of clk_eg. It clears its copy of the stream
  rates only while clk_eg is in reset (`Configuration`_).
- The egress sends no due while clk_core is in reset.

The minimum reset lengths are in the interface document.

Ingress
-------

Every ingress input is registered at the port. ``ing_tready`` is a register,
and a skid buffer of two beats behind the input registers holds the beats
that arrive after it falls. Ingress takes one beat a cycle out of the skid
buffer.

For each program ingress keeps the open access unit's remaining length, the
ring write pointer, the number of occupied ring words, the number of
outstanding credits and the ``ing_space`` toggle. A beat is written to ring
SRAM ``p mod 8`` at address ``(p div 8) x 32 + word``. A descriptor takes a
word of its own, so the ring holds, for each access unit, its descriptor and
then its payload packed 16 bytes a word, and the next access unit starts on a
new word.

Credits: after reset every program has 4 outstanding credits and no occupied
words. When a segment ends, its credit is spent and the words that it wrote
are occupied. When a release arrives, its words are freed. A credit is
returned (the bit toggles) when ``32 - occupied - 8 x outstanding`` is at
least 8, at most one a program a cycle.

When a segment ends, ingress sends the scheduler a segment record: program,
words written, access-unit start and access-unit end. Ingress counts each
protocol error of the interface document in a saturating 16-bit counter.

Configuration beats go to ``config_ctrl`` with their first and last flags.
Ingress stalls its output, and so fills the skid buffer and drops
``ing_tready``, while ``config_ctrl`` is not ready.

Ring buffer
-----------

The eight ring SRAMs each hold eight programs. The packetizer's read has
priority: the ring presents it to SRAM ``ring_sram`` in the ``pkt_first``
cycle, and an ingress write to the same SRAM in that cycle waits. The read
data of all eight SRAMs goes through one 8-to-1 mux, selected by a register
that holds the SRAM number of the last read, to the packetizer. The write
bandwidth that the reads leave is given under `Port budgets`_.

A macro's output changes after every enabled clock edge, and the kit's
model makes it unknown after an idle one, which the SRAM clock gates now
leave out (`SRAM clocks`_). Every read is captured at the next edge of the
capturing clock, and no exception covers SRAM data. The kit's models merge a write into
the old word and the 64x256 has no model, so the project's simulation models
of all three macros overwrite and keep the kit's output behaviour.

Scheduler
---------

Program state
~~~~~~~~~~~~~

For each program the scheduler keeps in flops:

.. list-table::
   :header-rows: 1

   * - State
     - Bits
     - Meaning
   * - stream, enable
     - 5
     - from the context word, written with it
   * - words written, ends written
     - 6, 5
     - ring words and access-unit ends counted from segment records
   * - read word, ends issued
     - 6, 5
     - the read position with a wrap bit, and the ends already issued; ready
       words are words written less the read word
   * - read byte
     - 4
     - where the next packet's payload starts in the read word
   * - room, fresh
     - 2
     - the bucket test result, and a context written since the last leak
   * - remaining length
     - 24
     - bytes of the open access unit not yet issued
   * - open, busy
     - 2
     - an access unit is open; an access-unit start is in the packetizer
   * - continuity counter
     - 4
     - 
   * - TB, MB and EB headroom
     - 10, 20, 22
     - bucket size minus occupancy, in bytes
   * - remainders
     - 3 x 8
     - fractional bytes of each bucket's leak

T-STD buckets
~~~~~~~~~~~~~

Each program has a transport buffer (TB), a multiplex buffer (MB) and an
elementary buffer (EB), each a leaky bucket held as headroom. A picked
packet charges 188 bytes to TB, 184 bytes to MB and its payload to EB (184
for an access unit's first packet, whose payload is not known at the pick).
The charges are never smaller than the bytes delivered, so the model never
lets a decoder buffer overflow. A leak adds ``rate x 1`` bytes a sweep, with
the rate in 8.8 fixed point and the fraction kept in the remainder, and the
headroom never exceeds the size.

Eligibility
~~~~~~~~~~~

A program p is eligible for due stream s when all of these hold:

- it is enabled and its stream is s
- it is not busy
- its ring holds a full payload or the end of an access unit: ready words at
  least 13, or ends ready above 0
- TB headroom at least 188, MB headroom at least 184, and EB headroom at
  least 184
- the job queue is not full

Urgency key
~~~~~~~~~~~

The key is ``EB headroom [21:6]``, 16 bits. The program whose decoder buffer
has most room is the most urgent. Among equal keys the lowest program number
wins.

Pick loop
~~~~~~~~~

The loop is aligned to a three-cycle frame and picks for one due stream a
frame:

1. Eligibility of all 64 programs, and the first radix-4 compare level (64 to
   16). The context SRAM read for the previous winner is in this cycle.
2. The second and third levels (16 to 4 to 1).
3. The winner's update: bucket charges, ring position, remaining length,
   continuity counter and busy, and the job's issue.

Each radix-4 node compares all six pairs of its four entries at once, each
entry's eligibility bit above its 16-bit key, and selects with the results.
The first level first compared within each half and then the two half
winners, two 17-bit compares and a multiplexer in series, which was the
worst setup path of the block and at 64 programs missed the project's 50 ps
setup target (runs/derivative.rst). Comparing all pairs took 225 fewer
cells at 64 programs, because synthesis no longer had to speed up the
deeper path.

The next pick starts in the cycle after the update, so a pick sees every
earlier winner's update, and 16 picks fit in one 48-cycle slot. A due with no
eligible program issues no job. Dues are served slot by slot, and in stream
order within a slot.

Only one program's state is written a cycle, through one shared write path
behind a clock gate for each program: a context write or a queued start
release in the frame's first cycle, the leak sweep in its second, and the pick
update in its third. The context read gives the job's PID, stream_id and PCR
bit, and the job enters the queue at the end of the cycle after its context
read. The queue counts a job as occupying an entry from its pick. Charges
never take a headroom below zero.

Job contents
~~~~~~~~~~~~

For an open access unit (a continuation job) the scheduler knows the chunk:
``min(remaining, 184)`` bytes from the read word and byte. It advances the
read position by the chunk, and when the chunk ends the access unit it
rounds the read word up to the next word, clears ``open`` and takes one from
ends ready. Ready words fall by the words that the read position passes.

For a program with no open access unit (a start job) the next ring word is a
descriptor, and the chunk depends on it. The scheduler marks the program busy
and leaves its position. The packetizer reads the descriptor and returns, in
the job's release, the words it consumed, the byte where the next packet
starts and the access unit's remaining length. The scheduler then updates the
program and clears busy.

A job holds the program, stream, PID, stream_id, continuity counter, start,
PCR, ring SRAM and word address, first byte, chunk and access-unit end.
``pcr`` is 1 only in a start job of a program with its PCR bit set, and a
start job has chunk 0 and access-unit end 0. The core queues start releases
(two entries) and applies each in the first cycle of a frame. It takes at
most one release every two clk_pkt cycles, which the job handshake
guarantees.

Job queue
~~~~~~~~~

The queue holds 32 jobs between three pointers: issue, offer and release.
The head at the offer pointer is offered to the packetizer through launch
registers that load in ``pkt_last`` cycles. The packetizer accepts with a
clk_pkt pulse, and the scheduler advances the offer pointer. A release
advances the release pointer and frees the entry. After a reset of clk_pkt
the offer pointer goes back to the release pointer.

Context SRAM and sweep
~~~~~~~~~~~~~~~~~~~~~~

The context SRAM has one access a cycle, in a fixed three-cycle frame
aligned to the pick loop: the pick's context read, a sweep read, and a
configuration access. A sweep reads one program's leak rates and sizes in its
slot and applies them in the next cycle, so a full sweep of 64 programs takes
192 cycles for any program count, and only enabled programs leak. The
remainders stay in a ring of flops that turns with the sweep, and the sweep
never writes the SRAM, so the configuration slot is configuration's alone. A
context write between a program's read and its update cancels that update,
and the program's next leak starts from zero remainders.

``config_ctrl`` holds ``ctx_req`` with ``ctx_we``, ``ctx_addr`` and
``ctx_wdata`` until the cycle in which ``ctx_done`` is high. The scheduler
performs the access in the next configuration slot and pulses ``ctx_done``
in the following cycle, with ``ctx_rdata`` the SRAM output in that cycle. A
write is granted only when no start release is waiting. A configuration
write reaches the context SRAM in the configuration slot, and the program's
buckets, stream and enable in the first cycle of the next frame, within 7
clk_core cycles of reaching the head of ``config_ctrl`` (one frame more when
a start release is waiting).

Configuration
-------------

``config_ctrl`` decodes one command a cycle, except that a context access
waits for the frame's configuration slot. It holds the 256-bit staging
register, a copy of the 16 stream rates for the sum check, the reply FIFO of
4 entries and the status. Writes to the egress and the PCR stamper pass
through launch registers that load in ``eg_last`` or ``pkt_last`` cycles.
The reply FIFO's head is offered to the egress the same way. Rate updates go
to the egress one changed stream a clk_eg cycle, lowest stream first, with
the stream's latest value. A ``RATE`` taken while clk_eg is in reset is lost,
and an offset not yet sent is dropped while clk_pkt is in reset, because each
domain's configuration must be written again after its reset.

The copy of the rates, their sum, the changed flags and the rate launch
registers are cleared only while clk_eg is in reset (``eg_in_reset``), and a
reset of clk_core alone leaves them as they are:

- The rates and the sum keep the core reset out, so that the sum counts the
  rates that the egress still uses.
- The changed flags and the launch registers keep it out as well, so that a
  rate accepted before a core reset is still sent to the egress once and
  the two copies agree.
- All of them are cleared while clk_eg is in reset, because the egress drops
  its rates in its own reset and they must be written again after it.

Release 1.3 clears them on the core reset as well (defect D1), so after a
core reset alone it checks a ``RATE`` against a sum of 0 while the egress
keeps the old rates. For example, with all 16 streams at 4,088 (a sum of
65,408) and ``rst_core_n`` low for 8 cycles, a ``RATE`` of 8,176 for stream
0 is then accepted with status 0, though the sum becomes 69,496. The streams
then fall due more often than the slots allow, the due queue overflows,
replies find no free slot and fill the reply FIFO, and ``cfg_ready``, and
with it ``ing_tready``, stays low until ``rst_eg_n``.

Note that ``cfg_ready`` is still high in the first clk_core cycle of a core
reset. A ``RATE`` decoded in that cycle is kept and sent to the egress,
but its packet gets no reply, because the reply logic is in reset. Release
1.3 loses such a rate.

Metal revision
~~~~~~~~~~~~~~

``config_ctrl`` builds the identity word from ``NUM_PROGRAMS``, the
package's ``MAJOR_REVISION`` and four metal revision bits. Each bit is driven
by a tie cell of its own in ``metal_revision`` (instance ``u_metal_revision``
of the top), and a spare tie of the other value stands beside it with its
output open. In a base layout every bit is 0.

.. list-table:: Metal revisions
   :header-rows: 1
   :widths: 12 12 76

   * - Revision
     - Release
     - Change
   * - 0
     - 1.3
     - The base layout of both configurations, major revision 1
   * - 1
     - 1.4
     - Fixes D1 (`Configuration`_) and D2 (`Divider and phase`_) and sets
       bit 0. Only the M1 to M4 and V0 to V3 masks change (the wires use
       V1 to V3), on the routed layouts of release 1.3. Every layer from V4 up, the base layers, the pins and
       the outline stay as they were.
   * - 0
     - 1.5
     - The base layout of both configurations, major revision 2, laid out
       anew from its RTL
   * - 0
     - 1.6
     - The base layout of both configurations, major revision 3, laid out
       anew from its RTL
   * - 0
     - 1.7
     - The base layout of both configurations, major revision 4, laid out
       anew from its RTL
   * - 0
     - 1.8
     - The base layout of both configurations, major revision 5, laid out
       anew from its RTL

Both configurations are laid out from the RTL by the flow, and a new
layout takes its revision bits from ``metal_revision`` as synthesized. The
scripts and change lists of metal revision 1 (``flow/metal_eco.tcl``,
``flow/metal_eco_splice.py`` and ``flow/metal_rev1/``) stay in the tree but
are no part of the build. They apply only to the routed layouts of release
1.3, and the Makefile of commit ce33ed8 is the last that runs them
(``make metal``, after ``make base`` has rebuilt those layouts).

The ``bit_tie_k`` cells are TIELOx1_ASAP7_75t_R and the ``bit_alt_k`` cells
TIEHIx1_ASAP7_75t_R. In each revision the cell of a pair that does not drive
the bit is its spare, with its output open.

.. list-table:: Drivers of the metal revision bits
   :header-rows: 1

   * - Bit
     - Net
     - Driver in revision 0
     - Driver in revision 1
   * - 0
     - ``u_metal_revision.revision[0]``
     - ``u_metal_revision.bit_tie_0``
     - ``u_metal_revision.bit_alt_0``
   * - 1
     - ``u_metal_revision.revision[1]``
     - ``u_metal_revision.bit_tie_1``
     - ``u_metal_revision.bit_tie_1``
   * - 2
     - ``u_metal_revision.revision[2]``
     - ``u_metal_revision.bit_tie_2``
     - ``u_metal_revision.bit_tie_2``
   * - 3
     - ``u_metal_revision.revision[3]``
     - ``u_metal_revision.bit_tie_3``
     - ``u_metal_revision.bit_tie_3``

To set a bit in a metal-only change, you move the bit's net from its
driver's output to the spare's output in the metal layers and leave the old
driver's output open. No cell is added, moved or removed, and the base layers
stay as they are. The RTL of the change swaps the same two connections in
``metal_revision``, so that RTL and layout stay equal. The instance names
stay, and after the change ``bit_alt_k`` drives bit k while ``bit_tie_k`` is
its spare. A later change can move the net back in the same way.

Synthesis keeps all eight cells and the four bit nets as written. Each bit
net drives reply logic in the netlist (the inputs of ``value_q`` and of the
reply FIFO at bit 16 + k) and is never folded into that logic as a constant,
because a change of the net would then no longer reach the reply. The layout
flow marks the eight cells and their output nets dont_touch as it reads the
netlist, and no repair then merges, splits, resizes, buffers or removes them.
Each spare is placed beside its bit's driver, where the change needs only a
short wire.

The equivalence check sees the ties as kit cells in both the RTL reference
and the netlist, the spares included, and proves one equal to the other. A
layout whose bit was moved without the RTL change does not pass. With the RTL
change it passes, when the check is guided by a synthesis of the changed RTL
rather than of the base. Gate-level runs take the bit values from the kit's
cell models, and RTL runs from the same models, because the RTL instantiates
the cells. Both therefore read the metal revision of the netlist or RTL that
they run.

Packetizer
----------

The packetizer takes one job at a time from the job queue. It reads ring
words one a clk_pkt cycle, at most 13 for a packet, and builds the packet in
a byte stream from the header fields and the payload, shifted into place by
``first byte - header length``. It writes 12 beats into the stream's free
staging buffer, one a cycle in the three cycles of every four that the reader
leaves, so the 12 beats take at most 16 clk_pkt cycles, and the ring reads
run ahead of the writes. A packet fits in one slot of 24 clk_pkt cycles.

A start job reads the descriptor first. With H the PES header length (9, 14
or 19) and P the PCR field (8 or 0), the chunk is ``min(length, 184 - H -
P)``. The release of a start job returns the words consumed (the descriptor,
the words wholly used, and the last word when the access unit ends), the next
byte and the remaining length. A continuation job consumes what its chunk
says: ``(first byte + chunk) div 16`` words, plus one at the access-unit end
unless the chunk ends on a word boundary, and the next byte is ``(first byte
+ chunk) mod 16``, or 0 at the end. The packetizer writes the adaptation
field's flags byte as 0x00, the program number in the first PCR byte and the
other PCR bytes as 0xFF, and staging writes the PCR and sets the PCR and
discontinuity bits on the read path.

While clk_core is in reset the packetizer clears its reader and writer as in
a reset of its own, from a register of the reset level, one clk_pkt cycle
after it sees the reset. The job and its packet are lost, beats already
written to staging included, because the words that the job has still to
read can hold the next access unit once ingress writes again.

The packetizer releases a job after its last ring read, so a packet that
was released but not yet staged is lost in a reset of clk_pkt and shows as a
continuity counter gap. The scheduler takes each release, start or
continuation, in a ``pkt_first`` cycle and reports its stream to the egress
at the next ``eg_last`` load, beside the issued streams. Releases come at
most once in two clk_pkt cycles, so one report a clk_eg cycle is enough.

If both staging buffers of the job's stream are full, the packetizer waits
while a due of the stream is left for the packet. If none is left, it
writes the packet for staging to drop (`Staging and egress`_).

Staging and egress
------------------

Beat i of a packet lies in pair ``i mod 2``, at address ``(2 x stream +
buffer) x 8 + i div 2``, at most 253. Pair 0 is SRAMs 0 and 1 (low and high
64 bits), pair 1 is SRAMs 2 and 3. For each stream, staging keeps two
buffer-full bits, a write index, a read index and a PCR bit for each buffer.

The reader takes beats 2k and 2k+1 from both pairs in one of every four
clk_pkt cycles, issued on the clk_pkt edge before a clk_eg edge, and the
egress holds the odd beat for one clk_eg cycle. So the six reads of a packet
take 12 clk_eg cycles, one slot. The PCR stamper's PCR replaces bytes 6 to 11
of beat 0, and the PCR and discontinuity flags of byte 5, on that read path.
The discontinuity flag is the bit of the program whose number byte 6 held
(`Discontinuity bits`_).
The packet's first beat leaves at most three clk_eg cycles after its read.

The egress keeps a slot counter of 12 clk_eg cycles. At each slot boundary
each stream adds its rate to its accumulator, the carries go into the due
queue in stream order and to the scheduler, and the egress chooses what the
next slot carries: the head due if it is at least 3 slots old, with its
stream's packet if staging reports it ready and a null packet if not, else a
reply if one is offered, else the oldest staged packet of the lowest stream
that is late, else nothing. It counts a job for each stream from the
scheduler's issued streams and one less for each packet sent or dropped, and
keeps each stream's open dues, those fallen and not yet served, in a count
of 5 bits that rises on the carry and falls when the due is taken in cycle
7. A stream is ahead when its job count exceeds its open dues and it owes
nothing, so it holds the packet of a due already served. The carries go to
the scheduler without the streams that are ahead at the boundary, so the
scheduler picks no job for such a due and the staged late packet serves it.
A stream is late when it is ahead, staging reports a packet ready and its
rate has been written since the egress reset. The waiting flag of a stream
to staging is the OR of its open dues, its decided packet and, once its
rate has been written, its ready flag.

Read and departure timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The egress numbers the clk_eg cycles of a slot 0 to 11, and cycle 0 begins
at the slot boundary. The decision for a slot is made in the slot before it.

.. list-table:: Slot cycles
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Event
   * - 7
     - The egress takes the lowest stream of the head due mask, if the queue
       holds one.
   * - 8
     - At the end of the cycle the egress decides the next slot from
       ``st_ready`` and ``pkt_in_reset``: packet, null packet, reply or
       nothing.
   * - 9
     - ``st_rd_start`` is high. Staging takes it at the clk_pkt edge in the
       middle of the cycle.
   * - 10
     - Staging reads beats 0 and 1 at the clk_pkt edge in the middle of the
       cycle, and the egress captures them at its end.
   * - 0, 2, 4, 6, 8
     - The reads of beats 2 and 3 up to 10 and 11, captured the same way.
   * - n
     - Beat n is on the port, loaded at the edge that begins cycle n.

A packet departs at the clk_eg edge that ends cycle 0 of its slot, where the
encapsulator takes beat 0. That is 10 ns after beats 0 and 1 are captured
and 12.5 ns after they are read (8.9 and 11.1 ns at 900 MHz).

Staging frames its reads in pairs of clk_eg cycles. The first clk_pkt cycle
of every other clk_eg cycle is a read slot, and ``wr_ready`` is low in it
whether or not a packet is read, so the writer has the other three cycles of
every four. A read command arrives in the clk_eg cycle before a read slot. The
first command after a reset of either side sets the frame, which can cost the
writer one cycle once, and the writer's rate assertion excuses the packet
that sees that gap. Staging finds the half of the clk_eg cycle from
``phase[1] ^ phase[0]``, which is steady across every clk_pkt edge, where
either bit alone changes.

The egress shows staging which streams may keep a packet waiting and which
owe packets. A stream may keep one waiting while a due of it has fallen and
not been decided, in the two waiting stages, in the queue or in cycle 8 of
the slot in which it is served, or while a packet of it is decided and not
yet read: from cycle 9 to the end of that slot, and in cycles 0 to 8 of the
packet's own slot, whose sixth read empties the buffer. The egress finds
whether one, or two or more, dues of a stream are waiting from its open-due
count, which an egress reset clears.

Each stream has a four-bit count of owed packets, which stops at 15. In
the first cycle of an egress reset, while the dues are still there, a
stream with two or more dues that the reset clears (in the waiting stages,
the queue, or served and not yet decided) takes its job count as its owed
count, up to 15, and a stream with one such due owes one packet if its job
count is above 0. The scheduler still reports the jobs that it picked as
the reset began, and a stream that owes adds each one that the egress takes
during the reset. Each owed packet that staging drops takes one off, and the
core reset clears every count.

During a packetizer reset, a due served with a null packet adds one to the
stream's owed packets while its job count is above them.

Staging drops a packet of a stream that owes packets, and a packet whose
beat 0 finds the write buffer full. None of its beats is written, and the
buffer bits stay as they are. For each dropped packet, staging raises
the dropped pulse with the stream for two clk_pkt cycles, and at the clk_eg
edge between the egress takes one off the stream's job count, and one off
its owed count if it owes. Staging shows the writer a stream as free
when its write buffer is empty, when it owes, or when it may not keep a
packet waiting. So a packet waits for a full buffer only until a due of its
stream that has fallen is served and read, or a free slot sends a staged
packet of its stream, and never for a due that has not yet fallen, which
would hold the packetizer, and the jobs of every other stream behind it,
for up to 65,536 slots at a rate of 1. A packet that is late for its due is
written as usual and leaves at the stream's next due or in an earlier free
slot, since its job keeps the stream's job count above its open dues. The
stream gets no new job for that next due, so at most one packet of it is
written for each open due and the late packet never waits for a buffer in
front of other streams' jobs.

A stream is ready at the decision when the last beat of its oldest unsent
packet was written before that edge. Staging clears a buffer's full bit and
advances the read index at the sixth read, in the middle of cycle 8, so the
decision at the end of cycle 8 already sees the stream's next buffer.

The due queue holds the carry mask of each slot boundary that has a due. A
mask enters at the second boundary after its own, so every entry may be
served at the next decision and a due of slot n leaves in slot n + 3 at the
earliest. Over any w boundaries a stream of rate r falls due fewer than
r x w + 1 times, so with the rates summing to less than one, fewer than
w + 16 dues arrive while w - 1 are served. At most 16 dues wait at a
decision, and the queue has 16 entries.

Each stream's job count has 6 bits and stops at 0 and 63. It rises for
each job issued and falls for each packet sent or dropped, so it counts the
jobs whose packets are still to come, owed ones included, and an egress
reset keeps it. The counts are held at 0 while
clk_core is in reset, because the core forgets its jobs then. An underrun
is counted when a null packet is decided for a stream whose count is above
0.

Each stream also keeps a signed count of 4 bits of released jobs whose
packets are not yet sent or dropped. It rises for each release that the
scheduler reports and falls for each packet sent or dropped. It can be
below 0, because a packet dropped at beat 0 is dropped before its release is
reported. In the first cycle of a reset of clk_pkt the job count falls by
this count, and for the rest of the reset by each release reported, while
the count is held at 0. No packet is sent or dropped during that reset. The released jobs' packets are lost
with staging, and the core does not issue them again, so the job count then
holds only the jobs that the core offers again. A packet sent or dropped
while the job count is 0, one that a core reset left in staging, changes
neither count. Assertions check that the open-due count stays within 18,
the queue's 16 entries and the two waiting stages, and that the released
count stays within -7 to 6.

A reply decided in cycle 8 leaves in cycle 0 of the next slot, and
``reply_taken`` is high in that cycle. If the offer has gone by then, the
slot stays empty.

A due decided while staging is in reset gets a null packet. If staging enters
reset while a packet is being read, the rest of the packet is sent as 0xFF
bytes from the first beat that may come from a lost read, so the link keeps
its framing. A packet lost from its first beat goes out as a null packet.

PCR stamper
-----------

The ``stc_counter`` counts clk_stc ticks in 64 bits and registers the count
in Gray code. A valid bit beside it falls one clk_stc cycle before the count
clears and rises one cycle after it restarts, so the stamper never takes a
count while it jumps. The count never wraps in service.

The stamper synchronizes the Gray count and the valid bit with two-flop
synchronizers, converts the count to binary, and keeps the PCR base (33
bits) and extension (0 to 299) as a mirror that advances by the change in the
synchronized count. It loads the mirror from ``(count + offset) mod (300 x
2^33)`` when the offset is written, by a sequential reduction that takes a
few dozen cycles, and the time base becomes valid when it is done. A reset of
clk_pkt, or the valid bit falling, makes the time base invalid.

The PCR written into a packet predicts the system time at departure. It adds
to the mirror the ticks expected between the moment the synchronized count
last changed and the departure of beat 0, from the number of clk_pkt cycles
since that change and the fixed latency from the staging read to the port.

Prediction
~~~~~~~~~~

The count's lowest bit toggles on every tick, so the stamper sees a tick as
that bit changing in the binary count register. The mirror advances on the
next edge and the tick age (clk_pkt cycles since that edge) restarts at 0.
The output register then loads the mirror plus one tick when the tick age is
at least the age threshold, and the mirror alone below that. The staging mux
uses the output register in the cycle after it loads.

.. list-table:: Latency from the first synchronizer stage
   :header-rows: 1
   :widths: 22 78

   * - clk_pkt edge
     - Event
   * - 0
     - The first synchronizer stage takes the new Gray value.
   * - 1, 2, 3
     - Second stage, byte prefix register, binary count register
   * - 4
     - The mirror advances and the tick age is 0.
   * - 5 + m
     - The output register loads, with the tick age at m.
   * - 6 + m
     - The egress captures beat 0 at the end of the mux cycle.
   * - 10 + m
     - Beat 0 departs.

The tick reaches edge 0 after up to 2.5 ns of arrival spread and up to one
clk_pkt cycle more, so between 0 and 5 ns after its clk_stc edge at 800 MHz
and between 0 and 4.72 ns at 900 MHz. The prediction takes one clk_pkt
cycle, about the middle. The departure is then 11 + m clk_pkt cycles after
the tick, and the next tick falls before it once 11 + m clk_pkt cycles reach
the nominal clk_stc period of 37.037 ns. The age threshold is therefore 4 at
800 MHz (15 cycles of 2.5 ns) and 6 at 900 MHz (17 cycles of 2.222 ns). In
RTL simulation, where the Gray count has no wire delay, every PCR is then 0
to one clk_pkt cycle ahead of the system time at departure (2.5 ns at
800 MHz, 2.2 ns at 900 MHz).

The stamper computes the threshold from the two periods, and the RTL of
release 1.4 holds the clk_pkt period at 2.5 ns, so it uses 4 at any clock.
At 900 MHz it then switches to the next tick two clk_pkt cycles early, and
its PCRs run up to 6 ns ahead of departure, outside the window of one clk_eg
cycle (4.44 ns).

Reload
~~~~~~

A write of ``STC_OFFSET`` clears the time base and starts a reload. The
stamper waits for the next tick, so that the count cannot move between the two
halves of the 64-bit add, then divides the 65-bit sum by 300, two quotient
bits a cycle for 33 cycles. The low 33 bits of the quotient are the base and
the remainder is the extension, which is ``(count + offset) mod (300 x
2^33)`` in the PCR's own form. The ticks that pass meanwhile are applied one
a cycle. The time base becomes valid, with every program's discontinuity bit
set, at most 60 clk_pkt cycles (150 ns) after the write at 800 MHz. At
900 MHz the wait for a tick can be two clk_pkt cycles longer, so the bound is
62 cycles (138 ns).

The valid bit falling cancels a reload that is under way. The stamper sees
it fall at clk_pkt edge 4, as the latency table under `Prediction`_ numbers
the edges. An offset that the stamper takes before that edge is cancelled
with the reload. One taken at that edge or later is kept, and the reload runs
when the count restarts.

Discontinuity bits
~~~~~~~~~~~~~~~~~~

The stamper keeps one discontinuity bit for each program. The end of a
reload sets every bit, including those still set from the reload before. A
program's bit is cleared once a packet of that program has carried it to the
encapsulator whole:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Slot cycle
     - Event
   * - 10
     - Staging reads beat 0 and takes the program number from byte 6. The
       flag of byte 5 is the program's bit, and the egress captures it with
       the program at the end of the cycle.
   * - 11, one slot later
     - The encapsulator takes beat 11 at the end of the cycle, and the
       egress registers the sent report.
   * - 0, two slots later
     - Staging takes the report in the first half, and the stamper clears
       the bit at the end of the cycle, 28 clk_pkt cycles after the egress
       captured beat 0.

A packet that a reset of clk_eg or clk_pkt loses or cuts leaves the bit set,
and the program's next PCR carries it. While a packet with the flag is on the
port, a packet of the same program read for the next slot has the flag
clear. An egress reset that cut the first packet would also lose the second,
because its read has begun.

The last packet stamped on the old time base is captured at most one clk_pkt
cycle after the stamper takes a new offset, so its bit is cleared at most 29
cycles after that. The reload sets the bits 39 cycles after the offset at the
earliest, so the clear never removes a bit of the new time base.

A reset of clk_pkt clears every bit. While the time base is invalid after a
reset of clk_stc or an ``STC_OFFSET`` write, the bits keep their values but no
PCR is written, and the next reload sets them all.

PCR error budget
~~~~~~~~~~~~~~~~

The stamper sees a tick between two and three clk_pkt cycles after it
happens, so the time since the last tick is known to one clk_pkt cycle (2.5
ns at 800 MHz, 2.222 ns at 900 MHz). The synchronizer and the Gray bits'
arrival spread add at most 2.5 ns. Centring the prediction on that window of
5 ns (4.72 ns at 900 MHz) leaves each side within 2.5 ns (2.36 ns), inside
one clk_eg cycle of 5 ns (4.44 ns).

Floorplan
---------

The outline is a rectangle sized so that the synthesized cells and the
macros fill 56% of the core. The macros take 15,601 um2: eight 256x128 SRAMs
of 16.72 x 84 um (11,236 um2), four 256x64 SRAMs of 16.72 x 42 um (2,809
um2) and one 64x256 SRAM of 33.25 x 46.8 um (1,556 um2). With about 50,000
cells the core comes to about 44,000 um2 (210 x 210 um), which leaves about
0.18 um2 a cell.

Data flows from west to east. The kit's SRAMs have all their pins on one
edge, so the eight ring SRAMs stand in a row along the north edge as four
facing pairs, the left one of each pair mirrored (MY) and the right one in
R0, around a pin channel. Each channel is 16.5 um wide, so that 14.5 um of
rows remain inside the 1 um macro halos, because a row piece under 14 um
gets no tap. The row then needs 8 x 16.72 + 4 x 16.5 + 3 x 2 = 205.8 um, and
the backs of adjacent pairs stand 2 um apart. The ring port logic and the packetizer's capture registers sit
in the band below the row. Ingress is at the west edge, the scheduler in the centre,
the context SRAM on the south edge just west of the clock pins with its pins
facing west, and the packetizer under the ring row toward the east. The four staging SRAMs stand along the south edge
in the east half as two facing pairs, and the egress is at the east edge.
The clock generator and the reset synchronizer stages stand in a 20 x 20 um
placement region in the gap between the context and staging SRAMs, where
clk_core enters, so that the three synchronous trees start from one point.
All six SRAM pin channels carry soft placement blockages, which in a trial
global route cut the first-pass overflow from 13,183 to 7,621 tracks. The
outline at the first synthesis came to 206.4 x 206.6 um of core (42,641
um2). A netlist that has grown since then is held to the die goal of
43,600 um2: the floorplan cuts the core to whole rows under it, trying the
square's width and up to 20 sites less, and keeps the largest core. The
core stands three rows (0.81 um) inside the die on every side. In release
1.8 the 24,222 um2 of cells and SRAMs give a core of 207.252 x 207.090 um
(56.43%) and a die of 208.872 x 208.710 um (43,594 um2).

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``ing_*``
   * - east
     - ``egr_*``
   * - south
     - ``clk_core``, ``clk_stc``, ``div_sync``, resets, ``test_mode``,
       ``scan_*``

Signals use M1 to M7, and the router uses M2 to M7. The power grid has rails
on M1 and M2, straps on M5 and M6 over the core and the macros, M7 straps
under the M9 mesh that take the via stacks from M6, and a coarse mesh on M8
and M9 that carries the supply pins. A macro grid ties the SRAMs' M4 supply pins. The
static drop is at most 3% on each rail with the SRAMs at their estimated
power (3 mW for each 256x128, 1 mW for each 256x64 and 2 mW for the 64x256).

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Budget
     - Use
   * - Ring SRAM, one of eight
     - 48 clk_core cycles a slot
     - at most 13 packetizer reads a packet, the rest for ingress writes
   * - Staging pairs
     - 24 clk_pkt cycles a slot
     - 6 reads, and 12 writes in the 18 cycles that the reader leaves
   * - Context SRAM
     - one access a cycle
     - pick read, sweep read and configuration access in a three-cycle frame
   * - Egress link
     - 12 clk_eg cycles a slot
     - one 188-byte packet (1,504 bits in 60 ns, 25.07 Gb/s, at 800 MHz and in
       53.3 ns, 28.2 Gb/s, at 900 MHz)

Each packetizer read holds an ingress write to the same ring SRAM for one
clk_core cycle, and ingress takes one beat fewer at the port. At full load,
with a packet in every slot and every packet read from the SRAM that all
ingress writes go to, ingress takes at least 35 beats a slot on average, or
560 bytes in 60 ns (74.7 Gb/s) at 800 MHz and in 53.3 ns (84.0 Gb/s) at
900 MHz. This is an average over slots and not a bound
on every 48 cycles. A packet that waits for a staging buffer spreads its reads
over two slots, and a packet built ahead of its slot can put the reads of two
packets into one, so up to 24 cycles of a 48-cycle window can go to reads.

With the rates at their largest accepted sum of 65,408/65,536, program
packets leave at 25,066.7 x 65,408 / 65,536 = 25,017.7 Mb/s, above the
25,000 Mb/s that the workload run must show. At 900 MHz the link carries
28,200 Mb/s and program packets leave at 28,144.9 Mb/s, above that grade's
28,125 Mb/s.

Clock gates, scan and test
--------------------------

Clock gates are the kit's ICG behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``, except the two divider gates, whose test enable
is ``test_mode``, and the SRAM gates, whose test enable is tied low. Every SRAM, clock gate, clock mux and
synchronizer stands behind a wrapper, and so do the metal revision ties.
Only the wrappers name kit cells.
All flops except the synchronizers' first stages and the idle spare flops
(`Spare cells`_) are scan flops, in 16 chains. The chains are first
stitched by place, and once the clock trees are built the flops of each
clock port are ordered again leaf by leaf, so that
consecutive flops share a clock buffer and their links need no hold buffers.
No chain crosses from one clock tree to another without a lockup latch, and
no chain ends on a synchronizer's first stage.

In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1, the divider gates
pass every clk_core pulse, the stc branch takes clk_core through its test
mux, and ``clk_core`` is the only
clock, at 10 ns.

Spare cells
-----------

The layout holds groups of spare cells, so that a small logic, hold or
clock fix can be made by a change of the metal layers alone. Each group
stands in two abutting rows, about 4.2 x 0.54 um, and contains one cell of
each kind below. The flops are those that the design uses, the delay cells
those of the hold repair and the buffer that of the clock trees.

.. list-table:: Contents of a spare group
   :header-rows: 1

   * - Kind
     - Cell
   * - ``scan_flop``, ``flop``
     - SDFHx1, DFFHQNx1
   * - ``inverter_x2``, ``inverter_x4``
     - INVx2, INVx4
   * - ``buffer_x2``, ``buffer_x4``
     - BUFx2, BUFx4
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
   * - ``xor2``, ``ao22``
     - XOR2x1, AO22x1
   * - ``delay_short``, ``delay_long``
     - HB1xp67, HB4xp67
   * - ``clock_buffer``
     - BUFx12 (SLVT)
   * - ``tie_low``, ``tie_high``
     - TIELOx1, TIEHIx1

Every cell is RVT except the clock buffer. A cell is named
``spare_GROUP_KIND``, such as ``spare_12_nand2``. Every input of a group,
clock pins included, is tied to the group's own ``tie_low`` cell, and every
output is open, so the spares join no scan chain and no clock tree and do
not switch. Their places are locked, and every spare but the flops is kept
from the repairs. The flops are left to the repairs because the clock tree
builder stops at a flop that is kept from it. The spare check confirms on
the routed database that every spare keeps the cell and the place that
placement gave it.

The groups are placed right after global placement, ahead of every repair,
so the synthesized netlist, and with it the outline at 56% utilization,
stays as it was. One group goes to the free row spot nearest the centre of
each tile of a 24 um grid over the core, and more groups are added where a
point of the rows still lies over 17 um from every group, in the SRAM pin
channels and along the core's edges. Every placed standard cell must lie
within 20 um of an idle spare of each kind, and the spares must take at
least 1% of the standard-cell area. The spare check (``make check-spares``)
measures both on the routed database and writes the groups, their places
and their reach to runs/spare_cells.rst. Note that the locked spares change
where the clock tree builder finds room for its leaves, and with it the
size of the trees, so a change of the grid or the cover radius must be
judged on the clock report as well (runs/spares-1.rst).

.. list-table:: Spare groups of the routed layouts
   :header-rows: 1

   * - Configuration
     - Groups
     - Cells
     - Area (um2)
     - Share of the standard-cell area
     - Farthest cell from a spare of a kind (um)
   * - Block
     - 72
     - 1,224
     - 156.4
     - 1.51%
     - 17.4
   * - Derivative
     - 71
     - 1,207
     - 154.2
     - 1.28%
     - 17.8

The cell classes count the spares apart, and the spares draw only leakage.

The same step places the tie cells of the metal revision field. Each
revision bit is driven by a tie cell (``bit_tie_N``), and the tie cell of
the other value (``bit_alt_N``) is placed on the site beside it, and both
are locked, so a change of the bit moves one connection in metal. The step
finds the pairs by their names and reports when the netlist has none.

A metal change that uses a spare takes the spare's pins off the tie net,
connects them to the nets of the fix and routes only the nets that it
touched. A spare flop that such a change uses is clocked from the nearest
leaf of its clock and is stitched into a chain by the same change, or is
listed in ``unscanned_flops`` of the flow settings with its reason. The
floorplan and scan check counts the idle spare flops as a class of their
own and fails on every other flop that is off the chains, a spare flop in
use included. The spare check counts only idle spares toward the reach and
lists those in use.

Metal revision 1 builds the logic of its fix from a few spare cells, whose
unused inputs stay on their group's tie low. The block takes a NOR2, an
AO22, an AOI21 and an inverter from group 15 and an AOI21 and an inverter
from group 12. The derivative takes a NAND2, a NOR2 and an AO22 from group
10 and an AO22 from group 11, and uses an AO22 with both B inputs on one net
as an AO21. A change may use only groups that their neighbours cover, so
that the idle spares keep the reach given above. Bit 0 of the metal
revision moves to its own spare tie, which belongs to no group, and the old
tie keeps a net of its own with no load. The run record of the
metal change lists, for each configuration, every spare that the change
uses and its function.

RTL freeze
----------

The RTL is frozen at commit d015c85, major revision 5, from which both
configurations are laid out. A change to anything under ``rtl/`` needs a
reason from a report, a review or a failing test, and is recorded in the
run records. The ``IDENTITY`` command has a code of its own because fields
in the status word would clear the ``misaligned`` bit on every read.

Size
----

``NUM_PROGRAMS`` (48 to 64) sets the number of programs. The stream count,
the link rate and the 13 macros do not change with it. The first synthesis
gave 61,285 cells with 64 programs and 48,713 with 48, about 790 cells a
program, so the default is 48, which comes nearest to 50,000 placed cells.
The RTL of release 1.3 gives 48,417, 51,926 and 55,349 cells (SRAMs
included) at 48, 56 and 64 programs, about 430 a program.

The layout of release 1.3 adds about 4,450 cells to the 48,417 of synthesis,
and the spare groups 1,224 more, counted by class in the run records. Each class
that stays has its reason:

- Setup and slew repair, about 2,440 cells. The placer weights nets by
  slack but keeps none of its own trial buffers, so the repairs after it
  buffer what the placed wires need: long and wide nets, such as the
  ingress output register, whose 128 bits reach all eight ring SRAMs along
  the 206 um north row, and the 48 fetch selects, each of which enables one
  program's state bank, and the 800 MHz paths of the pick loop. On the
  global routes setup is repaired up to 30 ps, since the pick loop's
  second cycle moves by tens of picoseconds with the placement.
- The clock trees, about 820 cells for 17,013 registers and 13 SRAMs,
  with the buffers that even out the gated branches and the stc tree, and
  the buffer that clocks the pick loop's winner registers later.
- Hold cells, about 830 (530 in release 1.2, whose ECO kept 5 ps of hold
  where it now keeps 10 ps for a metal-only change). Only ends that miss hold are repaired, once the
  global routes exist, and a delay cell (HB1xp67 to HB4xp67) serves where a
  chain of buffers did. Input ports count their minimum delay of 0 from the
  mean clock arrival, against the early and late derates of the two clock
  paths, so most ingress bits need one cell. The staging and context SRAMs
  are aimed 30 ps ahead of their registers, so that few of their inputs
  need one for the SRAMs' derated 55 ps check; where the ECO stage has to
  delay an SRAM's gate to keep its clock within the skew limit, as the
  context SRAM's, its data pins take one each, and every SRAM input keeps
  12 ps of hold in the ECO.
- The scan enable tree, 291 buffers in four levels for the scan enables of
  16,942 flops and the test enables of 184 clock gates. It is built before
  placement, and its nets and cells are kept from the repairs, since
  ``scan_en`` changes only between shift and capture. A leaf whose enable
  pins miss the slew limit once routed is split by the ECO stage under two
  buffers of its own cell, one for each half of its loads (one leaf in the
  derivative).
- Port and scan stitch buffers, about 400.
- Spare cells, for a change of the metal layers alone (`Spare cells`_).

Program numbers at or above ``NUM_PROGRAMS`` are refused at ingress and by
configuration, and their ``ing_space`` bits stay low.

Derivative at 64 programs
-------------------------

The derivative ``tsmux_p64`` is the same RTL at 64 programs, the planned
count, for a chip that encodes 64 live programs. It is built, laid out and
signed off beside the block by ``make signoff CONFIG=tsmux_p64``, with the same
constraints, exception list, bench and flow, and its own limits and
results. Synthesis reads a copy of the package that
``scripts/derive_programs.py`` writes with ``PROGRAMS_DEFAULT`` at 64, and
the sign-off configuration's design list names that copy.

What grows with the count is on clk_core: 64 program state banks, whose
bucket flops feed the pick tree, 64 leaves of the tree with no padding,
the per-program state of ingress (3,694 flops against 3,038), and the
context and ring SRAMs with every row in use. The clk_pkt and clk_eg units, configuration included, have the same
flops as at 48. The pick loop keeps its three-cycle frame at any count.

The outline is the 56% rectangle of the 64-program netlist, cut to the die
goal of 46,100 um2 in the same way as the block's: in release 1.8, 9,994
um2 of cells and the same 15,601 um2 of SRAMs give a core of 213.138 x
213.030 um (56.37%) and a die of 214.758 x 214.650 um (46,098 um2). The floorplan is the
block's, found by the same queries: the ring row along the north edge, the
staging and context SRAMs along the south, ingress pins west, egress east
and clocks south. runs/derivative.rst gives where the units were placed and
each layout change with its figures.
