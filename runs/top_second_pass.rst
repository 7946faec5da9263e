Top: second pass on the frozen RTL and the new supply grid
==========================================================

The top was rebuilt from synthesis with the RTL changes that the first pass called for (a reset
fan-out register for each strip unit, skid buffers that load by a D enable), the supply grid of
``runs/top_ir.rst``, and setup repair after the tree on the worst endpoint only (flow of commit
``bd64dde``, 8 threads). The pipe was rebuilt at the same time with 45 fF output loads, so placement,
the tree and global routing read the previous pipe's views (insertion delay 257.3 ps), detailed
routing those of the rebuilt pipe before its ECO (258.2 ps), and the final stage and sign-off those
after it (258.6 ps). The views differ mainly in the pipe's output drive.

What the RTL changes did
------------------------

On the first pass the worst paths were the shared reset register into the status counters
(-251.7 ps) and ``sec1_ready`` into the enable of a channel's head clock gate (-159.3 ps, a gate
clocked 300 ps ahead of the port registers). Neither appears in this pass at any stage. The ready
ports now reach only the head registers' D enables, and the second entry of each skid buffer loads
on every word taken. Top synthesis grew from 30,386 to 36,108 cells (5,027 um2 against 4,560 um2),
for the D-enable muxes of about 2,750 skid register bits and a different mapping by ABC.

The tree builder and the gated branch of column 0
------------------------------------------------

After the tree, setup repair on the worst endpoint took 16 minutes against 73 before, for -40.2 ps
on placement's estimates. Global routing converged with no overflow (the busiest strip cut at 98%)
and repair on placement's estimates ended at -21 ps, but the routed wires read far worse:

.. code-block:: text

   stage grt: -529.3 ps worst setup slack, -151018.4 ps total negative slack
   worst slack min -372.9

The worst paths start or end at the fan-out registers of column 0 (``column_data``), whose clock
comes through the column's clock gate ``u_dist.column[0].u_gate``. The branch's second level drives
seven leaf buffers over 138 um, with 297.6 ps of wire delay and 892 ps of transition at the leaf
buffer on the routed estimate, and the leaf nets span up to 140 um (a row of registers under the
pipe pins). Sixteen leaf nets of the tree are over 50 um long. On the first pass the same branch
gave the 205 ps clock transitions of ``cce:clocks``.

A probe on the tree stage's database: ``repair_clock_nets -max_wire_length 50`` after the tree added
82 buffers and shortened the longest clock net from 140 to 85 um, with the registers' arrivals then
from 347 to 782 ps. It is not in the flow yet: the tree must be built again and balanced after it.

Detailed routing
----------------

Detailed routing went from 27,686 violations after the first iteration to 209 after the ninth,
and then crawled: 174 at the 29th, 43 at the 38th and 37 at the 48th, with the iterations from
the 49th on taking about 8 minutes each. It was stopped after 129 minutes (the first pass took 62),
so no routed database was written. The violations stand at the strip's top edge, where the near
row's pins are. All 228 of the 25th iteration lie at y 70 to 76 um on M5, M6 and M7, and of the 41
of the 40th iteration 36 are on M7 at y 74.9 um, mostly shorts and spacing between signal nets
(``pipe_sec_data``, scan outputs) and VDD, beside the M7 mesh straps. The supply shapes there, read
from the global route database at x 179 um:

.. code-block:: text

   VDD M8   4.032 74.29 460.432 76.19        M8 strap across the strip's top edge (75.06 um)
   VDD M7   179.048 3.08 179.592 74.988      core M7 strap, cut short at the pipe's edge
   VDD via  179.048 74.29 179.592 74.988     V7 array at the strap's end
   VDD M6   0.864 73.28 465.384 73.568       top M6 strap of the strip

With M8 at 5.4 um, one M8 strap of each rail crosses the strip's top edge, so every core M7 strap
ends in a V7 array 0.7 um long just under the pipes' pins, every 21.6 um. The signal wires that
come down there, on M7 from the far row and on M5 from the near row's pins, are the ones left
shorted or too close to VDD. The old grid (M8 at 21.6 um) had no M8 strap at that edge. The next
run should keep the M8 straps off the strip's top edge (their offset), which leaves the M7 straps
there without a via.

=========================================  ==============  ==============
figure                                     top B           top C
=========================================  ==============  ==============
cells after synthesis                      30,386          36,108
setup after placement (ideal clocks)       -7.6 ps         -22.6 ps
setup after the tree                       -113.2 ps       -40.2 ps
hold buffers after the tree                6,017           6,081
setup at global routing, routed estimate   -219.9 ps       -529.3 ps
hold at global routing, routed estimate    -165.8 ps       -372.9 ps
overflow, busiest strip cut                0 (95%)         0 (98%)
detailed route                             0, 62 minutes   37 left, stopped
=========================================  ==============  ==============

Not done: the ECO stage, the final stage, sign-off and the own checks of the top on the frozen RTL,
and the rebuilt tree with clock-net repair.
