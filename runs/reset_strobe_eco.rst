.. ============================================================================
.. reset_strobe_eco.rst
.. Slot strobe at a core reset, and the ECO run again
.. ============================================================================

====================================================
Slot strobe at a core reset, and the ECO run again
====================================================

1 Faults
========

The code generator sampled ``slot_strobe`` into ``strobe_pin``, which has no
reset, and took a strobe where ``strobe_pin`` was high and its history
``strobe_seen`` low. The core reset cleared ``strobe_seen``, so a pin that
was sampled high at the third ``core_clk`` edge after ``core_rst_n`` rose
(E3) read as a rising edge in the first cycle out of reset, however long it
had been high. SLOTS then read 1 and a slot restart went to the lanes,
against the rule of the specification, section 7, that a transfer offered
before the reset ends is not taken. This holds in every release. The
change, ``eco/reset_strobe.patch``, holds ``strobe_seen`` at 1 in reset, so
that the first strobe taken is a rising edge sampled at E4 or later. No
other input has a history register whose reset value turns a level held
through the reset into an event: the lane's ``rx_valid`` history is reset
to 0 and looks for a fall, and the toggles between the domains follow their
sources through the reset.

Release 1.2 also sent no more frames past about 1.02 ns when lanes left
while the solver was more than a period behind, since the period's end
cleared the stream limit and count of a lane whose next period had already
started. The solver change of ``eco/overwrite_count.patch`` (specification,
section 3.5) already mends this, but no run covered it.

2 Runs
======

Both runs follow another run in the same simulation, since the sign-off
takes twelve runs at most.

The reset_strobe run (after the resets run, ``+reset_strobe_after``) gives
each case its own core reset of 16 to 20 cycles, with CTRL = 0x0000FF01 and
every receive bus running. The strobe is sampled high at E3 only, raised in
the reset and held to E8, raised four cycles before the reset and held to
E9, or first sampled at E2 and held to E10. SLOTS is read 40 core and 30
hclk cycles after the release and must be 0. A one-cycle strobe at E2 must
be refused and one at E4 taken, and a strobe after the resets must join
every lane with no realignment.

The behind_leave run (after the leave run, ``+behind_leave_after
+behind_ns=1.1``) runs the core clock at 1.1 ns with PERIOD = 1, disables
lanes 3 to 5 in the last window of period 1, and takes them out at a strobe
24 samples into the second window of period 2. FRAMES must rise by one for
each of the next four periods, and the stream must carry as many frames.

The runs were made in the simulator of the project's bench, with the
patched testbench, on the RTL before and after each change, at 888 ps.

::

   reset_strobe, OVERWRITE patch only (strobe not mended):
   ERROR 1798.0 ns SLOTS after a strobe sampled at E3 only: register 038 reads 00000001, expected 00000000
   ERROR 2166.0 ns SLOTS after a strobe raised in the reset: register 038 reads 00000001, expected 00000000
   ERROR 2538.0 ns SLOTS after a strobe raised before the reset: register 038 reads 00000001, expected 00000000
   ERROR 2906.0 ns SLOTS after a strobe first sampled at E2: register 038 reads 00000001, expected 00000000
   BENCH FAIL: 4 errors in reset_strobe

   behind_leave, release 1.2's RTL:
   16450.0 ns: lanes 38 leave at period 2 position 1, SWEEPS 4, FRAMES 1
   ERROR 23562.0 ns FRAMES reads 1 at SWEEPS 6, expected at least 2 in period 1 after the lanes left
   ERROR 30842.0 ns FRAMES reads 1 at SWEEPS 8, expected at least 3 in period 2 after the lanes left
   ERROR 38150.0 ns FRAMES reads 1 at SWEEPS 10, expected at least 4 in period 3 after the lanes left

   behind_leave, patched RTL:
   23562.0 ns: SWEEPS 6, FRAMES 2
   30842.0 ns: SWEEPS 8, FRAMES 3
   38150.0 ns: SWEEPS 10, FRAMES 4
   45430.0 ns: SWEEPS 12, FRAMES 5
   BENCH PASS

On the patched RTL both runs pass at 888 and 833 ps, and so do the two
controls of reset_strobe on the RTL before the change.

3 Waiting window
================

The lane's case of a kept window that waits while the dump before it still
runs (``lane_dump.sv`` line 95) was reached in release 1.2 only at the
phase of the probes run's 2.6 ns step, which the OVERWRITE change moved. A
group's dump takes about 64 x S + 45 core cycles (365 at S = 5), which ends
well inside a window at either grade. The waiting_window step
(``eco/waiting_window.patch``, after the gaps run, ``+waiting_window_after``)
slows the core clock to 1.8 ns from the keep of window 3 until window 4's
verdict has reached the lanes, so that window 3's dump outlasts window 4 in
every lane, below the receive clock's period so that no FIFO fills. A
strobe in the middle of window 5 then discards that window. The step
requires DISCARDS to rise by one and the period's frame to equal the
reference, with OVERWRITE at 0 and STATUS quiet. A copy of the RTL with a
print at that branch showed 8 hits, one a lane, at 888 and at 833 ps, and
none in the probes run. With that branch made to drop the waiting window,
the step failed with ``frame 0: 320 of 2048 beats differ``.

