Both configurations laid out from the mended RTL
================================================

Run ``fresh-2`` lays the block and its derivative out from the RTL of major
revision 2 (commit 31dcdfe and later, which drop the packetizer's packet at
a core reset, drop the packets of a stopped stream that would hold the
packetizer, keep a discontinuity bit for each program and excuse the
writer's first gap after a reset). Each configuration was built with
``make views`` at 6 threads, both side by side. The flow is that of run
``fresh-1`` with two changes, each made for a finding of this run.

Outline
-------

The mended RTL adds about 100 um2 of synthesized cells to the block. At 56%
the core came out at 206.982 x 206.820 um, whose die of about 43,710 um2 is
over the outline goal of 43,600 um2, and the derivative's die was already
46,191 um2 against 46,100 in run ``fresh-1``. make now hands the
configuration's die area goal to the floorplan, which cuts the core height
to the tallest whole number of rows whose die meets it (commit 5b3c55c)::

    Core height cut to 206.280 um for the die area goal of 43600 um2
    Cells 8383.1 um2, macros 15600.9 um2, core 206.982 x 206.280 um (42696 um2), start utilization 56.2%
    Core height cut to 212.220 um for the die area goal of 46100 um2
    Cells 9744.9 um2, macros 15600.9 um2, core 212.760 x 212.220 um (45152 um2), start utilization 56.1%

The floorplan check allows 55.5 to 56.5%.

Hold at the SRAM inputs
-----------------------

The first layouts of this run (commit 5b3c55c) passed the sign-off
command's slack and electrical checks, but the derivative's worst hold was
+3.8 ps at ``u_ring.gen_ram[0].u_ram.u_macro/wd_in[35]``, under the 5 ps
that the project keeps. The flow's final timing read +14.4 ps on that pin
and +8.7 ps on the next register end, which sign-off read at +6.9 ps: the
register ends agree within 2 ps, and the SRAM inputs, which rest on
typical-only views, by 10.6 ps. The timing ECO now keeps 17 ps at SRAM
inputs, not 12 (commit ba3877d), and both configurations were rebuilt from
the ECO stage. The block's first layout read +92.1 ps setup and +6.1 ps
hold, the derivative's +55.2 and +3.8.

Stages
------

Figures are the flow's own, setup at the slow corner and hold at the fast
corner, functional mode (commit ba3877d).

.. list-table:: Stage figures (ps)
   :header-rows: 1

   * - Stage
     - Block setup
     - Block hold
     - Derivative setup
     - Derivative hold
   * - Clock trees, after repair
     - +49.3
     - -33.4
     - +49.4
     - -47.3
   * - Global routes, after repair
     - +91.3
     - +2.4
     - +45.1
     - +2.5
   * - Detailed routes
     - +97.5
     - -1.1
     - +45.0
     - -6.6
   * - Timing ECO and final views
     - +79.7
     - +8.0
     - +45.2
     - +8.1

Global routing ended without overflow and detailed routing with 0
violations in both. The ECO added 474 and 28 cells in its two rounds in the
block (204 and 16 SRAM inputs under 17 ps) and 464 and 18 in the
derivative (86 and 18).

Sign-off figures
----------------

Partial sign-off runs with ``--record`` (``build/so-record-tsmux`` and
``build/so-record-tsmux_p64``) judged bench, size, placement, routing,
power, ir, slack, electrical, clocks, sdc, constrained, exceptions and
structure on these layouts, all passed, and renewed runs/signoff.csv::

    tsmux:     setup_slack_ns=0.092071 hold_slack_ns=0.006098 die_area_um2=43594 power_mw=47.101 synth_cells=48934
    tsmux_p64: setup_slack_ns=0.055384 hold_slack_ns=0.00673  die_area_um2=46075 power_mw=48.681 synth_cells=56505

The structure check passed on the block with the constant-output waiver
naming the sixteen bits ``ing_space[48]`` to ``ing_space[63]`` ("constant
outputs that are listed: 16"). Static IR drop is 0.47% in the block and
0.54% in the derivative.

.. list-table:: Against run fresh-1 (the RTL of release 1.4.1)
   :header-rows: 1

   * - Figure
     - Block, fresh-1
     - Block, fresh-2
     - Derivative, fresh-1
     - Derivative, fresh-2
   * - Setup, slow, sign-off (ps)
     - +68.9
     - +92.1
     - +18.4
     - +55.4
   * - Hold, fast, sign-off (ps)
     - +6.2
     - +6.1
     - +6.9
     - +6.7
   * - Die area (um2), goal
     - 43,594, at most 43,600
     - 43,594
     - 46,191, at most 46,100
     - 46,075

The derivative's setup path of run ``fresh-1`` at ``div_sync`` is not among
the worst paths here: its worst setup path is the pick loop's second cycle
into ``u_scheduler.winner_index_q`` at +55.4 ps. Why the flow put five
delay cells on ``div_sync`` in run ``fresh-1`` was not traced.

Both release runs rebuilt these layouts from clean checkouts to the byte:
block DEF sha256 4ff7aac82bf69673..., derivative 1e1fbc0a3879896f....
