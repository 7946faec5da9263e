Top H: the ECO round routes only what changed
=============================================

The ECO round of the block top level repairs slew, setup and hold on the route stage's extraction,
legalizes the new and resized cells, and routes again the nets whose pins changed. At the top it
routed every net again (``eco_reroute_all``), because with only the changed nets unrouted the
detailed router stopped on a pin it could not reach (DRT-1231). Routing everything again throws away
the wires that the repair was timed on. Top G's setup went from -77.3 ps to -113.5 ps at sign-off,
and top H's hold, repaired on the estimate, came back as 1,210 misses at FF.

We reproduced the stop on top H's routed database (record "Top H: the tag choice a cycle ahead, and
the sector control pins mid-channel"), found its cause, and changed the round so that it routes the
changed nets plus the few kept nets that cause the stop. Every run was made in a scratch build on 6
threads, with only the ECO stage and the level's ECO settings changed.

Why the router stopped
----------------------

With ``eco_reroute_all`` at 0 the round repaired exactly as before (4,221 new cells, 9,119 nets
changed, 4,898 of them with wires) and the router stopped 27 minutes in, in its third pass. A second
run from the saved placement stopped on the same pin:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24399.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1921.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_merge.column\[1\].u_column.buffer\[0\].present.u_landing.older\[223\]_reg/SE does not have access point

The pin's net (``net7594``, the scan enable of 32 landing registers) kept its pins and its wire, and
nothing around the register moved. The only new cell within 2 um is a hold buffer in the row below,
under the net's driver and not under the pin. Neither the ECO's placement nor the repair's cells
block this pin.

The cause is in the kept wire. ``SE`` of ``SDFHx1`` has an M2 bar, here from x = 243.535 to
244.553 um at y = 48.015 um. The route stage's router reached it on M2 from the east and stored the
wire in two pieces, split at x = 244.530 um, which is a gcell line:

.. code-block:: text

   M2  (244.521, 48.015) -> (244.530, 48.015)   9 nm from the access point to the split
   M2  (244.530, 48.015) -> (244.665, 48.015)   from the split to the via up to M3

The router computes access points once for each group of cells with the same master, orientation
and offset to the tracks. For this register's group they lie on the bar every 36 nm from 243.549 to
244.521 um, all west of the split. When the database already holds routed nets, the router's first
three passes run in incremental mode over every clip of the die. The third one tiles the die from
an offset of -5 gcells, which puts a clip edge on x = 244.530 um. The clip east of it, from 244.530
to 248.520 um, holds the piece that starts on the bar, so it takes the pin in, but none of the
pin's access points lies inside it, and the router stops.

In the route stage only the first three passes visit every clip. The later ones visit only clips
with violations, so a split on a pin can survive there untested. Routing every net again in the ECO
removed such splits with all the other wires, which is why that round routed clean. The pin that
the level's settings named (``landing_first_reg/D``) came from an earlier build. On top H its wire
ends on an access point.

The rule
--------

Before routing, the stage now reads the kept wires and looks for a split end (a wire end without
extension) that lies on a gcell line, on one of the net's own pins, and not on one of that pin's
access points. Those nets lose their wires as well and are routed from their guides with the
changed ones. The check takes about 4 s. On top H it found six nets, and ``net7594`` is among them:

=======================================================================  =============================================================================  =================
net                                                                      pin                                                                            split at (um)
=======================================================================  =============================================================================  =================
``_05333_``                                                              ``u_regs.count[5].value[5]_reg/SI``                                            (264.480, 22.797)
``_13512_``                                                              ``ahb_hrdata[26]_reg/SI``                                                      (296.400, 21.717)
``u_merge.column[2].u_column.buffer[0].present.u_landing.landing[266]``  ``u_merge.column[2].u_column.buffer[0].present.u_landing.newer[266]_reg/D``    (372.210, 61.983)
``u_merge.column[2].u_column.buffer[1].present.u_landing.landing[207]``  ``u_merge.column[2].u_column.buffer[1].present.u_landing.newer[207]_reg/D``    (384.180, 61.443)
``net7545``                                                              ``u_merge.column[1].u_column.buffer[0].present.u_landing.landing[38]_reg/SE``  (212.610, 53.955)
``net7594``                                                              ``u_merge.column[1].u_column.buffer[0].present.u_landing.older[223]_reg/SE``   (244.530, 48.015)
=======================================================================  =============================================================================  =================

