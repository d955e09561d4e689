Release 1.7 sign-off of the derivative, major revision 4
========================================================

Run ``signoff-25`` is ``make signoff CONFIG=tsmux_p64`` on a clean checkout
at commit 0541a49, with no other sign-off run beside it. It rebuilt the
derivative from the RTL to GDS; the routed DEF and GDS are the same bytes
as the derivative of run ``fresh-7``::

    final.def  df98f30433d81758676caf63c942940bd5785603c3ee28d1652b9f827d3e16d0
    final.gds  f620c88d5cd85475418b8d476715c54605c702b518f578145cd277a96bc6fd4f

The command's verdict::

    SIGNOFF PASS tsmux_p64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, among them bench (16 of 16, the runs 85 s in all),
coverage (99.0% of lines, 98.1% of branches), mutants (96.7% over all
modules, 95% in control logic; mutant 91 survives the command's draw and is
proved equivalent by the project's mutant proofs), gate-level simulation, equivalence, DRC,
LVS, slack and the record check. The project's own checks, their known-bad
cases and the records passed::

    PASS  mutant proofs: every mutant listed as equivalent is proved so
    checks: 0 of 13 failed
    check cases: 0 of 12 failed
    worst paths: PASS  68 paths, every session within 0.5 ps of sign-off, every path with its note

Figures: setup slack +90.6 ps (func, slow), hold +6.1 ps (fast, both
modes), die 46,098 um2, 49.01 mW on the workload, static IR drop 0.49% on
VDD. The records that ``make records`` and the checks wrote are committed
from this checkout.
