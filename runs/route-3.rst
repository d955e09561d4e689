Repairs traced to their causes
==============================

The layout of ``signoff-4`` held 60,514 placed cells against 48,377
synthesized. Run ``route-3`` counted the added cells by class on the routed
database (``make cell-classes``, scripts/count_cell_classes.tcl), read the
paths of every class of more than 1,000 cells, and fixed the causes one at a
time on copies of the flow (experiments ``exp1`` to ``exp10``, each from
placement to the final views in about four minutes). Each experiment that
decided something was then timed by the sign-off command alone
(``signoff run --only slack,power``), so the slack and power below are the
command's own figures, on its own extraction and the workload's activity.
Cell counts leave out the 13 SRAMs, fill, decap and tap cells.

Hold buffers are counted by the end that they pad: a scan input, an SRAM
pin, or a register, named by the clock or input port that launches the
worst hold path through the buffer at the fast corner.

.. list-table:: Cells by class before and after
   :header-rows: 1

   * - Class
     - signoff-4
     - route-3 final
   * - Synthesized cells left
     - 48,069
     - 47,748
   * - Hold, scan inputs
     - 4,117
     - 665
   * - Hold, input ports to clk_core registers
     - 2,158
     - 732
   * - Hold, SRAM inputs (context, staging, ring)
     - 556
     - 956
   * - Hold, other register paths
     - 210
     - 427
   * - Setup repair (buffers, rebuilt cones, register copies)
     - 3,065
     - 3,257
   * - Scan enable tree
     - 894
     - 904
   * - Clock trees (clk_core, clk_pkt, clk_eg, clk_stc)
     - 944
     - 1,137
   * - Port buffers
     - 374
     - 359
   * - Slew and capacitance repair
     - 108
     - 120
   * - Scan chain ends (output gates and buffers)
     - 32
     - 32
   * - Placed cells
     - 60,514
     - 56,324

Input port hold
---------------

At global route the hold repair found a -198 ps miss at 195 ends and added
3,318 buffers, where the clock tree stage had left hold met. The stage lifts
the test ports' case analysis for the limit repair and then read both SDCs
again. The port budgets count from the mean clock arrival, which the SDC
helper resolves to one register's clock pin when the file is read, and with
``test_mode`` still free clk_core reached the divided trees, so it picked a
clk_eg register. Its clk_core latency is zero, and every input then looked
150 ps early at the fast corner::

    0.00    0.00 ^ clkbuf_leaf_19__018550_/Y (BUFx12_ASAP7_75t_SL)
    3.37    3.37 ^ u_egress.capture_q[137]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.00    3.37 v input external delay
   ...
 -137.01   slack (VIOLATED)

The sign-off run, which reads the SDC once, met the same paths by up to
185 ps. The stages now set the case analysis again from the SDC's
``set_case_analysis`` lines instead of reading the files anew (commit
8f4da4e). The remaining 732 buffers on input paths pad ``ing_*`` and
``div_sync`` registers whose clock arrives after the mean arrival that the
budgets count from, against a minimum input delay of 0 at the mean.

Scan inputs
-----------

The chains were stitched by place after the first global placement, before
the trees existed. 10,830 of the 16,942 links joined flops on different clock
leaves, and only those links took hold buffers: 4,117 on the scan inputs,
against none on links within one leaf. The clock tree stage now restitches
the chains once the tree is built (flow/scan_order.tcl, commit dfd9fa1). The
fifteen clk_core chains are ordered as one pool, leaf by leaf and nearest
first, and cut again at their old lengths, so chain lengths, lockups, ports
and the shift check stay as they were. Ordering each chain alone left 1,755
links between leaves and 1,049 buffers; the pool leaves 757 links.

SRAM inputs
-----------

