Pipe: slew checked on the ECO round's routed wires
==================================================

The latest pipe failed sign-off on electrical rules: 13 pins over the 320 ps transition limit at SS,
worst ``hold7105/A`` at 468.9 ps and ``_39578_/A2`` at 466.4 ps, and ``hold7105/A`` again at TT
(320.9 ps). The ECO round now extracts its routed result, sizes up the drivers of the nets that are
over the limit on those wires, and routes them again. The rebuilt pipe has no pin over the limit at
any corner, and its setup and hold figures are unchanged.

Cause
-----

The 13 pins lie on four nets. Each is the ``QN`` of an ``SDFHx1`` write-data register of
``u_color_odd`` (``wdata[194]``, ``[218]``, ``[201]`` and ``[198]``) and drives an AO21, a hold
buffer that the round inserted, and the scan input of a neighbouring register. All pins of a net lie
within 15 um of each other. At the route stage these nets carried 4.4 to 4.9 fF. The round's hold
repair put a buffer in front of one load of each, so the nets were routed again, and they came out
at 22.8 to 33.8 fF. The wire of ``_03762_`` spans x 66.2 to 110.7 um and y 14.8 to 57.8 um, while
its four pins lie between x 103.2 and 104.3 um and y 32.8 and 47.4 um.

The round repairs slew on the route stage's extraction and estimates every changed net from
placement, so such a detour cannot be seen before routing. A larger margin only changes which nets
repair touches: at a 10% slew margin one pin failed at sign-off, at 20% these 13.

The fix
-------

A level may now set ``eco_routed_slew_passes``. After its detailed route the round writes a copy of
the database, extracts it in a separate OpenROAD session with the platform's rcx rules (as
``stage_parasitics`` does), and reads the result at the repair corners. The separate session is
needed because ``extract_parasitics`` rewrites the wires in memory, and a second detailed route in the
same session reads every net's wire back from the database. Then, for every net with a pin over the
limit, the driver is replaced by the smallest cell of its own library and function that brings the
net under the limit less ``eco_routed_slew_margin`` on the extracted wire. Resized cells are
legalized with the unchanged cells locked, the nets whose pins changed lose their wires (with the
split-wire rule of the record "Top H: the ECO round routes only what changed"), and the round routes
them again and checks once more. It stops when no pin is over, when no driver can be made stronger,
or after the level's number of passes. The pipe sets two passes and a 10% margin, so the target is
288 ps. A level that does not set the option runs the round as before: with the two settings taken
out, the changed stage wrote a database identical, byte for byte, to the unchanged stage's.

We first tried ``repair_design -slew_margin 10`` on the extracted wires. In its first pass it sized
three of the four registers up one step (``SDFHx1_ASAP7_75t_L`` to ``SDFHx2_ASAP7_75t_R``) and left
``wdata[198]`` alone, and 3 pins stayed over (327.5, 323.8 and 321.9 ps). In its second pass it
reported the 3 nets repaired without changing a cell, and the detailed router then ran for 438 s with
nothing to route. ``repair_design`` judges a rebuffer on the net's placement estimate, which shows
none of the detour, so the stage sizes the drivers itself.

The round on the pipe's routed database:

.. code-block:: text

   eco: routed check 0, 13 pins over the transition limit: hold7105/A 468.9 ps, _39578_/A2 466.4 ps, ...
   eco: routed check 0, setup 7.0 ps (total 0.0 ps), hold 11.2 ps (total 0.0 ps)
   eco: slew pass 1, u_color_odd.wdata[194]_reg SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L (468.9 to 270.0 ps on its routed wire)
   eco: slew pass 1, u_color_odd.wdata[218]_reg SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L (346.7 to 214.3 ps on its routed wire)
   eco: slew pass 1, u_color_odd.wdata[201]_reg SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L (332.1 to 189.6 ps on its routed wire)
   eco: slew pass 1, u_color_odd.wdata[198]_reg SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L (327.5 to 194.5 ps on its routed wire)
   eco: 17 nets changed, 17 of them had wires
   eco: 1 kept nets split on a pin away from its access points, routed again: net1536
   eco: 41 nets without wires go to the detailed router
   eco: detailed route took 802 s
   eco: routed check 1, 0 pins over the transition limit
   eco: routed check 1, setup 7.0 ps (total 0.0 ps), hold 11.2 ps (total 0.0 ps)

