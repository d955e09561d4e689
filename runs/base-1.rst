ECO-ready base, first layouts
=============================

Runs ``base-1`` lay out both configurations from the RTL to GDS with every
change of this base together: the ``IDENTITY`` command and the metal
revision ties, the spare groups after global placement, the ring SRAM gates
fed a level higher, and the ECO's 8 ps hold margin with a second round. The
flow ran ``make views`` in a working tree of these commits, four threads a
run, and the sign-off command then ran its slack and clock checks (``--only
slack,clocks``) on each layout. No whole sign-off run, no own checks and no
records were run on these layouts.

.. list-table:: Sign-off figures (ps)
   :header-rows: 1

   * - Figure
     - Block
     - Derivative
   * - Setup, slow, functional
     - +60.6
     - +79.7
   * - Hold, fast, functional
     - +6.1
     - 0.0 (-0.008 ps)
   * - Hold, fast, shift
     - +6.1
     - -1.0
   * - Sign-off slack check
     - pass
     - fail, one endpoint in each mode
   * - Sign-off clock check
     - pass
     - not finished when this record was written
   * - Spare cells in the routed DEF
     - 1,512 lines
     - 1,491 lines

The derivative misses hold at one endpoint, the scan input of
``u_scheduler.g_program[36].words_written_q[4]`` from the port
``scan_in[8]``, by 1.0 ps in shift and by 0.008 ps in the functional mode.
The flow's own final timing read 8.1 ps of hold at the fast corner, so its
view of that port path differs from sign-off's. The block's setup of
+60.6 ps sits on the pick loop's second cycle
(``group_key_q[240]`` to ``winner_index_q[1]``), which the flow read at
+45.6 ps.

Both are open. The next step is an ECO round on the port's hold path and a
look at the pick loop's placement beside the spare groups, then a whole
sign-off of each configuration.
