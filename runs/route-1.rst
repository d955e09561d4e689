First routed layout and whole sign-off
======================================

Run ``route-1`` took the netlist of commit 5d2571c through the clock trees,
routing, the ECO stage and the hand-off views, and ``signoff-1`` ran every
check of the sign-off command on it (commit f8c15d8, 1,574 s).

The layout itself was clean: global routing ended with no overflow, the
router left no violation, and the sign-off command's own extraction gave
+7.0 ps of setup slack at the slow corner and +5.5 ps of hold at the fast
one. DRC, LVS, grid, macros, routing, placement, crossings, coverage, slack,
clocks and the constraint checks passed. The M7 straps under the M9 mesh had
cleared the 1,209 V6 spacing and 122 M7 width markers of an earlier trial.

Gate-level simulation failed every run on the routed netlist, though it
passed on the synthesized one, and the equivalence and RTL checks reported
the same fault::

    fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
         1024 checks failed
    fail macros: 5 of 1677 macro inputs differ from the synthesised netlist:
         u_ring.gen_ram[7].u_ram.u_macro/clk, u_ring.gen_ram[6].u_ram.u_macro/clk, ...

The clock tree stage takes the SRAM clock pins off the tree and hangs each
on a buffer fed from the nearest leaf of its clock. Five ring SRAMs had been
hung on leaves behind a register group's clock gate, so they were clocked
only when that group was written. The stage now passes over any leaf behind
a gate other than a divider gate. The same run showed three smaller faults,
each fixed for the next run:

- the divider counter on the early tap put clk_core's register skew at
  231.7 ps (limit 80), and it now hangs on the trunk;
- 15 scan outputs met their gating AND cell with no buffer, and each now has
  a buffer of its own;
- two exceptions on ``scan_out[15]`` matched no path once scan_en gated the
  port, and were removed.

The mutation check caught 22 of 30 mutants over all modules (bar 26), and
the survivors went to the bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
   * - Setup slack, slow corner, sign-off extraction
     - +7.0 ps
   * - Hold slack, fast corner
     - +5.5 ps
   * - Global routing overflow
     - 0
   * - Router violations
     - 0
   * - Core area
     - 42,641 um2 (206.4 x 206.6 um)
   * - Standard-cell area
     - 10,758 um2
   * - Wire length
     - 517,070 um

IR drop and power were not measured, since the workload run failed on the
routed netlist.
