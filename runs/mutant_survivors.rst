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
whole draw and mutant 101 of the control draw. The top configuration's run on the same RTL caught
29 of 30 and 19 of 20, with mutants 29 and 101 of its own draw as above.

We drew the pipe's mutants again on the RTL of commit ``6d84e76`` with ``signoff run
signoff/cce_pipe.toml --only design,mutants``. The mutants check passed in 265 s with 26 of 30
and 19 of 20 caught, and the five survivors are those of the run on ``08aa632``, with the same
changes:

======  =======  ==========================  ====================================================================
mutant  draw     place                       change
======  =======  ==========================  ====================================================================
2       all      ``rtl/cce_pass1.sv:282``    ``|acc[95:64]`` stuck at 1 as the condition of slot 2's term in ``holders_of_nonzero``
6       all      ``rtl/cce_pipe.sv:283``     ``u_pass2.idle`` stuck at 1 in the pipe's ``idle``
10      all      ``rtl/cce_pass2.sv:469``    bit 2 of ``room[9]`` stuck at 1 in ``room[b] > $signed(6'(o))`` of ``g_high_control[9].g_bit[2].valid``
22      all      ``rtl/cce_pass2.sv:687``    ``!control[p]`` stuck at 1 in the logic of ``control_32``
101     control  ``rtl/cce_pass2.sv:511``    ``word_index[0]`` stuck at 0 in ``!word_index[0]``, in the logic of ``raw_tail``
======  =======  ==========================  ====================================================================

The draw names no bit for mutant 22. The mutated netlist shows it at ``p`` = 105 in the inner
``push(tag_32, control_8, 8)`` of ``control_32``. None of the five changes what the ports or the
status registers show beyond what the specification allows, so the bench is unchanged. Mutants 10
and 22 are now proved equivalent to the original, and mutants 2, 6 and 101 rest on the arguments
below and on checks that are kept with this record (see the next section).

Mutant 2 counts the pixels that hold slot 2 in pass one's test for a surely coded tile even when
every residual of slot 2 is zero. A tile that passes the test with 53 holders of nonzero slots or
fewer, but not once the holders of slot 2 are added, then waits for the raw decision, and pass
two starts one cycle later with the same slots. Such a tile has two pointer planes and at least
two sectors, and no case tile is one of them. The latency check makes 64 of them with the
reference model, with four fragments in every pixel, 1 to 3 bits of width on each of slots 0, 1
and 3 and none on slot 2. Their ``L`` is 367 to 457, and pass one counts 45 holders without the
mutant and 60 with it. The latency run sends eight tiles of each class, so the check writes eight
sets of case files, each with eight of the 64 tiles where the run takes class 5, and runs the
latency test on each set. The worst latency is 16 cycles without the mutant and 17 with it, and
every sector and tag is correct. The specification gives no latency per tile, only the limit of 24
cycles, and one more cycle of pass two stays far inside the 32 cycles that a pipe stage may take
per tile, so no test can tell the two apart.

Mutant 6 drops pass two's term from the pipe's ``idle``, which ``STATUS`` shows. Pass two holds
a tile from the cycle after the tile's last beat is written, when it may read the first word
ahead, until its last slot has gone to the packer. Until pass one hands the tile over, pass one is
busy, because its slot pointer is behind the input's tail. The hand-over sets pass one's
descriptor valid and the sector output's reservation at the same edge, and the reservation (nine
buffer entries and one tile credit) comes back only when the tile's tag has left and been
acknowledged. That is many cycles after pass two's last slot, since the packer must first close
the last sector and the sector output must send it. So in every cycle in which pass two is busy,
pass one or the sector output is busy too, and the other four terms already hold ``idle`` low.
The check ``pipe_idle_check`` is bound into every pipe for the twelve bench runs (outside the
bench, which may not reach inside the design). It keeps the flag without pass two's term, which is
what mutant 6 makes, beside the real one and compares them in every cycle. It found no difference
in 1,257,858 pipe cycles, 357,492 of them with pass two busy.

Mutant 101 loads the raw tail register at every raw issue, not only at even words. The
register is read only at the first issue of an odd word, which puts pixel 1's top byte at the
bottom of slot 2 of the beat, and the second stage takes that value at the same edge at which
the mutant overwrites it. Words of a raw tile issue in order, an even word once and then its odd
word twice, and every tile starts at word 0, so the next read comes after the next even word,
which reloads the register with the right byte in both designs. The check ``raw_tail_check`` is
bound into pass two of every pipe for the same runs. It keeps a copy of the register loaded at
every raw issue, as the mutant loads it, and compares it with the register at every read. It found
no difference in 37,420 reads.

