Pipe: an outline that ends at 53% utilization
=============================================

The specification asks for 53% utilization in the pipe. The outline had been derived at 53% of the
synthesized cells, the scan flops, the arrays and a 5% allowance for repair and taps. The pipe built on
it (flow of commit ``770f605``) stood at 53.0% once placed, and at 55.3% on its final layout, where
``make targets-cce_pipe`` failed it:

.. code-block:: text

   FAIL: utilization 55.3% (target 53% +/- 1)

Diagnosis. Placement took 181 um2 (5.1% of logic and scan flops), in line with the allowance. The clock
tree, 2,027 hold buffers and repair at global route took another 376 um2 (10.5%), and the outline had no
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
