Spare cells in the base of both configurations
===============================================

Runs ``spares-1`` add the spare groups and the revision tie placement to
the layout of both configurations, from the scan databases of release 1.2,
with the flow of commit 1a0f72c. Each configuration was laid out to GDS,
and the sign-off command ran the checks that spares could upset, in parts:
slack, clocks, electrical and constrained, then structure, equivalence,
crossings, placement, routing, LVS and DRC, then power. The early sign-off
of the block's placed DEF passed too. The
project's clock report ran on the parasitics of those runs, the spare check
and the floorplan and scan check on the layouts, and the equivalence check
of the placed netlists against the RTL on both.

Spare groups
------------

The spare step runs right after global placement. It puts one group near
the centre of each tile of a 24 um grid and adds groups where a row point
lies over 17 um from every group. The synthesized netlists and the outlines
are those of release 1.2 (43,582 and 45,982 um2, from the placement check).
The spare check on the routed databases::

    block:      72 groups, 156.4 um2, 1.51% of 10,378.6 um2, largest distance 17.4 um (delay_long)
    derivative: 71 groups, 154.2 um2, 1.28% of 12,062.4 um2, largest distance 17.8 um (delay_long)

Every spare kept its cell and place from placement to the final database,
and the floorplan and scan check counted 144 and 142 idle spare flops
apart, with every other flop on a chain. No revision tie cells are in the
netlist yet, and the step said so.

Clock tree builder
------------------

The first cover radius, 16 um, gave the block 78 groups and the derivative
86. Sign-off passed both, but the derivative's clock report failed two
figures: the ingress output gate stood 92.9 ps before its clk_pkt enable
register, and clk_core skew in shift was 80.2 ps. Its tree held 966
buffers against 1,287 in release 1.2, and the block's 1,027 against 783.

The tree builder aims its leaves at a slew of 37.5 ps where it finds room
in the rows and eases the aim elsewhere, and the fixed spares change what
it finds. Built from the same placed database, the trees came out as
below.

.. list-table:: Clock buffers of clk_core built from one placed database
   :header-rows: 1

   * - Spares during the tree step
     - Block
     - Derivative
   * - none (removed)
     - 775
     - not run
   * - locked, as the flow has them
     - 1,027 (largest leaf slew 37.0 ps)
     - 966 (45.0 ps)
   * - free to move
     - 775 (46.5 ps)
     - 1,265 (37.9 ps)
   * - flops free, others locked
     - 776
     - not run
   * - flops locked, others free
     - 777
     - not run

Spares free to move give trees like release 1.2's, but the tree step's
legalization then moved 11 and 93 of them, so they stay locked. A 22 um
grid gave the release's tree modes, but left the derivative's ingress port
inputs 1.2 ps short of hold in shift at the fast corner in sign-off
(``ing_tkeep[5]`` to ``u_ingress.port_beat_q[14]``). The cover radius of
17 um passes every sign-off check that was run and both clock reports.

Results
-------

.. list-table:: Sign-off figures against release 1.2 (ps unless noted)
   :header-rows: 1

   * - Figure
     - Block, 1.2
     - Block, spares
     - Derivative, 1.2
     - Derivative, spares
   * - Setup, func, slow
     - +94.9
     - +85.7
     - +96.9
     - +58.2
   * - Hold, fast (worst mode)
     - +3.6
     - +4.5
     - +2.2
     - +1.3
   * - clk_core skew, func and shift, slow (clock report)
     - 54.8, 66.8
     - 59.0, 60.5
     - 62.3, 78.7
     - 60.9, 76.2
   * - Cross-domain register skew (clock report)
     - 61.0
     - 50.9
     - 78.7
     - 76.2
   * - Clock gate enables (clock report)
     - 62.0
     - 58.2
     - 78.6
     - 43.6
   * - Clock skew, sign-off's figure
     - 43.6
     - 54.7
     - 60.4
     - 60.7
   * - clk_core tree buffers
     - 769
     - 970
     - 1,281
     - 1,273
   * - Placed cells (spares)
     - 52,396
     - 54,005 (1,224)
     - 61,285
     - 62,161 (1,207)
   * - Standard-cell area (um2)
     - 10,158
     - 10,379
     - 11,948
     - 12,062

The derivative's setup path is the pick loop's second cycle, from
``u_pick_tree.group_key_q[241]`` to ``winner_index_q[4]``, as in release
1.2. Its data path takes 66 ps longer, and the repair on the global routes,
which stops at its 30 ps margin, left +45.6 ps against +80.4 ps in release
1.2. No spare stands on the path, whose cells lie 4 to 12 um from the
nearest group. Hold stays thin in both configurations.

Power
-----

On the workload the block draws 46.96 mW against 46.69 mW in release 1.2,
0.27 mW more in the clock network of its larger tree, and the derivative
48.92 mW against 48.94 mW. The spares draw leakage alone: 5.26 uW in the
block and 5.18 uW in the derivative, 0.30% and 0.29% of the leakage in the
power check's instance table (runs/spare_cells.rst,
runs/tsmux_p64/spare_cells.rst).

Builds to the byte
------------------

Two builds of each configuration from the same scan database, one in a
copy of the flow folder and one in the checkout, gave the same bytes::

    block DEF       1f3df51432638dd8430b9ed7660a78559f4d2927ff875061d07965e7ce553af2
    block GDS       bb6bc5bf196092bbf6ebbaa5f2164662df413bafb227d43c52be0a01e5450c11
    derivative DEF  a6f3d43ae0a5c45ebcc82bf46506ee2e1672989091f84f8d61475deb6fd60c6b
    derivative GDS  26f2952de7094669298537845fb93c78e1f17992629552dc1b2e464f9d910911

Not run
-------

The bench, coverage, mutants, gate-level runs, the RTL comparison, IR
drop, the SDC, exceptions and corners checks on the routed layouts, the
whole sign-off run and the records that follow it. The record check will see the block's cell area
2.2% above runs/signoff.csv, which the release run records again. DRC ran
on the deck's sample of the die's windows.