Of the 11,634 split ends that lie on a pin, 11,583 sit on an access point off the gcell lines, and
45 more, on the pipes' M5 pins, sit on a gcell line and on an access point at the same place, so any
clip that holds them also holds the access point. The check takes a split at an access point of any
group of the same master as safe. On top H no split of a standard-cell pin on a gcell line sits on
one.

The level's ``eco_reroute_all`` and the stage's branch for it are gone. The stage now also prints
how many nets go to the detailed router, because the incremental global route drops the wires of
the unchanged nets that it routes again (361 on top H):

.. code-block:: text

   eco: 9119 nets changed, 4898 of them had wires
   eco: 6 kept nets split on a pin away from its access points, routed again: _05333_, _13512_, ...
   eco: 9486 nets without wires go to the detailed router

Routing
-------

====================================  ======================  ==============================
figure                                every net rerouted      changed and split nets
====================================  ======================  ==============================
nets routed from their guides         64,022                  9,486
violations after each pass            26,964, 3,702, 2,687,   24,421, 1,925, 1,465, 59, 0
                                      51, 3, 3, 0
detailed route, wall                  2,276 s                 2,100 s and 1,770 s
detailed route, CPU                   3 h 13 min              2 h 43 min and 2 h 28 min
router's peak memory                  15.6 GB                 18.7 GB and 18.6 GB
DRC at the end, antenna               0, 0                    0, 0
====================================  ======================  ==============================

The reroute-all figures are from top H's own ECO log. The round with the rule ran twice, the second
time with the stage's final text, and gave the same wires on every net. Both runs shared the
machine with other jobs (load 10 to 13 on 15 cores), so the CPU time is the better comparison. The
round saves 16% and 23% of the router's CPU time, not more, because the first three passes still
walk every clip of the die, as in the pipe's trial (record "Pipe: the first ECO round on the routed
database"). Of the 54,536 nets that kept their wires, the repair passes rerouted 1,056 next to
violations.

Timing on the extraction
------------------------

Each routed database was extracted as ``stage_parasitics`` does (the platform's rcx rules) and timed
with the flow's views and constraints, one corner a session. For top H's own ECO database this gives
exactly the sign-off figures of its record (setup -56.0 ps with 458 misses, hold at FF -35.4 ps with
1,210 misses), so the extraction below stands in for sign-off's. The ECO's estimate is the same for
both rounds, since repair and placement are identical (65,417 cells, all in the same place).

==============================  ================  ======================  ======================
at SS and FF                    ECO estimate      every net rerouted      changed and split nets
==============================  ================  ======================  ======================
setup at SS, worst              -57.6 ps          -56.0 ps                -67.4 ps
setup at SS, misses             438               458                     392
setup at SS, total negative     -11,735 ps        -6,733 ps               -5,397 ps
hold at SS, worst (misses)      +8.2 ps (0)       -13.7 ps (43)           -6.1 ps (4)
hold at FF, worst (misses)      +8.0 ps (0)       -35.4 ps (1,210)        -42.4 ps (573)
hold at FF, total negative      0                 -10,660 ps              -10,929 ps
setup at FF, worst              +89.0 ps          +97.7 ps                +84.3 ps
==============================  ================  ======================  ======================

Keeping the wires halves the hold misses and lowers setup's total, but both worst figures are worse,
and neither round is close on hold at FF. Two causes outside the routing rule dominate.

* 519 of the 573 hold misses at FF are inputs of ``pipe[4]``, as 502 were with every net rerouted.
  The round's clock edits upsize ``macro_clock_buffer_48134`` to ``BUFx24``, so its net counts as
  changed and is routed again, and the incremental global route gives it guides on M2 and M3. Its
  wire delay to the pipe's repeater at FF goes from 60.0 ps (route stage) to 114.5 ps, and
  ``pipe[4]``'s clock arrives 60.6 ps later than on the estimate (275.4 against 336.0 ps at
  ``pipe[4].u_pipe/clk``). At ``pipe[4].u_pipe/in_data[207]`` hold reads +27.7 ps on the estimate
  and -42.4 ps extracted. These endpoints were never below the margin, so hold repair did not see
  them, and no hold margin covers a clock that moves by 60 ps.
