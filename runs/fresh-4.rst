Both configurations laid out with the open due count
====================================================

Run ``fresh-4`` lays the block and its derivative out from commit fd2f1d5,
whose RTL is that of commit 72081a0: the egress reports how many dues of
each stream are open, and staging keeps a packet only while its stream has
more open dues than staged packets. Each configuration was built by ``make
views`` on a clean checkout, side by side, and judged by a partial sign-off
run with ``--record`` (bench, size, placement, routing, power, ir, slack,
electrical, clocks, sdc, constrained, exceptions and structure) in
``build/so-record`` of each checkout.

Two earlier forms of the mend were laid out the same way and dropped before
their records were used: the first kept a waiting packet only for a due
that had fallen (commit fa18c3e), the second counted three open dues before
a packet could wait for a full buffer (commit cbe7dae, stopped after
placement). runs/bench-1.6.rst gives the bench results that replaced them.

Results
-------

The flow's final timing read::

    block       slow setup WNS 70.3, hold WNS 38.0; fast hold WNS 8.1
    derivative  slow setup WNS 44.2, hold WNS 38.6; fast hold WNS 8.1

The partial runs' figures, written to runs/signoff.csv (commit 7fa6531)::

    tsmux:     setup_slack_ns=0.090298 hold_slack_ns=0.006369 die_area_um2=43592 power_mw=47.014 synth_cells=51813
    tsmux_p64: setup_slack_ns=0.058008 hold_slack_ns=0.005644 die_area_um2=46097 power_mw=49.101 synth_cells=57742

.. list-table:: Layouts of release 1.5 (signoff-20, signoff-21) and of fresh-4
   :header-rows: 1

   * - Figure
     - Block, 1.5
     - Block, fresh-4
     - Derivative, 1.5
     - Derivative, fresh-4
   * - Setup slack, func, slow (ps)
     - +118.1
     - +90.3
     - +90.6
     - +58.0
   * - Hold slack, fast (ps)
     - +6.1
     - +6.4
     - +5.3
     - +5.6
   * - Die (um2)
     - 43,582
     - 43,592
     - 46,063
     - 46,097
   * - Power (mW)
     - 46.74
     - 47.01
     - 48.93
     - 49.10
   * - Static IR drop, VDD
     - 0.50%
     - 0.50%
     - 0.50%
     - 0.48%
   * - Synthesized cells (sign-off count)
     - 49,375
     - 51,813
     - 56,893
     - 57,742
   * - Placed cells besides spares (runs/cell_classes.csv)
     - 53,773
     - 55,919
     - 62,275
     - 63,267

The count of open dues, up to three for each of 16 streams over 21 stages,
adds about 1,200 cells to the synthesized block. The derivative's worst
setup path runs from the ingress output register into the configuration's
rate word, with its launch clock 72.9 ps behind the capture clock through
the ingress output gate. Its 58.0 ps keeps the sign-off bar of 0 but not
the +50 ps that the layouts of release 1.5 kept. The derivative has 1,207
spare cells against 1,224 in the block.

Layout hashes::

    block       final.def 013d1e6ee72ae6b7...  final.gds 1df006ed71edf5d0...
    derivative  final.def 8ab74fb48f6ab150...  final.gds c6d72dd85be91717...

What was not run
----------------

The partial runs' bench checks ran the bench of commit fd2f1d5, before the
bench's leftover allowance and its model's major revision 3, and failed six
runs each (pcr, resets, reset_sweep, full_load, review_config, protocol);
the bench on the final RTL is recorded in runs/bench-1.6.rst. No whole
``make signoff`` was run on these layouts: lock, design, coverage, mutants,
gate-level simulation, equivalence, RTL, crossings, macros, grid, DRC, LVS,
corners and parasitics were not judged, nor the project's own checks and
check cases. The worst-path notes were renewed from these runs' folders
(commits 7f4583a and 4ce59c1); the path reports passed with them there (68
paths in the block, 72 in the derivative, every session within 0.5 ps of
sign-off), but ``make records`` was not run.
