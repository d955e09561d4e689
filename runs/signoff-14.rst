Release 1.4 sign-off of the block
=================================

Run ``signoff-14`` is ``make signoff`` on a clean checkout of commit
aec29fc, release 1.4: the layout of release 1.3 rebuilt from commit 243afc4
and held to its recorded hashes, metal revision 1 applied to it by the
metal stage, the final views and GDS, the whole sign-off command with the
frozen check against the rebuilt layout, the project's own checks with
their known-bad inputs, and the run records. Its views were built by
``make views`` in the same checkout just before. The routed DEF of metal
revision 1 is sha256 1fae64f1ce8b and its GDS 21b1d5771691, the same to the
byte as a build in a working tree with the same change list and scripts. The command's
verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 162 s
    PASS  crossings    7 of 7 items passed, 232 s
    PASS  bench        16 of 16 items passed, 268 s
    PASS  macros       15 of 15 items passed, 319 s
    PASS  parasitics   3 of 3 items passed, 343 s
    PASS  electrical   13 of 13 items passed, 344 s
    PASS  slack        36 of 36 items passed, 363 s
    PASS  corners      11 of 11 items passed, 369 s
    PASS  coverage     3 of 3 items passed, 380 s
    PASS  frozen       14 of 14 items passed, 391 s
    PASS  lvs          7 of 7 items passed, 577 s
    PASS  rtl          6 of 6 items passed, 746 s
    PASS  routing      5 of 5 items passed, 891 s
    PASS  exceptions   3 of 3 items passed, 1186 s
    PASS  clocks       16 of 16 items passed, 1187 s
    PASS  constrained  19 of 19 items passed, 1187 s
    PASS  sdc          23 of 23 items passed, 1188 s
    PASS  power        4 of 4 items passed, 1414 s
    PASS  gatesim      24 of 24 items passed, 1476 s
    PASS  equiv        6 of 6 items passed, 1542 s
    PASS  drc          3 of 3 items passed, 1581 s
    PASS  ir           2 of 2 items passed, 1672 s
    PASS  mutants      2 of 2 items passed, 1728 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found the base layers, pins, outline and every layer from
V4 up (V4 to V9, M5 to M9) unchanged, and counts 0 cells added, removed,
resized or moved and 21 nets rerouted. The equivalence check proved the
layout's netlist equal to the synthesis of the fixed RTL and the RTL check
to the RTL itself, both with ``scan_en`` at 0. The bench passes all 12 runs
(the bench note says that they took 41 s in all, over the 40 s that keeps the gate-level and mutant runs quick), coverage is 99.3% of
lines and 98.8% of branches, and 96.7% of all mutants and 95% of the control
mutants are caught, with survivors 15 and 106. Setup is +72.2 ps at the slow
corner and hold +6.4 ps at the fast corner in both modes, as in release 1.3,
the power on the workload 46.76 mW (leakage 1.757 mW) and the static IR drop
0.51% (3.6 mV).

The project's own checks::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1121 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow skew clk_core 55.9 ps (limit 80), cross-domain skew up to 47.5 ps (limit 80)
    PASS  gray spread: 74.5 ps at slow, 38.2 ps at fast (limit 2500)
    PASS  vt share: SLVT 3.1% of 54083 cells (limit 28%)
    PASS  utilization: starting utilization 55.99% (23894 um2 in 42674 um2), target 56% within 0.5 points
    views: 0 of 19 items failed
    PASS  clock report: 57 figures judged, cross-domain register skew up to 46.2 ps, clock gate enables up to 60.2 ps, SRAM clock pins up to 34.5 ps from their registers, all within their limits, in 21 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 7 s
    PASS  mutant proofs: every mutant listed as equivalent is proved so
    PASS  log warnings: 463 warnings in 13 logs, each listed for its log in tools/warnings.rst
    checks: 0 of 13 failed
    check cases: 0 of 13 failed

The spare check read 31 items, all passed. It lists the six spares in use
(``spare_12_aoi21``, ``spare_12_inverter_x2``, ``spare_15_ao22``,
``spare_15_aoi21``, ``spare_15_inverter_x2``, ``spare_15_nor2``), and the
idle spares of every kind reach every cell within 17.4 um::

    PASS  kind ao22 (AO22x1_ASAP7_75t_R): 71 idle, largest distance 17.0 um (limit 20) from input12339 at (1.3, 23.6)
    PASS  kind nor2 (NOR2x1_ASAP7_75t_R): 71 idle, largest distance 17.0 um (limit 20) from input12332 at (1.3, 92.7)

Each known-bad case failed as it must, the new one among them: the release
1.3 hash comparison with the DEF and GDS swapped. The records (cells by
class, clock report, spare cells, SRAM margins, path reports and the paths
through the change) are those of this run. It took 64 minutes, the
sign-off command 29 of them, beside a CI run for the first half and the
derivative's run for the second; the derivative's checkout moved to commit
1ec926a, which changes only the derivative's record file, while this run
made its records.

A first run on a clean checkout of commit 2abc95a gave the same verdict,
checks and cases, and then failed in its records: the RATE check into
stream 0's changed flag, which now runs through two spares of group 15,
had become the fourth worst setup path of the functional mode (+108.5 ps)
with no note, and the note of the pick loop's first cycle, which it pushed
out, matched no path::

    worst paths: error: func.setup.worst: path u_ingress.out_q[29]$_DFF_P_ to u_config.rate_dirty_q[0]$_SDFF_PP0_/D has no note
    worst paths: error: note func.setup.worst 5 of runs/path_notes.toml (start u_scheduler.g_program[*].state_q[*]*, end u_scheduler.u_pick_tree.group_key_q[*]*/D) matches no path

Commit aec29fc gave the path its note, and the derivative's notes their
changes, before this run.
