========================
Punata-RCA design review
========================

The plan was reviewed twice before design work, from the requirements and the
plan alone. Each fault below was shown with a concrete failing case, and the
plan was fixed before the specification was written. Rows DR-01 to DR-13 come
from the first review and rows R2-1 to R2-6 from the second. Findings of the
protocol models (the message model and the pipeline model) are added at the end
of the table as rows M-1 onward, each with the testbench case that repeats its
counterexample. Rows SG-1 to SG-5 come from the review of the plan for the
1,066 MHz speed grade, rows MO-1 to MO-4 from the review of the plan for
its spare cells and metal-only ECO stage, and rows CO-1 to CO-4 from the
review of the plan for the compact derivative. Row TB-1 comes from a gate-level
run of the testbench.

Sections named in the table are those of the specification (Punata-RCA
specification) unless the interface (Punata-RCA interface) is named.

Runs named ``test=...`` are those of the testbench. One more case has a bench
of its own, ``tests/punata_closes_tb.sv``, because the testbench's files are
locked for sign-off. Eight store-throughs wait in open merge entries while
one-beat writebacks to new lines arrive on every cycle. A classify request of
one of those lines, a reclassification of their page or a release (runs
``phase=classify``, ``phase=reclass`` and ``phase=release``) must then send the
entries east, each once and as stored, and finish within 1,000 cycles, while
the stream still takes at least 900 writebacks. This checks the close turn. A
close that waits behind a writeback in the merge buffer's first slot register
gets the next slot, because the write path holds its next lookup back for one
cycle. Sign-off counts the bench for coverage and mutants but not at a
release, and ``make sim`` runs it as well.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - The L2 evicts dirty line X, whose B response comes about 128 cycles
       later, misses on X two cycles after and classifies the fill. Only
       store-throughs held the response, which left at cycle 7, and the fill
       read stale memory. An INVALIDATE answer followed by a refill fails
       the same way.
     - The classify response waits while any accepted write to the line
       lacks its B response. The outstanding-write table keeps each write's
       line, and the probe starts in the first cycle over the skid buffers,
       the write path, the merge buffer and that table.
     - test=races (eviction then refill with a slow B, INVALIDATE answer
       then refill)
   * - DR-02
     - high
     - Merge entries held until their B response. At 0.5 lines per cycle
       and 128 cycles of B latency that needs 67 entries, and with 32 the
       drain ran at 0.24 lines per cycle.
     - An entry is free once its rows are read for the drain. Lines on
       their way east are kept in the outstanding-write table.
     - test=workload (drain_lines_per_kcycle, west_beats_per_kcycle)
   * - DR-03
     - medium
     - One-beat store-throughs to new lines at one per cycle. Every drain
       read two rows, so drains ran at 0.5 lines per cycle and the west at
       0.5 beats per cycle. 64 IDs also covered only 64 to 85 cycles of B
       latency.
     - Two beat flags per entry, and a drain reads only the rows it sends.
       The interface (section Rates and the fabric B latency) states the B
       latency under which the rates hold, and the fabric model runs below
       it. Entries close once fewer than eight are free, which covers the
       six cycles from a close to the free (with four, the phase took 2,665
       of 4,000 beats).
     - test=workload (one-beat phase at the fabric model's B latency)
   * - DR-04
     - high
     - Private page P with dirty lines is changed to shared read-only. Only
       changes toward or away from shared-written were handled, and the agent
       acknowledged without writing P back and others read stale memory. A
       parity removal had the same gap.
     - One procedure for every change, eviction and parity removal (section
       Reclassification). It holds classify, sends PAGE or REGION_SET, waits
       for the answer and the B responses of the page's writes, then writes
       the table and acknowledges.
     - test=reclass (every pair of classes, eviction from a full set, parity
       removal), message model
   * - DR-05
     - high
     - A change of one page marked all 1,024 ways of its set group
       shared-written and downgraded every dirty line there. The next
       acquire dropped up to 960 lines of private pages.
     - Page-wide work is a PAGE command to the L2, which has the tags, so
       only that page's lines are written back and marked.
     - test=reclass (after a change, an acquire invalidates no line of
       another page in the same sets)
   * - DR-06
     - high
     - Updates with a 512-byte stride all go to one tracker bank. Each is a
       read-modify-write and updates always won the bank. The walker
       never read it and the release never completed.
     - During a walk the walker takes every other cycle of a bank when
       updates wait, and a queue per bank pushes back on updates and fills.
       A walk takes 256 cycles uncontended and at most 512 under any load.
     - test=fence (release during a one-bank update stream ends within the
       bound), test=workload (walk_cycles)
   * - DR-07
     - medium
     - Classify requests at one per cycle always won the single table read,
       so writeback lookups starved and the write path stopped.
     - Classify requests and writeback lookups take the table in turn when
       both wait.
     - test=backpressure (classify offered every cycle with writebacks
       pending, both progress)
   * - DR-08
     - high
     - A release is accepted at cycle 0, and at cycle 200 the L2 evicts a
       dirty shared-written line that the walk has not reached. The
       writeback fell in the new epoch, and ``l2_rel_done`` pulsed at about
       260, before its B response at about 334.
     - Every writeback accepted before the walk has ended and every command
       is answered counts toward the release. The L2 raises a release only
       after earlier store-throughs and updates are accepted, and the agent
       applies them before the walk.
     - test=fence (eviction during the walk with a slow B, DIRTY update just
       before a release), message model
   * - DR-09
     - high
     - A change of P away from shared-written waited for all writes of the
       page. Store-throughs to P kept opening entries, and the wait never
       ended and the message stream stopped.
     - A snapshot of the page's writes is taken once, and only those are
       waited for.
     - test=reclass (change under continuous store-throughs to the page)
   * - DR-10
     - high
     - A store-through hit entry e in the cycle in which the drain closed e,
       wrote its row at the edge at which the drain read it, and its bytes
       were never sent. A store-through just after a writeback of the same
       line could also merge into an older entry.
     - The drain reads one cycle after the close, after every merge write
       already accepted has landed. A writeback closes any open entry of its
       line in its first cycle.
     - test=races (store aimed at the close cycle), pipeline model
   * - DR-11
     - medium
     - The macros' clock 50 ps early at SS is only about 30 ps early at FF,
       while their hold is 50 ps at every corner, so hold into the macros
       failed at FF by about 3 to 17 ps.
     - The offset is set at the fast corner (about 50 ps there, about 80 ps
       at SS), hold buffers meet the rest, and room is left at the macro
       pins for the second stepping.
     - sign-off's slack check at the fast corner (hold), and
       ``make check-layout`` (hold-buffer area and the macros' clock lead)
   * - DR-12
     - medium
     - With synchronous resets, a valid bit behind a clock gate whose enable
       is low during reset keeps its power-up value.
     - Gated registers hold data only and have no reset. Valid and state
       bits are on ungated clocks.
     - ``make reset-x`` (four-state reset check), test=core_reset,
       sign-off's gate runs from random starts
   * - DR-13
     - medium
     - An outline of 250 by 125 um gives 44% utilization, not 52%. At 52%
       the die is about 231 by 115 um, the band is 31 um, and the
       classifier zone left 2.6 um.
     - Outline and zones recomputed (section Sizes and margins), with
       utilization taken on the scan-swapped netlist at the floorplan.
     - the floorplan check in CI
   * - R2-1
     - high
     - Page P is shared-written and the L2 holds line X clean with an old
       value. P is reclassified as private, PAGE only marks X with 0, and X
       stays resident. No later acquire invalidates it, and loads return the
       old value. A page first installed as private or read-only after a
       miss fails the same way.
     - PAGE with ``l2_cmd_sw`` clear makes the L2 write back dirty lines,
       drop every line of the page, discard fills in flight and report each
       with INVAL (interface, section Commands and answers).
     - test=reclass (shared-written to private and to read-only with a clean
       resident line, then an acquire)
   * - R2-2
     - high
     - Writeback W of line X waits for the B response of an earlier write of
       X, and a later store S of X gets a merge entry that a release drains.
       Neither W nor S was in the outstanding-write table, so both passed
       the same-line check together and S could be sent first, to be
       overwritten by W. A writeback could also overtake an older merge
       entry of its line queued behind other drains.
     - Every write takes a slot in acceptance or close order and records its
       youngest older write of the line, found over the skid buffers, the
       write path, the merge buffer and the table. It is issued only after
       that write's B response. Entries drain in close order.
     - test=races (both orders, with a slow B), test=random (seed 1 and 2)
   * - R2-3
     - high
     - The L2 evicts dirty shared-written line X and its INVAL is accepted
       while its writeback waits behind a stalled writeback. The release
       that follows finds X's row clear, and X's writeback arrives after the
       walk, so ``l2_rel_done`` pulses while X is not in memory. A fill
       request that clears the victim's bits early does the same.
     - The L2 sends INVAL, CLEAN, a replacing fill request or an answer for
       a way only after that way's pending writeback is accepted (interface,
       section Rules for the L2, rule 3). The release counts writebacks
       until the walk has ended and every command is answered.
     - test=fence (eviction whose writeback is stalled behind a same-line B
       response, then a release)
   * - R2-4
     - high
     - Private page P with dirty line X changes to shared-written. X's
       eviction writeback is in the write-path stages, or arrives a cycle
       after the snapshot, and it is not tagged. PAGE finds X gone and is
       answered at once, and the agent acknowledges before X's B response.
     - The snapshot is taken at PAGE's final answer and covers the skid
       buffers and write-path stages as well. The L2 answers only after
       every writeback of the page that it has started is accepted
       (interface, section Rules for the L2, rule 5).
     - test=reclass (eviction writeback of the page in flight at the
       answer)
   * - R2-5
     - high
     - A fill request sets the way's shared-written bit, and the fill's read
       returns old data late. An acquire's INVALIDATE finds no valid line
       and is answered with INVAL, which clears the bit. The fill then
       installs the old data, and no later acquire sees the line.
     - An INVALIDATE of a way with a fill in flight is answered only after
       the fill has arrived and been dropped, and a DOWNGRADE once it has
       arrived (interface, section Rules for the L2, rule 6).
     - test=races (acquire with a fill in flight to a shared-written way)
   * - R2-6
     - high
     - A release and a page change run together. A writeback for PAGE looked
       like the answer to the release's DOWNGRADE of another line, so the
       release could finish with that line dirty. PAGE's final answer had to
       carry a set, way and op, and could clear an unrelated line's bit.
     - Writebacks for page commands carry ``l2_wr_answer`` clear, and the
       new ``l2_ls_page_answer`` marks the single final answer to a page
       command, which changes no tracker bit.
     - test=reclass (change during a release, page with no resident line)

   * - M-1
     - high
     - A store-through of page P waits on its port while the L2 replaces the
       line. PAGE finds nothing and is answered at once, the snapshot misses
       the store, and the change is acknowledged before the store reaches
       memory (message model, scope reclass_store).
     - The L2 sends PAGE's final answer only after every store-through to the
       page that it has sent has been accepted (interface, Rules for the L2,
       rule 5).
     - test=reclass (reclass_m1_store_at_port: a full merge buffer holds the
       store at its port while PAGE is served, and memory must hold the
       store at the acknowledgement). The case fails when the L2 model
       leaves rule 5 out (``+l2_broken_rule=5``). The L2-rule check
       watches every run
   * - M-2
     - high
     - A dirty line's writeback waits on its port while the L2 misses on the
       same line into another way. The classify response is not held, and
       the fill reads stale memory (message model, scope fence).
     - The L2 sends a classify request for a line only after every write of
       that line that it has sent has been accepted (rule 12).
     - the L2 model keeps rule 12 and the L2-rule check watches every run;
       test=races (race_classify_after_writeback)
   * - M-3
     - high
     - A store-through waits on its port while the L2 evicts the line, which
       holds a later store. The writeback is accepted first, and the older
       store lands over it (message model, scope fence).
     - The L2 sends a writeback of a line only after the earlier
       store-throughs of that line have been accepted (rule 13).
     - test=races (race_m3_store_at_port: a full merge buffer holds the
       store at its port while the L2 stores to the line again and evicts
       it, and memory must end with the newer store). The case fails when
       the L2 model leaves rule 13 out (``+l2_broken_rule=13``). The
       L2-rule check watches every run
   * - M-4
     - high
     - A store-through and a writeback of one line are accepted at one edge,
       store first. The writeback takes its slot before the store reaches the
       CAM, and the store's later entry lands over the writeback (pipeline
       model, scope merge).
     - A writeback waits in its first stage while an older store of its line
       is still in a skid buffer, the west register or the CAM stage
       (specification, One line).
     - test=races (race_m4_store_and_writeback)
   * - M-5
     - medium
     - A writeback in its first stage closes entry E, and in the same cycle a
       newer store merges into E, which then drains ahead of the writeback
       (pipeline model, scope merge).
     - A store waits while an older writeback of its line is in front of its
       first stage or in it (specification, One line).
     - test=races (race_m5_store_after_writeback)
   * - M-6
     - medium
     - The drain reads an entry's row one cycle after its close, in the cycle
       in which a merged store's masked write is presented, and sends stale
       bytes (pipeline model, scope merge). The specification's step table
       and its text disagreed.
     - The read comes at least two cycles after the close (specification,
       Merge close and drain).
     - test=races (store aimed at the close cycle, DR-10)
   * - M-7
     - medium
     - A store of the closing epoch waits in a skid buffer when the release
       is taken. No entry or slot of that epoch exists yet, and
       ``l2_rel_done`` could pulse before the store lands (pipeline model,
       scope merge).
     - ``l2_rel_done`` also waits for stores of the closed epoch in the skid
       buffers, the west register and the CAM stage (specification,
       Release).
     - test=fence (fence_m7_store_behind_full_buffer). No case can reach
       either west term alone. With either one removed from a copy of the
       RTL, every run of the testbench at commit bcce4f7 still passes. A
       store of the closed epoch waits in a skid buffer only behind older
       stores, the oldest in the CAM stage, and it moves up at the edge at
       which that store leaves. It waits in the CAM stage only while every
       entry is taken or an older writeback of its line waits for its
       slot. Those entries and that writeback are older than the release,
       so they are counted, and each stays counted until its B response.
       That comes some cycles after the waiting store has taken an entry,
       which carries the store's own count. The terms stay as a guard that
       costs little
   * - M-8
     - high
     - A fill install takes the last place of a bank's queue at the edge at
       which an update moves in, and the update is lost (pipeline model,
       scope tracker_ways, with the install going first).
     - Updates and installs share one ordered queue, an update accepted at
       the edge of a fill's response goes first, and the head moves only into
       a bank queue with a free place (specification, Tracker updates).
     - test=fence (fence_m8_install_at_full_queue)
   * - M-9
     - low
     - Turning the walker's forwarding off gives no counterexample, because
       updates accepted before the fence are written before the walk.
     - None. The forwarding is kept, since it costs little.
     - pipeline model, scopes tracker_ways and tracker_rows
   * - M-10
     - low
     - With the install first and L2 rule 4 off, no counterexample at two
       queue places; the order was correct only through rule 4.
     - The older update goes first (M-8), which does not rest on rule 4.
     - pipeline model, scope tracker_ways
   * - M-11
     - low
     - Read literally, the walker rule (read the next row only with an empty
       candidate register) halves the walk rate.
     - The sequencer reads the next row while at most one candidate will be
       left, counting the row in flight (specification, Walk).
     - test=workload (walk_cycles)

   * - SG-1
     - high
     - The floorplan sizes the die from the synthesized netlist at 52%. One
       site column is 7.0 um2, so a speed-grade netlist 5 um2 larger moves
       the east edge, its pins and the macro zones, and die_area_um2 <=
       33,900 fails. Fixing the die instead fails the 52% +- 0.5 floorplan
       check once the cells grow by 1.6%.
     - The speed grade takes its outline, macro places and pins from the
       base's routed DEF, and its power grid from the same settings. Its
       floorplan check holds utilization in that outline under 54%
       (specification, The 1,066 MHz speed grade).
     - ``make check-floorplan REVISION=1066`` (die, macros, pin shapes and
       grid equal to the base's, utilization ceiling) and its bad case;
       ``make pin-order-check`` over all three DEFs; sign-off's frozen
       outline, pins and pin order, and the die_area_um2 goal
   * - SG-2
     - medium
     - Correcting the flow's 43 ps error on output paths in the shared
       constraints or load script changes the base's timing-driven
       placement, so the base no longer rebuilds to its released DEF, and
       the second stepping, frozen against it, moves with it.
     - Every change for the speed grade is selected by its own settings
       (flow/settings_1066.mk) or files (constraints/punata_1066_*), and the
       released revisions are rebuilt and compared with release 1.0.
     - ``make signoff``, verdict ``released-layouts`` (the signed-off DEFs,
       21ac15da and b3b90f9c up to release 1.3, those of the repaired RTL
       since) and its bad case ``released-layouts-bad``
   * - SG-3
     - medium
     - Port budgets of 40, 45 and 50% of 0.9375 ns would give the partners
       375, 421.9 and 468.75 ps, 25 to 31 ps under the requirements' times.
       ``l2_rel_valid`` to ``l2_acq_ready`` would pass sign-off with 157.5 ps
       inside and miss by up to 50 ps in the SoC.
     - The speed grade keeps 400, 450 and 500 ps outside the block, which
       leaves 507.5, 457.5 and 407.5 ps inside, and 107.5 ps from a west
       input to a west output.
     - sign-off's timing of ``punata_1066.toml`` with the locked port budgets
   * - SG-4
     - medium
     - Sign-off passes the design description's period to the testbench and
       the power check. With design.json at 1.0 ns, the speed grade's power
       run would be 6.7% off its SDC period, and power and drop 7% low.
     - designs/punata_1066.json gives clk at 0.9375 ns and is named by
       ``punata_1066.toml``.
     - sign-off's bench and power checks of ``punata_1066.toml``
   * - SG-5
     - medium
     - The block's drop rises with about 7% more power, so the SoC's share
       of the 2% shrinks on each rail against the base.
     - The limit stays at the requirements' 2% for the block. The
       integration notes give the speed grade's own drop and the share left
       to the SoC.
     - sign-off's ir check of ``punata_1066.toml``; integration notes,
       section on the speed grade
   * - MO-1
     - high
     - A fix takes a NAND2x1 from a cluster 15 um away on a diagonal. Its
       21.2 um of route (3.7 fF) and two NAND2 pins give 6.1 fF and an 80 ps
       rise at SS, over the 75 ps limit, and about 44 ps of delay, more than
       the worst path's +41.1 ps. A spare BUFx2 on the same net gives 79 ps,
       and the stage may not resize.
     - Every cluster also holds a BUFx4f and an INVx3. The metal-only stage
       estimates the load of each new or changed net before routing and
       refuses a patch whose driver cannot hold it within 75 ps, so that the
       patch splits the net (specification, Metal-only ECO stage).
     - the dry run's electrical and slack checks in its whole sign-off
       (``punata_1066_metal.toml``); ``make metal-refusal`` on a patch that
       overloads an x1 spare
   * - MO-2
     - high
     - A patch net in the tracker zone is routed again beside the clk trunk,
       and the router moves the trunk and neighbouring wires on M4 to M7.
       Sign-off's clock_tree compares cells, places and sinks, and
       base_layers compares cells and fill, so the dry run passes while wires
       and masks changed. A leaf wire 10 um longer adds about 1.5 to 1.9 ps,
       against 1.4 ps of port-register skew margin.
     - The stage routes only the patch's nets, with every other net held as
       special wiring in a scratch session from the DEF, and splices their
       wiring into the patched DEF. The project's wiring check compares every
       untouched net and each layer that a patch may not use with the input
       DEF, and sign-off's frozen layers hold those layers.
     - ``make check-wiring`` on the dry run and ``make check-wiring-bad``;
       sign-off's frozen check of ``punata_1066_metal.toml``
   * - MO-3
     - medium
     - A cell at the north end of a macro-pair channel (x about 127 um, y
       about 129.5 um) has no legal cluster site within 15 um but the
       channel's 1.7 um free column, which a 15 to 21 um grid hits one time
       in 9 to 13. The inner 27 um of each of the eight channels, the macro
       interface logic, is then out of reach.
     - Grid points on macros, halos or strips move to the nearest legal free
       site, every gap between macros side by side gets its own column of
       clusters, and clusters are added until every point is within reach
       (specification, Clusters).
     - ``make spare-reach REVISION=1066`` on the placed and the final layout,
       and ``make spare-reach-bad``
   * - MO-4
     - low
     - A fix to the ring node needs one more ring_clk register. A clk spare
       flop makes an unsynchronized crossing (crossings fails), and moving its
       clock pin changes both trees' sinks (frozen clock_tree fails).
     - The clusters within 15 um of the ring node hold a flop on ring_clk,
       built into its tree, off the chains like the other spares.
     - spare count by kind and clock in the speed grade's run record;
       sign-off's crossings check of ``punata_1066.toml``
   * - CO-1
     - high
     - The requirements fix 52% starting utilization. In 29,788 um2 the
       base's netlist starts at 59.2%, and 52% would need cells and taps
       2,128 um2 (20%) below the base's, which MERGE_ENTRIES cannot give.
     - The compact departs from the 52% on purpose, as a derivative for
       area. The base and the second stepping keep it and stay the revisions
       that the requirements accept. The compact's utilization at the
       floorplan has a ceiling of the project's own at 60% (specification,
       Compact derivative).
     - ``make check-floorplan REVISION=compact`` (utilization at the
       floorplan at most 60%, width over height 1.9 to 2.0, die at most
       30,000 um2) and its bad case ``make check-floorplan-bad
       REVISION=compact``
   * - CO-2
     - high
     - M5 and M7 run north to south, so over the macros only M6 carries
       west-to-east wires. In a 38.0 um band M4 and M6 give about 1,000
       usable tracks after the straps and the router's reserve, against
       about 720 through nets (72%, against 59% in the base's 46.1 um band),
       which leaves about 285 tracks for the band's own logic instead of
       about 500.
     - The core's M6 straps stop at the macros, and the store-through bus is
       routed on M6 over the macro rows (about 1,200 tracks) through the
       classifier and tracker zones. Overflow is judged per layer in the band
       at global route, and a ratio of 1.9 (a band of about 41 um) is the
       first change if the band overflows.
     - global-route overflow per layer in the band, in the compact's run
       record (``runs/compact.rst``): at 2.0 M6 overflowed by 4,959 tracks,
       so the compact takes 1.9, M6 straps every 10.8 um, the macros' M5
       straps every 2.16 um and a reserve of 15% (M6 10%); sign-off's
       routing and DRC of ``punata_compact.toml``
   * - CO-3
     - medium
     - 245 um by 122.5 um is 30,012.5 um2, over the 30,000 um2 limit.
     - The floorplan takes the largest whole number of row pairs (0.54 um)
       whose outline keeps within the limit: 226 pairs at 2.0 (244.08 um by
       122.04 um, 29,788 um2) or 232 at 1.9 (238.03 um by 125.28 um,
       29,821 um2). The figures were recomputed from it (specification,
       Outline under Compact derivative).
     - sign-off's die_area_um2 goal in ``signoff/punata_compact.limits.toml``
       (the specification's limit); ``make check-floorplan REVISION=compact``
   * - CO-4
     - medium
     - A routed utilization of 68 to 70% was the base's cell area with no
       growth. With spares (about 175 um2) and the extra hold buffers that
       10 ps needed in release 1.1 (285 to 356 um2) it is at least 69.7%,
       and 73.1% with the speed grade's cell area. The planned cell-area
       savings are small: all 2,019 clock buffers are about 295 um2, and
       going back to the base's 5,065 hold buffers saves at most 356 um2.
       Ordering scan chains by clock arrival needs the tree, which is built
       after the chains are stitched.
     - The specification expects 70 to 73% routed and counts the die as the
       area recovered. Each cell-area step is judged by its measured gain,
       and chains are stitched within each clock gate's group, not by clock
       arrival.
     - the compact's run record (``runs/compact.rst``): cell area by class
       against the base and the speed grade, utilization at the floorplan
       and routed
   * - TB-1
     - medium
     - The L2 evicts dirty line X, and its writeback waits in the L2 behind
       others. A later store-through to X is offered and taken first, and
       the writeback's older bytes then land over the store. The release
       completes with memory older than the store (gate-level run of
       test=random, seed 1, flops starting at one).
     - The L2 sends a store-through of a line only after each writeback of
       that line that it started before it has been accepted (interface,
       rule 14). The agent writes a line's transfers in the order it takes
       them and cannot know the L2's own order.
     - the L2 model keeps rule 14 for every writeback of a line's data, and
       the release's memory check watches every run

Noted without a change to the plan:

* MERGE_ENTRIES moves about 4% of the cells between 24 and 32. Synthesis set
  it to 24, and the planned size was corrected from 50,000 to about 87,000
  placed cells (specification, section Merge entries), never the function.
* At the peak mix (0.5 classify fills and 0.5 writeback lookups per cycle) the
  region table has no spare read, so table writes cost west throughput. They
  are rare by design, and the workload's throughput phase runs without them.
* Static drop, port budgets, stage contents at SS, pins per edge and the
  hold-buffer and SLVT budgets were recomputed and found to fit, as estimates.
* For the compact, the pins per edge, the zone widths against the macro rows
  and channels, the macro sizes, the spares' area and the macros' clock lead
  at 1.0 GHz with 10 ps of hold uncertainty were recomputed and found to fit.
