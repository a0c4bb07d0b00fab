.. ============================================================================
.. lane_clock_tree.rst
.. First clock trees of the lane and its hold budget
.. ============================================================================

=========================================
Lane: first clock trees and hold budget
=========================================

1 Run
=====

The placed lane (S = 5, receive clock mux and reset bypass built from kit
cells) was given its clock trees and then repaired for setup and hold, with
the slow and the fast corner timed together in one session. Clock wires were
estimated as M5. The figures below are at each corner alone, after the
repair, from the stage reports of the clock tree stage.

2 First tree
============

The first tree used LVT buffers (BUFx4, BUFx8, BUFx12f), clusters of 24
sinks within 20 um, and the clock gates as the wrapper instantiates them
(ICGx1, RVT). It had eight levels to every fold register:

::

   core_clk (in)                        5.9    5.9
   clkbuf_0_core_clk/Y    BUFx12f      24.6   30.5
   ...three more levels...                   132.3
   u_icg/GCLK             ICGx1_R      37.3  169.5
   clkbuf_0__15478_/Y     BUFx12f      32.5  202.1
   clkbuf_2_0__f__15478_  BUFx12f      42.3  244.3
   clkbuf_leaf_0__15478_  BUFx8        51.0  295.3

At 288 ps mean insertion at SS the lane would leave the top 307 ps of the
595 ps that the specification allows, against the 330 ps that the plan gives
the top's own tree.

Hold repair stopped at its buffer limit after 5,274 buffers (435 um2, 6.2%
of the cell area) with 334 scan inputs and 90 data inputs still failing at
FF. Most of the misses were on the shift paths: the chains had been stitched
by location before the tree, so that most neighbours hang on different leaf
buffers and see their skew and the 5% derates on a bare QN to SI wire.

The receive bus inputs need about 45 ps of hold delay at SS and 30 ps at FF
in any tree. Their budget counts from the mean arrival, by a reference pin
whose early arrival is compared with the capture register's late one, and
no common path is credited between the two.

3 Changes
=========

The clock trees now use SLVT buffers (BUFx8, BUFx12f, BUFx16f, root BUFx16f)
in clusters of 32 within 30 um. The tree builder takes them by name and
every other repair keeps them barred, so SLVT stays at the clock cells. The
19 clock gates are sized to ICGx4 (LVT) before the tree, since each fold gate
drives about 1,200 registers. After the tree, the flops of each chain are
grouped by the leaf net on their clock pin, with the chain ends kept where
the stitch put them. This left 183 to 245 leaf changes in each chain of
3,867 flops. The trees alone were tried with the following settings at SS.

.. table:: Tree trials at SS

   ======================================  =============  ===============
   Buffers and gates                       Mean latency   Clock buffers
   ======================================  =============  ===============
   LVT, ICGx1 RVT, clusters 24 / 20 um     275.8 ps       812
   LVT with BUFx16f, ICGx4, 32 / 30 um     273.8 ps       619
   SLVT, ICGx1 RVT, 24 / 20 um             245.7 ps       800
   SLVT, ICGx4, 24 / 20 um                 230.8 ps       809
   SLVT, ICGx4, 32 / 30 um                 227.9 ps       701
   ======================================  =============  ===============

4 Results
=========

The clock tree stage before and after the changes is compared in the
following table. Latencies are at the register clock pins with the
estimated M5 wires. Setup and hold are those of the functional mode, since
the shift mode joins the repair from the routing stage on. The hold repair
of the present tree keeps 10 ps in hand, raised from 5 ps after the first
sign-off run.

.. table:: Clock tree stage, before and after

   ===============================  ===============  ===============
   Figure                           First tree       Present tree
   ===============================  ===============  ===============
   Insertion at SS (min/mean/max)   269/288/296 ps   220/228/236 ps
   Insertion at FF (min/mean/max)   154/170/183 ps   141/153/160 ps
   Skew at SS / FF                  28 / 29 ps       16 / 19 ps
   Setup WNS at SS                  +61.2 ps         +60.2 ps
   Hold WNS at SS / FF              -40.8 / -31.2    +31.8 / +9.1 ps
   Hold buffers                     5,274            1,297
   Hold buffer area                 6.15%            1.56%
   SLVT cells                       0%               2.74%
   Utilization                      62.2%            59.2%
   ===============================  ===============  ===============

The reordered chains were shifted through in simulation on the final
netlist: four chains of 3,867 flops, inverted, 257 bits compared each, with
no mismatch.

Not checked in this run: the shift mode's hold, which the first sign-off run
then found short (see the record of the first lane sign-off).
