Release 1.1
===========

Release 1.1 is commit ``bff2579``. Both levels were built by one ``make signoff`` in an empty build
folder from a clean clone, and judged by ``signoff run --release`` at both levels. The pipe is signed
off (``SIGNOFF PASS`` in both of its runs). The block is not: its release run ends ``SIGNOFF FAIL``
on slack, electrical rules, clock-pin slew at TT and the view of the pipe in its database, the four
items that stand open in ``signoff/pending``, and every other check passes, DRC, LVS and routing
among them.

The run
-------

The checkout was a fresh clone of commit ``928b8a9`` in a folder of its own under ``/var/cache``,
with an empty build folder, at the thread counts that the Makefile pins. ``make signoff`` now builds
the pipe first, with the top's synthesis beside it, and then runs the pipe's sign-off beside the
top's build. The run was stopped and started again twice in the same folder, each time after a
commit that changed only files of stages that had not yet run or had to run again:

=====================  ===================  =================================================================
time (UTC)             commit               what happened
=====================  ===================  =================================================================
14:35                  ``928b8a9``          ``make signoff`` started
14:40                  ``b49781e``,         pulled before the pipe's ECO stage began: the ECO stage removes
                       ``ad2112b``          dead buffers and leaves kept clock drivers alone in its slew
                                            pass
15:42                  ``297753e``          stopped and started again: the pipe's ECO round read -7.1 ps on
                                            its routed wires at ``u_pointer_odd``'s enable, so a clock
                                            delay went ahead of both pointer arrays; the pipe was rebuilt
                                            from its ECO stage
16:05 to 16:13                              the make's pipe sign-off (``--record``): every check passes,
                                            but the run fails on the pending row of the pipe's slew pins,
                                            which no longer fail; the row was removed (``dafa12b``)
16:15 to 16:25         ``9449496``          ``signoff run --release`` on the pipe, beside the top's build
17:10                  ``afed875``          stopped and started again: the top's detailed route stayed at
                                            331 violations, all where far-row nets drop at the near-row
                                            pipes' north edges, which the new edge obstructions closed;
                                            the top was rebuilt from its floorplan with only the west and
                                            east edges closed
17:15 to 17:25                              the make's pipe sign-off again, on the same pipe:
                                            ``SIGNOFF PASS``
17:10 to 19:20                              the top built to GDS (detailed route 32 min, ECO round 54 min)
19:20 to 19:43                              the make's top sign-off (``--record``), alone, 22.6 min
19:43                  ``bff2579``          the top's record and pending rows committed;
                                            ``signoff run --release`` on the top started, with the own
                                            checks and the top's hand-off views beside it
=====================  ===================  =================================================================

The commits between ``afed875`` and ``bff2579`` changed only ``runs/signoff.csv``, the README and
``signoff/pending``. Every stage of the final databases therefore ran on the files of commit
``afed875`` or on files that equal them, and ``make`` made every stage of both levels in this folder.

Stage by stage
--------------

Setup and hold from the flow's own reports (at SS up to the route stage, at SS and FF in the ECO
round, the route row being the ECO round's reading of the route stage's extraction), and sign-off's:

===================  ==========  =============  =========  ============  =================
stage                pipe setup  pipe hold      top setup  top hold      top area
===================  ==========  =============  =========  ============  =================
placement            -6.6 ps     +11.2 ps       -3.7 ps    +32.6 ps      111,683 um2 (72%)
clock tree           -7.3 ps     +11.7 ps       -27.2 ps   +5.6 ps       112,432 um2 (73%)
global route         -23.2 ps    +11.1 ps       -17.9 ps   -35.6 ps      112,462 um2 (73%)
route, extracted     -21.0 ps    +3.2 ps        -28.2 ps   -32.5 ps
ECO round, estimate  +4.4 ps     +12.0 ps       -10.5 ps   +12.0 ps      112,847 um2 (73%)
ECO round, routed    +7.3 ps     +10.2 ps       -53.4 ps   -4.6 ps
sign-off             +7.3 ps     +10.2 ps (FF)  -50.7 ps   -4.6 ps (FF)
===================  ==========  =============  =========  ============  =================

