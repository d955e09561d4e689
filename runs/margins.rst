Margins for metal-only changes
==============================

A metal-only revision of the base moves slack and skew by a few
picoseconds, and no cell can then be added to repair it. Release 1.3 aims
the base at hold of at least +5 ps at the fast corner at every endpoint in
both modes, and at every skew figure of the clock report at most 75 ps,
while keeping setup at the slow corner at +50 ps or more, the placed cells
(the block at most 53,000, the derivative at most its 61,285 of release
1.2) and power at most 52 mW.

Each idea was judged first at the tree stage, on that stage's own
estimates, and the ones that held were taken through routing, the ECO and
the final views. Their figures come from ``signoff run --only slack,clocks``
on the final layout (hold and setup), from ``scripts/timing_report.py skew``
on the same run's layout and parasitics (skew), and for the final runs from
``signoff run --only power``. Placed cells are counted on the ECO database
without fill, decap and tap cells, the 13 SRAMs included, as in
runs/derivative.rst.

Causes
------

- **Late ring SRAMs.** In release 1.2 the derivative's ring SRAMs were the
  latest sinks of clk_core, 42 ps after the registers' mean. Their clock
  pins sit at the north edge, about 100 um from the nearest leaf, and each
  gate hung on that leaf's input net by a bare wire. The tree stage read
  them 36 to 47 ps late, under its tolerance of 60 ps, so no gate was fed
  higher. Sign-off read ring SRAM 1 at 290.3 ps against the packetizer's
  capture registers at 211.6 ps, which gave both the shift skew and the
  cross-domain figure of 78.7 ps::

      func,slow,crossing_registers,clk_core,clk_pkt,...,78.7,...,u_ring.gen_ram[1].u_ram.u_macro/clk to u_packetizer.capture_q[62]$_DFF_P_/CLK

- **A late enable launcher.** The ingress spill gate's registers spread
  from x = 12 to 119 um, so the gate stands about 100 ps above them, and
  they are already the latest registers of clk_core. ``ring_rd_valid_q``,
  which launches the gate's enable on clk_pkt, was placed by the ring SRAMs
  on a late leaf at 246.0 ps, 78.6 ps after the gate's clock pin (167.4 ps)
  with the ECO's buffer in front of the gate.
- **Hold read lower in sign-off.** The ECO repaired hold to 5 ps and SRAM
  inputs to 12 ps on estimated wires for its new cells. Routed, the
  derivative's staging SRAM 3 data pin ``wd_in[7]`` read +3.9 ps in the
  flow and +2.2 ps in sign-off, and register ends read 1 to 2 ps below the
  flow's final timing (``u_pick_tree.group_select_q[36]/SI``: +5.1 ps in the
  flow, +3.4 ps in sign-off).

Fixes
-----

- The tree stage feeds a ring SRAM gate one level higher once it reads
  30 ps late (was 60 ps).
- A launcher of a crossing gate's enable that stands more than 90 ps after
  the gate at the tree stage is fed from its leaf's input net. In the
  derivative this moves ``ring_rd_valid_q`` alone (110.2 ps to 86.5 ps
  after the ingress output gate at that stage).
- The ECO keeps 8 ps of hold (was 5 ps), and repeats its repair once on its
  own routed and extracted result, where the first round left 11 SRAM
  inputs of the derivative and 2 of the block under 12 ps.

Runs
----

.. list-table:: Attempts; sign-off figures unless marked as the tree stage's (ps)
   :header-rows: 1
   :widths: 9 30 8 7 7 12 8 7 7 7

   * - Run
     - Change
     - Cells
     - Setup
     - Hold FF
     - clk_core skew func / shift
     - Crossing registers
     - Gate enables
     - SRAM pins
     - Power (mW)
   * - p64-12
     - Release 1.2, derivative
     - 61,285
     - +96.9
     - +2.2
     - 62.3 / 78.7
     - 78.7
     - 78.6
     - 43.4
     - 48.94
   * - p48-7
     - Release 1.2, block
     - 52,396
     - +94.9
     - +3.6
     - 54.8 / 66.8
     - 61.0
     - 62.0
     - 40.0
     - 46.69
   * - margins-1
     - Derivative: each ring gate fed through a buffer of its own half way
       from the leaf's input net
     - 
     - 
     - 
     - tree stage: ring SRAMs up to 316.0 (304.5)
     - 
     - 
     - 
     - 
   * - margins-2
     - margins-1 with the buffer fed one level higher, ICGx8DC for the ring
       gates, and every enable launcher over 50 ps fed one level higher
     - 
     - tree stage +23.7 (+47.8)
     - 
     - tree stage: clk_pkt 213.6 to 307.7 (221.7 to 264.1)
     - 
     - 
     - 
     - 
   * - margins-3
     - ICGx8DC for the ring gates alone, launchers as margins-2
     - 
     - tree stage +50.3
     - 
     - tree stage: clk_core max 301.3, clk_pkt 193.1 to 287.1
     - 
     - 
     - 
     - 
   * - margins-4
     - Derivative: ring gates fed higher at 30 ps late; launchers moved to
       an earlier leaf within 25 um (none found); ECO hold margin 8 ps
     - 61,380
     - +64.2
     - +5.2
     - 68.3 / 68.3
     - 45.7
     - 76.4
     - 22.7
     - not run
   * - margins-5
     - margins-4, a launcher over 90 ps fed one level higher
     - 60,991
     - +53.5
     - +3.3
     - 56.7 / 59.0
     - 45.5
     - 67.8
     - 21.3
     - not run
   * - margins-6
     - margins-5, the ECO's second round
     - 61,002
     - +53.5
     - +5.9
     - 56.7 / 59.0
     - 45.5
     - 67.8
     - 21.3
     - 48.87
   * - margins-b1
     - Block with margins-5's scripts
     - 52,856
     - +107.7
     - +6.8
     - 55.0 / 66.1
     - 57.5
     - 42.9
     - 28.1
     - not run
   * - margins-b2
     - Block, the ECO's second round
     - 52,858
     - +107.7
     - +6.8
     - 55.0 / 66.1
     - 57.5
     - 42.9
     - 28.1
     - 46.74

