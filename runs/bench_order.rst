The testbench's order at each clock edge
========================================

The testbench has two kinds of process that wake at the same clk edge: the
clocked block that models the L2 and fabric side, and the test process (the
tasks that wait for the edge and then drive or read that model). The language
leaves their order open, and the base's west figure read 1333 beats per
kcycle in Verilator and 1500 in the simulator at d31efda.

Cause
-----

Both simulators ran the test process before the clocked block at every edge.
The difference came from a ``fork ... join`` in the workload's walk step:
when its last branch ended, the simulator resumed the parent task after the
clocked block and Verilator before it. Everything after the walk then ran one
cycle apart, and the west figure follows the parity of the cycle on which its
phase starts (1500 on even, 1333 on odd). Eight shifts of that start by one
cycle in the simulator gave 1500, 1333, 1500, 1333 and so on.

Fix
---

The clocked block triggers the event ``clk_side_done`` as its last statement,
and every test-side wait on clk (54 of them, the DRAIN_COUNT reader and the
watchdog among them) waits for that event instead, so the test side acts after
the clk side of each edge in any simulator. No task that the clocked block
calls waits. The change showed two more faults of the bench:

* The loops that fill the store port (``stall_store_port`` for M-1 and M-3,
  and M-7's own) read ``l2_st_ready`` at the edge that took the store, where
  it is still high, and failed with "never left l2_st_ready low" in both
  simulators. They now wait one more edge, which reads the ready value they
  read before, and M-7 again counts 33 stores taken.
* ``fence_queued_candidates`` set its three pages in a declaration with
  function calls, which Verilator 5.046 fills with the first page and two
  zeros, so Verilator walked page 0 twice. The pages are set one by one.

Results
-------

Bench figures before and after, at commit d31efda and with the fix (classify
latency, writeback latency, walk cycles, drain lines per kcycle, west beats per
kcycle). Verilator's figures are those of sign-off's bench check
(``signoff run ... --only bench``):

==================  ===========================  ===========================
Configuration       Simulator                    Verilator
==================  ===========================  ===========================
base, before        5, 6, 256, 500, 1500         5, 6, 256, 500, 1333
base, after         5, 6, 256, 500, 1500         5, 6, 256, 500, 1500
speed grade, after  5, 6, 256, 500, 1333         5, 6, 256, 500, 1333
compact, after      5, 6, 256, 500, 1500         5, 6, 256, 500, 1500
==================  ===========================  ===========================

Sign-off's bench check was then run on each of the five configurations at
46bb495 (``--only bench --record``), and each passed 16 of 16 items. The west
figure in ``signoff.csv`` is now 1500 for the base, the second stepping and the
compact (was 1333) and 1333 for the speed grade and its dry run (was 1500).

Every run passes in both simulators, before and after, in every
configuration, and the mutation check on the base gives the same score and
the same three survivors with the new bench (93.3% of all and 90.0% of
control by the design's own bench alone).
The workload, reclass, races and second_beat runs give the same transfer
trace, cycle for cycle, in both simulators at 1 ns and 0.9375 ns.

A rule that the new order brought out
-------------------------------------

The release run of 339da4c failed the base's gate-level check in one run,
test=random with seed 1 and every flop starting at one, where the traffic
comes two cycles later than in RTL simulation. The L2 model had evicted dirty
line 2e4c3 and then stored through to it, and the store was taken two edges
ahead of the writeback, which had waited behind others::

  6037 st 00000b930c0 strb fdef4197 last 0
  6039 wr 00000b930c0 strb 51d1c285 last 0 answer 0 way 0
  6198 land 00000b930c0 stamp0 548 mask a1e5b66bfdef4197 parts 2
  6343 land 00000b930c0 stamp0 271 mask ffffffff51d1c285 parts 1
  BENCH FAIL cycle 6463: l2_rel_done before line 000002e4c3 byte 0 reached memory (store 548, memory holds 271)

The agent wrote the two in the order it took them, as it must, since it
cannot know the L2's own order. The interface gained rule 14 for the L2 (a
store-through waits for each older writeback of its line), the design review
row TB-1, and the L2 model keeps the rule for each writeback of a line's data
(84198b6). The base's gate-level check then passed 24 of 24, the bench 16 of
16 in the base, the speed grade and the compact with unchanged figures, and the
base's mutation score and survivors stayed the same.

Still open
----------

* The message model holds rule 13 (``WRITEBACK_AFTER_STORES``) but has no
  constant for rule 14, and it was not run again after the rule was added.
  Whether its L2 can store through to a line while that line's writeback waits
  was not checked.

* The fence, backpressure, core_reset, ring_reset, ring, random (two seeds)
  and merge_drain runs agree between the simulators only up to the first
  ``$urandom`` call that steers traffic. The two simulators give different
  sequences for the same seed, which is no order race. Matching them would
  need the bench's own random generator.
* The west figure still follows the parity of its phase's start cycle. It is
  1333 in the speed grade only because its clock period moves that start by
  three cycles. Both values meet the specification's 1000.
* The ring node's test and the ring's clocked block meet at each ring_clk edge
  in an open order too. Both simulators run the test side first, and the ring
  test's register accesses match cycle for cycle, so they were left as they
  are.
