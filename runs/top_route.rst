Top: clock tree against the pipe's view, strip congestion and the first route
============================================================================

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
