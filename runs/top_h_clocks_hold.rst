Top H: the pipe clock wires and hold at FF
==========================================

Each of the six pipes takes its clock on one M5 pin at the middle of its south edge. The tree stage
hangs every pin on its own buffer (``macro_clock_buffer_N``) next to a tree net, puts a repeater every
60 um along the strip, and ends the chain with a BUFx24 at the strip's top edge under the pin. For the
far row (``pipe[1]``, ``pipe[3]``, ``pipe[5]``) the last wire crosses 131 um of the near row on M7,
under the ``macro_clock_crossing`` rule (0.16 um wide, 0.064 um spacing). The pins are meant to arrive
ahead of the top's registers by the pipe's insertion delay, 257.1 ps in its SS view.

This record reads the routed top H (``build/cce/final.odb``, ``final.v``) and its one sign-off run
(``build/signoff/cce``, see ``runs/top_h.rst``). Nothing in the flow or the build was changed.

The pipe clock wires
--------------------

The route of every net from the tree to each pipe pin was read from ``final.odb`` (lengths and drawn
widths per layer, cuts per layer, the net's rule), its R and C from the sign-off SPEF, and the slews
from an OpenSTA session at TT with the pipe's Liberty view. The flat column reads the same pins with
the pipe's netlist and parasitics inside, as the project's clock-slew check reads the top
(``scripts/read_level.tcl``), at TT.

=======  ====  ===================  ======  =======  ============  ======  ======  ====  ======  =====  =====
pipe     row   last driver          routed  wide M7  cuts V1-V6    R SPEF  R hand  C fF  Elmore  slew   flat
=======  ====  ===================  ======  =======  ============  ======  ======  ====  ======  =====  =====
pipe[0]  near  repeater8127 BUFx24  1.6     0        1/1/1/1/0/0   95      95      0.2   1.1     14.4   29.9
pipe[1]  far   repeater8130 BUFx24  134.2   132.4    1/3/1/1/2/2   1,826   501     16.5  40.1    95.9   116.8
pipe[2]  near  buffer_28132 BUFx12  37.3    0        1/7/5/1/0/0   1,249   1,249   6.9   19.6    53.1   73.3
pipe[3]  far   buffer_38133 BUFx24  258.8   156.9    1/19/7/7/8/4  4,775   3,205   36.7  154.3   351.2  372.3
pipe[4]  near  repeater8135 BUFx24  1.5     0        1/1/1/1/0/0   93      93      0.3   1.1     25.3   36.6
pipe[5]  far   repeater8137 BUFx24  134.1   132.8    1/1/1/1/2/2   1,784   456     16.4  39.5    95.8   116.4
=======  ====  ===================  ======  =======  ============  ======  ======  ====  ======  =====  =====

Lengths are in um, R in ohm, the Elmore delay (driver to pin, from the SPEF, with the pipe's 11.8 fF
pin) and the slews in ps. The slew column is at the pipe's ``clk`` pin, the flat column at
``pipe[N].u_pipe/clkbuf_0_clk/A``. "R hand" counts every layer at the rules' resistance per micron,
every cut at the sign-off cut resistance, and the wide M7 at its drawn width.

Far row, pipe[1] and pipe[5]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing is drawn as intended. The net keeps its rule after the ECO round's reroute, the M7
segment runs straight up from the repeater to the pin's column (134.2 um routed against 134.3 um
between the pins, so no detour), it is drawn 0.16 um wide, and it has two V6 and two V5 cuts. The
repeater's output slew is 13.1 ps. From ``final.odb`` and ``final.def``:

.. code-block:: text

   macro_clock_wire8113 (macro_clock_crossing):
       M7 w=0.16 macro_clock_crossing            132.384 um
   - macro_clock_wire8113 ( pipe\[1\].u_pipe clk ) ( macro_clock_repeater8130 Y ) + USE CLOCK + NONDEFAULTRULE macro_clock_crossing
         NEW M7 ( 65360 74128 80 ) ( * 206352 80 )

