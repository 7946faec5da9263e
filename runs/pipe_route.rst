Pipe: clock tree, routing, GDS and the first sign-off
======================================================

The pipe was taken from placement to a routed GDS on the RTL of merge ``9d2d783`` (three sector
credits per pipe), with the stages ``cts``, ``grt``, ``route`` and ``final``, the GDS stream and
the three timing views. Before that the same stages were tried on the previous RTL to find the
array clock scheme. All timing is at SS with the 5% derates unless a corner is named.

Array clocks
------------

The first try hung each array on a ``BUFx4`` next to the array's clock pin, fed from the tree net
whose arrival was 65 ps ahead of the registers. The long wires to the five buffers loaded that net,
so the arrays were clocked 10 to 27 ps *after* the registers' mean, and hold repair needed 1,584
buffers. The buffer now stands next to the driver of the chosen net, so only its own wire hangs on
the tree, it is a ``BUFx12``, and the choice is corrected three times by the arrival measured at the
array pin:

.. code-block:: text

   cts: mean register arrival 279.7 ps
   cts: u_color_even.u_ram/clk on clk_regs (146.7 ps at its driver), 211.8 ps against a target of 214.7 ps
   cts: u_pointer_even.u_ram/clk on delaynet_2_clk (173.3 ps at its driver), 226.8 ps against a target of 214.7 ps
   cts: registers: 3642, arrival min 258.5 mean 281.3 max 296.6 ps, spread 38.0 ps
   [INFO RSZ-0032] Inserted 1231 hold buffers.

Most of the 1,231 hold buffers are not at the arrays. They are on the input ports (``in_data``
into ``u_color_*.wdata``, ``u_pass1.write_pointer``) and on scan ``SI`` pins. An input has a minimum
delay of 0 from the registers' mean arrival, and its capturing register is up to 20 ps later than
the mean and is timed with the late derate on a 280 ps tree, so each port needs about 40 ps.

Routing
-------

Global routing found no overflow (30% of the derated tracks, M6 at 12%). Repair on the routed
estimates took the worst slack from -61.3 ps to -3.0 ps and added 156 hold buffers. Detailed routing
took 53 minutes on 8 threads and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12458.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 2160.
   [INFO DRT-0199]   Number of violations = 1874.
   [INFO DRT-0199]   Number of violations = 101.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

On the extracted wires the slack fell to -42.8 ps, against -3.0 ps at global routing. The worst
paths are ``desc_widths[36]_reg`` into ``u_pass2.stage2_a[41]_reg`` and ``desc_planes[1]_reg`` into
``slot_data[*]_reg``, and 151 pins are over the 320 ps transition limit (up to 382 ps). The arrays
moved further ahead of the registers (50 to 95 ps), and the register arrivals spread from 38 to
51 ps. The routing stage has no repair after detailed routing yet.

===============================  ===============  ===============  ===============  ===============
Figure                           place            cts              grt              final
===============================  ===============  ===============  ===============  ===============
worst setup slack                -4.1 ps          -0.3 ps          -3.0 ps          -42.8 ps
total negative slack             -107.9 ps        -0.6 ps          -3.4 ps          -645.2 ps
worst hold slack (SS)                                                                -2.2 ps
overflow                                                           0
router violations                                                                   0
insertion (register mean)                         281.3 ps                          278.5 ps
register arrival spread                           38.0 ps                           50.6 ps
array lead over the mean                          54 to 79 ps                       50 to 95 ps
hold buffers                                      1,231            156
cells (no fill)                  28,400                                             30,673
design area                      8,556 um2                         8,811 um2        8,810 um2 (54%)
SLVT share                                                                          3.2%
===============================  ===============  ===============  ===============  ===============

Scan outputs
------------

The synthesized pipe drives each ``scan_out`` from a tie cell through a ``BUFx2``. Stitching took the
port off that net but left the buffer, which then drove a dead net of the port's own name, and the
netlist written from the database gave the port two drivers. Sign-off showed it in ``structure``
(drivers that can fight on ``scan_out[0..3]``) and in ``equiv``, where six registers and two array
inputs around the chain ends differed. Stitching now removes the tie and every buffer behind it once
they drive nothing, and the final stage does the same for a database placed before the fix (5 cells
removed here).

First sign-off
--------------

``signoff run signoff/cce_pipe.toml --out build/signoff-pipe-1`` was run on the final database from
before the scan output fix, with ``drc``, ``coverage`` and ``mutants`` left out, and stopped after
the timing and layout checks to start the top. ``routing``, ``power``, ``ir``, ``rtl``, ``gatesim``,
``bench``, ``levels``, ``goals`` and ``record`` did not finish and are unchecked.

=============  ========  ============================================================================
Check          Verdict   What failed
=============  ========  ============================================================================
slack          open      setup/SS -42.8 ps (59 endpoints); hold/SS -1.9 ps (2), TT -7.8 ps (46),
                         FF -12.0 ps (269, ``in_data`` into ``u_color_odd.wdata``)
electrical     open      151 pins over 320 ps; ``in_first``, ``in_valid``, ``rst_n``, ``sec_credit``
                         and ``tag_ack`` meet logic with no buffer
equiv          open      6 registers and 2 array inputs (the scan output drivers, fixed since)
structure      open      ``scan_out[0..3]`` with two drivers (fixed since)
=============  ========  ============================================================================

``placement``, ``macros``, ``crossings``, ``size``, ``sdc``, ``constrained``, ``exceptions``, ``design``
and ``lock`` passed. Nothing failed under ``grid``, ``antenna``, ``parasitics``, ``corners``, ``lvs`` and
``clocks`` but their stale pending rows, which are removed.

After the scan output fix, ``signoff run signoff/cce_pipe.toml --only lock,structure,equiv,routing
--out build/signoff-pipe-2`` found nothing under ``structure``, ``equiv`` and ``routing`` (284 mm of
wire, no router marker, open, short or pin outside the die). The run failed only because their
pending rows were still listed, and those rows are removed.

``--only lock,power,ir,drc --out build/signoff-pipe-3`` then found no DRC marker in the routed
GDS that stock blocks don't have too. The deck ran on 37 of the die's 182 windows of 10 um, and
13,219 markers lay in the 13 rules that stock blocks also break, which are not judged. The arrays
have no layout and were checked as their LEF pins. ``power`` and ``ir`` did not finish: the
workload's gate-level build had not ended after 20 minutes, and the run was stopped.

Hold was repaired at SS only in this run, so the fast corner misses on the input ports, where the
hold buffers count for half as much. The clock tree and global-route stages now repair at SS and FF
together (``repair_corners``), and placement buffers every input port (``buffer_input_ports``), but
the pipe's databases predate both changes. The remaining setup and slew misses on the extracted
wires are for an ECO stage on the routed database (``flow/cce_pipe/eco.tcl``), which is written
and has not been run.
