Integration notes
=================

These notes are for the chip team that places ``tsmux`` at the top level.
The ports and the protocol at them are given in the interface document, and
the block's own clocking and budgets in the specification.

Hand-off views
--------------

``make views`` writes every view of the block to ``build/tsmux/`` from a
clean checkout, and ``make views CONFIG=tsmux_p64`` writes those of the
64-program derivative to ``build/tsmux_p64/``. Each set comes from one
routed layout. Both describe a cell named ``tsmux`` with the same ports,
pin sides and constraints, so a chip takes one set or the other.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Contents
   * - Layout
     - ``final.gds``
     - The routed block with the kit's cell layouts. The die area is drawn on
       layer 235/0, and each pin has its shape on datatype 251 and its label
       on datatype 2 of its metal layer.
   * - Abstract
     - ``tsmux.lef``
     - A ``CLASS BLOCK`` macro of 208.872 x 208.71 um (214.758 x 214.65 um
       for the derivative) with the signal pins,
       the ``VDD`` and ``VSS`` mesh, and a blockage over the whole outline on
       M1 to M9
   * - Timing
     - ``tsmux_slow.lib``, ``tsmux_fast.lib``
     - The functional mode at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C):
       setup and hold at the inputs, clock to output at the outputs, and the
       insertion delay, minimum period and pulse width of ``clk_core`` and
       ``clk_stc``
   * - Netlist
     - ``final.v``, ``final_pg.v``
     - ``final.v`` holds the logic cells and the 13 SRAMs. ``final_pg.v``
       adds the ``VDD`` and ``VSS`` ports and the tap, fill and decap cells.
   * - Parasitics
     - ``tsmux_slow.spef``, ``tsmux_fast.spef``
     - The resistance and capacitance of every routed net
   * - Constraints
     - ``tsmux_func.sdc``, ``tsmux_shift.sdc``
     - The functional and scan shift modes as the layout reads them, with
       every object resolved to its name, so that each file stands alone

Each Liberty view is written in a session that loads only its own corner,
from the functional constraints without their driving cells, so the fast
view keeps the fast clock-to-output delays.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The GDS holds the three SRAM masters as empty cells, because the kit has
  no layout of them. You must merge the SRAM layouts before chip DRC and
  LVS.
- The abstract blocks every metal layer over the whole outline, so no chip
  wire can cross the block. It carries no antenna data for the pins.
- The kit has one set of extraction rules, so one extraction serves both
  corners and the two SPEF files are the same. Hold at the fast corner is
  timed with the same wire resistance and capacitance as setup at the slow
  one.
- The kit has only typical timing views of the three SRAM types, so every
  path through an SRAM is an estimate, and so is any figure that rests on
  one, such as the minimum period in the Liberty views. The constraints
  derate the SRAM cell delays and their setup and hold checks by 10%, where
  other cells get the 5% on-chip variation.
- The Liberty views cover the functional mode alone. ``test_mode`` and
  ``scan_en`` have no arcs, because both modes hold them constant, and
  ``scan_out`` has none, because it is low while ``scan_en`` is low. Time
  scan shift on the netlist with ``tsmux_shift.sdc``.
- The timing model leaves out exceptions given with ``-to``. The reset ports
  and ``scan_in[15]`` therefore carry setup and hold arcs against
  ``clk_core`` or ``clk_stc``, where the block's own constraints bound only
  their wire delay to 2.5 ns and check no hold. The resets enter two-flop
  synchronizers, and ``scan_in[15]`` carries no data while ``scan_en`` is
  low, so you can time these ports as asynchronous in the functional mode.
