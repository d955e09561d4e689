Release 1.7 sign-off of the block, major revision 4
===================================================

Run ``signoff-24`` is ``make signoff`` on a clean checkout of the block at
commit 12de8e7. It rebuilt the layout from the RTL to GDS, and its routed
DEF and GDS are the same bytes as the block of run ``fresh-7``::

    final.def  c4305dd9f71b0a908af5d3ed11ab93caf18239cde108d81e505c26847785b46d
    final.gds  3997e941a512e30a99c8d875d208b85b25f6abbdde1e88fc8d597261adb132a1

The command's verdict::

    SIGNOFF PASS tsmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, among them bench (16 of 16, the runs 71 s in all),
coverage (99.1% of lines, 98.3% of branches), mutants (96.7% over all
modules, 100% in control logic, mutant 91 proved equivalent by the
command), gate-level simulation, equivalence, DRC, LVS, slack (36 of 36),
IR and the record check (every figure of runs/signoff.csv within its
tolerance). The project's own checks and their known-bad cases passed::

    PASS  mutant proofs: every mutant listed as equivalent is proved so
    checks: 0 of 13 failed
    check cases: 0 of 12 failed

The records step failed, because the path notes of 12de8e7 still described
the layouts of fresh-6::

    worst paths: FAIL  61 problems, runs/worst_paths.rst not written

The notes were renewed afterwards (commit 66345f6) from the partial run of
fresh-7 on the same layout, where the path report passes::

    worst paths: PASS  71 paths, every session within 0.5 ps of sign-off, every path with its note

runs/worst_paths.rst is that report. The clock reports, the SRAM margin
table and the spare cell table that this run wrote were not kept, so the
block's copies of those records in runs/ and doc/generated/ are still those
of release 1.6.

The sign-off command was then run once more, alone, on the checkout brought
forward to commit 0541a49 (same RTL, constraints and flow, with the renewed
notes and documents), with the views up to date; it gave SIGNOFF PASS again.
The own checks and records were not run again there.

Figures: setup slack +87.3 ps (func, slow), hold +6.4 ps (fast, both
modes), die 43,594 um2, 46.79 mW on the workload, static IR drop 0.52% on
VDD and 0.55% on VSS.
