Release 1.6 sign-off of the derivative, with owed packets
=========================================================

Run ``signoff-23`` is ``make signoff CONFIG=tsmux_p64`` on a clean checkout
at commit 25fd668 (RTL of 0042923), whose views ``make views
CONFIG=tsmux_p64`` built first in the same checkout at commit 3567ea0, which
differs only in the bench and documents. The sign-off command ran alone, the
block's having ended before it. Its routed DEF and GDS are::

    final.def  292a3f9f825aaede62a6bf182a126e7c92b2cecb5ef64d1510ed3cb8c270aa43
    final.gds  6a1acfd26df86b34adcbd69e55e169aa5962bcf00e03d75cddad1e682f8dc504

the same bytes as the derivative of run ``fresh-6``. The command's verdict::

    SIGNOFF PASS tsmux_p64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, among them bench (16 of 16), coverage (99.0% of lines,
98.1% of branches), mutants (96.7% over all modules, 100% in control logic),
gate-level simulation (24 of 24), equivalence, DRC, LVS, slack (36 of 36),
IR and the record check (17 of 17). The mutant draw left one survivor, the
padding bit of the PES header (survivor 15), which the mutant proofs show
equivalent; the two survivors of the new logic in the earlier draws are
caught by the bench cases added for them. The project's own checks
(``checks: 0 of 13 failed``), each of their known-bad cases and the records
passed, the path report among them::

    worst paths: PASS  72 paths, every session within 0.5 ps of sign-off, every path with its note

Figures: setup slack +60.4 ps (func, slow), hold +4.6 ps (shift, fast),
die 46,062 um2, 48.93 mW on the workload, static IR drop 0.71%. The hold
room is below the 5 ps that the flow aims to keep (see the README). The
records that ``make records`` and the checks wrote (runs/tsmux_p64/
worst_paths.rst, sram_margin.rst, clock_skew, spare_cells.rst and
doc/generated/tsmux_p64/) are committed from this checkout.