- The ``area`` of the Liberty cell is that of its cells and SRAMs (25,747
  um2, and 27,534 um2 for the derivative, in the views of release 1.5), not
  the outline of 43,582 um2 (46,063 um2) that the abstract gives.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` checks the views in ``build/tsmux/`` as you receive
them (``CONFIG=tsmux_p64`` those in ``build/tsmux_p64/``), and ``make signoff`` runs it with the project's other checks. It
reports each item as it goes and fails on any miss, and on a view that it
cannot read. ``make check-views-case`` shows it failing on
``tests/cases/views_faults.toml``, which moves two pins, adds a read of
another file and an unknown port or clock to each constraint file, and swaps
the two corners.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Requirement
   * - Views
     - Every file of the table above is present and not empty.
   * - Netlists
     - ``final_pg.v`` has the ports of ``final.v`` and the inout supplies
       ``VDD`` and ``VSS``, which ``final.v`` does not have.
   * - Pins
     - Every netlist port has a LEF pin of its direction on the edge and the
       layers of the pin table below, inside the die, and the LEF has no
       other signal pin. ``VDD`` (power) and ``VSS`` (ground) are on M8 and
       M9 alone.
   * - Layout
     - The GDS has one top cell, ``tsmux``, whose extent and die area equal
       the LEF outline. It has a label for every LEF pin inside the pin's
       shape and on its layer, and as many instances of each master as
       ``final_pg.v``.
   * - Timing
     - Each Liberty view has the netlist's pins and directions and the
       supplies ``VDD`` and ``VSS``. Every clock-to-output delay of the fast
       view is under the slow view's at the same input slew and load, and
       the fast view's voltage is the higher.
   * - Parasitics
     - Each SPEF file is of ``tsmux`` and lists the netlist's ports with
       their directions.
   * - Constraints
     - Each file runs only SDC commands, reads no other file, names no path,
       and names only clocks that it creates and ports of the netlist. It
       loads onto ``final.v`` without a warning or an error, once with the
       slow libraries and once, in a session of its own, with the fast ones.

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

The Liberty views relate the ``egr_*`` outputs to the ``clk_core`` pin,
because clk_eg is made inside the block. These outputs change only at clk_eg
edges, so time them into the encapsulator's clk_eg registers as a multicycle
path from clk_core, of 4 cycles for setup and 3 for hold counted at the
start, as the block's own constraints do for its clk_core registers that
feed clk_eg.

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
at 4 for every program whenever ``rst_core_n`` is asserted. A ``RATE`` whose
reply has not arrived when ``rst_core_n`` is asserted may or may not have
taken effect, so write it again after the reset.

Earlier revisions
-----------------

Release 1.8 is major revision 5, metal revision 0, of both configurations,
laid out anew from its RTL. The ``IDENTITY`` reply gives the major revision
in data bits ``[15:8]`` and the metal revision in bits ``[19:16]``. Chips of
major revision 4 (release 1.7), 3 (release 1.6) and 2 (release 1.5) read
metal revision 0, and those of major revision 1 read metal revision 1
(release 1.4) or 0 (release 1.3). They differ from major revision 5 in the
cases below. No software measure against them has been checked, so the
table gives only what you will see.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Case
     - Major revision 4
     - Major revision 3
     - Major revision 2
     - Major revision 1
   * - A stream that a reset leaves late while the rates sum close to the
       link and other streams are late too
     - The late stream's packets leave only in free slots, the lowest late
       stream first. Its next packets wait in the packet writer for a
       staging buffer, so dues of other streams behind them get null
       packets with data waiting, and at a high load the stream can stay
       late for as long as the load lasts.
     - Not simulated
     - Not simulated
     - Not simulated
   * - A job whose packet ``rst_pkt_n`` loses after the packetizer
       released it
     - The job stays counted until ``rst_core_n``, so its stream takes
       itself as late. It sends the packet staged for its next due in a
       free slot ahead of that due, which then gets a null packet, and
       later null packets of the stream count as underruns.
     - Not simulated
     - Not simulated
     - Not simulated
   * - A stream whose due a reset served with a null packet or cleared
       while a job of the stream that it does not owe was on its way
     - The job's packet leaves at the stream's next due, and the stream
       stays a due late while its programs keep up. Its later jobs can
       wait in the packet writer for a staging buffer, so dues of other
       streams that fall behind them get null packets with data waiting,
       and those streams stay a due late too. Set to rate 0, such a stream
       can lose more packets than the reset table gives.
     - As major revision 5, besides the first case above
     - Not simulated
     - Not simulated
   * - A stream at a rate above 0 with more jobs than its two staging
       buffers hold, whose dues ``rst_eg_n`` cleared or ``rst_pkt_n``
       served with null packets
     - As major revision 5, besides the first case above
     - As major revision 5, besides the cases above
     - The next job of that stream holds the packetizer, and the other
       streams' dues get null packets, until the stream's next due, which
       is up to 65,536 slots away at a rate of 1. In the 63 slots after
       ``rst_pkt_n`` only a stream whose next due is within 8 boundaries
       does so, for up to about 11 slots.
     - As major revision 2, and in the 63 slots after ``rst_pkt_n`` too
   * - The same with the stream left at rate 0 by ``rst_eg_n``, or set to
       0 while ``rst_pkt_n`` is low
     - As major revision 5
     - As major revision 5, besides the cases above
     - As major revision 5: the packets are dropped
     - The next job of that stream holds the packetizer, and the other
       streams' dues get null packets, until the stream has a rate again
   * - ``rst_core_n`` while the packetizer holds a job
     - As major revision 5
     - As major revision 5
     - As major revision 5
     - The packetizer finishes the job, and the packet can carry bytes of
       the program's next access unit from a ring word boundary on, once
       the sender writes new segments.
   * - A new time base with several PCR programs
     - As major revision 5
     - As major revision 5
     - As major revision 5
     - Only the first PCR packet of the block carries the discontinuity
       bit, and an egress reset can lose that packet, so the other
       programs' first PCRs on the new base have the bit clear.

The packet writer's rate assertion of release 1.4 also fires on legal input
after a short ``rst_pkt_n``. It is a check of the RTL only and has no effect
on a chip.

Release 1.4 is metal revision 1 of major revision 1. It changes only the
metal layers M1 to M4 and the vias V0 to V3 of the routed layouts of release
1.3, and keeps their pins and outline. It fixes two defects of the
configuration logic of release 1.3, which the specification describes under
Configuration (D1) and Divider and phase (D2). On a chip that reads major
revision 1 and metal revision 0, software must cover both defects as the
table below gives. Later chips need neither.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Defect
     - Behaviour at metal revision 0
     - What software must do
   * - D1
     - After a reset of clk_core alone, the configuration controller checks
       a ``RATE`` against a sum of 0, although the egress keeps its rates.
       A ``RATE`` can then take the real sum above 65,408 and still be
       accepted, after which the egress falls behind its dues and
       configuration stalls until ``rst_eg_n``. A rate accepted shortly
       before the reset can also fail to reach the egress.
     - After every reset of ``rst_core_n`` alone, write all 16 rates again
       at their current values before any other ``RATE``, so that the
       controller's sum counts them again. Change a rate only after that,
       with decreases ahead of increases.
   * - D2
     - A ``STATUS`` decoded in the clk_core cycle that samples an ignored
       ``div_sync`` pulse clears the ``misaligned`` bit without reporting
       that pulse.
     - Allow for an ignored pulse that no reply reports. A second
       ``STATUS`` does not recover it, because the bit is already clear.

Placement, pins and power
-------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Faces
   * - west
     - ``ing_*``
     - M4, M6
     - the NoC router
   * - east
     - ``egr_*``
     - M4, M6
     - the IP encapsulator
   * - south
     - ``clk_*``, ``rst_*``, ``div_sync``, ``test_mode``, ``scan_*``
     - M5, M7
     - the clock controller and the test controller

Signals use M1 to M7 inside the block. The supply pins ``VDD`` and ``VSS``
are the M8 and M9 mesh, which you connect from the chip grid above.

The static IR drop was computed with the supplies fed at the block's own M9
pins, not at the chip's bumps. Its limit of 3% per rail is the
specification's for this block and includes nothing of the chip grid, so
your own budget adds to it.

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
registers. The hand-off constraints give that arrival as the clock pin of one
register (``-reference_pin``), whose name can change with every layout.
Every port is driven by, or drives, a buffer of its own inside the block.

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

Both modes hold ``scan_en`` constant, so no timing check covers its change.
After you switch it, let it settle for a whole tester cycle (10 ns at
100 MHz) before the next capture or shift edge.
