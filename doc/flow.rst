Implementation flow
===================

The block is built in two levels. The encoder pipe (``cce_pipe``) is hardened once and placed eight
times in the top level (``cce``), which also holds the distributor, the sector and tag merges and the
AHB-Lite status registers. Both levels go through the same steps: the approved cell list, Yosys
synthesis, and one OpenROAD script a stage, each stage reading the previous stage's database and
writing its own under ``build/<level>/``. The top places against an abstract (LEF) and a Liberty
timing view of the placed pipe.

Steps and files
---------------

===================  ==========================================  ==========================================
Step                 Script                                      Output in ``build/<level>/``
===================  ==========================================  ==========================================
cell list            ``scripts/cell_list.py``                    ``build/lib/approved_cells.txt`` and the
                                                                 dont-use list in text, Tcl and Yosys form
synthesis            ``flow/synth.tcl``                          ``synth.v``, ``synth_stat.rpt``,
                                                                 ``synth_cells.rpt``
floorplan            ``flow/stages/floorplan.tcl`` with          ``floorplan.odb``
                     ``flow/<level>/floorplan.tcl``
power grid           ``flow/stages/power.tcl``                   ``power.odb``
scan flop swap       ``flow/stages/scan.tcl``                    ``scan.odb``
placement            ``flow/stages/place.tcl``                   ``place.odb``, ``place.v``,
                                                                 ``reports/place.timing.rpt``
views of the pipe    ``flow/stages/abstract.tcl``                ``cce_pipe.lef``, ``cce_pipe_<corner>.lib``
layout picture       ``flow/stages/picture.tcl``                 ``place.png``
===================  ==========================================  ==========================================

``flow/lib.tcl`` holds what the stages share: reading the views, the dont-use list, the constraints
and the wire parasitics, pin placement from the pin-order files and the stage reports. Each level has
``flow/<level>/setup.tcl`` (outline, layers, grid, scan chains), ``floorplan.tcl`` (macros, pins,
blockages), ``clock.tcl`` (clock tree settings) and ``eco.tcl``. Every OpenROAD stage runs on 8
threads.

Make targets
------------

=======================  ===================================================================
Target                   Result
=======================  ===================================================================
``lib``                  approved cell list, dont-use list and run-time Liberty copies
``pins``                 the pin-order files in ``pins/``, from ``scripts/pin_order.py``
``synth-pipe``,          netlist and cell count of one level
``synth-top``
``floorplan-<level>``,   the database of that stage, ``<level>`` being ``cce_pipe`` or ``cce``
``power-<level>``,
``scan-<level>``,
``place-<level>``
``abstract``             LEF and SS, TT and FF timing views of the placed pipe
``picture``              ``place.png`` of both levels
``check-floorplan-<l>``  the floorplan and scan checks on a placed level
``ci-flow``              the pipe through placement, then the log and floorplan checks
``test``                 the tests of the cell count and floorplan checks
=======================  ===================================================================

``make ci-flow`` fails on an unconstrained endpoint (``check_setup`` in every stage that reads the
constraints), an SDC name that matches nothing (``scripts/check_logs.py`` on the stage logs), a macro
that is not fixed, lies outside the core, overlaps another or faces the wrong way, and a supply that
does not reach every instance (``check_power_grid`` after the grid and after placement).
``scripts/check_floorplan.tcl`` then holds the placed pipe to the utilization target, the keep-outs,
the pin edges and layers, the scan flops and the routing layers.

Cell list
---------

The approved list is made at build time from the installed ASAP7 LEF and Liberty of the LVT, RVT and
SLVT libraries. It removes every logic cell whose drive has a fraction (``xp33``, ``x1p5``, ``x5p33``),
the AND-OR and OR-AND cells of seven or more inputs (the ``322``, ``331``, ``332`` and ``333``
families), and every SLVT flop, latch and clock gate. Fillers, taps and decaps stay. Of 636 cells, 360
are approved and 276 removed. The removed cells are the dont-use list of synthesis and of every
OpenROAD stage. ``DFFHQx4`` is also kept out of synthesis, because it has no scan twin.

