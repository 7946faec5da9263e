Top H: the tag choice a cycle ahead, and the sector control pins mid-channel
===========================================================================

Top G's sign-off run missed setup by 113.5 ps at SS from a tag buffer's ``overflow_valid`` across
the strip, through the tag merge's eligibility, round robin and 16-bit multiplexer, into
``tag_data`` (``runs/top_g.rst``). The next group of misses ran from ``sec1_ready`` (-85.4 ps) and
``sec0_ready`` (-45.6 ps) into the sector head registers, with each channel's ``ready`` pin at the
far end of its 272 pins. Top H is the top built on commit ``08aa632`` with three changes:

* the chosen tag is registered once (``staged``) and joins a three-entry output buffer at the pins
  in the next cycle, and the choice counts the tag in flight, so ``tag_ready`` never reaches it;
* each sector channel's control pins (``last``, ``index``, ``id``, ``valid``, ``ready``) stand in
  the middle of its data pins, between bit 3 and bit 4 of the bytes;
* the pipe's timing views carry the derates in their input checks (``flow/timing_model.tcl``).

The bench passed all 16 runs on the new tag merge, with 100% coverage, and the mutant run caught 29
of 30 and 19 of 20, the survivors being the two known ones (``runs/mutant_survivors.rst``).

How it was built
----------------

Top H was built beside the release run (``runs/release_1_0.rst``), in a folder of its own, on 6
threads at a lower priority (``make FLOW_THREADS=6``). The pipe is top G's, which the release run
rebuilt stage by stage with the same figures. Its databases were copied in and given dates after the
sources', so that make took them as built. Only the pipe's views were written again, since the
abstract stage changed. The placement therefore differs from what ``make`` at the pinned thread
counts gives (six for the top up to placement, eight after), and the figures below are those of
this build.

=====================================  ==================  ==================
figure                                 top G               top H
=====================================  ==================  ==================
setup after placement                  -16.3 ps            -16.4 ps
total negative, after placement        -437.4 ps           -332.8 ps
setup after the tree                   -66.7 ps            -36.7 ps
total negative, after the tree         -21,354 ps          -5,494 ps
setup at global route, before repair   -267.8 ps           -136.1 ps
total negative, same                   -69,058 ps          -20,241 ps
setup at global route, after repair    -73.9 ps            -59.3 ps
total negative, same                   -28,838 ps          -13,981 ps
setup routed, on the route extraction  -77.3 ps            -68.9 ps
total negative, same                   -28,524 ps          -19,120 ps
setup after the ECO's repair, estimate -87.1 ps            -57.6 ps
setup after the ECO round (final)      -113.5 ps           -56.6 ps
=====================================  ==================  ==================

Global route
------------

The strip's busiest cut stood at 95% of its tracks after the first route, which ended without
overflow after 11 extra rounds. The reroutes that follow it in the stage then failed twice:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first came from the reroute after the pipe clocks' alignment, whose incremental route did not
allow congestion at its start and so kept no routes when it ended with some. Thirty rounds on the
overflow in place of five changed nothing. The second came from the reroute after slew repair, which
did not allow congestion at its end. Every incremental route of the stage now allows congestion
where the level's first route does (commits ``5dcb1fc`` and ``4ed8dd2``), as the top's first route
already did, and the detailed router clears what is left.

After global routing, before repair, the worst paths are still the tag merge's, now into the
``staged`` register: from ``staged_valid`` through the room test, the eligibility and the round
robin to the multiplexer (-136.1 ps), and from a pipe's ``last_count`` through the same logic
(-133.5 ps). The choice depends on the tag chosen in the cycle before, and the pipes' tag buffers
stand under their columns across the strip, so the loop still crosses the strip in one cycle.

After repair the tag merge is gone from the worst paths. Global routing ended at -59.3 ps with
1,959 hold buffers, and detailed routing ended clean (0 violations). On the route stage's
extraction every worst path runs from ``sec0_ready`` into a sector data register (-68.9 ps at
``sec0_data[138]``), and after the ECO round's repair and 97 delay buffers on 68 port-register
leaves its estimate reads -57.6 ps on the same group, with ``sec1_ready`` into ``sec1_last`` next.
Putting ``ready`` mid-channel took the sector group from -85.4 ps (``sec1_ready`` on top G's
sign-off run) to about -60 ps, and no further. The ready input still reaches each channel's 272
head registers through a buffer tree and the head's load multiplexer, in the cycle that its 475 ps
budget leaves. The next RTL step takes ``ready`` off the data registers altogether: the output
buffer's entries stay where they are written, a one-hot read pointer register selects the head
through one AND-OR gate a bit, and ``ready`` reaches only the pointers and the fill level. The
flow's pinning of port registers and its leaf alignment would then follow the output's gate to
its entries.

