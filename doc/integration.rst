Integration notes
=================

These notes are for the chip team that places ``tsmux`` at the top level.
The ports and the protocol at them are given in the interface document, and
the block's own clocking and budgets in the specification.

Hand-off views
--------------

``make views`` writes every view to ``build/tsmux/`` from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``final.gds``
   * - Abstract
     - ``tsmux.lef``
   * - Timing, slow and fast corners
     - ``tsmux_slow.lib``, ``tsmux_fast.lib``
   * - Netlist, without and with supplies
     - ``final.v``, ``final_pg.v``
   * - Parasitics, slow and fast corners
     - ``tsmux_slow.spef``, ``tsmux_fast.spef``
   * - Constraints, functional and scan shift
     - ``tsmux_func.sdc``, ``tsmux_shift.sdc``

Each Liberty view is written in a session that loads only its own corner,
from constraints without the driving cells, so that the fast view keeps the
fast clock-to-output delays. The three SRAM types have only typical timing
views in the kit, so every figure that rests on an SRAM path is an estimate.

Clocks
------

Drive ``clk_core`` from the chip PLL at 800 MHz. The block divides it by 2
and by 4 with clock gates on its own clk_core root, and both divided clocks
rise on the common edge that ``div_sync`` sets. The IP encapsulator divides
the same PLL clock and must align to the same ``div_sync`` pulse, because the
egress port is timed on clk_eg (5 ns) and has no TREADY. Route ``div_sync``
from the chip clock controller with at most 625 ps of input delay against
``clk_core``.

``clk_stc`` is the 27 MHz clock of the genlocked VCXO. It is asynchronous to
everything else and reaches only the system time counter.

The block's clock insertion, from the ``clk_core`` pin, is at most 350 ps to
clk_core registers and 420 ps to the divided registers. Balance the
encapsulator's clk_eg registers to the block's egress registers, whose
arrival the Liberty view gives.

Resets and power-up
-------------------

The four resets are asynchronous active-low inputs, each synchronized on its
own clock inside the block. Follow the power-up sequence and the minimum
reset lengths of the interface document: all resets low with both clocks
running, then one ``div_sync`` pulse at least 16 clk_core cycles after
``rst_pkt_n`` and ``rst_eg_n`` are both low, then release. The block reloads
its divider as soon as it sees both resets low, before the divided logic has
entered reset, so an earlier pulse can give that logic a short cycle. Repeat
the sequence after scan test. The NoC sender must restart its segment credit counts
at 4 for every program whenever ``rst_core_n`` is asserted.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Faces
   * - west
     - ``ing_*``
     - the NoC router
   * - east
     - ``egr_*``
     - the IP encapsulator
   * - south
     - clocks, resets, ``div_sync``, ``test_mode``, ``scan_*``
     - the clock controller and the test controller

Signals use M1 to M7 inside the block. Pins are on M4 and M6 on the west and
east edges, and on M5 and M7 on the south edge. The supply pins ``VDD`` and ``VSS`` are the M8 and M9 mesh, which
you connect from the chip grid above. The static IR drop limit of 3% per rail
is the specification's for this block and includes nothing of the chip grid,
so your own budget adds to it.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``ing_*`` inputs and outputs
     - clk_core
     - 550 ps (router adjacent)
   * - ``egr_*`` outputs
     - clk_eg
     - 2,250 ps
   * - ``div_sync``
     - clk_core
     - 625 ps
   * - other inputs and outputs
     - clk_core
     - 375 ps

Port budgets count from the mean clock arrival at the block's port
registers. Every port is driven by, or drives, a buffer of its own inside the
block.

Test
----

``test_mode`` at 1 holds the two divider clock gates open and selects
``clk_core`` for the system time clock, so every register runs on
``clk_core``. With ``scan_en`` at 1 as well, the 16 scan chains shift from
``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz. Chain 15 holds the system
time registers alone. Each scan flop gives its inverted state to the next,
so a chain of odd length inverts. ``scan_out`` is low whenever ``scan_en`` is
low. The chains, their lengths and their first and last flops are listed in
``build/tsmux/reports/scan_chains.txt``.
