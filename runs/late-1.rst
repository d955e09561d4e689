Late streams after resets: catch-up in free slots
=================================================

On the RTL of release 1.6 (commit 0042923) a due that is served with a null
packet while a job of its stream that the stream does not owe is still on
its way leaves that job's packet late. Staging keeps it and the egress
serves it at the stream's next due, so the stream stays one due late for
as long as its programs keep up with its rate. The next packet of such a
stream finds both staging buffers full, and the packet writer holds it at
beat 0 until a due of the stream has been decided. When that due waits in
the due queue behind a boundary of fifteen slow dues, the jobs of the slow
streams wait behind it, and their dues are served with null packets. A
stream whose rate is then set to 0 drops its late packets beyond the two
buffers as full.

The bench holds three cases of this: an egress reset that leaves a busy
stream late while fifteen slow streams fall due together (end of
``review_ring``), a long packetizer reset with a busy stream (end of
``pkt_resets``), and eight packetizer resets of a stream whose rate is set
to 0 during each (end of ``review_ring``). The run ``late_streams`` holds
the same three alone, for ``make bench-late-case``.

The mend sends a late packet in a free slot, one in which no due is served
and no reply leaves. With no due waiting, a stream's undecided dues are
those of the last two boundaries, so a stream that has a packet staged and
more jobs counted than those dues holds a late packet, or one that an
egress reset left. A stream that owes, or whose rate has not been written
since the egress reset, is skipped. A packet that finds both buffers full
waits while its stream holds a staged packet and has a rate written.

Forms built
-----------

Four forms were run in the four-state simulator. The cases were first run
alone with seed 1, then in the twelve bench runs with their own seeds.

.. list-table::
   :header-rows: 1

   * - RTL
     - Late test at a free decision
     - Egress reset case, 48 / 64
     - Packetizer reset case, 48 / 64
     - Starting utilization, block / derivative
   * - 0042923
     - none
     - fail (13 slow nulls) / fail (13)
     - fail (2) / fail (12)
     - 56.46% / 56.39%
   * - 860c73f
     - more staged packets than open dues, the packet being read counted
     - fail (13) / fail (13)
     - fail (2) / fail (12)
     - 56.46% / 56.39%
   * - 362dc79
     - as 860c73f, or job count above open dues
     - pass / pass
     - pass / fail (2)
     - 56.56% (fails) / 56.43%
   * - 1434188
     - job count above the dues of the last two boundaries
     - pass / pass
     - pass / pass
     - 56.47% / 56.43%

The first form never caught the busy stream up. A trace of its decisions
in the egress reset case shows stream 15 at a job count of 5 (2 or 3 before
the reset) at every decision for the 119 slots after the reset: the stream
is three packets late, staging holds two, so its staged packets never
outnumber its open dues. The second form caught it up, but in the
packetizer reset case at 64 programs stream 8 stayed one packet late: at
every free decision of the 58 slots before the slow boundary it had dues
at both of the last two boundaries and a packet being read, with a job
count of 3. The packet being read had already left the count when it was
decided, so counting it as open hid the late packet. Commit 1434188 drops
it, and with it the staged-packet test and staging's both-full flags,
which brings the block back inside the utilization band.

On 1434188 the three cases pass in both configurations, at the ends of the
bench runs and alone in ``late_streams`` with seeds 1 and 3 at 64 programs
and 1 and 2 at 48, and the twelve bench runs pass. On 0042923 the same
bench fails ``review_ring`` and ``pkt_resets`` in both configurations::

    ERROR: late busy stream: stream 0 served 1 dues with null packets after the reset while its programs have data, the last 120 slots after it
    ERROR: late busy stream: stream 0 served 1 dues with null packets after the reset while its programs have data, the last 71 slots after it
    ERROR: stopped late stream, reset 7: stream 13 lost 10 packets, at most 2 staged, 5 for its dues in the reset and one being built on one stream

The stopped-stream case fails on 0042923 only at 64 programs, and only in
some seeds (1 and 3 of four tried); at 48 programs it passes there.

Function checks
---------------

``make function`` (the sign-off command's lock, design, bench, mutant and
coverage checks, 6 threads) on 1434188 with the cases in the bench, in a
checkout without the specification's locked limits beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - Block
     - Derivative
   * - Bench
     - 16 of 16, runs 80 s in all
     - 16 of 16, runs 86 s in all
   * - Lines, branches
     - 99.1%, 98.3%
     - 99.0%, 98.1%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - Survivors
     - 15 (PES padding, proved equivalent)
     - 15, and 91: ``offset_valid`` stuck at 0 in the PCR stamper's reload

Survivor 91 of the derivative's draw lies in the PCR stamper, which this
change does not touch, and no better test for it has been written yet.
Among the lines not covered are the owed count's rise for jobs issued
during an egress reset (egress, three lines).

Not run
-------

No layout was made of 1434188, and no gate-level run, equivalence check or
whole sign-off; the figures of the release stay those of fresh-6 at
0042923. The stopped-stream case was not made to fail at 48 programs.
