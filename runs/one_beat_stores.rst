One-beat store-throughs at one per cycle
========================================

The interface's workload run has a one-beat phase: store-throughs alone, one
beat each to a new line, offered every cycle, of which all 4,000 in a window
of 4,000 edges must be taken. The testbench gained that phase at fc43207, and
the design failed it::

  one-beat phase: 2665 store-through beats in 4000 cycles, l2_st_ready low in 1335 cycles with one offered

A trace of the merge buffer showed the stores taken six at a time with
three-cycle gaps. Every entry was valid in the gaps, with 20 to 23 of the 24
open. The RTL closed entries once fewer than four were free, so only four
entries were ever between their close and their free, while the path from a
close through the slot grant and the drain read to the free takes about six
cycles. Four entries in six cycles gave two thirds of the rate. The
specification closes entries once fewer than eight are free, which covers
that loop. A deeper drain queue, tried first, changed nothing.

With the spare count set to the specification's eight, the phase takes every
beat and the other figures stay as they were:

========================  ===========  ==========
Figure                    fc43207      fix
========================  ===========  ==========
one-beat beats / 4,000    2,665        4,000
west_beats_per_kcycle     1437         1437
drain_lines_per_kcycle    500          500
walk_cycles               256          256
classify_latency_cycles   5            5
writeback_latency_cycles  6            6
========================  ===========  ==========

An entry now gathers stores for about (24 - 8) / 0.5 = 32 cycles under the
throughput phase's mix, against 40 before.
