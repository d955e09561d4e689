Release 1.2.1 sign-off of the derivative
========================================

Run ``signoff-10`` is ``make signoff CONFIG=tsmux_p64`` on a clean checkout
of commit 49faa23, release 1.2.1: the 64-program derivative rebuilt from the
RTL to GDS and every hand-off view, the whole sign-off command, the
project's own checks with their known-bad inputs, and the run records. It
took 71 minutes, beside the block's flow for the first ten and other runs
on the machine for most of the rest; the mutant proofs, which run on the
derivative from this release, took 17 of them. The routed layout is that of
release 1.2 to the byte (DEF sha256 51149f1b5cf3). The GDS differs from
release 1.2's only in the 287 time stamps of its library and cell records:
with those set to zero both files hash alike. The checkout has no lock
folder beside it, so the lock check had nothing to compare; ``signoff
lock`` passed in the working tree of the same commit. The excerpt leaves out
the lock check's N/A line. The command's
verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  crossings    7 of 7 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  bench        16 of 16 items passed, 406 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  electrical   13 of 13 items passed, 443 s
    PASS  corners      11 of 11 items passed, 447 s
    PASS  slack        36 of 36 items passed, 454 s
    PASS  lvs          7 of 7 items passed, 461 s
    PASS  macros       15 of 15 items passed, 503 s
    PASS  coverage     3 of 3 items passed, 1167 s
    PASS  rtl          7 of 7 items passed, 1382 s
    PASS  exceptions   3 of 3 items passed, 1753 s
    PASS  constrained  19 of 19 items passed, 1755 s
    PASS  clocks       16 of 16 items passed, 1755 s
    PASS  sdc          23 of 23 items passed, 1756 s
    PASS  drc          3 of 3 items passed, 1761 s
    PASS  power        4 of 4 items passed, 1898 s
    PASS  routing      5 of 5 items passed, 1907 s
    PASS  gatesim      24 of 24 items passed, 2003 s
    PASS  ir           2 of 2 items passed, 2057 s
    PASS  mutants      2 of 2 items passed, 2105 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux_p64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The derivative is signed off. The bench passes all 12 runs at the RTL and
the gate-level check all of them on both netlists; coverage is 99.1% of
lines and 98.6% of branches, and 96.7% of all mutants and 95% of the
control mutants are caught, with survivors 15 and 106 left, as in the
block's draw.

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux_p64/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1316 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow crossing_skew clk_core>clk_pkt 73.0 ps (limit 80), cross-domain skew up to 73.0 ps (limit 80)
    PASS  gray spread: 119.0 ps at slow, 57.6 ps at fast (limit 2500)
    PASS  vt share: SLVT 4.6% of 61272 cells (limit 28%)
    PASS  utilization: starting utilization 56.01% (25239 um2 in 45060 um2), target 56% within 0.5 points
    views: 0 of 19 items failed
    PASS  clock report: 57 figures judged, cross-domain register skew up to 78.7 ps, clock gate enables up to 78.6 ps, SRAM clock pins up to 43.4 ps from their registers, all within their limits, in 25 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 7 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    PASS  log warnings: 470 warnings in 12 logs, each listed for its log in tools/warnings.rst
    checks: 0 of 12 failed
    check cases: 0 of 11 failed

Each known-bad case failed as it must, the mutant proofs' case among them
(``2 expected equivalent and not proved``), and the views case failed 11 of
its 19 items. The records: cells by class, SRAM margins and 69 paths in
full with a note on each (``every session within 0.5 ps of sign-off``).
They differ from release 1.2's only in the verdict and commit that their
headers name.
