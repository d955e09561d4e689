Release 1.8 sign-off of the derivative, major revision 5
========================================================

Run ``signoff-27`` is ``make signoff CONFIG=tsmux_p64`` on a clean
checkout of commit d956cb3, after ``make derive CONFIG=tsmux_p64``. The
commit holds the RTL of d015c85, the flow of run ``fresh-8`` and the
derivative's renewed path notes, and differs from a79c35f, the commit of
the block's run ``signoff-26``, in the derivative's path notes, a pending row
and the layout pictures. It rebuilt the layout from the RTL to
GDS in 69 minutes, and its routed DEF and GDS are the same bytes as the
derivative of ``fresh-8``::

    final.def  dd1c66371e54cd45cdf8fcd334fe42988e0bbdcaf5c836d85dca80b5438671a3
    final.gds  7dc677966def27dfa366746e12349fd753367f14a498beff6fc355fc6487ad82

The run began six minutes before ``signoff-26`` ended, while that run was
in its records step, because its start waited on a line of the block's log
that a tool printed before the end. The block's sign-off command and own
checks had finished by then, and both layouts came out as in ``fresh-8``.

The command's verdict::

    SIGNOFF PASS tsmux_p64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, among them bench (16 of 16, the runs 49 s in all),
coverage (99.0% of lines, 98.2% of branches), mutants (96.7% over all
modules, 29 of 30 caught with survivor 15 alone and mutant 91 proved
equivalent by the command, 100% in control logic), gate-level simulation,
equivalence, DRC, LVS, slack (36 of 36), IR (0.50% on VDD) and the record
check. The project's own checks, their known-bad cases and the records
passed, and ``make signoff`` exited 0::

    PASS  clock report: 60 figures judged, cross-domain register skew up to 41.2 ps, clock gate enables up to 65.2 ps, SRAM clock pins up to 43.3 ps from their registers, all within their limits
    checks: 0 of 13 failed
    check cases: 0 of 12 failed
    worst paths: PASS  69 paths, every session within 0.5 ps of sign-off, every path with its note

The records of this run are the files of runs/tsmux_p64/ other than the
path notes and doc/generated/tsmux_p64/.

.. list-table:: Figures of the derivative, signoff-25 (release 1.7) and signoff-27
   :header-rows: 1

   * - Figure
     - signoff-25
     - signoff-27
   * - Setup slack, func, slow (ps)
     - +90.6
     - +62.3
   * - Hold slack, fast (ps)
     - +6.1
     - +8.7
   * - Power on the workload (mW)
     - 49.01
     - 48.99
   * - Static IR drop, VDD
     - 0.49%
     - 0.50%
   * - Cells, spares included
     - 64,878
     - 64,792
   * - clk_core skew, shift, slow (ps)
     - 75.2
     - 75.7
