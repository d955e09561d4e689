Metal revision 1 of the derivative
==================================

Run ``metal-1`` of the derivative makes the change of the block's run of the
same name (runs/metal-1.rst) on the derivative's routed layout of release
1.3. The netlists differ, so the change list is the derivative's own
(flow/metal_rev1/tsmux_p64.changes). Its first form took the spares beside
the logic and missed the spare reach. The third attempt at the reach, which
takes four spares from two groups that their neighbours cover, replaced it.

Start
-----

``make base CONFIG=tsmux_p64`` built commit 243afc4 in ``build/base-1.3/src``,
and its routed DEF and GDS matched runs/base-2.rst to the byte
(``b0e4049876c4...`` and ``236e86ebaea9...``).

The change
----------

Here too one OR2 (``_076763_``) forms ``rst || eg_in_reset`` for the rate
registers and the scheduler, and its core reset pin moves onto
``eg_in_reset``. The term's loads mix the two sides more than in the block:

- 14 scheduler inputs on the OR2's own output, next to it, take
  ``rst || eg_in_reset`` from a spare NAND2 of the inverted terms.
- A BUFx10 (``load_slew20343``) drives 24 scheduler inputs beside it and 20
  rate inputs 20 um to the west, and its net comes down from M5 to both
  groups. Its input moves to a spare NOR2 that forms
  ``!(rst || eg_in_reset)``. The 21 scheduler inputs of the west move onto
  the BUFx10's net from the BUFx5 ``load_slew20338``, and the 20 rate inputs
  take their place on that buffer, which now carries ``!eg_in_reset``, so
  its load hardly changes. The stubs under M5 that the rate inputs leave
  are each joined to one of the west scheduler inputs, and no wire from V4
  up changes.
- The OR2's core reset pin is served from M5, and its wire down to V4 must
  keep a load. An OR3 (``_060567_``) moves onto it from ``net20315``,
  another buffer of the same core reset, 8.5 um away.
