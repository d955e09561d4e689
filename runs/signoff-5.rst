Release 1.0 sign-off
====================

Run ``signoff-5`` is ``make signoff`` on a clean checkout of commit
7257e57, release 1.0: the block rebuilt from the RTL to GDS and
every hand-off view, the whole sign-off command, the project's own checks
with their known-bad inputs, and the run records. It took 38
minutes on this machine. The command's verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  crossings    7 of 7 items passed, 152 s
    PASS  macros       15 of 15 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  bench        16 of 16 items passed, 254 s
    PASS  parasitics   3 of 3 items passed, 264 s
    PASS  electrical   13 of 13 items passed, 265 s
    PASS  slack        36 of 36 items passed, 277 s
    PASS  corners      11 of 11 items passed, 286 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  rtl          6 of 6 items passed, 455 s
    PASS  routing      5 of 5 items passed, 652 s
    PASS  power        4 of 4 items passed, 815 s
    PASS  exceptions   3 of 3 items passed, 831 s
    PASS  constrained  19 of 19 items passed, 831 s
    PASS  clocks       16 of 16 items passed, 831 s
    PASS  sdc          23 of 23 items passed, 832 s
    PASS  drc          3 of 3 items passed, 965 s
    PASS  ir           2 of 2 items passed, 984 s
    PASS  gatesim      24 of 24 items passed, 1017 s
    PASS  mutants      2 of 2 items passed, 1071 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1121 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow skew clk_core 52.8 ps (limit 80), cross-domain skew up to 39.9 ps (limit 80)
    PASS  gray spread: 130.7 ps at slow, 60.6 ps at fast (limit 2500)
    PASS  vt share: SLVT 3.3% of 56324 cells (limit 28%)
    PASS  utilization: starting utilization 55.95% (23858 um2 in 42641 um2), target 56% within 0.5 points
    views: 0 of 19 items failed
    PASS  clock report: 45 figures judged, cross-domain register skew up to 40.9 ps, all within their limits, in 15 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 6 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    checks: 0 of 11 failed
    check cases: 0 of 10 failed

Timing by mode and corner
-------------------------

Every check passed at every corner, so the total negative slack is 0
throughout.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func
     - +57.8
     - +395.1
     - +457.7
     - +22.8
     - +13.4
     - +7.5
   * - shift
     - +2,421.2
     - +2,449.1
     - +2,462.7
     - +22.8
     - +13.4
     - +7.5

Worst paths
-----------

runs/worst_paths.rst lists the five worst setup paths at the slow corner and
the five worst hold paths at the fast corner in each mode, from the run's
timing reports. What they are:

- Functional setup, all five: from a program's state register
  (``g_program[43].state_q[60]``) to the group keys of the pick tree
  (``group_key_q``). The path computes a program's urgency key and its first
  comparison in one clk_core cycle, across the scheduler. Placing the
  program banks that feed one group nearer the pick tree, or registering
  the keys before the first comparison, would shorten it.
- Functional and shift hold, all five the same paths: a scan flop's output
  to the scan input of the next flop in its chain (``eb_rate_q[6]`` to
  ``eb_rate_q[7]``, ``reserve_q[3]`` to ``job_q[0]``). These links join flops
  on two clock leaves, which the leaf order of the chains cannot avoid
  everywhere; each carries the hold margin of the repair, 7.5 to 9.7 ps.
  A chain order that also sorted leaves by their arrival would leave the
  later leaf launching into the earlier one.
- Shift setup, all five: a reset port to its synchronizer's first stage,
  bounded at 2.5 ns by ``set_max_delay``, with more than 2.4 ns to spare.
  Nothing needs improving.

Clocks, SRAMs and cells
-----------------------

runs/clock_skew.rst gives insertion and skew at every mode and corner:
clk_core reaches its latest register at 262 ps and clk_pkt and clk_eg at
230 and 220 ps (slow), within 350 and 420 ps. The skew within clk_core is
55.3 ps (70.2 ps in shift, where the divided and stc registers join it), and
the worst crossing is 40.9 ps from clk_eg to clk_core, within 80 ps. The
clock gate enables from clk_pkt to clk_core see up to 74.9 ps, reported
apart since the limit names flops. runs/sram_margin.rst gives the SRAM paths'
slack beyond their derated checks, and runs/cell_classes.csv the 56,324
placed cells by class.

Not run or estimated
--------------------

The SRAM paths and the power rest on typical-only SRAM views and are
estimates. The IR drop is fed at the block's M9 pins. No layout was made at
56 or 64 programs.