What paid and what did not
--------------------------

- **A buffer of its own for each ring gate (margins-1, margins-2).** Fed
  from the leaf's input net, the buffer added a stage and the tree stage
  read the ring SRAMs later, not earlier. Fed one level higher, the
  buffers loaded the upper nets of clk_core, 53 gated branches turned late
  against their aim, the crossing registers of clk_core moved 3 ps later
  and clk_pkt took a second delay buffer at its root.
- **ICGx8DC for the ring gates (margins-3).** The stronger gate drives the
  SRAM pin 15 ps faster, but its clock pin loads the end of the 100 um wire
  and came 11 to 18 ps later, so the latest ring SRAM gained 3 ps.
- **Launchers one level higher at 50 ps (margins-2, margins-3).** Four
  registers moved, and their wires loaded the upper net of clk_pkt: its
  latest registers came 23 ps later, and the moved ones 28 ps before the
  rest. At 90 ps only ``ring_rd_valid_q`` moves.
- **Ring gates fed higher (margins-4).** This fixed both 78.7 ps figures,
  but it also loaded the upper nets of clk_core, and clk_pkt again took a
  second delay buffer. The ECO then found the ring gates 75 to 78 ps ahead
  of ``ring_rd_valid_q`` and delayed six of them, and the spill gate still
  read 76.4 ps at sign-off.
- **A launcher fed one level higher at 90 ps (margins-5).** The ECO then
  left the spill and ring gates alone, and every skew figure came under
  75 ps. Setup fell to +53.5 ps: the pick loop's second cycle into
  ``winner_index_q`` moves with the tree, as in runs/derivative.rst.
- **The ECO's second round (margins-6, margins-b2).** In margins-5 the
  first round left SRAM inputs that the routed design read under 12 ps,
  and sign-off read staging SRAM 2's ``wd_in[51]`` at +3.3 ps.

Open
----

The final runs meet every target of this record. Hold at the fast corner
is +5.9 ps in the derivative and +6.8 ps in the block, in both modes, every
skew figure of the clock report is at most 67.8 ps and 66.1 ps, and the
workload draws 48.87 mW and 46.74 mW (the SRAMs' share rests on their
typical-only views and is an estimate). The sign-off clocks check passed on
both.

.. list-table:: Final figures, sign-off slack check (ps)
   :header-rows: 1

   * - Run
     - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - margins-6
     - func
     - +53.5
     - +33.6
     - +18.8
     - +5.9
   * - margins-6
     - shift
     - +2,444.0
     - +33.6
     - +18.8
     - +5.9
   * - margins-b2
     - func
     - +107.7
     - +30.4
     - +17.2
     - +6.8
   * - margins-b2
     - shift
     - +2,433.4
     - +30.4
     - +17.2
     - +6.8

Some margins are thin or went unchecked:

- The derivative's setup fell from +96.9 to +53.5 ps, 3.5 ps above its
  target. The ring gates fed higher loaded the upper nets of clk_core, and
  the tree stage then sped up 86 gated branches and gave clk_pkt a second
  delay buffer. The pick loop's second cycle into ``winner_index_q`` is
  again the worst path. The block gained setup (+107.7 ps).
- The derivative's gate enables read 67.8 ps, between ``job_q[21]`` and the
  ingress spill gate. The gate's registers still span 107 um, and the gate
  stands about 100 ps above them.
- The block has 462 more cells than in release 1.2 and stays under 53,000.
  The setup repair on the global routes added 394 buffers against none in
  release 1.2, and the hold repairs of routing and the ECO 591 against 468,
  while the tree stage's repair added 51 fewer and the ECO 12 fewer SRAM
  delay cells.
- Only the slack, clocks and power checks of sign-off ran on these layouts,
  with the project's clock report, ``make check-clocks`` and ``make
  log-warnings``. The block's clocks check ran on margins-b1, whose clock
  tree margins-b2 keeps, with two more data delay cells. DRC, LVS, IR drop,
  the electrical checks, equivalence and the Liberty views were not run
  again, and the published clock tables in runs/ and doc/generated/ still
  show release 1.2.
