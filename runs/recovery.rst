Area and power recovery
=======================

Release 1.0.1 (run ``signoff-6``) held 56,337 routed cells by class
(runs/cell_classes.csv of that release; 56,324 placed by sign-off's own
count), 2,780 of them hold buffers, and drew 67.4 mW on the workload, 55.6
mW of it in the SRAMs. Release 1.1 aims at no more than 53,000 cells and
52 mW with the same margins: setup at least +50 ps at the slow corner in the
functional mode, hold met with TNS 0, and every target of the specification.

Each change below started from a report line, was tried on a copy of the
flow from the placement of the gated netlist, and was taken through routing
and the ECO stage, since the whole flow takes about five minutes. The
figures of the trial runs are the flow's own: placed cells counted on the
ECO database without fill, decap and tap cells, hold buffers counted by
name, setup at the slow corner after the global-route repair and after
routing, and hold at the fast corner after routing, all on the layout
tool's timer and extraction. ``recovery-1`` was also judged by the
sign-off power check, and ``recovery-7`` and ``recovery-11`` by whole
sign-off runs.

Causes
------

- **SRAM clock power.** power/instances.tsv of ``signoff-6`` charges each
  SRAM 1.345 pJ on every clock edge, whatever its chip enable: 2.15 mW for
  a clk_core macro and 23.7 mW for all 13, of the 37.4 mW that the cells
  and views gave. The sign-off power figure adds the specification's
  estimate of 30 mW for the 13 SRAMs on top. Every SRAM is now clocked
  through a gate enabled by its chip enable (specification, SRAM clocks).
- **Hold padding.** At global routing the repair found 43 ends that missed
  hold by 0.2 ps in all and added 1,086 hold buffers, because it also pads
  ends that meet hold narrowly, to about 7.5 ps. In sign-off the buffered
  ends kept a median of about 30 ps of hold slack.
- **Hold repaired twice.** Hold was repaired at the tree stage on placement
  estimates (547 ends, 1,530 buffers) and again at global routing.
- **Buffer chains for hold.** Each BUFx2 gives about 16 ps at the fast
  corner, so an SRAM input with its derated 55 ps check took three or four.
  The delay cells HB1xp67 to HB4xp67 give up to 38 ps.
- **Scan enable tree.** The timing-driven placer kept 4,263 of its trial
  buffers, 866 of them on scan_en, 15 levels deep in x1 to x8 cells with a
  median fanout of 18, as for a net of the 800 MHz clock. scan_en changes
  only between shift and capture.
- **Placer trial buffers.** The other 3,397 trial buffers were made against
  ideal clocks and placement wires; 2,925 were still in the routed design.
- **SRAM clock arrival.** After the hold changes, 412 of the 766 hold
  buffers padded SRAM write data, and the staging SRAMs were clocked 27 to
  42 ps after their registers' mean (clock report).
- **stc tree in shift.** With the stc counter placed nearer the middle its
  tree was two levels deep, and in shift, where the stc registers take
  clk_core through the test mux from the root, clk_core's skew read 139 ps.
- **Scan port buffers.** Reordering the chains takes out the scan input
  ports' own buffers; the tree-stage hold repair had put one back on each.

Runs
----

