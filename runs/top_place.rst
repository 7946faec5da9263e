Top: six pipes, column stage in the merge, scan heads and transition limit
==========================================================================

The top was placed on the new 437.8 x 312.9 um floorplan with six pipes, against the views of the
placed pipe of the record "Pipe: scan enable, fanout limit and the new outline". The RTL has the
merge's column stage: the later runs read commit ``cba6dcc``, and the first an earlier working copy
of the same change. The 834 ps choice path of the previous run is gone, and no merge path is among
the failing ones.

First run
---------

.. code-block:: text

   scan: 16 core chains of 1887 to 1888 flops, hclk chain of 66 flops
   stage place: -425.9 ps worst setup slack, -2830.1 ps total negative slack

   Startpoint: scan_in[5] (input port clocked by clk)
   Endpoint: pipe[1].u_pipe (rising edge-triggered flip-flop clocked by clk)
                      476.0  476.0 ^ input external delay
     1  102.1  225.6  843.8 1319.8 ^ scan_in[5] (in)
              2273.7    0.0 1319.8 ^ pipe[1].u_pipe/scan_in[3] (cce_pipe)
                            -425.9   slack (VIOLATED)

   Startpoint: u_dist.west_data[526]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: pipe[1].u_pipe (rising edge-triggered flip-flop clocked by clk)
     4  150.0   48.5   29.8  116.0 ^ _28468_/Y (INVx8_ASAP7_75t_SL)
              2472.1  824.5  940.5 ^ pipe[1].u_pipe/in_data[526] (cce_pipe)
                             -64.3   slack (VIOLATED)

Seven paths failed, all of them one unbuffered wire across the die. The scan inputs on the east
edge ran straight to the pipes of column 0, about 400 um away, within the 476 ps that the functional
mode leaves them. The west fan-out register drove the far-row pipe of column 0 with 2.5 ns of slew
at the pin. The pipe's timing view has no transition limit on its pins, so ``repair_design`` saw
nothing to repair on either wire.

Fixes
-----

* Each core chain now starts on a core flop next to the east edge as well as ending on one, so
  the scan ports reach only nearby flops, and the long scan wires run flop to flop with a whole
  cycle.
* ``constraints/cce.sdc`` sets the kit's 320 ps transition limit on every pin
  (``set_max_transition 320 [current_design]``).
* ``scan_en`` and ``scan_mode`` get the scan input budget in shift mode too, so that the shift
  stage can time the clock gates' ``SE`` pins (43 were unconstrained).

.. code-block:: text

   stage place: -4.3 ps worst setup slack, -16.5 ps total negative slack
   stage shift: 6036.8 ps worst setup slack, 0.0 ps total negative slack

The worst paths left are a status counter's increment (``u_regs.count[3].value[0]_reg`` to
``value[31]_reg``, -4.3 ps), the channel 0 count event (-3.4 ps) and the fan-out of
``core_reset_n`` (-1.4 ps), none of them across the strip.

Area against delay mapping
--------------------------

The delay-mapped top was placed the same way (``build/cce/abc_delay``), against the same pipe:

===========================  =====================  =====================
Figure                       area (``map -a``)      delay (``map -B 0.9``)
===========================  =====================  =====================
cells after synthesis        23,385                 24,618
logic area after synthesis   3,527 um2              3,657 um2
cells after placement        29,749                 30,789
SLVT share after placement   0.7%                   4.0%
worst setup slack            -4.3 ps                -2.8 ps
total negative slack         -16.5 ps               -5.1 ps
worst hold slack (ideal)     +9.5 ps                +9.4 ps
===========================  =====================  =====================

The two are within 1.5 ps, so the top keeps the area mapping as the pipe does.

=========================  ==================  ==================
Figure                     first run           after the fixes
=========================  ==================  ==================
worst setup slack          -425.9 ps           -4.3 ps
total negative slack       -2,830.1 ps         -16.5 ps
worst shift setup slack    not timed           +6,036.8 ps
cells after placement                          29,749
=========================  ==================  ==================

Output ports
------------

After these runs 1,570 pins were still over the transition limit. ``repair_design`` does not see
the transition at an output port, which reached 867 ps at ``ahb_hrdata[31]`` and 530 ps at the
sector outputs, on the wires from the output registers to their pins. A second ``repair_design`` on
the placed database found 1,408 violations, added 1,667 buffers and left 1,477. With
``buffer_ports -outputs`` ahead of it, 908 were left, and none at a port. The top therefore buffers
its outputs before repair (``buffer_output_ports``):

.. code-block:: text

   [INFO RSZ-0028] Inserted 609 BUFx2_ASAP7_75t_L output buffers.
   stage place: -5.7 ps worst setup slack, -82.8 ps total negative slack

=============================  ==================  ==================
Figure                         before              after
=============================  ==================  ==================
cells after placement          29,749              31,010
pins over 320 ps transition    1,570               990
worst transition at a port     867 ps              within the limit
worst setup slack              -4.3 ps             -5.7 ps
total negative slack           -16.5 ps            -82.8 ps
=============================  ==================  ==================

The worst paths are now the fan-out of the core reset register ``core_reset_n_reg`` to the status
counters (-5.7 ps). It reaches its loads through seven buffers in 730 ps and then an AND gate of
fanout 31, so a separate reset register for the status block in the RTL would remove it (start
``core_reset_n_reg``, end ``u_regs.count[*].value[*]_reg``). What is left over the transition
limit is the wires that repair buffered (up to 376 ps), the ``scan_en`` pins of the pipes (up to
509 ps) and a few of their ``scan_in`` pins (up to 384 ps).

Not checked: hold repair, the clock tree, global routing and its overflow.

Latest RTL
----------

The same flow on the RTL with the assertion-only reset flags (pipe and top synthesized again):

.. code-block:: text

   scan: 16 core chains of 1887 to 1888 flops, hclk chain of 66 flops
   stage place: -3.5 ps worst setup slack, -9.5 ps total negative slack
   stage shift: 6157.7 ps worst setup slack, 0.0 ps total negative slack

The worst path is ``sector0_event_reg`` into ``u_regs.count[4].value[31]_reg`` (-3.5 ps), then
``u_merge.column[1].u_column.odd_reg`` to ``u_merge.prefer1_reg`` (-3.1 ps). The transition
violators number 1,010, the worst at ``pipe[1].u_pipe/scan_en`` (660 ps).
