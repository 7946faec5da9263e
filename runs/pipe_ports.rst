Pipe I: port buffers, spread pins, input hold and a clock port buffer
=====================================================================

Release 1.0's pipe signed off, but three of the block's misses started at its ports. Its timing
model put the clock-to-output arcs 24 to 117 ps early at SS, because each output flop also drove
logic inside the pipe and the model leaves out the port net's resistance. Top H's far-row inputs
ran sideways along the row channel to pins packed at 0.096 um (69 pins over the 320 ps limit), and
545 of its 1,210 hold misses at FF were pipe inputs. Its far-row clock roots read 117 ps of
transition at TT against 85 ps (``runs/top_h_clocks_hold.rst``). Pipe I is the pipe built on
commit ``931ee1b`` and the ECO changes after it, with these changes:

* The 856 pins stand at 0.144 um, every third M5 track, from x = 3.9 to 138.2 um, and none under the
  top's pair of M7 supply straps on the pipe's centre line (``doc/flow.rst``, "Pipe floorplan").
* Every port has a buffer of its own at its pin, in four rows along the south edge: 293
  ``BUFx6f`` outputs and 562 ``BUFx2`` inputs (``place_port_buffers``).
* The functional inputs keep 30 ps of hold inside the pipe (``-min -30`` in the pipe's SDC), the
  scan enable 0 ps.
* A ``BUFx4`` stands at the clock port (``clock_port_buffer``), so the wire outside ends on one
  small load.
* The ECO round frees the kept nets whose wire was split on a pin away from its access points
  (``runs/eco_routing.rst``), and repairs slew to a 20% margin.

Build
-----

The pipe was built by ``make`` in an empty folder at the pinned thread counts, but not in one pass.
Its clock tree stage was run three times while the stage's scripts were corrected (EST-0104 from a
deleted repeater, then from a buffer inserted without an estimate), its global route stage was run
again after its script was edited while it ran, and its ECO round ran three times: the first stopped
on DRT-1231, the second routed clean with the split-wire rule, and the third added the 20% slew
margin after the first sign-off run. Later stages were made with ``make -o`` on the stages before
them, since every edit of ``flow/lib.tcl`` makes the floorplan out of date. The same commit built
from a clean checkout would give the same layout only if those reruns are deterministic, which
``make`` showed for the placement (built three times, -6.6 ps each time) and was not checked for the
later stages.

=====================================  ==================  ==================
figure                                 release 1.0         pipe I
=====================================  ==================  ==================
setup after placement                  -6.6 ps             -6.6 ps
hold buffers after the tree            2,432               3,988
setup at global route, after repair    -21.1 ps            -10.5 ps
setup routed, route stage extraction   -14.4 ps            +1.4 ps
hold buffers in the ECO round          365                 515
setup at the final stage               +0.7 ps             +7.7 ps
cells in the final netlist             33,277              35,456
=====================================  ==================  ==================

The 1,556 extra hold buffers after the tree are the 30 ps at 562 inputs, about three ``BUFx2`` an
input at FF.

ECO routing
-----------

The first ECO round stopped in the router's third pass on two scan enable pins:

.. code-block:: text

   [ERROR DRT-1231] Pin u_packer.acc\[57\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_color_odd.wdata\[226\]_reg/SE does not have access point

This is the stop that ``runs/eco_routing.rst`` traces on top H. With the rule, the round freed two
kept nets (``net1536`` and ``net6197``) besides the 1,057 changed ones and routed clean in 888 s.

Timing model
------------

``make handoff-cce_pipe`` and ``make check-model-timing HANDOFF_LEVELS=cce_pipe`` on pipe I (run
before and again after the last ECO round, with the same figures):

.. code-block:: text

   compared: 1708 port checks, largest difference +7.6 ps, tolerance 10.0 ps
   model_timing: PASS (SS, func)
   compared: 1708 port checks, largest difference +5.8 ps, tolerance 10.0 ps
   model_timing: PASS (FF, func)
   check_handoff_pins: PASS (cce_pipe)

Release 1.0's pipe read 24 to 117 ps at SS on the same check.

Sign-off
--------

Two runs of the sign-off command, without ``--record``. The first, after the second ECO round, failed
hold in shift mode on the scan enable (-4.5 ps at FF on 6 ``SE`` pins, since the 30 ps then applied
to ``scan_en`` too, which no functional repair sees) and one slew pin (``_39570_/A2`` 332 ps). The
scan enable went back to a minimum of 0 and the round's slew margin from 10% to 20%. The second run,
after the third round:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
           fail slew/func/SS: 13 pins over; worst hold7105/A 0.4689 ns (at most 0.32), _39578_/A2 0.4664 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   FAIL  record       33 of 35 items passed
           fail cell_area_um2: 4363.4, recorded as 4174.1 (within 83.5)
   SIGNOFF FAIL cce_pipe (not signed off): 27 passed; failed: electrical, record

Setup is +7.0 ps at SS, hold +11.2 ps at FF, static drop 0.60%, power 38.9 mW, port-register skew
25.6 ps. The record check compares with release 1.0's recorded figures, which a changed pipe must
differ from until a run records its own. The 13 pins are on flop outputs that the round gave a hold
buffer and the router then took around a detour: net ``_03762_`` joins a ``SDFHx1`` output to three
loads within 15 um and extracted at 33.8 fF. The round repairs on placement's estimate of such a
changed net, so a larger margin does not reach it. The next step is a second pass in the round that
repairs on the extraction of its own routed result.

The own checks on the sign-off outputs: clock-path slew, scan shift through the four chains and both
four-state runs pass; utilization fails at 54.5% against 53% (+/- 1), the cost of the 1,556 hold
buffers for the input margin and of the port buffers.