.. list-table:: Trial runs, flow figures (ps)
   :header-rows: 1
   :widths: 12 40 9 8 9 9 9 8

   * - Run
     - Change
     - Placed cells
     - Hold buffers
     - Setup, global route
     - Setup, routed
     - Hold, routed
     - Power (mW)
   * - ``signoff-6``
     - release 1.0.1 (sign-off figures)
     - 56,337
     - 2,780
     - 
     - +57.8
     - +7.5
     - 67.4
   * - ``recovery-1``
     - SRAM clock gates
     - 56,849
     - about 3,350
     - +35.5
     - +45.4
     - +8.3
     - 46.9
   * - ``recovery-2``
     - recovery-1, hold repaired only at ends that miss
     - 55,237
     - 1,730
     - +39.5
     - +40.6
     - +0.4
     - not run
   * - ``recovery-3``
     - recovery-2, no hold repair at the tree stage
     - 54,933
     - 1,426
     - +39.5
     - +43.9
     - +0.2
     - not run
   * - ``recovery-4``
     - recovery-2, delay cells for hold repair
     - 54,489
     - 982
     - +40.2
     - +44.6
     - +0.7
     - not run
   * - ``recovery-5``
     - recovery-1, scan enable tree built before placement
     - 56,565
     - 3,917
     - +22.1
     - +22.3
     - +7.4
     - not run
   * - ``recovery-6``
     - recovery-5, placer keeps no trial buffers
     - 54,709
     - 2,702
     - +27.2
     - +33.7
     - +10.0
     - not run
   * - ``recovery-7``
     - recovery-3, 4 and 6 together, early gate branches fed one tree
       level deeper instead of buffered
     - 52,783
     - 766
     - +36.1
     - +42.8
     - +2.1
     - 46.8
   * - ``recovery-8``
     - recovery-7 with the early gate branches buffered as before, stc
       tree balanced for shift
     - 52,603
     - 590
     - +47.7
     - +52.2
     - +2.1
     - not run
   * - ``recovery-9``
     - recovery-7 with the stc tree balanced for shift
     - 52,706
     - 652
     - +60.7
     - +68.1
     - +2.2
     - not run
   * - ``recovery-10``
     - recovery-8, staging and context SRAMs clocked 20 ps early, scan
       port buffers, ECO hold margin 5 ps
     - 52,507
     - 458
     - +69.7
     - +73.9
     - +4.9
     - not run
   * - ``recovery-11``
     - recovery-10 on a clean checkout of commit 225c151, judged by a whole
       sign-off run (sign-off figures)
     - 52,507
     - 458
     - 
     - +86.0
     - +2.9
     - 46.7
   * - ``recovery-12``
     - recovery-11, scan enable tree in four levels
     - 53,042
     - 842
     - +32.6
     - +38.1
     - +4.9
     - not run
   * - ``recovery-13``
     - recovery-12, gated branches aimed at their tree's median
     - 52,802
     - 685
     - +23.5
     - +27.9
     - +4.7
     - not run
   * - ``recovery-14``
     - recovery-13, staging and context SRAMs clocked 40 ps early
     - 52,736
     - 629
     - +60.7
     - +67.3
     - +5.0
     - not run
   * - ``recovery-15``
     - recovery-14, setup repair aimed 25 ps past zero at the tree and
       global-route stages
     - 52,833
     - 692
     - +40.3
     - +45.1
     - +5.1
     - not run
   * - ``recovery-16``
     - recovery-14, an early SRAM gets its buffer in front of its gate
     - 52,741
     - 629
     - +27.8
     - +37.4
     - +4.9
     - not run
   * - ``recovery-17``
     - recovery-16, each SRAM gate at its fastest twin drives its pin
       with no buffer between
     - 52,573
     - 424
     - +24.1
     - +29.3
     - +5.3
     - not run
   * - ``recovery-18``
     - recovery-17, gates whose enable comes from another clock aimed at
       the 90th percentile, the others at the median
     - 52,611
     - 472
     - +48.6
     - +46.0
     - +5.1
     - not run
   * - ``recovery-19``
     - recovery-18, delay buffers in front of those gates after the trees
       are balanced
     - 52,587
     - 448
     - +25.5
     - +29.5
     - +5.2
     - not run
   * - ``recovery-20``
     - recovery-18 with the SRAM gates kept out of the gate-branch
       alignment, as its comment says
     - 52,558
     - 429
     - +35.4
     - +36.4
     - +5.1
     - not run
   * - ``recovery-21``
     - recovery-20, an early branch of a gate whose enable comes from
       another clock takes its buffer in front of the gate
     - 52,562
     - 424
     - +36.1
     - +42.3
     - +5.5
     - not run
   * - ``recovery-22``
     - recovery-21, staging and context SRAMs 30 ps early, ring SRAMs
       allowed 25 ps late before their gate is fed higher
     - 52,785
     - 635
     - +56.0
     - +65.1
     - +4.8
     - not run

   * - ``recovery-23``
     - recovery-22 with ring SRAMs allowed 60 ps late at the tree stage
     - 52,497
     - 377
     - +43.3
     - +43.3
     - +5.1
     - not run
   * - ``recovery-24``
     - recovery-23's routed design, the ECO stage delays the SRAMs that
       stand too far ahead of their clock
     - 52,696
     - 575
     - as recovery-23
     - +43.3
     - +5.1
     - not run
   * - ``recovery-25``
     - recovery-23's routed design, the ECO stage also delays the gates
       that stand too far ahead of their enables' registers
     - 52,688
     - 562
     - as recovery-23
     - +43.3
     - +4.5
     - not run

   * - ``recovery-26``
     - recovery-25's flow on a clean checkout of commit 663ca27, judged by
       a whole sign-off run with its records written (sign-off figures)
     - 52,688
     - 562
     - 
     - +57.9
     - +2.5
     - 46.8

Hold buffers of ``recovery-1`` are the sum of the repair logs (2,061 at the
tree stage, 1,292 at global routing), since its database was not kept.

What was judged
---------------

