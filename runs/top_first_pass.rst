Top: detailed routing, GDS and the first whole sign-off runs
============================================================

Two tops were routed to a GDS and signed off, both on the RTL of commit ``c6a9ca1``:

- Top A, in ``build/``: the die of 466.074 x 332.91 um with the 135.918 um pipe of the build of
  commit ``770f605`` (55.3% utilized). Placed and its tree built with the flow of ``fd4b373``, global
  route and the later stages with the flow of ``3159fe4``.
- Top B, in build ``pipe3``: the same die with the 142.128 um pipe at 53% (``pipe_utilization.rst``),
  every stage from synthesis with the flow of ``3159fe4``. This is the outline that the committed
  flow builds.

Both databases had been floorplanned before the fix of the side pins, so a one-off script redrew
their west and east pins level on M4 on the global route database (same centres) before the
detailed route. The committed floorplan draws them so (``place_edge_pins`` in ``flow/lib.tcl``).

Side pins
---------

The first detailed route of top A stopped before its first round:

.. code-block:: text

   [ERROR DRT-0074] No access point for PIN/ahb_hwdata.       (32, and 100 more of the west and east pins)
   Error: route.tcl, 9 DRT-0074

   ahb_hwdata[0] M4 0.0 15.348 0.024 15.588        (the pin box, x0 y0 x1 y1 in um)

M4 runs level, but the pins were drawn upright, 0.024 um into the die and 0.24 um along the edge,
as on the south edge's M5. Drawn 0.24 um into the die and 0.024 um across, on the same track, they
were routed.

Runs
----

.. code-block:: text

   top A  stage grt: -274.6 ps worst setup slack, -73617.9 ps total negative slack
   top A  [INFO DRT-0267] cpu time = 07:57:16, elapsed time = 01:11:13, memory = 11301.85 (MB), peak = 13080.98 (MB)
   top A  [INFO DRT-0199]   Number of violations = 0.
   top A  stage final: -276.1 ps worst setup slack, -66831.2 ps total negative slack
   top A  final: registers: 10589, arrival min 255.9 mean 633.4 max 900.3 ps, spread 644.4 ps

   top B  stage cts: -113.2 ps worst setup slack, -2377.3 ps total negative slack
   top B  cts: 29 cells from setup repair, 6017 hold buffers
   top B  stage grt: -219.9 ps worst setup slack, -81586.3 ps total negative slack
   top B  [INFO DRT-0267] cpu time = 06:58:00, elapsed time = 01:01:47, memory = 8641.73 (MB), peak = 10407.85 (MB)
   top B  [INFO DRT-0199]   Number of violations = 0.
   top B  stage final: -251.7 ps worst setup slack, -81126.6 ps total negative slack
   top B  final: registers: 10589, arrival min 265.5 mean 675.8 max 865.3 ps, spread 599.9 ps

=====================================  ======================  ======================
Figure (final, SS, extracted)          top A                   top B
=====================================  ======================  ======================
worst setup slack                      -276.1 ps               -251.7 ps
worst hold slack                       -195.7 ps               -87.7 ps
busiest strip cut after global route   96%                     95%
detailed route                         71 min, clean           62 min, clean
top cells (fill and taps apart)        53,306                  52,915
SLVT share at the top                  1.3%                    1.3%
design area (pipes included)           107,911 um2 (70%)       112,227 um2 (73%)
=====================================  ======================  ======================

Diagnosis
---------

Repair after global routing works on placement's estimates at the top (``top_grt_repair.rst``), and
these do not see the routed wires. What the routed top shows:

- Ports into clock gate enables: ``sec0_ready`` and ``sec1_ready`` enter the head and skid clock
  gates of their channel (top A -276.1 ps). The ports' budgets follow the registers' clock, and the
  gates sit about 200 ps earlier in the tree.
- A far-row pipe's outputs: the pipe's output pin drives about 130 um of wire to the first buffer
  in the strip (1.7 ns of slew at ``wire19654/A``), since the row channel has no rows. Sign-off's worst
  setup path of top A is ``pipe[3].u_pipe/sec_data[238]`` into a landing register.
- The core reset: ``core_reset_n_reg`` reaches the status counters through fan-out buffers that
  drive 32 pins each at 290 ps of slew (top B -251.7 ps).
- Clock tree wires: the fan-out registers' gated branch (``u_dist.column[0].column_clk``) takes 124 and
  172 ps on single wires after routing, and hold on the scan paths from the landing registers into
  ``column_data`` misses by up to 196 ps (top A). The tree was built and repaired on placement's
  estimates.

The sign-off results are in ``runs/signoff.csv`` (top B) and in the README's table.
