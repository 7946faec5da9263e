Pipe: scan enable, fanout limit and the new outline
===================================================

The placement of the previous flow (commit ``eaf1ca2``, 119.0 x 145.3 um outline, delay mapping)
ended at -136.9 ps worst slack and -221,797 ps total. Its worst paths started at ``scan_en``, which
the functional constraints left free: repair had buffered its 3,642 ``SE`` loads as a chain of about
ten large buffers (345 ps). The worst register path started at ``u_pass1.read_pending``, the select
of the 512-bit choice between array read data and write data, whose loads were buffered the same way
(about 400 ps).

Fixes
-----

* The functional mode holds ``scan_en`` at 0 by case analysis. Shift mode keeps it at 1 and is
  timed on its own (record "Pipe: shift mode at placement").
* Both SDCs set ``set_max_fanout 32``, so that ``repair_design`` builds buffer trees on the
  high-fanout nets.
* The pipe takes its new outline, 135.9 x 121.2 um, and the area mapping (record "Pipe: area
  against delay mapping").

From ``build/cce_pipe/place.log``:

.. code-block:: text

   [INFO RSZ-0034] Found 177 slew violations.
   [INFO RSZ-0035] Found 88 fanout violations.
   [INFO RSZ-0038] Inserted 675 buffers in 162 nets.
   stage place: -5.4 ps worst setup slack, -29.4 ps total negative slack

``u_pass1.read_pending`` now reaches its loads through a tree of five buffers (fanout 4, 2, 13, 27
and 20) in 305 ps, and its worst path is at -4.7 ps.

==========================  ==================  ==================
Figure                      before              after
==========================  ==================  ==================
outline                     119.0 x 145.3 um    135.9 x 121.2 um
cells after placement       32,904              28,425
utilization                 52.9%               52.8%
worst setup slack           -136.9 ps           -5.4 ps
total negative slack        -221,797 ps         -29.4 ps
worst hold slack (ideal)                        -4.3 ps
==========================  ==================  ==================

Remaining paths
---------------

==========================================  ==================================  ========
start                                       end                                 slack
==========================================  ==================================  ========
``u_pointer_odd.u_ram`` (read data)         ``u_pass1.slot_pixels[0][7]_reg``   -5.4 ps
``u_pass1.read_pending_reg``                ``u_pass1.acc[51]_reg``             -4.7 ps
``buffer_we_reg``                           ``u_sector_out.free[6]_reg``        -3.9 ps
``desc_anchor_count[1]_reg``                ``u_pass2.read_tile[4]_reg``        -3.8 ps
``u_pointer_even.u_ram`` (read data)        ``u_pass1.acc[102]_reg``            -2.0 ps
==========================================  ==================================  ========

The array reads into pass one (the worst at -6.5 ps in the previous run) are the paths that the
planned early array clock serves: the arrays' clock pins hang on an early branch of the tree, about
65 ps ahead of the registers (``flow/cce_pipe/clock.tcl``), which is not built yet at placement.
``read_pending`` drives about 600 mux selects. Repair can only buffer it, so a fix would be in the
RTL: a few copies of the register, each for a slice of the data (start ``u_pass1.read_pending_reg``,
end ``u_pass1.acc[*]_reg``, five buffers and 15 gates deep).

Left open: 28 pins over the 320 ps transition limit after legalization (up to 352 ps) and two nets
at fanout 33 and 34, which repair after the clock tree will see again. Hold was not repaired.
