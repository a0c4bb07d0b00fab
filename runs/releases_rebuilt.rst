.. ============================================================================
.. releases_rebuilt.rst
.. Releases 1.0 and 1.1 built again from clean checkouts of their commits
.. ============================================================================

===========================================
Releases 1.0 and 1.1 built again
===========================================

1 Run
=====

The commits of releases 1.0 (b7ed783) and 1.1 (80f91a2) were each cloned
afresh from the repository, checked out, given an empty build folder and
built with the first two commands of their release runs, at the default of
eight threads, one after the other:

::

   make
   make handoff

Both builds ended with status 0 on 2026-12-27, with the tools of
``tools/README.rst`` in the versions that both commits name.

.. table:: Builds

   =======  =======  =======================  =============  ================
   Release  Commit   Started                  ``make``       ``make handoff``
   =======  =======  =======================  =============  ================
   1.1      80f91a2  2026-12-27T10:42:31Z     6 min 51 s     4 s
   1.0      b7ed783  2026-12-27T10:49:28Z     7 min 1 s      4 s
   =======  =======  =======================  =============  ================

The sign-off command was not run on these builds: their sign-off is that of
run records release_1_0 and release_1_1. The run shows that each release is
built from its commit alone, and that it builds the same layout as before,
by the figures below.

2 Layouts
=========

The SHA-256 of the final DEF and GDS of each level are listed below. The
GDS in each level's hand-off folder is the same file as its ``final.gds``.

.. table:: Final layouts (SHA-256, first 16 digits)

   =======  =========  ==================  ==================
   Release  Level      DEF                 GDS
   =======  =========  ==================  ==================
   1.1      sie_lane   5b7c699347471c3d    34969d7eb86cf279
   1.1      sie_top    eb58d892fd649f9b    11a66838330087a0
   1.0      sie_lane   52421a84291261e2    0532bd0416b6a599
   1.0      sie_top    3d9aa18bd3d02088    b41ece6aa6dabcf7
   =======  =========  ==================  ==================

The lane of release 1.1 is byte-identical to the lane that run record
release_1_2 gives for releases 1.1 and 1.2 (DEF ``5b7c6993...``, GDS
``34969d7e...``). The records of releases 1.0 and 1.1 state that their
layouts matched their main builds, but do not list the checksums, so the
other three layouts are compared by their figures.

3 Figures
=========

The flow's final figures of each rebuilt layout are those of its run
record: the cell area of each level (without macros), as in the runs
table, and the hold-buffer and SLVT shares and the lane's utilization, as
in the own checks of each release run.

.. table:: Figures of the rebuilt layouts against their run records

   ===============================  ==============  ==============  ==================
   Figure                           Release 1.0     Release 1.1     Run record
   ===============================  ==============  ==============  ==================
   Lane cell area                   7,031.1 um2     7,054.6 um2     7,031 / 7,055 um2
   Top cell area                    12,084.0 um2    11,963.9 um2    12,084 / 11,964 um2
   Lane hold-buffer area            4.38%           4.75%           4.38% / 4.75%
   Top hold-buffer area             3.53%           3.32%           3.53% / 3.32%
   Lane SLVT cells                  2.30%           2.16%           2.30% / 2.16%
   Top SLVT cells                   1.13%           1.05%           1.13% / 1.05%
   Lane utilization                 62.7%           62.9%           62.7% / 62.9%
   Detailed-route violations        0, 0            0, 0            0
   ===============================  ==============  ==============  ==================

The detailed router ended with 0 violations on both levels of both
releases, and the ECO stage found both levels met at its own extraction
(release 1.0: lane +63.3 / +7.5 ps, top +29.9 / +3.8 ps setup / hold;
release 1.1: lane +41.8 / +8.5 ps, top +23.6 / +6.6 ps), so it passed them
on unchanged. These are the flow's figures, not the sign-off's.

4 Not covered
=============

- The sign-off command, the own checks and CI were not run again on these
  builds.
- Only the lane of release 1.1 is compared by checksum; the other layouts
  are compared by their figures.
