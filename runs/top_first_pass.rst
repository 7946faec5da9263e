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

Sign-off
--------

Top A's whole sign-off run was stopped in its DRC (169 of 320 windows read after 45 minutes), once
top B was routed; top B's first run was restarted after 14 minutes with the configuration of commit
``006cb35``, which lists the AHB-Lite inputs that the slave does not read (39 unread inputs had
failed ``structure``) and holds the pipes' scan inputs at 0 in the functional comparison (24 macro
inputs had failed ``equiv`` and ``rtl``: the RTL ties them low and the layout joins them to the
chains). Top B's whole run (``--record``, 12 cores) gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  rtl          6 of 6 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 417 s
   OPEN  electrical   7 of 19 items passed, 837 s
           fail slew/func/SS: 3701 pins over; worst wire18727/A 1.368 ns (at most 0.32)
           fail capacitance/func/SS: 2 pins over; worst u_merge.column[0].u_column.head[246]_reg/QN 50.67 fF (at most 46.08)
   OPEN  slack        21 of 30 items passed, 842 s
           fail setup/func/SS: -0.25173 ns (at least 0), core_reset_n_reg/QN to u_regs.count[3].value[22]_reg/D; 1275 of 24594 endpoints miss
           fail hold/func/FF: -0.14113 ns (at least 0), u_merge.column[1].u_column.buffer[0].present.u_landing.landing[104]_reg/QN to column_data[291]_reg/SI; 1705 of 24546 endpoints miss
   PASS  lvs          7 of 7 items passed, 1085 s
   OPEN  ir           0 of 2 items passed, 1286 s
           fail drop/VDD: 4.4593 % (at most 1.5), 31.2 mV at wire4919 (254.718, 73.17)
           fail drop/VSS: 4.4436 % (at most 1.5), 31.1 mV at pipe[5].u_pipe (385.224, 267.003)
   OPEN  clocks       13 of 16 items passed, 1789 s
           fail port_skew/func/SS/clk: 0.056713 ns (at most 0.0476), sec1_data[31]_reg/CLK at 0.5802, mean 0.6369; 136 of 1197 port registers over
           fail slew/func/TT: 205.4 ps (at most 60), column_data[406]_reg/CLK; 7 of 10589 pins over
   PASS  routing      6 of 6 items passed, 2176 s
   FAIL  drc          3 of 4 items passed, 2640 s
           fail pending/*: nothing fails under the pending row cce:drc: remove the row
           note: the deck ran on 320 of the die's 1598 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL cce (not signed off): 22 passed; failed: drc; open: ir, slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The one failed item is a pending row for DRC that was written, before the DRC had been read, from
markers seen in top A's windows in rules that the pipe does not break; the deck judges none of
them, and DRC passed. The row is removed, so the next whole run ends open where this one failed.
The run's figures are recorded in ``runs/signoff.csv``.

Own checks on top B's final outputs (the sign-off run's netlists and parasitics):

.. code-block:: text

   top       cce, 17 chains of 32441 scan flops, 2224 shift cycles at 10 ns
   pass: chain 0, 2024 flops, not inverting            (and chains 1 to 16)
   scan_shift: PASS
   reset_x: PASS
   pass: widest channel between pipes 10.260 um
   cells        247159
   slvt_share   6.1% (limit 32%)
   count_cells: PASS
   clock_slew: PASS (cce, SS, func, no limit)          (every corner and mode: neither SDC sets a clock-path limit)
   flat_timing: FAIL (SS, func)    setup: WNS -251.7 ps, TNS -82989.8 ps; hold: WNS -101.1 ps
   flat_timing: FAIL (SS, shift)   hold: WNS -124.5 ps
   flat_timing: FAIL (FF, func)    hold: WNS -141.1 ps

Flat timing reads hold at SS 13 ps worse than sign-off does through the pipe's views (-101.1 against
-87.7 ps); setup is the same path at the same figure.
