Top: hold repair kept off setup-critical paths, and dead buffers removed in the ECO round
=========================================================================================

Top I signed off at -92.3 ps of setup, 53 ps worse than the route stage's extraction (-39.0 ps).
Every failing path ran through one hold buffer that the ECO round had put in front of a landing
register's load logic. The round now takes such buffers out again and repairs hold further down the
path. The same round removes two dead buffers on clock leaves, the cause of top I's two M1
minimum-area faults. A trial of the round on top I's routed database read -44.0 ps on its own
extraction of the routed result, against -92.3 ps.

Cause, setup
------------

The worst path at sign-off, read again on top I's final database and SPEF at SS:

.. code-block:: text

   u_merge.column[2]...u_landing.landing_first_reg/QN (SDFHx4)    67.1   727.2
   hold18401/Y (BUFx2_ASAP7_75t_R)        2   20.1 fF  159.3  109.7   836.9
   ...
   u_merge.column[2].u_column.u_stage.entry[1][179]_reg/D                  1577.8
   slack (VIOLATED)                                                         -92.3

``hold18401`` stands at x 325 um and drives ``_48988_`` at x 291 um and another hold buffer at
x 360 um, a 70 um net. On placement's estimate of that net the buffer drove 13.2 fF in 80.2 ps, on
the routed wire 20.1 fF in 109.7 ps. The path also carries about 110 ps of clock skew against it
(launch at 660 ps, capture at 549 ps), so it had little to give.

OpenROAD's hold repair accepts a buffer when the best setup slack among the loads that it takes
exceeds the buffer's delay, and backs it out only when the design's worst setup slack gets worse.
With the route stage's extraction already at -39.0 ps, a buffer that took a path from +40 to -30 ps
passed both tests. Lowering the hold margin from 20 to 12 ps gave -81.4 ps on the same path
(``runs/top_i.rst``), so the margin was not the cause.

Cause, minimum area
-------------------

The two M1.A.1 faults lie at (275.66, 55.94) and (219.93, 37.22) um on ``clknet_leaf_16_clk`` and
``clknet_leaf_23_clk``. In top I's final database each of those points holds a via stack from M5
down to a short M1 piece over a filler cell, with no pin of the net under it. Top I's route
database has exactly two buffers that drive nothing, ``delaybuf_4_clk`` on ``clknet_leaf_16_clk``
and ``wire8164`` on ``clknet_leaf_23_clk``. The final stage removed them (``final: 2 dead ties and
buffers removed``) after routing, and the wire that had reached each buffer's input stayed behind.

The fix
-------

``flow/stages/eco.tcl`` calls a level's ``eco_after_hold`` after hold repair. The top's
(``flow/cce/eco.tcl``) finds every hold buffer that the round added whose output has less than
30 ps of setup slack on the round's estimate, removes it, marks the net of its driver dont-touch,
and runs hold repair again, up to three times. Hold repair skips dont-touch nets, so it puts the
delay on a later net of the hold path. The 30 ps covers the 29.5 ps by which ``hold18401``'s delay
grew from the estimate to the routed wire.

The ECO round now also removes ties and buffers that drive nothing right after it opens incremental
global routing, before any repair. The nets that fed them lose a pin, so the round routes them
again.

Trial
-----

One ECO round on a copy of top I's ``route.odb`` and ``route.spef`` in a folder of its own, at
commit ``ad2112b`` with the top's routed slew pass on, at 6 threads. It took 56 min and 13.3 GB.

.. code-block:: text

   eco: 2 dead ties and buffers removed
   [INFO RSZ-0046] Found 2943 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3302 hold buffers.
   eco: hold guard round 1, 1 hold buffers under 30.0 ps of setup slack taken out
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: hold guard round 2, 0 hold buffers under 30.0 ps of setup slack taken out
   eco: routed check 0, setup -44.0 ps (total -613.1 ps), hold -2.0 ps (total -2.0 ps)
   eco: routed check 1, 0 pins over the transition limit
   eco: routed check 1, setup -44.0 ps (total -611.7 ps), hold -2.0 ps (total -2.0 ps)

=============================================  ==================  ==================  ==================
figure                                         top I (20 ps)       top I (12 ps)       trial (12 ps, guard)
=============================================  ==================  ==================  ==================
hold buffers in the round                      9,590               3,310               3,303
setup after the round                          -92.3 ps (final)    -81.4 ps (final)    -44.0 ps (routed)
hold after the round, SS and FF                -5.5 ps at FF       not signed off      -2.0 ps, 1 endpoint
pins over the transition limit at SS           35 (final)          not signed off      0 (routed)
dead buffers left for the final stage          2                   2                   0
=============================================  ==================  ==================  ==================

The trial's figures are the round's own extraction of its routed result at SS and FF, not a sign-off
run. On the pipe that extraction read the same setup and hold as sign-off (+7.0 and +11.2 ps,
``runs/eco_slew.rst``). The trial did not run the final stage, so DRC and the clock pin slew at TT
were not checked on it. The remaining -44.0 ps is the route stage's -39.0 ps, which the round's setup
repair only takes to -35.0 ps on its estimate. It is set by the ready inputs and the landing
registers' clock skew and is open in ``signoff/pending``.