- The flag term of stream 0 (``_044712_``, an AND2 of ``_024388_`` and the
  BUFx10's net) feeds ten inputs beside the AND2 and, over M5, the AO21
  that drives ``rate_dirty_q[0]``. The AND2's output moves with the ten
  inputs to a net of its own, and a spare AO22 drives the old net with
  ``_024388_ && !eg_in_reset``. The AO21 and its other
  inputs stay as they were.

D2 takes an AO22 with both B inputs on the old input of ``misaligned_q``,
which forms the AO21 of the block's AOI21 and inverter in one cell. Bit 0
is made as in the block. A simulation of both netlists with 1,024 random
values on every flop, SRAM and port output found every flop, SRAM and port
input equal to that of the first change list, and 310 of them different
from the base.

.. list-table:: Spare cells in use
   :header-rows: 1

   * - Spare
     - Function
     - Inputs, distance to the nearest pin of the net (um)
     - Output, distance to the farthest load (um)
   * - ``spare_10_nand2``
     - ``rst || eg_in_reset`` for 14 scheduler inputs
     - ``net20307`` 25.3, ``_040759_`` 33.9
     - ``metal_d1_reset_or``, 41.3
   * - ``spare_10_nor2``
     - ``!(rst || eg_in_reset)`` into ``load_slew20343``
     - ``net20313`` (core reset) 44.9, ``_023811_`` (egress reset) 37.9
     - ``metal_d1_reset_n``, 23.1
   * - ``spare_10_ao22``
     - stream 0's flag term with ``eg_in_reset`` alone
     - ``_024388_`` 35.8, ``_040759_`` 33.9
     - ``_044712_``, 46.4
   * - ``spare_11_ao22``
     - input of ``misaligned_q``, set over clear
     - ``_056932_`` 31.8, ``net20303`` 41.4, ``_056933_`` 47.9
     - ``metal_d2_next``, 48.0

Distances are between cell origins, in Manhattan measure.

Spare reach
-----------

In the derivative's west half every spare group of the 24 um grid is the
only one of its kind within 20 um of some cells. The first change list used
groups 18, 19, 20 and 10 beside the logic, and the idle spares then reached
every cell only within 23.7 um (NAND2 23.4, NOR2 23.5, BUFx4 23.5, AO22
23.7, AOI21 23.2, inverter 22.7 um). Every group holds one cell of each
kind, so a kind's reach depends only on the groups in which that kind is in
use. The placement was studied with the spare check itself, on the base
layout with the chosen spares marked as in use. Group 10, 25 to 50 um from
the pins of the change, keeps the NAND2, NOR2, AO22 and inverter within
20 um, but not the AOI21 (21.0 um) or the BUFx4 (20.0 um, just over). Any
one of groups 3, 4, 11, 12, 14, 23, 25 and 46 keeps every kind of the
change. Neighbouring covered groups cannot both give up one kind: AOI21 or
inverter spares from groups 11 and 12 together leave cells 24.9 um away.

Two more attempts took every spare from covered groups:

- ``metal-1d`` (flow/metal_rev1/attempts/far_groups.changes) kept the first
  change list's logic and moved its spares: NAND2, NOR2, AO22 and D2's
  inverter from group 10, the BUFx4 and the flag's AOI21 and inverter from
  group 11, and D2's AOI21 from group 3. The reach was met, but the AOI21
  and inverter of ``rate_dirty_q[0]`` then sit 83 um from the flop, and its
  setup path from ``u_ingress.out_q[30]`` through ``_044192_`` fell from
  +130.9 to -90.0 ps.
- ``metal-1e`` (flow/metal_rev1/attempts/fewer_spares.changes) leaves that
  path alone. The flag is mended at its AND2 rather than at its flop, the
  rate inputs reuse the west scheduler's buffer instead of a BUFx4, and D2
  needs one cell. It uses four spares from groups 10 and 11 and keeps every
  kind within 19.7 um. It became the change list.

Result
------

The stage changed the pins of 22 nets and removed one, in 53 s, and routed
815 um of new wire (M2 7.4, M3 374.4, M4 433.4 um). The router's check found
no violation and no wiring fault, every other net is the base's to the byte,
and only the M1 to M4 and V1 to V3 masks changed. The sign-off run's frozen
check counts 0 cells added, removed, resized or moved and 21 nets rerouted.
The spare check passes, with 4 spares in use and every kind within 19.7 um
(runs/tsmux_p64/spare_cells.rst).

The worst setup path through the change has +171.6 ps, through the OR2's
moved pin into ``rate_value_q[0]``, and the worst hold path +118.0 ps, into
``issued_pending_q[1]`` (runs/tsmux_p64/metal_paths.rst). The path into
``rate_dirty_q[0]`` through ``_044192_`` does not pass through the change.

.. list-table:: Before and after (flow's parasitics)
   :header-rows: 1

   * - Figure
     - First change list
     - ``metal-1e``
   * - Worst setup through the change, base and changed layout (ps)
     - +130.9, +112.9
     - +296.0, +171.6
   * - Worst hold through the change, base and changed layout (ps)
     - +54.3, +57.0
     - +55.4, +118.0
   * - Spares in use
     - 8
     - 4
   * - Largest distance to an idle spare of a kind (um)
     - 23.7
     - 19.7
   * - New wire (um)
     - 431
     - 815

A sign-off run of the timing, frozen and DRC checks alone
(``--only timing,frozen,drc``) passed on this layout:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 220 s
   PASS  slack        36 of 36 items passed, 693 s
   PASS  drc          3 of 3 items passed, 2021 s
   figures: period_ns=1.25 setup_slack_ns=0.079681 hold_slack_ns=0.006733 ...

Setup is +79.7 ps at the slow corner and hold +6.7 ps at the fast corner,
the figures of the release run ``signoff-15``. The DRC deck ran on 97 of
the 484 windows and found no violation beyond the 15 rules that stock
blocks break.

Hashes
------

Two builds of ``metal-1e`` in one working tree, from the attempt's change
list and from flow/metal_rev1/tsmux_p64.changes, gave the same routed DEF
and GDS to the byte::

    final.def  5ea52efc304acab4bb2dec5b8d4858c959e2dc3d4aa79967a7bf28530adc7788
    final.gds  a609207be3a06d5f17c786aaa2086a208f0eb1871928dc74c4602b2341feb4a8

The first change list gave ``72eeca298024...`` and ``8aa955778559...`` in
three builds, and the derivative's release run ``signoff-15`` judged that
layout. No clean checkout of ``metal-1e`` has been built, and no whole
sign-off run has judged it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - metal-1a
     - the scheduler inputs moved off the BUFx10's net and onto new nets
     - stopped: five moved pins had no access point
   * - metal-1b
     - the same, checked for the wiring that each moved pin leaves
     - six dead ends at V4 on the BUFx10's net in the scheduler group, and
       six in the rate group when the rate inputs moved instead
   * - metal-1c
     - the rate inputs moved, the west scheduler inputs joined to the
       BUFx10's net
     - 32 violations and 21 wiring faults: five stubs had been given one
       pin, and two stubs part way along M5 were not found. The stage now
       gives each stub its own link to a distinct gained pin
   * - metal-1
     - as metal-1c, with the AOI21 mends of the block
     - clean, frozen check passed, 431 um of new wire, 30 nets, setup
       +112.9 and hold +57.0 ps through the change. Reach 23.7 um (NAND2
       23.4, NOR2 23.5, BUFx4 23.5, AO22 23.7, AOI21 23.2, inverter
       22.7 um): missed
   * - metal-1d, first plan
     - metal-1's logic with the spares of covered groups
     - stopped by the plan check: the OR2's core reset pin left a stub at
       V4 on ``net20313``, and the NOR2 in group 10 is beyond the 25 um in
       which a gained pin joins a stub. The OR3 ``_060567_`` now takes it
   * - metal-1d
     - the same, with the OR3 moved
     - clean, frozen check passed (0 cells, 29 nets rerouted), 1,333.5 um
       of new wire (M2 8.8, M3 577.7, M4 747.0 um), 30 nets. Reach
       19.7 um (NAND2 19.7, NOR2 19.5, AO22 19.5, AOI21 18.2, inverter
       19.2, BUFx4 17.1 um). Setup -90.0 ps (+130.9 before) into
       ``rate_dirty_q[0]``, hold +148.6 ps: not kept
   * - metal-1e, first plans
     - the rate side taken off the OR2 instead, which then keeps its core
       reset; or the flag's AO21 input moved to a new term
     - stopped by the plan check: three rate inputs on the OR2's output,
       and the AO21's input on ``_044712_``, are served from M5 and would
       leave dead ends at V4
   * - metal-1e, second form
     - the ten scheduler inputs of ``_044712_`` moved to a new AO22 term
     - stopped by the router: no access point for ``_083333_/B1``, under
       the old net's M2 wire that stays for the AND2. The AND2's output
       now moves with them
   * - metal-1e
     - NAND2, NOR2 and AO22 from group 10 and AO22 from group 11, as
       described above
     - clean, frozen check passed (0 cells, 21 nets rerouted), 815.2 um of
       new wire, 22 nets. Reach 19.7 um (NAND2 19.7, NOR2 19.5, AO22 19.5,
       other kinds as the base). Setup +171.6 and hold +118.0 ps: kept
