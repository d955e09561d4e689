Release 1.8 sign-off of the block, major revision 5
===================================================

Run ``signoff-26`` is ``make signoff`` on a clean checkout of the block at
commit a79c35f, which holds the RTL of d015c85, the flow of run
``fresh-8`` and the block's renewed path notes. It rebuilt the layout from
the RTL to GDS in 58 minutes, and its routed DEF and GDS are the same bytes
as the block of ``fresh-8``::

    final.def  d2327dfcd593c5033efde527271087134c4f0f305286658645d39b3751654e69
    final.gds  5e36dd22f5d65de67fe411785f5f3c73a73b6cc3bed7a3c3415808f9a83882c2

The command's verdict::

    SIGNOFF PASS tsmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed, among them bench (16 of 16), coverage (99.1% of lines,
98.2% of branches), mutants (96.7% over all modules, 29 of 30 caught with
survivor 15 alone, 100% in control logic), gate-level simulation (24 of
24), equivalence, DRC, LVS, slack (36 of 36), IR (0.48% on VDD) and the
record check (17 of 17, every figure of runs/signoff.csv within its
tolerance). The project's own checks, their known-bad cases and the records
passed, and ``make signoff`` exited 0::

    PASS  clock report: 60 figures judged, cross-domain register skew up to 54.4 ps, clock gate enables up to 71.0 ps, SRAM clock pins up to 23.3 ps from their registers, all within their limits
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    checks: 0 of 13 failed
    check cases: 0 of 12 failed
    worst paths: PASS  70 paths, every session within 0.5 ps of sign-off, every path with its note

The records of this run are runs/worst_paths.rst, runs/cell_classes.csv,
runs/sram_margin.rst, runs/spare_cells.rst, runs/clock_skew.rst and
runs/clock_skew.csv, and the tables of doc/generated/ other than those of
the derivative.

.. list-table:: Figures of the block, signoff-24 (release 1.7) and signoff-26
   :header-rows: 1

   * - Figure
     - signoff-24
     - signoff-26
   * - Setup slack, func, slow (ps)
     - +87.3
     - +97.4
   * - Hold slack, fast (ps)
     - +6.4
     - +7.6
   * - Power on the workload (mW)
     - 46.79
     - 47.08
   * - Static IR drop, VDD
     - 0.52%
     - 0.48%
   * - Cells, spares included
     - 56,280
     - 57,124
   * - clk_core skew, shift, slow (ps)
     - not kept
     - 77.5
   * - Starting utilization
     - 56.49%
     - 56.43%

The coverage check leaves out, among others, the owed count's rise for jobs
issued during an egress reset (egress, three lines), as in release 1.7.
