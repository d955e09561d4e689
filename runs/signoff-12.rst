Release 1.3 sign-off of the derivative
======================================

Run ``signoff-12`` is ``make signoff CONFIG=tsmux_p64`` on a clean checkout
of commit 243afc4, release 1.3: the 64-program derivative rebuilt from the
RTL to GDS and every hand-off view, the whole sign-off command, the
project's own checks with their known-bad inputs, and the run records. It
took 62 minutes, the sign-off command 26 of them, beside a CI run on the
machine for the first half. The routed layout is that of run ``base-4`` to
the byte, DEF sha256 b0e4049876c4 and GDS sha256 236e86ebaea9, the third
build of that commit's layout with those hashes (runs/base-2.rst). The lock
check compared the project's limits with the locked copy. The command's
verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  crossings    7 of 7 items passed, 139 s
    PASS  macros       15 of 15 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 291 s
    PASS  electrical   13 of 13 items passed, 292 s
    PASS  bench        16 of 16 items passed, 293 s
    PASS  corners      11 of 11 items passed, 303 s
    PASS  slack        36 of 36 items passed, 308 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  lvs          7 of 7 items passed, 443 s
    PASS  rtl          7 of 7 items passed, 1020 s
    PASS  routing      5 of 5 items passed, 1125 s
    PASS  exceptions   3 of 3 items passed, 1185 s
    PASS  constrained  19 of 19 items passed, 1187 s
    PASS  clocks       13 of 13 items passed, 1188 s
    PASS  sdc          23 of 23 items passed, 1189 s
    PASS  power        4 of 4 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1432 s
    PASS  ir           2 of 2 items passed, 1480 s
    PASS  gatesim      24 of 24 items passed, 1484 s
    PASS  mutants      2 of 2 items passed, 1562 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux_p64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench passes all 12 runs, coverage is 99.1% of lines and 98.6% of
branches, and 96.7% of all mutants and 95% of the control mutants are
caught, with survivors 15 and 106, which the mutant proofs show equivalent.
Setup is +79.7 ps at the slow corner and hold +6.7 ps at the fast corner in
both modes, the power on the workload 48.92 mW, and the static IR drop
0.49% (3.4 mV). The record check compared every main figure with
runs/signoff.csv.

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux_p64/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1316 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow skew clk_core 54.5 ps (limit 80), cross-domain skew up to 48.3 ps (limit 80)
    PASS  gray spread: 68.9 ps at slow, 35.4 ps at fast (limit 2500)
    PASS  vt share: SLVT 4.0% of 62040 cells (limit 28%)
    PASS  utilization: starting utilization 55.99% (25218 um2 in 45037 um2), target 56% within 0.5 points
    PASS  clock report: 57 figures judged, cross-domain register skew up to 49.0 ps, clock gate enables up to 59.3 ps, SRAM clock pins up to 23.9 ps from their registers, all within their limits, in 24 s
    views: 0 of 19 items failed
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 7 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    PASS  log warnings: 377 warnings in 12 logs, each listed for its log in tools/warnings.rst
    checks: 0 of 13 failed
    check cases: 0 of 12 failed

The spare check, among the checks above, read 31 items, all passed, among
them::

    PASS  spare area 154.2 um2 is 1.28% of 12033.0 um2 of standard cells (at least 1%)

Each known-bad case failed as it must. The records (cells by class, clock
report, spare cells, SRAM margins and path reports of the derivative) are
those of this run.