By hand, 132.4 um of M7 at 0.16 um has 331 ohm (12.51 ohm/um at 0.032 um, over five), and the
stubs and cuts at both ends add 170 ohm. At the platform's 0.147 fF/um the wire has about 20 fF.
With the pipe's 11.8 fF at the far end that is an Elmore delay of 11 to 12 ps, and a transition of
about 25 ps at the pin.

The sign-off SPEF has 1,826 ohm, and 1,656 ohm of it sits in the one M7 resistor. That is
12.51 ohm/um over the drawn 132.384 um, the resistance of a 0.032 um wire. The extraction rules
(``rcx_patterns.rules``) hold one width for each layer, and OpenRCX used it for the 0.16 um wire
too. Our hand R at the rules' values reproduces the SPEF to the ohm on every net in this record once
the wide M7 is counted at 0.032 um.

.. code-block:: text

   Metal 7 RESOVER
   WIDTH Table 1 entries:  0.032
   0 0 0 0.0125095

   *D_NET *50729 0.016516          (macro_clock_wire8113)
   5 *50729:33 *50729:35 1656.06

So the cause is the extracted resistance of the wide wire, five times the drawn one. The pipe's own
pin load then doubles its effect. The 1,656 ohm times the 11.8 fF pin alone is 19.5 ps of the
40.1 ps Elmore delay. The pin capacitance itself is right, because the pipe's internal ``clk`` net is
9.3 fF of wire and two BUFx12 pins (11.8 fF, as in the view). The flat reading is 21 ps above the
pin's, since it adds that internal net's 1.44 kohm to ``clkbuf_0_clk``. ``signoff/pending`` quotes
120.4 ps for this pin on release 1.0's layout (top G's). On top H it reads 116.8 ps, with the pipe's
final-stage extraction (``build/cce_pipe/final.spef``), since the pipe's sign-off parasitics are not
in this build.

To see the wire as drawn, the four M7 resistors of the far-row nets were divided by five in a copy of
the TT SPEF, with C left as extracted, and both readings were taken again. This is a what-if on an
edited file, not a sign-off figure.

=====================================  =============  =================
TT                                     sign-off SPEF  M7 at drawn width
=====================================  =============  =================
pipe[1] clk pin, slew                  95.9 ps        37.1 ps
pipe[1] clkbuf_0_clk/A, flat           116.8 ps       55.7 ps
pipe[5] clkbuf_0_clk/A, flat           116.4 ps       55.0 ps
pipe[3] clkbuf_0_clk/A, flat           372.3 ps       269.0 ps
pipe[1] clk pin, late arrival          394.3 ps       374.4 ps
own check, pin transitions over 85 ps  20             12
=====================================  =============  =================

Far row, pipe[3]
~~~~~~~~~~~~~~~~

``pipe[3]`` has no repeater at all. At the tree stage its buffer stood beside ``clkbuf_0_clk``, with
30 um of strip between it and the strip's edge under the pin, and ``repeat_macro_clock`` counts its
repeaters from the leg inside the strip alone. It placed none, and so no crossing BUFx24 either. The
global route stage then moved the buffer to ``delaynet_25_clk``, and the ECO round sized it to a
BUFx24. Its one net now runs 258.8 um against 168.9 um between the pins. It leaves the buffer
southward and westward on M2 to M6 down to y = 33 um, climbs to M7 at x = 177.7 um (40 um west of
the pin), crosses, and runs the last 40 um east through the row channel on M2 to M6. Of the 258.8 um,
101.7 um are on M2 to M6 at minimum width, behind 46 cuts. The extraction's 0.032 um M7 adds
1,570 ohm to that. The pin sees 351 ps at TT, and sign-off's own slew report (FF) lists it against the
320 ps data limit:

.. code-block:: text

   pipe[3].u_pipe/clk                      0.320000    0.351719   -0.031719 (VIOLATED)

Near row and the legs in the strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The near-row pins end on short nets (``pipe[0]``, ``pipe[4]``) or a 37 um net from a BUFx12
(``pipe[2]``, 53 ps), all within the limit at the pin. The trouble is one step back, on the legs from
each pipe's buffer to its first repeater. These are plain nets at minimum width.

