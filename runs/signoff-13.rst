Release 1.3 sign-off of the block
=================================

Run ``signoff-13`` is ``make signoff`` on the clean checkout of commit
243afc4 that run ``signoff-12`` used, release 1.3: the block rebuilt from
the RTL to GDS and every hand-off view, the whole sign-off command, the
project's own checks with their known-bad inputs, and the run records.
It took 56 minutes, the sign-off command 22 of them. The routed layout is that of run ``base-4`` to the byte, DEF sha256
24775e09fe57 and GDS sha256 00877073e2bf (runs/base-2.rst). The lock check
compared the project's limits with the locked copy. The command's verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  crossings    7 of 7 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  macros       15 of 15 items passed, 246 s
    PASS  bench        16 of 16 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 280 s
    PASS  electrical   13 of 13 items passed, 281 s
    PASS  slack        36 of 36 items passed, 294 s
    PASS  corners      11 of 11 items passed, 296 s
    PASS  coverage     3 of 3 items passed, 320 s
    PASS  lvs          7 of 7 items passed, 367 s
    PASS  rtl          6 of 6 items passed, 703 s
    PASS  routing      5 of 5 items passed, 799 s
    PASS  exceptions   3 of 3 items passed, 897 s
    PASS  constrained  19 of 19 items passed, 897 s
    PASS  clocks       16 of 16 items passed, 897 s
    PASS  sdc          23 of 23 items passed, 898 s
    PASS  power        4 of 4 items passed, 966 s
    PASS  drc          3 of 3 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1178 s
    PASS  mutants      2 of 2 items passed, 1276 s
    PASS  gatesim      24 of 24 items passed, 1303 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench passes all 12 runs, coverage is 99.3% of lines and 98.8% of
branches, and 96.7% of all mutants and 95% of the control mutants are
caught, with survivors 15 and 106, which the mutant proofs show equivalent.
Setup is +72.2 ps at the slow corner and hold +6.4 ps at the fast corner in
both modes, the power on the workload 46.76 mW, and the static IR drop
0.51% (3.6 mV). The record check compared every main figure with
runs/signoff.csv.

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1121 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow skew clk_core 55.9 ps (limit 80), cross-domain skew up to 47.5 ps (limit 80)
    PASS  gray spread: 74.5 ps at slow, 38.2 ps at fast (limit 2500)
    PASS  vt share: SLVT 3.1% of 54083 cells (limit 28%)
    PASS  utilization: starting utilization 55.99% (23894 um2 in 42674 um2), target 56% within 0.5 points
    views: 0 of 19 items failed
    PASS  clock report: 57 figures judged, cross-domain register skew up to 46.2 ps, clock gate enables up to 60.2 ps, SRAM clock pins up to 34.5 ps from their registers, all within their limits, in 22 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 7 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    PASS  log warnings: 460 warnings in 12 logs, each listed for its log in tools/warnings.rst
    checks: 0 of 13 failed
    check cases: 0 of 12 failed

The spare check, among the checks above, read 31 items, all passed, among
them::

    PASS  spare area 156.4 um2 is 1.51% of 10342.3 um2 of standard cells (at least 1%)

Each known-bad case failed as it must. The records (cells by class, clock
report, spare cells, SRAM margins and path reports of the block) are those
of this run.
