Bench of release 1.5: the four mended defects
=============================================

Release 1.5 mends four defects of the RTL of release 1.4 (f745bed) at
their causes. Each has a case in the project's testbench, added at the end
of an existing run, which fails on the released RTL in both configurations
and passes on the mended RTL. The cases were written from the interface,
the specification and ISO/IEC 13818-1, apart from the mends.

.. list-table:: Cases and their failing lines on the RTL of release 1.4
   :header-rows: 1
   :widths: 18 14 68

   * - Defect and mend
     - Run
     - Case and first failing line, released RTL
   * - A core reset while the packetizer holds a job: the job finished
       after the reset read ring words that new segments had overwritten.
       The packetizer now clears its reader and writer one clk_pkt cycle
       after it sees the reset, and the packet is lost.
     - ``full_load``
     - Program 17 alone on stream 0 at 64,000, the ring refilled at once
       after each reset. Ten core resets alone, 0 to 12 cycles after a
       slot boundary: ``ERROR: stream 0 program 17 unit 1 offset 354 cc 3:
       byte 146 (payload) is 21, expected 0b``. Ten core and egress resets
       restarting program 6 with PCR before its first packet left:
       ``ERROR: stream 0 program 6 unit 0 offset 0 cc 0: byte 182 (payload)
       is 21, expected cc``. A packet may be absent, but one that leaves
       must match its own access unit byte for byte.
   * - A job whose stream has no due left held the packetizer, and every
       other stream got null packets. Staging now drops a packet of a
       stream at rate 0 whose buffers are both full with no due of the
       stream open, from three slots after the last ``RATE`` or egress
       reset.
     - ``review_ring``
     - Stream 0 at 40,000 with 10 programs, streams 1 to 15 at 1,500 with
       38. Three egress resets of 32 cycles that leave stream 0 at 0, then
       three packetizer resets of 3 to 12 slots with ``RATE`` 0 on stream 0
       during them. Each stream may send one null packet in the 150 slots
       after a reset: ``ERROR: stream 1: 2 null packets in 150 slots after
       the egress reset, with programs ready`` (3 at 64 programs).
   * - The discontinuity bit reached one program's first PCR only, and an
       egress reset could lose it. The stamper keeps a bit for each
       program, set by a finished reload and cleared when a packet of that
       program with the bit has left whole.
     - ``pcr``
     - 32 PCR programs, two new time bases 10 us apart, then four egress
       resets 0 to 120 cycles after the time base becomes valid. The
       bench's model now holds the first PCR of each program on a new time
       base to the bit in every run, and no later PCR may carry it, so the
       run fails from its first time base on: ``ERROR: stream 7 program 7:
       PCR discontinuity bit 0, expected 1`` at 6,773 ns, 234 failed checks
       in all, of which the bench prints the first 40. Written first with
       the old rule elsewhere, the case failed by itself with ``ERROR:
       stream 4 program 20: the program's first PCR on the time base has
       no discontinuity bit`` (program 4 at 64 programs).
   * - The packet writer's rate assertion fired on legal input after a
       short ``rst_pkt_n``. The gap of the packet's last cycle is now a
       term of the property, sampled at the same edge.
     - ``pkt_resets``
     - 120 packetizer resets of 16 to 56 cycles, each followed by
       ``STC_OFFSET``, 16 PCR programs at 3,000: ``%Error:
       packet_writer.sv:256: Assertion failed ... staging beats of one
       packet took more than 16 cycles`` at 257.6 us, in both
       configurations.

The failing lines are those of the final bench on the RTL of release 1.4
(run ``so-old``, the bench of commit ddc2e86 with ``rtl/`` of ce33ed8,
block), apart from the ``pcr`` case's own line, which an earlier form of
the bench printed in both configurations. On that RTL the bench also fails
every ``IDENTITY`` reply, whose major revision reads 1.

On the mended RTL all twelve runs pass in both configurations, with
25,017 Mb/s in ``workload``; the release runs' bench checks are in
runs/signoff-18.rst and runs/signoff-19.rst. The last lines of
the four runs that gained a case changed; the other eight print what they
printed before. ``reset_sweep`` and ``resets`` count five and one fewer
program packets than before, the packets dropped at core resets.

Mutants of the discontinuity bits
---------------------------------

The release runs' draws held mutants that keep one program's bit from
clearing: mutant 94 of the block (the compare with program 47 stuck at 0)
and mutants 2 and 96 of the derivative. They survived because the time-base
cases of ``pcr`` took programs 0 to 31 only, and no run sent two PCRs of a
higher program on one time base. The ``pcr`` run now gives the block's
other programs, one or two a stream, two more time bases after the first
case. On the mended RTL the block's twelve runs pass with it ("two new time
bases under 16 PCR programs ... offset 2: 16 of 16 programs sent their
first PCR on the time base"). On a copy of the RTL in which program 47's
bit never clears, ``pcr`` fails::

    [168463.125 ns] ERROR: stream 15 program 47: PCR discontinuity bit 1, expected 0

