Bench of release 1.4.1: any clock period
========================================

Runs ``bench-1.4.1a`` to ``bench-1.4.1d`` are the sign-off command's
partial runs on the working tree of release 1.4.1: lock, design and bench
for the block (a) and the derivative (b), then the same with coverage and
mutants (c and d). The runs at 1.111 ns were made by hand, with the bench
program that the sign-off command built in run c and with the simulator of
``tools/``. The RTL is release 1.4's throughout.

Cause and fix
-------------

The bench held the 800 MHz figures as literals: a slot of 60 ns, a sweep of
240 ns, a PCR window of 5 ns, a bound of 46 clk_pkt cycles that assumes
``clk_stc`` ticks at most 15 clk_pkt cycles apart, and more. Run at the
900 MHz grade's period it judged by the wrong windows, reported 25,018 Mb/s
for a link of 28.2 Gb/s, and, since a half period of 555.5 ps does not fit
the 1 ps time precision, simulated a clock that drifted from the edges it
predicted. These are findings S2, S3 and S5 of the design review's Speed
grade 900 section.

The bench now reads ``+period_ns`` and simulates that period with its half
period rounded down to a whole picosecond, 1.110 ns for 1.111 ns, so the
time precision, ``design.json``'s timescale and the simulator options of
``tools/`` stay at 1 ps. Every window, rate and count below comes from that
simulated period, or from the 37,037 ps of ``clk_stc``. The first note of a
run prints the periods, and the last note counts the ``clk_stc`` rises
that the bench marked as falling on a clk_core edge. A run now fails if
clk_core rises off an edge that the bench predicts, so a coarser precision
cannot pass unseen.

.. list-table:: Literals that depended on a clock
   :header-rows: 1
   :widths: 30 34 36

   * - Release 1.4
     - Release 1.4.1
     - Check it serves
   * - ``SLOT_NS = 60`` (model)
     - ``slot_ns``, 12 clk_eg cycles
     - reply wait in slots, waits of 8 to 720 slots, the reply limit of
       1,100 slots, slots of the ``full_load`` burst, leak overdue margin
   * - ``SWEEP_NS = 240.0`` (model)
     - ``sweep_ns``, 192 clk_core cycles
     - T-STD bucket bound, leak timing of ``schedule`` (three sweeps),
       packets allowed to program 0 in ``review_config``
   * - PCR window of 5.0 ns each side of departure
     - one clk_eg cycle (``eg_ns``)
     - PCR
   * - PCR judged 5.5 ns after departure
     - one clk_eg cycle and 0.4 clk_core cycle
     - PCR, with a ``clk_stc`` edge on the window's end counted first
   * - throughput over 1,024 slots of a fixed ``SLOT_NS``
     - over 1,024 slots of the simulated period, in picoseconds
     - ``FIGURE egress_mbps``
   * - floor of 25,000 Mb/s
     - 25,000 Mb/s scaled with the clock in whole MHz, then from the given
       period to the simulated one: 25,000 at 1.25 ns, 28,125 at 1.111 ns
       and 28,151 over the slots of 1.110 ns
     - workload throughput
   * - cut packet window, 60 ns before and 25 ns after a packetizer reset
     - one slot before, five clk_eg cycles after
     - packet in flight at the reset taken as lost
   * - old time base accepted for 2,000 ns after an offset's reply
     - 400 clk_eg cycles
     - PCR after ``STC_OFFSET``
   * - old time base accepted for 40 ns after a packetizer or full reset,
       and 6 ``clk_stc`` periods plus 30 ns after an stc reset
     - 8 clk_eg cycles, and 6 periods plus 6 clk_eg cycles
     - PCR after a reset
   * - ``REPLY_TO_VALID_PKT_CYCLES = 46``
     - 43 + tick spacing - 12 clk_pkt cycles, the spacing being the
       ``clk_stc`` period over clk_pkt's rounded up: 46 at 2.5 ns, 48 at
       2.22 ns
     - time base valid after the offset's reply
   * - wait of 60 clk_core cycles for the reload's tick
     - two ``clk_stc`` periods rounded up: 60 at 1.25 ns, 67 at 1.11 ns
     - time base timing
   * - inputs changed 0.3 and 0.2 ns after a clk_core edge (ten places)
     - 0.24 and 0.16 clk_core cycle
     - resets, ``div_sync`` and phase placement
   * - clock and edge detector on the given period
     - on the simulated period
     - every edge, the tie of a ``clk_stc`` rise with a clk_core edge

