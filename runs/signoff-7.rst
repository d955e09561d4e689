Release 1.1 sign-off
====================

Run ``signoff-7`` is ``make signoff`` on a clean checkout of commit
de13b40, release 1.1: the block rebuilt from the RTL to GDS and every
hand-off view, the whole sign-off command, the project's own checks with
their known-bad inputs, and the run records. It took 41 minutes on this
machine. The routed layout came out the same to the byte as that of the
candidate run ``recovery-26`` on commit 663ca27 (DEF sha256 375430a419ba),
whose figures the release commit's records already held, so every figure
equals that run's. The command's verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  crossings    7 of 7 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  macros       15 of 15 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  bench        16 of 16 items passed, 214 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   13 of 13 items passed, 253 s
    PASS  corners      11 of 11 items passed, 267 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 337 s
    PASS  rtl          6 of 6 items passed, 554 s
    PASS  routing      5 of 5 items passed, 645 s
    PASS  exceptions   3 of 3 items passed, 682 s
    PASS  constrained  19 of 19 items passed, 683 s
    PASS  clocks       16 of 16 items passed, 683 s
    PASS  sdc          23 of 23 items passed, 684 s
    PASS  power        4 of 4 items passed, 775 s
    PASS  gatesim      24 of 24 items passed, 893 s
    PASS  drc          3 of 3 items passed, 917 s
    PASS  ir           2 of 2 items passed, 918 s
    PASS  mutants      2 of 2 items passed, 1046 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1121 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow skew clk_core 65.9 ps (limit 80), cross-domain skew up to 61.7 ps (limit 80)
    PASS  gray spread: 163.1 ps at slow, 76.7 ps at fast (limit 2500)
    PASS  vt share: SLVT 3.9% of 52675 cells (limit 28%)
    PASS  utilization: starting utilization 55.95% (23852 um2 in 42629 um2), target 56% within 0.5 points
    views: 0 of 19 items failed
    PASS  clock report: 57 figures judged, cross-domain register skew up to 64.2 ps, clock gate enables up to 55.2 ps, SRAM clock pins up to 48.0 ps from their registers, all within their limits, in 18 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 5 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    PASS  log warnings: 270 warnings in 12 logs, each listed for its log in tools/warnings.rst
    checks: 0 of 12 failed
    check cases: 0 of 11 failed

The records: 52,688 cells by class, 15 rows of SRAM margins at three
corners, and 66 paths in full with a note on each, every session within
0.5 ps of the run's own slack. The path reports' known-bad case failed as
it must and named each of its faults.

What changed against signoff-6
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-6 (1.0.1)
     - signoff-7 (1.1)
   * - Placed cells, by class
     - 56,337
     - 52,688
   * - Hold cells
     - 2,780
     - 562
   * - Power on the workload
     - 67.42 mW (SRAMs 55.62)
     - 46.78 mW (SRAMs 35.54)
   * - Setup, slow, functional mode
     - +57.8 ps
     - +57.9 ps
   * - Hold, fast
     - +7.5 ps
     - +2.5 ps
   * - clk_core skew, functional and shift (clock report)
     - 55.3 and 70.2 ps
     - 67.5 and 67.5 ps
   * - Across domains, registers and gate enables
     - 40.9 and 74.9 ps
     - 64.2 and 55.2 ps
   * - IR drop
     - 0.76%
     - 0.47%
   * - Wire length
     - 561 mm
     - 538 mm
   * - Log warnings
     - 212 of 16 kinds
     - 270 of 20 kinds

Not run or estimated
--------------------

The SRAM paths and the power rest on typical-only SRAM views and are
estimates, and so is the saving of the SRAM clock gates, since the standby
power of the real macros is not known. The IR drop is fed at the block's
M9 pins. No layout was made at 56 or 64 programs. The clock report and the
SRAM margin table time with the layout tool, while the path reports use the
sign-off run's own timer. The bench's wall times in doc/verification.rst
are still those of ``signoff-6``.
