.. ============================================================================
.. grade_first_timing.rst
.. Release 1.0 layouts timed at the 1.2 GHz grade
.. ============================================================================

=============================================
Release 1.0 layouts at the 1.2 GHz grade
=============================================

1 Run
=====

The layouts of release 1.0 (commit b7ed783, built at 888 ps) were timed at
833 ps before anything was changed, with the grade's constraints of commit
2b94a84. Three timings were made:

- the sign-off command's timing group on both levels of the grade,
  ``signoff run signoff/sie_lane_1200.toml --only timing`` and the same for
  ``sie_top_1200``, each with its own output folder;
- the flat timing of the own checks (``flow/checks/flat_timing.tcl``) at SS,
  both netlists with each level's extracted parasitics;
- a list of every setup endpoint within 20 ps of its limit at SS, with the
  start point of its worst path, for the lane and the top (each from its
  final database, the lanes as timing views) and flat
  (``make endpoints``, ``flow/checks/endpoints.tcl``), sorted into classes
  by ``flow/checks/endpoint_classes.py``. The bank's paths were also
  grouped by start instance (``ENDPOINTS_STARTS``).

2 Results
=========

The lane meets 833 ps. The top and the flat timing miss it, in functional
mode at SS only. Hold does not depend on the period and is unchanged.

.. table:: Setup at SS, 833 ps

   ==================  =========  ===========  ===========  ==================
   Timing              WNS        Endpoints    TNS          Source
                                  under 0
   ==================  =========  ===========  ===========  ==================
   sie_lane_1200       +11.6 ps   0            0            sign-off, timing
   sie_top_1200        -17.2 ps   20           -161.6 ps    sign-off, timing
   top, own list       -25.0 ps   54           n/a          endpoints.tcl
   flat                -38.4 ps   96           -1,178.6 ps  flat_timing.tcl
   ==================  =========  ===========  ===========  ==================

The own list of the top times 7.8 ps worse than the sign-off command on the
same path. Both extract the same database with the kit's rules, and the
difference was not traced further. The own lists serve to sort the
endpoints, and the sign-off figures stand as the grade's result.

3 Classes
=========

The following table gives each class with its endpoints under 0 and under
+20 ps, and its worst slack, in the top's own list and flat. A class that
is absent had no endpoint within 20 ps.

.. table:: Setup endpoints by class at SS, 833 ps

   ============================  ==========  ==========  =========  ==========  ==========  =========
   Class                         Top, < 0    Top, < 20   Top WNS    Flat, < 0   Flat, < 20  Flat WNS
   ============================  ==========  ==========  =========  ==========  ==========  =========
   stream ready fanout           38          100         -25.0 ps   80          130         -38.4 ps
   bank loop from the select     1           8           -13.9 ps   1           8           -13.9 ps
   bank loop from the macro      0           4           +6.5 ps    0           4           +6.5 ps
   solver scale unit             12          54          -18.8 ps   12          54          -18.8 ps
   solver other                  3           26          -12.4 ps   3           26          -12.4 ps
   code generator                0           3           +16.7 ps   0           3           +16.7 ps
   lane, window sample count     n/a         n/a         n/a        0           8           +8.3 ps
   ============================  ==========  ==========  =========  ==========  ==========  =========

The lane's own list holds one endpoint within 20 ps, the window unit's
32-bit sample count (+8.3 ps). No lane boundary path, code broadcast path
or store path comes within 20 ps. The flat-only endpoints are all in the
stream's ready class, 13.4 ps worse than in the top's own list: flat, the
mean core_clk arrival from which the port budgets count takes in the lanes'
registers as well.

The bank read loop by start point, over every path from each group of
start instances (all eight banks):

.. table:: Bank read loop by start point, SS, 833 ps

   ========================  ==========  ============  ==========
   Start point               Instances   Endpoints     Worst
                                         under 0
   ========================  ==========  ============  ==========
   macro (rd_out)            8           0             +5.6 ps
   operand select            256         1             -13.9 ps
   held word                 2,080       0             +18.9 ps
   sum register              512         0             +491.7 ps
   update capture            488         0             +116.0 ps
   ========================  ==========  ============  ==========

The sum register reaches the held word through the merge multiplexer
alone, so the one-cycle bypass is bound by its other half, from the held
word and the operand select through the adder into the sum register.

4 Causes
========

Stream ready fanout. coef_ready reaches the load enable of each of the 128
stream data registers. Its worst path at SS runs through three repair
buffers, the enable gate, two fanout buffers, the four-way beat multiplexer
with its enable, and three hold buffers (about 100 ps of the 346 ps from the
port to the register). The hold buffers serve the -50 ps hold bound of the
port (its hold slack at FF is +14.7 ps). Fix: the data word
takes coef_ready through one clock gate, so that the port drives one gate
enable (RTL, top_coef_stream).

Bank loop. The worst path starts at an operand select register that drives
16 bits of one slot's operand, through two fanout buffers, the AND-OR
operand multiplexer and the 32-bit adder into bit 31 of the sum. The held
word's own paths have 18.9 ps more. Fix: first resynthesis at 833 ps; then
the select copies and the adder, if the loop still misses.

Solver. The scale unit's paths are full-adder ripple chains of the release
1.0 synthesis (for example the difference of stage 6, 16 cells deep with
seven slew buffers), and the three-times multiple (triple) is fed by the
slot select through a 26-load buffer tree. Fix: synthesis at 833 ps, and a
region for the solver between the banks and the stores, so that its cells
stop spreading into the bank-row channel.

5 Not run
=========

The timing at TT and FF, other than hold, was not listed by endpoint. The
macro offsets were not changed for this run, so the bank macro paths were
timed with the release 1.0 schedule (83.4 ps early at SS for bank 0).
