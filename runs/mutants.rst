Mutation survivors
==================

Sign-off's mutation check draws 30 mutants over all modules and 20 more in
control logic, and the testbench must catch 85% and 70% of them. With the
testbench alone, two drawn mutants of ours survived that change what the agent
does: the write path's close turn and the fence's settle count. We answered
the first with a new bench and kept the second, for the reasons below. Two
more survivors in the merge buffer (numbers 30 and 92 of the draw) change
nothing at the ports. One is a redundant term of the close sequencer and the
other the power-saving part of a clock gate's enable, as the last two sections
show.

Close turn
----------

When the sequencer of the merge buffer has a close to make while a writeback
holds its first slot register, ``close_turn`` rises and the write path holds
back its next table lookup for one cycle, so that the close gets the slot.
The mutant ``rtl/punata_write_path.sv:57: '!close_turn' stuck at 1`` drops
that yield. The testbench's pressure case did not see it, because every store
that lands there leaves a gap in the writeback stream, and the close takes the
gap.

The testbench under ``tb/`` is locked, so the case is an extra bench,
``tests/punata_closes_tb.sv``, in the sign-off configurations of the base,
the second stepping and the speed grade. Eight store-throughs wait in open
entries while one-beat writebacks to new lines arrive on every cycle, and 100
cycles into that stream a classify request of one of the lines, a
reclassification of their page or a release arrives (``+phase=classify``,
``reclass``, ``release``). The entries must leave east and the request must
finish within 1,000 cycles, while the stream still takes at least 900
writebacks. On the RTL of 350d724 in the simulator (``make sim``)::

  classify under one-beat writebacks: done 41 cycles after the request, 997 writebacks taken in 1000 cycles
  reclass under one-beat writebacks: done 70 cycles after the request, 984 writebacks taken in 1000 cycles
  release under one-beat writebacks: done 294 cycles after the request, 990 writebacks taken in 1000 cycles

With the mutant (``tests/cases/closes_bad.patch``, ``make sim-closes-bad`` at
175f32a) no entry leaves east while the stream runs::

  BENCH FAIL cycle 1437: classify under one-beat writebacks: merge entries of page 00000d54 not sent east in 1000 cycles: 1
  BENCH FAIL cycle 1437: reclass under one-beat writebacks: merge entries of page 00000d54 not sent east in 1000 cycles: 8
  BENCH FAIL cycle 1437: release under one-beat writebacks: merge entries of page 00000d54 not sent east in 1000 cycles: 8

Sign-off at 22d590b (``--only coverage,mutants``) ran the three runs in
Verilator with the same figures, and caught the mutant, number 90 of the
draw, with ``punata_closes_tb.phase=classify``. The bench check runs the
testbench alone and does not build the extra bench, and an extra bench does
not count at a release.

==================================  ===================  ===================
Sign-off at 22d590b                 testbench alone      with the extra bench
==================================  ===================  ===================
mutants caught, all modules         28 of 30 (93.3%)     28 of 30 (93.3%)
mutants caught, control             18 of 20 (90%)       19 of 20 (95%)
lines covered                       99.3%                99.3%
branches covered                    98.5%                98.5%
==================================  ===================  ===================

