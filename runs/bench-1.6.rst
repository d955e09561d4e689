Bench of release 1.6: leftover jobs after a reset
=================================================

Release 1.5 let a job whose due a reset had cleared wait in the packet
writer for its stream's next due, however far, while the jobs of every
other stream waited behind it. Release 1.6 (RTL of commit 72081a0, and of
commit 6d83fa6 with a smaller count of the same value) counts each
stream's open dues in the egress, and staging keeps a packet only while
its stream has more open dues than staged packets. A packet without a due
of its own is dropped as it reaches staging.

Cases
-----

``review_ring`` gains six egress resets at the end of its stopped-stream
cases (commit 64103cb). Streams 1 to 15 are slowed to 1,000, whose first due
after a reset comes 66 boundaries later, after the packetizer has taken
every job left in its queue. Stream 0, at 40,000 with programs 0 to 9, is
written back after each 32-cycle ``rst_eg_n`` at 144, 1, 2,048 and 8,192,
once at its own 40,000 and then lowered to 144 by ``RATE``. In the 150
slots after each, streams 1 to 15 must serve every due with no null packet
(one a stream after the lowering ``RATE``).

.. list-table:: Streams 1 to 15 in the 150 slots after each case, block, seed 6
   :header-rows: 1

   * - Stream 0 after the reset
     - RTL of release 1.5 (7598595)
     - RTL of release 1.6 (72081a0)
   * - 144
     - 8 program, 22 null packets: fails
     - 30 program, 0 null
   * - 1
     - 30 program, 0 null: passes
     - 30 program, 0 null
   * - 2,048
     - 19 program, 11 null: fails
     - 30 program, 0 null
   * - 8,192
     - 14 program, 16 null: fails
     - 30 program, 0 null
   * - 40,000
     - 27 program, 3 null: fails
     - 30 program, 0 null
   * - 40,000, then ``RATE`` 144
     - 2 program, 28 null: fails
     - 30 program, 0 null

The first failing line on release 1.5 (block)::

    [174256.875 ns] ERROR: stream 1: 1 null packets in 150 slots after the egress reset, stream 0 at 144, with programs ready

The derivative on release 1.5 (partial run ``oldd``) fails the same five
cases (10, 30, 18, 13, 28 and 2 program packets), first with::

    [176241.875 ns] ERROR: stream 1: 1 null packets in 150 slots after the egress reset, stream 0 at 144, with programs ready

On release 1.6 all twelve runs pass in both configurations (partial runs
``t5b`` and ``t5d``, ``signoff run --only lock,design,bench`` on commit
64103cb): 16 of 16 items each, 25,017 Mb/s in ``workload``, the twelve runs
taking 52 s in the block and 66 s in the derivative. The derivative's
``review_ring`` prints the same counts as the block's (30 program, 0 null
after each case).

Leftover allowance
------------------

The drop rule loses the packets of jobs whose dues a reset cleared or
served with null packets, or, for a packet already staged when its due was
lost, the packet of the next job of its stream. The bench had allowed one
spare loss after ``rst_eg_n``, and ``pcr`` (seed 2) and ``reset_sweep``
(seed 1) failed on continuity gaps of streams 8 to 15 after their third
egress reset. Commit 08fc7c8 gives every program live at an egress or
packetizer reset an allowance once both domains are out of reset: its
stream's rate times 19 boundaries (three slots of lag and the 16 entries of
the due queue) over 65,536, plus one, and after ``rst_pkt_n`` also the dues
of the reset and of the 64 slots after it. The allowance ends with the
program's first packet that leaves as its stream's third after that
window. Gaps stay forward, and every packet that leaves is compared byte
for byte. With the allowance removed, ``pcr`` fails again with ``[127978.125
ns] ERROR: stream 8 program 8: continuity counter 5, expected 4``; a packet
dropped on purpose 150 slots after the last egress reset of ``pcr`` fails
with ``[145763.125 ns] ERROR: stream 15 program 31: continuity counter 6,
expected 5`` (both on the first form of the mend, commit fa18c3e, block).
The model's ``IDENTITY`` word expects major revision 3 (commit 76fd7f8).

A smaller count of the same value
--------------------------------

The count of commit 72081a0 added each stream's bits over the two waiting
stages, the 16 entries of the due queue and the three stages of a served
due, and with the core cut to the die goal the block started at 56.62%
against the 56% (within 0.5%) of the floorplan check. Commit 6d83fa6 keeps
the waiting and queued dues as a five-bit count for each stream, raised
when a due falls and lowered when the queue serves one, and adds the three
stages as before. The block starts at 56.33%.

- A scratch copy of commit 6d83fa6 (not committed) kept the former count
  beside the new one and stopped the run at the first cycle in which they
  differed. It ran the twelve bench runs of both configurations through
  the sign-off command's bench check: every run passed and compared every
  clk_eg cycle out of reset, 480,960 in the block and 485,026 in the
  derivative, with no difference.
- The bench check of ``make function`` on commit 6d83fa6 (block, 16 of 16
  items) gave logs that differ from those of commit 25bad58 (RTL of
  72081a0) only in their paths and wall-clock times, in all twelve runs.

Forms of the mend that were dropped
-----------------------------------

- A due open only while a due of the stream waited or was being sent
  (commit fa18c3e): the low-rate cases passed, but with stream 0 given back
  40,000 its staged leftovers took its new dues, every new job of it waited
  for the next, and stream 15 sent 2 null packets in 150 slots.
- Three open dues needed before a packet waits for a full buffer (commit
  cbe7dae): every case passed in the block, but a stream that had staged
  leftovers kept them and dropped a later packet whenever two of its dues
  were open at once, at any time after the reset; ``full_load`` failed
  where a program started again after a core reset lost its first packet
  to the old program's leftovers.

Weaknesses
----------

- On release 1.5 the case at rate 1 passes in both configurations, so it
  does not show the defect.
- The allowance is reasoned, not proved: the 64 slots come from the time
  the packetizer needs for the 32 jobs of its queue and the 19 boundaries
  from the queue sizes. A loss after the window is seen only when the
  program sends its closing packet, and in ``reset_sweep`` the allowances of
  resets 13 to 42 slots apart add up to 20 packets at 3,072; a gap of 16 or
  more would alias on the 4-bit continuity counter. The rates that the
  allowance uses are those the bench has queued, not those the egress has
  applied.
- A packet that is late for its due (an underrun) is now kept as a leftover
  and costs the stream its next packet. No run of the bench underruns in
  normal operation, so no run shows it.
- The twelve runs take 52 s and 66 s, over the 40 s above which the
  sign-off command notes that its gate-level and mutant runs grow slow.