The SRAMs ask 50 ps of hold at every corner, and a scan flop's clock to
output is 37 ps at the fast corner, so most SRAM inputs need one or two
buffers. The SDCs now derate the SRAM setup and hold checks by 10%, as they
already derated the SRAM delays, because the typical-only views' check
values are as uncertain as their delays (commit 6a8bf61). That raised the
hold to 55 ps and the SRAM class from about 660 to 956 cells. Clocking the
SRAMs ahead of their registers was tried and not kept: a lead of 30 ps
(``exp6``) saved about 600 cells but, by the flow's own report, put
clk_core's skew at 80.9 ps and the skew of the clk_core to clk_pkt pairs
through the ring SRAMs at 76 ps, and 20 ps (``exp7``) saved about 300 with
60 ps on those pairs. The skew budget
of the crossings is worth more than the buffers. runs/sram_margin.rst gives
the margin that the SRAM paths keep at each corner.

Hold margins and crosstalk
--------------------------

Leaving out the hold repair of the clock tree stage (``exp5``), so that all
hold was repaired once on global routes, saved 12 cells, within the spread
between runs, and was not kept. The flow does not turn on the layout tool's
crosstalk model, so no repair buffers against crosstalk.

Clock trees
-----------

With the derated SDCs the placement moved a little, and the tree builder
then built 1,505 clk_core buffers eight levels deep on the first rebuild,
against 765 six levels deep before. Its report showed that
the bound of 20 ps on skew was below the 35 to 37 ps that it keeps back for
routing, and named about 45 ps as a bound that leaves room. At 45 ps it
built 1,001 buffers with 36.4 ps of skew (``exp10``), where explicit sink
clusters of 20 and 30 (``exp8``, ``exp9``) built 1,122 and 1,498. The bound
is now 45 ps (commit 396665f). The tree serves 17,013 sinks at 800 MHz, and
keeps the clk_core skew and every crossing within the 80 ps of the
specification with the trunk and gate balancing of the stage.

Setup repair and the scan enable tree
-------------------------------------

Setup repair adds about 3,200 cells, most of them at placement. A third sit
on a few wide nets: 311 on the 48 ``fetch_select_q`` bits, each of which
enables a program's state bank across the scheduler, 275 on the ingress
output register, whose 128 bits go to all eight ring SRAMs along the 206 um
north row, and 91 in the packet writer. The rest are spread over some 1,500
nets of the 800 MHz paths, none with more than 20. These follow from the
data flow of the floorplan and the frozen RTL, and stay. The scan enable
tree (904 buffers) drives the scan enable of 16,942 flops and the test
enable of 184 clock gates.

Per change
----------

Each row adds one change to the row above it. Placed cells are counted on
the routed database; slack and power are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed cells
     - Hold buffers
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Power (mW)
   * - signoff-4
     - none
     - 60,514
     - 7,041
     - +3.7
     - +5.0
     - 67.45
   * - exp2
     - case analysis set again, not reread
     - 59,171
     - 5,698
     - +62.9
     - +6.2
     - 67.30
   * - exp1
     - chains restitched by leaf, one chain at a time
     - 55,978
     - 2,549
     - +55.3
     - +6.9
     - 67.28
   * - exp3
     - SRAM checks derated by 10%
     - 56,213
     - 2,715
     - +82.6
     - +6.6
     - 67.28
   * - exp4
     - clk_core chains ordered as one pool
     - 55,479
     - 2,086
     - +57.7
     - +8.0
     - 67.30
   * - exp10
     - rebuilt from synthesis, tree skew bound 45 ps
     - 56,324
     - 2,780
     - +57.8
     - +7.5
     - 67.42

Runs ``exp1`` to ``exp4`` start from the placement of ``signoff-4``; ``exp10``
is the flow as committed, rebuilt from synthesis, whose placement the
derated SDCs changed. The worst setup path of ``signoff-4`` was the
``div_sync`` input, which had carried hold buffers of the first fault, so
setup gained about 55 ps with it. Power hardly moves, since the SRAMs' own
55.6 mW are most of it.

Still above the specification's estimate of about 50,000 placed cells are
6,300 cells: setup repair, the scan enable tree, the clock trees and about
2,800 hold buffers, listed with their reasons in the specification, section
Size.
