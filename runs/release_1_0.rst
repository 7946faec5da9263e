Release 1.0
===========

Release 1.0 is commit ``fc33328``. It was built from a clean checkout by ``make signoff`` and judged
by ``signoff run --release`` at both levels. The pipe is signed off (``SIGNOFF PASS`` in both runs).
The block is not: its release run ends ``SIGNOFF FAIL`` on slack and electrical rules, the two items
that stand open in ``signoff/pending``, and every other check passes.

The run
-------

The checkout was a fresh clone of commit ``fc33328`` in a folder of its own under ``/var/cache``,
with an empty build folder. That commit pins the thread count of each stage in the Makefile (six for
the top's stages up to placement, eight for the rest), as top G was built, so that ``make`` gives top
G again. ``make -j2 signoff`` ran from 20:04:54 to 23:46:27 UTC (3 h 41 min). A first start of the
same run was stopped after 36 minutes by a ``kill`` aimed at another process, and the build folder
was emptied before the start above.

Both levels came out as in the runs that they repeat, stage by stage: the pipe as its clean
rebuild (place -6.6 ps, global route -21.1 ps, final +0.7 ps on the flow's estimate), and the top as
top G (place -16.3 ps, tree -66.7 ps, global route -73.9 ps after repair, final -113.5 ps and
-7,379.1 ps in all).

=====================================  ======================  ======================================
step                                   time (UTC)              result
=====================================  ======================  ======================================
pipe and top to GDS                    20:04 to 22:49          both levels built
``signoff run --release``, pipe        22:49 to 23:03          ``SIGNOFF PASS``, 28 passed
``make signoff``: pipe                 22:49 to 23:02          ``SIGNOFF PASS``, 27 passed, recorded
``make signoff``: top                  23:03 to 23:06          stopped by the kernel (out of memory)
``signoff run --release``, top         23:03 to 23:28          ``SIGNOFF FAIL``, 27 passed, slack
                                                               and electrical failed
``make signoff``: own checks           23:07 to 23:46          flat timing and the top's clock-path
                                                               slew fail, the rest pass
``make handoff``                       23:03 to 23:09          every view written
``make signoff-top``, alone            23:47 to 00:22          ``SIGNOFF OPEN``, 26 passed, slack and
                                                               electrical open, recorded
``make own-checks``, again             00:22 to 00:59          flat timing and the top's clock-path
                                                               slew fail, the rest pass
=====================================  ======================  ======================================

The make's own sign-off run of the top was killed three minutes in by the kernel's out-of-memory
killer (``Out of memory: Killed process 18618 (python3)``). The release run of the top, the hand-off,
the own checks and a trial build of the next top (``runs/top_h.rst``) shared the machine's 47 GB
with it at the time. ``make signoff-top`` was run again alone afterwards, on the same build, with
``--record``. It ended ``SIGNOFF OPEN`` (slack and electrical open, the rest passing) with the same
figures as the release run (setup -113.5 ps, hold -20.2 ps, 276.38 mW), which are those of top G
already in ``runs/signoff.csv``, so the recorded file did not change. The own checks were run
again after it, on its outputs (below).

The release run of the top:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 37 pins over; worst pipe[3].u_pipe/in_data[277] 0.4171 ns (at most 0.32), wire14236/A 0.3804 ns (at most 0.32)
   FAIL  slack        23 of 30 items passed
           fail setup/func/SS: -0.11353 ns (at least 0), u_tag_merge.buffer[1].present.overflow_valid_reg/QN to tag_data[9]_reg/D; 493 of 27485 endpoints miss, by 11.76 ns in all
           fail hold/func/FF: -0.020233 ns (at least 0), u_merge.u_channel1.store[1][23]_reg/QN to u_merge.u_channel1.store[1][63]_reg/SI; 34 of 27437 endpoints miss, by 0.189 ns in all
   PASS  design, bench, size, structure, coverage, equiv, crossings, rtl, gatesim, placement, mutants,
         grid, parasitics, corners, macros, power, lvs, ir, exceptions, clocks, constrained, sdc, drc,
         routing, levels, goals, record
   SIGNOFF FAIL cce (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

   clocks port_skew/func/SS/clk 0.036996 ns (at most 0.0476); 0 of 1197 port registers over
   ir drop/VDD 1.2126 % (at most 1.5), drop/VSS 1.2491 % (at most 1.5)
   figures: ... power_mw=276.38 setup_slack_ns=-0.11353 hold_slack_ns=-0.020233 ...

The release run of the pipe:

.. code-block:: text

   SIGNOFF PASS cce_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ir drop/VDD 0.59686 % (at most 1), drop/VSS 0.60214 % (at most 1)
   figures: ... power_mw=38.548 setup_slack_ns=0.000652 hold_slack_ns=0.009804 ...

The lock check was not applicable in this checkout, which has no locked copy of the limits beside
it. It passes in the working checkout.

Own checks
----------

Both runs of the own checks gave the same results, the second on the outputs of the sign-off run
that ended ``SIGNOFF OPEN``.

=======================================  ==========================================================
check                                    result on the release run's final outputs
=======================================  ==========================================================
scan shift, pipe (4 chains)              pass
scan shift, top (17 chains)              pass
four-state reset, pipe RTL and netlist   pass
four-state reset, top RTL                pass
flat timing across the hierarchy         fail: setup -113.5 ps at SS, hold -25.1 ps at SS
clock-path slew, pipe                    pass at SS, TT and FF in both modes
clock-path slew, top                     fail: 16 pins at each corner and mode
floorplan and cell targets, both levels  pass (cells outside the approved list: none)
=======================================  ==========================================================

The four-state run on the top's netlist stays out of the own checks, as before (its row in
``signoff/pending``).

Hand-off views
--------------

``make handoff`` wrote every view of both levels from the release run's final databases. The
models of commit ``fc33328`` leave out the derates and are optimistic at the block's inputs by up to
49.6 ps (``runs/top_g.rst``). The hand-off stage of commit ``6580db0`` carries the derates into the
models' input checks and writes an early twin of each model for hold. It changes no database, so
``make handoff`` was run again at that commit on the same build (23:48 to 23:59), and
``make check-handoff`` read the result with the check script of commit ``652cc18``, which finds the
model's cell by the library name in the file and leaves the unread inputs out only at inputs:

.. code-block:: text

   check_handoff_pins: PASS (cce_pipe)   LEF 856 signal and 2 supply pins, GDS 858 pin nets, table 856 pins
   check_handoff_pins: PASS (cce)        LEF 1248 signal and 2 supply pins, GDS 1250 pin nets, table 1248 pins
   model_timing_cce_SS:       compared: 2408 port checks, largest difference +7.3 ps, tolerance 10.0 ps    PASS
   model_timing_cce_FF:       compared: 2408 port checks, largest difference +3.5 ps, tolerance 10.0 ps    PASS
   model_timing_cce_pipe_SS:  compared: 1708 port checks, largest difference +116.6 ps, tolerance 10.0 ps  FAIL
   model_timing_cce_pipe_FF:  compared: 1708 port checks, largest difference +123.5 ps, tolerance 10.0 ps  FAIL

The pipe's models miss at their outputs only, for the reason in ``doc/integration.rst`` (section
"Timing model") and the row ``model_timing`` of ``signoff/pending``.

What stays open
---------------

=======================================  ==========================================================
item                                     figure in this run
=======================================  ==========================================================
top setup                                -113.5 ps at SS (tag merge), 493 endpoints
top hold                                 -20.2 ps at FF, -15.0 ps at SS (34 scan hops)
top transitions                          37 pins over 320 ps at SS
flat timing (own)                        setup -113.5 ps, hold -25.1 ps at SS, -20.2 ps at FF
top clock-path slew (own)                16 pins over 85 ps (far-row pipe clock roots)
pipe timing model (own hand-off check)   outputs 24 to 117 ps early at SS
=======================================  ==========================================================

Each has its three attempts and its cause in ``signoff/pending``.
