Release 1.4.1 sign-off of the derivative
========================================

Run ``signoff-17`` is ``make signoff CONFIG=tsmux_p64`` in the clean
checkout of run ``signoff-16``, brought to commit a70d470, which differs
from signoff-16's d3b5ce3 in the wording of two bench notes, the planted
fault and its make target, records and documents. Its views were built by
``make views CONFIG=tsmux_p64`` in the same checkout at commit d9d970d;
the commits between change none of their inputs. The layout is the
derivative's release 1.3 layout rebuilt from commit 243afc4 and held to its
recorded hashes, with the new metal revision 1 (attempt metal-1e, four
spares of groups 10 and 11) applied by the metal stage. Its routed DEF and
GDS are::

    final.def  5ea52efc304acab4bb2dec5b8d4858c959e2dc3d4aa79967a7bf28530adc7788
    final.gds  a609207be3a06d5f17c786aaa2086a208f0eb1871928dc74c4602b2341feb4a8

the same to the byte as the build of the kept attempt in a working tree.
The command's verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 51 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  crossings    7 of 7 items passed, 163 s
    PASS  bench        16 of 16 items passed, 177 s
    PASS  macros       15 of 15 items passed, 255 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  electrical   13 of 13 items passed, 278 s
    PASS  corners      11 of 11 items passed, 284 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  frozen       14 of 14 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  rtl          6 of 6 items passed, 754 s
    PASS  power        4 of 4 items passed, 808 s
    PASS  routing      5 of 5 items passed, 830 s
    PASS  exceptions   3 of 3 items passed, 899 s
    PASS  clocks       13 of 13 items passed, 899 s
    PASS  constrained  19 of 19 items passed, 899 s
    PASS  sdc          23 of 23 items passed, 900 s
    PASS  ir           2 of 2 items passed, 995 s
    PASS  gatesim      24 of 24 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1119 s
    PASS  mutants      2 of 2 items passed, 1316 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux_p64: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found the base layers, pins, outline and every layer from
V4 up unchanged, and counts 0 cells added, removed, resized or moved and 21
nets rerouted (29 in release 1.4). The equivalence and RTL checks proved
the layout's netlist equal to the synthesis of the fixed RTL and to the
RTL, with ``scan_en`` at 0. The bench passes all 12 runs in 33.9 s of RTL
simulation, coverage is 99.1% of lines and 98.6% of branches, and 93.3% of
all mutants (28 of 30) and 95% of the control mutants are caught, above the
bars of 26 and 14. The survivors are 15 and 106, proved equivalent by
``make mutant-proofs``, and a mutant 31 that this draw holds in place of
release 1.4's: ``u_scheduler.g_program[59].state_q[47]`` stuck at 1, the
enable of program 59, which no bench run notices (listed as a weakness in
the README and runs/bench-1.4.1.rst). Setup is +79.7 ps at the slow corner
and hold +6.7 ps at the fast corner, as in release 1.4, the power on the
workload 48.93 mW (leakage 1.802 mW) and the static IR drop 0.49%
(3.4 mV).

The spare check lists the four spares in use (``spare_10_ao22``,
``spare_10_nand2``, ``spare_10_nor2``, ``spare_11_ao22``), and the idle
spares of every kind reach every placed cell within 19.7 um (NAND2), 19.5
um (NOR2 and AO22) and 17.0 to 17.8 um for the other kinds, against 20 um.

The project's own checks: 0 of 13 failed (release 1.4: 1, the spare
check), with the hand-made ``hand-rate-valid`` proved equivalent and 380
log warnings each listed for its log. Check cases: 0 of 13 failed, each
check failing on its known-bad input. The run then renewed the
derivative's records.
