Verification
============

The testbench ``tsmux_tb`` checks the block at its ports against a reference
model that was written from the interface document and the specification. It
drives the ingress port as the NoC sender does, samples the egress port as the
encapsulator does, configures the block in band, and compares every reply,
every transport packet and every PCR with what the model predicts. The block
stands once, as ``dut``, with the parameters of the block's package. Every run prints its
progress and ends with the line ``BENCH PASS`` or ``BENCH FAIL``, and a
failure is also raised with ``$error``.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``model/tsmux_model_pkg.sv``
     - Reference model: access units and their descriptors, packetization
       into 188-byte packets, null packets, system time and the PCR field,
       configuration commands and replies, the rate sum rule, the T-STD
       buckets
   * - ``tb/tsmux_tb_pkg.sv``
     - Scoreboard: a board for each program with its context, the access
       units sent and the next packet expected; configuration packets with
       their expected replies; the bench's own system time count and the
       expected time base
   * - ``tb/ingress_sender.sv``
     - NoC sender: segments of at most 8 beats, credits, configuration
       packets, the protocol cases
   * - ``tb/egress_monitor.sv``
     - Encapsulator: framing, slots, replies, packets handed to the
       scoreboard
   * - ``tb/tsmux_tb.sv``
     - Top: clocks, resets, ``div_sync``, the block and the runs

``clk_core`` runs at the period given by ``+period_ns`` (1.25 ns by
default), with its half period rounded down to a whole picosecond so that
the bench's 1 ps time precision holds it without drift: 1.110 ns for the
900 MHz grade's 1.111 ns. The bench derives every window, rate and count
that depends on a clock from that simulated period, with clk_pkt and clk_eg
at two and four times it, a slot of 12 clk_eg cycles and a sweep of 192
clk_core cycles, or from the 37.037 ns of ``clk_stc``. The first note of a
run gives these periods, and the last counts the ``clk_stc`` rises that fell
on a clk_core edge. ``clk_stc`` runs at 37.037 ns from a start phase drawn
from the seed. ``scan_en`` and ``scan_in`` are held at 0, and so is ``test_mode``
outside the capture windows of the ``test_mode`` run. The bench derives the
egress clock itself, as the encapsulator does. It registers ``div_sync``,
counts ``clk_core`` edges from the common edge that the interface document
defines, and samples the egress port on every fourth ``clk_core`` edge, or
on every edge while ``test_mode`` is high. It counts system time on the
clock that the block's ``clk_stc`` branch selects, so in test mode on
``clk_core``.

The sender keeps 4 credits for each program after every core reset, spends one
for each segment and counts one back for each change of ``ing_space``. It
interleaves segments of all programs that have credits, in turn, holds each
beat until ``ing_tready`` takes it, and never has more than 4 configuration
packets outstanding. Access units are made when their first segment is sent,
with pseudo-random payload, lengths and PTS and DTS flags, and are handed to
the program's board at the same time.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs each entry of
the ``plusargs`` list of the bench in ``design.json``::

    signoff run signoff/tsmux.toml --only design,bench

