Top: static IR drop of the supply grid
======================================

The whole sign-off run of top B read a static drop of 4.46% on VDD and 4.44% on VSS against the
top's share of 1.5%:

.. code-block:: text

   Total power      : 2.63e-01 W
   Worstcase IR drop: 3.12e-02 V
   Percentage drop  : 4.46 %

The worst node is ``wire4919`` at (254.7, 73.2) um, in the strip's top row under the middle pipe of
the near row. Binned over the die, the strip's upper rows (y 60 to 84 um) read 17 to 31 mV, the rows
below 50 um under 15 mV, and every pipe's supply node about 29 mV.

Where the drop is
-----------------

We rebuilt the grid on a copy of top B's routed database with pdngen and ran OpenROAD's
``analyze_power_grid`` with the instance powers, source points and layer resistances of the sign-off
run, writing the node voltages of every layer. The unchanged grid gave 31.2 mV, as sign-off did.
At the worst point the drop builds up as follows (mV):

=======  ============  ===================
layer    strip, worst  pipe supply node
=======  ============  ===================
M9       3.5           9.7
M8       7.8           10.1
M7       9.8 to 13.4   14.3
M6       15.4          28.9 (pipe pin)
M5       27.5
M1, M2   31.2
=======  ============  ===================

Three things add up:

* The analysis feeds each pipe's current in at the centre of each of its 23 M6 supply pins of a
  net, all on the pipe's centre line, which lies midway between two M7 mesh straps. About 2.35 mA a
  pin then runs 10 to 12 um along the 0.288 um pin before it meets M7 (14.6 mV).
* The last M6 strap of the strip was at y = 65.3 um, and the pipes block M6 above the strip, so the
  rows from 65 to 75 um hung on the 0.12 um M5 straps alone (12 mV from y = 64 to 72 um).
* The 1.6 um M8 and M9 straps at 21.6 um pitch add 8 to 10 mV between bumps, and the input buffers
  of the bottom row, which draw about 20 times the power of the row above, hang on their rail
  between M5 straps 10.8 um apart.

Changes
-------

Each trial was rebuilt and analysed on both rails in the same way. Each one keeps the one before.

=====  =========================================================  ============  ============  ===============
trial  change                                                     VDD worst     VSS worst     M7 share
=====  =========================================================  ============  ============  ===============
base   grid of top B                                              31.2 mV       31.1 mV       5.9%
A      an M7 pair on each pipe's centre line, M8 2.0 um at        18.5 mV       19.0 mV       5.9% (strip),
       10.8 um, M6 straps moved to reach the strip's top rows                                 6.9% (pipes)
B      A, with M5 0.312 um, M6 at 5.4 um, M8 1.9 um at 5.4 um,    12.8 mV       10.7 mV       as A
       M9 2.8 um
C      B, with the centre pair 0.128 um apart and M5 back to      10.9 mV       11.3 mV       as A
       0.12 um at 5.4 um
D      C, with two centre pairs 1.6 um apart on each pipe         8.2 mV        9.0 mV        5.9% (strip),
                                                                  (1.17%)       (1.29%)       7.7% (pipes)
=====  =========================================================  ============  ============  ===============

Trial D is the committed grid (``define_power_grid`` in ``flow/cce/setup.tcl``). It doubles the
M5 and M6 straps in the strip (5.8% of M5 and 12.4% of M6 there), while M8 and M9 carry nothing
else. The bump pitch is unchanged. The bump sources follow the M9 straps' new centres
(``make bumps``).

Not yet checked: the trials ran on top B's placement, and the figures of the rebuilt top come from
its own sign-off run. The wider M8 and M9 straps and the 0.128 um gap of the centre pairs meet the
deck only once DRC has run on the new GDS.