Global routing ended with no overflow at either level, and both detailed routes with no violation.
The pipe's area went from 8,653 um2 at placement to 9,179 um2 at the end. The top's ECO round put in
3,765 hold buffers on 2,975 endpoints (4,681 after the tree and 148 at global route), and its hold
guard took out none, since no new hold buffer had under 30 ps of setup slack on the round's
estimate. Of the 29 pins that its routed check found over the transition limit, one stayed at
320.7 ps after its slew pass.

Each stage's time and peak memory, from ``build/stage_resources.log``:

=====================  ====================  =====================
stage                  pipe                  top
=====================  ====================  =====================
placement              1.6 min, 1.0 GB       9.7 min, 2.5 GB
clock tree             2.1 min, 1.1 GB       11.3 min, 1.6 GB
global route           3.0 min, 1.6 GB       10.2 min, 2.9 GB
detailed route         26.9 min, 14.2 GB     31.9 min, 10.8 GB
ECO round              19.8 min, 15.7 GB     53.6 min, 15.3 GB
final                  1.2 min, 1.6 GB       5.1 min, 3.9 GB
sign-off run           8.4 min, 6.6 GB       22.6 min, 13.9 GB
=====================  ====================  =====================

Pipe
----

The pipe's ECO round put a ``BUFx3`` and a ``BUFx6f`` ahead of each of the four arrays' clock pins,
inserted 489 hold buffers, and read on its own extraction of the routed result:

.. code-block:: text

   eco: routed check 0, 0 pins over the transition limit
   eco: routed check 0, setup 7.3 ps (total 0.0 ps), hold 10.2 ps (total 0.0 ps)

Its release run:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       35 of 35 items passed
   SIGNOFF PASS cce_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   ir drop/VDD 0.59686 % (at most 1), drop/VSS 0.82229 % (at most 1)
   clocks port_skew/func/SS/clk 0.025042 ns (at most 0.0476); 0 of 853 port registers over
   clocks slew/func/TT 38.333 ps (at most 60); 0 of 3649 pins over

The lock check was not applicable in this checkout, which has no locked copy of the limits beside
it.

Block
-----

The make's sign-off run of the top ended ``SIGNOFF FAIL``. Routing, DRC, LVS and levels failed only
on their pending rows from top I, which no longer fail, so those rows were removed (``bff2579``):
the three LVS shorts, the two M1 minimum-area faults and the levels failure are gone. What fails:

.. code-block:: text

   OPEN  slack        27 of 30 items passed
           fail setup/func/SS: -0.050679 ns (at least 0), frag_valid to u_dist.u_input_gate/ENA; 7 of 27715 endpoints miss, by 0.139 ns in all
           fail hold/func/FF: -0.004634 ns (at least 0), u_dist.beat_data[42]_reg/QN to u_tag_merge.buffer[0].present.landing[9]_reg/SI; 1 of 27667 endpoints miss
           fail hold/shift/FF: -0.004634 ns (at least 0), (the same path); 1 of 39812 endpoints miss
   OPEN  electrical   17 of 19 items passed
           fail slew/func/SS: 1 pins over; worst _38728_/A 0.3207 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 85.009 ps (at most 60), u_dist.beat_data[115]_reg/CLK; 9 of 12126 pins over
   OPEN  macros       6 of 7 items passed
           fail lef/cce_pipe: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   SIGNOFF FAIL cce (not signed off): 20 passed; failed: routing, drc, lvs, levels; open: macros, slack, clocks, electrical

   clocks port_skew/func/SS/clk 0.031483 ns (at most 0.0476); 0 of 2373 port registers over
   ir drop/VDD 1.1883 % (at most 1.5), drop/VSS 1.257 % (at most 1.5)
   power total 276 mW on the run test=workload, mode func, corner TT

The setup misses have a new cause. Every one runs from ``frag_valid`` into the enable of the input
register bank's clock gate or one of its two copies. The input's 380 ps is budgeted against the
registers' mean clock arrival (625 ps at SS), but the gate's clock pin sits near the root of the tree
at 491 ps, and the enable's last net (31.7 fF, driven by a long-wire buffer) reaches the gate at
199 ps of slew. The sector ready and tag merge paths of release 1.0 and top H, and top I's hold
buffer on a landing register, are no longer among the failing paths. The one hold miss is a scan
hop at FF. The macros failure comes from the flow: the top is placed on the pipe's placed abstract,
and its database keeps that master's obstructions (0.155 um narrower at the west edge) after the
final views are read, in one make run as well.

