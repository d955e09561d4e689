Owed packets: forms of the mend, bench and starting utilization
===============================================================

Release 1.6 as of commit 6d83fa6 kept a packet in staging only while its
stream had more open dues than staged packets, and closed a due when it was
served with a null packet. So a packet late for its due after a reset was
dropped, a packet left in staging by a reset took a busy stream's next due
while that due's own packet was kept, and for three slots after every
``RATE`` every stream showed three open dues, so a leftover of a stopped
stream held the packet writer while ``RATE`` commands kept arriving. Three
bench cases reproduce each (commit efe551e): a packetizer reset under full
load at the end of ``pkt_resets``, a busy stream with fifteen slow ones
through an egress reset and through a packetizer reset, and ``RATE``
commands after an egress reset with stream 13 left at 0, both at the end of
``review_ring``. Run alone, each fails on 6d83fa6 in both configurations.

The mend makes a stream owe packets for the dues and jobs that a reset
takes, drops the next packets of a stream that owes without waiting, and
keeps a packet that is only late. Four forms were built. Each line below is
the whole bench (``signoff run --only lock,design,bench``, 4 threads) and
``make check-utilization`` of both configurations on the form's RTL; the
check holds 56% within 0.5 points with the die at its goal.

.. list-table:: Forms of the mend
   :header-rows: 1
   :widths: 14 46 20 20

   * - RTL
     - Owed count and waiting rule
     - Bench, block and derivative
     - Starting utilization, block and derivative
   * - d3d635f
     - smaller of jobs not sent and cleared dues, added in four bits; per-stream count of queued dues; registered flags
     - 16 of 16 (block; derivative run by the bench's author)
     - 56.72% (fails), not built
   * - 8345e48
     - count of jobs whose dues were not served, taken at the reset; wait while that count is above 0
     - 15 of 16 each: ``review_ring``, stream 0 at 40,000, five slow streams get one null packet each
     - 56.32%, 56.25%
   * - none (working copy)
     - count of jobs not sent, with a due served in a packetizer reset moved to the owed count; wait while a due has fallen
     - 14 of 16 each: ``reset_sweep`` and ``review_ring``
     - 56.32%, 56.28%
   * - 0042923
     - count of jobs whose packets are still to come, kept through the egress reset; owed whole where the reset clears two or more dues, one where it clears one; wait while a due has fallen
     - 16 of 16 each, 190 s and 191 s
     - 56.46%, 56.39%

The form of 8345e48 counted a job off at every due served, so a due with no
job took off the job of a later due, and a packet late for its due was never
owed. The busy stream of ``review_ring`` kept two extra packets in staging,
each of its later jobs waited in the packet writer for a buffer, and five
slow streams missed their first due after the egress reset. A trace of the
job count in the four-state simulator showed it at 2 with five packets of
the stream still to come.

In the working-copy form a packet that a packetizer reset lost after the
packetizer had released its job stayed counted, so an egress reset later
owed it, and a slow stream lost a packet that its own due had been given:
``reset_sweep`` found program 13 two packets short after the egress reset.
Commit 0042923 owes the whole count only where the reset clears two or
more dues of the stream, as a busy stream has, and one packet where it
clears one. Other working-copy forms, not kept, took the staged packets
that a packetizer reset loses off the count at their dues. A trace of one
showed the core issuing such jobs again after ``rst_pkt_n``: 31 packets
reached staging for 25 jobs issued in the case after one packetizer reset,
so the count fell short, and those forms were dropped.

Not run on 0042923 by this record: the mutant and coverage draws, the gate
level runs and the layouts, which the sign-off runs of the release take up.
Only the block's ``review_ring`` and ``reset_sweep`` runs were traced.
