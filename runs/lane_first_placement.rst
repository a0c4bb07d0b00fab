.. ============================================================================
.. lane_first_placement.rst
.. First lane netlist through placement
.. ============================================================================

=====================================
Lane: first netlist through placement
=====================================

1 Run
=====

The lane RTL with S = 5 was synthesized at 888 ps, floorplanned at the
utilization of the specification, swapped to scan flops, given its power
grid, placed, stitched into four chains and placed in detail. The stamp
records of the build hold the exact inputs. All figures are at the slow
corner with ideal clocks, 5% derates and the stated uncertainty.

The synthesis and floorplan figures are given in the following table.

.. table:: Netlist and outline

   =================================  ===========
   Figure                             Value
   =================================  ===========
   Cells after synthesis              21,996
   Registers                          15,470
   Cell area after synthesis          5,213 um2
   Cell area with scan flops          6,340 um2
   Core (6,340 x 1.12 / 0.62)         57.46 x 200.07 um
   Die                                58.54 x 201.15 um
   Instances after placement          26,022
   Cell area after placement          6,573 um2 (57%)
   =================================  ===========

The plan's 25,000 cells were estimated with about 11,000 flops. This RTL has
15,470, which sets the width at 58.5 um instead of about 48 um.

2 Receive clock mux
===================

The first synthesis of the lane timed the receive bus against core_clk:

::

   Endpoint u_rx_capture.valid_q$_SDFF_PP0_/D, slack -182.5461, from rx_valid
    1030.0000  1030.0000   input delay and latency
              871.7237   required

The clock mux of ``sie_clock_mux`` is mapped to an OA222 cell with a
consensus term (``C1 = core_clk, C2 = rx_clk``). With ``scan_mode`` held at
0 the timer still traces core_clk through that term, so every register of
the receive domain saw both clocks and the rx-to-core bound of 888 ps was
applied to the 1,030 ps input budget. The functional constraints now stop
core_clk at the clock pins of the registers that rx_clk reaches. The same
mapping in ``sie_reset_sync`` lets a raw reset reach the registers that its
synchronized reset clears. Both wrappers should instantiate their mux as
cells (an AO22 and an inverter) so that case analysis cuts the idle input,
after which the stop can go.

3 Chain ends and shift enable
=============================

The first stitch moved a flop from the north of the lane to the end of chain
3, because its test for a synchronizer's first stage (a flop that feeds only
one flop) also matched every shift register. The chain ends are now chosen by
the name of the synchronizer wrapper's first stage, from the flops that only
core_clk reaches, and nearest to the chain ports (see the record of chain
ends).

Timing-driven global placement had put a string of inverters on ``scan_en``,
14 levels deep. The stitch now removes them and builds the shift enable as a
tree by halving its 15,487 loads by location: 1,024, 64 and 4 buffers of
BUFx4, three levels with at most 24 loads each.

.. table:: Lane placement, before and after

   ==========================  =======================  ==========  ==========
   Run                         Worst path               WNS         TNS
   ==========================  =======================  ==========  ==========
   First RTL, S = 4, first     scan_out[3]              -17.0 ps    -18.6 ps
   Same, chain ends fixed      fold ring adder          -1.6 ps     -1.6 ps
   Present RTL, S = 5          fold ring adder          -17.2 ps    -17.2 ps
   ==========================  =======================  ==========  ==========

The worst path of the last run runs from
``u_fold.g_set[1].g_slot[4].bin_i[0][0]`` to ``bin_i[31][18]`` through 16
cells of the 19-bit ring adder and about 95 um of wire, since the placer
spreads the 32 entries of one ring over half the lane. It is within the
5% margin that the plan allows before routing.

4 Checks
========

The floorplan and scan check passed: 0.620 planned utilization, 274 pins on
their edges, core_clk at the north centre, four chains of 3,867 flops that
end on no synchronizer, M6 as top and supply pin layer. The stitched netlist
was proved equal to the RTL with ``scan_en`` held low. The early sign-off of
constraints and taps gave SIGNOFF PARTIAL with no failure. It was run in a
copy of the repository with a provisional design description, since the
repository has none yet.

Not checked: hold, clock tree, routing and the shift mode's timing, which
the placement stage does not time.

.. image:: lane_first_placement.png
