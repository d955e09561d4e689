Metal revision 1 of the derivative
==================================

Run ``metal-1`` of the derivative makes the change of the block's run of the
same name (runs/metal-1.rst) on the derivative's routed layout of release
1.3. The netlists differ, so the change list is the derivative's own
(flow/metal_rev1/tsmux_p64.changes).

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
  ``!(rst || eg_in_reset)``, and the 20 rate inputs move to a spare BUFx4
  fed from a buffer of the rate side. The six stubs under M5 that those rate
  inputs leave are each joined to one of the 21 scheduler inputs of the
  west, which move onto the BUFx10's net from a buffer that now carries
  ``eg_in_reset`` alone. Every stub thus keeps a load, and no wire from V4
  up changes.
- The changed flag of stream 0 shares an AND2 with the scheduler, and is
  mended at its flop as in the block, with a spare AO22, AOI21 and
  inverter.

D2 and bit 0 are made as in the block.

.. list-table:: Spare cells in use
   :header-rows: 1

   * - Spare
     - Function
     - Inputs, distance to the nearest pin of the net (um)
     - Output, distance to the farthest load (um)
   * - ``spare_19_nand2``
     - ``rst || eg_in_reset`` for 14 scheduler inputs
     - ``net20307`` 2.2, ``_040759_`` 11.1
     - ``metal_d1_reset_or``, 19.5
   * - ``spare_19_nor2``
     - ``!(rst || eg_in_reset)`` into ``load_slew20343``
     - ``net20313`` (core reset) 30.8, ``_023811_`` (egress reset) 9.2
     - ``metal_d1_reset_n``, 5.6
   * - ``spare_18_buffer_x4``
     - ``!eg_in_reset`` for 20 rate inputs
     - ``net20338`` 1.6
     - ``metal_d1_rate_n``, 15.6
   * - ``spare_20_ao22``
     - stream 0's flag term with ``eg_in_reset`` alone
     - ``_024388_`` 3.8, ``_040759_`` 18.0
     - ``metal_d1_dirty``, 48.9
   * - ``spare_18_aoi21``, ``spare_18_inverter_x2``
     - input of ``rate_dirty_q[0]``
     - ``_044005_`` 1.8, ``metal_d1_dirty`` 48.9, ``_044192_`` 2.8
     - ``metal_d1_dirty_next``, 3.7
   * - ``spare_10_aoi21``, ``spare_10_inverter_x2``
     - input of ``misaligned_q``, set over clear
     - ``_056932_`` 6.3, ``net20303`` 0.7, ``_056933_`` 6.3
     - ``metal_d2_next``, 8.7

The spares sit beside the logic that they serve, and that costs reach. In
the derivative's west half every spare group of the 24 um grid is the only
one of its kind within 20 um of some cells, so each group that the change
uses leaves cells up to about 23.7 um from the nearest idle spare of that
kind, above the 20 um of the specification, and the spare check fails (see
below). A study of the placement (every group taken out in turn, with the
spare check's measure) found no group of the NAND2, NOR2, BUFx4, AO22,
AOI21 and inverter kinds nearer than 45 um to the change whose use keeps
the reach within 20 um (groups 11 and 12 in the south, 45 to 85 um away),
and the AOI21 and inverter that rebuild the flag's flop would then reach
it over about 170 um of M2 to M4. The block took its D1 spares from such a
group (runs/metal-1.rst). The derivative keeps its local spares, and the
reach miss is listed as open.

Result
------

The stage changed the pins of 30 nets and removed one, in 32 s, and routed
431 um of new wire (M2 4.8, M3 163.6, M4 262.4 um). The router's check
found no violation and no wiring fault, every other net is the base's to the
byte, and only the M1 to M4 and V1 to V3 masks changed. The worst setup
path through the change, into ``rate_dirty_q[0]``, has +112.9 ps (+130.9 ps
before) and the worst hold path +57.0 ps (+54.3 ps before)
(runs/tsmux_p64/metal_paths.rst).

Hashes
------

Three builds of the derivative's metal revision 1, in a working tree and in two
clean checkouts (commits 2abc95a and aec29fc, the second that of the release
run), gave the same routed DEF and GDS to the byte::

    final.def  72eeca2980247ad10b13730463f2e96fbd61146c24f1b68991d1d98e96c7c3c7
    final.gds  8aa955778559334fd672b66386e3b454d7a5c6f77f1efff4768e45ef156af100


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
     - clean