To run one case by hand, build the RTL of ``design.json``, the SRAM models in
``tb/macros/``, the kit's models of the clock mux, clock gate and tie cells, and
the bench files in the order that ``design.json`` lists them (``RTL_FILES``
below stands for its ``files``), then start the program with the run's
plusargs::

    P=$FLOW_HOME/platforms/asap7/verilog/stdcell
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal \
      --top-module tsmux_tb -Mdir build/bench/obj -o tsmux_tb \
      $P/asap7sc7p5t_AO_RVT_TT_201020.v $P/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
      $P/asap7sc7p5t_SEQ_RVT_TT_220101.v $P/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
      tb/macros/*.sv RTL_FILES \
      model/tsmux_model_pkg.sv tb/tsmux_tb_pkg.sv tb/ingress_sender.sv \
      tb/egress_monitor.sv tb/tsmux_tb.sv
    build/bench/obj/tsmux_tb +test=workload +seed=1

The same file list runs in the simulator of ``tools/``.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 24 76

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, from the table below (default ``workload``)
   * - ``+seed=N``
     - Seed of every random choice: data, lengths, segment sizes, reset
       lengths and phases, the ``clk_stc`` phase (default 1)
   * - ``+period_ns=T``
     - ``clk_core`` period in ns (default 1.25), simulated with its half
       period rounded down to a whole picosecond
   * - ``+pcr_errors``
     - Notes at the end of the run the largest PCR error ahead of and
       behind departure
   * - ``+sweeps=N``
     - Runs of ``reset_sweep`` in a row, the k-th with the draws of the
       seed plus k - 1 (default 1)

Runs
----

Every run checks everything in `Checks`_ for all the traffic it makes. The
table gives what each run adds. The wall times are those of the release run
``signoff-6``, each for one run of the sign-off command's Verilator build on
one core. The twelve runs of ``design.json`` took 29.1 s together, against
the sign-off command's budget of 40 s. The ``resets`` run has since gained
the kept rates and the status sweep, which took it from 1.5 s to 3.3 s in a
later build of the same kind on a busier machine, and the case of staged
packets left by core resets, whose time is given below. With the cases of
release 1.5 the twelve runs took 44 s in the block's release run
``signoff-20`` and 55 s in the derivative's ``signoff-21``, over the budget,
which slows the mutant and gate-level checks but fails none. With the
cases of release 1.6 they took 52 s in the block and 66 s in the
derivative (partial bench runs of commit 64103cb).
The times of ``full_load`` and ``pcr`` include their last cases and come
from a build of the same kind on a busy machine, where the twelve runs took
50 s together. In that build the 120 packetizer resets of ``pkt_resets``
take 4 s. The cases of owed packets in ``pkt_resets`` and ``review_ring``
add 31 us and 104 us of
simulated time. Run one at a time from the sign-off command's build, the
two runs took 4.6 s and 3.8 s in the block against 3.5 s and 2.5 s
without those cases, and 5.2 s and 5.6 s in the derivative against 5.5 s
and 3.7 s. In bench checks of both configurations the twelve runs took
45 s in the block and 43 s in the derivative, and 48 s each without the
cases, on a machine whose load varied. The cases of several dues in one
packetizer reset and of a leftover beside new streams add 11 us and 17 us
of simulated time in the block, and 12 us and 17 us in the derivative.
With them the twelve runs took 33 s in the block and 50 s in the
derivative, against 44 s and 53 s in the sign-off run's function checks of
RTL commit 0042923 without them.

The times of ``pkt_resets`` and ``review_ring`` include the cases of dues
beside late streams and come from the four-state simulator of ``tools/``, not
from the Verilator build, so they do not compare with the other rows. Each
run was built as ``make bench-late-dues-case`` builds the bench, at 48
programs, and run on one simulator thread, one run at a time, on a machine
with a load average of about 13 on 15 cores. Each wall time is the median of
four runs (6.5 to 7.3 s and 6.3 to 6.6 s) and includes the simulator's build,
which takes about 0.3 s. The packetizer case at the end of ``pkt_resets``
adds 280 us of simulated time, and the egress case at the end of
``review_ring`` adds 49 us. Without them ``pkt_resets`` took 383 us and 4.4 s
and ``review_ring`` 597 us and 5.8 s, in two runs each of the same kind.
Alone, ``late_dues`` simulates 329 us in 3.8 s. The time of ``resets``
includes its last case, the staged packets left by core resets, and was
taken in the same way from four runs of each kind, at a load average of 11
to 15. The case adds 114 us of simulated time at 48 programs, so the run
simulates 292 us in 3.0 to 3.2 s against 177 us in 1.9 to 2.2 s without
it. At 64 programs it adds 125 us, and the run takes 3.5 to 3.9 s against
2.1 to 2.2 s. The sign-off command's build was not timed with these cases.

.. list-table::
   :header-rows: 1
   :widths: 17 57 13 13

   * - Run
     - Traffic and checks
     - Simulated
     - Wall time
   * - ``workload``
     - Every program, 3 a stream at the default 48 programs, full 8-beat
       segments, rates 15 x 4,096 and 3,968 (sum 65,408, a period of 1,024
       slots). After 640 slots it counts the packets of one whole period,
       with two status reads outstanding, and prints
       ``FIGURE egress_mbps N`` (program packets of 1,504 bits over 1,024
       simulated slots, 60 ns at 1.25 ns). Fails below 25,000 at 1.25 ns,
       a floor that scales with the clock (28,125 at 1.111 ns, and 28,151
       over the slots of the simulated 1.110 ns), on any null packet in the
       period, or when a stream's packets differ by more than one from its
       rate. Its activity gives power.
     - 101 us
     - 1.4 s
   * - ``pcr``
     - A PCR program and a plain one on each stream. Time base invalid
       before the first ``STC_OFFSET``, then valid with the discontinuity
       bit, then an offset 300 ticks short of the modulus and an offset of
       7,158,270 moduli plus that, so that the PCR wraps twice (review
       finding R7). Each of the three offsets is timed as `Time base
       timing`_ gives. Prints the PCRs checked on each stream and fails if a
       stream has none. Then 32 programs with the PCR bit, two a stream at
       4,000, with units of 1 to 180 bytes (up to 800 on programs 7 and
       24): two offsets 10 us apart, then four more, each followed by
       an ``rst_eg_n`` of 8 to 15 clk_eg cycles that falls 0 to 120
       clk_core cycles after the time base becomes valid, so that the first
       PCR packets on it are lost. The block's other programs then take
       two more offsets the same way. Here the first PCR of every program
       on each new time base must carry the discontinuity bit, and every
       program must send one within 10 us.
     - 144 us
     - 2.8 s
   * - ``resets``
     - Each reset alone in mid-traffic, from a random phase and length,
       with an access in the first cycle after it ends: the context of
       program 0 after ``rst_core_n``, ``STC_OFFSET`` after ``rst_pkt_n``
       and ``rst_stc_n``, ``RATE`` after ``rst_eg_n``. Checks the outcomes
       of the reset table (below). Then an aligned ``div_sync`` pulse, which
       changes nothing, and a misaligned one, which sets the sticky bit that
       a status read clears. A second misaligned pulse is followed by an
       ``IDENTITY`` read and a status read, which must still find the bit
       set. The first status read of the run must find it clear, since the
       only pulse before it came in reset. Then misaligned pulses sampled from 4 cycles before to 7 cycles
       after the edge at which the port takes a ``STATUS`` beat, the three
       misaligned phases in turn and all three where the pulse meets the
       decode, each followed by a second ``STATUS``. Exactly one of the two
       replies must report each pulse, the first whose decode cycle begins
       after the cycle in which the port register holds it. After a drain,
       16 streams at 4,000 and a core reset alone of 8 cycles: ``RATE``
       5,409 on stream 5 must be rejected, 4,900 accepted, and then 4,509 on
       stream 6 rejected, each sum counting the 15 kept rates, and over 256
       slots every stream must carry its rate within one packet while a
       status read finds a free slot. Last, 16 streams at 4,088 (sum
       65,408), a core reset alone of 8 cycles and ``RATE`` 8,176 on stream
       0, which must be rejected with status bit 2 and answered. Then an
       egress reset alone, which clears the rates, so that 60,000 on stream
       0 in the first cycle after it must be accepted and 5,409 on stream 1
       rejected. Three egress resets 0, 16 and 32 cycles after a packet of 8
       ``RATE`` commands, after each of which no stream may send for 20
       slots. Then four core resets, each as the reply to 16 ``RATE``
       commands on idle streams leaves, the packet starting in each quarter
       of a slot in turn, so that some reset comes while rates are still on
       their way to the egress. Every stream must then send at its rate.
       Last, staged packets left by core resets. Every program runs on
       stream p mod 16 with units of 1,500 to 5,000 bytes always waiting,
       and the sixteen streams run at 3,072 from one configuration packet,
       so they fall due at the same boundary and the egress serves them one
       a slot from three slots after it. Eight core resets of 8 cycles
       start 1.5, 2.5, 3.5, 5.5, 7.5, 9.5, 11.5 and 13.5 slots after such a
       boundary, while the packetizer has built packets of one to four
       streams that have not yet left. These leave at their dues after the
       reset, before any program is written again. The run prints the
       streams whose staged packet left a slot or more after each reset,
       and fails unless every stream has one after some reset. After each
       reset every program is written again, and a ``rst_pkt_n`` of one
       slot falls 19.5 slots after the next boundary, when no stream has a
       packet staged or being built. Every departure from the fall to 112
       slots after the rise is judged against the dues (see `Checks`_). A
       stream may serve dues with null packets up to the later of its third
       due from the fall and 64 slots after the rise, and none after that.
       Copies of the RTL whose egress takes such a packet off its stream's
       count of released jobs, although the job count stays at 0, fail
       this case on that stream, for each of the 16 streams at 48 and 64
       programs. The packetizer reset then leaves the stream one job too
       many, and the stream serves every due with a null packet.
     - 292 us
     - 3.1 s
   * - ``reset_sweep``
     - ``rst_core_n``, ``rst_pkt_n`` and ``rst_eg_n`` at their minimum
       lengths, each asserted once in each of the four ``clk_core`` cycles
       of a ``clk_eg`` cycle, after random traffic for a random time; then
       ``rst_stc_n`` at its minimum; then all four together at their
       minimum lengths, with everything written again. Ends with a drain.
       With ``+sweeps=3`` the whole sweep runs three times.
     - 93 us a sweep, 296 us with three
     - 5.5 s
   * - ``pkt_resets``
     - Review case S2: sixteen programs with access units of 1,200 to 2,400 bytes and five
       lone ``rst_pkt_n`` in mid access unit; PCRs left out until the first
       offset is written again. After a drain every stream is stopped and
       every ring is filled: 4 segments of 8 words go in and no credit comes
       back. Then the streams start again and every ring drains. Last, 120
       ``rst_pkt_n`` of 16 to 56 clk_core cycles, each followed by
       ``STC_OFFSET`` in its first cycle out of reset, with the 16 programs
       at 3,000 and units of 1 to 150 bytes. This legal input must not fire
       the packet writer's rate assertion, which excuses the packet that
       meets the staging frame set by the first read after a reset. A
       program that sends nothing between two of these resets can lose
       packets in both, so here any forward continuity gap is taken as
       lost. Last, every program on stream p mod 16 with units of 1,500
       to 5,000 bytes always waiting, all 16 streams at 4,088 from one
       configuration packet, and after 200 slots a ``rst_pkt_n`` of 24
       slots. Each stream is held to its owed packets (see `Checks`_).
       Last, streams 12 to 15 at 8,192 fall due together every 8 slots,
       with their programs' data always waiting and the other streams
       idle, and take a ``rst_pkt_n`` of 34 slots that starts a slot after
       their packets of one boundary have left. None of them has a packet
       staged or being built, so each stream owes one packet for each of
       its dues that the reset serves, and the case fails unless each
       stream has at least 2 such dues (see `Checks`_). Last, stream 8 at
       48,272 with programs that keep up and the fifteen others at 514,
       with data always waiting, take a ``rst_pkt_n`` of 528 cycles 48
       slots after the slow streams fell due. The slow streams had nothing
       due, staged or owed in the reset, and must serve their next two
       dues with program packets, although the reset leaves stream 8 late.
       Last, programs 0 to 9, enough for its rate, carry stream 12 at
       40,000, and the other programs, in turn from stream 13, the fifteen
       other streams at 1,000 (a rate sum of 55,000), with data always
       waiting. After 700 slots come six ``rst_pkt_n`` of 8 slots, 3 slots
       and then 3 to 12 slots, which start 1, 10, 2, 20, 0 and 14 slots
       after a boundary of the streams at 1,000, each followed by 620
       slots. Every departure from the rates on is judged against the dues
       (see `Checks`_). A stream with N dues from the fall of ``rst_pkt_n``
       to one slot after its rise may serve dues with null packets up to
       the later of its (N + 3)-th due from the fall and 64 slots after the
       rise. After that it may serve only as many as it served in the slots
       before the first reset, scaled to 620 slots and rounded up. Each
       reset is also held to its owed packets.
     - 663 us
     - 6.9 s
   * - ``review_ring``
     - Review finding R1: programs 0, 8, 16, 24, 32 and 40 all live in ring
       SRAM 0 and are the only traffic, at 8,192 each, so ingress writes meet
       packetizer reads. Fails if no ingress stall is seen or a null packet
       appears in 512 slots. After a drain, stream 0 at 40,000 carries
       programs 0 to 9 and streams 1 to 15 at 1,500 carry the other 38, all
       with units of 1,500 to 5,000 bytes waiting. Three times an
       ``rst_eg_n`` of 32 cycles, after which the rates of streams 1 to 15
       are written again and stream 0 stays at 0, and then three times an
       ``rst_pkt_n`` of 3 to 12 slots, during which ``RATE`` sets stream 0
       to 0, and three more during which it slows stream 0 to 400, whose
       next due is then about 164 slots away. Stream 0 gets its rate back
       after each. In the 150 slots after each reset, streams 1 to 15 must
       serve every due, with at most one null packet each (see `Checks`_).
       Then streams 1 to 15 slow to 1,000, and six more ``rst_eg_n`` of 32
       cycles write stream 0 back at 144, 1, 2,048, 8,192 and 40,000, and
       once at 40,000 followed by ``RATE`` 144. After each, streams 1 to 15
       must serve every due with no null packet (one each after the
       ``RATE``). Then every program on stream p mod 16 with data always
       waiting, one busy stream with fewer programs than its rate needs and
       fifteen slow ones, the rates written in one packet after an egress
       reset at rate 0 so that the slow streams fall due together. Stream 8
       at 49,538 and the others at 457 take an ``rst_eg_n`` of 32 cycles
       after 300 slots, and the sixteen rates are written again in one
       packet. Stream 6 at 48,982 and the others at 397 take a ``rst_pkt_n``
       of 3 to 12 slots that starts 40 slots after a slow due. In the two
       slow dues after each reset every slow stream must send program
       packets, and every stream is held to its owed packets. Last, stream
       13 at 40,000 with programs 0 to 9 and the other fifteen at 1,000 with
       the rest take an ``rst_eg_n`` of 32 cycles after 96 slots, after the
       first dues of the fifteen have left. Their rates come back in one
       packet with stream 13 left at 0, and a ``RATE`` on stream 6 follows
       every two slots, alternating 1,000 and 1,001. Over 150 slots the
       fifteen streams must serve every due with a program packet, lose no
       packet besides the two that the reset cuts, and count no underrun.
       Then stream 15 at 45,864 with programs that keep up and the others
       at 552 take an ``rst_eg_n`` of 32 cycles three slots after the slow
       streams fell due, the rates coming back 14 cycles after it, and the
       slow streams must serve their next two dues with program packets.
       Last, stream 13 at 40,000 with programs 0 to 9 takes eight
       ``rst_pkt_n`` of 3 to 12 slots with ``RATE`` 0 written in each,
       and must lose no more than the reset table gives. The three cases
       also run alone as ``late_streams`` (``make bench-late-case``), which
       is not in the bench lists.
       Last, stream 15 at 49,152 carries programs 0 to 15 while streams 0
       to 14, idle with the other programs' data waiting, have no job. An
       ``rst_eg_n`` of 32 cycles leaves stream 15 owing packets, and it
       stays at rate 0 with its staged packets. Streams 0 to 14 then start
       at 4,000, and over 150 slots they must serve every due with a
       program packet and lose no packet, since they owe none.
       Last, every program on stream p mod 16 with data always waiting.
       Stream 9 at 45,423 has fewer programs than its rate needs, stream 1
       at 12,000 has enough, and the fourteen others run at 436 (a rate sum
       of 63,527, so 3% of slots are free). The rates are written in one
       packet, so the slow streams fall due together about every 150
       slots. An ``rst_eg_n`` of 32 cycles falls as the packet of stream
       0's second slow due starts on the port, about 300 slots after the
       rates, and the sixteen rates are written again in one packet that
       starts 13 clk_core cycles after the release. Every departure from the rates to
       the reset, and from the release to 480 slots after the reply, is
       judged against the dues (see `Checks`_). After the reset a stream
       whose programs keep up may serve dues with null packets up to the
       earlier of its N-th due after the release and 64 slots after the
       release, where N is its rate times 19 over 65,536, plus one. After
       that it may serve only as many as it served before the reset, scaled
       to the length of the window and rounded up. Stream 9 has no such
       limit. Every stream is held to its owed packets. This case and the
       last case of ``pkt_resets`` also run alone as ``late_dues``
       (``make bench-late-dues-case``, at 48 and 64 programs), which is not
       in the bench lists.
     - 646 us
     - 6.4 s
   * - ``full_load``
     - The ingress bandwidth of the specification's port budgets. Programs
       0, 8 and 16 of ring SRAM 0 carry stream 0 alone at 65,408 with access
       units of 1 to 16 bytes, so a packet leaves in every slot and each one
       starts an access unit. Programs 24, 32 and 40 of the same SRAM wait
       disabled and then send 32 words each into their empty rings, so the
       sender offers a beat in every cycle for about 100 cycles. In every 48
       cycles of that offer at least 35 beats must be taken, at least one
       such window must occur, and stream 0 must send no null packet. The
       documents give 35 beats a slot only on average, but here the stream's
       two staging buffers hold the packetizer in step with the egress and
       the packets are alike, so the reads repeat slot by slot and the bound
       holds for every window. Then review finding R11 under traffic on all
       16 streams, with a PCR program on streams 1 to 15: a ``div_sync``
       pulse in the aligned phase and then one in each of the other three,
       each followed by a status read. The ``misaligned`` bit must read 0
       after the aligned pulse and 1 after each other one, a last read must
       find it cleared, and every stream must send and a PCR be checked
       after each pulse. One more misaligned pulse, an ``IDENTITY`` read and
       a status read follow, and the bit must still read 1. After a drain,
       core resets while the packetizer holds a job whose ring the sender
       fills again at once with its 4 new credits. Program 17 alone carries
       stream 0 at 64,000 with units of 3,000 to 6,000 bytes in full
       segments. Ten core resets of 8 to 12 cycles fall 0 to 12 cycles after
       a slot boundary, where a job waits for a staging buffer. Eight core
       resets fall together with egress resets of 32 to 2,000 cycles, after
       which the job waits for a due, and units of 1 to 48 bytes follow
       each. Last, ten core and egress resets together restart program 6
       with the PCR bit and units of 16 to 24 bytes, each from the first
       due of the program started by the one before to 12 cycles into the
       third slot after it, so before its first packet has left. The data
       after a core reset goes ahead of the context.
     - 105 us
     - 2.6 s
   * - ``review_au``
     - Review finding R2: program 5 alone on stream 5 at 8,192 sends one
       20,000-byte access unit while the other 15 streams stay saturated at
       3,814. Over 800 slots no other stream may send a null packet, no
       stream may miss its rate by more than two packets, program 5 must fill
       all but 3 of its stream's slots, and the unit must arrive whole. Then
       an access unit of 100,000 bytes on program 5 and one of 65,522 bytes on
       program 6, both with PTS and DTS, whose PES headers must carry
       PES_packet_length 0 and 65,535, and both must arrive whole within
       120 us.
     - 174 us
     - 3.7 s
   * - ``review_config``
     - Review finding R8: under full load at 16 x 3,840, a new PID for one
       program of each stream, with a read-back in the same packet; the
       read-back returns the new context, at most 4 packets with the old PID
       leave after the reply, and a new-PID packet leaves within 10 us.
       Review finding R6: rates raised to a sum of 65,408, where replies
       must still arrive; a rate set above the limit is refused with status
       bit 2 and stream 3 keeps 64 packets in 1,024 slots. Then program 0
       limited by a transport buffer of 376 bytes leaking 12 bytes a sweep:
       it must stay within its buckets and reach 70% of what they allow.
       Last, two passes of 64 trials on programs 8 to 11, each alone on its
       stream: a context with a 1,023-byte transport buffer leaking 255
       bytes a sweep and the program disabled, then one with 188 bytes and
       no leak, in one packet. Each trial starts 3 clk_core cycles later in
       the 192-cycle sweep, so the second write meets every frame of the
       sweep, among them the one between the program's sweep read and its
       update. After every trial each program must have sent exactly one
       packet. In each pass two of the four streams run at a quarter of the
       link, one due a sweep, so their programs are picked before the next
       update can clamp a wrong headroom. Then
       ``IDENTITY`` alone, with index 63, with the first index past the
       programs and with every data bit set, and after a context read and a
       status read in one packet: each reply must carry the identity word,
       field by field, and no status bit. A context read or a status read
       after ``IDENTITY`` in one packet returns its own data.
     - 496 us
     - 5.0 s
   * - ``protocol``
     - Review cases S1, S4 and S5: credits seen 400 cycles late by the
       sender; each protocol error of the interface document once, on
       programs of their own, with the ingress error count rising by exactly
       one for each error sent (14, or 12 at 64 programs), where a
       segment without a credit goes into a full ring three times in a row,
       the last while the sender's count is below zero, and the same on
       every program from 32 up; the opcodes 0x87 and 0x08, which must stay
       unknown, an unknown
       opcode, a packet of 10 commands and a program index above the
       block's; after an
       ``rst_stc_n``, an offset that continues the encoders' time base, so
       that every PCR equals it and every PTS leads the PCR by 0 to 2 s.
       Before that, programs 26 to 31, disabled, fill 24 ring words with
       their four credits and send a fifth segment of 8 beats without a
       credit, after 0 to 5 idle cycles. Each is stored, so every unit must
       arrive whole once the programs are enabled, and the error count may
       rise by no more than the segments that the sender sent without a
       credit. At 48 programs two of the 14 errors are data segments for program 53, and
       each must add exactly one and toggle no ``ing_space`` bit of a program
       that holds all its credits, after which a unit on program 21 must
       arrive whole. Ends with a drain.
     - 78 us
     - 1.8 s
   * - ``schedule``
     - The scheduler's decisions, exactly, in four phases after one
       power-up. The first runs all 16 streams at rates of 610 to 1,165
       with odd low bits while every accumulator counts from zero. The
       second queues six access units of 1 to 16 bytes in every ring before
       the streams start, and all of them must arrive. The third puts 24
       programs, two of every group of four, on stream 12 at 16,384 with no
       elementary leak and elementary buffers of up to 383 bytes above a
       power of two, and checks 96 packets against the keys. The last
       limits four programs on streams 8 to 11 at 16,000 each by one bucket
       with a fractional leak (transport 12.5, multiplex 11.25, elementary
       3.25 and 2.75 bytes a sweep) and times every packet. The rules are
       in `Scheduling checks`_.
     - 148 us
     - 3.6 s
   * - ``test_mode``
     - Traffic with a PCR program on every stream, then three capture
       windows of 1,999, 2,400 and 3,001 clk_core cycles with ``test_mode``
       high and ``scan_en`` low, in which every internal clock is clk_core.
       ``clk_stc`` is held low in the first, held high in the second and
       toggled every 1.851 ns in the third, all of which the block must
       ignore. Before each window the streams stop and every due leaves, so
       the egress is idle in it. ``test_mode`` changes only while
       ``clk_core`` and ``clk_stc`` are low. The bench counts one system
       time tick and one clk_eg cycle for each clk_core edge of a window, so
       the PCRs after it show that the system time counter ran on clk_core,
       and the slot grid after it shows that the egress did. After each
       window the streams start again, at least 4 PCRs must be checked and
       the time base must still be valid. Ends with a drain.
     - 67 us
     - 1.8 s

``design.json`` runs ``workload`` with seed 1, ``pcr`` with seed 2, ``resets``
with seed 3, ``reset_sweep`` with seed 1 and ``+sweeps=3`` (so seeds 1, 2 and
3), ``pkt_resets`` with seed 15, the review and protocol runs with seeds 6 to
9, ``full_load`` with seed 10, ``schedule`` with seed 12 and ``test_mode``
with seed 5. The sign-off command takes at most twelve runs, which is why the
three sweeps share one. Every random choice of the bench comes from ``+seed``
alone, so a run repeats exactly whatever seed the simulator itself is given.

Checks
------

These hold in every run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Check
   * - Framing
     - A packet is 12 consecutive beats, ``egr_tkeep`` 0xFFFF and 0x0FFF on
       the last, ``egr_tlast`` on the last only, one ``egr_tdest``,
       ``egr_tuser`` low. A reply is one beat with ``egr_tuser``,
       ``egr_tlast``, ``egr_tkeep`` 0xFFFF and ``egr_tdest`` 0, then 11 idle
       cycles. Every transfer starts on the 12-cycle slot grid.
   * - Clock edges
     - The egress outputs change only after a clk_eg edge as the bench
       derives it from ``div_sync``, or after any clk_core edge while
       ``test_mode`` is high. A clk_eg edge gained, lost or moved by a
       realignment shows here.
   * - Streams
     - A stream carries only the PIDs of its own programs and null packets.
       A null packet matches the model exactly.
   * - Program packets
     - Byte for byte against the model: header, PUSI, continuity counter,
       adaptation field and stuffing, PES header with PES_packet_length, PTS
       and DTS, payload. So every access unit arrives whole, in order and
       in packets of the sizes that the interface document gives.
   * - PCR
     - Equal to the bench's system time at some instant within one clk_eg
       cycle of the departure edge (5 ns at 1.25 ns). A failure gives how
       far the PCR is ahead of or behind departure. The bench counts its own ``clk_stc`` edges from the
       release of ``rst_stc_n`` as the interface document defines the count.
       The flag is clear and the six bytes are 0xFF while the time base is
       invalid. The first PCR of each program after each ``STC_OFFSET``
       carries the discontinuity bit, and no later PCR of that program
       does.
   * - Replies
     - In order, with the number of commands, the last tag, the status bits
       and the data of the last read that the model expects. Each arrives
       within 1,100 slots of its packet or of the reply before it.
   * - Credits
     - The sender never holds more than 4 credits for a program, and after a
       drain every program has all 4 back.
   * - Resets
     - ``ing_tready``, ``ing_space`` and ``egr_tvalid`` are low from the
       third edge of their clock after the reset port falls to the third
       edge after it rises. A beat presented in the first cycle after a core
       reset is taken at once.
   * - Buckets
     - The packets of a program never exceed what its T-STD buckets allow,
       counting the leak up to each packet's departure and a slack of a few
       packets for the time between pick and departure.
   * - Owed packets
     - In the owed-packet cases of ``pkt_resets`` and ``review_ring`` the bench
       counts, for each stream, the continuity gaps of its programs, the
       null packets that leave from the fall of ``rst_pkt_n`` to one slot
       after it rises, and the packets cut at the port. After ``rst_pkt_n``
       a stream may lose its staged packets, at most two, the packet being
       built, on one stream only, and one for each of those null packets.
       A stream that sent no null packet in the 100 slots before a reset
       longer than 20 slots had a packet staged only for a due that the
       reset then served or cut, so its staged packets count at most those.
       After ``rst_eg_n`` a stream may lose one packet for each of its dues
       that fell in the last 19 slot boundaries, and the streams together
       two more, the packet cut at the port and the one read for the next
       slot. The bench dates a gap by the departure of the program's packet
       before it, counted in the stream's dues. With N dues counted as
       above, that packet must have left no later than the (N + 5)-th due
       from the first null packet of a packetizer reset, or the (N + 2)-th
       due after the rates are written again after an egress reset. The
       last lost packet belongs to the (N + 3)-th or N-th of these dues at
       the latest, and the program's packet before it can wait in staging
       for two dues more. Each case prints these counts for every stream.
       In the case of several dues in ``pkt_resets`` a stream must also
       lose at least one packet for each of its null packets that leaves
       from two slots after ``rst_pkt_n`` falls until it rises. Those dues
       were decided in the reset while a job of the stream was still to
       come, because its programs hold more payloads than the reset has
       dues, so the stream owes a packet for each.
   * - Stopped stream
     - In the cases of ``review_ring`` that stop stream 0, each of streams
       1 to 15 may send one null packet in the 150 slots after the reset. A due of the
       first slots can be decided before its own job is staged, because
       that job waits behind the jobs that the reset left in the queue,
       which the packetizer builds one a slot. Every later due finds its
       packet staged, since its job is issued at its boundary and the
       programs always have data. The window of the packetizer reset
       starts two slots after ``rst_pkt_n`` rises, because dues decided
       while staging is in reset get null packets. From the first of these
       resets on, the programs of stream 0 may show continuity gaps,
       because a packet of a stream with no open due left for it is
       dropped.
   * - Dues and free slots
     - In the cases of dues beside late streams, at the ends of ``pkt_resets``
       and ``review_ring``, and in the case of staged packets left by core
       resets at the end of ``resets``, the bench logs every departure with its
       first port edge and sorts it into the slot of a due or a free slot, by
       the due timing of `Scheduling checks`_. Every due must leave in its own
       slot as a packet of its own stream, and no free slot may carry a null
       packet. A program packet in a free slot must belong to a stream that
       served an earlier due with a null packet and has not yet sent a late
       packet for it. Up to a stream's first due after its rates are written, a
       packet left in staging by an earlier case or by an egress reset may also
       leave in a free slot, and each such packet excuses one later null packet
       at a due. A stream whose programs keep up with its rate, at 4,088/65,536
       for each program, may serve dues with null packets only as its case
       allows. The bench counts no stream as late after an egress reset,
       because the reset turns late jobs into owed ones, while the dues that a
       stream is late for carry over from one packetizer reset to the next.
       Each case prints, for every stream, its dues, its null packets at dues
       and its packets in free slots.

The reset outcomes checked are those of the reset table of the interface
document. After ``rst_core_n`` at most 3 packets of each old program leave,
each checked against the access units of its own PID, which the bench keeps
while the program starts again under a new PID. Streams keep being served at their rates, the error count reads 0, the time
base stays valid, every program's continuity counter starts again at 0, and a
program whose context is not yet written sends nothing. After ``rst_pkt_n``
each program may lose packets once, seen as a gap of its continuity counter,
and the data stays exact otherwise. After ``rst_eg_n`` or ``rst_pkt_n``
each program live at the reset may also lose the packets that its stream
owes: up to its stream's rate times 19 boundaries over 65,536, plus one,
and after ``rst_pkt_n`` also the dues that fall during the reset. The
programs of one stream share that count, since the stream owes at most one
packet for each due. The allowance ends with the program's first packet
that leaves as its stream's third after the 64 slots that follow the
reset, and gaps must be forward. After ``rst_eg_n`` no transport packet
leaves until ``RATE`` is written, the status read outstanding at the reset is
answered once, and the underrun count is at most the null packets since. A
packet that is leaving the port when ``rst_pkt_n`` asserts is taken as lost if
its bytes differ, and so is the packet cut at the port by ``rst_eg_n``.

Scheduling checks
-----------------

The ``schedule`` run adds these checks to those above.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Check
   * - Due timing
     - The bench follows each ``RATE`` command to the boundary that first
       adds it, as the Streams and slots section of the interface document
       gives, and learns the boundaries from the first transfer at the port.
       From there a stream of rate r carries at its n-th add when
       ``n x r`` passes a multiple of 65,536. The dues of all streams are
       served one a slot, in the order of their boundaries and of their
       streams, each in slot n + 3 of its boundary n or in the slot after
       the due before it. Every departure of the phase must be the predicted
       stream at the predicted clk_eg edge, neither earlier nor later, and
       every stream must have at least 3 dues that left in slot n + 3.
   * - Pick order
     - Each packet of the stream comes from the program with the highest
       urgency key (elementary headroom bits 21 to 6) among those with at
       least 184 bytes of elementary headroom, and the lowest program among
       equal keys. The headroom is the size less the charges of the
       program's earlier packets (184 for an access unit's first packet,
       else its payload). A null packet fails while the keys give a program.
   * - Leak timing
     - The first packet of a program sets the origin. A later packet is due
       when the leak has refilled the charges of the packets before it, less
       the size's excess over the threshold (188 for transport, 184
       otherwise), at the rate of the context word in 8.8 fixed point. It
       must leave within three sweeps (720 ns at 1.25 ns) of that time, and
       none may be overdue when the phase ends. Each bucket is 64 bytes above its
       threshold, so that the leak is never cut at the size while a packet
       waits for its due.

Time base timing
----------------

The ``pcr`` run checks the time base after each ``STC_OFFSET`` against the
table in the interface document's PCR section. Data segments wait while it
does, so no earlier beat holds the commands in ingress. The bench notes the
clk_core edge at which the port takes the offset, finds the clk_pkt edge at
which the stamper takes it, and takes edge 0 of the first tick that may start
the reload from its own record of ``clk_stc`` rises and clk_pkt edges. It then
sends two ``STATUS`` commands whose beats the port takes at V - 3 and V - 2,
where V is edge 43 of that tick. The first must read the time base invalid
and the second valid, and the beats must be taken where they were planned.
The time base must also be valid no more than 43 clk_pkt cycles plus the
tick spacing less 12 after the reply to ``STC_OFFSET`` leaves, where the
tick spacing is the ``clk_stc`` period in clk_pkt cycles rounded up: 46
cycles at 1.25 ns and 48 at 1.111 ns. A tick whose ``clk_stc`` rise falls on a
clk_core edge cannot be placed, since the order of the two in one time step is
not defined, and the offset is then written again.

Surviving mutants
-----------------

Two mutants of the sign-off run's draw survive the bench: 15 (bit 8 of the PES
header padding inverted) and 106 (the PCR mirror advances during a reload).
``make mutant-proofs`` takes them, and the mutants 97, 100, 104 and 109 that
the bench now catches, from ``scripts/mutants.toml``, applies each change to a
copy of the RTL in the build folder, and proves the copy equal or not equal to
the original. The equivalence checker decided none of them on the whole block,
so each is proved on the unit that holds the change. Equality at a unit's
ports gives equality at the block's ports, because the rest of the block is
unchanged. A difference at a unit's ports shows only that the unit can differ
under inputs that the block may never give. The target fails unless every
mutant listed as equivalent is proved so, and ``make mutant-proofs-case``
shows it failing on two mutants that the bench catches. The list also holds
one mutant made by hand, named ``hand-rate-valid`` in place of a draw number:
``rate_valid_q`` without its egress reset, which no bench run can show (see
below), and mutant 91 of the derivative's draw (see `Other program counts`_).
One run takes about 17 minutes, and ``make signoff`` runs it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Proof
   * - 15
     - equivalent
     - packetizer, a miter from every register at 0, since the equivalence
       checker left it undecided
   * - 97
     - not equivalent or undecided on the scheduler, by run, since the
       checker's search is not repeatable; caught by ``review_config``
     - equivalence checker from any start state
   * - 100, 109
     - not equivalent on ingress, caught by ``protocol``
     - equivalence checker from any start state
   * - 104
     - not equivalent on the packetizer, caught by ``full_load``
     - equivalence checker after reset
   * - 91
     - equivalent
     - PCR stamper in the harness of mutant 106, miter
   * - 106
     - equivalent
     - PCR stamper in a harness whose ``clk_stc`` edges come at least 14
       clk_pkt cycles apart, the PCR and the discontinuity bits compared only
       while the PCR is valid, miter
   * - ``hand-rate-valid``
     - equivalent
     - configuration controller in a harness whose egress reset changes only
       at clk_eg edges, the rate launch compared only while valid, miter

The hand-made mutant is equivalent only because of the clocking.
``rate_valid_q`` loads only in eg_last cycles, ``eg_in_reset`` comes from a
clk_eg register and so never rises at the start of one, and the first cycle
of the reset clears ``rate_dirty_q``, so every eg_last cycle within the
reset loads the valid bit with 0, as the reset does. With the reset free to
change at any clk_core edge the miter finds a difference after 3 cycles.

Mutant 106 is equivalent only because of the clock ratio: with ``clk_stc``
edges 5 clk_pkt cycles apart the pending tick count wraps and the PCR
differs. Mutant 104 reads the ring for every item of a packet, so a packet
that starts an access unit takes 14 reads, one more than the budget of 13.
It shows at the ports only as cycles with ``ing_tready`` low. In its
``full_load`` run with seed 10 the port takes only 34 beats in some 48
cycles of an unbroken offer, against at least 35, where the original design
takes at least 46.

The draw at RTL commit 0042923 left two more survivors in each
configuration, both in the owed-packet logic. One holds bit 1 at 0 in
stream 13's owed count as a due served during a packetizer reset adds one
(25 in the block, 26 in the derivative), so that over successive dues the
count reads 1, 0, 1 instead of 1, 2, 3. The other sets bit 1 of the stream
number with which staging looks up the owed flag (103 in the block, 101 in
the derivative), so that stream 13 reads the flag of stream 15. The bench
missed both, because its owed-packet cases held a stream only to an upper
bound on its losses, and no stream that owed stood beside a running stream
that differs from it in bit 1 alone. The cases of several dues in one
packetizer reset and of a leftover beside new streams now catch them. With
the first change stream 13 loses 2 packets for its 4 dues of the
packetizer reset, and with the second it sends 8 null packets in the 150
slots after the egress reset. Copies of the
RTL with either change fail those runs in both configurations, and the RTL
of that commit passes them.

Other program counts
--------------------

The bench takes the program count from the block's package
(``PROGRAMS_DEFAULT``), since it may not override the block's parameters.
The derivative at 64 programs has its own sign-off configuration
(``signoff/tsmux_p64.toml``), whose design list reads a copy of the package
at 64 that ``scripts/derive_programs.py`` writes, so the sign-off command
runs every run of the list on it, at the RTL and on both netlists.
``make programs`` does the same at 56 programs with the simulator of
``tools/``, and also synthesizes the block at that count.

The ``protocol`` run sends its two data segments for program
``PROGRAMS_DEFAULT + 5`` (53 at 48 programs), or for program 63 where that
index does not exist (59 to 63 programs), and expects one ingress error for
each. At 64 programs it sends none and expects 12 errors, and it notes that a
6-bit ``ing_tdest`` has no index above the block's (design review R17). The
unit that follows on the program whose index differs only in bit 5 is sent
only where that program is one of the run's protocol programs (16 to 25), so
from 53 programs on the run notes that a block which drops bit 5 of
``ing_tdest`` passes it.

The sign-off command draws its mutants from the RTL that it reads, so the
derivative gets a draw of its own. Two of its mutants survived the bench of
release 1.2 and were not survivors at 48 programs. One keeps program 9's
state bank enabled whenever the bank is selected, which wrote a wrong
transport headroom in the frame between a cancelled sweep update and the
next one. The ``review_config`` trials missed it at 64 because no due of
the program's stream fell in that frame, so a second pass now runs two of
the four streams at one due a sweep. The other reads program 57's credit
count without its sign in the lookup, so a segment sent while the count is
below zero was taken as credited and overwrote a full ring. ``protocol``
now fills the ring of every program from 32 up and sends three segments
without a credit into each, the third looked up while the count is below
zero. Copies of the RTL with either change fail those runs at 64 programs,
and at 48 where the program exists.

Mutant 91 of the derivative's draw also survives the bench. It holds
``offset_valid`` at 0 in the stamper's ``reload_done``, so an offset that
the stamper takes in the last cycle of a reload's catch-up sets every
discontinuity bit, although that reload never ends. No bench run can show
it. The offset makes the time base invalid, so no packet carries a PCR or
its bit until the next reload ends, and that end sets every bit in both
designs. ``make mutant-proofs`` proves it equivalent on the stamper's
harness, which compares the bits only while the PCR is valid, as staging
reads them. Compared without that mask the miter finds a difference after 84
cycles. The block's draw holds the same mutant under the same number, and
there the sign-off command proves it equivalent itself.

Limits of the due cases
-----------------------

The cases of dues beside late streams are the egress case at the end of
``review_ring`` and the packetizer case at the end of ``pkt_resets``. Both
fail on the RTL of release 1.7 at 48 and 64 programs and pass on the
current RTL. You should read their results with these limits in mind.

- The allowances are the bench's own choices, not the interface
  document's. After an egress reset a stream's null packets at dues are
  excused up to the earlier of its N-th due after the release and 64 slots
  after it. After a packetizer reset they are excused up to the later of
  its (N + 3)-th due from the fall and 64 slots after the rise. A stream
  that served dues with null packets before the reset may serve as many
  again after it, scaled to the length of the window and rounded up.
- A stream with fewer programs than its rate needs, such as stream 9 of
  the egress case, has no limit on its null packets at dues. For it the
  bench judges only whether its dues leave in their own slots and what it
  sends in free slots.
- Every null packet at a due counts as a due that the stream is late for,
  also where the reset lost that packet and it never leaves. After a reset
  a stream can therefore send that many packets in free slots ahead of
  their dues before the rule for program packets in free slots fails it.
- That rule fails neither case on the RTL of release 1.7. At the port, a
  stream that sends its next packet in a free slot and then serves that
  due with a null packet looks like a stream that is late, so the
  packetizer case fails on the null packets at dues instead.
- The packetizer case depends on the phase at which each reset starts, so
  each reset is placed 1, 10, 2, 20, 0 and 14 slots after a boundary of the
  streams at 1,000. Some of these resets come while the packetizer builds
  the packets of the streams at 1,000, and others while it builds only
  those of stream 12. On the RTL of release 1.7, three other sets of starts
  still failed stream 12, from the first, second or fourth reset on, but
  no stream at 1,000.
- On the RTL of release 1.7, only stream 0 of the fifteen streams at 1,000
  fails the packetizer case, at 48 and 64 programs, with packets in free
  slots and null packets at its dues. The other fourteen serve no due with
  a null packet beyond their allowances.

What is not checked
-------------------

- Due timing outside the first phase of ``schedule``, the cases of dues
  beside late streams and the last case of ``resets``. Elsewhere streams
  are checked by their count of packets over whole periods, and replies by
  the packets that still fit.
- Which program of a stream is picked, outside the pick order phase of
  ``schedule``. Other runs check only the bucket bound.
- Scan shift and the ``shift`` mode, which other scripts cover. In the RTL,
  ``scan_en`` high only opens the clock gates, because the chains are
  stitched in the layout, so no run drives it.
- Program counts other than 48, 56 and 64 (see `Other program counts`_),
  and the stability of the multicycle launch registers, which the RTL's own
  assertions check.
- Outside the ``pcr`` run, the time base after ``STC_OFFSET`` is checked only
  through the PCRs, which may be left out until 400 clk_eg cycles (2 us at
  1.25 ns) after the reply.
- Which ring words the packetizer reads for a packet. No document limits
  them beyond 13 reads a packet, and ``full_load`` counts the beats that
  they cost only while alike packets are built one a slot. Where packets are
  built ahead of their slots, the documents give the bandwidth only as an
  average, and no run measures it.
- A ``RATE`` command taken while the egress is still in reset. The
  interface document does not give its outcome, and every run writes rates
  from the first cycle after the egress leaves reset.
- A departure one clk_eg cycle later than the PCR stamper predicts. The PCR
  window of one clk_eg cycle takes it in, so the ``pcr`` run passes a copy
  of the RTL with that fault, and ``make bench-pcr-case``, which expects it
  to fail, fails. Two cycles late fail the run at 1.25 ns, and at 1.111 ns
  only three do, because the stamper of release 1.4 runs ahead there.
- The PCR mirror while a reload runs. The time base is invalid then and the
  mirror is loaded again before it becomes valid, so the surviving mutant
  that advances the mirror during a reload changes nothing at the ports.
- The discontinuity bits while the time base is invalid. No PCR carries
  them then, and the end of the next reload sets them all, so mutant 91,
  which sets them at an offset that cancels a reload, changes nothing at
  the ports.
