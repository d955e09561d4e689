Release 1.2 sign-off of the block
=================================

Run ``signoff-9`` is ``make signoff`` on the clean checkout of commit 64fbc1e
that ran ``signoff-8``, release 1.2: the block at 48 programs rebuilt from
the RTL to GDS and every hand-off view (its flow ran beside the
derivative's), the whole sign-off command, the project's own checks with
their known-bad inputs, and the run records. From the flow's end it took 44
minutes on this machine. The routed layout came out the same to the byte as
that of the candidate run ``p48-7`` (DEF sha256 ae7ca7563e95), whose figures
the release commit's records already held. The checkout has no lock folder
beside it, so the lock check had nothing to compare; ``signoff lock``
passed in the working tree of the same commit. The command's verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  crossings    7 of 7 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  bench        16 of 16 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  macros       15 of 15 items passed, 210 s
    PASS  parasitics   3 of 3 items passed, 245 s
    PASS  electrical   13 of 13 items passed, 247 s
    PASS  slack        36 of 36 items passed, 255 s
    PASS  corners      11 of 11 items passed, 257 s
    PASS  lvs          7 of 7 items passed, 333 s
    PASS  rtl          6 of 6 items passed, 673 s
    PASS  exceptions   3 of 3 items passed, 734 s
    PASS  constrained  19 of 19 items passed, 734 s
    PASS  clocks       13 of 13 items passed, 734 s
    PASS  sdc          23 of 23 items passed, 734 s
    PASS  power        4 of 4 items passed, 750 s
    PASS  routing      5 of 5 items passed, 781 s
    PASS  ir           2 of 2 items passed, 901 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  gatesim      24 of 24 items passed, 945 s
    PASS  mutants      2 of 2 items passed, 1030 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1121 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow crossing_skew clk_core>clk_pkt 58.2 ps (limit 80), cross-domain skew up to 58.2 ps (limit 80)
    PASS  gray spread: 89.3 ps at slow, 44.3 ps at fast (limit 2500)
    PASS  vt share: SLVT 3.3% of 52383 cells (limit 28%)
    PASS  utilization: starting utilization 56.01% (23907 um2 in 42685 um2), target 56% within 0.5 points
    views: 0 of 19 items failed
    PASS  clock report: 57 figures judged, cross-domain register skew up to 61.0 ps, clock gate enables up to 62.0 ps, SRAM clock pins up to 40.0 ps from their registers, all within their limits, in 14 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 6 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    PASS  log warnings: 306 warnings in 12 logs, each listed for its log in tools/warnings.rst
    checks: 0 of 12 failed
    views: 11 of 19 items failed
    check cases: 0 of 11 failed

The records: 52,396 cells by class, 15 rows of SRAM margins at three
corners, and 69 paths in full with a note on each, every session within
0.5 ps of the run's own slack. The path reports' known-bad case failed as
it must and named each of its faults.

What changed against signoff-7
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-7 (1.1)
     - signoff-9 (1.2)
   * - Synthesized cells
     - 48,389
     - 48,530
   * - Placed cells, by class
     - 52,688
     - 52,396
   * - Power on the workload
     - 46.78 mW
     - 46.69 mW
   * - Setup, slow, functional mode
     - +57.9 ps
     - +94.9 ps
   * - Hold, fast
     - +2.5 ps
     - +3.6 ps
   * - Die
     - 43,526 um2
     - 43,582 um2
   * - clk_core skew, functional and shift (clock report)
     - 67.5 and 67.5 ps
     - 54.8 and 66.8 ps
   * - Across domains, registers and gate enables
     - 64.2 and 55.2 ps
     - 61.0 and 62.0 ps
   * - IR drop
     - 0.47%
     - 0.54%
   * - Log warnings
     - 270 of 20 kinds
     - 306 of 21 kinds

The worst setup path is now the pick loop's second cycle, from a group key
through the last two compares into ``winner_index_q`` (runs/worst_paths.rst).

Not run or estimated
--------------------

The SRAM paths and the power rest on typical-only SRAM views and are
estimates. The IR drop is fed at the block's M9 pins. No layout was made at
56 programs. The clock report and the SRAM margin table time with the layout
tool, while the path reports use the sign-off run's own timer. The bench's
wall times in doc/verification.rst are still those of ``signoff-6``.
