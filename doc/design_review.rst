Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. A second set of cases came later from
a reading of the plan and the statement of work, and the change of R10 was
reviewed again in the same way (R11 to R13), as were the SRAM clock gates
of release 1.1 (R14 to R16), the plan of the 64-program derivative
(R17 and R18) and the plan of a base ready for metal-only changes, with
its spare groups and revision field (R19 to R26). Two defects of release 1.3
that a reading of its RTL against the interface found (R27 and R28) were
fixed by metal revision 1, and its change lists and RTL fix were reviewed
before the change was signed off (R29 to R33). The plan of a 900 MHz speed
grade was reviewed as well, and its findings have a table of their own. Each
fault below was shown by a failing case, and the design carries the fix. The
last column names the test or run that covers the case. A run named there
that has not yet passed is listed in the project's pending items.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ring read on the clk_core edge aligned with clk_pkt was captured
       2.5 ns later under a multicycle path, after a waiting write or an
       idle cycle had already changed the SRAM output.
     - high
     - Every SRAM read is captured at the next edge of the capturing clock.
       The ring read is issued in the clk_core cycle that ends at a clk_pkt
       edge, and the staging read on the clk_pkt edge before a clk_eg edge.
       No exception covers SRAM data. The project's SRAM models overwrite
       and keep the kit's unknown output after an idle edge, which the
       SRAM clock gates of R14 leave out.
     - bench run ``collide``, SDC with no SRAM exception
   * - R2
     - One access unit sent as one AXI packet filled its 512-byte ring,
       dropped ``ing_tready`` and stopped every other program for about
       90 us.
     - high
     - Access units arrive as segments of at most 128 bytes, interleaved by
       ``ing_tdest``. ``ing_tready`` never falls for a full ring.
     - bench run ``big_au``
   * - R3
     - A staging reader on every even clk_pkt cycle met the writer's
       alternating pairs, so 12 beats took up to 24 of the slot's 24 cycles.
     - high
     - The reader takes both pairs in one of every four clk_pkt cycles, and
       the writer has the other three, so 12 beats take at most 16.
     - packetizer assertion, workload run with no underrun
   * - R4
     - With the divider as an ordinary clk_core leaf, divided insertion came
       to about 530 ps against 420, and cross-domain skew to about 104 ps
       against 80 with OCV.
     - high
     - The divided clocks come from clock gates on the clk_core root
       (R10), with no register in their path. The clk_core phase enables
       come from a shadow counter on the normal tree, and the registers on
       both sides of every clk_core to divided-clock path form one skew
       group.
     - clock tree run and the project's skew report
   * - R5
     - ``ing_tready`` forced low from a synchronizer at the south centre
       arrived about 60 ps after its 550 ps output budget.
     - medium
     - Each port group has its own copy of its domain's reset stage, placed
       beside the port registers.
     - placed timing of ``ing_tready`` and ``ing_space``
   * - R6
     - With the stream rates summing to one, no slot was ever free, so a
       reply waited forever or displaced a due packet.
     - medium
     - Replies leave only in slots with no due. A rate set that sums to more
       than 65,408/65,536 is rejected, so a free slot comes at least every
       512 slots. Outstanding configuration packets are limited to the
       reply depth.
     - bench run ``config``
   * - R7
     - A 42-bit tick count wrapped at 2^42, which is no multiple of the PCR
       modulus, so the PCR jumped back about 18.7 hours.
     - medium
     - The count is 64 bits, and the stamper keeps a PCR mirror that it
       loads from the count modulo 300 x 2^33 only after a reset or an
       offset write.
     - bench run ``pcr`` with an offset near the modulus, stamper unit test
   * - R8
     - Leak-sweep write-backs shared the configuration slot of the context
       SRAM and could starve configuration without bound.
     - medium
     - Leak remainders stay in flops and the sweep never writes the SRAM,
       so the third slot is configuration's alone.
     - bench run ``config``, context writes under full load
   * - R9
     - A binary six-level compare of long keys needed about 2,430 ps against
       about 2,050 ps in the loop's two compare cycles.
     - medium
     - The key is 16 bits and the compare is a radix-4 tree of three
       levels.
     - placed timing of the pick loop
   * - S1
     - ``ing_space`` as a level cannot count segments still in the NoC, so a
       sender several hops away could start a second segment into 128 free
       bytes and overwrite unread data.
     - high
     - ``ing_space`` returns counted credits: each toggle of a bit returns
       one segment credit, and a sender starts with 4 per program.
     - bench runs with a delayed credit return
   * - S2
     - A lone reset of clk_pkt lost a job that the scheduler had handed
       over, so its ring words were never released, and repeated resets
       left a program that could never become eligible.
     - high
     - The core keeps each job until the packetizer releases it and offers
       every unreleased job again after a reset of clk_pkt.
     - bench reset run with repeated lone ``rst_pkt_n``
   * - S3
     - An asynchronous reset assertion changed ``egr_tvalid``,
       ``ing_tready`` and synchronous-reset inputs between clock edges,
       inside the setup window of logic that was still running.
     - high
     - Assertion and release are both synchronous. The port gating and each
       domain's reset come from registered copies of one synchronizer
       stage.
     - bench reset runs, timing of every reset register as a normal path
   * - S4
     - Segments that end on a partial beat inside an access unit broke the
       ring's packing, so a program could hold 100 bytes in 25 words and
       never become eligible.
     - medium
     - Only an access unit's last beat may be partial. Ingress checks the
       rule, counts a break as an error and stores such a beat as 16 bytes,
       so the ring stays packed.
     - bench error run
   * - S5
     - The PCR restarted near 0 after a lone reset of clk_stc while the
       encoders' PTS went on, so decoders would stall every program.
     - high
     - A ``STC_OFFSET`` command sets the offset added to the count. After a
       reset that loses the time base, no PCR is sent until the offset is
       written, and the first PCR after it has the discontinuity bit set.
     - bench run ``pcr``, stc reset case

   * - R10
     - With clk_pkt and clk_eg driven by divider registers, the divided
       registers of a simulation took the values that clk_core registers
       loaded on the same edge, where silicon takes the old ones. A ring
       read was captured after the SRAM had already changed, and every
       clk_core to divided-clock transfer arrived a divided cycle early,
       so the simulated design was not the one that would be built.
     - high
     - The divided clocks are clk_core pulses through clock gates on the
       clk_core root, opened by a divider counter. Their edges are clk_core
       edges in simulation and in silicon. Only the two gates sit on an
       early tap of the root, no register is in the divided clocks' path,
       and the three trees are balanced as one (this also serves R4).
     - every bench run, gate-level simulation, clock tree run

   * - R11
     - The divider reloads once ``rst_pkt_n`` and ``rst_eg_n`` have been
       seen low for two clk_core cycles, but the divided logic enters reset
       up to 15 ns later. A ``div_sync`` pulse 4 clk_core cycles after the
       resets fall, as the interface then allowed, gave running egress logic
       a clk_eg cycle of 2.5 ns and let multicycle launches be captured
       1.25 ns after they loaded.
     - medium
     - The interface now requires the pulse at least 16 clk_core cycles
       after both resets are low and says plainly that a sooner pulse can
       shorten a running cycle. The bench's power-up keeps that spacing.
     - bench power-up in every run; ``full_load`` pulses ``div_sync`` under
       traffic on all 16 streams at the aligned phase and at each other
       phase. A pulse sooner than 16 cycles after the resets fall breaks
       the interface's rule and is not simulated
   * - R12
     - The documents still named ``scan_en`` as the test enable of every
       clock gate and described test muxes on the divided clocks, while the
       two divider gates take ``test_mode``.
     - low
     - The interface, the specification and the comments of the shift SDC
       and the flow now say that the divider gates take ``test_mode``.
     - reading
   * - R13
     - After scan shift the divider counter and the shadow phase counter
       hold whatever was shifted in, so they can disagree and lose the
       alignment with the encapsulator.
     - low
     - The interface and the integration notes require the power-up
       sequence, with its ``div_sync`` pulse, after scan test.
     - reading; the scan shift check covers the shift itself
   * - R14
     - The documents still said that ``scan_en`` opens every clock gate but
       the divider gates. In shift, with ``u_packetizer.ring_rd_valid_q``
       and ``u_ingress.out_valid_q`` shifted to 0, a ring SRAM's chip enable
       is 0 and its gate stays closed, so the macro gets no clock.
     - low
     - The interface, the specification and the shift SDC's comment now
       name the SRAM gates, whose test enable is tied low. No scan flop is
       clocked behind them, so the chains are not affected.
     - reading; the scan shift check
   * - R15
     - A staging SRAM's data pin missed hold by 0.3 ps at the fast corner
       in sign-off (``st_wr_data_q[83]`` to ``g_sram[3]`` ``wd_in[19]``):
       the gate and the buffer behind it made the SRAM's clock branch
       47 ps against the writer's 32 ps, and the ECO stage had timed the
       path at +2.1 ps on its own extraction.
     - medium
     - The staging and context SRAMs are aimed 30 ps ahead of their
       registers' mean, and the ECO stage keeps 5 ps of hold in hand.
     - sign-off slack check; runs/sram_margin.rst
   * - R16
     - With the gates a macro sees no idle edge, so its model no longer
       makes the word unknown after one. A reader that took the read data
       one edge late, such as a context read in a slot with no job pending,
       would hold the right word and pass the bench.
     - low
     - None in the design, since the real macro also keeps its word. The
       specification names each reader's capture edge, and the README lists
       the gap as a weakness of the bench.
     - reading of the readers; bench run ``collide`` for a write between
   * - R17
     - At 64 programs the bench's ``protocol`` run fails: it expects the
       ingress error count to rise by 12, two of them from data segments
       for program ``PROGRAMS_DEFAULT + 5``, but skips those segments when
       that index is 64 or more, which it is at every count from 59. The
       block counts the other 10 errors, as it must, since a 6-bit
       ``ing_tdest`` has no index above 63.
     - high
     - None in the design. The bench expects one error for each segment
       that it sent. From 59 to 63 programs it sends the segments to
       program 63, and at 64 it sends none and notes that a 6-bit
       ``ing_tdest`` has no index above the block's.
     - sign-off bench, coverage, mutant and gate-level checks of
       ``tsmux_p64`` in run ``signoff-10`` (12 of 12 runs pass)
   * - R18
     - The program count check ran only ``workload`` and ``pcr`` at each
       other count, 2 of the 12 runs, so it passed at 64 while ``protocol``
       failed there.
     - medium
     - The check now runs every run that the design list names, at 56
       programs. The derivative at 64 runs them in its own sign-off
       configuration.
     - ``make programs``; sign-off bench check of ``tsmux_p64``
   * - R19
     - The GDS merge stamped the time of writing into the library header
       and every cell record, so two merges of one routed DEF differed in
       3,906 bytes, and a rebuilt base could not be compared to the byte.
       Only the DEF's hash had been compared.
     - medium
     - The merge writes no time stamps. Two builds from the same stage
       inputs give the same DEF and GDS bytes, and their hashes are
       recorded.
     - runs/spares-1.rst; runs/base-2.rst, which records the hashes of
       every build of release 1.3
   * - R20
     - Spare flops with tied inputs and clocks are unstitched, and one kind
       is a plain flop, so the floorplan and scan check, which fails every
       plain or unstitched flop but a synchronizer's first stage, failed the
       base with spares.
     - high
     - Spares carry the prefix ``spare_``, and the specification names the
       idle spare flops as the one exception. The check counts them as a
       class and fails on every other flop off the chains, a spare flop in
       use included. A metal change that uses a spare flop stitches it or
       lists it as unscanned with its reason.
     - ``make floorplan-check``; ``make floorplan-check-case``, whose case
       cuts a chain at an ordinary flop and uses a spare flop unstitched
   * - R21
     - A metal-only change reroutes neighbouring nets and may hang a spare
       flop on a clock leaf, and no cell can then be added or resized. The
       base of release 1.2 met hold by +2.2 ps (derivative) and +3.6 ps
       (block), and the derivative's clock report read 78.7 ps of shift
       skew and 78.6 ps at a clock gate enable against 80 ps.
     - high
     - The base keeps at least +5 ps of hold at the fast corner and every
       clock report figure at most 75 ps. The ECO keeps 10 ps of hold and
       repeats its repair on its own routed result, late ring SRAM gates
       are fed a level higher, and every spare group holds hold delay cells
       and a clock buffer.
     - sign-off slack check and the clock report of each configuration
       (runs/margins.rst, runs/base-2.rst, runs ``signoff-12`` and
       ``signoff-13``)
   * - R22
     - The placement repair gives the extra loads of a tie net tie cells of
       their own, so a revision bit with several loads would have had
       several drivers, and moving one of them to its opposite tie would
       change only some loads, with no report.
     - high
     - The eight revision ties and their nets are dont_touch before any
       repair, in synthesis and in the layout, and each alternate tie is
       locked beside its driver. The spare check fails on a split pair.
     - ``make check-spares`` and its case; ``make floorplan-check``
   * - R23
     - The clock report failed every register clock pin without a clock,
       so it failed the tied clock pins of the spare flops in every mode
       and corner, while the clock check only counted them.
     - medium
     - The clock report and the clock check count idle spare flops as a
       class of their own and still fail on any other unclocked pin.
     - ``make clock-report`` and ``make clock-report-case``
   * - R24
     - The revision field changes the synthesized netlist that sizes the
       outline, and the block had about 19 um2 of cells to spare before
       its 43,600 um2 goal.
     - medium
     - The outline is sized again from the new synthesis, which came out
       12.5 um2 smaller in the block and 21.4 um2 smaller in the
       derivative.
     - sign-off size and goals checks; ``make check-utilization``
   * - R25
     - The 20 um cover rule reaches into the SRAM pin channels, whose
       placed cells stand up to 84 um from the core rows outside them.
     - medium
     - The spare step places groups wherever a row point lies more than
       17 um from every group, channels included.
     - ``make check-spares`` on the routed layouts (runs/spare_cells.rst)
   * - R26
     - Nothing tested ``IDENTITY``, and the controller's unit bench used
       0x07 as its unknown opcode, so mutants of the new logic would have
       survived and the unit bench would have failed.
     - high
     - The model and four bench runs check every field of the identity
       word at 48, 56 and 64 programs, its place among other commands, and
       that it keeps ``misaligned``. The unit bench's unknown opcode is
       0x08.
     - sign-off bench and mutant checks of both configurations; ``make
       programs``
   * - R27
     - Release 1.3 cleared the configuration controller's copy of the
       stream rates and their sum in a core reset alone, while the egress
       kept its rates. With all 16 streams at ``RATE`` 4088 (sum 65,408),
       a core reset of 8 clk_core cycles and then ``RATE`` 8176 for stream
       0 was accepted with status 0, although the egress then used 69,496.
       Streams fell due more than once a slot, and configuration stalled
       until ``rst_eg_n``.
     - high
     - The rates, their sum, the changed flags and the launch registers
       are cleared only while clk_eg is in reset (metal revision 1). A chip
       of metal revision 0 needs every rate written again after a core
       reset alone, as the integration notes give.
     - bench run ``resets`` (fails on release 1.3's RTL, runs/bench-1.4.rst);
       equivalence of both metal layouts in ``signoff-14`` and
       ``signoff-15``
   * - R28
     - In release 1.3 a ``STATUS`` decoded in the clk_core cycle in which
       an ignored, misaligned ``div_sync`` pulse was sampled cleared the
       sticky ``misaligned`` bit without reporting it, so that pulse was
       never reported.
     - low
     - The pulse sets the bit with priority over the clear (metal revision
       1), so the next ``STATUS`` reports it.
     - bench run ``resets``, pulse sweep around a ``STATUS`` decode;
       equivalence of both metal layouts
   * - R29
     - The first proofs of the change lists read a netlist patched by hand
       and a connection-only DEF, and the lists changed after them.
     - high
     - The equivalence and RTL checks of sign-off read the routed layouts
       that the metal stage writes from the committed lists.
     - equivalence and RTL checks in ``signoff-14`` and ``signoff-15``
   * - R30
     - A core reset loses the reply of a ``RATE`` that has already taken
       effect, both in the reset's first cycle and for a reply still
       waiting in the FIFO, and software cannot read the rates back.
     - medium
     - The interface states the first case among the requests that meet,
       and the integration notes tell software to write again every
       ``RATE`` whose reply has not arrived; the same value is always
       accepted.
     - documents; bench run ``resets`` (core resets as 16 replies leave)
   * - R31
     - The power-up rule allowed the divided resets to be released 4
       clk_core cycles after the ``div_sync`` pulse, before the divided
       clocks have run, so the egress reset could be seen for no cycle.
       With the fix it alone clears the controller's rates.
     - medium
     - The interface counts the minimum low times of ``rst_pkt_n`` and
       ``rst_eg_n`` from the pulse (16 and 32 clk_core cycles).
     - bench power-up (48 cycles after the pulse); ``make check-xprop``
   * - R32
     - A ``RATE`` taken while clk_eg is in reset is replied to as accepted
       and then lost, which the interface did not say.
     - medium
     - The interface's reset table says so, and the bench leaves the case
       out, as doc/verification.rst lists.
     - documents
   * - R33
     - Size-1 spare gates drive loads that larger cells drove: a NOR2 into
       a BUFx8 (block), a NAND2 into 14 scheduler inputs and a NOR2 into a
       BUFx10 (derivative), and two spares in series over 47 um before
       stream 0's changed flag (derivative).
     - medium
     - None needed: the paths through the change keep at least +112.9 ps
       of setup and +57.0 ps of hold (runs/metal_paths.rst,
       runs/tsmux_p64/metal_paths.rst), and no slew or capacitance limit is
       missed.
     - slack and electrical checks of ``signoff-14`` and ``signoff-15``

Speed grade 900
---------------

The plan of the 900 MHz speed grade was reviewed against the RTL, testbench,
model, constraints and worst paths of release 1.4, for what breaks or is
judged wrongly when the same RTL runs with clk_core at 900 MHz. Its findings
are numbered S1 to S5 within this table, and the rows below are those that
the testbench answers.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S2
     - The bench divided the workload's packets by a fixed slot of 60 ns, so
       at 900 MHz it reported 25,018 Mb/s, and a goal of 28,000 Mb/s would
       have passed five lost packets in 1,024 slots (1,017 against 1,022).
     - high
     - The bench counts packets over the slots of the period that it
       simulates. Its floor is 25,000 Mb/s scaled with the clock, 28,125 at
       900 MHz as the grade's goal, and scaled again to the simulated
       period, so that one lost packet fails at either clock.
     - bench run ``workload``, 25,017 Mb/s at 1.25 ns and 28,173 Mb/s
       against a floor of 28,151 at 1.111 ns (run ``bench-1.4.1``)
   * - S3
     - The bench bounded the time base's valid delay after the reply to
       ``STC_OFFSET`` at 46 clk_pkt cycles, which assumes that ``clk_stc``
       ticks come at most 15 clk_pkt cycles apart. At 2,222 ps they come 17
       apart, so an offset just after a tick would fail the bench falsely.
       The documents gave the bound for 800 MHz alone.
     - high
     - The bench takes the tick spacing as the ``clk_stc`` period over the
       clk_pkt period, rounded up, and the bound as 43 cycles plus that
       spacing less 12 (48 clk_pkt cycles at 900 MHz). The interface and the
       specification give this and every other figure in nanoseconds or in
       cycles of one clock against another for both grades.
     - bench run ``pcr`` at 1.25 ns, and at 1.111 ns on a copy of the RTL
       whose stamper takes 2,222 ps (run ``bench-1.4.1``); interface, PCR
       section
   * - S5
     - At a 1 ps time precision a half period of 555.5 ps rounds, while the
       bench predicted clk_core edges from 1.111 ns, so its detector of
       ``clk_stc`` rises on a clk_core edge drifted within a few dozen cycles
       and missed coincident edges.
     - high
     - The bench simulates the given period with its half period rounded
       down to a whole picosecond (1.110 ns for 1.111 ns) and judges every
       window and edge by that period. A run fails if clk_core rises off the
       predicted edge, and its last note counts the marked ``clk_stc`` rises.
     - bench run ``review_au`` at 1.111 ns, which marks 139 rises, the
       last at clk_core edge 139,114 (run ``bench-1.4.1``)

Checked with no fault
---------------------

The area at 56% utilization, the width of the north SRAM row with 15 um pin
channels, the pin counts of each edge, the link rate of 25.07 Gb/s, the ring
write bandwidth of 74.7 Gb/s on average at full load, the staging addresses (at most 253), the egress
output and ingress input slack, and the PCR error were worked through with
no fault found. For the SRAM gates, every reader's capture edge, an access
in the first cycle after each reset (the gate's latch is open while the
clock is low, so the first enabled edge passes), the staging gates behind
the clk_pkt divider gate, scan capture and the four-state reset check were
worked through with no fault. The gate enables add clock-gating checks: in
the layout of run ``recovery-7`` a ring gate's enable kept 260 ps of setup
against 363 ps at its chip enable pin, and the worst skew at a gate enable
from clk_pkt to clk_core was 73 ps against the 80 ps limit, which the clock
report holds.

For the derivative, the outline of 214.3 x 214.4 um (55.9% at the start),
the ring row's pin channels of about 18 um, the index range checks at 64
(all in range), the ring and context SRAM rows (all in use, the ring
address reaching row 255), the leak sweep's 192 cycles, the widths of the
word, end, job and credit counters, the configuration fan-out (the flops
of the clk_pkt and clk_eg units are the same at 48 and 64, only the
scheduler and ingress grow, both on clk_core) and the placed slack of the
pick loop's stages were worked through with no fault found.

For the base ready for metal-only changes, the outline at 56% (the spares
are added after global placement and stay out of the synthesized netlist),
the equivalence of the revision tie cells across the RTL, the synthesized
and the final netlists, the structure check's constant outputs (ports
only), and scan shift and a random start with spares whose inputs and
clocks are tied were worked through with no fault found.

For metal revision 1, a core reset alone (a rate accepted before it still
reaches the egress once), an egress reset alone and all resets in any
order, the register inputs that lose the core reset in both netlists (310,
all in ``config_ctrl``: ``rate_q`` 256, ``rate_sum_q`` 17,
``rate_dirty_q`` 16, ``rate_value_q`` 16, ``rate_stream_q`` 4 and
``rate_valid_q`` 1, and no scheduler, reply or ``cfg_ready`` register), the
polarity of every new gate, and the scan, clock and clock gate pins, which
no change list touches, were worked through with no fault found.
