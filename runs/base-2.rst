ECO-ready base, whole sign-off runs
===================================

Runs ``base-2`` to ``base-4`` take the base of runs ``base-1`` to whole
sign-off runs. Each layout was built with ``make views`` at 6 threads in a
working tree with an empty build folder, and a second build of the same
commit in another working tree gave the same routed DEF and GDS to the
byte.

Port budgets read after the parasitics (base-2)
-----------------------------------------------

The derivative's hold miss of ``base-1`` at ``scan_in[8]`` came from the
flow's own timer, not from the path. Each port budget counts from the
register whose clock arrives nearest the mean, and the constraints pick it
when they are read, which every stage did before it read its parasitics.
On clock arrivals without wires the pick was
``g_program[24].state_q[101]``, 9.4 ps after the fast corner's mean, and
the flow read the port's hold at +10.6 ps against sign-off's -1.0 ps. Once
the parasitics are read, each mode's budget lines now run again, the pick
becomes ``g_program[36].state_q[76]`` (early arrival 135.6 ps, sign-off's
own pick 135.3 ps), the flow reads the port at +1.6 ps, and the ECO repairs
it with the other short ends.

Run ``base-2`` is commit 3b7a490 for both configurations.

.. list-table:: Run ``base-2``, sign-off figures
   :header-rows: 1

   * - Figure
     - Block
     - Derivative
   * - Sign-off
     - PASS, whole run with its record
     - FAIL on the electrical check, whole run with its record
   * - Setup, slow, functional (ps)
     - +60.6
     - +79.7
   * - Hold, fast, both modes (ps)
     - +6.1
     - +6.8
   * - Clock report, largest figure (ps)
     - 82.1, shift skew of clk_core, **over the 80 ps limit**
     - 73.4, shift skew of clk_core
   * - Cells added by the ECO, two rounds
     - 439 and 3
     - 517 (and 61 resized) and 18
   * - Routed DEF, sha256
     - c02ebafd649d
     - dac776a20c29

Two faults remained, one in each configuration.

- **Launchers clocked too early (block).** The tree stage feeds a crossing
  gate's enable launcher from its leaf's input net once it stands more
  than 90 ps after the gate (runs/margins.rst). With the revision field's
  netlist, the block's ``u_packetizer.job_q[21]`` and ``job_q[22]`` stood
  90.6 and 94.2 ps after the ingress output gate and moved so. One level up
  is about 45 ps, and it put them 13 ps before every other register of
  clk_pkt at sign-off::

      shift slow skew clk_core 82.1 u_packetizer.job_q[22]$_DFFE_PP_/CLK to u_ingress.spill_q[17]$_DFF_P_/CLK
      func slow crossing_registers clk_pkt clk_core 76.2 ...
      func slow crossing_registers clk_core clk_pkt 76.0 ...

- **Scan enable slew (derivative).** The scan enable tree is kept from the
  repairs, so the ECO's design repair left 13 enable pins of one leaf over
  the slew limit in both rounds, and the sign-off electrical check failed
  nine of them::

      fail slew/func/SS: 9 pins over; worst u_scheduler.g_program[16].state_q[49]$_SDFF_PP0_/SE 0.3249 ns (at most 0.32)

Fixes (base-3 and base-4)
-------------------------

- A launcher now moves only where it stays no earlier than the other
  registers of its clock and ends at most 70 ps after its gate, one level
  up or on one of the 12 nearest leaves of its clock within 40 um. Else it
  stays on its leaf, and the ECO's buffer in front of the gate takes the
  lead. In the block neither launcher found such a net and both stayed; the
  derivative moves none and its tree is unchanged.
- The ECO reads the slew violators, and a leaf of the scan enable tree that
  drives one gets two buffers of its own cell, each at the centre of half of
  its loads.

