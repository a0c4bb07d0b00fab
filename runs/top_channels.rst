.. ============================================================================
.. top_channels.rst
.. Tier channels and stream pins of the top floorplan
.. ============================================================================

==================================================
Tier channels and stream pins of the top floorplan
==================================================

1 Channels
==========

With a tier gap of 6.48 um, the bank row was snapped up to its 2.16 um step
and stood 8.37 um above the lanes, over the 8 um that the specification
allows for a plain channel. The check of the floorplan now measures every
channel between facing macros and fails one that is wider than 8 um and
narrower than 20 um, the least width of a channel that holds logic. The tier
gap is 4.32 um, so that a snapped channel stays between 4.32 and 6.48 um.

.. table:: Channels before and after

   =========================  ==========  ==========
   Channel                    Before      After
   =========================  ==========  ==========
   Lane row to bank row       8.37 um     6.21 um
   Bank row to north tier     6.72 um     4.56 um
   Between lanes              4.32 um     4.32 um
   =========================  ==========  ==========

2 Stream pins
=============

The coefficient pins were spread over the whole east edge, so the inputs
near the south corner crossed 300 um to the stream registers beside the
stores:

::

   u_stream.coef_data[*]  <-  coef_ready   -51.6 ps

The stream pins now keep to the span of the store macros on the east edge.
In the next run no path from or to a stream pin was among the violations.
