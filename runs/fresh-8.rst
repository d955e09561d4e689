Both configurations laid out at major revision 5
================================================

Run ``fresh-8`` lays the block and its derivative out from the RTL of
major revision 5 (commit d015c85, runs/late-2.rst). Each layout was built
by ``make views`` and judged by a partial sign-off run (size, placement,
macros, grid, routing, power, ir, slack, electrical, clocks, sdc,
constrained, exceptions, structure, corners, parasitics and goals), then by
``make clock-report`` and, for the first layouts, ``make checks``. The goals
check fails in every partial run, because the bench's egress figure comes
only from the bench, which these runs leave out. Three layouts of the block
were made and two of the derivative.

First layouts
-------------

With the core margin of three rows (commit 9db8625) both floorplans start
inside the utilization band, and every check of the partial runs other than
goals passed: block setup +91.5 ps and hold +6.1 ps, derivative +62.3 ps
and +5.7 ps. The block's clock report failed on the shift tree::

    clock report: over the limit: shift slow skew clk_core 84.6 ps (limit 80) at u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ingress.out_q[71]$_DFF_P_/CLK
    FAIL  clock report: 1 of 60 figures over their limits, 60 figures judged, ...

The ingress output gate takes its enable from clk_pkt registers of the
packetizer. The clock tree stage moved two of them, job_q[23] and
ring_rd_valid_q, one level up to bring them within 70 ps of the gate, but
left the third, job_q[21], on its leaf, 95.6 ps after the gate. The ECO
then put a buffer in front of the gate for job_q[21], which put the gate's
registers about 20 ps later, up to 288 ps, while the two moved launchers
stood at 200 ps, before every clk_core register (209.7 ps in the ECO's own
timing). In func the same tree spread 77.1 ps.

A first try took the root buffer of the gate's branch out in the ECO, so
that the gate drove the branch's three second-level buffers itself. The
ICGx2 then drove their long wires in 60 ps instead of the root's 25 ps,
the gate's registers came 40 ps later instead of earlier, and setup fell to
+56.0 ps. It was dropped without a layout.

Commit 34968ec undoes the launcher moves of a gate that keeps a late
launcher, since the ECO's buffer in front of such a gate brings every
launcher within reach. The derivative moved no launcher, and its layout came
out the same to the byte. The block's second layout passed the clock report
(shift skew 77.3 ps, clock gate enables up to 71.2 ps), but sign-off read
hold +4.8 ps at the scan input u_pcr.dividend_q[44]/SI, where the ECO's
timing read +8.1 ps, under the 5 ps of room that a metal-only change needs.
Commit 709ed25 raises the ECO's hold margin from 8 to 10 ps, and both
configurations were laid out again from the ECO.

Final layouts
-------------

.. list-table:: Layouts of fresh-7 (release 1.7) and fresh-8
   :header-rows: 1

   * - Figure
     - Block, fresh-7
     - Block, fresh-8
     - Derivative, fresh-7
     - Derivative, fresh-8
   * - Setup slack, func, slow (ps)
     - +87.3
     - +97.4
     - +90.6
     - +62.3
   * - Hold slack, fast (ps)
     - +6.4
     - +7.6
     - +6.1
     - +8.7
   * - Core (um)
     - 206.712 x 206.550
     - 207.252 x 207.090
     - 212.598 x 212.490
     - 213.138 x 213.030
   * - Die (um2)
     - 43,594
     - 43,594
     - 46,098
     - 46,098
   * - Starting utilization
     - 56.49%
     - 56.43%
     - 56.38%
     - 56.37%
   * - Power (mW)
     - 46.79
     - 47.08
     - 49.01
     - 48.99
   * - Static IR drop, VDD
     - 0.52%
     - 0.48%
     - 0.49%
     - 0.50%
   * - Synthesized cells
     - 50,554
     - 51,144
     - 57,895
     - 58,790
   * - clk_core skew, shift, slow (ps)
     - not kept
     - 77.5
     - 75.2
     - 75.7

Every check of both partial runs other than goals passed, and so did both
clock reports::

    PASS  clock report: 60 figures judged, cross-domain register skew up to 54.4 ps, clock gate enables up to 71.0 ps, SRAM clock pins up to 23.3 ps from their registers, all within their limits
    PASS  clock report: 60 figures judged, cross-domain register skew up to 41.2 ps, clock gate enables up to 65.2 ps, SRAM clock pins up to 43.3 ps from their registers, all within their limits

The block's shift and func skew of 77.5 ps is the clk_core tree's own, from
the pick tree's group keys at 210.6 ps to the ingress output gate's
registers at 288.1 ps. It is within the 80 ps limit and above the 75 ps
that the design review (R21) keeps for a metal-only change, and so is the
derivative's 75.7 ps. The derivative's setup slack fell from +90.6 to
+62.3 ps with the mend's netlist and stays above the flow's aim of +50 ps.

Layout hashes (sha256)::

    block       final.def d2327dfcd593c5033efde527271087134c4f0f305286658645d39b3751654e69
                final.gds 5e36dd22f5d65de67fe411785f5f3c73a73b6cc3bed7a3c3415808f9a83882c2
    derivative  final.def dd1c66371e54cd45cdf8fcd334fe42988e0bbdcaf5c836d85dca80b5438671a3
                final.gds 7dc677966def27dfa366746e12349fd753367f14a498beff6fc355fc6487ad82

Not run here
------------

The own checks ran on the first layouts only: on the block every check but
the clock report passed once the mutant proofs followed the scheduler's new
line numbers (commit be4962e), and on the derivative all 13 passed. The
whole sign-off of each final layout, with its own checks and records, is
recorded in the sign-off records of release 1.8.