Mutants 10 and 22 are in the controls of pass two's second compaction stage, which move each
bit of a record down by the 8, 16 and 32 parts of its field's shift. Mutant 10 forces bit 2 of
``room[9]`` high in the test that bit 2 of byte 9 holds a bit of field 9 (G of slot 2). The test
changes only when ``room[9]`` is 0, 1 or 2, and then that position holds no field bit and is
zero after the first stage, so the extra controls move a zero down with field 9. Mutant 22
leaves the 32 tag of bit 105 (byte 13) in place when the 8 control moves that bit, so the stale
tag stays at a position that the bit has left. The bit had a shift of 40 to 47 or 56 to 63. A
field's shift is at most 8 more than the one before it, so every bit that can move onto that
position in the 8 or 16 step carries the 32 tag itself.

A bit model of the compaction network first backed both arguments. It was not kept, and a proof
now replaces it. The proof reads pass two and a mutated copy with Yosys, each behind a descriptor
as pass one makes it (every width 0 to 8, each slot width the sum of its channel widths). In both
copies the per-tile constants (``length_2`` to ``length_4``, ``inner_2``, ``inner_3`` and
``shift_held``) and the first stage registers pass their inputs straight through, and every other
register becomes an input that both copies share. ABC then shows that every output and every
register input of the two copies agree. That covers every value the design can give the mutated
controls, because the descriptor stays put from the tile's setup until its release, the constants
load from it at setup and one cycle later, and the second stage loads from the first stage only a
word of the same tile after both loads. Both proofs close in under a second of ABC, after about
30 s of Yosys::

  pass: proof, mutant 10 (bit 2 of room[9] stuck at 1 in 'room[b] > $signed(6'(o))' for b = 9, o = 2): equivalent, UNSATISFIABLE  Time =     0.43 sec [31 s]
  pass: proof, mutant 22 ('!control[p]' stuck at 1 for p = 105 in push(tag_32, control_8, 8)): equivalent, UNSATISFIABLE  Time =     0.02 sec [32 s]

The sign-off tool's own proofs of all five survivors work from a start of zeros with 20 s of CPU
each, and their logs are empty.

Checks of the pipe-level survivors
----------------------------------

``mutants.mk`` runs the checks with ``make mutant-survivors``, and ``make mutant-proofs`` and
``make mutant-bench-checks`` run the two halves. They are not part of CI and take eight to ten
minutes on three threads. ``scripts/mutant_survivors.py`` writes each mutant into its own copy of
``rtl/`` as an edit of the line that the draw names, and stops if that line no longer holds the
text it expects. Each proof runs ``tests/proofs/pass2_compaction.tcl``, which uses the descriptor
wrapper ``tests/proofs/pass2_descriptor.sv`` and the pass-through register
``tests/proofs/cut_register.v``, and then ABC's ``iprove`` on the miter that it writes. A proof
counts only when ABC answers, so an undecided proof fails. For the original RTL and every mutant
the script builds the bench with Verilator, together with the bound checks of
``tests/mutants/survivor_checks.sv``, and runs the twelve runs of the pipe configuration. Every
survivor's copy passes all twelve runs, as in the draw. The latency check of mutant 2 runs the
latency test on its eight sets of case files with the builds of the original, of mutant 2 and of
its nearby mutant.

Each check was seen to fail on a nearby mutant that changes behaviour and that the bench catches:

========  =========================  ======================================================  ==============  ==========================================
mutant    place                      change                                                  bench runs      check
========  =========================  ======================================================  ==============  ==========================================
near 2    ``rtl/cce_pass1.sv:282``   ``|acc[95:64]`` stuck at 0 in the same term             1 of 12 pass    latency check, 0 of 8 runs pass
near 6    ``rtl/cce_pipe.sv:283``    ``pass2_idle`` stuck at 0 in the pipe's ``idle``        0 of 12 pass    ``pipe_idle``, 75,673 differences in 12 runs
near 10   ``rtl/cce_pass2.sv:469``   sign bit of ``room[9]`` stuck at 1 in the same compare  3 of 12 pass    proof, not equivalent
near 22   ``rtl/cce_pass2.sv:687``   ``!control[p]`` stuck at 0 for ``p`` = 41, same push    2 of 12 pass    proof, not equivalent
near 101  ``rtl/cce_pass2.sv:511``   ``word_index[0]`` stuck at 1 in ``!word_index[0]``      1 of 12 pass    ``raw_tail``, 46 differences in 11 runs
========  =========================  ======================================================  ==============  ==========================================

