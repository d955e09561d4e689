Release 1.5 sign-off of the derivative, with the egress mend
============================================================

Run ``signoff-21`` is ``make signoff CONFIG=tsmux_p64`` on a clean checkout
at commit 2b9695f, whose views ``make views CONFIG=tsmux_p64`` built first
in the same checkout beside the block's run ``signoff-20``; the sign-off
command started after the block's had ended. Its routed DEF and GDS are::

    final.def  60b3073626c83ddd60d15e494bae57a5febd8c2f9deaa99f8bf0683ea9c18b51
    final.gds  6e8354d1de6790b0f5356aed8e866e0b626230c8a321c7733c4fe753ac68250a

those of the rebuilt derivative in run ``fresh-3`` (the DEF compared to the
byte). The command's verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  crossings    7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  bench        16 of 16 items passed, 307 s
    PASS  macros       15 of 15 items passed, 360 s
    PASS  coverage     3 of 3 items passed, 367 s
    PASS  parasitics   3 of 3 items passed, 456 s
    PASS  electrical   13 of 13 items passed, 458 s
    PASS  slack        36 of 36 items passed, 468 s
    PASS  corners      11 of 11 items passed, 470 s
    PASS  lvs          7 of 7 items passed, 548 s
    PASS  routing      5 of 5 items passed, 960 s
    PASS  rtl          6 of 6 items passed, 972 s
    PASS  power        4 of 4 items passed, 1401 s
    PASS  exceptions   3 of 3 items passed, 1624 s
    PASS  clocks       16 of 16 items passed, 1626 s
    PASS  constrained  19 of 19 items passed, 1626 s
    PASS  sdc          23 of 23 items passed, 1627 s
    PASS  gatesim      24 of 24 items passed, 1642 s
    PASS  ir           2 of 2 items passed, 1688 s
    PASS  drc          3 of 3 items passed, 1728 s
    PASS  mutants      2 of 2 items passed, 1900 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tsmux_p64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frozen check has nothing to judge: the layout is new in every layer.
The structure check found no constant output, and this configuration lists
none. DRC ran the deck's 258 rules on 97 of the die's 484 windows, the
command's own draw, with no violation; 60,788 markers lie in 15 rules that
stock blocks break too, which the command does not judge. Coverage was
99.2% of lines and 98.7% of branches. The mutant draw caught 28 of 30 over
all modules and 20 of 20 in control logic. Mutant 15 (the padding bit of
the PES header) survived, as in every draw, and is proved equivalent by the
mutant proofs. Mutant 5 survived as in the block's draw: it adds 2 to the
sum ``accumulator + 8 x rate`` that decides whether a stream's next due is
near after a packetizer reset, and the draw's runs did not catch it. The
discontinuity-bit mutants that survived ``signoff-19`` (2 and 96) were
caught in the ``pcr`` run.

Own checks and records
----------------------

Every own check passed, utilization 56.25%; the mutant proofs proved
mutant 15 equivalent in 516 s, mutant 106 in 310 s and the egress reset of
``rate_valid_q`` in 29 s (1,200 s in all). Each known-bad case failed as it
must (check cases: 0 of 12 failed). ``make records`` wrote
runs/tsmux_p64/cell_classes.csv and runs/tsmux_p64/sram_margin.rst and
failed in the path report, whose notes described the previous layout (51
problems). The notes were renewed from this run's folder (commit 2e82846);
with them ``make worst-paths worst-paths-case``, reusing this folder's
timer sessions, passed: 70 paths, every session within 0.5 ps of
sign-off, and the known-bad case named both of its faults.

Figures
-------

From the command's figures line: setup slack +90.6 ps and hold slack
+5.3 ps at sign-off, die 46,063 um2, core 45,140 um2, cell area
12,257 um2, 626,040 um of wire, 48.93 mW, 84,470 timed endpoints. The
static IR drop is 0.50% of the supply, fed at the block's M9 pins.
runs/tsmux_p64/cell_classes.csv counts 63,499 cells, of which 1,224 are
spare cells and 62,275 are placed; the ECO added 346 hold buffers.
