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

Survivors of the pipe-level draw
--------------------------------

The pipe configuration draws its mutants from ``cce_pipe`` and the units inside it, and the
top-level bench tests each one in all six pipes at once. The run of ``signoff run
signoff/cce_pipe.toml --only lock,design,bench,coverage,mutants`` on the RTL of commit
``08aa632`` caught 26 of 30 and 19 of 20. It left five survivors, mutants 2, 6, 10 and 22 of the
whole draw and mutant 101 of the control draw. None of them changes what the ports or the status
registers show beyond what the specification allows, so the bench is unchanged. The top
configuration's run on the same RTL caught 29 of 30 and 19 of 20, with mutants 29 and 101 of its
own draw as above.

Mutant 2 counts the pixels that hold slot 2 in pass one's test for a surely coded tile even when
every residual of slot 2 is zero. A tile that passes the test with 53 holders of nonzero slots or
fewer, but not once the holders of slot 2 are added, then waits for the raw decision, and pass
two starts one cycle later with the same slots. Such a tile has two pointer planes and at least
two sectors, and no case tile is one of them. We made 64 of them with the reference model (four
fragments in every pixel, widths 1 to 3 on slots 0, 1 and 3, none on slot 2, ``L`` from 382 to
472) and sent them in place of class 5 in the latency run. Their worst latency was 16 cycles
without the mutant and 17 with it, and every sector and tag was correct. The specification
gives no latency per tile, only the limit of 24 cycles, and one more cycle of pass two stays far
inside the 32 cycles that a pipe stage may take per tile, so no test can tell the two apart.

Mutant 6 drops pass two's term from the pipe's ``idle``, which ``STATUS`` shows. Pass two holds
a tile from the cycle after the tile's last beat is written, when it may read the first word
ahead, until its last slot has gone to the packer. Until pass one hands the tile over, pass one is
busy, because its slot pointer is behind the input's tail. The hand-over sets pass one's
descriptor valid and the sector output's reservation at the same edge, and the reservation (nine
buffer entries and one tile credit) comes back only when the tile's tag has left and been
acknowledged. That is many cycles after pass two's last slot, since the packer must first close
the last sector and the sector output must send it. So in every cycle in which pass two is busy,
pass one or the sector output is busy too, and the other four terms already hold ``idle`` low.
A check bound into every pipe for the twelve bench runs (outside the bench, which may not reach
inside the design) found no cycle in which pass two was busy and the other four units idle.

Mutant 101 loads the raw tail register at every raw issue, not only at even words. The
register is read only at the first issue of an odd word, which puts pixel 1's top byte at the
bottom of slot 2 of the beat, and the second stage takes that value at the same edge at which
the mutant overwrites it. Words of a raw tile issue in order, an even word once and then its odd
word twice, and every tile starts at word 0, so the next read comes after the next even word,
which reloads the register with the right byte in both designs. The same bound check compared
the register at every read with a copy loaded at every raw issue, over all twelve runs, and
found no difference.

Mutants 10 and 22 are in the controls of pass two's second compaction stage, which move each
bit of a record down by the 8, 16 and 32 parts of its field's shift. Mutant 10 forces bit 2 of
``room[9]`` high in the test that bit 2 of byte 9 holds a bit of field 9 (G of slot 2). The test
changes only when ``room[9]`` is 0, 1 or 2, and then that position holds no field bit and is
zero after the first stage, so the extra controls move a zero down with field 9. Mutant 22
leaves the 32 tag of bit 105 (byte 13) in place when the 8 control moves that bit, so the stale
tag stays at a position that the bit has left. The bit had a shift of 40 to 47 or 56 to 63. A
field's shift is at most 8 more than the one before it, so every bit that can move onto that
position in the 8 or 16 step carries the 32 tag itself. We checked both on a bit model of the
compaction network, which first matched the record layout of the specification on random
width sets and found the change when the sign bit of the same ``room[9]`` compare was forced.
For mutant 10 it found no difference in any of the 189,540 width sets in which the test changes
(fields 8 to 11 exhaustively, over every sum of the widths before them, with three and four
fragments), and for mutant 22 none in the 423,468 width sets that leave the tag behind. The
model is a scratch script and is not kept in the repository.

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