Literals that do not depend on a clock stay, by kind:

- Cycle counts of one clock that the RTL fixes: 12 clk_eg cycles a slot, 48
  clk_core edges a slot, the due, rate and port lags in clk_core edges, 43
  clk_pkt cycles from a tick to a valid time base, 24 clk_core cycles to the
  earliest reply, reset lengths in cycles, 13 ring reads in 48 cycles, the
  sender's credit delay of 400 cycles, the status pulse offsets.
- ``clk_stc`` figures: its period of 37.037 ns and half periods of 18.518
  and 18.519 ns, the start phase drawn below 37,037 ps, 8 ``clk_stc``
  cycles of reset, the 340 ns for which power-up holds ``rst_stc_n`` low,
  the 270 MHz toggle of ``clk_stc`` in test mode, the 22 us waits around a
  wrap 300 ticks ahead, and the PTS lead of 2 s.
- Bytes, bits, programs, rates and bucket sizes.
- Run lengths and settle times in nanoseconds (100 ns to 42 us), limits on
  waits that end a hung condition with a message (3 to 200 us) and each
  run's watchdog. At any period shorter than 1.25 ns each covers more slots
  than at 1.25 ns. A period longer than 1.25 ns would need them scaled.

At 1.25 ns
----------

Every run of both configurations gives the verdict, figure and notes of
release 1.4 (logs of release 1.4's sign-off bench, compared line by line).
Each of the 24 logs differs in two lines and nowhere else, besides the
simulator's own closing lines of wall time:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Release 1.4
     - Release 1.4.1
   * - ``run pcr, seed 2, clk_core 1.250 ns, clk_stc phase 4.105 ns``
     - ``run pcr, seed 2, clk_core 1.250 ns for 1.250 ns given, clk_pkt
       2.500 ns, clk_eg 5.000 ns, slot 60.000 ns, sweep 240.000 ns, clk_stc
       phase 4.105 ns``
   * - ``754 program packets, 0 null packets, 22 replies, 138 PCRs checked,
       18 left out``
     - the same, then ``2 clk_stc rises on a clk_core edge, the last at
       edge 42862``

The first line is the new period note. The last line gains the count of
marked rises, which at 1.25 ns is 1 to 10 a run, since the two clocks meet
on a picosecond once in 1,250 ``clk_stc`` periods. The rises were marked in
release 1.4 as well, unprinted. ``FIGURE egress_mbps`` stays 25,017 in both
configurations.

The sign-off command gave 31.8 s of RTL simulation for the block's 12 runs
and 31.7 s for the derivative's, against 36.2 and 44.0 s in release 1.4's
runs and 34.4 s for the unchanged bench on the same machine before the
change.

At 1.111 ns
-----------

.. list-table:: Release 1.4's RTL at 1.111 ns, the sign-off Verilator build
   :header-rows: 1

   * - Run
     - Result
     - PCRs outside the window, worst
   * - ``workload``
     - pass, ``FIGURE egress_mbps 28173``
     - none
   * - ``pcr``
     - fail
     - 2, 5.011 ns ahead
   * - ``resets``
     - fail
     - 4, 5.929 ns ahead
   * - ``reset_sweep``
     - fail
     - 39, 5.951 ns ahead
   * - ``pkt_resets``
     - fail
     - 15, 5.903 ns ahead
   * - ``full_load``
     - fail
     - 3, 5.618 ns ahead
   * - ``protocol``
     - fail
     - 4, 5.795 ns ahead
   * - ``test_mode``
     - fail
     - 2, 5.808 ns ahead
   * - ``review_ring``, ``review_au``, ``review_config``, ``schedule``
     - pass
     - none

Every error is a PCR ahead of departure, or the discontinuity bit of the
PCR after one (two cases). The ``pcr`` run fails with::

    [22251.615 ns] ERROR: stream 13 program 13: PCR flags 10 field fffffffffeb2 (value 2576980377478) departing at 22202.775 ns, time base   valid, system time within 4.440 ns: 2576980377477, PCR 5.011 ns ahead of departure
    [29178.015 ns] ERROR: stream 15 program 15: PCR flags 10 field 000000007e41 (value 65) departing at 29129.175 ns, time base   valid, system time within 4.440 ns: 64, PCR 4.530 ns ahead of departure

The old window of 5 ns would have passed the second. The cause is the PCR
stamper's arithmetic. It derives its age threshold from a clk_pkt period
fixed at 2,500 ps: ``ceil(37,037 / 2,500) - 11 = 4``, where 11 is the lead
from the tick to departure in clk_pkt cycles. At 2,220 ps the next tick
comes 16.7 cycles after the last, so the threshold belongs at 6. With 4,
a PCR loaded at tick age 4 departs 14 cycles (31.1 ns) plus the tick's
arrival delay of 0 to 2.2 ns after the tick, yet carries the next tick's
count, which begins at 37.04 ns. The PCR is 3.7 to 6.0 ns ahead, and
outside the window of 4.44 ns when the arrival delay is under 1.5 ns. A
scratch copy of the RTL with the stamper's clk_pkt period set to 2,222 ps
passes all 12 runs at 1.111 ns in the simulator of ``tools/``, with every PCR
at most 1.511 ns ahead, so the bench finds nothing else at this period. The
failure stays as the speed grade's first failing case.

The workload's 1,022 program packets over 1,024 slots of 53.28 ns give
28,173 Mb/s against the floor of 28,151, and one packet fewer would give
28,145 and fail. The ``review_au`` run, whose ``clk_stc`` phase lines its
rises up with clk_core edges, ends with::

    [154820.045 ns] 2180 program packets, 281 null packets, 18 replies, 0 PCRs checked, 0 left out, 139 clk_stc rises on a clk_core edge, the last at edge 139114

With the 1.111 ns clock of release 1.4 the detector drifted within a few
dozen cycles. Runs of ``pcr`` with seeds 1 to 80 on the scratch copy put
the time base at most 52 clk_core cycles after the offset's reply, against
the bound of 96 (48 clk_pkt cycles), so no run came near the case of
finding S3.

Planted fault
-------------

``tests/faults/egress_late_departure.patch`` adds a register stage to the
egress port, so every packet leaves one clk_eg cycle later than the
stamper predicts. ``make bench-pcr-case`` applies it to a copy of the RTL
under ``build/checks/pcr_case`` and runs ``pcr`` at 1.111 ns in the
simulator of ``tools/``. It passes only on a failed run with a PCR behind
departure, because the stamper's own errors at 1.111 ns are all ahead. It
fails::

    [61646.545 ns] PCR errors from 0.000 ns behind departure to 1.496 ns ahead of it
    BENCH PASS
    Error: no PCR behind departure failed the run, log in build/checks/pcr_case/pcr.log

The check accepts a PCR that equals the system time at some instant within
one clk_eg cycle of departure, and a PCR stamped for an edge one clk_eg
cycle earlier always does. At 1.111 ns the delay also takes the stamper's
early PCRs back into the window, so the worst error is 1.496 ns ahead and
none is behind. The old window of 5 ns passes it as well. Scratch copies
with more stages show where the check starts to see the fault:

.. list-table:: ``pcr`` run, worst PCR error with the departure delayed
   :header-rows: 1

   * - Delay
     - At 1.25 ns
     - At 1.111 ns, release 1.4's stamper
     - At 1.111 ns, stamper at 2,222 ps
   * - none
     - 1.526 ns ahead, pass
     - 5.751 ns ahead, fail
     - 1.422 ns ahead, pass
   * - one clk_eg cycle
     - 2.780 ns behind, pass
     - 1.496 ns ahead, pass
     - 2.870 ns behind, pass
   * - two cycles
     - 7.750 ns behind, fail
     - 2.907 ns behind, pass
     - not run
   * - three cycles
     - 12.783 ns behind, fail
     - 7.347 ns behind, fail
     - not run

These figures are from the simulator of ``tools/``, whose ``pcr`` run at
1.111 ns finds 8 PCRs outside the window where the Verilator build finds 2.
The two simulators order some events of one time step differently, which
changes the random draws after the first offset, at 1.25 ns as well and with
release 1.4's bench alike. The target stays in as a miss until the fault is
one that the requirement's window can show.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Lines, branches
     - Mutants caught
   * - ``bench-1.4.1c``, block
     - ``SIGNOFF PARTIAL tsmux``, 5 passed
     - 99.3%, 98.8%
     - 29 of 30, 19 of 20 in control logic
   * - ``bench-1.4.1d``, derivative
     - ``SIGNOFF PARTIAL tsmux_p64``, 5 passed
     - 99.1%, 98.6%
     - 29 of 30, 19 of 20 in control logic

The survivors are the two known ones, 15 and 106. The derivative's first
attempt of run d, on a machine with a load average of about 16, drew another
mutant 31, program 59's state bit 47 (its enable) stuck at 1, which survived
every run (28 of 30), and its analysis log was left empty. The repeat drew
release 1.4's mutant 31 (``read_buffer_q`` stuck at 0), which the bench
catches. The block's draw also differs from release 1.4's in one mutant,
and both are caught. In the four-state simulator of ``tools/`` the enable
mutant fails the same 8 runs with the same errors under release 1.4's bench
and this one (``ing_space is unknown``, from the state of a program that is
enabled but never written), so its survival does not come from the change.
In the Verilator build, which starts from random values, no run sees
program 59 of the derivative taken as enabled.

Hand-made reset mutants
-----------------------

Three hand-made mutants of the release 1.4 fix were still open after run
``bench-1.4c``. The ``resets`` run now ends with two more cases, which
follow the interface document (Power-up and resets, Commands, Streams and
slots). The RTL is unchanged.

- Rates during an egress reset. ``rst_eg_n`` is held low for 32 clk_core
  cycles, and ``RATE`` commands for streams 0 to 14 are taken in the last
  cycles of the reset, which is released two edges after the first packet's
  last beat. ``RATE`` 32,768 on stream 15 is taken in the first cycle after
  the reset. The 15 rates must be replied to as accepted and then lost, so
  no other stream may send, and every due of stream 15 must leave in the
  clk_eg cycle that the documented ``RATE`` timing gives.
- Misaligned bit at a core reset. A ``div_sync`` pulse in a misaligned phase
  sets the bit, a core reset alone of 8 cycles follows, and the next
  ``STATUS`` must report the bit clear.

The new cases add about 1.3 us to the run (182.5 us in place of 181.2 us).


``rate_dirty_q`` without its egress reset (G). The commands taken during the
reset stay marked, and after it the controller sends them to the egress one
a clk_eg cycle, lowest first, with the cleared value 0. That changes no rate,
but it holds back a ``RATE`` written just after the reset. In the two-state
run from random start 1, 10 of the 15 were still marked when the reset
ended. Stream 15 reached the egress 9 clk_eg cycles late, past its first
slot boundary, and each of its dues left one slot late. Every two-state run
from random starts 1, 2 and 3 failed with::

    [182386.875 ns] ERROR: stream 15: due of the boundary at cycle 145086 should leave at cycle 145234, stream 15 left at cycle 145282

In four-state simulation the mutant cannot be caught by a wrong value.
The register is unknown from power-up and stays so, because
``~rate_dirty_q + 1`` is all X while any bit is X, so each clk_eg cycle turns
the set bits back to X. The egress never takes a rate, no transport packet
leaves in any of the 12 runs, and all 12 fail. The new case fails there too
(162 failed checks, against 160 with the bench before the change, with stream 15 showing 0 departures), but
its lines come after the bench's first 40 printed errors.

``misaligned_q`` without its core reset (I). The four-state run failed with
the X line from before and then the new line::

    [6123.125 ns] ERROR: misaligned bit x before any div_sync pulse outside reset
    [182445.625 ns] ERROR: misaligned bit 1 after a core reset alone, expected 0

Each two-state run from random starts 1, 2 and 3 failed with the same new
line. Random start 2 also left the bit at 1 before any pulse,
which the old check reported as ``misaligned bit 1 before any div_sync pulse
outside reset``.

``rate_valid_q`` without its egress reset (H). This mutant still survives, and
no legal test can catch it. ``rate_valid_q`` is loaded only in an eg_last
cycle, which ends at a clk_eg edge, and the egress reset comes from a clk_eg
register, so it never rises at the start of an eg_last cycle.
``rate_dirty_q`` is cleared in the first cycle of the reset, so within the
reset the mutant loads the valid bit with 0, as the reset does. The stream
and value keep their old contents in place of 0, but the egress reads them
only with the valid bit. A difference needs test mode (where clk_eg rises at
every clk_core edge) and an egress reset of only a few cycles, below the
minimum of 8.

The mutant is now in the mutant proof list as ``hand-rate-valid``. A
harness (``scripts/config_ctrl_proof.sv``) gives the configuration
controller the phase with any reload and an egress reset that changes only
where the phase wraps from 3 to 0, and compares the rate launch's stream and
value only while its valid bit is high. ``make mutant-proofs`` proves it
equivalent in 23 s for the block and 16 s for the derivative. With the
reset free to change at any clk_core edge the miter shows a difference
after 3 cycles, and without the valid mask after 5, so both rules carry the
proof. The proof starts from every register at 0, as the list's other
miters do, and covers the unit's ports, not the whole block.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - Four-state, now
     - Two-state from random starts, now
   * - G, ``rate_dirty_q`` without egress reset
     - caught only by its X
     - caught only by its X
     - caught by the new case, 3 of 3
   * - I, ``misaligned_q`` without core reset
     - caught only by its X
     - caught by the new case
     - caught by the new case, 3 of 3
   * - H, ``rate_valid_q`` without egress reset
     - survives
     - survives, proved equivalent
     - survives, 3 of 3 runs pass

The other seven hand-made mutants were run again through all 12 runs in
four-state simulation, and every one is still caught. Both ``misaligned_clear``
mutants fail ``resets`` and ``full_load``. ``rate_q`` without its egress reset
fails all 12 runs. The clear-first mutant and the three with ``rst`` added
back fail ``resets``. With no mutant, all 12 runs pass in four-state
simulation in both configurations, and the block's ``resets`` run passes
from random two-state starts 1, 2 and 3.


Runs ``mut-a`` (block) and ``mut-b`` (derivative), ``--only lock,design,bench,mutants,coverage`` on the release 1.4 bench with the two cases added, passed every selected check. These figures are from their reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tsmux`` (``mut-a``)
     - ``tsmux_p64`` (``mut-b``)
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Time of the 12 runs (``rtl_simulation_s``)
     - 32.8 s
     - 36.2 s
   * - Time of the ``resets`` run
     - 2.7 s
     - 3.8 s
   * - Lines covered
     - 99.29%
     - 99.13%
   * - Branches covered
     - 98.81%
     - 98.64%
   * - Mutants caught
     - 29 of 30
     - 29 of 30
   * - Control mutants caught
     - 19 of 20
     - 19 of 20

::

    SIGNOFF PARTIAL tsmux (not signed off): 5 passed; not run: gatesim, size, equiv, ...
    SIGNOFF PARTIAL tsmux_p64 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The survivors are the two known ones, 15 (``pes_header``) and 106
(``pcr_stamper``). The bench times are within the 40 s budget, and the
machine was shared with other jobs.

With the period changes and these cases together (commit d3b5ce3), run
``bench-1.4.1e`` (block: lock, design, bench, coverage and mutants) passed
with 12 of 12 runs in 33.1 s, lines 99.3% and branches 98.8%, and 29 of 30
mutants and 19 of 20 in the control logic caught, and run ``bench-1.4.1f``
(derivative: design and bench) with 12 of 12 runs in 40.4 s, just over
the 40 s above which the sign-off command notes that its gate-level and
mutant runs grow slow, on a machine that also ran a sign-off. Their logs
differ from release 1.4's in the two lines above, and the ``resets`` run
in the new cases' lines and in its closing counts (1,760 null packets and
102 replies, against 1,752 and 98).

Not changed or not checked
--------------------------

- ``make bench-pcr-case`` fails, as above.
- Release 1.4's stamper fails at 1.111 ns, as above.
- The run lengths in nanoseconds hold for periods up to 1.25 ns only.
- ``BENCH_OPTIONS`` and ``design.json``'s timescale keep 1 ps.
- Runs ``bench-1.4.1a`` to ``bench-1.4.1d`` and the runs at 1.111 ns were
  made before the two reset cases joined the ``resets`` run.
- The ``rate_dirty_q`` case catches its mutant with a margin of one clk_eg
  cycle: it needs at least 10 of the 15 lost commands still marked when
  the reset ends, and with 9 the mutant passes. It caught the mutant from
  all six two-state starts tried.
- In four-state simulation the ``rate_dirty_q`` mutant stays unknown from
  power-up, so it is caught there only through that unknown, and the new
  case's lines come after the bench's first 40 printed errors.
- In the derivative no run notices program 59 taken as enabled (the enable
  mutant drawn in the first attempt of run d).
