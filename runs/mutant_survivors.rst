Mutant survivors
================

The mutant check of the top level caught 26 of 30 mutants drawn over the whole RTL and 18 of 20
in control logic, and left six survivors. We answered three of them with better tests and found
that the other three cannot change the block's behaviour at its ports as the specification
describes it. Every change is in the testbench, the reference model's case generator and the case
files. The RTL is unchanged, so the draw is the same.

Three new tests
---------------

Mutant 6 drops bit 16 of ``FRAMING_ERRORS`` in the register read mux, and no run counted that
far. The ahb run now sends 66,000 loose beats, one accepted each cycle, while a sector waits at
blocked channels, so both ``FRAMING_ERRORS`` and ``OUTPUT_STALLS`` pass 65,536 before they are
read::

  BENCH FAIL at 73799.043 ns: FRAMING_ERRORS reads 464, expected 65998 to 66000

Mutant 9 holds pipe 5's first flag at zero in the older overflow entry of its landing buffer.
A new tile's first sector then leaves as if it continued the pipe's previous tile, and the
merge's count of unfinished tiles drifts. The scoreboard now checks the channel rule of
"Sector and tag merge" in the specification. A first sector must take its pipe's previous tile's
channel when that tile's last sector was accepted in the cycle before. Once both channels have
been ready for two cycles, each output buffer holds at most its head, so a sector offered at the
pins left its column stage in the cycle before and the scoreboard knows each channel's
unfinished tiles as the merge saw them. A first sector must then go to the channel with fewer,
channel 0 on a tie, unless that channel took a later sector in the same cycle. Four runs fail
with the mutant, for example::

  BENCH FAIL at 329.868 ns: first sector of ID 18 (pipe 0) on channel 0 with 2 open tiles on channel 0 and 0 on channel 1, and channel 1 took no later sector

Mutant 28 holds bit 1 of the alpha magnitude of pixel 2 of each beat at zero in pipe 5's pass
one. It shows only when that pixel alone sets the width, which no case tile did on pipe 5. The
case generator has a new class 13 of 60 tiles in which one pixel decides every slot and channel
width with the top magnitude bit of its residual, for bits 0 to 6 with both signs and for -1, at
each pixel position of a beat. The random run now starts by sending every case tile through
every pipe, six passes of 572 tiles with both channels ready::

  got      8f1b6f2bd8ab7948028002c000c0038003c0014002c003a63333333333330333
  expected 8f1b6f2bd8ab7948028002c000c0038003c0014002c003a63333333333333333

Survivors that no test can catch
--------------------------------

Mutant 27 inverts bit 0 of ``o + (low_shift[b + 1] & 3)`` in the compare against 8 for ``o`` = 3
and ``k`` = 2. Yosys keeps that sum in three bits, so it is 3 to 6 and reads 2, 5, 4 or 7 with
the bit inverted, and the compare is false either way.

Mutant 108 (109 since the distributor's column registers) inverts the priority test between pipe 7 and a lower pipe in the tag merge. With
``PIPES`` = 6 the eligible flag of pipe 7 is a constant zero, and the inverted term is ANDed with
it.

Mutant 98 (99 since the distributor's column registers) lets pipe 2's pass two issue its first word in the cycle in which a tile needs three
header slots. For a coded tile the word then waits in the second stage while the header slots
form, and the slots come out in the same cycles as before. Every raw tile has two pointer planes
and so needs the hold too, but its words do not follow a header, and with the mutant they leave
one cycle earlier. Isolated raw tiles on pipe 2 then reach the pins after 17 cycles instead of 18,
with the same data and order. The specification gives no latency for raw tiles, only the limit of
24 cycles, so a faster raw tile is within it and no test can tell the two apart.

With one fan-out register per column (commit ``de3ce7e``) the draw numbers the mutants anew. The
CI run of commit ``9e14a7b`` caught 29 of 30 and 18 of 20 again, with the same three survivors as
mutants 27, 109 and 99.

The per-unit reset registers and the skid buffers without clock gates (commits ``35feaef`` and
``8d251ac``) number the draw anew once more. The CI run of commit ``8d251ac`` caught 29 of 30 and
19 of 20. The survivors are mutant 27 (the ``claim`` comparison above) and mutant 100, which is the
``!hold`` stuck at 1 above on pipe 2. The tag merge's test against the absent pipe 7 (mutant 109
before) was not drawn this time.

Pass one's color select as eight registers (this session) numbers the draw anew again. The run of
``signoff run --only lock,design,bench,coverage,mutants`` on that RTL caught 29 of 30 and 19 of 20.
The survivors are mutant 28, the same ``claim`` comparison as mutant 27 above, now on pipe 4, and
mutant 100, the ``!hold`` stuck at 1 on pipe 2.

The registered channel choice of the sector merge (commit ``d168166``) numbers the draw anew. The
run of ``signoff run --only lock,design,bench,coverage,mutants`` on that RTL caught 29 of 30 and
19 of 20. The survivors are mutant 99, the ``!hold`` stuck at 1 on pipe 2 above (raw tiles now
reach the pins after 18 cycles instead of 19, still within the limit), and mutant 109, the tag
merge's test by which pipe 7 holds back pipe 1 (``i`` = 1, ``j`` = 7 in the round robin, as read
from the mutated netlist). Pipe 7 is absent, so its eligible flag is a constant zero, the inverted
term is ANDed with it, and the grant to pipe 1 is the same in every cycle. The tool's own proof logs
of both survivors are empty, so these two cases rest on reading the netlist.

The column stage that writes its free entry in every cycle and the head register that loads
whenever it is free (commit ``7019912``) number the draw anew once more. The run on that RTL
caught 30 of 30 and 19 of 20. The one survivor is mutant 101, the ``!hold`` stuck at 1 on pipe 2
above.

The tag merge's choice registered a cycle ahead, with its three-entry output buffer, numbers the
draw anew. The run of ``signoff run --only lock,design,bench,coverage,mutants`` on that RTL caught
29 of 30 and 19 of 20. The survivors are mutant 29, the ``claim`` comparison of mutant 27 above, now
on pipe 4, and mutant 101, the ``!hold`` stuck at 1 on pipe 2.

A bench error on the way
------------------------

The latency figures of classes 8 and 9 were not those of raw tiles. Verilator 5.046 built the push
onto an element of the bench's array of class queues through a temporary that it never reloaded,
so each class list also held the tiles of every class before it. The lists are now built whole,
assigned, and checked against the class file. Per-class latencies changed, while the worst case
stays at 23 cycles:

=====  ================  ===============
class  before (cycles)   after (cycles)
=====  ================  ===============
4      23                21
5      23                15
6      23                17
7      23                16
8      23                18
9      23                18
=====  ================  ===============

Results
-------

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
mutants caught, whole RTL           26 of 30    29 of 30
mutants caught, control logic       18 of 20    18 of 20
bench runs, wall time in total      5.8 s       8.0 s
ahb run                             0.34 s      1.85 s
random run                          0.58 s      1.37 s
==================================  ==========  ==========

Coverage is 100% of lines and branches at both levels with the new bench.

The interface page gives the latency of a tile that finds the block idle as a range. Isolated
tiles took 14 to 23 cycles at the time of this record, and take 15 to 24 since the registered
channel choice, so the bench prints the figures and sign-off judges the worst case against the
limit of 24.

Runs: ``signoff run signoff/cce.toml --only lock,design,bench,coverage,mutants`` and ``signoff run
signoff/cce_pipe.toml --only lock,design,bench,coverage`` on the bench of this record, and the
bench alone on commit ``8924d47`` for the times before.
