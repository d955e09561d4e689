Release 1.5 sign-off of the block
=================================

Run ``signoff-18`` is ``make signoff`` on a clean checkout at commit
ef9cd12: the layout of major revision 2 built from the RTL by the project's
flow (synthesis to GDS and the hand-off views), the whole sign-off command,
the project's own checks with their known-bad inputs, and the run records.
The routed DEF is sha256 4ff7aac82bf69673... and the GDS eba23711bc1c85d8...,
those of run ``fresh-2`` to the byte. It took 71 minutes, beside the
derivative's flow for part of it. The command's verdict::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  crossings    7 of 7 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  bench        16 of 16 items passed, 368 s
    PASS  parasitics   3 of 3 items passed, 377 s
    PASS  macros       15 of 15 items passed, 379 s
    PASS  electrical   13 of 13 items passed, 380 s
    PASS  slack        36 of 36 items passed, 396 s
    PASS  corners      11 of 11 items passed, 403 s
    PASS  coverage     3 of 3 items passed, 429 s
    PASS  lvs          7 of 7 items passed, 492 s
    PASS  routing      5 of 5 items passed, 899 s
    PASS  rtl          7 of 7 items passed, 1036 s
    PASS  exceptions   3 of 3 items passed, 1389 s
    PASS  constrained  19 of 19 items passed, 1392 s
    PASS  clocks       16 of 16 items passed, 1392 s
    PASS  sdc          23 of 23 items passed, 1393 s
    PASS  gatesim      24 of 24 items passed, 1629 s
    PASS  drc          3 of 3 items passed, 1700 s
    PASS  power        4 of 4 items passed, 1780 s
    PASS  mutants      2 of 2 items passed, 1851 s
    PASS  ir           2 of 2 items passed, 1957 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frozen check has nothing to judge: the layout is new in every layer.
The record check compared the 15 figures of runs/signoff.csv, which the
partial runs of ``fresh-2`` wrote from this layout, and two more. The
structure check passed with the constant-output waiver that names exactly
``ing_space[48]`` to ``ing_space[63]`` ("constant outputs that are listed:
16"). DRC ran the deck's 258 rules on 89 of the die's 441 windows, the
command's own draw, with no violation; 59,699 markers lie in 15 rules that
stock blocks break too, which the command does not judge. Coverage was
99.3% of lines and 98.9% of branches. The mutant draw caught 29 of 30 over
all modules and 19 of 20 in control logic. Of the two survivors, mutant 15
(the padding bit of the PES header) is proved equivalent, and mutant 94
keeps program 47's discontinuity bit from clearing, and the draw's runs did
not catch it. The ``pcr`` run now takes the programs above 31 under two
more time bases, and on a copy of the RTL with that mutation it fails with
``ERROR: stream 15 program 47: PCR discontinuity bit 1, expected 0``; this
run predates that bench. The function check of a clean checkout at commit
4aa6514, which has that bench, drew the same mutants and caught mutant 94
in the ``pcr`` run.

Own checks and records
----------------------

The own checks passed but one: the mutant proofs failed, because mutant
104's edit named line 238 of the packetizer, where the assignment of
``issue_ring`` no longer stands ("rtl/packetizer.sv:238 does not hold
'issue & (issue_kind == ITEM_RING)' exactly once"). Mutant 15 was proved
equivalent in 613 s and mutant 106 in 72 s, and mutant 97 ended undecided
within its budget, as it is listed to. make then stopped before the
known-bad cases, and the records' path report failed on the notes of the
old layout, which commit ce6018c renewed after the run had started.
Commit 0b30d08 mends the line. In the same checkout, pulled to 0b30d08
(records and documents only besides the mutant list), ``make
mutant-proofs``, ``make check-cases`` and ``make records`` were run again
on the run's own folder:

- ``make mutant-proofs`` passed: every mutant listed as equivalent was
  proved so (mutant 15 in 552 s, mutant 106 in 77 s, the egress reset of
  ``rate_valid_q`` in 32 s); mutants 100, 104 and 109 differ as listed,
  mutant 104 now at ``ring_rd_addr[2]`` 88 cycles from the reset, and
  mutant 97 stayed undecided within its budget, as it is listed to. The
  proofs took 1,017 s.
- ``make check-cases`` failed one case of twelve: the mutant-proofs case
  named line 109 of the packet writer for mutant 6, where ``cc_q`` is now
  loaded at line 111, so the case failed on the stale line and not on the
  difference that it must find.
- ``make records`` wrote runs/cell_classes.csv, runs/sram_margin.rst and
  runs/worst_paths.rst (70 paths, every session within 0.5 ps of the
  command's slack, every path with its note), and then failed in the
  worst-path case: the case looked for the worst clk_core to clk_pkt setup
  path by its old start at the ring's read registers, and in this layout
  that path starts at the clk_core reset stage.

Commit 3f2acbe mends both cases: mutant 6's edit names line 111, and the
path case expects only that the group's worst path, whatever its start, is
left without a note. With those two changes ``make mutant-proofs-case`` and ``make worst-paths-case``
were run once more on this run's folder and passed: the proofs found both
differences of the case, and the path report named both faults.

Figures
-------

From the command's figures line: setup slack +92.1 ps and hold slack
+6.1 ps at sign-off, die 43,594 um2, core 42,696 um2, cell area
10,548 um2, 565,760 um of wire, 47.10 mW, 72,408 timed endpoints. The
static IR drop is 0.47% of the supply, fed at the block's M9 pins.
runs/cell_classes.csv counts 55,696 cells, of which 1,224 are spare cells
and 54,472 are placed for function, test and timing.
