Release 1.4.1 sign-off of the block
===================================

Run ``signoff-16`` is ``make signoff`` on a clean checkout at commit
d3b5ce3: the layout of release 1.3 rebuilt from commit 243afc4 and held to
its recorded hashes, metal revision 1 applied by the metal stage, the final
views and GDS, the whole sign-off command with the frozen check, the
project's own checks with their known-bad inputs, and the run records. The
views were built by ``make views`` in the same checkout at commit d9d970d
just before; the commits between change none of their inputs (bench,
model, mutant proofs and documents only). The routed DEF of metal revision
1 is sha256 1fae64f1ce8b and its GDS 21b1d5771691, those of release 1.4 to
the byte. The command's verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  crossings    7 of 7 items passed, 187 s
    PASS  frozen       14 of 14 items passed, 254 s
    PASS  bench        16 of 16 items passed, 277 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  electrical   13 of 13 items passed, 287 s
    PASS  macros       15 of 15 items passed, 295 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  corners      11 of 11 items passed, 298 s
    PASS  coverage     3 of 3 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 449 s
    PASS  rtl          6 of 6 items passed, 575 s
    PASS  exceptions   3 of 3 items passed, 912 s
    PASS  clocks       16 of 16 items passed, 913 s
    PASS  constrained  19 of 19 items passed, 913 s
    PASS  sdc          23 of 23 items passed, 914 s
    PASS  power        4 of 4 items passed, 1196 s
    PASS  routing      5 of 5 items passed, 1221 s
    PASS  gatesim      24 of 24 items passed, 1247 s
    PASS  equiv        6 of 6 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 1293 s
    PASS  ir           2 of 2 items passed, 1323 s
    PASS  mutants      2 of 2 items passed, 1376 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check counts 0 cells added, removed, resized or moved and 21 nets
rerouted, as in release 1.4. The bench, whose windows now follow the clock
period, passes all 12 runs in 31.3 s of RTL simulation; coverage is 99.3%
of lines and 98.8% of branches, and 96.7% of all mutants and 95% of the
control mutants are caught, with survivors 15 and 106. Setup is +72.2 ps
at the slow corner and hold +6.4 ps at the fast corner, the power on the
workload 46.76 mW and the static IR drop 0.51%, all as in release 1.4. The
record check compares every figure of runs/signoff.csv and passes, so the
constraints that now take their period from the configuration time the
layout as before.

The project's own checks: 0 of 13 failed, the mutant proofs among them with
the hand-made ``hand-rate-valid`` proved equivalent in 17 s. Check cases: 0
of 13 failed, each check failing on its known-bad input. The records were
renewed: the worst-path report, the clock report and the exception report
differ from release 1.4's only in their headers (commit) and session times.
The whole target took 44 minutes, with partial bench runs and CI beside it
for part of the time.
