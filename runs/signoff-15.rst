Release 1.4 sign-off of the derivative
======================================

Run ``signoff-15`` is ``make signoff CONFIG=tsmux_p64`` on a clean checkout
of commit 1ec926a, release 1.4, whose views ``make views CONFIG=tsmux_p64``
had built in the same checkout at commit aec29fc (1ec926a changes only the
derivative's recorded count of synthesized cells): the derivative's layout
of release 1.3 rebuilt from commit 243afc4 and held to its recorded hashes,
metal revision 1 applied to it, the final views and GDS, the whole sign-off
command with the frozen check, the project's own checks with their
known-bad inputs, and the run records. The routed DEF of metal revision 1
is sha256 72eeca298024 and its GDS 8aa955778559 (runs/tsmux_p64/metal-1.rst).
The command's verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  grid         7 of 7 items passed, 95 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  crossings    7 of 7 items passed, 234 s
    PASS  parasitics   3 of 3 items passed, 361 s
    PASS  electrical   13 of 13 items passed, 362 s
    PASS  bench        16 of 16 items passed, 363 s
    PASS  frozen       14 of 14 items passed, 373 s
    PASS  corners      11 of 11 items passed, 384 s
    PASS  slack        36 of 36 items passed, 385 s
    PASS  macros       15 of 15 items passed, 389 s
    PASS  coverage     3 of 3 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  lvs          7 of 7 items passed, 595 s
    PASS  rtl          6 of 6 items passed, 930 s
    PASS  routing      5 of 5 items passed, 1012 s
    PASS  exceptions   3 of 3 items passed, 1232 s
    PASS  clocks       13 of 13 items passed, 1234 s
    PASS  constrained  19 of 19 items passed, 1235 s
    PASS  sdc          23 of 23 items passed, 1235 s
    PASS  gatesim      24 of 24 items passed, 1426 s
    PASS  drc          3 of 3 items passed, 1503 s
    PASS  mutants      2 of 2 items passed, 1614 s
    PASS  power        4 of 4 items passed, 1628 s
    PASS  ir           2 of 2 items passed, 1804 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux_p64: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found the base layers, pins, outline and every layer from
V4 up unchanged, and counts 0 cells added, removed, resized or moved and 29
nets rerouted. The equivalence and RTL checks proved the layout's netlist
equal to the synthesis of the fixed RTL and to the RTL, with ``scan_en`` at
0. The bench passes all 12 runs (the bench note says that they took 44 s in
all, over the 40 s that keeps the gate-level and mutant runs quick),
coverage is 99.1% of lines and 98.6% of branches, and 96.7% of all mutants
and 95% of the control mutants are caught, with the two known survivors.
Setup is +79.7 ps at the slow corner and hold +6.7 ps at the fast corner in
both modes, as in release 1.3, the power on the workload 48.93 mW (leakage
1.802 mW) and the static IR drop 0.49% (3.4 mV).

A first run of the same kind on the clean checkout of aec29fc (``signoff-15a``)
failed the record check alone, since the synthesis of the fixed RTL gives
57,269 cells at 64 programs against the 55,336 recorded for release 1.3's
RTL, beyond the check's 2%::

    FAIL  record       16 of 17 items passed, 0 s
            fail synth_cells: 57269, recorded as 55336 (within 1.11e+03)

The figure was recorded (``signoff run --only size --record``) in commit
1ec926a, and that run was stopped in its own checks.

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux_p64/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1316 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow skew clk_core 54.5 ps (limit 80), cross-domain skew up to 48.3 ps (limit 80)
    PASS  gray spread: 68.9 ps at slow, 35.4 ps at fast (limit 2500)
    PASS  vt share: SLVT 4.0% of 62040 cells (limit 28%)
    PASS  utilization: starting utilization 55.99% (25218 um2 in 45037 um2), target 56% within 0.5 points
    Error: the spare cells miss 6 targets
    views: 0 of 19 items failed
    PASS  clock report: 57 figures judged, cross-domain register skew up to 49.0 ps, clock gate enables up to 59.3 ps, SRAM clock pins up to 23.9 ps from their registers, all within their limits, in 27 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 8 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    PASS  log warnings: 380 warnings in 13 logs, each listed for its log in tools/warnings.rst
    checks: 1 of 13 failed

The spare check lists the eight spares in use (``spare_10_aoi21``,
``spare_10_inverter_x2``, ``spare_18_aoi21``, ``spare_18_buffer_x4``,
``spare_18_inverter_x2``, ``spare_19_nand2``, ``spare_19_nor2``,
``spare_20_ao22``) and fails on the reach of the idle spares of six kinds,
as runs/tsmux_p64/metal-1.rst explains and ``signoff/pending`` lists::

    FAIL  kind aoi21 (AOI21x1_ASAP7_75t_R): 69 idle, largest distance 23.2 um (limit 20) from _080020_ at (35.7, 59.5)
    FAIL  kind ao22 (AO22x1_ASAP7_75t_R): 70 idle, largest distance 23.7 um (limit 20) from _089242_ at (85.0, 57.9)
    FAIL  kind inverter_x2 (INVx2_ASAP7_75t_R): 69 idle, largest distance 22.7 um (limit 20) from u_config.rate_q\[41\]$_SDFFE_PP0P_ at (37.3, 60.3)
    FAIL  kind buffer_x4 (BUFx4_ASAP7_75t_R): 70 idle, largest distance 23.5 um (limit 20) from u_config.rate_q\[41\]$_SDFFE_PP0P_ at (37.3, 60.3)
    FAIL  kind nand2 (NAND2x1_ASAP7_75t_R): 70 idle, largest distance 23.4 um (limit 20) from u_scheduler.remainder_ring_q\[6\]\[15\]$_DFF_P_ at (60.3, 59.5)
    FAIL  kind nor2 (NOR2x1_ASAP7_75t_R): 70 idle, largest distance 23.5 um (limit 20) from u_scheduler.remainder_ring_q\[5\]\[15\]$_DFF_P_ at (61.4, 60.3)

Every other item of the spare check passed. Because ``checks`` failed,
make did not go on to the known-bad cases in this run, so ``make
check-cases CONFIG=tsmux_p64`` was run afterwards in the same checkout on
the same build: each of the 13 cases failed as it must (``check cases: 0 of
13 failed``). The run then made the records of the derivative.
