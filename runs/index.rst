.. ============================================================================
.. index.rst
.. Table of the implementation runs
.. ============================================================================

===================
Implementation runs
===================

Each run that decided something has a record of its own. The runs are listed
in the following table, in the order they were made. WNS and TNS are setup
figures at the slow corner of the stage reached: with ideal clocks after
placement, with the clock tree after it, and from the sign-off run's
extraction after routing. Hold is the worst of both modes and all corners
that the stage times. Overflow is that of global placement up to placement
and that of the first global route (in tracks) after it, with, in brackets
where it differs, what the incremental routes after the repairs left before
detailed routing. DRC counts the router's violations. The area is the cell
area that the placer reports, macros included, and for the runs taken to
GDS the sign-off's cell area without macros.

.. table:: Runs

   =======================  =====================  ==========  ===========  ========  =========  ====  ============
   Record                   Level, stage reached   WNS         TNS          Hold      Overflow   DRC   Area
   =======================  =====================  ==========  ===========  ========  =========  ====  ============
   lane_first_placement     lane, placement        -17.0 ps    -18.6 ps     not run   0.099      n/a   6,001 um2
   lane_first_placement     lane, placement        -1.6 ps     -1.6 ps      not run   0.099      n/a   6,001 um2
   chain_ends               top, placement         -586.4 ps   -60,660 ps   not run   0.099      n/a   128,131 um2
   chain_ends               top, placement         -834.3 ps   -85,419 ps   not run   0.099      n/a   not kept
   top_channels             top, placement         -309.2 ps   -33,586 ps   not run   0.099      n/a   not kept
   top_channels             top, placement         -381.8 ps   -66,772 ps   not run   0.099      n/a   136,064 um2
   lane_first_placement     lane, placement        -17.2 ps    -17.2 ps     not run   0.099      n/a   6,573 um2
   top_first_placement      top, placement         -329.3 ps   -36,058 ps   not run   0.100      n/a   137,301 um2
   top_first_placement      top, placement         -232.2 ps   -35,418 ps   not run   0.099      n/a   137,301 um2
   lane_clock_tree          lane, clock tree       +61.2 ps    0 ps         -40.8 ps  n/a        n/a   7,083 um2
   lane_clock_tree          lane, clock tree       +60.2 ps    0 ps         +9.1 ps   n/a        n/a   6,739 um2
   lane_first_signoff       lane, GDS              +67.5 ps    0 ps         -17.9 ps  0          0     6,750 um2
   lane_first_signoff       lane, GDS              +67.7 ps    0 ps         +4.9 ps   0          0     6,770 um2
   lane_first_signoff       lane, GDS              +67.7 ps    0 ps         +8.9 ps   0          0     6,799 um2
   top_pipelined_placement  top, placement         -12.2 ps    -21.0 ps     not run   n/a        n/a   138,964 um2
   lane_signoff_pass        lane, GDS              +62.4 ps    0 ps         +7.9 ps   1          0     6,960 um2
   top_first_signoff        top, clock tree        +15.0 ps    0 ps         +6.4 ps   n/a        n/a   not kept
   top_first_signoff        top, GDS               +59.2 ps    0 ps         +8.2 ps   134        0     11,576 um2
   top_store_hub            top, global route      n/a         n/a          not run   222        n/a   not kept
   top_store_hub            top, global route      -3.1 ps     n/a          -6.2 ps   54         n/a   not kept
   top_store_hub            top, routing           -13.4 ps    n/a          -8.1 ps   2          0     11,970 um2
   release_1_0              lane, GDS              +66.6 ps    0 ps         +7.9 ps   0          0     7,031 um2
   release_1_0              top, GDS               +37.8 ps    0 ps         +5.8 ps   2 (7)      0     12,084 um2
   grade_first_timing       top, GDS at 833 ps     -17.2 ps    -161.6 ps    not run   n/a        n/a   12,084 um2
   grade_closure            top, GDS at 833 ps     +26.0 ps    0 ps         +8.2 ps   0 (0)      0     11,964 um2
   release_1_1              lane, GDS at 888 ps    +91.8 ps    0 ps         +8.1 ps   0          0     7,055 um2
   release_1_1              lane, GDS at 833 ps    +55.9 ps    0 ps         +8.1 ps   0          0     7,055 um2
   release_1_1              top, GDS at 888 ps     +90.8 ps    0 ps         +7.0 ps   0 (0)      0     11,964 um2
   release_1_1              top, GDS at 833 ps     +35.8 ps    0 ps         +7.0 ps   0 (0)      0     11,964 um2
   bench_first_run          bench only             n/a         n/a          n/a       n/a        n/a   n/a
   solver_live_delay        top, GDS at 888 ps     +77.3 ps    0 ps         +6.5 ps   0 (2)      0     11,840 um2
   solver_live_delay        top, GDS at 833 ps     +22.3 ps    0 ps         +6.5 ps   0 (2)      0     11,840 um2
   release_1_2_first        lane, GDS at 888 ps    +91.8 ps    0 ps         +8.1 ps   0          0     7,055 um2
   release_1_2_first        lane, GDS at 833 ps    +55.9 ps    0 ps         +8.1 ps   0          0     7,055 um2
   release_1_2_first        top, GDS at 888 ps     +77.3 ps    0 ps         +6.5 ps   0 (2)      0     11,840 um2
   release_1_2_first        top, GDS at 833 ps     +22.3 ps    0 ps         +6.5 ps   0 (2)      0     11,840 um2
   release_1_2              lane, GDS at 888 ps    +91.8 ps    0 ps         +8.1 ps   0          0     7,055 um2
   release_1_2              lane, GDS at 833 ps    +55.9 ps    0 ps         +8.1 ps   0          0     7,055 um2
   release_1_2              top, GDS at 888 ps     +83.4 ps    0 ps         +4.5 ps   0 (1)      0     11,831 um2
   release_1_2              top, GDS at 833 ps     +28.4 ps    0 ps         +4.5 ps   0 (1)      0     11,831 um2
   releases_rebuilt         lane, GDS (1.0)        not run     not run      not run   n/a        0     7,031 um2
   releases_rebuilt         top, GDS (1.0)         not run     not run      not run   n/a        0     12,084 um2
   releases_rebuilt         lane, GDS (1.1)        not run     not run      not run   n/a        0     7,055 um2
   releases_rebuilt         top, GDS (1.1)         not run     not run      not run   n/a        0     11,964 um2
   functional_eco           top, ECO stage         +23.0 ps    0 ps         +8.1 ps   0          0     11,876 um2
   eco_signoff              top ECO, GDS, 888 ps   +83.7 ps    0 ps         +4.5 ps   0          0     11,876 um2
   eco_signoff              top ECO, GDS, 833 ps   +28.7 ps    0 ps         +4.5 ps   0          0     11,876 um2
   reset_strobe_eco         top ECO, GDS, 888 ps   +83.7 ps    0 ps         +4.5 ps   0          0     11,875 um2
   reset_strobe_eco         top ECO, GDS, 833 ps   +28.7 ps    0 ps         +4.5 ps   0          0     11,875 um2
   release_1_3              top ECO, GDS, 888 ps   +83.7 ps    0 ps         +4.5 ps   1          0     11,875 um2
   release_1_3              top ECO, GDS, 833 ps   +28.7 ps    0 ps         +4.5 ps   1          0     11,875 um2
   =======================  =====================  ==========  ===========  ========  =========  ====  ============

The grade_first_timing row is the release 1.0 layout timed at 833 ps by the
sign-off command's timing group. The grade_closure row gives the own flat
timing of both levels at 833 ps and the flow's cell area of the top. The
bench_first_run row is a run of the release 1.1 testbench alone, at three
core periods. The release_1_2_first rows are the first candidate of release
1.2, commit fecbea3, which the own flat timing failed; the release_1_2 rows
are the release.

The releases_rebuilt rows are the commits of releases 1.0 and 1.1 built
again from clean checkouts, without the sign-off; their area is the flow's
final cell area, equal to that of each release's run record.

The functional_eco row is the ECO stage on release 1.2's top, timed by the
stage at its own corners at 833 ps; its overflow is that of the global
route of the changed nets. The eco_signoff rows are the sign-off runs of the
ECO layout on the main build, which is not a release run. The
reset_strobe_eco rows are the ECO run again with the slot strobe change,
judged on the main build check by check. The release_1_3 rows are the release run of
the ECO layout, whose overflow is the end of the ECO stage's whole-block
global route; the lane of that run is that of release 1.2.
