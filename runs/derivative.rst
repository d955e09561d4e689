Derivative at 64 programs
=========================

The derivative ``tsmux_p64`` is the block's RTL at ``NUM_PROGRAMS`` = 64,
read through a copy of the package that ``scripts/derive_programs.py``
writes, with the block's constraints, exception list, bench and flow. Its
targets are those of the block in release 1.1: setup at least +50 ps at the
slow corner in the functional mode, hold met at the fast corner with TNS 0,
placed cells at most 10% above its synthesized count, and at most 52 mW on
the workload, inside the lock's outline of 46,100 um2.

Each idea below was judged at global routing on a copy of the flow, and
then taken through routing and the ECO stage, since the whole flow takes
about six minutes. The flow's figures are its own: setup at the slow corner
after the global-route repair and after the ECO, and hold at the fast
corner after the ECO, on the layout tool's timer and extraction. Placed
cells are counted on the ECO database without fill, decap and tap cells,
the 13 SRAMs included. Sign-off figures come from ``signoff run`` on the
same layout, from its slack check alone where the table says so. The
changes to the RTL and the flow apply to the block as well, whose runs are
at the end.

Causes
------

- **Pick tree, first level.** With the RTL and flow of release 1.1 the
  worst setup path at 64 programs ran from a program bank's ``state_q``
  through two 17-bit compares and a multiplexer of the first pick level into
  ``group_key_q``: about 1,100 ps of logic in the 1,250 ps cycle. The
  second level, from ``group_key_q`` to ``winner_index_q``, kept about
  77 ps. The route report of p64-1 reads::

      u_scheduler.g_program[52].state_q[59]  ->  u_pick_tree.group_key_q[211]
        1339.05   data arrival time
        1368.60   data required time
          29.55   slack (MET)

- **Scan enable slew.** The setup repair of the clock tree stage sized the
  scan enable tree's buffers down to BUFx2, BUFx8 and BUFx10, because their
  nets hold constants in both modes. In the block's sign-off run p48-1 this
  gave::

      FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 22 pins over; worst u_pcr.dividend_q[45]$_DFFE_PP_/SE 0.3271 ns (at most 0.32)

- **Outline.** The new pick nodes add 55 um2 of cells at 48 programs. With
  the core rounded up to whole rows the block's die came to 208.818 x
  208.980 um, 43,638 um2 against the outline goal of 43,600.
- **Second level.** Once the first level compares all pairs, the second
  cycle holds the last two compares and the encoding of the winner's index,
  and the setup repair stopped at zero slack on the flow's estimate. Its
  slack at routing then moved with the placement and the tree stage's
  repairs: +89.2 ps in p64-4 and +44.5 ps in p64-6 on the same placement,
  and +14.4 ps in p64-8, whose route report reads::

      u_pick_tree.group_key_q[241]  ->  u_scheduler.winner_index_q[0]
          14.36   slack (MET)

  The paths that leave ``winner_index_q`` and ``winner_valid_q`` kept 470
  and 782 ps in p64-6, and 246 and 837 ps in p64-8 after their clock was
  delayed.

Runs
----

