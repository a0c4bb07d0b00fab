.. ============================================================================
.. lane_stream_count.rst
.. Lane cell count for each number of folded streams
.. ============================================================================

=====================================
Lane: cell count against S
=====================================

1 Run
=====

The lane RTL was synthesized at 888 ps with the slow LVT and RVT libraries
once for each S from 2 to 5, from a copy of the design package in a scratch
folder, before the flow's own synthesis existed. The plan sets S to bring the
lane nearest 25,000 cells. The counts are before the scan flop swap and
placement.

.. table:: Lane size for each S

   ===  ========  =========  ============
   S    Cells     Registers  Area
   ===  ========  =========  ============
   2    12,657    8,054      2,845 um2
   3    15,784    10,525     3,640 um2
   4    18,799    12,999     4,426 um2
   5    21,638    15,470     5,180 um2
   ===  ========  =========  ============

S = 5 is nearest the plan's 25,000 and was set in the design package. The
flow's own synthesis of that RTL gives 21,996 cells (run record
lane_first_placement), so the lane stays 12% under its estimate with S at
the top of its range. Neither figure was padded or cut.

The bin rings and the transform's delay lines store every second entry
inverted, since the kit's flip-flops have only an inverted output. This keeps
each link a plain flop-to-flop connection and saves about 10,600 inverters at
S = 4 (29,454 cells without it).

2 Not checked
=============

The counts for S = 2 to 4 were not repeated with the flow's synthesis script.
