Top I: sector ready off the data registers, a tag choice from registers, and the ECO on the changed nets
=========================================================================================================

Top I is the block's top level built on pipe I (``runs/pipe_ports.rst``) from main after commit
``161417d``, with the changes that top H's records gave the reasons for:

* RTL (``f88f1e4``): the output buffers' entries stay where they are written, and a one-hot read
  select, kept once for each group of about 32 pins, picks the head through one AND-OR gate, so
  ``sec0_ready`` and ``sec1_ready`` reach only the selects, the occupancy, the fill level and
  ``valid``. The channel choice reads the entries in place. The tag choice is made from registers
  alone into a one-hot grant register, with a held count for room.
* Flow (``931ee1b`` and after): the port registers found through the output buffer's AND-OR and held
  at their pins; the port registers' branches and leaves aligned at global route on its wires
  instead of in the ECO round; the leg of a moved pipe clock buffer repeated again at the tree stage;
  every far-row clock pin given its crossing buffer; the ECO round routing only the changed nets and
  the kept nets split on a pin (``runs/eco_routing.rst``), with hold repaired to 20 ps and the pipe
  clock chain's drivers kept.

How it was built
----------------

By ``make`` at the pinned thread counts in an empty build folder, but not in one pass. The top's
placement was made twice, the second time after an RTL change that its first placement gave the
reason for (below). Its global route stage ran five times: four runs stopped on EST-0104
(inconsistent parasitics state) in the new alignment steps, whose buffers were first inserted on the
global route's wires, and the fifth ran through with the edits made on placement's estimates. Once the stage scripts had changed, the later stages were made
with ``make -o`` on every stage before them, so the build does not show that ``make`` from a clean
checkout gives the same database.

Placement
---------

The first placement, with one read select a channel that also turned the second and third entries
for the channel choice, read -55.1 ps from ``u_merge.u_channel0.read_select[1]_reg`` into
``u_merge.prefer1_reg`` and -49.0 ps from ``read_select[2]`` to ``sec1_data[54]`` through a
272-load buffer tree. With nine copies of the read select and the choice reading the entries in
place, the placement read -22.8 ps (``sec0_ready`` into ``sec0_valid_reg``) and -75.6 ps in all.

=====================================  ==================  ==================
figure                                 top H               top I
=====================================  ==================  ==================
setup after placement                  -16.4 ps            -22.8 ps
setup after the tree                   -36.7 ps            -49.4 ps
hold buffers after the tree            6,980               7,104
setup at global route, before repair   -136.1 ps           -97.6 ps
setup at global route, after repair    -59.3 ps            -17.5 ps
setup routed, route stage extraction   -68.9 ps            -39.0 ps
hold buffers in the ECO round          3,358               9,590
nets routed again in the ECO round     every net           19,510
setup at the final stage               -56.6 ps            -92.3 ps
cells at the top level                 62,369              66,584
=====================================  ==================  ==================

Global route
------------

