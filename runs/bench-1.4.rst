Bench cases of defects D1 and D2
================================

The bench's ``resets`` run gained directed cases for the two defects of
release 1.3 that metal revision 1 fixes (doc/verification.rst). They were
written from the interface document and run on release 1.3's RTL first,
then on the fixed RTL.

- D2: misaligned ``div_sync`` pulses swept from 4 clk_core cycles before to
  7 after the edge that takes a ``STATUS`` beat, in each of the three
  misaligned phases, with a second ``STATUS`` after each. Exactly one of the
  two replies must report the pulse, the one that the model names.
- D1: 16 streams at 4,000 and a core reset alone, then ``RATE`` 5,409 on
  stream 5 (rejected, it fits only if the kept rates are forgotten), 4,900
  (accepted) and 4,509 on stream 6 (rejected), with every stream's packets
  counted over 256 slots. Then the failing case of the review: 16 streams at
  4,088, a core reset alone of 8 cycles and ``RATE`` 8,176 on stream 0,
  which must be rejected with status bit 2. Egress resets alone, egress
  resets while ``RATE`` commands travel to the egress, and core resets as
  the replies to 16 ``RATE`` commands leave follow.

On release 1.3's RTL (run ``bench-1.4a``, the simulator of tools/, both
configurations gave the same lines) the run failed, and every other run
passed::

    [49906.875 ns] ERROR: div_sync pulse in phase 3 sampled 2 cycles after the STATUS beat: misaligned 0 in its reply and 0 in the next, expected 0 and 1
    [53748.125 ns] ERROR: div_sync pulse in phase 0 sampled 2 cycles after the STATUS beat: misaligned 0 in its reply and 0 in the next, expected 0 and 1
    [53924.375 ns] ERROR: div_sync pulse in phase 1 sampled 2 cycles after the STATUS beat: misaligned 0 in its reply and 0 in the next, expected 0 and 1
    [73003.125 ns] ERROR: reply to packet 67 is 000000000000e101, expected 1 commands, tag e1, status 4
    [73005.625 ns] ERROR: RATE 5409 on stream 5 after the reset was accepted, the rates give a sum of 65409
    [73123.125 ns] ERROR: reply to packet 69 is 000000000000e301, expected 1 commands, tag e3, status 4
    [73125.625 ns] ERROR: RATE 4509 on stream 6 after the reset was accepted, the rates give a sum of 65409
    [89744.375 ns] ERROR: stream 6: 17 packets in 256 slots after the core reset, its kept rate 4000 gives 15
    [235206.875 ns] ERROR: no reply to configuration packet 73 after 66000 ns
    BENCH FAIL

The egress's own ``queue_room`` assertion failed 25 times as well, the first
at 216.5 us: after the rate of 8,176 was accepted, the due queue
overflowed and the reply to packet 73 never found a slot, so the cases
after it were not reached on release 1.3.

With the fixed RTL (commit f745bed), the sign-off command's lock, design,
bench, mutant and coverage checks passed in both configurations (runs
``bench-1.4b`` and ``bench-1.4c``, ``--only`` runs): 12 of 12 bench runs,
lines 99.3% and branches 98.8% in the block (99.1% and 98.6% in the
derivative), and 29 of 30 mutants caught (19 of 20 in the control logic),
whose survivors are the two known ones. ``make programs`` (56 programs)
passed with its 12 runs.

Neither sign-off draw held a mutant of the changed lines, so mutants of
those lines were made by hand and run through all 12 runs in the simulator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``misaligned_q``: clear ahead of set (release 1.3)
     - caught
   * - ``misaligned_clear`` stuck at 0, stuck at 1
     - caught
   * - ``rst`` added back to the reset of ``rate_q``, ``rate_dirty_q`` or
       ``rate_valid_q`` (release 1.3)
     - caught
   * - ``rate_q`` without its egress reset
     - caught, also from a random two-state start
   * - ``misaligned_q`` without its core reset
     - caught only in four-state simulation, where the bit reads X
   * - ``rate_dirty_q`` without its egress reset
     - caught only by the X that it leaves at power-up
   * - ``rate_valid_q`` without its egress reset
     - survives: no test found that shows it at the ports

The last survivor is listed among the known weaknesses in the README. The
``resets`` run now simulates 181 us in place of 61 us, and the derivative's
12 runs take 42 to 43 s of the sign-off bench's 40 s budget on a busy
machine.