The latency check fails on near 2 through a raw tile of class 8, which that mutant codes as if it
were surely coded. The 64 tiles of mutant 2 have no residual on slot 2 and cannot show it::

  pass: latency check on mutant near 2 ('|acc[95:64]' stuck at 0 in holders_of_nonzero): 0 of 8 runs pass, worst class 5 latency 16 cycles, BENCH FAIL at 5064.164 ns: sec0 data of ID 64 (case tile 274) sector 0:, fails as it must

One mutant near mutant 22 changes behaviour, and at first the bench missed it. We first took
``!control[p]`` stuck at 0 for ``p`` = 105 as the nearby mutant of the proof. The proof rejects
it, but all twelve runs passed. It drops the 32 tag of bit 105 whenever that bit holds a field bit
whose shift has the 32 part and not the 8 part. ABC's counterexample has a pixel with four
fragments and the widths 0, 1, 3, 8 on slot 0, 6, 4, 2, 6 on slot 1, 8, 8, 6, 2 on slot 2 and
2, 6, 8, 2 on slot 3. Field 13 then has a shift of 48 and holds bits 104 to 109 after the first
stage, so a one in its bit 1 ends up 32 places too high. No case tile had such a pixel. The
script keeps this mutant as ``gap 22``.

The case generator now ends class 6 with ten tiles chosen for the second compaction stage, and
tile 256, the first of them, has the counterexample's widths. In each of the ten tiles one pixel
with four fragments has the residual -1 in every field, so every bit of its record is a one.
After the first stage a field bit can sit at any position in bytes 1 to 15, and the 8 and 32
parts of its field's shift can take any of their four combinations there, except that the 32
part needs a position of 32 or more and both parts together need 40 or more. That gives 424
pairs of position and combination. The generator starts from the counterexample's widths and adds
the best of 1,000 random width sets, each aimed at a pair still missing, until the tiles hold a
one at all 424. It took nine more. The 572 case tiles from before held a one at 380 of the
pairs, and none at bit 105 with the 32 part alone. The bench reads exactly 572 case tiles in 14
classes, so the ten tiles replace the last ten of class 12 (one or two fragments, widths 0 to 6),
which keeps 150. They fit class 6 (anchor with fewer fragments than another pixel) because their
anchors have one to three fragments, and class 6 grows to 42. The model test
``test_shift_part_tiles`` checks tile 256 and the 424 pairs, and "Top-level test cases" (section
"Classes") describes the tiles.

The random run sends every case tile through every pipe. Four of the twelve runs now fail with
``gap 22`` (backpressure, channels, core_reset and random), each on tile 256::

  pass: proof, mutant gap 22 ('!control[p]' stuck at 0 for p = 105 in push(tag_32, control_8, 8)): different, SATISFIABLE (output = 0) Time =     0.02 sec [29 s]
  pass: bench, mutant gap 22 ('!control[p]' stuck at 0 for p = 105 in push(tag_32, control_8, 8)): 8 of 12 runs pass, test=backpressure fails: BENCH FAIL at 4507.244 ns: sec1 data of ID 82 (case tile 256) sector 1:, caught [28 s]

In the random run one bit of the tile's second sector differs::

  BENCH FAIL at 1289.484 ns: sec0 data of ID 0 (case tile 256) sector 1:
    got      681c50c9c395bb18e28244ee6a770ed4ec68495f0353efd60b62603f256a6b4b
    expected 681c50c9c395bb18e28244ee6af70ed4ec68495f0353efd60b62603f256a6b4b

The script already required the bench to catch ``gap 22`` and printed a failure of that check as
MISS. It now prints FAIL, as for the other nearby mutants.

