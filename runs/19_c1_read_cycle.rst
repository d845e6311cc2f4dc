Run 19: the cycle in which a STATUS read first sees OUTPUT_STALL
================================================================

C1-R11 of the design review found that the C1 testbench's set-and-clear sweep of
``OUTPUT_STALL`` placed its STATUS clears from the boundary that it measured for
``CONTROL`` writes, and never checked the cycle in which a read first sees the
bit. The specification sets the bit at the end of frame position 31, the cycle
after a held start decision at position 30, so a STATUS read taken by the core
at position 31 must return 0 and one taken from position 0 on must return 1.

The testbench patch (``eco/c1/bench.patch``, written against the specification
by an author who did not write the RTL patch) now searches, in held-start
trials, the first ring word of the last read that returns 0 and of the first
that returns 1, to a quarter cycle. Ring timing alone does not say which core
cycle a read lands in, so the two offsets are repeated against the first start
decision of a plane with a commit pending. The commit takes effect at the
plane boundary, so ``COMMIT_PENDING`` must read 1 at the earlier offset and 0
at the later one. Both reads are of STATUS, so read travel drops out. The clear
trials are kept and must leave the bit set, set, set and cleared.

Lines from the runs (``+test=output_stall``, 11.111 ns clock):

.. code-block:: text

   correct patched RTL
   RUN writes from -293.8 ns on are made in the decision cycle
   STATUS reads from -171.5 ns on see OUTPUT_STALL
   STATUS read at -173.4 ns from the first start decision of a plane, COMMIT_PENDING 1
   STATUS read at -171.5 ns from the first start decision of a plane, COMMIT_PENDING 0
   BENCH PASS

   patched RTL that sets the bit one cycle late (held start through one more flop)
   ERROR: STATUS clear made 2 cycles after the decision of a held start (-266.0 ns) leaves OUTPUT_STALL at 1, expected 0
   ERROR: the last STATUS read without OUTPUT_STALL (-162.2 ns from the held decision) is made after frame
          position 31, since at a plane boundary it sees COMMIT_PENDING cleared
   BENCH FAIL: 2 errors

A mutant that sets the bit a cycle early fails both checks, and one that delays
only the read of bit 6 fails the new read check alone, which the old patch
passed. All thirteen runs pass on the correct patched RTL, and
``output_stall`` passes on the routed C1 netlist (24,990 checks, the same
boundaries as on the RTL) and under Verilator, the simulator of sign-off's bench check.

.. table:: Output stall checks, before and after

   =================================  ==========  ==========
   figure                             before      after
   =================================  ==========  ==========
   ``output_stall``, simulated time   902 us      1,166 us
   ``backpressure``, simulated time   1,301 us    1,565 us
   ``output_stall``, RTL wall time    1.9 s       1.6 s
   ``output_stall``, netlist wall     13.2 s      16.0 to 17.1 s
   late-set mutant                    caught      caught twice
   read-delay mutant                  passed      caught
   =================================  ==========  ==========

Not covered: the set-wins trials still assume that a STATUS write travels like
a ``CONTROL`` write, because no other sticky bit has a specified set cycle to
calibrate against (``FRAMING_ERROR`` could serve, at the cost of dropped
planes). The read calibration takes ``COMMIT_PENDING`` to clear at the end of
the plane-boundary cycle, which the specification implies and the frozen RTL
does. The mutants were not run on the netlist, and the C1 sign-off run with the
new patch is left to the next release run.
