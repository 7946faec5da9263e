Top: repair after global routing
================================

The top's global route converges with no overflow (record "Top: strip width and the router's view of
the pipe"), and the repair that follows it in the global route stage had not finished in two runs.
These runs are on the outline with 135.918 um pipes (RTL of commit ``c6a9ca1``, the top placed and its
tree built with the flow of ``fd4b373``, the pipe views of the build of ``770f605``).

Repair on the routed wires
--------------------------

``repair_design`` on global routing's parasitics printed its first line and nothing more for 37
minutes. A stack sample of the process showed where the time went:

.. code-block:: text

   #1  grt::FastRouteCore::check2DEdgesUsage()
   #2  grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
   #3  grt::FastRouteCore::run()
   #4  grt::GlobalRouter::findRouting(...)
   #5  grt::GlobalRouter::updateDirtyRoutes(bool)
   #6  est::EstimateParasitics::ensureWireParasitic(...)
   #7  rsz::Resizer::resizeToTargetSlew(...)
   #8  rsz::RepairDesign::makeRepeater(...)

Each buffer that repair inserts sends the global router through its overflow check over the whole
grid of the top (466 x 333 um on M1 to M7). The pipe, a tenth of the area, repairs the same way in
minutes.

Fix: a level may repair on placement's estimates (``grt_repair_parasitics placement``), and the top
does. The stage still reports timing on the routed wires before and after repair.

The first run with it crashed in the detailed placement after ``repair_design``:

.. code-block:: text

   [INFO RSZ-0038] Inserted 1419 buffers in 940 nets.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    6# dpl::Opendp::updateDbInstLocations()

The nets that repair had added were unknown to the router, which then tracked the moves of the
cells on them. Fix: when a level repairs on placement's estimates, ``global_route -start_incremental``
comes before the repair, so that the router follows each edit; on the routed wires the order stays as
it was.

Result
------

.. code-block:: text

   stage grt_before_repair: -251.7 ps worst setup slack, -76296.1 ps total negative slack
   [INFO RSZ-0038] Inserted 1419 buffers in 940 nets.
   final |       2 |      79 |        3 |      0 |    11 |    +0.0% |  -64.961 |   -62715.5 |     -229.6 |      4 | u_merge.u_channel1.u_head_gate/ENA
   [INFO RSZ-0032] Inserted 156 hold buffers.
   strip:  194.94  1838/1929          1541/1568          1100/1176           4479/4673 (96%)  0
   stage grt: -274.6 ps worst setup slack, -73617.9 ps total negative slack

The stage now ends in about 45 minutes, with no overflow and the busiest strip cut unchanged at 96%.
Repair on placement's estimates did not see what the routed wires see: setup stays about -270 ps on
them, with 3,502 paths over in the report. The worst paths are of two kinds:

- ``sec0_ready`` and ``sec1_ready`` into the enables of each channel's clock gates (-274.6 ps). The
  ports' delays follow the registers' clock (475 ps after it), and the clock gates, higher in the tree,
  are clocked about 200 ps before the registers they feed.
- A far-row pipe's sector data into the landing registers in the strip (-267.4 ps, pipe 3). The pipe's
  output pin drives about 130 um of wire before the first buffer (87 fF, a slew of 1.8 ns at the
  buffer), since the row channel between the pipe rows has no cell rows, and the clock pin of that pipe
  sees 388 ps of slew on its own long wire.

Both are left for timing closure; the detailed route was started on this database to make every
failure of the top known, as the first full pass asks.

A trial on the same placed database with ``clock_tree_synthesis -balance_levels`` gave 6,206 hold
buffers after the tree, against 6,229 without it, and register arrivals from 281 to 715 ps: not kept.
