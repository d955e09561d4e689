Routed layout that signs off
============================

Run ``route-2`` took the netlist through the clock trees, routing, the ECO
stage and the views with the fixes that ``route-1`` called for: the SRAM
clock pins hang on ungated leaves of their clocks, the divider counter hangs
on the trunk rather than the early tap, each gated scan output has a buffer
of its own, and the ECO stage reads its parasitics again after the
constraints, which had left it timing by estimates and finding nothing to
fix. With that fix the ECO stage of ``route-1`` had taken setup at the slow
corner from -69 ps to +3.3 ps by the flow's own extraction, with 136 cells
resized. On ``route-2`` it resized one cell and left +13.9 ps.

The whole sign-off run ``signoff-2`` (commit 5950026) passed every check but
the mutants, which caught 22 of 30 over all modules. The bench then gained
the ``schedule`` run, which holds dues, pick order and leak rates to the
model, and the mutants reached 28 of 30.

Run ``signoff-3`` rebuilt the block from a clean checkout of commit 02ab52c
with ``make views``, which gave the same stage figures as ``route-2``, and
ran the sign-off command with ``--record``, whose figures equal those of
``signoff-2``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  crossings    7 of 7 items passed, 240 s
    PASS  bench        16 of 16 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  electrical   13 of 13 items passed, 383 s
    PASS  parasitics   3 of 3 items passed, 384 s
    PASS  slack        36 of 36 items passed, 409 s
    PASS  corners      11 of 11 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 484 s
    PASS  macros       15 of 15 items passed, 600 s
    PASS  rtl          6 of 6 items passed, 1033 s
    PASS  exceptions   3 of 3 items passed, 1062 s
    PASS  constrained  19 of 19 items passed, 1063 s
    PASS  clocks       16 of 16 items passed, 1063 s
    PASS  sdc          23 of 23 items passed, 1064 s
    PASS  routing      5 of 5 items passed, 1095 s
    PASS  gatesim      24 of 24 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  power        4 of 4 items passed, 1364 s
    PASS  mutants      2 of 2 items passed, 1375 s
    PASS  ir           2 of 2 items passed, 1515 s
    N/A   levels       no macro is a hardened block with a gds and no netl
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not co
    SIGNOFF PASS tsmux: 28 passed; not applicable: frozen, antenna, rebuil

The project's own checks passed on the same build: no control output is
unknown after reset in the RTL or the routed netlist, all 16 chains shift,
clock insertion and skew are within their limits (45.5 ps within clk_core,
21.1 ps across clk_core to divided paths), the Gray count bits arrive within
101 ps of each other, SLVT is 3.0% of the cells and the starting utilization
55.95%. Each of them also failed on its known-bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Setup slack, slow corner (sign-off)
     - +7.0 ps
     - +3.7 ps
   * - Hold slack, fast corner (sign-off)
     - +5.5 ps
     - +5.0 ps
   * - Gate-level runs passing (synthesized and routed)
     - 12 of 24
     - 24 of 24
   * - clk_core register skew (own check)
     - 231.7 ps
     - 45.5 ps
   * - Mutants caught, all modules
     - 22 of 30
     - 28 of 30
   * - Static IR drop
     - not measured
     - 0.76% (5.3 mV)
   * - Power on the workload
     - not measured
     - 67.5 mW

Two mutants over all modules survive. One inverts a bit of the constant
padding below the PES header bytes, which no port can show because the
packet writer fills those bytes from the header and stuffing. The other is
the select of the system time clock's test mux, which only a run in
``test_mode`` could show, and no bench run uses ``test_mode``; scan shift is
simulated by the project's own check instead. The IR drop is fed at the
block's M9 supply pins, not at the chip's bumps, so the chip's own drop adds
to it. The SRAM paths rest on typical-only views and are estimates.

After a review of the gated divider (design review R11 to R13) the
interface required 16 clk_core cycles between the divided resets and
``div_sync``, and the bench's power-up moved its pulse by two clk_eg cycles
to keep them. Run ``signoff-4`` rebuilt a clean checkout of e15f4ea and gave
SIGNOFF PASS again, with the same figures in ``runs/signoff.csv``, and the
project's own checks passed on it (SLVT 2.8% of the routed netlist's 60,514
cells) while each failed on its known-bad input.
