Release 1.2 sign-off of the derivative
======================================

Run ``signoff-8`` is ``make signoff CONFIG=tsmux_p64`` on a clean checkout
of commit 64fbc1e, release 1.2: the 64-program derivative rebuilt from the
RTL to GDS and every hand-off view, the whole sign-off command, the
project's own checks with their known-bad inputs, and the run records. It
took 38 minutes on this machine, beside the block's flow for the first six.
The routed layout came out the same to the byte as that of the candidate
run ``p64-12`` (DEF sha256 51149f1b5cf3), whose figures the release commit's
records already held. The checkout has no lock folder beside it, so the
lock check had nothing to compare; ``signoff lock`` passed in the working
tree of the same commit. The command's verdict::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  crossings    7 of 7 items passed, 153 s
    OPEN  coverage     1 of 2 items passed, 172 s
    PASS  macros       15 of 15 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  parasitics   3 of 3 items passed, 326 s
    OPEN  bench        15 of 16 items passed, 326 s
    PASS  electrical   13 of 13 items passed, 327 s
    OPEN  mutants      0 of 1 items passed, 340 s
    PASS  corners      11 of 11 items passed, 347 s
    PASS  slack        36 of 36 items passed, 349 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  rtl          6 of 6 items passed, 679 s
    PASS  routing      5 of 5 items passed, 929 s
    PASS  exceptions   3 of 3 items passed, 1150 s
    PASS  constrained  19 of 19 items passed, 1152 s
    PASS  clocks       16 of 16 items passed, 1152 s
    PASS  sdc          23 of 23 items passed, 1153 s
    PASS  power        4 of 4 items passed, 1187 s
    PASS  drc          3 of 3 items passed, 1218 s
    OPEN  gatesim      22 of 24 items passed, 1288 s
    PASS  ir           2 of 2 items passed, 1329 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN tsmux_p64 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The four open checks are those that ``signoff/pending`` lists: the bench's
``protocol`` run fails at 64 programs for the bench's own count of its
errors (design review R17), and coverage, mutants and the two gate-level
runs of ``protocol`` stand with it. Every other check passed, the record
check among them, against runs/signoff.csv.

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux_p64/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1316 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow crossing_skew clk_core>clk_pkt 73.0 ps (limit 80), cross-domain skew up to 73.0 ps (limit 80)
    PASS  gray spread: 119.0 ps at slow, 57.6 ps at fast (limit 2500)
    PASS  vt share: SLVT 4.6% of 61272 cells (limit 28%)
    PASS  utilization: starting utilization 56.01% (25239 um2 in 45060 um2), target 56% within 0.5 points
    views: 0 of 19 items failed
    PASS  clock report: 57 figures judged, cross-domain register skew up to 78.7 ps, clock gate enables up to 78.6 ps, SRAM clock pins up to 43.4 ps from their registers, all within their limits, in 19 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 6 s
    PASS  log warnings: 470 warnings in 12 logs, each listed for its log in tools/warnings.rst
    checks: 0 of 11 failed
    views: 11 of 19 items failed
    check cases: 0 of 10 failed

The mutant proofs and their case answer the block's mutant table and do not
run for the derivative. The records: 61,285 cells by class, 15 rows of SRAM
margins at three corners, and 69 paths in full with a note on each, every
session within 0.5 ps of the run's own slack. The path reports' known-bad
case failed as it must and named each of its faults.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-8
   * - Setup, slow, functional mode
     - +96.9 ps
   * - Hold, fast, both modes
     - +2.2 ps
   * - Power on the workload
     - 48.94 mW (SRAMs 35.72, clock 3.81, sequential 6.76, combinational 2.66)
   * - Die
     - 214.488 x 214.380 um, 45,982 um2 (goal at most 46,100)
   * - Placed cells, by class
     - 61,285, 10.4% above the 55,503 of synthesis
   * - clk_core insertion and skew (clock report, slow)
     - 290.3 ps latest, 62.3 ps (functional), 78.7 ps (shift)
   * - Across domains, registers and gate enables
     - 78.7 and 78.6 ps
   * - IR drop
     - 0.56% (3.9 mV)
   * - Log warnings
     - 470 of 21 kinds

Not run or estimated
--------------------

The bench's ``protocol`` run cannot pass at 64 programs, so coverage and
mutants were not measured on the derivative; the block's run measures them
on the same RTL. The SRAM paths and the power rest on typical-only SRAM
views and are estimates. The IR drop is fed at the block's M9 pins. The
clock report and the SRAM margin table time with the layout tool, while the
path reports use the sign-off run's own timer.
