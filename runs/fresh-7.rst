Both configurations laid out with late packets sent in free slots
==================================================================

Run ``fresh-7`` lays the block and its derivative out from the RTL of major
revision 4, in which the egress sends a packet that a reset left late in a
free slot (runs/late-1.rst). Each configuration was built by ``make views``
on a clean checkout of commit 3553a58, which holds that RTL, and judged by
a partial sign-off run with ``--record`` (size, placement, routing, power,
ir, slack, electrical, clocks, sdc, constrained, exceptions and structure)
in ``build/so-record`` of each checkout. The bench was left out of these
runs because the model's identity word still read major revision 3 at
3553a58. ``make cell-classes`` and ``make image`` ran on the same builds.

Outline
-------

A first build of the block from commit 0909059 failed the floorplan check:
the core that the floorplan cut to whole rows under the die goal of
43,600 um2 started at 56.55%, outside 56% +-0.5::

    FAIL  utilization: starting utilization 56.55% (24119 um2 in 42651 um2), target 56% within 0.5 points

The netlist had grown by 10 um2 of cells from commit 1434188 (56.47%),
and the square core, one site wider than before, lost a row to the cut. From commit
3553a58 the floorplan tries the square's width and up to 20 sites less,
and keeps the largest core whose die meets the goal. The first build was
stopped after its partial sign-off run and is not recorded further.

``make check-utilization`` on commit 3553a58::

    PASS  utilization: starting utilization 56.49% (24119 um2 in 42696 um2), target 56% within 0.5 points
    PASS  utilization: starting utilization 56.38% (25469 um2 in 45175 um2), target 56% within 0.5 points

The block's figure is 0.01 points inside the check's range, so a netlist
that grows by about 5 um2 of cells fails it again.

Results
-------

Every check of both partial runs passed::

    SIGNOFF PARTIAL tsmux (not signed off): 12 passed; not applicable: record; ...
    SIGNOFF PARTIAL tsmux_p64 (not signed off): 12 passed; not applicable: record; ...

.. list-table:: Layouts of fresh-6 and fresh-7
   :header-rows: 1

   * - Figure
     - Block, fresh-6
     - Block, fresh-7
     - Derivative, fresh-6
     - Derivative, fresh-7
   * - Setup slack, func, slow (ps)
     - +118.3
     - +87.3
     - +60.4
     - +90.6
   * - Hold slack, fast (ps)
     - +6.2
     - +6.4
     - +4.6
     - +6.1
   * - Core (um)
     - 207.468 x 205.740
     - 206.712 x 206.550
     - 213.246 x 211.680
     - 212.598 x 212.490
   * - Die (um2)
     - 43,582
     - 43,594
     - 46,062
     - 46,098
   * - Power (mW)
     - 46.71
     - 46.79
     - 48.93
     - 49.01
   * - Static IR drop, VDD
     - 0.67%
     - 0.52%
     - 0.71%
     - 0.49%
   * - Synthesized cells
     - 50,039
     - 50,554
     - 57,637
     - 57,895
   * - Placed cells besides spares
     - 55,011
     - 55,056
     - 62,924
     - 63,671
   * - Spare cells
     - 1,224
     - 1,224
     - 1,224
     - 1,207

Both configurations keep the 5 ps of hold room that the flow aims for, which
the derivative missed in fresh-6 (+4.6 ps). The block's setup slack fell by
31 ps and stays above the flow's aim of +50 ps. The derivative holds 747 more
placed cells than in fresh-6, 433 of them setup repair and 171 in the
clk_core tree (runs/tsmux_p64/cell_classes.csv). The static IR drop of both fell
back near that of fresh-5; its cause was not looked into, in either
direction. The SPEF of the three corners is one file in each partial run.

Layout hashes (sha256)::

    block       final.def c4305dd9f71b0a908af5d3ed11ab93caf18239cde108d81e505c26847785b46d
                final.gds 3997e941a512e30a99c8d875d208b85b25f6abbdde1e88fc8d597261adb132a1
    derivative  final.def df98f30433d81758676caf63c942940bd5785603c3ee28d1652b9f827d3e16d0
                final.gds f620c88d5cd85475418b8d476715c54605c702b518f578145cd277a96bc6fd4f
