.. ============================================================================
.. top_first_signoff.rst
.. Top clock tree, routing and first full sign-off
.. ============================================================================

================================================
Top: clock schedule, routing and full sign-off
================================================

1 Run
=====

The top was taken from placement through the clock tree, routing, the ECO
stage, fill and GDS on the lane's final views, and signed off in full
(``signoff run signoff/sie_top.toml``) after the lane had passed its own run.
The layout is that of commit f70d08d, rebuilt unchanged at the commit of
this record. Flat timing and the clock schedule come from ``make signoff``
on the same layouts.

2 Cause and fix
===============

Four findings shaped the run.

The first tree with the schedule met the offsets but left hold misses of
up to 131.5 ps, and the repair spent 9,320 cells (7.71% of the area). Half
of them sat on the lanes' receive buses, which the lane had timed from its
mean clock arrival rather than from its pin. The lane now meets that hold
itself (see lane_signoff_pass), and the top's tree repair needs about 1,300
cells.

Flat timing read the lanes' registers 20 ps earlier than the top's, since a
lane's timing view gives its latest internal arrival and the tree balances
that. The lanes' clock pins are built 10 ps later, and the offsets of the
schedule are built against the top's registers so that they land on the
plan flat.

The flat run first missed hold by up to 21 ps in shift mode. The cause was
the check script, which defined its modes after reading the parasitics, so
the shift mode was timed without wires. With that fixed, shift hold passes
at every corner. The stream outputs still missed hold by 7.9 ps at FF flat,
because the lanes' registers move the mean arrival that their hold counts
from, and they are repaired with 15 ps more in hand.

The top's adders may use FAx1 again. Placement buffered the ripple chains,
but the repair after the tree now closes them, and synthesis gives 46,815
cells instead of 51,280, within the size check.

.. table:: Top before and after

   =============================  ======================  ==================
   Figure                         First tree (schedule)   This run
   =============================  ======================  ==================
   Cells after synthesis          51,280                  46,815
   Setup after tree repair, SS    +15.0 ps                +30.8 ps
   Hold cells at the tree         9,320 (7.71%)           1,315 (1.01%)
   Hold cells, final              not routed              3,937 (2.87%)
   Extracted setup / hold (flow)  not routed              +48.5 / +5.5 ps
   Global route overflow          not routed              134 tracks
   Router violations              not routed              0
   =============================  ======================  ==================

The first column is the first clock tree with the schedule, before the
receive hold moved into the lane, with the figures of its stage log.

3 Clock schedule, flat
======================

The skew schedule report of ``make signoff`` gives the offsets of the
scheduled groups against the mean arrival of the other core_clk registers,
the lanes' registers included.

.. table:: Offsets against the plan (ps)

   ===========  ===============  ===============  ===============
   Group        SS               TT               FF
   ===========  ===============  ===============  ===============
   macros       -81.1 (-80)      -64.3 (-60)      -55.5 (-45)
   stream       -116.7 (-120)    -92.9 (-90)      -80.5 (-70)
   ===========  ===============  ===============  ===============

The largest core_clk insertion delay is 453.7 ps at SS (limit 595 ps), and
the skew of the unscheduled registers is 44.2 ps at SS, 36.3 ps at TT and
FF (limit 100 ps).

4 Sign-off
==========

The run passed every check. The main lines of its report follow.

::

   PASS  size         2 of 2 items passed, 47 s
   PASS  slack        45 of 45 items passed, 645 s
   PASS  coverage     3 of 3 items passed, 1542 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  gatesim      14 of 14 items passed, 1828 s
   PASS  clocks       13 of 13 items passed, 1983 s
   PASS  mutants      2 of 2 items passed, 3304 s
   PASS  drc          3 of 3 items passed, 4455 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Sign-off figures of the top

   ==============================  ===========================================
   Figure                          Value
   ==============================  ===========================================
   Setup slack (SS), hold (FF)     +59.2 ps, +8.2 ps, both modes
   Cells after synthesis           46,712 without buffers and ties (48,000 allowed)
   Cells of both levels            222,528
   Static IR drop                  1.45% on VDD, 1.80% on VSS (2.5% allowed),
                                   158 bumps, 790 feed points
   Power on the workload (TT)      289.7 mW, memories at 9 mW each
   Coverage                        99.3% of lines, 98.8% of branches
   Mutants caught                  93.3% of 30, 75% of 20 in control logic
   Run time                        74 minutes at eight threads
   ==============================  ===========================================

The record check wrote the figures to ``runs/signoff.csv`` for later runs to
compare.

5 Not met or not checked
========================

The stream's outputs miss the 400 ps budget counted from the core_clk port
edge by 213.7 ps at SS and 34.0 ps at TT. Their hold budget counts from the
mean arrival, and their path to the pin takes about 204 ps at SS, so no
offset meets both. A trial in a separate build folder with the stream
registers 60 ps early still missed by 207.9 ps at SS. The item is open.

The memories have a typical view only, so paths through them, their power
and the IR drop are estimates. Global routing ended with 134 tracks of
overflow on M6 near the store macros, which detailed routing resolved.

.. image:: top_first_signoff.png
   :width: 600

.. image:: top_first_signoff_place.png
   :width: 600