The pipe clock pins were aligned within 10 ps of their targets on the global route's wires
(``grt_aligned``, 297.0 to 314.7 ps ahead of the registers' mean against 307 ps). The port registers'
branches were moved twice and 123 delay buffers went onto 76 early leaves. The new count of far-row
nets that run sideways in the row channel read 411 of 2,565 over 2 um, worst 18.9 um
(``pipe[3].u_pipe/in_data[457]``), against 961 and 45.7 um on top H's global route with the pins at
0.096 um. The spread pins halved it but did not remove it. After repair the worst paths ran from
``sec0_ready`` into the copies of the read select (-17.5 ps), which must reach nine registers across
the channel's 91 um of pins.

The ECO round
-------------

On the route stage's extraction the top read -39.0 ps (top H -68.9 ps). The round's hold repair, at
the new 20 ps margin, put 9,590 hold buffers on 8,353 endpoints, and the router then routed 19,510
nets among the kept wires, clean, in 1,497 s. The final stage read -92.3 ps. Every worst path starts
at ``u_merge.column[2].u_column.buffer[1].present.u_landing.landing_first_reg``, whose output now
goes through a hold buffer (``hold18401``, a ``BUFx2`` driving 20.1 fF at 159 ps, 101 ps) before the
column stage's load logic. Repair put the buffer ahead of every load of the net, setup included,
and timed it on placement's estimate of the changed net.

The round was run again in a folder of its own at a 12 ps margin: 3,310 hold buffers, 1,699 s of
routing, and -81.4 ps at the final stage on the same path behind ``hold17998``. The margin is not the
cause. The hold repair's buffers on setup-critical nets are, and the next pass gives hold repair a
setup margin in this round. That database was not signed off.

The sign-off run
----------------

One run of the sign-off command on top I, without ``--record``:

.. code-block:: text

   OPEN  slack        25 of 30 items passed
           fail setup/func/SS: -0.092294 ns, ...landing_first_reg/QN to ...u_stage.entry[1][179]_reg/D; 371 of 27716 endpoints miss, by 10.49 ns in all
           fail hold/func/FF: -0.005458 ns, column_data[770]_reg/QN to column_data[245]_reg/SI; 11 of 27668 endpoints miss
           fail hold/shift/FF: -0.00748 ns, scan_en to u_merge.channel1_stored[519]_reg/SE; 15 of 39815 endpoints miss
   OPEN  electrical   15 of 19 items passed
           fail slew/func/SS: 35 pins over; worst column_data[333]_reg/SI 0.5325 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 83.241 ps (at most 60), column_data[412]_reg/CLK; 1 of 12126 pins over
   FAIL  lvs          6 of 7 items passed
           fail shorts: 3 shorts: pipe_sec_data[408] to pipe_tag_data[18] to the inside of pipe[0].u_pipe, far_row_input2533 to pipe_sec_data[824] to the inside of pipe[2].u_pipe, ...
   FAIL  macros       6 of 7 items passed
           fail lef/cce_pipe: 12 differences from the LEF that the layout was made with
   FAIL  routing      5 of 6 items passed
           fail rules/Min_Area/M1: 2 (clknet_leaf_16_clk, clknet_leaf_23_clk)
   FAIL  drc          3 of 4 items passed
           fail rule/M1.A.1: 2 of 'Min. area of M1 : 504nm2' at (275.66, 55.94) in cce, (219.93, 37.22) in cce
   FAIL  levels       cce_pipe: build/signoff/cce_pipe/report.json says FAIL, but changed since: rtl/cce_merge.sv
   FAIL  record       cell_area_um2 10026, setup_slack_ns -0.092294 against release 1.0's recorded figures
   PASS  design, size, structure, bench, equiv, coverage, crossings, placement, rtl, grid, power,
         parasitics, corners, gatesim, ir (1.26%), exceptions, constrained, sdc, mutants, goals
   SIGNOFF FAIL cce (not signed off): 21 passed; failed: macros, routing, drc, lvs, clocks, levels, record; open: slack, electrical

The port-register skew passed at 30.2 ps (limit 47.6 ps, 0 of 2,373 port registers over; top H
64.6 ps). Hold at FF fell from 1,210
misses at -35.4 ps on top H to 11 at -5.5 ps, and none of them is a pipe input, a landing buffer or a
fragment input. The transitions fell from 69 pins to 35.

The three LVS shorts have one cause. The far-row net ``far_row_input2533`` runs on M5 at
x = 303.756 um from the strip to the far row, inside pipe 2, whose outline ends at 304.080 um. The
pipe's abstract obstructs M1 to M6 only from x = 0.325 to 141.827 um and up to y = 120.713 um of
its 142.128 x 121.230 um outline, and the router used the open slot, where pipe I has wires of its
own near the edge. The top now closes the slots (``close_pipe_edges``); that was tried on the power
grid stage only. The macros failure comes from how this build was made: the pipe's last ECO round
rewrote its abstract after the top's tree stage.

The own clock-path slew check (85 ps at every clock pin, on the sign-off parasitics) no longer lists
the far-row pipes' clock roots, which read 117 ps at TT on top H. At SS it fails on seven pins of the
top's own tree, worst ``clkbuf_leaf_8_clk/A`` at 94.5 ps.

Stage time and memory
---------------------

``make`` now logs each stage's wall time and the peak resident memory of its largest process
(``build/stage_resources.log``). From this round, at 8 threads unless stated:

=============================  ==========  ===============
stage                          wall time   peak memory
=============================  ==========  ===============
pipe placement                 3.0 min     1.0 GB
pipe detailed route            36.6 min    14.4 GB
pipe ECO round                 14.7 min    15.9 GB
pipe sign-off (-j 4)           20.6 min    6.2 GB
top placement (6 threads)      11.2 min    2.5 GB
top tree                       11.2 min    1.6 GB
top global route               10.1 min    3.0 GB
top detailed route             29.8 min    11.0 GB
top ECO round                  28.9 min    13.6 GB
top sign-off (-j 4)            63.1 min    12.7 GB
=============================  ==========  ===============

The sign-off figure is one process of several that run at once. While it ran beside a pipe ECO round
(15 GB) and the top's second ECO round (13 GB), the machine had 5 GB of its 47 GB left, so two
detailed routes and a block sign-off are the most that can share it, and the release runs the
block's sign-off alone.

What was not run
----------------

The run took 63 min with a peak of 12.7 GB. The two M1 minimum-area faults lie on two clock leaf
nets that the ECO round rerouted, and the levels failure comes from the merge's Icarus fix (commit
after the pipe's sign-off run, a testbench file of the pipe's configuration). Flat timing, scan shift, the
four-state run and the hand-off views of top I were not run. Top I is not a release, and its build
does not show that ``make`` from a clean checkout gives the same database.

.. image:: top_i_route.png
   :width: 480
   :alt: top I routed, drawn from its GDS
