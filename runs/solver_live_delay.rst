.. ============================================================================
.. solver_live_delay.rst
.. Top rebuilt after the solver's live-state change
.. ============================================================================

================================================
Top rebuilt after the solver's live-state change
================================================

1 Cause
=======

The testbench's run leave takes lanes out between the stream dumps of one
group. On the release 1.1 solver, a receive reset that took a lane out of
the live state 0 to 3 edges after the last final update of a stream lost
that stream, which the specification (section 3.4) counts as finished::

   ERROR 41157.0 ns frame 4 stream 19 lane 4 tx 0: got fd70020f0288fd9a04e2fb920457fb3b expected ff26006c0085ff040687f9bf034afc96
   frame 4: 32 of 2048 beats differ

That is stream 19 on lanes 4 to 7 at 888 ps (frame 3 at 833 ps, the same
beats). The lane's live state reached the solver one edge before the
solver registered the bank's write of the stream's last update, so the
solver cut the lane's stream limit first.

2 Fix
=====

The solver delays each lane's live state by four registers, so that it
arrives with the final updates that crossed the lane's boundary at the same
edge (commit fc2a9f2). Run leave passes at 833, 857 and 888 ps, and every
other run still passes. The change adds 32 registers; synthesis at 833 ps
gives 47,958 standard cells at the top (47,938 by the sign-off's count)
against 48,057 before. The lane is unchanged, and its layout is that of
release 1.1.

The top was built again from synthesis with ``make`` at 8 threads (about
six minutes), and its figure checks were run with ``--record`` at both
grades on the new layout, which renewed the rows of ``sie_top`` and
``sie_top_1200`` in ``runs/signoff.csv``::

   signoff run signoff/sie_top_1200.toml -j 8 --only bench,size,placement,routing,power,timing --record
   signoff run signoff/sie_top.toml -j 8 --only bench,size,placement,routing,power,timing --record

3 Results
=========

The flow's figures come from the stage logs, with release 1.1's from its
clean-checkout build; the sign-off figures come from the two runs above and
from run release_1_1.

.. table:: Top before and after the change

   ==================================  ==================  ==================
   Figure                              Release 1.1         This run
   ==================================  ==================  ==================
   Cells after synthesis               48,057              47,938
   Cells after routing (flow)          82,659              80,826
   Hold-buffer area (flow)             3.32%               2.10%
   SLVT cells (flow)                   1.05%               1.16%
   Setup, SS, 833 ps (flow, ECO)       +23.6 ps            +17.4 ps
   Hold, FF (flow, ECO)                +6.6 ps             +9.0 ps
   Setup, SS, 833 ps (sign-off)        +35.8 ps            +22.3 ps
   Setup, SS, 888 ps (sign-off)        +90.8 ps            +77.3 ps
   Hold, FF (sign-off)                 +7.0 ps             +6.5 ps
   Power, workload at TT, 833 ps       296.0 mW            296.2 mW
   Power, workload at TT, 888 ps       291.8 mW            291.9 mW
   Wire length (sign-off)              949,651 um          951,882 um
   Global-route overflow after the     0                   2 gcell edges, one
   whole-block route                                       track each
   Detailed-route violations           0                   0
   ==================================  ==================  ==================

Every check that the two runs made passed: size, placement, bench, routing,
power and the timing group (slack, clocks, electrical, corners, parasitics,
sdc, constrained, exceptions) at both grades.

The whole-block global route that follows the hold repair ends with two
gcell edges one track over their adjusted capacity, both with free tracks
(``GRT-9010``), and detailed routing ends with 0 violations::

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The two edges lie at the mouths of the bank channels into the north tier,
4 um above bank 4 and 13 um above bank 3 (capacity 13 and 18 tracks, one
over each). Release 1.1 ended this route at 0; the new netlist placed
differently, and its lighter hold repair left these two. No change was
tried on them: a region adjustment at the bank tops would need another
route and another pair of figure runs, and the router leaves them clean.

.. figure:: solver_live_delay_top.png

   Top after the change, final layout.

4 Not covered
=============

- The figure runs are not whole sign-off runs; the whole runs of both
  grades are those of the release run.
- The global route is not strictly free of overflow (above).
