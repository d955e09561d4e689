Both configurations laid out with the smaller count of open dues
================================================================

Run ``fresh-5`` lays the block and its derivative out from commit 6d83fa6.
Its egress reports the same count of open dues as commit 72081a0 (run
``fresh-4``) in every cycle, but keeps each stream's waiting and queued
dues as a five-bit count instead of adding the bits of 18 stages. In
fresh-4 the count added about 1,200 cells, and with the core cut to the die
goal the block started at 56.62%, outside the 56% within 0.5% that ``make
floorplan-check`` holds, so ``make ci`` failed. Each configuration was
built by ``make views`` on a clean checkout, side by side (10 minutes), and
judged by a partial sign-off run with ``--record`` (bench, size,
placement, routing, power, ir, slack, electrical, clocks, sdc, constrained,
exceptions and structure) in ``build/so-record`` of each checkout.

Results
-------

``make floorplan-check`` of the block on commit 6d83fa6::

    PASS  starting utilization 56.33% (24051 um2 of synthesized cells and macros in a 207.252 x 206.010 um core)

The flow's final timing read::

    block       slow setup WNS 65.7, hold WNS 31.7; fast hold WNS 8.1
    derivative  slow setup WNS 71.1, hold WNS 30.3; fast hold WNS 8.1

Every check of both partial runs passed. Their figures, written to
runs/signoff.csv (commit 0cf9f57)::

    tsmux:     setup_slack_ns=0.078727 hold_slack_ns=0.006366 die_area_um2=43593 power_mw=46.706 synth_cells=49539
    tsmux_p64: setup_slack_ns=0.087323 hold_slack_ns=0.006335 die_area_um2=46074 power_mw=48.778 synth_cells=56745

.. list-table:: Layouts of fresh-4 and fresh-5
   :header-rows: 1

   * - Figure
     - Block, fresh-4
     - Block, fresh-5
     - Derivative, fresh-4
     - Derivative, fresh-5
   * - Setup slack, func, slow (ps)
     - +90.3
     - +78.7
     - +58.0
     - +87.3
   * - Hold slack, fast (ps)
     - +6.4
     - +6.4
     - +5.6
     - +6.3
   * - Die (um2)
     - 43,592
     - 43,593
     - 46,097
     - 46,074
   * - Power (mW)
     - 47.01
     - 46.71
     - 49.10
     - 48.78
   * - Static IR drop, VDD
     - 0.50%
     - 0.50%
     - 0.48%
     - 0.52%
   * - Synthesized cells (sign-off count)
     - 51,813
     - 49,539
     - 57,742
     - 56,745
   * - Placed cells besides spares (runs/cell_classes.csv)
     - 55,919
     - 53,606
     - 63,267
     - 61,985
   * - Setup repair cells
     - 2,320
     - 758
     - 1,972
     - 1,673

Layout hashes (SHA-256)::

    block       final.def bf7b5209d91623f0...  final.gds 57140c4a740aa7cf...
    derivative  final.def 8b012b1428ff6895...  final.gds ab80de586d4ac6e3...

What was not run
----------------

No whole ``make signoff`` was run on these layouts by this run: lock,
design, coverage, mutants, gate-level simulation, equivalence, RTL,
crossings, macros, grid, DRC, LVS, corners and parasitics were left to the
release runs. In the partial runs the three corners' SPEF files are the
same file (SHA-256 ef191bd4dd81becc... in the block), so their corners
differ only through their Liberty views.
