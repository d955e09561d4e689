Both configurations laid out anew from the RTL
==============================================

Run ``fresh-1`` lays the block and its derivative out from the RTL with the
project's own flow, the first layouts since release 1.3 that are not a
metal revision of that release. Each was built with ``make views`` (then
``make views CONFIG=tsmux_p64``) at 6 threads in a working tree with an
empty build folder, one configuration after the other. The RTL is that of
release 1.4.1, which already holds the fixes of metal revision 1. The flow
scripts are those of commit cc13a56, which takes the final views from the
timing ECO stage, and the later commits of the change touch none of them.

Stages
------

Times are wall clock, read from the stage banners of the make output.

.. list-table:: Stage times (s)
   :header-rows: 1

   * - Stage
     - Block
     - Derivative
   * - Synthesis (derivative: with the sources at 64 programs)
     - 14
     - 20
   * - Floorplan
     - 3
     - 3
   * - Power grid
     - 1
     - 1
   * - Scan chains
     - 3
     - 4
   * - Placement
     - 25
     - 40
   * - Clock trees
     - 79
     - 124
   * - Routing
     - 96
     - 128
   * - Timing ECO
     - 139
     - 155
   * - Final views
     - 43
     - 54
   * - GDS merge
     - 75
     - 106
   * - Liberty views, slow and fast
     - 26
     - 29
   * - Whole ``make views``
     - 505
     - 665

Each stage prints its timing after its repairs. Setup is the worst slack of
the functional mode at the slow corner and hold the worst at the fast
corner, both from the flow's own timer and parasitics.

.. list-table:: Stage figures (ps)
   :header-rows: 1

   * - Stage
     - Block setup
     - Block hold
     - Derivative setup
     - Derivative hold
   * - Placement (ideal clocks)
     - -124.1
     - 
     - -255.1
     - 
   * - Clock trees, after repair
     - +48.2
     - -44.0
     - +45.5
     - -29.3
   * - Global routes, after repair
     - +58.3
     - +2.3
     - +75.4
     - +2.8
   * - Detailed routes
     - +66.5
     - -111.3
     - +67.9
     - -126.2
   * - Timing ECO and final views
     - +66.2
     - +8.1
     - +67.7
     - +8.1

Global routing ended without overflow in both, from 8,379 tracks of first
overflow in the block and 8,324 in the derivative. The router reported 0
violations after detailed routing and after each ECO round. The hold misses
read on the extracted routes after detailed routing are repaired by the
timing ECO, which keeps 8 ps of hold at every end and 12 ps at SRAM
inputs::

    ECO: 838 cells added, 8 resized          (block, round 1)
    ECO: 23 cells added, 0 resized           (block, round 2)
    ECO: 932 cells added, 17 resized         (derivative, round 1)
    ECO: 28 cells added, 0 resized           (derivative, round 2)

Sign-off layout checks
----------------------

Each configuration was then judged by the sign-off command's layout and
timing checks alone, one configuration at a time::

    signoff run signoff/tsmux.toml -j 6 --only slack,electrical,clocks,placement,routing,drc,lvs --out build/so-layout

The block passed all seven (34 minutes)::

    PASS  placement    4 of 4 items passed, 36 s
    PASS  lvs          7 of 7 items passed, 275 s
    PASS  electrical   13 of 13 items passed, 389 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  clocks       16 of 16 items passed, 1257 s
    PASS  routing      5 of 5 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 2028 s
            note: the deck ran on 89 of the die's 441 windows; --seed draws others
    SIGNOFF PARTIAL tsmux (not signed off): 7 passed

The derivative passed the same seven checks (33 minutes), DRC on 97 of
its 484 windows::

    PASS  slack        36 of 36 items passed, 549 s
    PASS  clocks       16 of 16 items passed, 1673 s
    PASS  drc          3 of 3 items passed, 2002 s
    figures: die_area_um2=46191 core_area_um2=45267 cell_area_um2=12164 wire_length_um=6.2977e+05 period_ns=1.25 setup_slack_ns=0.018397 hold_slack_ns=0.006855

Clock skew is 59.5 ps in the block and 51.4 ps in the derivative, port
skew 34.1 and 24.8 ps, and clock slew 33.3 and 28.8 ps.

The worst setup paths of the block at the slow corner are ingress data
inputs into ``u_ingress.port_beat_q`` (+68.9 ps from ``ing_tdata[29]``),
and the worst hold paths at the fast corner are the ingress spill registers
(+6.2 ps at ``u_ingress.spill_q[96]``, +6.4 ps at ``spill_q[111]``), as in
the layout of release 1.4.1, whose worst hold path ended at ``spill_q[91]``.

Against release 1.3
-------------------

Release 1.3 is run ``base-4`` of the block and of the derivative, whose
sign-off figures the release runs ``signoff-13`` and ``signoff-12``
repeated.

