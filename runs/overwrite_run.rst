.. ============================================================================
.. overwrite_run.rst
.. The overwrite run on release 1.2's RTL and on the ECO
.. ============================================================================

==========================================
Overwrite run on release 1.2 and the ECO
==========================================

1 Run
=====

The overwrite run checks OVERWRITE against the frames. SCALE is gain 1,
shift 0 and mu 0, so every coefficient equals its accumulator, and the
received data give each period a level of its own, in one sample of each
antenna in every window of the final sweep. Each coefficient of a frame is
then either its own period's value, the store's previous content (not
solved) or the accumulator after later updates (read late), and the run
fails on a coefficient that shows a value that none of these has, or whose
own value equals one of the others. OVERWRITE is read in the middle of
every final sweep, and its rise over each period must equal the number of
coefficients of the lanes taking part that were not solved from their own
period. A frame whose beats were overtaken fails the run.

The run follows another run in the same simulation (``+overwrite_after``),
since the sign-off takes twelve runs at most. After the directed run it
moves the core clock to 1.1 ns at period 1 and checks periods 0 to 7
(``+overwrite_ns=1.1``). After the probes run it checks periods 0 to 3 at
the grade's period, where nothing may be overwritten.

The runs were made in the simulator of the project's ``make bench`` on
release 1.2's RTL and on the RTL that ``eco/overwrite_count.patch`` gives
(commit 482cff6), with the patched testbench in both.

2 Release 1.2
=============

At 1.1 ns the run fails on release 1.2's RTL at both grades' base periods.
The first error at 888 ps is::

   ERROR 111956.0 ns period 0: OVERWRITE rose by 1123, the frame shows 1124 not solved from their own period

The rise of each period against the count that the frames give:

.. table:: Release 1.2's RTL, core clock moved from 888 ps to 1.1 ns

   ======  ================  ===========
   Period  OVERWRITE rise    Frame count
   ======  ================  ===========
   0       1,123             1,124
   1       2,964             4,248
   2       2,964             4,248
   3       2,955             4,240
   4       2,964             4,248
   5       2,955             4,240
   6       2,975             4,260
   7       2,952             4,236
   ======  ================  ===========

From period 1 the solver is more than a period behind. The next period's
group 0 is kept before the solver ends the period, its end clears the
group's stream limits, and its 1,280 accumulators are skipped and never
counted (4,248 - 2,964 = 1,284). Period 0 shows a second, smaller miss:
one accumulator at 888 ps and two at 833 ps, which the solver read after
the next period's first update without counting it. A probe of that
period (lane 4, stream 27, words 5 and 6) showed that the update met a
read in the last two places of the flight, which the count took as done,
while the bank refused the read and the word was read again after the
update. The change therefore also counts such an update once the read's
answer is a refusal (specification, section 3.5).

At the grades' own periods (probes run) nothing is overwritten on either
RTL, and the run passes on release 1.2.

3 ECO
=====

On the patched RTL every period matches.

.. table:: Patched RTL, core clock moved to 1.1 ns

   ======  ===========================  ===========================
   Period  888 ps start: rise, frames   833 ps start: rise, frames
   ======  ===========================  ===========================
   0       1,124  1,124                 104  104
   1       3,712  3,712                 3,704  3,704
   2       3,708  3,708                 3,708  3,708
   3       3,704  3,704                 3,704  3,704
   4       3,708  3,708                 3,704  3,704
   5       3,704  3,704                 3,704  3,704
   6       3,704  3,704                 3,712  3,712
   7       3,704  3,704                 3,708  3,708
   ======  ===========================  ===========================

The overwrite part takes 2 to 5 s of a run. In the sign-off's bench check of
``sie_top_eco`` (build/signoff/eco_bench2) all twelve runs passed, 102 s in
all, against the sign-off's advice of 40 s.

4 Not covered
=============

No lane rejoins in mid-period in the overwrite run, so the rule that a lane
left out of a period is neither read nor counted is checked by the run's
code but not exercised. The data are sparse on purpose and do not load the
datapath, which the other runs do.
