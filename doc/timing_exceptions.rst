Timing exceptions and clock skew
================================

The block is timed in two modes. In the functional mode
(``constraints/func.sdc``) clk_core runs at 1.25 ns, clk_pkt and clk_eg are
generated clocks on the outputs of the two divider clock gates, and clk_stc
is the asynchronous 27 MHz clock of the system time counter. In the scan shift
mode (``constraints/shift.sdc``) ``test_mode`` and ``scan_en`` are 1 and
clk_core, at 10 ns, is the only clock. Every path between clk_core and a
divided clock is timed as synchronous, and so are the paths between clk_pkt
and clk_eg. The constraints have no clock groups and no false path that
removes both checks.

You sign off the timing on the layout and parasitics of a sign-off run. Use
this page to check that every exception is still the one that was argued for,
that it covers what it did, and that the clock trees keep the skew that the
synchronous crossings rely on.

Exceptions
----------

Each exception has its reason in a comment of its SDC. The tables give the
endpoints that it covers in the routed layout, counted as the section
Counting the endpoints describes, and what makes it safe.

.. include:: generated/exception_counts.rst

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 16 13 15 8 24 24

   * - Constraint
     - From
     - To
     - Endpoints
     - Reason
     - Backed by
   * - ``set_case_analysis 0``
     - ``test_mode``
     - the system time clock mux and the test enables of the two divider
       gates
     - |func mode select case test_mode|
     - The test controller holds ``test_mode`` low in operation. The constant
       selects the VCXO clock at the mux, so clk_core does not reach the
       clk_stc registers.
     - ``test_mode`` is a static input (interface document, section Ports).
       The testbench holds it at 0 outside the capture windows of its
       ``test_mode`` run (verification document, section Testbench).
   * - ``set_case_analysis 0``
     - ``scan_en``
     - the scan enable of every scan flop and the test enable of every other
       clock gate
     - |func mode select case scan_en|
     - ``scan_en`` is low in operation, so its paths carry no change and are
       not timed in this mode.
     - Both modes hold ``scan_en`` constant (integration notes, section
       Test). The testbench holds it at 0.
   * - ``set_max_delay 2500 -ignore_clock_latency``
     - ``scan_in[15]``
     - clk_stc registers
     - |func system time scan chain max delay|
     - Chain 15 holds the clk_stc registers alone, and its input is timed on
       clk_core, which is asynchronous to clk_stc in this mode. The path
       carries no data while ``scan_en`` is low. The bound keeps its wire
       delay as short as that of the other asynchronous inputs.
     - The ``scan_en`` constant above. The shift mode times the chain on
       clk_core, and the scan shift check of ``make checks`` shifts through
       every chain.
   * - ``set_false_path -hold``
     - ``scan_in[15]``
     - clk_stc registers
     - |func system time scan chain false path hold|
     - No hold check applies between asynchronous clocks.
     - As above.
   * - ``set_multicycle_path 2 -setup -start``
     - job queue outputs (``job_valid_q``, ``job_q``) and the system time
       offset (``offset_valid_q``, ``offset_value_q``)
     - clk_pkt
     - |func core to packet clock multicycle setup|
     - The launch registers load only in ``pkt_last`` cycles (phase 1 or 3),
       so they change at clk_pkt edges and hold for the whole clk_pkt cycle
       that captures them.
     - The ``pkt_last`` enable (specification, section Divider and phase).
       Assertions in ``job_queue`` and ``config_ctrl`` require the registers
       to be stable after every other cycle, and the simulator checks them
       in every testbench run.
   * - ``set_multicycle_path 1 -hold -start``
     - as above
     - clk_pkt
     - |func core to packet clock multicycle hold|
     - The hold check stays at the common edge, because a ``pkt_last`` load
       changes the registers at that edge.
     - As above.
   * - ``set_multicycle_path 4 -setup -start``
     - issued streams (``issued_valid_q``, ``issued_streams_q``), released
       jobs (``released_valid_q``, ``released_stream_q``), stream rates
       (``rate_valid_q``, ``rate_stream_q``, ``rate_value_q``) and replies
       (``reply_valid_q``, ``reply_data_q``)
     - clk_eg
     - |func core to egress clock multicycle setup|
     - The launch registers load only in ``eg_last`` cycles (phase 3), so
       they change at clk_eg edges and hold for the whole clk_eg cycle that
       captures them.
     - The ``eg_last`` enable (specification, section Divider and phase).
       Assertions in ``scheduler`` and ``config_ctrl``, checked by the
       simulator in every testbench run.
   * - ``set_multicycle_path 3 -hold -start``
     - as above
     - clk_eg
     - |func core to egress clock multicycle hold|
     - The hold check stays at the common edge, because an ``eg_last`` load
       changes the registers at that edge.
     - As above.
   * - ``set_max_delay 2500 -ignore_clock_latency``
     - Gray count and valid bit (``u_stc.gray_q``, ``u_stc.valid_q``)
     - first synchronizer stages of the PCR stamper (``u_pcr.u_sync.meta_q``)
     - |func system time to packet clock max delay|
     - The count is asynchronous to clk_pkt. The bound keeps the bits within
       one clk_pkt cycle of each other, so the synchronized count is at most
       one tick off (specification, section PCR error budget).
     - A two-flop synchronizer on every bit. The count is Gray coded and the
       valid bit falls before the count clears (specification, section PCR
       stamper). The Gray spread check of ``make checks`` holds the spread
       to 2.5 ns, and the sign-off run's crossing check accepts both
       synchronizers.
   * - ``set_false_path -hold``
     - as above
     - as above
     - |func system time to packet clock false path hold|
     - No hold check applies between asynchronous clocks.
     - As above.
   * - ``set_max_delay 2500 -ignore_clock_latency``
     - ``rst_core_n``, ``rst_pkt_n``, ``rst_eg_n``, ``rst_stc_n``
     - first stages of the four reset synchronizers and of the divider's
       reset synchronizer
     - |func reset ports max delay|
     - The resets are asynchronous to every clock, so the bound limits only
       their wire delay.
     - Every reset enters a two-flop synchronizer on its own clock
       (specification, section Resets), and ``rst_pkt_n`` and ``rst_eg_n``
       also enter the divider's clk_core synchronizer (specification,
       section Divider and phase). The sign-off run's crossing check accepts
       all of them.
   * - ``set_false_path -hold``
     - as above
     - as above
     - |func reset ports false path hold|
     - No hold check applies to an asynchronous input.
     - As above.

