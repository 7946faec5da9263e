Own checks on the placed levels
===============================

The own checks (section "Own checks" of the implementation flow) were first run on the placed
netlists of commit ``38224c6``, with the placement parasitics of ``make estimated-spef-<level>`` and
ideal clocks, through the make targets of ``checks.mk``.

Scan outputs driven twice
-------------------------

The scan shift found both ends of every chain in the pipe, but ``scan_out`` read X wherever it
should have read 1:

.. code-block:: text

   build/cce_pipe/checks/scan_shift.log
   FAIL: chain 0 (911 flops in the report): 99 of 200 bits wrong, 99 unknown
   FAIL: chain 3 (909 flops in the report): 100 of 202 bits wrong, 100 unknown

In ``place.v`` each scan output is driven twice, by the chain's last flop and by a buffer from a
tie cell:

.. code-block:: text

   TIELOx1_ASAP7_75t_L _49080_ (.L(_25245_));
   BUFx2_ASAP7_75t_L _49081_ (.A(_25245_),
      .Y(scan_out[0]));
   ...
   assign scan_out[0] = _01047_;

The RTL ties ``scan_out`` low and synthesis puts a buffer between the tie and each port. The stitch
takes the port off that net and connects it to the chain, but it removes the tie only when the tie
drives the port directly, so the buffer stays, driving a net that still has the port's name.
``write_verilog`` then writes that net as the port. In the database the buffers only drive nothing,
but every tool that reads ``place.v`` sees a short. The sta checks see the same fault as drivers
with only some of their parasitics, 4 in the pipe and 41 at the top (the 17 top buffers and the 4
in each pipe), and refuse to time. The stitch now removes the buffers from the tie as well
(``free_scan_output`` in ``flow/stitch_scan.tcl``). Placed again with that fix (commit ``a7689fe``),
all 4 chains of the pipe and all 17 of the top flush in ``make scan-shift-cce_pipe`` and
``make scan-shift-cce``, on the netlists as written.

Before the fix, with the buffers taken out of copies of the netlists (4 in the pipe, 17 at the
top), every chain flushed as well:

===========================  =================================  =====================================
Check                        ``place.v``                        buffers taken out
===========================  =================================  =====================================
scan shift, pipe             4 chains fail (X for every 1)      4 chains of 909 to 911, inverting
scan shift, top              17 chains fail                     16 chains of 1,887 or 1,888 and
                                                                chain 16 of 66, all flush
flat timing, top             41 drivers partly annotated        runs (below)
clock-path slew              4 and 41 drivers partly annotated  runs, no limit applies
===========================  =================================  =====================================

The top's scan shift took 13 to 16 minutes in Icarus (2,088 cycles), the pipe's one minute.

Other results
-------------

Flat timing of the top, with the buffers taken out, ideal clocks and estimated parasitics:

==========  ==================  ==================  ======================================
Corner      setup WNS / TNS     hold WNS / TNS      worst path
==========  ==================  ==================  ======================================
SS, func    -5.1 / -546.7 ps    +9.7 / 0 ps         ``u_pass1.read_pending`` to
                                                    ``u_pass1.acc[29]`` in each pipe
SS, shift   +5,552.1 / 0 ps     +9.7 / 0 ps
FF, func    +197.6 / 0 ps       -13.5 / -14,545.9   into the sector buffer's data pins
FF, shift   +6,052.7 / 0 ps     -13.5 / -14,545.9
==========  ==================  ==================  ======================================

The setup figures are the pipe's own (-5.1 ps) and six times its TNS plus the top's (-9.5 ps), so no
path across a pipe's edge is among the failing ones. Hold has not been repaired at placement.

The reset check passes every valid, ready, ``hreadyout`` and ``hresp`` on the RTL. In this first
run it also counted ``sec0_last`` and ``sec1_last`` (``sec_last`` in the pipe) as control outputs,
which are unknown until their channel's first sector (21, 416 and 16 samples). The specification
defines them, like the ID and index, only while the channel's valid is high, so the check now
holds them to that and passes. On the pipe's netlist the result is the same. On the top's
netlist ``frag_ready`` and every valid go unknown at the end of reset, from the pessimism described
in the flow document, and no tile gets through.

The target checks pass: pipe utilization 52.8%, the widest channel between pipes 10.26 um with no
cell in any of the seven channels, SLVT 2.2% of the pipe's cells, 0.4% of the top's own and 1.9% of
the whole block's 201,478, and no cell off the approved list. Neither SDC sets a clock-path
transition limit, so the slew check reports that none applies at any corner and mode.

Not checked: the final netlists and parasitics, which do not exist yet, propagated clocks, and the
netlist reset check at the top.
