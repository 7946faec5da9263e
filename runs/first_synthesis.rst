First synthesis and the pipe count
==================================

The first synthesis of the whole RTL (commit ``c76afcd``, ``flow/synth.tcl`` with the area-oriented
ABC script, the approved cell list, LVT flops) gave these cell counts, flops and their inverters
included:

=================================  ========  ========  ==========
level                              cells     flops     inverters
=================================  ========  ========  ==========
``cce_pipe``                       27,455    3,642     4,470
``cce`` with eight pipes           23,006    7,985     8,071
``cce`` with six pipes             19,699    6,783     6,913
=================================  ========  ========  ==========

Against the planned block of about 190,000 cells, the block would have:

======  ========================================  ============
PIPES   cells                                     from 190,000
======  ========================================  ============
8       8 x 27,455 + 23,006 = 242,600             +52,600
7       7 x 27,455 + about 21,350 = 213,500       +23,500
6       6 x 27,455 + 19,699 = 184,400             -5,600
======  ========================================  ============

so ``PIPES`` is 6.
The delay-oriented ABC script first used gave 34,013 cells a pipe and 26,888 at the top with
eight pipes, which would also have chosen six.

The plan's 22,000 cells a pipe and 14,000 at the top did not hold, for three reasons seen in the
netlists. Every flop is the kit's DFFHQN (the scan flop SDFH has only QN), so almost every
register bit needs an inverter, about 4,500 in the pipe and 8,000 at the top. Pass two's record
compaction for two records a cycle and the slot merge came to about 12,000 cells against a
planned 6,000, and pass one's 64 residual units with the bypass multiplexer to about 7,400
against 4,000. The top's two-entry buffers, which the plan requires, are 4,300 flops on their
own with eight pipes.

The placed counts of the runs that followed are in the run table: 28,455 a pipe and 30,748 at
the top, about 201,500 for the block.
