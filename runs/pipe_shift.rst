Pipe: shift mode at placement
=============================

Once the functional mode held ``scan_en`` at 0, the first shift-mode timing of the placed pipe
(``build/cce_pipe/abc_area``, read with ``SDC_MODE=shift``) gave 5,182 unconstrained endpoints and no
violation. OpenSTA passes no clock edge through an ICG whose ``SE`` is held at 1, so every gated
register and the outputs behind them were left out. The shift stage was changed to hold the scan
flops' ``SE`` pins at 1 in place of the port, which leaves the clock gates free, and ``check_setup``
came out clean. That showed the real fault:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_packer.u_acc_gate (rising clock gating-check end-point clocked by clk)
     3660 4437.7 14880.3 8647.6 9247.6 ^ scan_en (in)
                            -938.5   slack (VIOLATED)

``scan_en`` was one net of 3,660 loads with no buffer at all (14.9 ns of slew). ``repair_design``
leaves a net that case analysis holds constant alone, so the functional case analysis had taken the
scan enable out of the electrical repair too.

Fix
---

The placement stage frees the scan controls (``scan_en``, and ``scan_mode`` at the top) from their
case analysis for ``repair_design`` only, and holds them at 0 again for ``repair_timing``. The net
then gets a buffer tree under the fanout limit of 32, and the functional paths still do not see it.

.. code-block:: text

   build/cce_pipe/shift.log
   check_setup: clean
   stage shift: 8671.0 ps worst setup slack, 0.0 ps total negative slack

=============================  ==============================  ==============================
Figure                         before                          after
=============================  ==============================  ==============================
``scan_en`` buffering          none, 3,660 loads               a tree 6 buffers deep
buffers added by repair        540 in 161 nets                 675 in 162 nets
worst shift setup slack        -938.5 ps                       +8,671.0 ps
unconstrained endpoints        0 (5,182 with the port held)    0
functional worst slack         -5.4 ps                         -5.4 ps
=============================  ==============================  ==============================

The enable now reaches the last clock gate in 634 ps, through BUFx2 cells at up to 250 ps of
slew. That is ample at 10 ns. Hold in shift mode was not timed: there is no clock tree yet.
