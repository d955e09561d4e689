Late streams at a high load, and jobs lost after their release
===============================================================

On the RTL of release 1.7 (commit 0909059, major revision 4) a late
stream's packets leave only in free slots. At a high load two defects
remain:

- After ``rst_eg_n`` a busy stream with fewer programs than its rate needs
  stays late. Its two staging buffers hold late packets, so each of its
  next packets reaches the packet writer with no buffer free and waits at
  beat 0 until the stream's next due or a free slot. The packetizer takes
  jobs in order, so the jobs of every other stream wait behind it and miss
  their dues. The lower streams that these waits make late take every free
  slot, so the busy stream never gets back.
- A job whose packet ``rst_pkt_n`` loses after the packetizer released it
  stays in the egress's job count until ``rst_core_n``. After the reset
  its stream looks late at every free decision, sends the packet staged
  for its next due in a free slot ahead of that due, and serves the due
  with a null packet.

The mend (commit d015c85) changes the egress, the scheduler and the
packetizer's release:

- The egress keeps each stream's open dues, fallen and not yet taken from
  the due queue, in a count of 5 bits. A stream whose job count exceeds
  its open dues, and that owes nothing, holds the packet of a due already
  served. Its next carry goes to the scheduler masked, so no job is picked
  for that due and the late packet serves it. A late stream then never has
  more than one packet on its way for each open due, and gets back at its
  next due however few slots are free. Free slots still carry late
  packets, judged against the same count.
- The release carries the job's stream. The scheduler reports each
  release to the egress at the next ``eg_last`` load, beside the issued
  streams, and the egress counts, for each stream, the released jobs whose
  packets are not yet sent or dropped. When clk_pkt enters reset that
  count comes off the job count, and so does each release reported during
  the reset.

The released-job registers join the core-to-egress multicycle group of
``constraints/func.sdc``, and an assertion holds them stable outside the
``eg_last`` load. The identity word reads major revision 5.

A first form of the released count went below 0 on a packet that a core
reset left in staging: the packet was sent with the job count already at 0,
so the job count stayed at 0 but the released count fell to -1. At the next
packetizer reset stream 0 kept a job count of 1 with nothing on its way and
was never picked again (``resets``: "drain: program 0 still holds 2 access
units"). The committed form leaves the released count unchanged whenever
the job count stops at 0 or 63, and the twelve bench runs and
``late_streams`` then pass in both configurations.

Bench cases
-----------

Two cases stand at the ends of ``review_ring`` (an egress reset beside two
busy streams) and ``pkt_resets`` (six packetizer resets that lose jobs
after their release), and alone in the run ``late_dues`` (``make
bench-late-dues-case``, at 48 and 64 programs). doc/verification.rst gives
their inputs and checks. Each judges every departure at the port as a due
or a free slot.

.. list-table:: ``late_dues``, seed 1, four-state simulator
   :header-rows: 1

   * - RTL
     - 48 programs
     - 64 programs
   * - 0909059 (release 1.7)
     - fail, 22 errors
     - fail, 26 errors
   * - d015c85 (mend)
     - pass
     - pass

The old RTL fails with, among others::

    ERROR: two busy streams, after the reset: stream 1, whose programs keep up, served 12 of its dues with null packets after the losses that the reset table allows (0 allowed) and sent 15 of its packets late in free slots; the first such due left 42 slots after the reset
    ERROR: lost jobs, reset 2: stream 12, whose programs keep up, served 91 of its dues with null packets after the losses that the reset table allows (0 allowed) and sent 102 of its packets late in free slots; the first such due left 100 slots after the reset

Ten of the fourteen slow streams miss a due at the first slow boundary
after the egress reset at 48 programs, and all fourteen at 64. On the old
RTL ``review_ring`` and ``pkt_resets`` fail only on the new cases, and
seeds 2 to 8 of ``late_dues`` fail the same way. On the mend every run of
the bench list, ``late_streams`` and ``late_dues`` (seeds 1 to 8) passes
at 48 and 64 programs.

Utilization
-----------

The mend adds the open-due and released counts, the masked carries and
the release report, 170 flops in all. With the
core held four rows inside the die, the floorplan check failed::

    FAIL  utilization: starting utilization 56.73% (24222 um2 in 42696 um2), target 56% within 0.5 points

The core now stands three rows inside the die (0.81 um), which gives the
block a core of 207.252 x 207.090 um and the derivative one of 213.138 x
213.030 um under the same die goals::

    PASS  utilization: starting utilization 56.43% (24222 um2 in 42920 um2), target 56% within 0.5 points
    PASS  utilization: starting utilization 56.37% (25595 um2 in 45405 um2), target 56% within 0.5 points

Weaknesses and what was not run
-------------------------------

- A stream is held from picks while its job count exceeds its open dues,
  so a job counted whose packet never comes would keep a slow stream from
  its picks until ``rst_core_n``. No bench run shows such a job; the counts
  rest on the release report, the drop pulses and the clamp at 0 above.
- The released count's range of -7 to 6 is held by an assertion, not
  proved. The bench list, late_streams and late_dues reached -2 and +2
  at 48 and 64 programs.
- The cases' allowances after each reset are the bench's own, reasoned
  from the reset table (doc/verification.rst).
- The layouts of the mend are recorded in runs/fresh-8.rst, and their
  whole sign-off in the sign-off records of release 1.8.
