Bench of release 1.2.1
======================

Run ``function-1.2.1`` is the sign-off command's lock, design, bench,
coverage and mutant checks (``--only lock,design,bench,mutants,coverage``)
on the working tree of the release 1.2.1 candidate, once for each
configuration. Only the bench changed from release 1.2, so no layout was
rebuilt for it.

Cause and fix
-------------

At 64 programs the ``protocol`` run expected 12 ingress errors, two of them
from data segments that it sends only below 59 programs (design review
R17). The run now counts one error for each protocol error that it sends.

With that run passing, the derivative's mutant check ran for the first time
on its own draw, and two mutants survived that the block's draw does not
hold:

.. list-table::
   :header-rows: 1

   * - Mutant (derivative's draw)
     - Change
     - Why the bench missed it
     - Test that now fails it
   * - 98
     - program 9's state bank enabled whenever it is selected
     - the wrong headroom lasts one frame of the sweep, and at 64 programs
       no due of stream 9 fell in it
     - ``review_config``: a second pass of the sweep trials, two streams a
       pass at one due a sweep
   * - 24
     - program 57's credit count read without its sign in the lookup
     - no segment reached program 57 while the sender's count was below
       zero
     - ``protocol``: three segments without a credit into the full ring of
       every program from 32 up, and of program 24

Scratch copies of the RTL with either change, built as the sign-off bench
builds, fail the new runs (``pass 0, trial 45: program 9 sent 2 packets``;
``ingress error count rose by 95 for 96 segments into full rings``). The
expected count of ``protocol`` is seen to fail too: a copy of the bench
that leaves one out-of-range segment unsent fails at 48 programs (``ingress
error count rose by 13 for 14 protocol errors``), and one that sends an
extra protocol error fails at 64 (``rose by 14 for 12``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Block (48 programs)
     - Derivative (64 programs)
   * - Bench, 12 runs
     - 12 pass
     - 12 pass
   * - Lines covered
     - 99.3% (1,247 of 1,256)
     - 99.1% (1,245 of 1,256)
   * - Branches covered
     - 98.8% (578 of 585)
     - 98.6% (576 of 584)
   * - Mutants caught, all modules
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Mutants caught, control logic
     - 95% (19 of 20)
     - 95% (19 of 20)
   * - Survivors
     - 15, 106
     - 15, 106

The survivors are the same two changes in both draws. The mutant proofs
show both equivalent to the original on the block's netlist, and run on the
derivative's in its sign-off run. At 64 programs the lines at
``rtl/ingress.sv:385`` (a program index at or above ``NUM_PROGRAMS``)
cannot be reached, since every 6-bit index names a program. The bench's
runs took 42 s in all in the derivative's run, which shared the machine
with two other runs, against the 40 s that the sign-off command advises.

Not run here: the gate-level runs and every layout check, which the whole
sign-off runs of the release cover.
