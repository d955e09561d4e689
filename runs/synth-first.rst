First synthesis and the program count
=====================================

The whole RTL was synthesized at the slow corner with registers kept, first
with 64 programs and then with 48, to set ``NUM_PROGRAMS`` so that the block
comes nearest to 50,000 placed cells.

.. list-table::
   :header-rows: 1

   * - Programs
     - Cells
     - Registers
     - Standard-cell area (um2)
     - Worst slack, ideal clocks (ps)
   * - 64
     - 61,285
     - 19,890
     - 10,093
     - -373
   * - 48
     - 48,713
     - 17,037
     - 8,307
     - -398

The scheduler holds most of the registers (7,360 of program state and 1,536
of leak remainders at 64 programs), so the count falls by about 790 cells a
program. Placement adds clock and repair buffers on top, so 48 programs, the
lowest accepted setting, comes nearest to 50,000 placed cells and is the
default. The negative slack at this stage is by ideal clocks and fan-out
wires before any repair, and was not used to judge the RTL.