The survivors left are number 3 (the fence's settle count, below), 30
(``open_any`` stuck at 1 in the merge buffer's close sequencer) and 92
(``out_valid`` stuck at 1 in the enable of the merge buffer's held-data
gate).

Fence settle count
------------------

After the walk has ended and every line command is answered, the fence
counts three cycles in SETTLE and then waits in DRAIN until no tagged write is
left, when it pulses the done signal. The mutant
``rtl/punata_fence.sv:75: u_fence.settle_count[1] stuck at 0`` loads 1 in
place of 3, so SETTLE lasts one cycle and the pulse can come two cycles
earlier.

No rule of the interface sees the difference. Every counted write is tagged
from its acceptance until its B response, and ``fence_tags_any`` covers every
place that a tagged write passes. Tags are given only while the window
(QUIESCE, START and WALK) is open, and the window closes only once the last
answer has been counted and compared, three cycles after it. After that no
write is newly tagged, so ``fence_tags_any`` can only fall, and DRAIN sees the
same writes whether it starts one cycle or three after the window. The
interface's done conditions (the walk has ended, every command is answered,
each counted write has its B response) are then met two cycles before the
pulse of the RTL, and the interface states no minimum time to the pulse. The
settle cycles are redundant logic that no test can tell apart, which the
mutation bars allow for.

We backed this with a scratch copy of the testbench that also reads
``u_fence.state`` and ``fence_tags_any``, on the RTL and testbench of
3a2d7d0 (the RTL is unchanged since 0f4145b). It was not committed, since a
bench must not reach into the design.

==========================================  ===========  =====  ========
Runs                                        Completions  Rises  Mutant
==========================================  ===========  =====  ========
ten testbench runs, random seeds 3 to 40    994          0      all pass
216 timed releases, then a flush            217          0      all pass
==========================================  ===========  =====  ========

A completion is an acquire or release that reached SETTLE, a rise is
``fence_tags_any`` going high in a cycle after SETTLE or DRAIN, and the last
column is the same runs with the mutant. In the 216 releases the
L2 holds one dirty shared-written way, answers after 0 to 5 cycles, the fabric
returns B after 0 to 5 cycles, and two writebacks of other lines are offered in
steps of two cycles from about four cycles before the last answer to six
after it. Every done pulse of these releases
came in the same cycle on the RTL and on the mutant, since the tagged
writebacks' B responses bound it, and only the final release that empties the
buffer pulsed two cycles earlier on the mutant (cycle 70,957 against 70,959).

Open entry under pressure
-------------------------

The close sequencer picks its next candidate one cycle ahead from
``available``, the open entries other than the current candidate. A tagged or
probed entry comes first. Under pressure it takes the next available entry
after the rotating pointer, or else the lowest one, and ``open_any`` says that
there is one. The candidate is valid when ``wanted_any | (pressure &
open_any)``, and ``open_any`` feeds nothing else. The mutant
``rtl/punata_merge_buffer.sv:359: the value after 'if (available[e]) begin'
stuck at 1 ... open_any`` holds ``open_any`` high, so under pressure with no
entry available it would make a candidate of entry 0.

Pressure never comes without an available entry. ``pressure`` is
``open_count > ENTRIES - 8``, and ``open_count`` rises at the edge where an
allocated entry opens and falls one cycle after a close, through
``closed_last``. It therefore equals the number of open entries plus
``closed_last``, for three reasons.

* An allocation opens exactly one entry, the lowest free one, and a free entry
  is never open. Entries are freed only from the close-order queue, which the
  east side fills two cycles after each close.
* A close, by a writeback or by the sequencer, clears exactly one entry, and
  both kinds check that the entry is open in that cycle.
* An allocation and a close never meet one entry in one cycle, since one needs
  it free and the other open.

Under pressure at least ENTRIES - 8 entries are open (16 at
MERGE_ENTRIES = 24), and at least 15 are available once the candidate is left
out. So ``pressure`` implies ``open_any``, the mutant changes no register, and
no test can catch it. The term is redundant logic, which the mutation bars
allow for.

We checked the count and the bound with a scratch copy of the RTL of ea6a9d2
(the merge buffer is unchanged since 07b3e7b) that counts, in every cycle after
reset, the cycles of pressure, those without an available entry, the fewest
available entries under pressure, and every cycle where ``open_count`` differs
from the open entries plus ``closed_last``. It ran the 13 runs of ``make sim``
(the testbench and the extra bench) and 40 more random runs of the testbench.
The same runs were repeated on copies with each mutant put in by hand. None of
these copies was committed, since the RTL carries no system task and a bench
must not reach into the design.

====================================  =======  ========  ============  =========  ==========
Runs                                  Cycles   Pressure  No entry      Fewest     Count
                                                         available     available  mismatches
====================================  =======  ========  ============  =========  ==========
``make sim``, 13 runs                 154,439  17,554    0             15         0
testbench random, seeds 3 to 42       427,207  21,271    0             15         0
====================================  =======  ========  ============  =========  ==========

The sequencer made 14,781 and 20,310 closes under pressure in these runs. The
fewest available entries met the bound of 15 exactly. With the mutant every
run passes and prints the same lines as on the RTL.

Held byte-valid row
-------------------

A two-beat drain reads the entry's byte-valid row with its first beat and keeps
it in ``held_valid``, which gives the second beat its strobes
(``beat_valid_row``). The register's clock gate opens on
``out_valid & out_first``. The mutant
``rtl/punata_merge_buffer.sv:709: u_merge_buffer.out_valid stuck at 1 in
'out_valid & out_first' ... held_clk`` opens it whenever ``out_first`` is high,
which it stays after a one-beat drain until the next drain read. In those idle
cycles the register loads whatever the byte-valid macro's read port shows.

``held_valid`` is used only while ``out_first`` is low. That starts with a
second beat and lasts through the idle cycles after it, in which
``drain_strb`` still follows ``held_valid`` while ``drain_valid`` is low.
``out_first`` falls only at an edge where ``second_pending`` is high, and in
that cycle the first beat is out, with ``out_valid`` and ``out_first`` both
high, because all three follow the drain start of the cycle before. The gates
of the RTL and of the mutant both open at that edge and load the same row.
Until the next drain read ``out_first`` stays low, and the mutant's extra loads
need it high. The register therefore holds the same value in every cycle where
it is read, and ``drain_strb`` is the same in every cycle, valid or not. The
mutant costs only clock power, 64 flops loading in idle cycles, and no stated
rule sees that. ``out_valid`` is the power-saving term of the enable that
sign-off's proof allows for, but the proof did not decide this mutant within
its time.

The same scratch copy kept a second register that loads on ``out_first``
alone, as the mutant's does. It compared that register with ``held_valid`` in
every cycle with ``out_first`` low, and the strobes that it gives with
``drain_strb`` in every cycle after reset. An extra load is a cycle with
``out_first`` high and ``out_valid`` low, where only the mutant's gate opens.

====================================  ===========  ======  ===========  ========  ======
Runs                                  Extra loads  Second  Cycles       Register  Strobes
                                                   beats   reading it   differs   differ
====================================  ===========  ======  ===========  ========  ======
``make sim``, 13 runs                 75,961       4,870   46,507       0         0
testbench random, seeds 3 to 42       114,456      22,759  266,540      0         0
====================================  ===========  ======  ===========  ========  ======

With the mutant every run passes and prints the same lines as on the RTL.

Not checked: the extra bench on the netlists, which sign-off's gate-level check
does not run. Neither merge-buffer argument rests on a formal proof, and
sign-off was not run again for them, since no RTL or bench changed, so the draw
at 22d590b stands with both as survivors.

The draw of the repaired RTL
----------------------------

The repairs of 8cf7939, af4b68d and d5cf07d changed the text of
``punata_west``, ``punata_merge_buffer`` and ``punata_east``, and the draw
changed with them. Two new survivors came out, both answered by a better
test:

* Number 21 of the base's draw, slot 21's fence tag in ``punata_east`` stuck
  at 0: no release of the bench found a write waiting in that slot. The
  ``fence`` run now takes releases with the outstanding-write table full and
  one late B response in each slot in turn (893b597). With the tag stuck in
  any one of the 64 slots it fails, with slot 21 as
  ``l2_rel_done while the writeback of 0000048caa accepted at cycle 34550
  (release at 34567, counted until 34823) lacks its B``.
* Number 96 of the speed grade's control draw, ``transfer_match`` in the west
  FIFO stuck at 0: the speed grade's bench did not have the ``second_beat``
  run yet. The speed grade's and the compact's benches now take both new runs
  (bcb4fa4).

Numbers 3, 30 and 92 survive as before, for the reasons above. The close for
room now compares the open count less the closes in flight, which keeps the
bound of the open-entry argument: pressure still needs more than ENTRIES - 8
entries open.

======================  ==============  ==============  ==============
Configuration           All modules     Control         Survivors
======================  ==============  ==============  ==============
base                    28 of 30        19 of 20        3, 30, 92
second stepping         27 of 30        20 of 20        3, 12, 31
speed grade             28 of 30        19 of 20        3, 30, 92
metal-only dry run      28 of 30        19 of 20        3, 30, 92
compact                 28 of 30        19 of 20        3, 30, 92
======================  ==============  ==============  ==============

These are the whole sign-offs of the repaired layouts at bcb4fa4, the base's
and the speed grade's function checks run again there (``rtl_repair.rst``).
The second stepping's configuration keeps the clock-gate wrapper in the draw,
so its draw differs: its numbers 12 (the wrapper's clock pin inverted, as
argued for the base's keep entry) and 31 (the merge buffer's open-entry term,
number 30 of the base's draw) survive as before.