A first form that took all 48 programs at once, three a stream, failed on
the mended RTL: at 4,000 a stream, some programs sent no PCR within the 10
us that the case allows. The release runs ``signoff-18`` and ``signoff-19``
ran the bench before this change; CI runs both configurations' mutant
draws on it.

Wall time
---------

The twelve runs took 50 s in the block's partial run and 55 s in the
derivative's (sign-off command's note), over the 40 s above which the
command notes that its gate-level and mutant runs grow slow. The extended
runs took, block and derivative: ``full_load`` 2.6 and 3.4 s, ``pcr`` 2.8 and
3.4 s, ``review_ring`` 3.0 and 4.1 s, ``pkt_resets`` 7.9 and 10.0 s. The
120 resets of ``pkt_resets`` take about 4 s; the assertion fired at about
the 67th on the released RTL.

Slowed stream
-------------

A stream whose rate is lowered, not stopped, during a packetizer reset held
the packetizer on the RTL of commit 5dc3fe7: the jobs whose dues the reset
served with null packets waited for stream 0's next due, 164 slots away at
400. ``review_ring`` now repeats its packetizer resets with ``RATE`` 400 on
stream 0 (formerly only with ``+slowed_stream``). On that RTL it fails in
both configurations::

    [124517.175 ns] packetizer reset of 7 slots, RATE 400 on stream 0 during it
    [134116.875 ns] ERROR: stream 1: 3 null packets in 150 slots after the packetizer reset, with programs ready

At 64 programs streams 1 to 10 show 3 or 4 null packets each. Dropping such
packets whenever no due of their stream is open, whatever its rate, was
tried first: the slowed case then passed, but ``pcr`` and ``reset_sweep``
lost packets of streams with rates above 0 in normal operation (``ERROR:
stream 8 program 8: continuity counter 5, expected 4``).

Commit c6de35f mends it in the egress: for 63 slots after a packetizer
reset, a rate counts toward an open due only if the stream's accumulator
carries within 8 boundaries, so the leftover packet of a slow stream is
dropped by the staging drop of the stopped stream. With it ``review_ring``
passes in both configurations, at most one null packet a stream::

    [124517.175 ns] packetizer reset of 7 slots, RATE 400 on stream 0 during it
    [134116.875 ns] streams 1 to 15: 45 program and 10 null packets in 150 slots after the packetizer reset

and the other eleven runs print the same packet, null, reply and PCR
counts as before the mend, in both configurations (bench checks of
``signoff run --only lock,design,bench`` on the RTL of commit c6de35f).

Weaknesses
----------

- The second form of the core reset case, core and egress reset together
  under load, never failed on the released RTL with seed 10. It stays as a
  check of the promise but does not reproduce that form of the defect.
- Inside the stopped-stream case stream 0's programs accept any forward
  continuity gap, since the interface now lets such packets be dropped,
  and the 120 short resets of ``pkt_resets`` accept any forward gap for
  their 16 programs. Bytes are still compared after every gap.
- The stopped-stream case uses 1,500 rather than 1,000 on the other
  streams and a window of 150 slots, and its allowance of one null packet a
  stream is the bench's own, not a figure of the documents.
- New ways to lose a packet, each shown by a continuity gap: the packet in
  hand at a core reset, even one that has read all its words and waits for
  staging; a packet of a stream at rate 0 with both buffers full and no due
  open; in the 63 slots after a packetizer reset, such a packet of a stream
  whose next due is more than 8 boundaries away; and, when rates are
  written more than three slots after ``rst_eg_n``, the leftover packets of
  streams still at 0.
- After a packetizer reset a stream whose next due is within 8 boundaries
  keeps its leftover packets, so a job of it can still hold the packetizer
  for up to about 11 slots; the window of 63 slots assumes that the
  packetizer takes the 32 jobs of the queue in that time.
- The core reset mend relies on the minimum core reset of 8 cycles: the
  reads that the old job issues in the clk_pkt cycle before the flush reach
  the SRAM while ingress is still in reset.
- While a packet with the discontinuity bit is on the port, the next packet
  of the same program is stamped without it; an egress reset that cut the
  first also loses the second, whose read has begun.
- ``tests/unit/staging_egress_tb.sv`` with ``+stc_start_ps=13000`` fails
  ("PCR flag clear with a valid time base") on the released RTL and on the
  mended one alike; the unit bench is not among the sign-off runs.
- The bench's model clears the system time count at the fourth ``clk_stc``
  edge after ``rst_stc_n`` falls, one edge before the RTL; the time base is
  lost before then, so no check reads the difference.
