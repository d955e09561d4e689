Release 1.6 sign-off of the block, with owed packets
====================================================

Run ``signoff-22`` is ``make signoff`` on a clean checkout of the block. The
checkout was cloned at commit 4edb602, where ``make signoff`` built the
views and a first sign-off run passed (SIGNOFF PASS) before the bench
cases for the two surviving mutants of the owed logic were added; that
run's own checks and records were stopped. The checkout was then brought
forward to commit 25fd668 (RTL of 0042923, the same RTL, constraints and
flow, with the new bench cases, path notes and documents), and ``make
signoff`` ran again there: make found the views up to date, and the
sign-off command, the own checks and the records ran whole, with no other
sign-off run beside them. Its routed DEF and GDS are::

    final.def  be0f7bfe213247008076d45498424a628489fd6d168928b027ad2184c66f0670
    final.gds  b6f19c2633ef062ae6daf1468f40d8af8614c70a184b4ac3976811d8f183e196

the same bytes as the block of run ``fresh-6``. The command's verdict::

    SIGNOFF PASS tsmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, among them bench (16 of 16), coverage (99.1% of lines,
98.3% of branches), mutants (96.7% over all modules, 100% in control
logic), gate-level simulation, equivalence, DRC, LVS, slack (36 of 36), IR
and the record check. The mutant draw left one survivor, the padding bit of
the PES header (survivor 15), which the mutant proofs show equivalent. The
project's own checks (``checks: 0 of 13 failed``), each of their known-bad
cases and the records passed, the path report among them::

    worst paths: PASS  70 paths, every session within 0.5 ps of sign-off, every path with its note

Figures: setup slack +118.3 ps (func, slow), hold +6.2 ps (shift, fast),
die 43,582 um2, 46.71 mW on the workload, static IR drop 0.67%. The records
that ``make records`` and the checks wrote are committed from this
checkout.
