Pipe: area against delay mapping
================================

We synthesized the pipe with both ABC scripts and placed each netlist through the same flow, with
the functional case analysis on ``scan_en`` and the fanout limit of 32 already in the SDC. Each run
got the outline that ``scripts/outline.py`` derives from its own synthesis, so both sit at 53%.
The runs were made with ``LEVEL_DIR`` set to ``build/cce_pipe/abc_area`` and
``build/cce_pipe/abc_delay``, from ``SYNTH_MAPPING=area`` and the netlist of the delay script.

From the placement logs:

.. code-block:: text

   abc_area:  [INFO RSZ-0038] Inserted 540 buffers in 161 nets.
              [INFO RSZ-0051] Resized 1707 instances: 649 up, 0 up match, 0 down, 1058 VT
              stage place: -5.4 ps worst setup slack, -29.4 ps total negative slack
   abc_delay: [INFO RSZ-0038] Inserted 195 buffers in 50 nets.
              [INFO RSZ-0051] Resized 190 instances: 65 up, 0 up match, 0 down, 125 VT
              stage place: -7.6 ps worst setup slack, -63.6 ps total negative slack

===========================  =====================  =====================
Figure                       area (``map -a``)      delay (``map -B 0.9``)
===========================  =====================  =====================
cells after synthesis        27,455                 32,488
logic area after synthesis   3,304 um2              3,742 um2
SLVT share after synthesis   0.0%                   6.6%
outline                      135.9 x 121.2 um       139.2 x 124.7 um
cells after placement        28,290                 32,682
SLVT share after placement   2.7%                   6.7%
design area after placement  8,561 um2 (53%)        8,925 um2 (52%)
worst setup slack            -5.4 ps                -7.6 ps
total negative slack         -29.4 ps               -63.6 ps
worst hold slack (ideal)     -4.3 ps                -8.7 ps
===========================  =====================  =====================

Repair does more work on the area netlist (about 800 buffers and 1,700 resized cells against 200
of each), but it ends 2.2 ps better, with 15% fewer cells and 4% less placed area. The two are
equal within 20 ps, so the flow keeps the area mapping. The worst path of both runs is the same
array read into the pass-one slot registers (``u_pointer_odd.u_ram`` to
``u_pass1.slot_pixels[0][7]_reg``).

Not checked here: hold, routing and the clock tree. The same comparison at the top is in the record
"Top: six pipes, column stage in the merge, scan heads and transition limit".