.. list-table:: Fresh layouts against release 1.3
   :header-rows: 1

   * - Figure
     - Block, 1.3
     - Block, fresh-1
     - Derivative, 1.3
     - Derivative, fresh-1
   * - Setup, slow, sign-off (ps)
     - +72.2
     - +68.9
     - +79.7
     - **+18.4, under the 50 ps target**
   * - Hold, fast, sign-off (ps)
     - +6.4
     - +6.2
     - +6.7
     - +6.9
   * - Setup and hold, flow's final timing (ps)
     - +62.7, +8.3
     - +66.2, +8.1
     - +68.0, +8.1
     - +67.7, +8.1
   * - Global route overflow, router violations, DRC
     - 0, 0, 0
     - 0, 0, 0 (89 windows)
     - 0, 0, 0
     - 0, 0, 0 (97 windows)
   * - Cells added by the ECO, two rounds
     - 439 and 3 (base-2)
     - 838 and 23
     - 517 and 18 (base-2)
     - 932 and 28
   * - Placed cells
     - 54,083
     - 54,245
     - 62,040
     - 63,698
   * - Core area (um2)
     - 42,674
     - 42,696
     - 45,037
     - 45,267
   * - Die area (um2), locked goal
     - 43,571, at most 43,600
     - 43,594, at most 43,600
     - 45,959, at most 46,100
     - **46,191, over**

Findings
--------

- **The derivative's die misses its locked goal.** The outline is sized so
  that the synthesized cells and the macros fill 56% of the core. At 64
  programs the current RTL synthesizes to 9,742 um2 of cells, about 120
  um2 more than release 1.3's core implies, and the die comes to 214.92 x
  214.92 um (46,191 um2) against the goal's 46,100. The goals check of a
  whole sign-off reads this figure, so it would fail there (goals was not
  run here). The block's die is 43,594 um2, 6 um2 under its
  goal of 43,600, so the 50 to 100 flops of the coming RTL mends are likely
  to put the block over its goal too.
- **The derivative's setup slack misses its target.** Sign-off reads +18.4
  ps at the slow corner, against the 50 ps that the specification asks,
  on the divider alignment input::

      div_sync (in)                  0.8658  input external delay 0.625 from the reference register
      input16929/Y  BUFx2            0.8989
      hold23153/Y   HB4xp67          1.0052  (routing stage)
      hold23511/Y   HB3xp67          1.0950  (timing ECO)
      hold23512/Y   HB3xp67          1.1785
      hold23513/Y   HB3xp67          1.2625
      hold23514/Y   HB4xp67          1.3737
      u_clock_gen.div_sync_q/D       1.3737  required 1.3921, slack 0.0184

  The five delay cells add 475 ps at the slow corner, and sign-off then
  reads +147.7 ps of hold on the same pin at the fast corner, far above
  the 8 ps margin that the repairs aim at. Release 1.4.1 read +406.9 ps of
  setup and +12.5 ps of hold there. The block has four such cells (410 ps), with
  setup at +77.8 ps (its fifth worst path) and hold at +131.2 ps. The
  flow's own timer saw a hold miss at ``div_sync`` that sign-off does not
  see, and it read at least +67.7 ps of setup on every path, this one
  included. The cause was not traced in this run. The next step is to time
  ``div_sync`` at both corners in the flow's routing and ECO sessions and
  compare the reference register of its port budget with sign-off's.
- The ECO adds about twice the hold cells of release 1.3's layouts, and
  its final hold figure is still 8.1 ps in both configurations.

Own checks
----------

The project's own checks ran on the block with ``make checks check-cases
SIGNOFF_RUN=build/so-layout``, after both sign-off runs::

    PASS  xprop: RTL: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  xprop: build/tsmux/final.v: 0 of 1250 core cycles after reset with an unknown control output (limit 0)
    PASS  scan shift: 16 of 16 chains shift their pattern through 132 to 1121 flops, 0 bits wrong (limit 0)
    PASS  clocks: 22 figures within their limits, worst func slow skew clk_core 68.7 ps (limit 80), cross-domain skew up to 34.9 ps (limit 80)
    PASS  gray spread: 65.5 ps at slow, 33.4 ps at fast (limit 2500)
    PASS  vt share: SLVT 3.0% of 54245 cells (limit 28%)
    PASS  utilization: starting utilization 56.02% (23917 um2 in 42696 um2), target 56% within 0.5 points
    FAIL  the sign-off power table build/so-layout/power/instances.tsv exists
    PASS  clock report: 57 figures judged, cross-domain register skew up to 36.7 ps, clock gate enables up to 56.0 ps, SRAM clock pins up to 27.9 ps from their registers, all within their limits, in 30 s
    PASS  exceptions: 16 exceptions counted in 2 modes, each covers at least one endpoint, in 10 s

The hand-off views check passed all its items. The spare check failed
only on the power table, which the layout run does not write. Every other
item of it passed: 72 groups, 156.4 um2 or 1.51% of the standard-cell
area, and every cell within 17.4 um of an idle spare of each kind. The log
check passed in both configurations (564 warnings in the block and 596 in
the derivative, each listed for its log), run by itself before.

Not run
-------

- The whole sign-off (bench, coverage, mutants, equivalence, power, IR
  drop, goals and record among others) was not run on these layouts.
- The mutant proofs were stopped after 12 minutes, with mutant 15 proved
  equivalent (664 s) and mutant 97 under proof, so they and the log check
  after them did not finish in that run. The synthesized netlist that they
  read comes from the same RTL as release 1.4.1's.
- Of the known-bad cases, only those of the checks whose inputs this change
  moves were run, each on its own: scan shift, utilization, spares, log
  warnings and the SLVT share. Each failed as it must, and the spare and
  log cases reported every fault of the case. The other seven cases were
  not run.
- The records that the checks publish (clock skew, exception counts, spare
  cells) were not kept, because they describe a sign-off run without its
  power check.
- The derivative's own checks were not run, apart from the log check.
- DRC judged a sample of windows of each die (89 of 441 and 97 of 484).
