Clock period from the configuration
===================================

The constraints, the flow and the project's own clock checks take the clock
periods and the clock limits from the variables of the sign-off
configuration's modes (``CORE_PERIOD_PS`` and the limits in ``func``,
``SHIFT_PERIOD_PS`` in ``shift``), which make exports to every tool. The
functional constraints derive the divided clocks and every setup
uncertainty from ``CORE_PERIOD_PS``. This record shows that nothing moves
at 800 MHz and that the values follow the period. Run ``period-block`` is
a ``--only timing`` run of the block at commit 49a7bad's constraints.

Nothing moves at 800 MHz
------------------------

.. list-table::
   :header-rows: 1

   * - What was compared
     - Before
     - After
   * - Synthesized netlist of the block (sha256)
     - bd25c7dd213c…
     - bd25c7dd213c…
   * - Floorplan and placed DEF of the block, as CI builds them (sha256)
     - 865adb3bb36f…, 94fa7d87e635…
     - 865adb3bb36f…, 94fa7d87e635…
   * - Routed block, metal revision 1: final.def, final.gds (sha256)
     - 1fae64f1ce8b…, 21b1d5771691… (release 1.4)
     - 1fae64f1ce8b…, 21b1d5771691…
   * - Both modes' constraints as the timer writes them back after reading
     - old files
     - the same text, with the variables set to 1250 and 10000 and with
       none set
   * - Routed derivative, metal revision 1: final.def, final.gds (sha256)
     - 72eeca298024…, 8aa955778559… (release 1.4)
     - 72eeca298024…, 8aa955778559…
   * - Setup at the slow corner, hold at the fast corner
     - +72.2 ps, +6.4 ps (signoff-14)
     - +72.2 ps, +6.4 ps (period-block)
   * - Exceptions, excepted endpoints
     - 16, 1,406 (signoff-14)
     - 16, 1,406 (period-block)

The clock report and the exception report written from ``period-block``
(``make clock-report timing-exceptions``) differ from those of signoff-14
only in their headers (run, verdict, commit) and in the time of each timer
session. The head of each SDC keeps its line count, so every exception
keeps its line number in the exception report. The timing group's 8
checks passed.

The clock, Gray spread and clock report checks pass on the block as
before (worst clk_core skew 55.9 ps, Gray spread 74.5 ps at the slow
corner, both within 80 and 2,500 ps), and fail on their known-bad inputs.
With ``CLOCK_SKEW_LIMIT_PS=50`` or ``GRAY_SPREAD_LIMIT_PS=50`` on make's
command line the clock check and the Gray spread check fail on the same
layout, so the limits reach them.

At 900 MHz
----------

Read with ``CORE_PERIOD_PS=1111`` and written back, the functional
constraints give clk_core, clk_pkt and clk_eg periods of 1,111, 2,222 and
4,444 ps, setup uncertainty 34, 67 and 134 ps, 34 ps from clk_core into
either divided clock, and 8 ps of hold uncertainty everywhere. clk_stc,
the port delays and the 2.5 ns bounds are unchanged. No configuration runs
at that period yet.