=======  =================  ================  =========  ====  =====  ====  ======  ============
pipe     leg                driver to load    routed um  cuts  R ohm  C fF  Elmore  slew at load
=======  =================  ================  =========  ====  =====  ====  ======  ============
pipe[0]  macro_clock_08109  BUFx24 to BUFx12  166.2/106  56    3,764  32.4  74.7    173.2
pipe[1]  macro_clock_18112  BUFx24 to BUFx12  158.2/105  50    3,484  32.8  62.1    145.3
pipe[4]  macro_clock_48117  BUFx24 to BUFx24  236.2/164  98    6,203  43.3  156.7   355.0
pipe[5]  macro_clock_58119  BUFx24 to BUFx24  209.1/209  16    2,973  33.0  58.6    138.2
=======  =================  ================  =========  ====  =====  ====  ======  ============

Lengths are routed over direct. The Elmore delay and the slew (TT) are in ps. ``pipe[4]``'s leg is the
worst. It spans 142 um of strip with no repeater, detours 72 um, and has 54 um on M2 and M3 with 98
cuts. The cuts alone are 1,495 ohm of its 6,203 ohm.

Two things made these legs. First, ``align_macro_clocks`` moves a pipe's buffer to another tree net,
which can be far from the first, and leaves its repeaters where ``repeat_macro_clock`` put them when
the pin was hung. ``pipe[4]`` was hung with a single repeater, which ``repeat_macro_clock`` gives only
to a leg of 60 to 120 um, and its buffer was then aligned onto ``clknet_0_clk`` at the tree's root,
moved to ``clock_delay_18122`` and back in the global route stage:

.. code-block:: text

   cts: pipe\[4\].u_pipe/clk on clknet_0_clk (269.3 ps at its driver), 411.8 ps against a target of 381.1 ps
   cts: pipe\[4\].u_pipe/clk on clock_delay_18122 (195.5 ps at its driver), 440.8 ps against a target of 433.6 ps
   cts: pipe\[4\].u_pipe/clk on clknet_0_clk (284.6 ps at its driver), 434.0 ps against a target of 425.7 ps

