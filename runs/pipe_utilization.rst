Pipe: an outline that ends at 53% utilization
=============================================

The specification asks for 53% utilization in the pipe. The outline had been derived at 53% of the
synthesized cells, the scan flops, the arrays and a 5% allowance for repair and taps. The pipe built on
it (flow of commit ``770f605``) stood at 53.0% once placed, and at 55.3% on its final layout, where
``make targets-cce_pipe`` failed it:

.. code-block:: text

   FAIL: utilization 55.3% (target 53% +/- 1)

Diagnosis. Placement took 181 um2 (5.1% of logic and scan flops), in line with the allowance. The clock
tree, 2,378 hold buffers (2,027 after the tree, 351 at global route) and repair at global route took another 376 um2 (10.5%), and the outline had no
room for them.

Fix (``scripts/outline.py``). The allowance is split in two: 5% at placement and 11% for the clock tree,
hold buffers and later repair. The pipe's core is as tall as before (its array column, halo and south
band) and wider, 141.264 um for 135.054. The die keeps its size, since the side margins take the
difference: the west margin is snapped to the site and the east margin takes the rest. The outline now
also writes the placed utilization that the allowances give, and ``scripts/check_floorplan.tcl`` holds a
placed pipe to that (CI) and a final layout to 53% (``UTILIZATION_AT = final`` in the own checks).

.. code-block:: text

   repair and taps at placement (5%)                          178.6 um2
   clock tree, hold and later repair (11%)                     392.9 um2
   pipe core at 53%                                         16957.1 um2
   pipe core 141.264 x 120.150 um (16972.9 um2), die 142.128 x 121.23 um
   placed utilization 50.6%, final 53.0%
   top die 466.074 x 332.91 um (1.400:1), strip 75.06 um, side margins 9.774 and 9.828 um, north margin 5.13 um

The pipe was built again on this outline from synthesis (build ``pipe3``, this change's flow):

.. code-block:: text

   pass: utilization 50.7% placed (target 50.6% +/- 1)
   Design area 8606 um^2 51% utilization.          (place)
   [INFO RSZ-0032] Inserted 1748 hold buffers.     (clock tree)
   Design area 8878 um^2 52% utilization.          (cts)
   Design area 8988 um^2 53% utilization.          (grt)
   stage grt: -21.4 ps worst setup slack, -179.3 ps total negative slack
   [INFO DRT-0199]   Number of violations = 0.
   stage final: -14.9 ps worst setup slack, -88.2 ps total negative slack
   pass: utilization 53.0% final (target 53.0% +/- 1)

Its whole sign-off run (recorded in ``runs/signoff.csv``) passes 25 checks, the record among them, and
leaves slack and electrical open:

.. code-block:: text

   fail setup/func/SS: -0.014928 ns (at least 0), desc_planes[0]_reg/QN to u_pointer_odd.u_ram/ce_in; 16 of 8166 endpoints miss, by 0.0882 ns in all
   fail hold/func/FF: -0.001389 ns (at least 0), in_data[257] to u_color_even.wdata[249]_reg/D; 1 of 8166 endpoints miss
   fail slew/func/SS: 6 pins over; worst _30086_/Y 0.342 ns (at most 0.32)
   fail fanout/func/SS: 1 pins over; worst fanout1018/Y 33 (at most 32)
   SIGNOFF OPEN cce_pipe (not signed off): 25 passed; open: slack, electrical

Repair at global route now frees the scan controls, as placement does (``flow/stages/grt.tcl``), and
the 66 scan enable pins over the slew limit are gone. Every setup miss starts at pass one's
``desc_planes[0]_reg`` and ends at an array's input: the arrays are clocked 50 to 80 ps ahead of the
registers, which helps their read paths and costs these. The own checks on the final outputs pass:
scan shift on all four chains, the four-state reset check, clock-path slew (no limit set) and the
targets (53.0%, 32,374 cells, SLVT 7.4%, every cell approved).

=================================  ======================  ======================
Figure (sign-off, SS)              pipe, 135.918 um wide   pipe, 142.128 um wide
=================================  ======================  ======================
utilization, final                 55.3%                   53.0%
worst setup slack                  -16.0 ps                -14.9 ps
endpoints missing setup            6                       16
hold                               met                     -1.4 ps at FF, 1 endpoint
pins over the slew limit           83                      6
pins over the fanout limit         0                       1
static drop                        0.60%                   0.60%
cells                              32,686                  32,374
hold buffers (tree and grt)        2,378                   1,875
=================================  ======================  ======================

Not done: repair of the remaining slack, slew and fanout misses, which the ECO round cannot do yet
(``runs/pipe_eco.rst``).