The ECO round and a sign-off run
--------------------------------

The ECO round repaired 2,057 hold endpoints with 3,358 hold buffers, against top G's round, since
the pipe's views now carry the derates into their input checks and every pipe input asks for more
hold. It added 4,221 cells in all (62,369 at the top level) and routed every net again, clean, in
38 minutes. The final stage read -56.6 ps (-8,073 ps in all) from ``sec1_ready`` into
``sec1_last``, with the tag merge's ``staged_valid`` into ``staged[11]`` at -56.0 ps next.

The sign-off command was run once on it, without ``--record``, in the build's own folder, with the
release's pipe sign-off run copied beside it for the levels check:

.. code-block:: text

   OPEN  slack        23 of 30 items passed
           fail setup/func/SS: -0.05595 ns (at least 0), u_tag_merge.staged_valid_reg/QN to u_tag_merge.staged[11]_reg/D; 458 of 27560 endpoints miss, by 6.733 ns in all
           fail hold/func/SS: -0.013658 ns (at least 0), frag_data[207] to u_dist.beat_data[207]_reg/D; 43 of 27512 endpoints miss
           fail hold/func/FF: -0.035404 ns (at least 0), column_data[1295]_reg/QN to pipe[4].u_pipe/in_data[207]; 1210 of 27512 endpoints miss, by 10.66 ns in all
   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 69 pins over; worst pipe[3].u_pipe/in_data[293] 0.4972 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk 0.064564 ns (at most 0.0476), u_dist.beat_first_reg/CLK at 0.7101, mean 0.6455; 411 of 1201 port registers over
   FAIL  levels       cce_pipe: no run of its own has judged this GDS
   FAIL  record       cell_area_um2 9730.3, power_mw 46.126, setup_slack_ns -0.05595 against top G's recorded figures
   PASS  drc, lvs, equiv, ir (VDD 1.01%, VSS 1.04%), routing and the rest
   SIGNOFF FAIL cce (not signed off): 24 passed; failed: clocks, levels, record; open: slack, electrical

=====================================  ==================  ==================
sign-off figure                        top G (release)     top H
=====================================  ==================  ==================
setup at SS                            -113.5 ps (493)     -56.0 ps (458)
setup, total negative                  -11.76 ns           -6.73 ns
hold at FF                             -20.2 ps (34)       -35.4 ps (1,210)
transitions over 320 ps at SS          37 pins             69 pins
port-register skew at SS               37.0 ps             64.6 ps
static drop, VDD and VSS               1.21%, 1.25%        1.01%, 1.04%
=====================================  ==================  ==================

The levels and record failures belong to how this build was made, not to the design. Its pipe GDS
is top G's, copied in, whose bytes differ from those of the release run's pipe that the copied
sign-off run judged, so the levels check finds no pipe run for it and counts the pipes' power out
(46.1 mW for the top level alone). The recorded figures are top G's.

Setup halved, and the tag merge is still the worst group, now inside the strip: ``staged_valid``
gates the room test, so each choice waits on the one before it across the strip. Hold, the
transitions and the port-register skew came out worse. Of the 1,210 hold misses at FF, 545 are
pipe inputs (from the top's ``column_data`` registers into ``in_data``), which the pipe's views now
judge with the derates carried in, 365 are entries of the sector landing buffers that take the
pipes' outputs, and 168 are the distributor's beat registers behind the fragment pins. The ECO
round repaired hold on the route stage's extraction and then routed every net again, and the
sign-off extraction still finds these. The port registers spread to 64.6 ps at SS, with
``u_dist.beat_first_reg`` 64.6 ps past their mean and 411 of 1,201 over the limit. The ECO round
delays early port-register leaves toward the mean of all registers on estimated wires, and on the
routed wires the spread came out wider than on top G. These three come first in the next pass,
together with the sector ready inputs and a tag choice that does not depend on the one before it.
