Release 1.5 sign-off of the derivative
======================================

Run ``signoff-19`` is ``make signoff CONFIG=tsmux_p64`` on a clean checkout
at commit b08f84a, which differs from the block's run ``signoff-18``
(ef9cd12) in records, documents, layout pictures and the renewed path
notes. It built the 64-program layout of major revision 2 from the RTL by
the project's flow, ran the whole sign-off command, the project's own
checks and the run records, and took 72 minutes. Its routed DEF and GDS
are::

    final.def  1e1fbc0a3879896f8eb2659959c889f43538f401681c893c6e438f5e3d3f16e1
    final.gds  87eb9b9454f8af76d08198560ad219805714ce67b1ed1af6f437b3f222dfd8ab

those of the derivative in run ``fresh-2``. The command's verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  crossings    7 of 7 items passed, 237 s
    PASS  bench        16 of 16 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  macros       15 of 15 items passed, 491 s
    PASS  parasitics   3 of 3 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 492 s
    PASS  slack        36 of 36 items passed, 524 s
    PASS  corners      11 of 11 items passed, 529 s
    PASS  coverage     3 of 3 items passed, 532 s
    PASS  lvs          7 of 7 items passed, 607 s
    PASS  rtl          7 of 7 items passed, 1221 s
    PASS  routing      5 of 5 items passed, 1311 s
    PASS  gatesim      24 of 24 items passed, 1706 s
    PASS  drc          3 of 3 items passed, 1898 s
    PASS  exceptions   3 of 3 items passed, 2007 s
    PASS  clocks       16 of 16 items passed, 2007 s
    PASS  constrained  19 of 19 items passed, 2007 s
    PASS  sdc          23 of 23 items passed, 2008 s
    PASS  mutants      2 of 2 items passed, 2056 s
    PASS  power        4 of 4 items passed, 2151 s
    PASS  ir           2 of 2 items passed, 2317 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux_p64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frozen check has nothing to judge: the layout is new in every layer.
The structure check found no constant output, and this configuration
lists none: every credit output has a ring behind it. DRC ran the deck's 258
rules on 97 of the die's 484 windows, the command's own draw, with no
violation; 61,905 markers lie in 15 rules that stock blocks break too,
which the command does not judge. Coverage was 99.2% of lines and 98.7% of
branches. The mutant draw caught 28 of 30 over all modules and 19 of 20 in
control logic. Mutant 15 (the padding bit of the PES header) is proved
equivalent. Mutants 2 and 96 both keep a program's discontinuity bit from
clearing once its PCR has left, and the draw's runs did not catch them.
This run predates the ``pcr`` run's second pass
over the programs above 31; the function check of a clean checkout at
commit 4aa6514, which has it, drew the same mutants and caught both in the
``pcr`` run.

Own checks and records
----------------------

The own checks passed but one: the mutant proofs failed, because mutant
104's edit named line 238 of the packetizer, where the assignment of
``issue_ring`` no longer stands. make then stopped before the known-bad
cases. The records passed: runs/tsmux_p64/cell_classes.csv,
runs/tsmux_p64/sram_margin.rst and runs/tsmux_p64/worst_paths.rst (69
paths, every session within 0.5 ps of the command's slack, every path with
its note), and the worst-path case failed as it must.

Commit 0b30d08 mends mutant 104's line. In the same checkout, pulled to
4aa6514 (bench, records and documents besides the mutant list), these were
run again on the run's own folder:

- ``make mutant-proofs CONFIG=tsmux_p64`` passed: mutant 15 proved
  equivalent in 614 s, mutant 106 in 239 s and the egress reset of
  ``rate_valid_q`` in 32 s; mutants 100, 104 and 109 differ as listed and
  mutant 97 stayed undecided within its budget, as it is listed to. The
  proofs took 1,242 s.
- ``make check-cases CONFIG=tsmux_p64`` failed one case of twelve, the
  mutant-proofs case, on its stale line for mutant 6 (line 109 of the
  packet writer, now 111). With the line mended by commit 3f2acbe, ``make
  mutant-proofs-case CONFIG=tsmux_p64`` passed: the proofs found both
  differences of the case. ``make worst-paths-case CONFIG=tsmux_p64``
  passed once more with the case's new, layout-free expectation.

Figures
-------

From the command's figures line: setup slack +55.4 ps and hold slack
+6.7 ps at sign-off, die 46,075 um2, core 45,152 um2, cell area
12,104 um2, 635,380 um of wire, 48.68 mW, 84,446 timed endpoints. The
static IR drop is 0.54% of the supply, fed at the block's M9 pins.
runs/tsmux_p64/cell_classes.csv counts 63,021 cells, of which 1,207 are
spare cells and 61,814 are placed for function, test and timing.
