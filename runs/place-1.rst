First placements
================

The first full placement (``place-1``) of the 48-program netlist met every
functional path at the slow corner with placement wire estimates, and failed
only on the scan chain of the system time clock.

::

    Startpoint: scan_in[15] (input port clocked by clk_core)
    Endpoint:   u_rst_stc.u_sync.sync_q (scan input)     slack -1469.4
    Startpoint: u_stc.gray_q[5] (clk_stc)
    Endpoint:   scan_out[15] (output port clocked by clk_core)  slack -495.5

Chain 15 holds only the clk_stc registers, so that no chain crosses into
the asynchronous clock. Its scan input and output were timed against
clk_core as if synchronous. The functional SDC now bounds these two paths
with ``set_max_delay`` and no hold check, like the other crossings, since
``scan_en`` is 0 in that mode and the chain carries no data there.

Between the two runs the divided clocks changed from divider register
outputs to clock gates on the clk_core root (design review R10), and the
second run (``place-2``) placed that netlist with the new SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Worst setup slack (ps)
     - -1,469.4
     - -1.06
   * - Total negative slack (ps)
     - -1,959.8
     - -3.94
   * - Worst functional slack, clk_core (ps)
     - +150.9
     - -1.06
   * - Placed cells
     - 52,287
     - 52,425
   * - Utilization
     - 60.0%
     - 60.2%
   * - SLVT share
     - 7.0%
     - 5.6%

The worst path of ``place-2`` runs through the scheduler's shared program
read port into a program register (``u_scheduler.g_program[40].state_q``),
1 ps short with placement wires, inside the 62 ps (5%) that this stage
allows. Hold, the fast corner and the clock trees were not run.
