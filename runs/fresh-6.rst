Both configurations laid out with owed packets
==============================================

Run ``fresh-6`` lays the block and its derivative out from the RTL of
commit 0042923, whose egress counts the jobs whose packets are still to
come and the packets that each stream owes after a reset (runs/owed-1.rst).
Each configuration was built by ``make views`` on a clean checkout, the
block at commit 0042923 and the derivative at f4efabc, which adds only
documents, and judged by a partial sign-off run with ``--record`` (bench,
size, placement, routing, power, ir, slack, electrical, clocks, sdc,
constrained, exceptions and structure) in ``build/so-record`` of each
checkout. ``make cell-classes`` and ``make image`` ran on the same builds.

Results
-------

``make check-utilization`` on commit 0042923::

    PASS  starting utilization 56.46% (24098 um2 in 42684 um2)   block
    PASS  starting utilization 56.39% (25453 um2 in 45140 um2)   derivative

Every check of both partial runs passed::

    SIGNOFF PARTIAL tsmux (not signed off): 13 passed; not applicable: record; ...
    SIGNOFF PARTIAL tsmux_p64 (not signed off): 13 passed; not applicable: record; ...

.. list-table:: Layouts of fresh-5 and fresh-6
   :header-rows: 1

   * - Figure
     - Block, fresh-5
     - Block, fresh-6
     - Derivative, fresh-5
     - Derivative, fresh-6
   * - Setup slack, func, slow (ps)
     - +78.7
     - +118.3
     - +87.3
     - +60.4
   * - Hold slack, fast (ps)
     - +6.4
     - +6.2
     - +6.3
     - +4.6
   * - Die (um2)
     - 43,593
     - 43,582
     - 46,074
     - 46,062
   * - Power (mW)
     - 46.71
     - 46.71
     - 48.78
     - 48.93
   * - Static IR drop
     - 0.50%
     - 0.67%
     - 0.52%
     - 0.71%
   * - Synthesized cells
     - 49,539
     - 50,039
     - 56,745
     - 57,637
   * - Placed cells besides spares
     - 53,606
     - 55,011
     - 61,985
     - 62,924

The derivative's hold slack at the fast corner, +4.6 ps, is below the 5 ps
of room that the flow aims to keep, and the static IR drop rose in both
configurations; neither was looked into in this run. The SPEF of the three
corners is one file in each partial run. runs/worst_paths.rst and
runs/tsmux_p64/worst_paths.rst, with their notes, are renewed from these
runs' folders.
