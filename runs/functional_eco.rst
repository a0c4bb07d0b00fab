.. ============================================================================
.. functional_eco.rst
.. The ECO of the OVERWRITE count on release 1.2's top
.. ============================================================================

==========================================
Functional ECO of the OVERWRITE count
==========================================

1 Stage
=======

The ECO stage (``make eco-final``, commit 482cff6) changes the routed top of
release 1.2, read from its final DEF (SHA-256 ``6fd96a32...``), to the
solver of ``eco/overwrite_count.patch``. The patched RTL is synthesized with
the top's own script and constraints (48,448 cells against 47,938 for
release 1.2; synthesis moved logic well away from the change as well, so
the two netlists are not compared gate by gate).

``flow/eco_cones.py`` compares the two synthesized netlists. A net is known
by its structure back to registers, macros and ports, whose names both
netlists share. The registers whose next state the patch changes are named
in the Makefile (the solver's ``limit``, ``received`` and ``overwritten``,
104 registers), and those that only the patched netlist holds are found by
name (``ahead`` and ``refusal_due``, 8 each). Their fan-in cones are taken
from the patched netlist down to nets that the start layout already has,
which are reused through the pin of their start driver (454 nets).

``flow/functional_eco.tcl`` then works on the layout with the router's own
commands:

1. the changed registers' data pins leave their old nets for the new cones,
   and the 741 new cells (725 gates, 16 registers) are created; each added
   register takes the clock from the leaf net of the changed register that
   it feeds;
2. start cells whose outputs drive nothing are removed, in turn back
   through their inputs (676 cells);
3. fill comes out, every start cell is held, and each new cell is placed at
   the mean of the cells that its outputs drive, round by round back from
   the changed registers, then legalized into free sites (at most 7.7 um
   from that place);
4. repair works on the new cells alone, with every start cell held in place
   and size: 216 buffers on long wires and slews, 68 more cells and 196
   resizings for setup, and no hold repair needed;
5. the nets of the change are routed again after a whole-block global
   route, the router keeps the wires of every other net, and fill goes back.

The router ended with 0 violations. The final stage is the top's own
(``flow/final.tcl``), which adds no fill and passes the hold-buffer and SLVT
budgets. The whole ECO takes about 3 minutes on 8 threads.

2 Changes
=========

The sign-off's frozen check compares the ECO layout with the start DEF. Its
figures, and the cells by kind from the stage's change list, follow.

.. table:: Changes of the ECO (frozen check of build/signoff/eco_logic)

   ===========================  ======  ======  ============================================
   Figure                       Value   Target  Content
   ===========================  ======  ======  ============================================
   Cells added                  1,025   1,200   725 cone gates (208 AO32, 121 INV, 78
                                                AO221, 53 AO21, ...), 16 registers
                                                (DFFHQNx1), 284 cells of the repair, most
                                                of them buffers
   Cells removed                676     800     240 buffers and 436 gates of the old cones
   Cells resized                0       none    start cells are held by the repair
   Cells moved                  0       0
   Nets routed again            2,705   3,500   1,594 nets of the change, and the nets
                                                that the router moved around them
   ===========================  ======  ======  ============================================

The frozen check passes on ports, pins, pin order, outline, placement and
clock tree, with the 16 added registers and the 676 removed cells as its
exceptions (``signoff/sie_top_eco.frozen.toml``, written by
``flow/eco_frozen.py`` from the change list; ``make eco-frozen-current``
fails when the two differ). The equivalence check proves the ECO netlist
equal to the patched synthesis, and the RTL check matches it to the patched
RTL (build/signoff/eco_logic: equiv, rtl, structure, crossings and frozen
pass).

The layout below marks the added cells in red. The cones sit around the
solver's registers, and the repair's buffers lie along the wires from the
code generator and the banks' registers.

.. image:: functional_eco_zoom.png
   :width: 600

3 Not covered
=============

- The 16 added registers are not on a scan chain: the chains are those of
  release 1.2 (scan shift passes through all 34 chains of the ECO netlist,
  where 32 registers of the top have no scan twin against 16 before).
- The list of changed registers is given by name from the patch. That no
  other register changed rests on the equivalence check against the
  patched synthesis, which passes.