.. list-table:: Scan shift mode
   :header-rows: 1
   :widths: 16 13 15 8 24 24

   * - Constraint
     - From
     - To
     - Endpoints
     - Reason
     - Backed by
   * - ``set_case_analysis 1``
     - ``test_mode``
     - the system time clock mux and the test enables of the two divider
       gates
     - |shift mode select case test_mode|
     - The divider gates pass every clk_core pulse and the mux selects
       clk_core, so every register shifts on clk_core.
     - Specification, section Clock gates, scan and test. Integration
       notes, section Test.
   * - ``set_case_analysis 1``
     - ``scan_en``
     - the scan enable of every scan flop and the test enable of every other
       clock gate
     - |shift mode select case scan_en|
     - Every scan flop takes its scan input and every clock gate is open, as
       in shift.
     - The scan shift check of ``make checks``, which shifts through every
       chain of the final netlist.
   * - ``set_max_delay 2500 -ignore_clock_latency``
     - ``rst_core_n``, ``rst_pkt_n``, ``rst_eg_n``, ``rst_stc_n``
     - first stages of the reset synchronizers
     - |shift reset ports max delay|
     - The resets stay asynchronous in shift and enter the same
       synchronizers as in the functional mode.
     - As in the functional mode.
   * - ``set_false_path -hold``
     - as above
     - as above
     - |shift reset ports false path hold|
     - No hold check applies to an asynchronous input.
     - As above.

Counting the endpoints
~~~~~~~~~~~~~~~~~~~~~~

``scripts/count_exceptions.tcl`` reads the layout and one mode in a session of
the layout tool, records every exception call of the SDC as the timer
receives it, and counts what it covers:

- A path exception covers the distinct endpoints of the timed paths that
  match its ``-from``, ``-to`` and ``-through``, for the check that it
  changes. A false path of the hold check is counted on the setup paths
  that the same points keep.
- A constant covers the register, macro and clock gate inputs in the fan-out
  of its port that it holds at a value.

The count fails on an exception that covers nothing, on a command that it
does not count (such as ``set_disable_timing`` or ``set_clock_groups``), and
when this page does not list an exception of the SDC or lists one that the
SDC lacks. The multicycle paths also cover scan inputs of the capturing
domain, which carry no data while ``scan_en`` is low. The counts per line:

.. include:: generated/exception_lines.rst

Clock uncertainty
-----------------