.. list-table:: Layout ideas at 64 programs
   :header-rows: 1
   :widths: 8 32 10 10 12 8 12 8

   * - Run
     - Change and cause
     - Synthesized cells
     - Placed cells
     - Setup, global route / ECO (ps)
     - Hold, ECO (ps)
     - Sign-off setup / hold (ps)
     - Power (mW)
   * - p64-1
     - Release 1.1's RTL and flow at 64 programs
     - 55,728
     - 60,228
     - +31.2 / +29.6
     - +5.1
     - +39.0 / +1.6, slack check
     - not run
   * - p64-2
     - Rank compares written as 4-bit groups combined in two levels, for a
       compare of logarithmic depth (RTL)
     - 58,916
     - not counted
     - not read / +19.3 at routing
     - not read
     - not run
     - not run
   * - p64-3
     - p64-1's placement, the first level's registers clocked one buffer
       later, since the second level had about 77 ps to spare
     - 55,728
     - 60,807
     - +30.0 / +36.7
     - +5.0
     - +52.8 / +0.6, slack check
     - not run
   * - p64-4
     - Every pick node compares all six pairs at once (RTL)
     - 55,503
     - 60,341
     - +84.1 / +89.2
     - +4.4
     - +104.0 / +1.3
     - 48.65
   * - p64-5
     - p64-4, the scan enable tree's cells kept from the repairs from
       placement on
     - 55,503
     - not counted
     - not read / +20.6
     - +4.7
     - not run
     - not run
   * - p64-6
     - p64-4's placement, the tree's cells kept from the clock tree stage
       on
     - 55,503
     - 60,160
     - +41.5 / +44.5
     - +4.4
     - +58.4 / +0.8, slack check
     - not run
   * - p64-7
     - p64-6, the winner's index encoded a level at a time from the group
       and quarter selects, where one 64-way encode follows the last
       compare (RTL)
     - 57,390
     - not counted
     - not read / +26.5 at routing
     - not read
     - not run
     - not run
   * - p64-8
     - p64-6, the winner registers clocked one buffer later, and the core's
       height rounded to the nearest row for the block's outline
     - 55,503
     - 60,773
     - not read / +14.4
     - +4.8
     - not run
     - not run
   * - p64-9
     - p64-8, synthesis told that paths between registers are 5% longer
     - 55,584
     - not counted
     - not read / +12.9 at routing
     - not read
     - not run
     - not run
   * - p64-10
     - p64-8's tree, setup repaired on the global routes with a margin of
       40 ps
     - 55,503
     - 61,125
     - +54.7 / +56.7
     - +4.8
     - not run
     - not run
   * - p64-11
     - p64-8's tree, the margin 30 ps
     - 55,503
     - 61,139
     - +80.4 / +82.0
     - +4.3
     - +96.9 / +2.1
     - 48.94
   * - p64-12
     - p64-11's routes, the ECO keeping 12 ps of hold at every SRAM input
       after the block's p48-5 missed hold at a ring SRAM pin in sign-off
     - 55,503
     - 61,285
     - +80.4 / +82.0
     - +3.9
     - +96.9 / +2.2
     - 48.94
   * - p64-13
     - p64-12's routes, the ECO giving every gate one buffer for each 20 ps
       beyond its limit, after the block's p48-6 failed the clock report
     - 55,503
     - 61,386
     - +80.4 / +82.0
     - +3.9
     - +96.9 / +2.2
     - 48.96

What paid and what did not
--------------------------

- **All pairs in every node (p64-4).** Both first-level compares now run
  side by side, and synthesis no longer has to speed up the deeper chain,
  so the RTL gave 225 fewer cells. At 48 programs the same RTL synthesizes
  to 48,530 cells against 48,389.
- **Scan enable tree kept from the clock tree stage on (p64-6).** Kept from
  placement on (p64-5), the placement moved and the second level read
  +20.6 ps. Kept only from the clock tree stage on, the placement is
  p64-4's, and the block's scan enable pins meet their slew limit.
- **Winner registers clocked later (p64-8).** One buffer gave them 25 ps,
  within the latest register of the domain, but the outline change moved
  the placement, and the second level read +14.4 ps with the buffer. The
  buffer stays, since the registers' own paths keep hundreds of
  picoseconds.
- **Setup repair with a margin (p64-10, p64-11).** The repair aims past
  zero on the global routes, so that the 9 to 16 ps by which sign-off reads
  above the routes is not the only margin. At 30 ps the derivative read
  +82.0 ps after the ECO for 366 more cells than p64-8, mostly setup repair
  (1,850 cells against 1,427). At 40 ps it read +56.7 ps for about the same
  cells: the repair's result is not monotonic in its margin.
- **Rank compares in 4-bit groups (p64-2).** 3,188 more cells, and the
  worst path moved to the eligibility's ring word count and stayed at
  +19.3 ps at routing. Not kept.
- **First-level registers clocked later (p64-3).** One buffer gave the
  registers 23 ps (mean arrival 238.1 to 261.1 ps), and setup rose to
  +52.8 ps in sign-off, but the second level lost what the first gained and
  hold fell to +0.6 ps. Superseded by p64-4.
- **Winner index encoded a level at a time (p64-7).** Synthesis gave 1,887
  more cells and setup at routing fell to +26.5 ps. Not kept.
- **Hold margin at the SRAM inputs (p48-6, p64-12).** It answers the
  block's miss at the cost of 146 cells in the derivative, which takes its
  placed cells from 10.15% to 10.42% above synthesis. In p64-12 sign-off
  still read three SRAM inputs below 12 ps that the ECO had left alone,
  the lowest a staging SRAM data pin at +2.2 ps, so the ECO's timing of
  those pins can stand up to 10 ps above sign-off's.
- **More than one ECO buffer in front of a gate (p48-7, p64-13).** In the
  block's p48-6 staging SRAM 2, whose gate stood 104.9 ps ahead, was still
  clocked 80.9 ps before ring SRAM 4 in shift with one buffer, and the clock
  report failed. One buffer for each 20 ps of excess put two in front of it
  (p48-7), but also two in front of the derivative's ingress spill gate,
  whose registers then came 84.4 ps after the packetizer's capture
  registers in shift (p64-13), and its clock report failed. Only SRAM gates
  now take more than one, which leaves the derivative's layout that of
  p64-12 to the byte and the block's that of p48-7.
- **Synthesis derate (p64-9).** 81 more cells and +12.9 ps at routing, and
  +53.3 ps for the block against +67.3 ps. Not kept.