The release run of the top, at commit ``bff2579`` with those rows updated, gave the same items and
figures under the release bars:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
   FAIL  slack        27 of 30 items passed
   FAIL  macros       6 of 7 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  lvs, drc, routing, levels, goals, record, and 19 more
   SIGNOFF FAIL cce (not signed off): 25 passed; failed: macros, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

Mutants at the top: 29 of 30 and 19 of 20 caught. The two survivors are the ones of the earlier
draws on this RTL, the ``claim`` comparison of pass two (``rtl/cce_pass2.sv`` line 368) and ``!hold``
stuck at 1 in its ``issue`` (line 284), whose reasons stand in ``runs/mutant_survivors.rst``.

Own checks
----------

``make signoff`` ran the own checks on the outputs of its sign-off runs:

=======================================  ==========================================================
check                                    result on release 1.1's final outputs
=======================================  ==========================================================
scan shift, pipe (4 chains)              pass
scan shift, top (17 chains)              pass
four-state reset, pipe RTL and netlist   pass
four-state reset, top RTL                pass
flat timing across the hierarchy         fail: setup -51.6 ps at SS, hold -0.1 ps at SS and
                                         -4.6 ps at FF
clock-path slew, pipe                    pass at SS, TT and FF in both modes
clock-path slew, top                     fail: 16 pins at SS (worst
                                         ``u_dist.column[0].u_gate_part4/CLK`` 109.8 ps), 12 at
                                         TT, 18 at FF, against 85 ps
floorplan and cells, pipe                fail: utilization 54.1% (53% +/- 1); SLVT 4.4%
floorplan and cells, top                 pass: channels 10.26 um with no cell, 264,330 cells,
                                         SLVT 3.8%, every cell approved
=======================================  ==========================================================

The four-state run on the top's netlist stays out of the own checks, as before (its row in
``signoff/pending``).

Hand-off views
--------------

``make handoff`` wrote every view of both levels from the final databases, the pipe's at 16:15 and
the block's at 19:45, beside the release run. ``make check-handoff``:

.. code-block:: text

   check_handoff_pins: PASS (cce_pipe)
   check_handoff_pins: PASS (cce)
   model_timing_cce_pipe_SS:  compared: 1708 port checks, largest difference +7.5 ps, tolerance 10.0 ps  PASS
   model_timing_cce_pipe_FF:  compared: 1708 port checks, largest difference +5.8 ps, tolerance 10.0 ps  PASS
   model_timing_cce_SS:       compared: 2408 port checks, largest difference +7.3 ps, tolerance 10.0 ps  PASS
   model_timing_cce_FF:       compared: 2408 port checks, largest difference +3.3 ps, tolerance 10.0 ps  PASS

The pipe's models, which came out up to 117 ps early at their outputs in release 1.0, now pass, so
their pending row is gone.

What stays open
---------------

=======================================  ==========================================================
item                                     figure in this run
=======================================  ==========================================================
top setup                                -50.7 ps at SS, 7 endpoints (``frag_valid`` into the
                                         input gates' enables)
top hold                                 -4.6 ps at FF, 1 scan hop
top transitions                          1 pin at 320.7 ps against 320 ps at SS
top clock-pin slew at TT                 9 pins over 60 ps, worst 85.0 ps
top view of the pipe                     12 differences (the placed abstract's obstructions)
pipe utilization (own)                   54.1% against 53% +/- 1
flat timing (own)                        setup -51.6 ps at SS, hold -4.6 ps at FF
top clock-path slew (own)                16 pins over 85 ps at SS
=======================================  ==========================================================

Each has its attempts and its cause in ``signoff/pending``. Against release 1.0 the block's setup
went from -113.5 to -50.7 ps, its hold misses from 34 endpoints to one, its slew pins from 37 to one,
and the far-row pipes' clock roots are off the clock-path slew list. Not run: a second ``make signoff``
from a clean checkout to show that this build repeats.

.. image:: release_1_1_pipe.png
   :width: 360
   :alt: routed pipe of release 1.1, drawn from its GDS

.. image:: release_1_1_top.png
   :width: 480
   :alt: routed top level of release 1.1, drawn from its GDS without the M8 mesh
