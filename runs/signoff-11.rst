Release 1.2.1 sign-off of the block
===================================

Run ``signoff-11`` is ``make signoff`` on the clean checkout of commit
49faa23 that run ``signoff-10`` used, release 1.2.1: the block rebuilt from
the RTL to GDS and every hand-off view (beside the derivative's run), the
whole sign-off command, the project's own checks with their known-bad
inputs, and the run records. The whole run took 55 minutes, the sign-off command 26 of them. The
routed layout is that of release 1.2 to the byte (DEF sha256 ae7ca7563e95).
The checkout has no lock folder beside it, so the lock check had nothing to
compare; ``signoff lock`` passed in the working tree of the same commit. The excerpt leaves out
the lock check's N/A line.
The command's verdict::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  crossings    7 of 7 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  bench        16 of 16 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 355 s
    PASS  electrical   13 of 13 items passed, 355 s
    PASS  macros       15 of 15 items passed, 361 s
    PASS  corners      11 of 11 items passed, 368 s
    PASS  slack        36 of 36 items passed, 370 s
    PASS  coverage     3 of 3 items passed, 391 s
    PASS  lvs          7 of 7 items passed, 447 s
    PASS  rtl          6 of 6 items passed, 922 s
    PASS  power        4 of 4 items passed, 985 s
    PASS  routing      5 of 5 items passed, 1060 s
    PASS  exceptions   3 of 3 items passed, 1102 s
    PASS  clocks       13 of 13 items passed, 1103 s
    PASS  constrained  19 of 19 items passed, 1103 s
    PASS  sdc          23 of 23 items passed, 1104 s
    PASS  gatesim      24 of 24 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1428 s
    PASS  mutants      2 of 2 items passed, 1560 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The bench passes all 12 runs, coverage is 99.3% of lines and 98.8% of
branches, and 96.7% of all mutants and 95% of the control mutants are
caught, with survivors 15 and 106. Every other figure is release 1.2's.

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1121 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow crossing_skew clk_core>clk_pkt 58.2 ps (limit 80), cross-domain skew up to 58.2 ps (limit 80)
    PASS  gray spread: 89.3 ps at slow, 44.3 ps at fast (limit 2500)
    PASS  vt share: SLVT 3.3% of 52383 cells (limit 28%)
    PASS  utilization: starting utilization 56.01% (23907 um2 in 42685 um2), target 56% within 0.5 points
    views: 0 of 19 items failed
    PASS  clock report: 57 figures judged, cross-domain register skew up to 61.0 ps, clock gate enables up to 62.0 ps, SRAM clock pins up to 40.0 ps from their registers, all within their limits, in 24 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 7 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    PASS  log warnings: 306 warnings in 12 logs, each listed for its log in tools/warnings.rst
    checks: 0 of 12 failed
    check cases: 0 of 11 failed

Each known-bad case failed as it must. The records (cells by class, SRAM
margins and the path reports) differ from release 1.2's only in the verdict
and commit that their headers name, and in the time that the sessions took.