* The worst setup endpoints are ``sec1_last`` (-57.1 ps on the estimate, -67.4 ps extracted) and
  the tag merge's ``staged`` registers, which the estimate reads up to 70 ps too well (+9.5 ps on
  the estimate at ``u_tag_merge.staged[4]_reg/D``, -60.6 ps extracted and -36.5 ps with every net
  rerouted). Their paths were not traced in this round. Over all endpoints the setup loss at SS has
  a 95th percentile of 27.7 ps (39.7 ps with every net rerouted), and the round's setup margin is
  5 ps.

Spread on the endpoints that hold repair worked on
--------------------------------------------------

Hold repair worked on 2,055 endpoints, those below the 8 ps hold margin at SS or FF before it ran
(the tool counted 2,057). For each of them we compare the slack on the ECO's own estimate (the
stage's parasitics at the end of repair, which read -57.6 ps and +8.0 ps as the stage reported) with
the slack on the extraction. The loss is the estimate minus the extraction, so a positive loss is
slack that the estimate promised and the wires did not give.

=========================  ==================================  ==================================
loss on 2,055 endpoints    changed and split nets              every net rerouted
                           median / 95% / 99% / worst          median / 95% / 99% / worst
=========================  ==================================  ==================================
hold at FF                 +0.1 / +9.8 / +10.9 / +17.7 ps      +0.2 / +18.3 / +21.2 / +26.6 ps
hold at SS                 -1.1 / +12.1 / +14.3 / +19.8 ps     +0.1 / +21.9 / +26.3 / +35.0 ps
setup at SS                +1.9 / +16.7 / +49.9 / +79.8 ps     +0.3 / +17.2 / +43.3 / +92.3 ps
setup at FF                +0.5 / +9.2 / +27.2 / +63.2 ps      -0.0 / +17.3 / +29.3 / +54.3 ps
=========================  ==================================  ==================================

With the wires kept, 27 of these endpoints miss hold at FF on the extraction (worst -4.6 ps) and 2
at SS (worst -1.7 ps), against 453 at FF with every net rerouted. The largest loss at FF is 17.7 ps
at ``u_dist.beat_data[223]_reg/D`` (+18.7 ps on the estimate, +1.0 ps extracted). The 8 ps hold
margin is below the 95th percentile of the loss at both corners. A margin of 13 ps would cover 95%
of these endpoints at both corners, and 20 ps all of them. The setup loss on the same endpoints is
large only where they have setup to spare (their worst extracted setup slack is +177.5 ps at SS).

What was not checked
--------------------

* The final stage, the GDS and a sign-off run were not made on the new ECO database. Its timing
  above is the flow's extraction, which matched sign-off on top H's own ECO database.
* Top G's case (setup from -77.3 to -113.5 ps) was not run again, since only top H's database was
  at hand. The rule was tried on top H alone.
* The router's peak memory rose to 18.7 GB in its guides pass, against 15.6 GB with every net
  rerouted, close to the 20 GB a run may take on this machine.
* The stage fails on unrouted nets but not on violations left at the end of routing. The runs here
  ended with none.
* The round here still added top H's port-leaf delay chains (97 buffers on 68 leaves) before repair,
  as top H's settings asked.
* The hold margin, the clock edits' routing of ``macro_clock_buffer_48134`` and the setup spread of
  the tag merge are left as they are. They are the next steps for hold at FF and setup at SS.

What the flow took from it
--------------------------

The split-wire rule is in the ECO stage, and ``eco_reroute_all`` is gone from both the stage and the
top's settings, so the pipe's round runs the same rule: on the next pipe pass it freed two nets and
routed clean. The top's round repairs hold to a margin of its own, 20 ps (``eco_hold_margin``), which
covers every endpoint of the spread above, and keeps the drivers of the pipe clock chain as they are
(``clock_drivers_kept``), so that their wires are not routed again.
