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
