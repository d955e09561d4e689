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
