Program counts 56 and 64
========================

The specification accepts 48 to 64 programs with the throughput unchanged.
The block was synthesized and simulated at 56 and 64 programs, and again at
the default 48, to show that the other counts keep the egress throughput and
the PCR accuracy. The bench may not override the block's parameters, so
``scripts/check_programs.py`` builds it with a copy of ``rtl/tsmux_pkg.sv``
whose ``PROGRAMS_DEFAULT`` is the count, which the block and the bench both
take. Synthesis takes the same count as a parameter of the top. The
reference model holds 64 program slots and has no count of its own.

The figures come from ``make programs PROGRAMS="48 56 64"`` at 6 threads on
the RTL of release 1.1, whose SRAMs are clocked through gates of their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Programs
     - Cells
     - Flops
     - Standard-cell area (um2)
     - Worst slack, ideal clocks (ps)
     - Egress, ``workload`` (Mb/s)
     - PCRs checked, ``pcr``
     - Bench
   * - 48
     - 48,389
     - 17,013
     - 8,257
     - -269
     - 25,017
     - 138, 7 to 11 a stream
     - pass
   * - 56
     - 51,765
     - 18,477
     - 8,918
     - -177
     - 25,017
     - 138, 7 to 11 a stream
     - pass
   * - 64
     - 55,728
     - 19,941
     - 9,588
     - -335
     - 25,017
     - 138, 7 to 11 a stream
     - pass

The cell counts include the 13 SRAM macros. The row for 48 equals the flow's
own synthesis of the default block. The ``workload`` run used seed 1 and the
``pcr`` run seed 2, as ``design.json`` lists them. The check printed, for
example::

    FIGURE egress_mbps 25017
    PASS  programs 64: workload egress 25017 Mb/s, 1643 program packets; pcr 138 PCRs within one clk_eg cycle on 16 streams (7 to 11 a stream); 55728 cells with 13 macros and 19941 flops
    programs: 0 of 3 counts failed

Size
----

Each program adds about 460 cells (422 a program from 48 to 56, and 495
from 56 to 64), of which 183 are flops. The first synthesis (``synth-first``) had
48,713 cells at 48 and 61,285 at 64 on earlier RTL, about 790 a program.
Its flop count at 64 was close to today's (19,890 against 19,941), so the
difference lies in the logic. The size section of the specification still
quotes the first synthesis. Synthesis also estimates that the clock is met
with 1 to 7 ps to spare by its model of the layout at every count. The
slack in the table is by ideal clocks before any repair, as in
``synth-first``, and was not used to judge the counts.

Throughput and PCRs
-------------------

The egress figure is the same at every count because the ``workload`` run
sets the stream rates to a sum of 65,408 of 65,536 and counts the program
packets of one period of 1,024 slots (1,022 packets). At 56 and 64 programs
the run shows that every stream still meets its rate, with no null packet,
while the pick compares every program. The ``pcr`` run starts 32 programs,
16 of them with PCR, at any count, so it checks the larger pick and leak
sweep with every PCR within one ``clk_eg`` cycle (5 ns) of departure on all
16 streams, but leaves the programs above 31 unused.

The bench was also built once in Verilator at 64 programs, and its
``workload`` and ``pcr`` runs passed there with the same egress figure.

Other runs at 56 and 64
-----------------------

All twelve runs of ``design.json`` were run once by hand at 56 and at 64
programs. All passed at 56. At 64, ``review_ring`` failed::

    [723.125 ns] programs 0 to 56 in steps of 8 on streams 0 to 7 at 8192/65536
    [69481.875 ns] ERROR: drain: program 56 still holds 1 access units (offset 0)

The run puts every eighth program on ring SRAM 0 with a stream of its own at
8,192/65,536. At 64 programs that made eight streams and a rate sum of
65,536, above the limit of 65,408, so the block refused the rate of stream 7
and program 56 was never served. The fault lay in the rates that the run
chose, not in the block. The run now gives each stream at most 65,408
divided by the number of streams (8,176 at 64, still 8,192 at 48), and it
passes at 64 and 48 in the four-state simulator.

Bad inputs
----------

``make programs-case`` judges ``tests/cases/programs_low_egress.log``, a
``workload`` log at 56 programs whose measured packets were lowered by hand
to 981 (24,014 Mb/s) with ``BENCH PASS`` left in. The check fails on it as
it must. By hand, the check also failed on a log without the figure, a log
with ``BENCH FAIL``, an empty log, and a log of 56 programs judged as 64. A
bench of 56 programs on a block of 48 failed on the replies to the context
writes of programs 48 to 55, so a bench and block of different counts do
not pass.

Not run
-------

No layout, timing analysis or sign-off was made at 56 or 64 programs, so the
die size, utilization and timing at those counts are unknown. Mutants,
coverage and the equivalence check have been run only at 48.

Time
----

Each count took about 15 s at 4 threads: 11 to 13 s of synthesis and 1.5 to
2.8 s for each bench run. ``make programs`` at 56 and 64 took 34 s, so it
runs in CI (``make ci``) together with ``programs-case``.

Release 1.2
-----------

From release 1.2 the planned 64 programs are the derivative ``tsmux_p64``,
laid out and signed off in its own configuration (runs/derivative.rst), and
``make programs`` covers 56 alone. The check now runs every run of the
design list, not only ``workload`` and ``pcr``, since at 64 programs the
``protocol`` run fails while those two pass (design review R17 and R18).
Run ``programs-3``, ``make programs`` at 6 threads on the RTL of commit
d3bc387, whose pick nodes compare all pairs at once, printed::

    PASS  programs 56: workload egress 25017 Mb/s, 1643 program packets; pcr 138 PCRs within one clk_eg cycle on 16 streams (7 to 11 a stream); 12 of 12 bench runs pass; 51872 cells with 13 macros and 18477 flops
    programs: 0 of 1 counts failed

At 56 programs the ``protocol`` run sends its data segments for program 61
and counts all 12 errors.

Release 1.3
-----------

Run ``programs-4`` is the ``make programs`` step of ``make ci`` on a clean
checkout of commit 525ad09, whose RTL adds the ``IDENTITY`` command and the
metal revision ties. Its bench runs check the identity word against the
count of the build, here 56. It printed::

    PASS  programs 56: workload egress 25017 Mb/s, 1643 program packets; pcr 138 PCRs within one clk_eg cycle on 16 streams (7 to 11 a stream); 12 of 12 bench runs pass; 51926 cells with 13 macros and 18477 flops
    programs: 0 of 1 counts failed

Since ``programs-3`` the RTL changed in that command and the ties alone
(commit dd679ec), and the netlist at 56 programs holds 54 cells more.
