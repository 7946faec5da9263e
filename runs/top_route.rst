Top: clock tree against the pipe's view, strip congestion and the first route
=============================================================================

The top was placed on merge ``9d2d783`` (the three-entry landing buffer in the merge) against the
views of the routed pipe (record "Pipe: clock tree, routing, GDS and the first sign-off"), and taken
through the clock tree and global routing. All timing is at SS with the 5% derates.

Placement
---------

The landing buffers brought the top to 29,272 cells after synthesis (10,035 flops) and 37,736
after placement, of which 7,261 are repair's wire buffers and 1,207 the new port buffers (every
input and output port now has one, which sign-off asks for). Placement ended at -6.4 ps and
-42.0 ps total, with hold at +34.7 ps before the tree. Design area is 105,763 um2 (78%, pipes
included).

Pipe clocks
-----------

The top's own tree is deep: 10,035 registers over the 438 um strip reach a mean arrival of 373 ps,
with a spread of 162 ps (288 to 450 ps). The pipe's view gives 261 ps of insertion
(``max_clock_tree_path``), so each pipe's clock pin should arrive at 112 ps. The first try hung every
pipe on one ``BUFx12`` at the tree's root near the south-centre clock pin, which then drove up to
300 um of wire alone:

.. code-block:: text

   cts: pipe\[1\].u_pipe/clk on clk (0.0 ps at its driver), 430.2 ps against a target of 112.0 ps
   cts: pipe\[5\].u_pipe/clk on clk (0.0 ps at its driver), 401.4 ps against a target of 112.0 ps
   ... Repairing hold: -194.6 ps worst, -173,341 ps total

That run was stopped in hold repair. The wires now get a ``BUFx12`` repeater every 60 um along the
strip, the last under the pin at the strip's top edge, since the channels have no rows:

.. code-block:: text

   cts: pipe\[0\].u_pipe/clk on clk (0.0 ps at its driver), 205.9 ps against a target of 112.0 ps
   cts: pipe\[1\].u_pipe/clk on clk (0.0 ps at its driver), 285.2 ps against a target of 112.0 ps
   cts: pipe\[2\].u_pipe/clk on clknet_0_clk (66.6 ps at its driver), 122.7 ps against a target of 112.0 ps
   cts: pipe\[5\].u_pipe/clk on clk (0.0 ps at its driver), 276.4 ps against a target of 112.0 ps
   [INFO RSZ-0032] Inserted 6394 hold buffers.
   stage cts: -43.9 ps worst setup slack, -3480.5 ps total negative slack

Only pipe 2, next to the root, is on time. The others are 85 to 175 ps late, so their registers
run 85 to 175 ps after the top's, which the 6,394 hold buffers on the fragment inputs pay for. The
fix is the delay chain that the stage already has: the top's registers must be moved later by about
the longest trip to a pipe (about 170 ps, ``macro_clock_buffer_delay`` at the measured trip in
``flow/cce/clock.tcl``), so that every pipe can hang ahead of them. That makes the top's insertion
about 540 ps, and a shallower top tree would be the better cure. The worst setup paths are inside the
merge (``u_merge.column[0].u_column.u_stage.valid_reg`` to the head clock gate, -43.9 ps), and the
pipes' ``sec_data`` pins reach 544 ps of transition, since the pipe's flops drive the long wire to
the strip's first buffer.

Global routing and the strip
----------------------------

Global routing of the top did not finish. With the stock 50 rounds on the overflow it took about
2 minutes a round and was stopped after five, and with ``-allow_congestion`` and 10 rounds it then
went into a loop that takes the non-default rule off a few clock nets at a time and starts the rounds
again (``GRT-0273``, 65 nets in 17 minutes), and was stopped too. The strip was measured on the first
routing pass alone, from the clock tree database:

.. code-block:: text

   global_route -allow_congestion -congestion_iterations 0
   report_cut_usage strip_west 150.93 218.89 0 55.08
   strip_west:  194.94  1744/1417          1305/1152          851/864             3900/3433 (114%)  592
   strip_east:  238.26  1618/1417          1248/1152          822/864             3688/3433 (107%)  458

Each line is the busiest vertical cut of the 55 um strip, with the horizontal wires that cross it
against the horizontal tracks on M2, M4 and M6, and the sum of the gcells' overflow along it. The
busiest cut of the whole strip is the west one, at x = 194.9 um, between column 1's west edge and the
centre: 3,900 wires on 3,433 tracks (114%), M2 at 123%, M4 at 113% and M6 at 98%. The plan counted
about 1,140 wires at 60% of the M4 and M6 tracks for this cut; M4 and M6 alone now carry 2,156. The
difference is the strip's own logic, which has grown with the landing buffers (10,035 flops), the
6,394 hold buffers of the late pipe clocks and repair's 7,261 wire buffers, all of it wired on the
same layers. Of the 810 gcell columns across the strip, 586 overflow somewhere. The reports are
``build/cce/reports/strip*.cut.rpt``.

So the strip does not route at 55 um with this netlist. The first things to take out are the hold
buffers (by clocking the pipes on time), then the strip's height or the share of the bus that
crosses over the pipes on M7.

=============================  ==================  ==================
Figure                         place               cts
=============================  ==================  ==================
worst setup slack              -6.4 ps             -43.9 ps
total negative slack           -42.0 ps            -3,480.5 ps
worst hold slack               +34.7 ps (ideal)    +4.1 ps
cells (no fill or taps)        37,736              47,804
hold buffers                                       6,394
register mean arrival                              372.9 ps
register arrival spread                            161.6 ps
pipe clock lead (target 261)                       86 to 259 ps
design area                    105,763 um2 (78%)   106,854 um2 (78%)
strip, busiest cut                                 3,900 of 3,433 tracks (first pass)
=============================  ==================  ==================

Not run at the top: the route after the clock tree, detailed routing, fill, GDS and every sign-off
check but the early ones. The bump sites for ``power.sources`` are in ``signoff/cce.toml`` (77 VDD
and 70 VSS bumps on a 43.2 um grid each, ``make bumps``), and have not been judged.