``recovery-1`` was judged by the sign-off power check alone
(``signoff run --only power``): 46.9 mW, of which 35.5 mW in the SRAMs (30
mW of them the specification's estimate) against 55.6 mW, and the ring
SRAMs at 0.27 mW each against 2.29 mW.

``recovery-7`` was judged by a whole sign-off run: setup +55.1 ps and 46.8
mW. DRC, LVS, the gate-level runs and the equivalence passed with the delay
cells and SRAM gates in the layout, but it failed on three counts, which
the later runs answer:

- hold at the fast corner missed by 0.3 ps at two staging SRAM data pins,
  which the ECO stage had timed at +2.1 ps. The ECO stage now keeps 5 ps
  of hold in hand.
- scan_in[15] met its first flop with no buffer. The chain reorder now
  ends by buffering every scan input port.
- the clock report read clk_core's skew as 85.7 ps in the functional mode
  and 139 ps in shift. Feeding an early gate branch one tree level deeper
  saved buffers but moved branches by a whole level, up to 279 ps against
  193 ps; ``recovery-9`` kept it and read 88 ps in the flow, ``recovery-8``
  went back to buffering and read 64 ps. The stc tree in shift is balanced
  since ``recovery-8``.

``recovery-11`` passed every sign-off check but two: the record, which
compares with release 1.0.1's figures, and the electrical check, which
read 333 ps of slew at five upper buffers of the scan enable tree against
the 320 ps limit. Their one root drove 17 of them spread over the die, so a
level of five buffers now stands between (``recovery-12``). That changed
the placement, and with it the tree, the hold cells and the worst setup
path's launching bank: 53,042 cells. The two changes after it answer the
two largest causes that the clock report and the cell classes showed there.

``recovery-14``'s flow was taken to a whole sign-off run on a clean
checkout: SIGNOFF PASS but for the record of release 1.0.1's figures, with
setup +81.1 ps and 46.8 mW. Its own clock report failed on one target: a
ring SRAM's gate stood 140.7 ps ahead of the clk_pkt register that launches
its enable (``u_packetizer.job_q[22]``), against the 80 ps limit. The runs
after it answer that, with the clock report of each routed design (own
extraction) as the judge:

.. list-table:: Worst clock report figure of the later trial runs (ps, slow corner, limit 80)
   :header-rows: 1

   * - Run
     - Gate enables
     - Within clk_core, both modes
     - Over the limit
   * - ``recovery-16``
     - 104.5
     - within
     - ring SRAM 7's gate
   * - ``recovery-17``
     - 94.6
     - within
     - ingress spill gate
   * - ``recovery-18``
     - 95.8
     - within
     - ingress spill gate
   * - ``recovery-19``
     - 95.9
     - 83.2
     - spill gate, and the ingress out registers behind their delayed gate
   * - ``recovery-20``
     - 95.8
     - within
     - ingress spill gate
   * - ``recovery-21``
     - 83.2
     - 80.8 in shift
     - ring SRAM 7's gate, a staging SRAM 40 ps early in shift
   * - ``recovery-22``
     - 99.0
     - within
     - ring SRAM 6's gate, fed two levels up on the estimate
   * - ``recovery-23``
     - 79.5
     - 84.2
     - context SRAM against ring SRAM 5
   * - ``recovery-25``
     - 56.3
     - 65.9
     - none

The estimate of the tree stage priced ring SRAM 6's clock wire, 130 um on
M6 and M7 under the non-default rule, 38 ps late where the routed wire came
out 28 ps early, so no aim at that stage held every gate and SRAM within
the limit. The ECO stage now reads the routed layout and delays the gates
that stand too far ahead (``recovery-24`` and ``recovery-25``). Pricing the
clock wires as M7 at the tree stage was also tried and changed nothing, as
the layout tool prices clock trunks by the layers that they will take.

The worst setup path of every run is the pick tree's first level, from a
program's EB headroom bits, behind the program's bank gate, through two
17-bit compares built as ripple chains of OA332 cells, into a group key.
Its slack depends on which program's bank lands furthest from the pick
tree and on its clock: +28 to +74 ps at routing in these runs, with the
sign-off reading about 12 ps more (``recovery-7``: +42.8 in the flow, +55.1
in sign-off; ``recovery-11``: +73.9 and +86.0). The release flow is that of
``recovery-25``. A clean checkout of its commit, 663ca27, built the same
layout to the byte, and the whole sign-off command on it (``recovery-26``)
gave SIGNOFF PASS: setup +57.9 ps at the slow corner in the functional
mode, hold +2.5 ps at the fast corner, TNS 0, 46.78 mW on the workload,
0.47% of IR drop, with the clock report's figures within their limits
(clk_core 67.5 ps, 64.2 ps across domains, 55.2 ps at gate enables).
The release run ``signoff-7`` on commit de13b40 rebuilt the same layout to
the byte and signed it off (runs/signoff-7.rst).

Not kept
--------

- The scan enable tree alone (``recovery-5``) gave a worse placement, with
  more hold buffers and setup at +22 ps; it paid only with the placer's
  trial buffers left out (``recovery-6``).
- Feeding early gate branches one tree level deeper (``recovery-7`` and
  ``recovery-9``): 100 to 200 cells fewer than buffering them, but 85 to 88
  ps of clk_core skew against the 80 ps limit.
- Setup repair aimed 25 ps past zero (``recovery-15``): the repairs moved
  the cells of the whole die, and setup came out 22 ps worse at routing,
  with 97 cells more.
- Clocking the ingress port registers one tree level early, to save the
  about 290 hold cells on the input ports, was judged and not tried: the
  port registers already stand within 5 ps of the clock's mean, and an
  earlier clock would move the same hold need to the paths that they launch
  inside the ingress, such as ``port_beat_q`` to ``beat_keep_q``, which kept
  1.3 ps of hold in the sign-off of ``recovery-7``.
- Delay buffers in front of the crossing gates at the tree stage
  (``recovery-19``): on the estimate they moved the wrong gates and put the
  ingress out registers 83 ps from the clock's earliest sink.
