Runs
====

Each row is one run of the flow or of the sign-off command. WNS and TNS are
setup slack at the slow corner, hold at the fast corner, overflow is global
routing overflow, and DRC is the router's violation count. A record of each
run that decided something stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-first
     - 64d2dab
     - synthesis
     - -398 (ideal)
     - 
     - 
     - 
     - 
     - 8,307 cells
     - ``synth-first.rst``
   * - place-1
     - babf36d
     - placement
     - -1,469
     - -1,960
     - not run
     - 
     - 
     - 9,846 cells, 42,629 core
     - ``place-1.rst``
   * - place-2
     - 4e9dbe1
     - placement
     - -1.06
     - -3.94
     - not run
     - 
     - 
     - 9,846 cells, 42,629 core
     - ``place-1.rst``
   * - route-1, signoff-1
     - f8c15d8
     - GDS, whole sign-off
     - +7.0
     - 0
     - +5.5
     - 0
     - 0
     - 10,758 cells, 42,641 core
     - ``route-1.rst``
   * - route-2, signoff-2
     - 5950026
     - GDS, whole sign-off
     - +3.7
     - 0
     - +5.0
     - 0
     - 0
     - 10,714 cells, 42,641 core
     - ``route-2.rst``
   * - signoff-3
     - 02ab52c
     - clean checkout, GDS, whole sign-off
     - +3.7
     - 0
     - +5.0
     - 0
     - 0
     - 10,714 cells, 42,641 core
     - ``route-2.rst``
   * - signoff-4
     - e15f4ea
     - clean checkout, GDS, whole sign-off
     - +3.7
     - 0
     - +5.0
     - 0
     - 0
     - 10,714 cells, 42,641 core
     - ``route-2.rst``
   * - route-3 (exp1 to exp10)
     - 8f4da4e to 396665f
     - GDS views, sign-off slack and power of each
     - +57.8
     - 0
     - +7.5
     - 0
     - 0
     - 10,374 cells, 42,641 core
     - ``route-3.rst``
   * - programs
     - b4672ca
     - synthesis and bench at 48, 56 and 64 programs
     - 
     - 
     - 
     - 
     - 
     - 48,390 to 55,361 cells
     - ``programs.rst``
   * - signoff-5 (release 1.0)
     - 7257e57
     - clean checkout, GDS, whole sign-off, own checks, records
     - +57.8
     - 0
     - +7.5
     - 0
     - 0
     - 10,374 cells, 42,641 core
     - ``signoff-5.rst``
   * - signoff-6 (release 1.0.1)
     - f7623bc
     - clean checkout, GDS, whole sign-off, own checks, records
     - +57.8
     - 0
     - +7.5
     - 0
     - 0
     - 10,374 cells, 42,641 core
     - ``signoff-6.rst``
   * - recovery-1
     - working tree on 3320cc7
     - SRAM clock gates, flow to ECO; sign-off power check
     - +45.4
     - 0
     - +8.3
     - 0
     - 0
     - 56,849 cells
     - ``recovery.rst``
   * - recovery-2 to recovery-6
     - working trees on 3320cc7
     - hold repair, delay cells, scan enable tree and placer trials, flow to ECO
     - +22.3 to +44.6
     - 0
     - +0.2 to +10.0
     - 0
     - 0
     - 54,489 to 56,565 cells
     - ``recovery.rst``
   * - recovery-7
     - working tree on 3320cc7
     - all trials together, flow to ECO, whole sign-off
     - +55.1 (sign-off)
     - 0
     - -0.3 (sign-off)
     - 0
     - 0
     - 52,783 cells
     - ``recovery.rst``
   * - recovery-8 to recovery-10
     - working trees on 3320cc7
     - gate alignment, stc tree, SRAM lead, scan port buffers, flow to ECO
     - +52.2 to +73.9
     - 0
     - +2.1 to +4.9
     - 0
     - 0
     - 52,507 to 52,706 cells
     - ``recovery.rst``
   * - recovery-11
     - 225c151
     - clean checkout, flow to views, whole sign-off
     - +86.0 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0
     - 52,507 cells
     - ``recovery.rst``
   * - recovery-12 to recovery-15
     - working trees on c2a0829
     - four-level scan enable tree, gate aim, SRAM lead, setup margin, flow to ECO
     - +27.9 to +67.3
     - 0
     - +4.7 to +5.1
     - 0
     - 0
     - 52,736 to 53,042 cells
     - ``recovery.rst``
   * - recovery-16 to recovery-23
     - working trees on 8dcc85c
     - SRAM and crossing gate placement in the tree, flow to ECO, clock report
     - +29.3 to +65.1
     - 0
     - +4.5 to +5.5
     - 0
     - 0
     - 52,497 to 52,785 cells
     - ``recovery.rst``
   * - recovery-24 and recovery-25
     - working trees on 892587b
     - ECO delays SRAM and crossing gates on recovery-23's routed design, clock report
     - +43.3
     - 0
     - +4.5 to +5.1
     - 0
     - 0
     - 52,688 to 52,696 cells
     - ``recovery.rst``
   * - recovery-26
     - 663ca27
     - clean checkout, flow to views, whole sign-off with its record, own checks
     - +57.9 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - 0
     - 52,688 cells
     - ``recovery.rst``
   * - programs-2
     - 8dcc85c
     - synthesis and bench at 48, 56 and 64 programs, release 1.1 RTL
     - 
     - 
     - 
     - 
     - 
     - 48,389 to 55,728 cells
     - ``programs.rst``
   * - signoff-7 (release 1.1)
     - de13b40
     - clean checkout, GDS, whole sign-off, own checks, records
     - +57.9
     - 0
     - +2.5
     - 0
     - 0
     - 52,688 cells, 42,629 core
     - ``signoff-7.rst``
   * - p64-1
     - working tree on 85659d7
     - 64 programs, release 1.1 RTL and flow, to views, sign-off slack check
     - +39.0 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 0
     - 0
     - 60,228 cells
     - ``derivative.rst``
   * - p64-2 and p64-3
     - working trees on 4705f64
     - rank compares in 4-bit groups; first pick level clocked later
     - +19.3 (routing), +52.8 (sign-off)
     - 0
     - +0.6 (sign-off)
     - 0
     - 0
     - 58,916 and 55,728 synthesized
     - ``derivative.rst``
   * - p64-4
     - working tree on 4705f64
     - all pairs in every pick node, whole sign-off
     - +104.0
     - 0
     - +1.3
     - 0
     - 0
     - 60,341 cells
     - ``derivative.rst``
   * - p64-5 to p64-10
     - working trees on d3bc387 to 99ba7ee
     - scan enable tree kept, index encode, winner registers later, outline, synthesis derate, repair margin 40 ps
     - +12.9 to +56.7 (flow), +58.4 (sign-off, p64-6)
     - 0
     - +0.8 (sign-off, p64-6)
     - 0
     - 0
     - 60,160 to 61,125 cells
     - ``derivative.rst``
   * - p64-11
     - f789336
     - setup repair margin 30 ps, whole sign-off with its record
     - +96.9
     - 0
     - +2.1
     - 0
     - 0
     - 61,139 cells
     - ``derivative.rst``
   * - p64-12
     - 939f20e
     - ECO keeps 12 ps of hold at SRAM inputs, whole sign-off with its record, own checks
     - +96.9
     - 0
     - +2.2
     - 0
     - 0
     - 61,285 cells
     - ``derivative.rst``
   * - p48-1 to p48-5
     - working trees on d3bc387 to f789336
     - the block with the same changes; p48-1 failed scan enable slew, p48-5 SRAM hold
     - +50.8 to +89.0 (flow)
     - 0
     - -1.35 (sign-off, p48-5)
     - 0
     - 0
     - 52,346 to 52,670 cells
     - ``derivative.rst``
   * - p48-6
     - 939f20e
     - ECO keeps 12 ps of hold at SRAM inputs, whole sign-off with its record; clock report failed in shift
     - +94.9
     - 0
     - +3.6
     - 0
     - 0
     - 52,378 cells
     - ``derivative.rst``
   * - p64-13 and p48-7
     - 158a734
     - ECO buffers for each 20 ps beyond a gate's limit, whole sign-off runs; the derivative's clock report failed in shift, the block passed
     - +96.9 and +94.9
     - 0
     - +2.2 and +3.6
     - 0
     - 0
     - 61,386 and 52,396 cells
     - ``derivative.rst``
   * - programs-3
     - 939f20e
     - synthesis and every bench run at 56 programs
     - 
     - 
     - 
     - 
     - 
     - 51,872 cells
     - ``programs.rst``
   * - signoff-8 (release 1.2, derivative)
     - 64fbc1e
     - clean checkout, GDS, whole sign-off of tsmux_p64 (OPEN on the bench's protocol run), own checks, records
     - +96.9
     - 0
     - +2.2
     - 0
     - 0
     - 61,285 cells, 45,060 core
     - ``signoff-8.rst``
   * - signoff-9 (release 1.2, block)
     - 64fbc1e
     - clean checkout, GDS, whole sign-off, own checks, records
     - +94.9
     - 0
     - +3.6
     - 0
     - 0
     - 52,396 cells, 42,685 core
     - ``signoff-9.rst``
   * - function-1.2.1
     - 49faa23 (working tree)
     - lock, design, bench, coverage and mutants of both configurations; the layouts are those of release 1.2
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench-1.2.1.rst``
   * - signoff-10 (release 1.2.1, derivative)
     - 49faa23
     - clean checkout, GDS, whole sign-off of tsmux_p64, own checks, records
     - +96.9
     - 0
     - +2.2
     - 0
     - 0
     - 61,285 cells, 45,060 core
     - ``signoff-10.rst``
   * - signoff-11 (release 1.2.1, block)
     - 49faa23
     - clean checkout, GDS, whole sign-off, own checks, records
     - +94.9
     - 0
     - +3.6
     - 0
     - 0
     - 52,396 cells, 42,685 core
     - ``signoff-11.rst``
   * - margins-1 to margins-6, margins-b1 and margins-b2
     - working trees on feeb29a to 3717780
     - tree stage trials, flow from the tree stage to GDS, sign-off slack, clocks and power, clock report
     - +53.5 (derivative), +107.7 (block)
     - 0
     - +5.9 (derivative), +6.8 (block)
     - 0
     - 0
     - 61,002 and 52,858 cells
     - ``margins.rst``
   * - spares-1 (block)
     - 1a0f72c
     - GDS with spare groups, sign-off in parts, own checks
     - +85.7
     - 0
     - +4.5
     - 0
     - 0
     - 54,005 cells, 42,685 core
     - ``spares-1.rst``
   * - spares-1 (derivative)
     - 1a0f72c
     - GDS with spare groups, sign-off in parts, own checks
     - +58.2
     - 0
     - +1.3
     - 0
     - 0
     - 62,161 cells, 45,060 core
     - ``spares-1.rst``
   * - base-1 (block and derivative)
     - working tree of the ECO-ready base
     - GDS, sign-off slack and clock checks; the derivative misses hold at one scan input by 1.0 ps
     - +60.6 and +79.7
     - 0
     - +6.1 and -1.0
     - 
     - 
     - 
     - ``base-1.rst``
   * - base-2 (block and derivative)
     - 3b7a490
     - GDS, whole sign-off of each with its record; the block's clock report read 82.1 ps, the derivative failed scan enable slew
     - +60.6 and +79.7
     - 0
     - +6.1 and +6.8
     - 0
     - 0
     - 54,223 and 62,038 cells
     - ``base-2.rst``
   * - base-3 (block)
     - working tree on 3b7a490
     - launcher rule, flow from the tree stage to GDS, sign-off parasitics, clock report 58.6 ps
     - +85.8 (flow)
     - 0
     - +8.2 (flow)
     - 0
     - 0
     - 
     - ``base-2.rst``
   * - base-4 (block and derivative)
     - fbcb748 and 525ad09
     - GDS, whole sign-off of the block and the derivative's layout checks with their records, own checks
     - +72.2 and +79.7
     - 0
     - +6.4 and +6.7
     - 0
     - 0
     - 54,083 and 62,040 cells
     - ``base-2.rst``
   * - programs-4
     - 525ad09
     - synthesis and every bench run at 56 programs, release 1.3 RTL, in CI
     - 
     - 
     - 
     - 
     - 
     - 51,926 cells
     - ``programs.rst``
   * - signoff-12 (release 1.3, derivative)
     - 243afc4
     - clean checkout, GDS, whole sign-off of tsmux_p64, own checks, records
     - +79.7
     - 0
     - +6.7
     - 0
     - 0
     - 62,040 cells, 45,037 core
     - ``signoff-12.rst``
   * - signoff-13 (release 1.3, block)
     - 243afc4
     - clean checkout, GDS, whole sign-off, own checks, records
     - +72.2
     - 0
     - +6.4
     - 0
     - 0
     - 54,083 cells, 42,674 core
     - ``signoff-13.rst``
   * - metal-1a to metal-1c (block)
     - 6e39135 to ca10e36
     - metal change of release 1.3's routed layout, attempts
     - 
     - 
     - 
     - 
     - stopped, 35, 1
     - 
     - ``metal-1.rst``
   * - metal-1d (block)
     - 88d24c2
     - metal change, final views, sign-off ``--only`` equivalence, frozen, routing, DRC, LVS, slack, clocks
     - +72.2
     - 0
     - +6.4
     - 
     - 0
     - 54,083 cells, 42,674 core
     - ``metal-1.rst``
   * - metal-1 (block)
     - 6113d62
     - metal change with the D1 spares of group 15, final views, spare check
     - +62.7 (flow)
     - 0
     - +8.3 (flow)
     - 
     - 0
     - 54,083 cells, 42,674 core
     - ``metal-1.rst``
   * - metal-1a to metal-1c (derivative)
     - 6e39135 to ca10e36
     - metal change of release 1.3's routed layout, attempts
     - 
     - 
     - 
     - 
     - stopped, 6 dead ends, 32
     - 
     - ``tsmux_p64/metal-1.rst``
   * - metal-1 (derivative)
     - 88d24c2
     - metal change, final views, sign-off ``--only`` equivalence, frozen, routing, DRC, LVS, slack, clocks
     - +79.7
     - 0
     - +6.7
     - 
     - 0
     - 62,040 cells, 45,037 core
     - ``tsmux_p64/metal-1.rst``
   * - bench-1.4a to bench-1.4c
     - 19c57f8, f745bed
     - the resets run on release 1.3's RTL, then lock, design, bench, mutants and coverage of both configurations on the fix
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench-1.4.rst``
   * - signoff-14a (block)
     - 2abc95a
     - clean checkout, GDS, whole sign-off (PASS), own checks, records: failed at the worst-path notes
     - +72.2
     - 0
     - +6.4
     - 0
     - 0
     - 54,083 cells, 42,674 core
     - ``signoff-14.rst``
   * - signoff-15a (derivative)
     - aec29fc
     - clean checkout, GDS, whole sign-off: FAIL on the record of the synthesized cell count (57,269 against 55,336), stopped in its own checks
     - +79.7
     - 0
     - +6.7
     - 0
     - 0
     - 62,040 cells, 45,037 core
     - ``signoff-15.rst``
   * - signoff-14 (release 1.4, block)
     - aec29fc
     - clean checkout, GDS, whole sign-off with the frozen check, own checks, records
     - +72.2
     - 0
     - +6.4
     - 0
     - 0
     - 54,083 cells, 42,674 core
     - ``signoff-14.rst``
   * - signoff-15 (release 1.4, derivative)
     - 1ec926a
     - clean checkout, GDS, whole sign-off with the frozen check, own checks, records
     - +79.7
     - 0
     - +6.7
     - 0
     - 0
     - 62,040 cells, 45,037 core
     - ``signoff-15.rst``
   * - period-block
     - 49a7bad
     - constraints from the configuration's clock period: synthesis, placement and views compared with 1.4, sign-off ``--only timing``, clock and exception reports, own clock checks
     - +72.2
     - 0
     - +6.4
     - 
     - 
     - layouts of release 1.4 to the byte
     - ``period-1.rst``
   * - metal-1d, metal-1e (derivative)
     - db6c28a
     - metal change attempts 2 and 3 on the 1.3 base, spare check, touched paths, sign-off ``--only`` frozen (and timing and DRC for metal-1e)
     - +79.7 (metal-1e)
     - 0
     - +6.7 (metal-1e)
     - 
     - 0
     - reach 19.7 um, 4 spares in use (metal-1e, kept)
     - ``tsmux_p64/metal-1.rst``
   * - bench-1.4.1a to bench-1.4.1f, mut-a, mut-b
     - d3b5ce3 and working trees before it
     - lock, design, bench, coverage and mutants of both configurations with the period-following bench and the new reset cases; runs at 1.111 ns, planted fault
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench-1.4.1.rst``
   * - signoff-16 (release 1.4.1, block)
     - d3b5ce3
     - clean checkout, GDS, whole sign-off with the frozen check, own checks, records
     - +72.2
     - 0
     - +6.4
     - 0
     - 0
     - 54,083 cells, 42,674 core
     - ``signoff-16.rst``
   * - signoff-17 (release 1.4.1, derivative)
     - a70d470
     - clean checkout, GDS, whole sign-off with the frozen check, own checks, records
     - +79.7
     - 0
     - +6.7
     - 0
     - 0
     - 62,040 cells, 45,037 core
     - ``signoff-17.rst``
   * - fresh-1 (block and derivative)
     - cc13a56
     - both laid out anew from the RTL to GDS, sign-off layout and timing checks (``--only``), own checks of the block; the derivative misses the 50 ps setup target at div_sync and its die goal
     - +68.9 and +18.4
     - 0
     - +6.2 and +6.9
     - 0
     - 0
     - 54,245 and 63,698 cells, 42,696 and 45,267 core
     - ``fresh-1.rst``
   * - fresh-2 (block and derivative)
     - ba3877d
     - both laid out from the mended RTL (major revision 2), die held to its goal, 17 ps of hold kept at SRAM inputs; partial sign-off runs with ``--record``
     - +92.1 and +55.4
     - 0
     - +6.1 and +6.7
     - 0
     - 0
     - 42,696 and 45,152 core
     - ``fresh-2.rst``
   * - signoff-18 (release 1.5, block)
     - ef9cd12
     - clean checkout, layout from the RTL to GDS, whole sign-off, own checks, records
     - +92.1
     - 0
     - +6.1
     - 0
     - 0
     - 55,696 cells, 42,696 core
     - ``signoff-18.rst``
   * - signoff-19 (release 1.5, derivative)
     - b08f84a
     - clean checkout, layout from the RTL to GDS, whole sign-off, own checks, records
     - +55.4
     - 0
     - +6.7
     - 0
     - 0
     - 63,021 cells, 45,152 core
     - ``signoff-19.rst``
   * - fresh-3 (block and derivative)
     - e143172, 2b3941e
     - both laid out with the egress mend; first build stopped: the flow's port budgets picked a clk_pkt register and the ECO over-repaired the inputs (block setup +41.2 at sign-off, record check failed); rebuilt with the budgets kept on clk_core registers, partial sign-off runs with ``--record``
     - +118.1 and +90.6
     - 0
     - +6.1 and +5.3
     - 0
     - 0
     - 42,685 and 45,140 core
     - ``fresh-3.rst``
   * - signoff-20 (release 1.5, block)
     - 2b9695f
     - clean checkout, layout from the RTL to GDS, whole sign-off, own checks, records
     - +118.1
     - 0
     - +6.1
     - 0
     - 0
     - 54,997 cells, 42,685 core
     - ``signoff-20.rst``
   * - signoff-21 (release 1.5, derivative)
     - 2b9695f
     - clean checkout, layout from the RTL to GDS, whole sign-off, own checks, records
     - +90.6
     - 0
     - +5.3
     - 0
     - 0
     - 63,499 cells, 45,140 core
     - ``signoff-21.rst``
   * - fresh-4 (block and derivative)
     - fd2f1d5 (RTL of 72081a0)
     - both laid out with the open due count, clean checkouts, partial sign-off runs with ``--record`` (bench failed on the bench before its leftover allowance); two earlier forms of the mend dropped
     - +90.3 and +58.0
     - 0
     - +6.4 and +5.6
     - 0
     - 0
     - 42,695 and 45,175 core
     - ``fresh-4.rst``
   * - fresh-5 (block and derivative)
     - 6d83fa6
     - both laid out with the smaller count of open dues, clean checkouts, partial sign-off runs with ``--record``, every check passed
     - +78.7 and +87.3
     - 0
     - +6.4 and +6.3
     - 0
     - 0
     - 42,696 and 45,152 core
     - ``fresh-5.rst``
   * - fresh-6 (block and derivative)
     - 0042923
     - both laid out with owed packets, clean checkouts, partial sign-off runs with ``--record``, every check passed
     - +118.3 and +60.4
     - 0
     - +6.2 and +4.6
     - 0
     - 0
     - 42,684 and 45,140 core
     - ``fresh-6.rst``
   * - signoff-22 (release 1.6, block)
     - 25fd668
     - clean checkout, views of the same RTL and flow, whole sign-off, own checks, records
     - +118.3
     - 0
     - +6.2
     - 0
     - 0
     - 56,235 cells, 42,684 core
     - ``signoff-22.rst``
   * - signoff-23 (release 1.6, derivative)
     - 25fd668
     - clean checkout, layout from the RTL to GDS, whole sign-off, own checks, records
     - +60.4
     - 0
     - +4.6
     - 0
     - 0
     - 64,148 cells, 45,140 core
     - ``signoff-23.rst``
   * - late-1 (block and derivative)
     - drafts over 0042923 (``late-1/catch_up.patch``)
     - simulator runs of two drafts of a late-packet mend; synthesis and floorplan check of the second, block 56.56% (fails), derivative 56.43%
     - 
     - 
     - 
     - 
     - 
     - 42,651 and 45,174 core
     - ``late-1.rst``
   * - fresh-7 (block and derivative)
     - 3553a58
     - both laid out with late packets sent in free slots (major revision 4), core cut to the largest under the die goal, clean checkouts, partial sign-off runs with ``--record``, every check passed; a first build of 0909059 failed the floorplan check (56.55%)
     - +87.3 and +90.6
     - 0
     - +6.4 and +6.1
     - 0
     - 0
     - 42,696 and 45,175 core
     - ``fresh-7.rst``
   * - signoff-24 (release 1.7, block)
     - 12de8e7, again at 0541a49
     - clean checkout, layout from the RTL to GDS, whole sign-off, own checks; records failed on stale path notes (renewed after); sign-off command again at 0541a49, SIGNOFF PASS
     - +87.3
     - 0
     - +6.4
     - 0
     - 0
     - 56,280 cells, 42,696 core
     - ``signoff-24.rst``
   * - signoff-25 (release 1.7, derivative)
     - 0541a49
     - clean checkout, layout from the RTL to GDS, whole sign-off, own checks, records
     - +90.6
     - 0
     - +6.1
     - 0
     - 0
     - 64,878 cells, 45,175 core
     - ``signoff-25.rst``
   * - late-2 (block and derivative)
     - d015c85
     - simulator runs of the late-stream mend (late streams served at their next due, released jobs uncounted in a clk_pkt reset), its bench cases on the old and new RTL, synthesis and floorplan check: block 56.73% with the old margin (fails), 56.43% and 56.37% with three rows
     - 
     - 
     - 
     - 
     - 
     - 42,920 and 45,405 core
     - ``late-2.rst``
   * - fresh-8 (block and derivative)
     - 9db8625 to 709ed25
     - both laid out at major revision 5, partial sign-off runs and clock reports; the first block failed the shift skew (84.6 ps), the second read hold +4.8 ps; the final layouts pass both
     - +97.4 and +62.3
     - 0
     - +7.6 and +8.7
     - 0
     - 0
     - 42,920 and 45,405 core
     - ``fresh-8.rst``
   * - signoff-26 (release 1.8, block)
     - a79c35f
     - clean checkout, layout from the RTL to GDS, whole sign-off, own checks, records; SIGNOFF PASS
     - +97.4
     - 0
     - +7.6
     - 0
     - 0
     - 57,124 cells, 42,920 core
     - ``signoff-26.rst``
   * - signoff-27 (release 1.8, derivative)
     - d956cb3
     - clean checkout, layout from the RTL to GDS, whole sign-off, own checks, records; SIGNOFF PASS
     - +62.3
     - 0
     - +8.7
     - 0
     - 0
     - 64,792 cells, 45,405 core
     - ``signoff-27.rst``
