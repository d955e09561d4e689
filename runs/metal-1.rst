Metal revision 1 of the block
=============================

Run ``metal-1`` changes the metal layers of the block's routed layout of
release 1.3 to fix defects D1 and D2 of its configuration logic and to set
metal revision bit 0 (doc/specification.rst, Configuration, Divider and
phase, Metal revision). The run of the derivative has its own record
(runs/tsmux_p64/metal-1.rst).

Start
-----

``make base`` extracted commit 243afc4 into ``build/base-1.3/src`` and built
its layout there with the release's own scripts at 6 threads. The routed DEF
and GDS matched the hashes of runs/base-2.rst to the byte
(``24775e09fe57...`` and ``00877073e2bf...``), as they did again in the
release checkout. Every later step reads that layout. No netlist or database
of the release is committed.

The change
----------

In the synthesized netlist the core reset reaches the rate registers through
one OR2 (``_054989_``), whose output ``_022954_`` is ``rst || eg_in_reset``.
Its inverted and buffered copies also reach the scheduler's due and issue
registers, ``pick_active_q`` and the reply valid flag, which keep the core
reset. The change therefore moves the OR2's core reset pin onto
``eg_in_reset``, so that the whole term becomes ``eg_in_reset`` alone, and
gives the three loads that lead to the scheduler and the reply flag a new
``rst || eg_in_reset`` from a spare NOR2. One AND2 (``_071691_``) feeds both
the scheduler and the changed flag of stream 0, so that flag is mended at its
flop: a spare AO22 forms the term with ``eg_in_reset`` alone, and a spare
AOI21 and inverter rebuild the flop's input around it. D2 adds
``set && !rst_core`` to the input of ``misaligned_q`` with a spare AOI21 and
inverter, so that the set wins over the clear and the reset over both. Bit 0
moves from ``bit_tie_0`` to ``bit_alt_0``, and ``bit_tie_0`` keeps a net of
its own, as ``bit_alt_0`` had.

.. list-table:: Spare cells in use (flow/metal_rev1/tsmux.changes)
   :header-rows: 1

   * - Spare
     - Function
     - Inputs, distance to the nearest pin of the net (um)
     - Output, distance to the farthest load (um)
   * - ``spare_15_nor2``
     - ``rst || eg_in_reset`` for the scheduler and the reply flag
     - ``net14701`` (core reset) 32.3, ``_021263_`` (egress reset) 37.3
     - ``metal_d1_reset``, 3 loads, 66.2
   * - ``spare_15_ao22``
     - stream 0's flag term with ``eg_in_reset`` alone
     - ``net13065`` 62.6, ``_023033_`` 36.1
     - ``metal_d1_dirty``, 1.8
   * - ``spare_15_aoi21``, ``spare_15_inverter_x2``
     - input of ``rate_dirty_q[0]``
     - ``_039288_`` 44.8, ``metal_d1_dirty`` 1.8, ``_039511_`` 48.4
     - ``metal_d1_dirty_next``, 50.9
   * - ``spare_12_aoi21``, ``spare_12_inverter_x2``
     - input of ``misaligned_q``, set over clear
     - ``_050017_`` (set) 10.4, ``net13931`` (core reset, low) 10.4,
       ``_050018_`` (old input) 10.4
     - ``metal_d2_next``, 11.9

Distances are between cell origins, in Manhattan measure. The old driver of
``rate_dirty_q[0]`` (AO21 ``_071692_``) is left with no load. The D1 spares
come from group 15, 45 um south of the rate registers, and not from group 33
beside them: every group of the 24 um grid near the change is the only one
of its kind within 20 um of some cells, so taking a spare from group 33
left cells 23.6 um from the nearest idle NOR2, AOI21 and inverter, and the
spare check failed. Group 15, at the core's south edge, is covered by its
neighbours, and the idle spares of every kind still reach every cell within
17.0 um. Group 12 keeps the reach as well.

Result
------

The stage (``make metal``, flow/metal_eco.tcl) changed the pins of 22 nets
and removed one, the empty net of ``bit_alt_0``'s old output. It routed
468 um of new wire (M2 1.8, M3 375.4, M4 90.4 um) and took off the wiring
that served the pins that left their nets, in 29 s. The router's check of
the changed layout found no violation and no wiring fault, and every other
net, the components, pins, supplies and vias are the base's to the byte.
Only the M1 to M4 and V1 to V3 masks changed. The sign-off run's frozen
check counts 0 cells added, removed, resized or moved, and finds the base
layers, pins, outline and every layer from V4 up unchanged.

The paths through the change keep ample margin (runs/metal_paths.rst, the
flow's own parasitics): the worst setup path through it, into
``rate_dirty_q[0]`` over the 50 um to group 15 and back, has +93.9 ps
(+190.7 ps before), and the worst hold path, into ``misaligned_q``,
+76.8 ps. The block's worst setup and hold paths do not pass through
the change, so the sign-off figures stay those of release 1.3: +72.2 ps of
setup at the slow corner and +6.4 ps of hold at the fast corner in run
``signoff-14``.

.. list-table:: Before and after (ps)
   :header-rows: 1

   * - Figure
     - Release 1.3 (``signoff-13``)
     - Metal revision 1
   * - Setup, slow, functional
     - +72.2
     - +72.2
   * - Hold, fast, both modes
     - +6.4
     - +6.4
   * - Worst setup through the change
     - +190.7 (into ``rate_dirty_q[0]``)
     - +93.9
   * - Worst hold through the change
     - +59.2 (into ``misaligned_q``)
     - +76.8

Hashes
------

Three builds of the block's metal revision 1, in a working tree and in two
clean checkouts (commits 2abc95a and aec29fc, the second that of the release
run), gave the same routed DEF and GDS to the byte::

    final.def  1fae64f1ce8be3f3878d7954657c1632aa8e9cbe3622c16ef8bb88b99042a807
    final.gds  21b1d5771691b35399b9c884e8ebfa30b51a4770a441bc943507a7b0b2a3f17f


Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - metal-1a
     - D2 by moving the OA211's clear input (``_081174_/B``) onto the core
       reset
     - stopped: the router found no access point for ``_081174_/B``, which
       the old net's wire covered
   * - metal-1b
     - D2 by an AO22 with a spare tie high after the old input; stream 0's
       flag by moving ``_071692_/A2``
     - 35 violations and 31 wiring faults: dead ends of three nets whose
       old wiring came down from M5, a cut short and an end-of-line spacing
       fault. The stage now keeps such stubs and joins them to a gained pin,
       and fails where none can use them, which left ``_071692_/A2``
       (a dead end at V4 under M5)
   * - metal-1c
     - stream 0's flag mended at its flop with two AO22 spares and a tie
       high
     - 1 violation (minimum area of the old driver's wire); the stage now
       drops the wiring of a net left with one pin. Then clean, and
       sign-off's frozen check passed, but counted 2 cells added and 1
       removed: the two tie highs had no connection in the base, nor had
       ``bit_tie_0`` once bit 0 moved
   * - metal-1d
     - AOI21 and inverter in place of the AO22 with tie high, and a net for
       ``bit_tie_0``
     - clean, 0 cells added, removed, resized or moved, 22 nets rerouted;
       setup +72.2 ps and hold +6.4 ps at sign-off (``--only`` run). The
       spare check failed: idle NOR2, AOI21, AO22 and inverter spares
       23.0 to 23.6 um from cells near groups 33 and 42
   * - metal-1
     - the D1 spares taken from group 15
     - clean, and the spare check passes (17.0 um)