Second, the ECO round routed every net again after it had timed and repaired on the route stage's
extraction, and nothing looked at the pipe clocks afterwards. Four of the nets came out much worse
(``pipe[5]``'s leg came out better, 3,832 to 2,973 ohm).

=================  =========================  =========================
net                route stage (route.spef)   final (sign-off SPEF)
=================  =========================  =========================
macro_clock_48117  3,157 ohm, 77.0 ps         6,203 ohm, 156.7 ps
macro_clock_38116  2,394 ohm, 60.3 ps         4,775 ohm, 154.3 ps
macro_clock_08109  2,869 ohm, 42.9 ps         3,764 ohm, 74.7 ps
macro_clock_18112  2,272 ohm, 31.6 ps         3,484 ohm, 62.1 ps
=================  =========================  =========================

The pins' lead on the registers' mean at SS shows the same. ``pipe[4]`` stood 255.8 ps ahead after the
global route alignment and 174.3 ps ahead in the final stage, 82.8 ps short of its 257.1 ps
insertion. ``pipe[3]`` went from 250.4 to 166.8 ps.

The 157 ps on macro_clock_repeater8135
--------------------------------------

The line in the FF hold report is not a cell delay. The sign-off reports leave out input pins, so the
delay of the wire into a cell is printed on the cell's output. With input pins shown, the same path
reads:

.. code-block:: text

      Cap      Slew     Delay      Time   Description
   46.0039    0.0100    0.0193    0.1830 ^ macro_clock_buffer_48134/Y (BUFx24_ASAP7_75t_L)
             0.3564    0.1185    0.3016 ^ macro_clock_repeater8135/A (BUFx24_ASAP7_75t_L)
   12.3649    0.0235    0.0388    0.3404 ^ macro_clock_repeater8135/Y (BUFx24_ASAP7_75t_L)

That is 118.5 ps of wire on ``macro_clock_48117`` (the leg above) and 38.8 ps of BUFx24. The buffer is
slow only because its input slew is 356 ps. Its own lookup at FF, before the 1.05 late derate:

.. code-block:: text

   A ^ -> Y ^
   ------- input_net_transition = 356.4380
   |       total_output_net_capacitance = 12.3534
   Table value = 36.9639

Both indices lie outside the table (input slew above its last 320 ps point, load below its first
23.04 fF point), so the 37 ps is extrapolated, but it is the small part. The output net
(``macro_clock_wire8118``) is 1.5 um, 93 ohm and 0.3 fF, and the rest of the 12.4 fF load is the pipe
pin. The wire delay does not scale with the corner (118.8 ps at SS, 118.5 ps at FF), and the 356 ps
slew is in sign-off's own slew report at every corner. The delay is therefore real for the wire as
routed. The leg is plain minimum-width wire, which the rules extract correctly (hand R equals SPEF R),
so the cause is the 236 um unrepeated, detoured route with 98 cuts, not the extraction.

Hold at FF
----------

Sign-off's 1,210 misses at FF were sorted by endpoint name. The counts differ a little from those in
``runs/top_h.rst`` (545, 365 and 168), which drew the classes by another rule.

===============  ======  ========  ========  ===========================================================
class            misses  worst ps  total ps  launched from
===============  ======  ========  ========  ===========================================================
pipe inputs      545     -35.4     -7,774    top registers, 502 paths into pipe[4], 41 into pipe[0], 2 into pipe[3]
landing buffers  373     -11.7     -1,498    top registers, 298 into SI and 75 into D, none from a pipe
beat registers   171     -17.2     -778      155 ``frag_data`` ports into D, 16 registers
other            121     -12.0     -610      113 scan paths, 4 ``pipe[2]`` tag outputs, 4 registers
===============  ======  ========  ========  ===========================================================

The paths were timed again in OpenSTA (``sta``) on ``final.v``, with sign-off's cell libraries, the
pipe's Liberty view, the sign-off SPEF and the effective SDC that sign-off wrote, one corner a session
(``report_checks -path_delay min -format full_clock_expanded``). The sessions give the sign-off worst
slacks (FF hold -35.4 ps, setup +97.7 ps, SS hold -13.7 ps, setup -56.0 ps), and every sampled slack
below matches sign-off's to 0.1 ps. Ten paths were taken from each class, spread evenly by rank from
the worst. In the tables, the launch column is the launching clock pin's early arrival (for a port,
the arrival at the input delay's reference pin), the capture column is the capturing clock pin's late
arrival, the data column is the data arrival less the launch, and hold is the library hold time (for
a pipe input, the pipe view's hold constraint). All are in ps.

Pipe inputs
~~~~~~~~~~~

=====================  ============================  ======  =======  ====  =====  =====  =====
launch                 capture pin                   launch  capture  data  hold   CRPR   slack
=====================  ============================  ======  =======  ====  =====  =====  =====
column_data[1295]_reg  pipe[4].u_pipe/in_data[207]   331.5   341.6    55.1  90.8   -18.4  -35.4
column_data[1631]_reg  pipe[4].u_pipe/in_data[543]   359.7   341.6    52.2  106.0  -18.4  -25.3
column_data[1427]_reg  pipe[4].u_pipe/in_data[339]   361.0   341.6    54.9  106.2  -18.4  -21.5
column_id[18]_reg      pipe[4].u_pipe/in_id[2]       341.6   341.6    83.1  111.4  -18.4  -17.9
column_data[1221]_reg  pipe[4].u_pipe/in_data[133]   329.9   341.6    90.3  104.9  -18.4  -15.9
column_data[1194]_reg  pipe[4].u_pipe/in_data[106]   329.7   341.6    90.0  102.0  -18.4  -13.4
column_data[1475]_reg  pipe[4].u_pipe/in_data[387]   359.6   341.6    57.8  98.2   -18.4  -12.0
column_data[1169]_reg  pipe[4].u_pipe/in_data[81]    329.2   341.6    97.3  105.6  -18.4  -10.3
column_data[1098]_reg  pipe[4].u_pipe/in_data[10]    330.0   341.6    97.4  104.1  -18.4  -7.9
column_data[1154]_reg  pipe[4].u_pipe/in_data[66]    340.9   341.6    93.3  106.6  -18.4  -3.6
column_data[540]_reg   pipe[0].u_pipe/in_data[540]   328.4   311.0    60.6  107.0  -18.4  -18.7
=====================  ============================  ======  =======  ====  =====  =====  =====

The last row is the worst path into ``pipe[0]``, added since the ten by rank all end at ``pipe[4]``.
For a pipe input the capture side is the pipe's clock pin plus the view's hold constraint, which holds
the pipe's own insertion delay to the capturing register less its internal data path. On the worst
path the requirement is 341.6 + 8.0 - 18.4 + 90.8 = 422.0 ps against a data arrival of 386.6 ps.

The miss starts at the pipe's clock pin against the top's leaves. ``pipe[4]``'s pin is meant to be a
full insertion delay ahead of the registers' mean, and it is 92.2 ps short of that at FF and 82.8 ps
short at SS. The 118.5 ps of ``macro_clock_48117`` is most of it. The launch leaf of
``column_data[1295]_reg`` is itself early (376.4 ps late arrival against a 406.0 ps mean), and the
path has only 55 ps of data. A flat run at FF through the pipe's netlist, with the project's SDC,
agrees with the view. It finds 476 failing endpoints behind the ``in_data`` pins and -32.8 ps on the
same path, captured inside by ``pipe[4].u_pipe/u_color_even.wdata[199]_reg`` at 496.0 ps.

The same path at SS and FF:

==========================================  =============  =============  =====
worst pipe input path                       SS             FF             FF/SS
==========================================  =============  =============  =====
launch, column_data[1295]_reg/CLK (early)   546.9          331.5          0.61
capture, pipe[4].u_pipe/clk (late)          511.1          341.6          0.67
capture less launch                         -35.8          +10.1
launch clock path, cells and wires          494.9 + 50.5   281.2 + 49.9
pipe clock path, cells and wires            378.0 + 131.6  209.7 + 131.0
data                                        103.9          55.1
view's hold constraint                      145.1          90.8
CRPR                                        -33.1          -18.4
slack                                       +19.7          -35.4
registers' mean arrival (late)              685.4          406.0          0.59
view's insertion delay (max, rise)          257.1          156.7          0.61
pipe[4] lead on the mean                    174.3          64.5
lead short of the insertion                 82.8           92.2
==========================================  =============  =============  =====

Cells and wires are the sums of the report's increments on output and on input pins, derates
included. So yes, the pipe's clock pin arrives relatively later at FF. Against its launch leaf it
moves by 45.9 ps, from 35.8 ps ahead to 10.1 ps behind. The wires are 81 ps longer on the pipe's side
at both corners, while the cell delays, which make up for them at SS, shrink to 0.57 and 0.55 of
their SS values. On the slack, the clock moves cost 45.9 ps, the faster data 48.8 ps and the smaller
CRPR credit 14.7 ps, and the smaller hold constraint gives back 54.3 ps (55.1 ps in all).

Landing buffers
~~~~~~~~~~~~~~~

None of the 373 misses starts at a pipe. They run between the top's registers, mostly along the scan
chain into ``SI`` and the rest along the buffers' own shift from ``landing`` to ``newer`` to
``older``. In the table, ``col[c].buf[b]`` stands for
``u_merge.column[c].u_column.buffer[b].present.u_landing`` and ``col[c] stage`` for
``u_merge.column[c].u_column.u_stage``.

==============================  ===============================  ======  =======  =====  ====  =====  =====
launch                          capture pin                      launch  capture  data   hold  CRPR   slack
==============================  ===============================  ======  =======  =====  ====  =====  =====
column_data[625]_reg            col[1].buf[0].older[6]_reg/SI    334.0   453.2    103.4  6.3   -18.4  -11.7
col[1] stage entry[1][198]      col[1].buf[1].older[260]_reg/SI  349.2   451.6    94.4   5.7   -14.0  -7.7
col[2] stage entry[1][101]      col[2].buf[0].older[101]_reg/SI  337.9   395.1    50.4   5.7   -14.0  -6.5
col[2] stage entry[1][94]       col[2].buf[1].newer[130]_reg/SI  347.3   419.9    66.7   5.3   -14.0  -5.3
col[0].buf[1].newer[232]_reg    col[0].buf[1].older[232]_reg/SI  354.4   450.4    86.7   5.8   -18.4  -4.7
col[0].buf[1].newer[149]_reg    col[0].buf[1].older[82]_reg/SI   355.2   448.7    85.2   5.9   -18.4  -3.8
u_merge.moving_word[524]_reg    col[1].buf[0].older[257]_reg/SI  352.5   451.7    96.0   5.8   -14.0  -3.1
col[1].buf[1].older[205]_reg    col[1].buf[1].newer[38]_reg/SI   377.7   452.2    67.8   6.1   -18.4  -2.4
col[1].buf[0].landing[126]_reg  col[1].buf[0].newer[102]_reg/SI  358.9   453.5    89.1   6.5   -18.4  -1.6
col[0].buf[0].older[49]_reg     col[0].buf[1].older[89]_reg/SI   345.1   452.8    103.2  6.5   -18.4  -0.7
==============================  ===============================  ======  =======  =====  ====  =====  =====

The miss starts at the landing registers' leaves against the launching leaves. The capturing
registers sit below the buffers' split clock gates (``u_older_gate_part2`` on the worst path) at
about 450 ps, up to 120 ps after the launching leaves. The worst D path is
``col[0].buf[1].newer[49]_reg`` into ``older[49]_reg`` at -8.8 ps. The class passes at SS, where the
worst path reads +41.2 ps (launch 562.3, capture 750.8, data 201.0). As at the pipe pins, part of the
skew is wire (81.4 ps on the capture path against 41.4 ps on the launch path at FF), and that part
does not shrink with the cells and the data at FF.

The pipes' own outputs into the landing buffers pass. This build has no early twin of the pipe's view
(the abstract stage wrote none and sign-off read ``cce_pipe_FF.lib`` alone), so the FF view's single
clock-to-output arc serves for hold, 204.7 ps from ``clk`` to ``sec_data[12]`` after the early
derate. The worst pipe output path at FF reads +10.0 ps on the view (``pipe[2]`` into
``col[1].buf[0].landing[12]_reg``), and the worst in the flat run reads 0.0 ps (into
``landing[124]_reg``), so the view is about 10 ps generous there. The four tag outputs that miss on
the view (``pipe[2]`` into ``u_tag_merge.buffer[2]``, worst -5.8 ps) pass in the flat run (+2.6 ps).

Beat registers
~~~~~~~~~~~~~~

==================  ===========================  ======  =======  ====  ====  =====  =====
launch              capture pin                  launch  capture  data  hold  CRPR   slack
==================  ===========================  ======  =======  ====  ====  =====  =====
frag_data[207]      u_dist.beat_data[207]_reg/D  359.0   450.6    83.3  1.0   0.0    -17.2
frag_data[206]      u_dist.beat_data[206]_reg/D  359.0   448.3    89.2  0.7   0.0    -8.7
frag_data[178]      u_dist.beat_data[178]_reg/D  359.0   444.3    86.9  0.6   0.0    -6.9
beat_data[375]_reg  beat_data[303]_reg/SI        363.7   442.1    71.9  5.7   -14.0  -6.2
frag_data[500]      u_dist.beat_data[500]_reg/D  359.0   443.8    89.2  1.3   0.0    -4.9
beat_data[28]_reg   beat_data[535]_reg/SI        364.2   442.5    73.7  5.4   -14.0  -4.1
frag_data[86]       u_dist.beat_data[86]_reg/D   359.0   450.4    96.4  0.4   0.0    -3.5
frag_data[512]      u_dist.beat_data[512]_reg/D  359.0   447.7    96.6  2.2   0.0    -2.4
frag_data[169]      u_dist.beat_data[169]_reg/D  359.0   451.2    98.9  0.4   0.0    -1.7
frag_data[61]       u_dist.beat_data[61]_reg/D   359.0   445.1    93.0  -0.2  0.0    -0.9
==================  ===========================  ======  =======  ====  ====  =====  =====

The fragment inputs have ``-min 0`` in ``constraints/cce.sdc``, counted from the register at the
registers' mean arrival (``column_data[1583]_reg/CLK`` at FF, late 407.4 ps against a mean of
406.0 ps). The input delay starts from that pin's early arrival, 359.0 ps, and no reconvergence
pessimism is credited (CRPR 0.0), although the reference and the capture share the tree down to
``delaybuf_13_clk``. The beat registers sit behind ``u_dist.u_input_gate`` at 450.6 ps late, 43.2 ps
after the reference's late arrival. The 91.6 ps from the reference's early arrival to the capture,
against a data path of 83.3 ps (two hold buffers already, and ``input750`` driving 27 fF), is the
miss. Unlike the other classes it is not an FF effect. At SS the same path misses by 13.7 ps
(reference 605.3 ps, capture 749.7 ps, data 141.5 ps), and 39 of the 43 SS misses are in this class.
It is the same late branch that fails sign-off's port-register skew at SS
(``u_dist.beat_first_reg/CLK`` 64.6 ps past the mean).

Fixes proposed from this reading
--------------------------------

* Far-row crossings (``pipe[1]``, ``pipe[5]``). Keep the route, but meet the limit with the wire as
  sign-off extracts it, since the rules bill the 0.16 um M7 as a 0.032 um one. The pipe's 11.8 fF pin
  is half the delay. With a BUFx4 at the pipe's own clock port (0.56 fF), the Elmore delay of the
  extracted crossing drops from 40.1 to 19.5 ps by hand, about 45 ps of transition. That needs a pass
  of the pipe. A receiving BUFx4 under each far-row pin would do the same from the top, but the row
  channel has no sites today.
* ``pipe[3]``. ``repeat_macro_clock`` must count the crossing, so that every far-row pin gets at least
  the crossing BUFx24 at the strip's top edge under it.
* Strip legs, and with them the 157 ps of ``macro_clock_repeater8135``. Repeat each leg again from
  the buffer's new place whenever ``align_macro_clocks`` moves it, or keep the buffer within one
  repeater spacing of its first repeater. A repeater every 60 um puts two more on ``pipe[4]``'s
  164 um leg.
* Pipe inputs. Keep the pipe clock nets' wires through the ECO round's reroute (or align the pins
  again on the final extraction), and check the pins' lead at FF against the FF view's insertion as
  well as at SS. Moving ``pipe[4]``'s pin the 92 ps it is short at FF would put the ten sampled paths
  57 to 89 ps clear, before any change in CRPR.
* Landing buffers. Repair hold at FF on the extraction of the final routes. Most of the misses are
  scan shift paths into ``SI``, which can take hold buffers at no cost to the functional paths.
* Beat registers. Bring the ``u_dist.u_input_gate`` branch back toward the mean, which also serves the
  port-register skew, or give the fragment inputs about 20 ps more hold delay. The constraint stays
  as it is until the blender's hold budget is known.

What was run and what was not
-----------------------------

We read the route and rule of the pipe clock nets from ``final.odb`` and ``final.def``, and their R,
C and Elmore delay from the sign-off SPEF (and from ``route.spef`` for the comparison). OpenSTA
sessions ran at SS, TT and FF on ``final.v`` with the pipe's view and the effective SDC. The project's
clock-slew check ran at TT in the functional mode, on the sign-off SPEF and on the what-if copy, and
one flat hold run at FF went through the pipe's netlist. The flat runs used
``build/cce_pipe/final.spef`` for the pipes and the project's SDC, not the effective SDC. The 744
drivers without parasitics in the sessions are 705 ``clkload`` cells and 39 unused AHB inputs, none
of which drives a load.

Not run or not checked:

* the clock-slew check at SS and FF and in the shift mode
* the capacitance of the 0.16 um wire, which the rules cannot give (the what-if keeps the extracted
  16.5 fF, and 20 to 26 fF would add 1 to 3 ps to its Elmore delay)
* any of the fixes, whose figures above are hand estimates, and their effect on setup
* the ``other`` class beyond its counts
* any stage of the flow or a sign-off run, neither of which was repeated

What followed
-------------

The next pass took the first four fixes into the flow (commit ``931ee1b``): a ``BUFx4`` at the
pipe's clock port (``flow/cce_pipe/clock.tcl``), the crossing buffer for every far-row pin and the
leg of a moved buffer repeated again (``repeat_macro_clock`` and ``align_macro_clocks``), and 30 ps of
input hold kept inside the pipe. The ECO round's reroute is the subject of ``runs/eco_routing.rst``.