``scripts/count_cells.py NETLIST`` counts every instance of a netlist, through its own hierarchy,
against the approved list and fails on a cell outside it or on SLVT above 32% of the standard cells
(fillers, taps and decaps are left out of the share).

Synthesis
---------

Each level is synthesized flat. In the pipe the arrays are black boxes from their Liberty views, and
at the top ``cce_pipe`` is read for its ports only. ``cce_clock_gate`` is read as a black box and
mapped onto ``ICGx1_ASAP7_75t_L`` with the test enable on ``SE``. Flops map to LVT ``DFFHQN`` only.
ABC maps for delay at 952 ps over the LVT and SLVT logic cells. Its inverters and buffers are then put
back to LVT, since the inverters behind the ``QN`` outputs alone made the top 40% SLVT. Register
names are kept from the RTL (``u_pass1.acc[74]_reg``), so equivalence can match them.

Pipe floorplan
--------------

The pipe is 119.0 x 145.3 um. The even color array stands at the west edge, mirrored so that its pins
face east, with the even pointer array under it and the sector buffer above it at the top edge. The
odd color and pointer arrays stand at the east edge in R0, their pins facing west. The datapath fills
the 44 um between the two columns, the interface registers sit along the south edge, and the
north-east corner takes the rest of the logic. Each array has a 2 um keep-out, in which the rows are
cut. All 856 signal pins sit on the south edge on M5, at 0.096 um, in the order of the top's buses:
the sector bus byte-interleaved at the west end, then clock, reset and scan, then the tile input with
``in_data`` from bit 0 to bit 543, and the tag at the east end. Pins skip the M5 power straps.

The outline is set from the pipe's synthesis:

====================================  ============  ==========
Item                                  Cells         um2
====================================  ============  ==========
logic and flops (synthesis)           32,483        3,742
scan flops (3,642 x 0.073 um2)                      265
repair and taps (about 5%)                          200
arrays (3 x 1,556 + 2 x 88)           5             4,844
total                                               9,051
core at 53%                                         17,080
====================================  ============  ==========

A core of 118.2 x 144.2 um (17,040 um2) keeps the width that the pins and the two array columns need
and takes the height from the area. The arrays' column is 106 um high, which leaves about 37 um for
the south band. An RTL change of 1,000 cells moves utilization by about 0.6 points, so the outline is
checked again at RTL freeze.

The pipe routes on M2 to M6. The grid has M1 and M2 rails, M5 straps and M6 straps at 5.4 um, and
the M6 straps are the pipe's supply pins. The arrays' M4 supply bars meet the M5 straps.

Top-level floorplan
-------------------

The top is 526.1 x 375.8 um, 1.40:1. The pipes stand in two rows of four, all in R0 with their pins
on their south edges: pipes 0, 2, 4 and 6 from west to east in the near row, on top of a 66.4 um strip
of top-level logic along the south edge, and pipes 1, 3, 5 and 7 in the far row above. Channels
between pipes are 10.0 um and the channel between the rows 10.3 um. They hold no rows and are covered
by placement blockages, so only wires cross them.

The die follows from the pipe. Its width is 4 x 119.0 + 3 x 10.0 + 2 x 9.9 = 526.1 um. The strip
needs about 55 um for its busiest cut, between a half's inner pipe column and the centre, which
carries the fragment bus, two column sector buses and the tags (about 1,140 wires at 60% of the M4
and M6 tracks). The 1.40:1 outline gives a height of 375.8 um, so the strip takes the 11 um left over
the two pipe rows, the row channel and an 8.6 um top margin:
66.4 + 2 x 145.3 + 10.3 + 8.6 = 375.8 um.