Run ``base-3`` tried the launcher rule on the block in a working tree of
3b7a490, with a first form that took the first leaf under 90 ps (it moved
``job_q[21]`` by 0.9 ps, to no purpose, which the committed rule avoids).
The flow ran from the tree stage to GDS, and sign-off extracted the
parasitics (``--only parasitics``) for the clock report. Run ``base-4`` is
the committed rules: the block at commit fbcb748 and the derivative at
525ad09, whose change does not touch the block (its DEF and GDS are those
of fbcb748).

.. list-table:: Before and after (ps)
   :header-rows: 1

   * - Figure
     - Block, base-2
     - Block, base-3
     - Block, base-4
     - Derivative, base-2
     - Derivative, base-4
   * - Clock report, largest figure
     - 82.1
     - 58.6
     - 60.2
     - 73.4
     - 73.5
   * - Clock gate enables
     - 59.5
     - 57.8
     - 60.2
     - 59.3
     - 59.3
   * - Setup, flow's final timing
     - +45.6
     - +85.8
     - +62.7
     - +67.9
     - +68.0
   * - Hold, flow's final timing
     - +8.1
     - +8.2
     - +8.3
     - +8.1
     - +8.1
   * - Scan enable pins over the slew limit, ECO round 2
     - 0
     - 0
     - 0
     - 13
     - 0

Sign-off of base-4
------------------

The block's whole sign-off run on base-4 passed with its record: setup
+72.2 ps at the slow corner, hold +6.4 ps at the fast corner in both modes,
46.76 mW on the workload. The derivative's layout was judged by the
electrical, slack, clock, power, size, routing and placement checks with
their record (``--only``): all passed, with setup +79.7 ps and hold +6.7 ps.
Its bench, coverage and mutant checks, which the layout does not touch,
passed in the whole run of base-2. The clock report's largest figure is
60.2 ps in the block (a clock gate enable) and 73.5 ps in the derivative
(the shift skew of clk_core), both within the 75 ps aim.

The project's own checks and their known-bad cases were run on both
layouts. In the block all 13 checks and all 12 cases passed once the log
check listed the routing step's new GRT-1279. In the derivative the log
check first failed on DRT-9919 in ``route.log`` and RSZ-9430 in ``eco.log``,
which the list now holds, and the mutant proofs and their case could not
run, because the working tree held the placed design without the
synthesized stages; every other check and case passed. The spare check's
known-bad case had stopped on its own error before it reached the layout
(it created revision ties that the layout already holds) and now moves the
alternate tie of bit 0 instead, and the check now fails on a power table
that does not parse. The worst-path notes were written anew for both
configurations, since the paths and their figures moved.

.. list-table:: Routed layouts of base-4 and of release 1.3, each build
   :header-rows: 1

   * - Configuration
     - Build
     - Commit
     - Start
   * - Block
     - working tree
     - fbcb748
     - from the tree stage, on a placement built empty at 3b7a490
   * - Block
     - second checkout
     - fbcb748
     - empty build folder
   * - Block
     - second checkout
     - 525ad09
     - from the ECO stage of the build above
   * - Block
     - release checkout (``signoff-13``)
     - 243afc4
     - empty build folder
   * - Derivative
     - working tree
     - 3b7a490 with the ECO change of 525ad09
     - from the ECO stage
   * - Derivative
     - second checkout
     - 525ad09
     - empty build folder
   * - Derivative
     - release checkout (``signoff-12``)
     - 243afc4
     - empty build folder

Every build of a configuration gave the same files::

    block       final.def  24775e09fe57812b26b724b5ee883869bf0863ade70e169be5a672469efbe5bc
    block       final.gds  00877073e2bf1d6bf57d5c28f4b3abcb7c1232fcd0733dd35727654d44453dbf
    derivative  final.def  b0e4049876c47a10a2702cf3f5ff527d09d4c5bb66dcfbe5ceb94d4cc22350da
    derivative  final.gds  236e86ebaea95e1ac3f3c896622fff518d50a070c543df5c0a0db6a4a00980f9

Run ``base-2`` was built twice in the same way at 3b7a490, with DEF
c02ebafd649d and GDS 084683f0345f (block) and DEF dac776a20c29 and GDS
4733cc65d8b8 (derivative) both times.