Setup uncertainty is 3% of the capture clock's period, rounded up to the
picosecond, and clk_core's own (38 ps at 800 MHz) on every path from
clk_core into a divided clock. The constraints compute these from the
configuration's clock period. Hold uncertainty is 8 ps everywhere
(specification, section Clocks). The timer applies the values below, read
from the worst path of each clock pair. A pair that is set by the capture
clock takes that clock's own uncertainty, so paths from a divided clock into
clk_core carry 38 ps and paths between clk_pkt and clk_eg carry the capture
clock's 75 or 150 ps. Pairs under a ``set_max_delay`` bound carry none.

.. include:: generated/clock_uncertainty.rst

Clock insertion and skew
------------------------

The limits are those of the specification, section Clocks: insertion at most
350 ps on clk_core and 420 ps on clk_pkt and clk_eg, from the ``clk_core``
port, and skew at most 80 ps within each domain and between the launch and
capture registers of every path between clk_core and a divided clock. The
same 80 ps is applied to the paths between clk_pkt and clk_eg.
``scripts/report_clock_skew.tcl`` measures them in one session of the layout
tool for each mode and corner, because with several corners loaded a
generated clock takes the slow corner's latency up to its gate at the fast
corner too. The corners are slow (SS), typical (TT) and fast (FF), with the
parasitics that the sign-off run extracted for each.

Every figure is the late arrival of the rising edge at a clock pin, with the
constraints' own derates (5% late), so it reads a few percent above the
arrival without derates. The sinks of a clock are every register and SRAM clock
pin that it reaches. In the shift mode clk_core reaches all of them, and
all are held to the 350 ps of clk_core.

.. include:: generated/clock_insertion.rst

The skew of a domain is its latest sink less its earliest. The skew of a
path is the capture register's arrival less the launch register's. A
positive figure takes from the hold margin of the path and a negative one
from its setup margin. Every endpoint of a crossing group is
paired with every register of the launch clock in its fan-in. Scan inputs
are timed in the functional mode as well, so their pairs count with the
others. The crossing groups exist only in the functional mode.

.. include:: generated/clock_skew.rst

A clock gate's enable check is captured at the gate's own clock pin, which
stands one or more buffer levels above the registers of its tree. Those ends
are therefore earlier than the registers. A gate whose enable comes from the
other domain sits on both sides of a crossing path just as a register does,
so its pairs are held to the same 80 ps. They are listed apart from the
register pairs because of their earlier arrival.

.. include:: generated/clock_gate_skew.rst

The SRAMs have only typical timing views, and their clock pin loads are taken
from them at every corner, so the figures of SRAM clock pins are estimates.

Running the reports
-------------------

Both reports read the layout (``layout/final.def``) and the parasitics
(``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``) of a sign-off run. The
run folder is the make variable ``SIGNOFF_RUN``, which defaults to
``build/signoff/tsmux``::

    make clock-report
    make timing-exceptions
    make clock-report timing-exceptions SIGNOFF_RUN=path/to/run

``make clock-report`` writes ``runs/clock_skew.rst`` and
``runs/clock_skew.csv`` and the three clock tables under
``doc/generated/``. ``make timing-exceptions`` writes the exception counts
and the uncertainty table there. Each generated file names the scripts, the
run folder with its verdict and DEF digest, and the commit that made it. The
logs and the figures of each session are kept in
``build/checks/tsmux/clock_report``. With ``CONFIG=tsmux_p64`` the same
targets read ``build/signoff/tsmux_p64`` and write ``runs/tsmux_p64/`` and
``doc/generated/tsmux_p64/``.

The clock report fails when a figure is over its limit, when a mode or
corner session does not finish, when an expected clock or crossing group is
missing, or when a register clock pin has no clock arrival. ``make
clock-report-case`` delays one packetizer capture register by 150 ps
(``tests/cases/clock_report_late_sink.tcl``) and passes only when the report
fails. ``make timing-exceptions-case`` adds a hold false path that matches no
path (``tests/cases/clock_report_stale_exception.tcl``) and passes only when
the count fails. Both reports and both cases are part of ``make checks`` and
``make check-cases``.

The paths from clk_stc into clk_pkt are asynchronous and are bounded by their
``set_max_delay``, so no skew is measured for them.

Derivative at 64 programs
-------------------------

The derivative ``tsmux_p64`` has the same constraints and the same
exceptions. Its endpoint counts are in
``doc/generated/tsmux_p64/exception_counts.rst`` and
``exception_lines.rst``, and its measured insertion and skew, from its own
sign-off run, are below.

.. include:: generated/tsmux_p64/clock_insertion.rst

.. include:: generated/tsmux_p64/clock_skew.rst

.. include:: generated/tsmux_p64/clock_gate_skew.rst