Placement and global routing
----------------------------

The outline at 56% of the 64-program netlist is 212.328 x 212.220 um of
core and 214.488 x 214.380 um of die (45,982 um2), 118 um2 inside the
lock's goal. The placer stopped at an overflow of 0.0955 (GPL-1010,
tools/warnings.rst), the global routes had no overflow, and the detailed
routes no violation.

In ``place.def`` of p64-11 the cells stand as below, as the 10th to 90th
percentile of their positions (um), with the ring row at y = 129.3 and
the context SRAM at x = 58.2 on the south edge:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - x
     - y
   * - Program state banks (bucket flops)
     - 6,656
     - 89 to 196
     - 66 to 116
   * - Pick tree registers and logic
     - 336
     - 82 to 117
     - 93 to 122
   * - Configuration
     - 1,213
     - 36 to 158
     - 28 to 53
   * - Ingress
     - 3,825
     - 5 to 44
     - 58 to 118
   * - Packetizer
     - 1,393
     - 127 to 154
     - 50 to 95
   * - Egress
     - 1,359
     - 11 to 200
     - 23 to 57

The pick tree stands at the north edge of the banks, just under the ring
row, the banks fill the centre and the east half, and configuration lies in
the south band, above and east of the context SRAM. Note that the egress, whose
ports are on the east edge, was placed mostly in the south-west (median
x = 28 um), beside the scheduler's due logic, where at 48 programs it
stands in the east (median x = 192 um). Its output budget of 2,250 ps
leaves the long wires to the east pins far from any limit, so it was left
to the placer.

The layout adds 5,636 cells to the 55,503 of synthesis by the count above.
By class (runs/tsmux_p64/cell_classes.csv) the growth against the block is
in setup repair, slew and capacitance repair and the clk_core tree, which
serve 3,000 more registers and the wider scheduler.

Sign-off
--------

The sign-off run of p64-12 (``signoff run`` with its record) ends::

    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    SIGNOFF OPEN tsmux_p64 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

The open items are the ``protocol`` run of the bench and of the gate-level
runs on both netlists, and the run that coverage and mutants make first,
which stops at the same run.

Every other check passes: setup +96.9 ps at the slow corner and hold
+2.2 ps at the fast corner in both modes with TNS 0, 48.94 mW on the
workload, IR drop 0.56% (3.9 mV), no DRC, LVS or router violation, and the
die at 45,982 um2 against the goal of 46,100. The bench's one miss is the
``protocol`` run, whose expected error count the bench cannot reach at 64
programs (design review R17); coverage, mutants and the two gate-level runs
of ``protocol`` need that run to pass. The release run of the derivative is
in runs/README.rst and the README.

The block's runs
----------------

.. list-table:: The block at 48 programs with the same changes
   :header-rows: 1
   :widths: 8 40 12 12 14 14

   * - Run
     - Change
     - Synthesized cells
     - Placed cells
     - Setup, global route / ECO (ps)
     - Hold, ECO (ps)
   * - p48-1
     - All pairs in every node (p64-4's RTL) with release 1.1's flow
     - 48,530
     - 52,659
     - +39.2 / +50.8
     - +5.0
   * - p48-3
     - p48-1's placement, the scan enable tree kept from the clock tree
       stage on
     - 48,530
     - 52,670
     - +65.4 / +89.0
     - +4.9
   * - p48-4
     - Winner registers one buffer later, core rounded to the nearest row
     - 48,530
     - 52,346
     - not read / +67.3
     - +4.8
   * - p48-5
     - Setup repaired with a margin of 30 ps
     - 48,530
     - 52,346
     - +78.5 / +78.9
     - +4.9
   * - p48-6
     - The ECO keeping 12 ps of hold at every SRAM input
     - 48,530
     - 52,378
     - +78.5 / +78.9
     - +5.1

p48-1 failed sign-off on the slew of 22 scan enable pins (above), and the
die of p48-3, 43,638 um2 by its floorplan log, is over the outline goal.
p48-5 missed hold at the fast corner in sign-off, at two inputs of ring
SRAM 0 that the ECO had timed at +6.2 ps::

    fail hold/func/FF: -0.00135 ns (at least 0), u_ingress.out_q[39]$_DFF_P_/QN to u_ring.gen_ram[0].u_ram.u_macro/wd_in[26]; 2 of 35678 endpoints miss

The ECO now keeps 12 ps at every SRAM input once its general hold repair
at 5 ps is done, which took 32 delay cells in p48-6 and 146 in p64-12,
most of them at the staging and context SRAMs whose gates the ECO delays. In p48-2, the tree kept from placement on, the
placement moved and setup read +43.7 ps after the ECO. The sign-off of p48-5
is in runs/signoff.csv and the README.