4 ECO stage
===========

The ECO stage was run again from release 1.2's final DEF with the three
patches. The strobe change adds ``u_code_gen.strobe_seen`` to the changed
registers, and its cone is one gate. Synthesis of the patched RTL mapped
the solver's cones a little differently, so the cone gates differ from the
first ECO run (run record functional_eco) by a few cells.

.. table:: ECO stage before and after the strobe change

   ============================  ===================  ===================
   Figure                        First ECO run        This run
   ============================  ===================  ===================
   Registers changed             104                  105
   Registers added               16                   16
   Cone cells added              725                  734
   Repair buffers                216                  208
   Cells added                   1,025                1,024
   Cells removed                 676                  676
   Cells moved, resized          0, 0                 0, 0
   Router violations             0                    0
   ============================  ===================  ===================

The pictures below were drawn from the ECO layout by ``flow/eco_picture.py``
(``make``), with the added cells in red: the whole top, and the part around
the solver.

.. image:: reset_strobe_eco_top.png
   :width: 480

.. image:: reset_strobe_eco_zoom.png
   :width: 600

5 Sign-off figures
==================

The sign-off's checks were run on the ECO layout in the main build, which
also holds release 1.2's layouts of both levels, check by check with
``--only`` and its own output folder. These runs are no sign-off: the
whole runs with the release bars are those of run release_1_3.

::

   signoff run signoff/sie_top_eco.toml --only lock,design,bench,coverage
   signoff run signoff/sie_top_eco_1200.toml --only lock,design,bench
   signoff run signoff/sie_top_eco.toml --only placement,size,frozen,equiv,slack,routing
   signoff run signoff/sie_top_eco_1200.toml --only placement,size,frozen,equiv,slack,routing
   signoff run signoff/sie_top_eco.toml --only placement,size,exceptions,constrained,slack,power,routing --record
   signoff run signoff/sie_top_eco_1200.toml --only placement,size,exceptions,constrained,slack,power,routing --record

Every check named passed. The bench's twelve runs took 96 s at 888 ps and
79 s at 833 ps, and coverage came to 99.5% of lines and 99.3% of branches
at 888 ps, as in release 1.2; the three branches left are those of
release 1.2. The figures against the first ECO run (run record
eco_signoff) follow.

.. table:: Sign-off figures of the top, first ECO run and this run

   ===================================  ==================  ==================
   Figure                               First ECO run       This run
   ===================================  ==================  ==================
   Setup slack, SS, 888 ps              +83.7 ps            +83.7 ps
   Setup slack, SS, 833 ps              +28.7 ps            +28.7 ps
   Hold slack, FF, func                 +4.46 ps            +4.47 ps
   Cells after synthesis                48,448              48,481
   Cell area                            11,875.7 um2        11,875.3 um2
   Wire length                          964,059 um          963,481 um
   Lines / branches covered             99.5 / 99.1%        99.5 / 99.3%
   ===================================  ==================  ==================

The top's power counts each lane with the power of the lane's whole run of
the same grade. In the recording runs above the lane reports came from
power-only runs of the lane, which the top counted without the lanes'
macros (174.96 and 178.27 mW). The lane's two configurations were then run
whole in the main build (SIGNOFF PASS, 28 passed each, not with the release
bars), and the top's power check was run again with ``--record``: 292.08 mW
at 888 ps and 296.38 mW at 833 ps, against 292.08 and 296.36 mW in the
first ECO run.

The own checks were run on the same layout with ``make signoff-own-eco
bumps-current-eco scan-shift-eco xprop-eco signoff-own-bad-eco``, and all
passed: flat setup at SS +72.6 ps at 888 ps and +17.6 ps at 833 ps, flat
hold at FF +5.8 ps in func and +8.4 ps in shift, every memory clock within
8.3 ps of its plan, the bump feed points, the scan shift through all 34
chains, the four-state runs on the patched RTL and the ECO netlist, and
every planted fault failing its check.

6 Not covered
=============

- The stray restart of the unmended RTL reaches the lanes' restart input
  about three edges after the reset ends, before any lane is live again
  after the reset, so no lane takes part from it and only SLOTS shows the
  fault at the ports. The run's checks of
  LIVE, CHIP0 and REALIGNS would see a restart only if it joined lanes. The
  bench does not look inside the design.
- The behind_leave run's frame check is tied to 1.1 ns: a frame comes
  about a window and a half before SWEEPS steps, so at a slower core clock
  the check could fail on a correct design. It checks four periods where
  the fault shows at the first.
- The waiting_window step depends on S = 5. At S = 4 its margin is thin,
  and at S of 3 or less no core period below the receive period reaches
  the case, so the step would pass without covering it. Its SLOTLEN (1,408
  samples) is tied to the case's start.
- The bench took 112 s at 888 ps in the sign-off before the waiting_window
  step, over the sign-off's advice of 40 s.
