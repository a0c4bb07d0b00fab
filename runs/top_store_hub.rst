.. ============================================================================
.. top_store_hub.rst
.. Top global-route overflow over the store macros
.. ============================================================================

====================================================
Top: global-route overflow over the store macros
====================================================

1 Run
=====

The top's first full pass left 134 tracks of global-route overflow, 119 of
them on M6 at the pin edges of the store macros, for the detailed router to
clear. These runs took the top from the clock tree through global routing
only (a script that loads the clock-tree database and routes it globally,
with the flow's settings), judged each change there, and then took the
chosen floorplan through routing on the present RTL (commit 146acf4 and
later). The last row is the main build of the commit of this record.

2 Cause
=======

The congestion report names the gcells over the four store macros and the
gap between the bank row and the north tier beneath them. Tracing the nets
in those gcells showed two kinds of traffic. The store macros stood in two
facing pairs, each pair around a 30 um channel with both pin edges in it,
and the two middle stores back to back. The solver reads and writes all
four stores from the west and the stream reads all four from the east, so
the west pair's read data crossed the middle stores eastward and the east
pair's read and write data crossed them westward: about 1,300 nets, against
about 880 M6 tracks over a tier of 84 um at the 25% that global routing
keeps back. M6 is the only horizontal signal layer over a memory, since the
macro blocks M1 to M4 and M5 and M7 run north to south. Where the placer
had put the stream's multiplexers in the few rows left between a bank and
the store above it, the same nets also ran along that gap.

The placement picture before the change shows the solver (light blue)
spread from the code generator's box over most of the north tier and down
into the bank channels, and the stream (yellow-green) east of the stores.

.. image:: top_store_hub_before.png
   :width: 600

3 Fix
=====

The two middle stores now face one 38.88 um channel, which holds the
solver's store stage and the stream, and the outer two face their backs
across 21.6 um channels, so each store's read and write data crosses at most
one other store. The stream's 130 outputs cross the east pair on their way
to the east edge. The pin-side keep-outs of 4 um stay. M6 keeps back 10%
of its tracks instead of 25%: over the memories its tracks carry long
crossings with no pin or via below them, and the detailed router cleared
the routes in five passes.

.. image:: top_store_hub_after.png
   :width: 600

A cut of the rows between each bank and the store above it helped in the
old arrangement (M2 and M4 overflow from 87 and 50 to 17 and 18) but made
no difference once the middle stores faced each other, and was dropped. A
region holding the solver's registers in the north tier sent the banks'
read data through the channel mouths (28,713 tracks of overflow) and was
dropped too. A wider gap under the north tier, a lower placement density,
keep-outs at the stores only, a narrower middle channel and a shorter box
for the code generator each left more overflow than the chosen floorplan.

4 Figures
=========

The overflow of the first global route of each run, with the setup WNS at
the slow corner from the global routes, is given in the following table.

.. table:: Global-route overflow (tracks) by layer

   ==================================================  =====  =====  =====  =====  =========
   Floorplan                                           M2     M4     M6     Total  Setup WNS
   ==================================================  =====  =====  =====  =====  =========
   first pass (previous RTL), facing pairs             3      7      119    134    n/a
   facing pairs, 30.24 um pair channel, keep-outs      6      0      51     57     n/a
   (previous RTL)
   facing pairs, keep-outs, present RTL                87     50     85     222    n/a
   middle stores facing one channel                    5      5      44     54     -3.1 ps
   as above, M6 keeps back 15%                         7      0      7      14     +0.6 ps
   as above, M6 keeps back 10% (chosen)                1      0      1      2      -13.4 ps
   ==================================================  =====  =====  =====  =====  =========

In the chosen floorplan the last incremental global route before detailed
routing left one gcell edge one track over its adjusted capacity, within
its free tracks. Detailed routing then reported 6,749, 1,498, 610, 214 and
153 violations in its first passes and 0 from the sixth, and the ECO stage
ended with setup +25.8 ps and hold +4.2 ps in the flow's own timing. The
hold buffers take 3.26% of the top's cell area. The sign-off figures of
this layout are in the run record of the closure of both levels.

5 Not run
=========

The region over the solver's registers and the other discarded floorplans
were judged at global routing only, and not routed in detail.