A bit model of the second stage, which is not kept, shows how far the new tiles reach. They
catch ``!control[p]`` stuck at 0 in the same push for every ``p`` from 32 to 127, which are the
positions where a 32 tag can stand. The 572 case tiles from before missed it at ``p`` = 84 to 86,
104, 105, 107, 108 and 122 to 127. Neither set tells ``!control[p]`` stuck at 1 apart from the
original at any ``p``, which agrees with the proof of mutant 22 at ``p`` = 105.

=============================================  ==============  ==============
``gap 22``                                     before          after
=============================================  ==============  ==============
bench runs that catch it                       0 of 12         4 of 12
``make mutant-survivors``                      24 of 25, FAIL  25 of 25, PASS
``!control[p]`` stuck at 0 caught, bit model   83 of 96 ``p``  96 of 96 ``p``
pairs of position and shift parts with a one   380 of 424      424 of 424
=============================================  ==============  ==============

The bench figures stay within their goals at both levels. Only the workload's sectors per tile
moves, because the workload draws its small tiles from a class 12 that has ten fewer:

==========================================  ========  ========
figure (pipe and top configuration alike)   before    after
==========================================  ========  ========
``tiles_per_32_cycles`` (goal 6 or more)    7.6       7.6
``workload_input_tiles_per_32_cycles``      7.84      7.84
``workload_sectors_per_tile``               6.56      6.55
``allraw_tiles_per_32_cycles``              6.91      6.91
``latency_cycles`` (limit 24)               24        24
``latency_class6_cycles``                   18        18
random run, simulated cycles                24,012    24,012
==========================================  ========  ========

==========  ================================================  =============================================
survivor    answer before                                     answer now
==========  ================================================  =============================================
2           64 model tiles in the latency run, not kept       latency check, 16 and 17 cycles
6           bound check over the twelve runs, not kept        ``pipe_idle`` check, no difference
10          bit model, 189,540 width sets, not kept           proof, equivalent
22          bit model, 423,468 width sets, not kept           proof, equivalent
101         bound check over the twelve runs, not kept        ``raw_tail`` check, no difference
==========  ================================================  =============================================

Mutants 6 and 101 are not proved. Their checks see only the cycles of the twelve runs, and the
arguments above cover the rest. We tried a sequential proof of mutant 101 on pass two alone, with
its clock gates turned into enables, free inputs and a start of zeros. ABC found a difference after
ten cycles in a trace that drops ``desc_valid`` before the release and raises it again two cycles
after a reset, neither of which pass one does. We did not check whether the difference depends on
them, and the attempt is not kept. The proofs of mutants 10 and 22 take the descriptor's ranges
from pass one and the loaded constants from the argument above, neither of which they prove. The
latency of mutant 2 is checked on its 64 tiles only.

Runs: ``signoff run signoff/cce_pipe.toml --only design,mutants`` on commit ``6d84e76`` (265 s in
the mutants check), and ``make -f Makefile -f mutants.mk mutant-survivors`` on commit ``931ee1b``
with ``BUILD`` set to a folder of its own (522 s). The pipe's RTL, its configuration, the case
files and the model are the same in both commits, so the draw is too. Only the top level's RTL
and bench changed between them. The make run ended with::

  MISS: bench, mutant gap 22 ('!control[p]' stuck at 0 for p = 105 in push(tag_32, control_8, 8)): 12 of 12 runs pass, not caught [30 s]
  24 of 25 checks passed in 522 s
  mutant_survivors: FAIL

With the new case tiles on the RTL and bench of commit ``6468c83`` we ran ``python3 -m pytest -q
model`` (64 passed), ``signoff run signoff/cce_pipe.toml -j 3 --only design,bench,coverage`` and
the same for ``signoff/cce.toml``, ``make -f Makefile mutant-survivors`` with ``BUILD`` set to a
folder of its own, and ``signoff run signoff/cce_pipe.toml -j 3 --only design,mutants``. Both
bench runs pass (15 of 15 and 16 of 16 items, coverage 3 of 3 at each level, 46 s and 50 s), and
no bench run takes more than 1.6 s of its 8 s. The counts of the ``pipe_idle`` and ``raw_tail``
checks above come from the make run, which ended with::

  25 of 25 checks passed in 462 s
  mutant_survivors: PASS

The mutants check passed in 667 s with 26 of 30 and 19 of 20 caught and the same five survivors
(2, 6, 10 and 22 of the whole draw, 101 of the control draw), so the new tiles kill none of them.
We did not run the top configuration's mutant check with the new tiles.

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
