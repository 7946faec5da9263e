Sector credits and the sustained rate
=====================================

Two bench runs of the top level decided the number of sector credits per pipe. Both used the
same testbench, which measures the all-raw rate twice (from an empty block, and after both sector
channels were held until the input stalled) and the workload rate after 640 tiles, when every
queue that the input outruns is full. Before that change the workload was measured after 128
tiles and read 8.00 tiles per 32 cycles, which was the input still filling the queues.

With two credits, the all-raw run failed::

  allraw from empty: 6.919 tiles per 32 cycles out, 6.928 in, 112 tiles inside at the window start and 113 at its end
  allraw after a hold: 6.861 tiles per 32 cycles out, 6.844 in, 119 tiles inside at the window start and 117 at its end
  BENCH FAIL at 30555.868 ns: raw tiles enter at 6.844 tiles per 32 cycles after a hold on both channels, expected 7.111 within 3%

The credit loop is five cycles (buffer read, pipe output register, landing register at the top,
credit register, the pipe's credit input register), so two credits let a pipe send 0.4 sectors a
cycle. We gave each pipe three credits and a three-entry buffer under its column
(``cce_merge_landing``), a landing register and two overflow registers, which costs one more
269-bit register and its input mux a pipe::

  allraw from empty: 6.996 tiles per 32 cycles out, 6.961 in, 125 tiles inside at the window start and 121 at its end
  allraw after a hold: 6.987 tiles per 32 cycles out, 7.004 in, 112 tiles inside at the window start and 114 at its end

==============================  ===========  ===========
figure (tiles per 32 cycles)    2 credits    3 credits
==============================  ===========  ===========
all-raw, from empty, input      6.93         6.96
all-raw, after a hold, input    6.84         7.00
workload, sustained output      7.60         7.60
==============================  ===========  ===========

The workload did not move, because the pipes set it. Raw tiles go to four of the six pipes, each
of which gets one every 24 cycles, and a raw tile occupies a pipe about 25 cycles. The
specification asks six tiles per 32 cycles of six pipes, so this holds, but the limit file's 8.0
is the eight-pipe figure and stays an open item in ``signoff/pending``.

Runs: ``signoff run signoff/cce.toml --only lock,design,bench`` on commit ``0e089ae`` (two credits)
and on the same commit with the three-credit merge of ``a9db1dd``. The top has not been placed with
the larger merge yet.
