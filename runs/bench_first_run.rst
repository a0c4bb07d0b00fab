.. ============================================================================
.. bench_first_run.rst
.. Release 1.1 testbench at three core periods
.. ============================================================================

===========================================
Release 1.1 testbench at three core periods
===========================================

1 Run
=====

Before the testbench was changed for release 1.2, every run of the release
1.1 bench (commit 81a5c2d) was simulated on the RTL at core periods of 833,
857 and 888 ps, each run in a folder of its own, through the project's
simulation script (``tools/sim_run.sh``, four-state, one run per process)::

   tools/sim_run.sh -i tb sie_tb LOG tb/cells/asap7_cells.sv \
       tb/cells/fakeram7_256x256.sv <sources of designs/sie_top.json> \
       tb/sie_tb_pkg.sv tb/sie_tb.sv +test=NAME +period_ns=P

Each run takes 1 to 9 seconds. The record below is the plan of the release
1.2 bench work.

2 Results
=========

Eight of the eleven runs pass at every period (workload, directed, resets,
config, probes, align, gaps, lag). The other three fail as the following
table gives, with the first error of each failing run.

.. table:: Runs that fail, by period

   =========  ========  =======================================================  ==========
   Run        Period    First error                                              Cause
   =========  ========  =======================================================  ==========
   strobes    833 ps    bench missed its strobe edge at 1560.323 ns              1
   strobes    857 ps    bench missed its strobe edge at 1562.374 ns              1
   rx_resets  833 ps    frame 2 stream 0 lane 0 tx 0: got 00a2ffea... expected   2
                        ff1f001d... (1,792 of 2,048 beats differ)
   rx_resets  857 ps    the same, at 29,133 ns                                   2
   stream     833 ps    gap flags 10 after the buses stopped for shift mode,     3, 4
                        expected ff; no accumulator overwritten with the core
                        clock slowed (OVERWRITE 0 at 0.933 ns)
   =========  ========  =======================================================  ==========

At 888 ps every run passes. The stream run passes at 857 ps only because its
overrun step, scaled from the grade's period (1.12 x 0.857 = 0.960 ns), then
lands just past the point where the solver falls behind (371 accumulators
overwritten, against 709 at 0.994 ns from 888 ps).

The causes are those of the bench, not of the design:

1. The bench's core clock toggles every half period at a 1 ps time
   precision, so a half period of 416.5 ps or 428.5 ps rounds and the
   simulated period is not the stated one. The strobe predictor, which
   places edges from the stated period, misses its own edge.
2. The reference keeps a window only once every lane has sent 64 samples
   past its end, while the design keeps it when the last lane starts the
   next window. The run pauses the odd lanes 9 samples into window 4, after
   window 3 (group 2, the last sweep) was kept, and the design finishes its
   dump and solves streams 10 to 14 for those lanes, as the specification
   states; the reference takes the lanes out first and solves nothing for
   them. The run's actions are placed by frame arrival, which moves in
   samples with the period, so the case appears from 833 to 870 ps.
3. STATUS is read in the first hclk cycle after shift mode, while the gap
   flags are still on their way through the crossing. No register of that
   path is clocked in shift mode, so a wait in hclk cycles that spans the
   40 shift cycles does not cover the crossing.
4. The overrun step slows the core clock to 1.12 times the grade's period.
   At 833 ps that is 0.933 ns, inside the point of about 0.952 ns where the
   solver falls behind, so nothing is overwritten.

3 Plan
======

- Clocks at femtosecond precision, and every wait that stands for an event
  derived from that event in the clocks that it crosses (causes 1 and 3).
- The reference keeps a window when the specification keeps it, and follows
  the specification's rule for a lane that leaves during a dump, in edges
  (cause 2, and the reference gap listed since release 1.0).
- A run that takes lanes out between the dumps of the streams of one group,
  by gap, lag and receive reset, with the reset at every edge from four
  before to four after a stream's last update.
- An overrun step at a fixed period past the point where the solver falls
  behind, with a lower bound on OVERWRITE, and one inside it with none
  (cause 4).
