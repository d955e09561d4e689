Release 1.5 sign-off of the block, with the egress mend
=======================================================

Run ``signoff-20`` is ``make signoff`` on a clean checkout at commit
2b9695f: the block's layout of major revision 2 with the egress mend for
slow streams after a packetizer reset, built from the RTL by the project's
flow (synthesis to GDS and the hand-off views), the whole sign-off command,
the project's own checks with their known-bad inputs, and the run records.
Its routed DEF and GDS are::

    final.def  bf4a52c7c1982c6d4299b79a5c2990fac6e28056066a8d379b0a25d6047976c9
    final.gds  456042fc9ee74f23878674513b78eb578406bff863579d71f814055e313164b9

those of the rebuilt block in run ``fresh-3`` to the byte. The command's
verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  crossings    7 of 7 items passed, 220 s
    PASS  bench        16 of 16 items passed, 404 s
    PASS  equiv        6 of 6 items passed, 406 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  electrical   13 of 13 items passed, 413 s
    PASS  macros       15 of 15 items passed, 421 s
    PASS  slack        36 of 36 items passed, 422 s
    PASS  corners      11 of 11 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 476 s
    PASS  lvs          7 of 7 items passed, 482 s
    PASS  rtl          6 of 6 items passed, 572 s
    PASS  power        4 of 4 items passed, 1099 s
    PASS  constrained  19 of 19 items passed, 1181 s
    PASS  exceptions   3 of 3 items passed, 1181 s
    PASS  clocks       16 of 16 items passed, 1181 s
    PASS  sdc          23 of 23 items passed, 1181 s
    PASS  routing      5 of 5 items passed, 1374 s
    PASS  ir           2 of 2 items passed, 1403 s
    PASS  drc          3 of 3 items passed, 1409 s
    PASS  gatesim      24 of 24 items passed, 1426 s
    PASS  mutants      2 of 2 items passed, 1544 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frozen check has nothing to judge: the layout is new in every layer.
The record check compared the 15 figures of runs/signoff.csv, which the
partial runs of ``fresh-3`` wrote from this layout, and two more. The
structure check passed with the constant-output waiver that names exactly
``ing_space[48]`` to ``ing_space[63]`` ("constant outputs that are listed:
16"). DRC ran the deck's 258 rules on 89 of the die's 441 windows, the
command's own draw, with no violation; 59,206 markers lie in 15 rules that
stock blocks break too, which the command does not judge. Coverage was
99.3% of lines and 98.9% of branches. The mutant draw caught 28 of 30 over
all modules and 20 of 20 in control logic. Mutant 15 (the padding bit of
the PES header) is proved equivalent. Mutant 5 survived: it adds 2 to the
sum ``accumulator + 8 x rate`` by which the egress decides whether a
stream's next due is near, so it moves that decision only where the sum
lies within 2 of 65,536 in the 63 slots after a packetizer reset, and the
draw's runs did not catch it. No test for it was written in this release;
it stays a listed weakness.

Own checks and records
----------------------

Every own check passed: the unknown-output, scan shift, clock, Gray
spread, SLVT share, utilization (56.30%), spare cell, hand-off view, clock
report, exception coverage, mutant proof and log warning checks. The mutant
proofs proved mutant 15 equivalent in 556 s, mutant 106 in 62 s and the
egress reset of ``rate_valid_q`` in 27 s, and took 994 s in all. Each
known-bad case failed as it must (check cases: 0 of 12 failed).

``make records`` wrote runs/cell_classes.csv and runs/sram_margin.rst and
then failed in the path report: the notes described release 1.5's first
layout, and 75 problems were listed (notes that matched no path and paths
with no note). The notes were renewed from this run's folder (commit
7bbd3a4); with them ``make worst-paths worst-paths-case``, reusing the
timer sessions of this folder, passed: 71 paths, every session within
0.5 ps of sign-off, and the known-bad case named both of its faults.
make signoff took 70 minutes up to that failure.

Figures
-------

From the command's figures line: setup slack +118.1 ps and hold slack
+6.1 ps at sign-off, die 43,582 um2, core 42,685 um2, cell area
10,470 um2, 552,610 um of wire, 46.74 mW, 72,432 timed endpoints. The
static IR drop is 0.50% of the supply, fed at the block's M9 pins.
runs/cell_classes.csv counts 54,997 cells, of which 1,224 are spare cells
and 53,773 are placed for function, test and timing; the ECO added 143
hold buffers.