The 17 nets are the inputs and outputs of the four registers, their clock nets among them. The router
gave the four nets the same detours again (``_03762_`` at 34.0 fF with the same extent), so the
stronger drivers, not shorter wires, bring them under the limit.

Results
-------

Sign-off ran with the groups electrical, slack, parasitics, routing, drc and lvs on the rebuilt pipe,
and all passed. The figures before are from the latest pipe's sign-off.

======================================  ==========================  ==========================
figure                                  before                      after
======================================  ==========================  ==========================
pins over 320 ps at SS, worst           13, ``hold7105/A`` 468.9    0, ``hold6982/A`` 317.4
pins over 320 ps at TT, worst           1, ``hold7105/A`` 320.9     0, ``hold6982/A`` 221.2
pins over 320 ps at FF, worst           0, ``hold7105/A`` 245.3     0, ``_36545_/A2`` 180.6
pins over 288 ps at SS                  20                          4
setup at SS, TT, FF                     +7.0, +98.8, +136.9 ps      +7.0, +98.8, +136.9 ps
hold at SS, TT, FF                      +31.8, +19.1, +11.2 ps      +31.8, +19.1, +11.2 ps
cells in the final netlist              35,501                      35,501
ECO stage on 6 threads                  1,339 s, 15.1 GB            2,079 s, 15.3 GB
======================================  ==========================  ==========================

The pins over 288 ps are counted on the flow's extraction, which gave the same 13 pins and slews as
sign-off before the change. The ECO stage's time before is from the unchanged stage on 6 threads,
whose database was identical to the latest pipe's, built on 8 threads.

The worst figures do not move, but single endpoints do. Comparing every register input, macro input
and output on the final extraction:

* At FF, hold fell by more than 1 ps at 12 endpoints. The largest loss is 34.9 ps at
  ``u_color_odd.u_ram/wd_in[194]`` (118.1 to 83.2 ps), behind a resized register, and the lowest
  among them is ``wd_in[213]`` (17.7 to 14.3 ps).
* At SS, setup gained up to 111.6 ps at ``wd_in[194]``, and lost at most 5.6 ps elsewhere
  (``wd_in[225]``, 624.9 to 619.4 ps).
* The rerouted clock nets moved 39 to 45 clock pins by at most 0.5 ps.

The check took 869 s of the round by the stage's own count. Of that, 802 s is the detailed route of
41 nets, since the router's first three passes visit every clip of the die, and 67 s is the two
extractions with their reading, the legalization and the global route. The stage as a whole ran
740 s longer than before. Its first detailed route, the same in both runs, took 1,217 s before and
1,094 s here, since other jobs shared the machine.

What was not checked
--------------------

* Sign-off ran only the six groups above, so it reports PARTIAL. Equivalence, clocks, placement,
  power, IR drop and the rest were not run on the rebuilt pipe.
* The pipe's timing views and the top level were not rebuilt. The top's round, which does not set the
  option, was not run with the changed stage. Its first pass now runs through procedures shared with
  the check, which gave the identical database on the pipe only.
* The detours themselves were not traced. The four nets still carry 22.7 to 34.0 fF, and the cause
  of the router's path (guides or congestion next to ``u_color_odd``) is open.
* The check acts only on pins over the limit. ``hold6982/A``, on a net that the pass left alone,
  signs off at 317.4 ps, 2.6 ps under the limit.
* The variant with ``repair_design`` was not taken through the final stage or sign-off.
* After these runs the stage's lookup of a pin's net was changed so that a port over the limit does
  not stop the stage. That text was run on the pipe up to the second detailed route only, with the
  same four resizes.
* The flow document does not yet describe the option.
