.. ============================================================================
.. function_checks.rst
.. Testbench and mutant checks of both levels
.. ============================================================================

========================================
Both levels: testbench and mutant checks
========================================

1 Run
=====

The sign-off command ran its lock, design, bench and mutant checks on both
levels, as the CI does, at commit 7a22475 in a clean clone, with seven jobs
each. The lane is tested where it stands, in the top's testbench, through
all eight of its copies. Lines from the reports:

::

   sie_lane  PASS  design       14 of 14 items passed
             PASS  bench        11 of 11 items passed
             PASS  mutants      2 of 2 items passed, 429 s
   sie_top   PASS  design       14 of 14 items passed
             PASS  bench        20 of 20 items passed, 174 s
             FAIL  mutants      2 of 3 items passed, 841 s
                   fail pending/*: nothing fails under the pending row sie_top:mutants: remove the row

The top's only failure was a pending row left from the first mutant run,
which the next commit removed. The workload printed ``FIGURE sweep_cycles
4105`` against the limit of 4,700.

2 Mutants
=========

The top's draw caught 28 of 30 over all modules and 15 of 20 in control
logic, after the testbench gained checks for the survivors of its first
draw (24 of 30). The lane's draw left four survivors of 30, all over the
receive FIFO's overflow flag and one stream-count guard. Overflow cannot be
provoked at the top without running a receive clock faster than its
specification, so no run reaches it.

.. table:: Survivors that no test reaches

   =====  ======  ===================================================  ==============================================
   Level  No.     Mutant                                               Reason
   =====  ======  ===================================================  ==============================================
   top    4       reset hold of the configuration crossing             the state is reached only through both sides
                                                                       held, which clears the handshake already
   top    15      a clock gate's clock inverted                        loads the same data half a cycle early, which
                                                                       a zero-delay simulation cannot show
   top    90      verdict valid at reset of a lane port                no window is pending when it differs
   top    91, 95  lane dump start condition                            needs a window to end during the previous
                                                                       one's dump, which a correct lane also drops
   top    98      bit 16 of the overwrite count                        needs 65,536 overwrites
   top    103     held slot load in the bank                           the dump order always merges slot 0 first
   lane   6, 14,  FIFO overflow flag                                   overflow needs a receive clock faster than
          29                                                           its specification
   lane   18      stream-count guard of the window logic               guards a count that the top never sends
   =====  ======  ===================================================  ==============================================

3 Not checked
=============

Coverage was measured once, before the last RTL changes, and passed its
bars of 90%. Gate-level simulation was not run at either level after the
assertion fix.
