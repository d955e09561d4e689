Both configurations laid out with the egress mend
=================================================

Run ``fresh-3`` lays the block and its derivative out from commit e143172,
the RTL of release 1.5 with the egress mend for slow streams after a
packetizer reset (commit c6de35f). The block was built by ``make signoff``
on a clean checkout and the derivative by ``make views CONFIG=tsmux_p64`` on
another, side by side. The floorplan started the block at 56.3% and the
derivative at 56.2%, with the core height cut to the die area goals.

Port budgets picked on a divided register
-----------------------------------------

After detailed routing the flow's functional mode read hold misses on every
input of clk_core, while scan shift did not::

    block       slow setup WNS 106.5, hold WNS -173.7 TNS -21311.4
                fast setup WNS 344.2, hold WNS -120.8 TNS -18071.3
    derivative  slow setup WNS  77.0, hold WNS -182.9 TNS -24983.5

Every path in the route stage's hold report starts at an input port. The
port budgets' reference register that the flow picked for clk_core was
``u_packetizer.u_writer.pid_q[3]`` in the block and, as the rebuild's log
names it on the same routed layout, ``u_packetizer.u_writer.fifo_q[1][114]``
in the derivative: a clk_pkt register that clk_core reaches only
through the divider gate. Its clock path in the report starts at a leaf
buffer of the clk_pkt tree, so the budget counted from 1.5 ps instead of
about 230 ps, and every input looked that much early. The ECO then
inserted 775 hold buffers in the block and 1,014 in the derivative.

The block's sign-off run passed 28 checks and failed the record check::

    fail excepted_endpoints: 1498, recorded as 1504 (within 0.02)
    fail setup_slack_ns: 0.041158, recorded as 0.092071 (within 0.025)
    fail wire_length_um: 5.5371e+05, recorded as 5.6576e+05 (within 1.13e+04)

Its worst setup path ran from ``ing_tkeep[4]`` to
``u_ingress.port_beat_q[13]`` through five delay cells (510 ps at the slow
corner), and the command read +164 ps of hold on that path at the fast
corner: sign-off, which picks among clk_core's own registers
(``u_scheduler.g_program[8].state_q[59]``), found the inputs over-repaired.
Other input paths read from +60 ps of setup, where release 1.5's first
layout read over +420 ps. The run was stopped in its own checks.

Commit 2b3941e makes the flow check each budget's pick: a register that
does not show an arrival of the budget's own clock is replaced by that
clock's register nearest the mean at both corners. On the block's routed
layout it took ``u_scheduler.g_program[5].state_q[47]``, and the inputs'
worst hold at the fast corner before the ECO read +12.7 ps.

Rebuilt
-------

Both configurations were rebuilt from the clock tree stage with that
check. The ECO inserted 143 hold buffers in the block and 346 in the
derivative, and the flow's final timing read::

    block       slow setup WNS 100.4, hold WNS 29.3; fast hold WNS 8.2
    derivative  slow setup WNS  77.0, hold WNS 31.5; fast hold WNS 8.1

Partial sign-off runs with ``--record`` (``build/so-record-tsmux`` and
``build/so-record-tsmux_p64``) judged bench, size, placement, routing,
power, ir, slack, electrical, clocks, sdc, constrained, exceptions and
structure on these layouts, all passed, and renewed runs/signoff.csv
(commit 2b9695f)::

    tsmux:     setup_slack_ns=0.11815  hold_slack_ns=0.006132 die_area_um2=43582 power_mw=46.74  synth_cells=49375
    tsmux_p64: setup_slack_ns=0.090569 hold_slack_ns=0.005306 die_area_um2=46063 power_mw=48.931 synth_cells=56893

The release runs ``signoff-20`` and ``signoff-21`` rebuilt both layouts on
clean checkouts of that commit.
