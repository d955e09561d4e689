Release 1.0.1 sign-off
======================

Run ``signoff-6`` is ``make signoff`` on a clean checkout of commit
f7623bc, release 1.0.1: the block rebuilt from the RTL to GDS and every
hand-off view, the whole sign-off command, the project's own checks with
their known-bad inputs, and the run records. It took 47 minutes on this
machine. The RTL, constraints and flow are those of release 1.0, and the
routed layout came out the same to the byte (DEF sha256 93843c4d8493, as in
``signoff-5``), so every layout and timing figure equals that run's. What
changed is the bench, the project's own checks and the records. The
command's verdict::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  crossings    7 of 7 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  bench        16 of 16 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  parasitics   3 of 3 items passed, 263 s
    PASS  macros       15 of 15 items passed, 263 s
    PASS  electrical   13 of 13 items passed, 266 s
    PASS  corners      11 of 11 items passed, 275 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  lvs          7 of 7 items passed, 327 s
    PASS  rtl          6 of 6 items passed, 394 s
    PASS  routing      5 of 5 items passed, 514 s
    PASS  exceptions   3 of 3 items passed, 818 s
    PASS  constrained  19 of 19 items passed, 819 s
    PASS  clocks       16 of 16 items passed, 820 s
    PASS  sdc          23 of 23 items passed, 820 s
    PASS  power        4 of 4 items passed, 858 s
    PASS  drc          3 of 3 items passed, 965 s
    PASS  ir           2 of 2 items passed, 1012 s
    PASS  gatesim      24 of 24 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 1092 s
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
    PASS  clock report: 48 figures judged, cross-domain register skew up to 40.9 ps, clock gate enables up to 74.9 ps, all within their limits, in 18 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 5 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    PASS  log warnings: 212 warnings in 12 logs, each listed for its log in tools/warnings.rst
    checks: 0 of 12 failed
    check cases: 0 of 11 failed

What changed against signoff-5
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-5 (1.0)
     - signoff-6 (1.0.1)
   * - Bench runs
     - 12, 35.5 s of wall time
     - 12 (``full_load`` added, the two ``reset_sweep`` runs merged),
       29.1 s
   * - Mutants caught, all and control
     - 96.7% and 90%
     - 96.7% and 95%; 104 is caught by ``full_load``, 15 and 106 survive
       and are proved equivalent
   * - Coverage, lines and branches
     - 99.3% and 98.8%
     - 99.3% and 98.8%
   * - Clock gate enables, clk_pkt to clk_core
     - 74.9 ps, reported
     - 74.9 ps, judged against 80 ps, pass
   * - Own checks and known-bad cases
     - 11 and 10
     - 12 and 11 (log warnings added), and the path reports' case in the
       records
   * - Log warnings
     - not checked
     - 212 in 12 logs, each listed with its cause in tools/warnings.rst

Records
-------

runs/worst_paths.rst now holds the paths in full as the timer prints them,
71 of them with a note on each, from a session for each mode and corner on
the run's database, libraries and parasitics. Every session's worst setup and
hold slack equalled the run's (func +57.812 and +7.480 ps, shift +2,421.247
and +7.480 ps). The worst functional setup paths run from a program's state
register through the eligibility and the serial first level of the pick tree
into its group registers. The worst hold paths in both modes are scan links
from one flop's output straight into the next flop's scan input, which meet
hold with 7.5 to 9.9 ps. Of the crossings, clk_core to clk_pkt keeps 544 ps of
setup and 21.7 ps of hold. runs/clock_skew.rst, runs/cell_classes.csv and
runs/sram_margin.rst are unchanged from signoff-5 but for the gate enables,
which are now judged.

Not run or estimated
--------------------

The SRAM paths and the power rest on typical-only SRAM views and are
estimates. The IR drop is fed at the block's M9 pins. No layout was made at
56 or 64 programs. The clock report and the SRAM margin table time with the
layout tool, whose port and data path figures can differ from sign-off's by
a few picoseconds, while the path reports use the sign-off run's own timer.