All wide interfaces are on the south edge on M5 at 0.384 um: sector channel 0 at the west, the
fragment input in the middle with ``clk``, ``rst_n`` and the tag between its two halves, and sector
channel 1 at the east, 1,117 pins in all. The fragment bus runs from bit 0 to bit 543 along the edge
(the blender's pixel-major order), and each sector bus is byte-interleaved (bit 0 of bytes 0 to 31,
then bit 1 of bytes 0 to 31, and so on). AHB-Lite enters on the west edge and scan on the east edge,
both on M4 within the strip.

The top routes on M2 to M7. Its grid has rails and M5 and M6 straps in the strip, M7 straps every
21.6 um that take the pipes' M6 supply pins, and an M8 and M9 mesh over the whole block.

Scan
----

Every flop is swapped for the ``SDFH`` of the same drive after the power grid, with ``SE`` on
``scan_en``. ``SDFH`` has only ``QN``, so the chains invert. After global placement the chains are
stitched by location: the pipe's four chains take the flops in four bands from west to east, each
band walked in 5 um rows from the south edge. At the top, chain ``k`` runs from ``scan_in[k]``
through chains ``2(k mod 2)`` and ``2(k mod 2) + 1`` of pipe ``k/2``, then through a band of the
strip's ``clk`` flops, and ends on one of the 16 core flops nearest to the east edge, where
``scan_out[k]`` leaves. The ``hclk`` flops form chain 16 on their own.

Constraints
-----------

``constraints/cce_pipe.sdc`` and ``constraints/cce.sdc`` serve both modes, taken from
``SIGNOFF_MODE`` or the Tcl variable ``sdc_mode`` (``func`` by default). Times are in ps and loads in
fF. The port delays count from the registers' mean clock arrival (``at_mean_arrival``). Cells and nets
carry 5% early and late derates, and the arrays 10%, since they have a typical view only.

=========================  ===================  ====================  ===================
Interface                  Clock                Input delay (ps)      Output delay (ps)
=========================  ===================  ====================  ===================
pipe ports                 ``clk``              0 to 600              0 to 600
fragment input             ``clk``              0 to 380              0 to 380
sector channels and tag    ``clk``              0 to 475              0 to 475
AHB-Lite                   ``hclk``             0 to 1,250            0 to 1,000
scan data, functional      ``clk``, ``hclk``    0 to 476              0 to 476
scan data, shift           ``clk``, ``hclk``    0 to 3,000            0 to 3,000
=========================  ===================  ====================  ===================

In shift mode both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` held at 1. The crossings
between ``clk`` and ``hclk`` are bounded by the shorter period with ``set_max_delay
-ignore_clock_latency`` and have no hold check, and ``rst_n``, which enters a synchronizer, is bounded
by one core period.

Results
-------

These figures are from placement with ideal clocks, at the slow corner (SS, 0.63 V, 100 C) with the
derates, and rest on the arrays' typical-only views. They are estimates until the clock tree and
routing are built. The top's figures are from a run with eight pipes of the earlier 119.0 x 149.0 um
outline and a 55.1 um strip. The RTL now sets ``PIPES`` to 6, for which the top floorplan has no
arrangement yet, so its floorplan stage stops.

=============================  =================  =================
Figure                         ``cce_pipe``       ``cce``
=============================  =================  =================
cells after synthesis          32,483             26,653
flops                          3,642              7,985
SLVT share after synthesis     6.6%               6.7%
cells after placement          32,904             30,970
SLVT share after placement     7.1%               6.1%
utilization after placement    52.9%
worst setup slack              -136.9 ps          -1,104.8 ps
total negative slack           -221,797 ps        -4,907,714 ps
worst register-to-register     -76.1 ps           -834.4 ps
=============================  =================  =================

The worst paths of both levels start at ``scan_en``, which is timed in the functional mode: repair
buffers its 3,642 loads in the pipe as a chain of about ten large buffers (345 ps) where a balanced
tree would take about 120 ps. In the pipe the worst register path is a control register
(``u_pass1.read_pending``) whose loads were buffered the same way, and an array read path to the pass
one accumulators has -6.5 ps. At the top the worst register path runs from a merge buffer's valid flag
through the channel choice to the sector output registers, across about 250 um of the strip.
