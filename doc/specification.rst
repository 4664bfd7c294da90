========================
Punata-RCA specification
========================

Punata-RCA is the coherence agent of one accelerator L2 slice. It sits between
the slice's 2 MiB, 16-way L2 on the west and the coherent fabric on the east. A
region table classifies every 4 KiB page as private, shared read-only or
shared-written, so an acquire invalidates, and a release writes back, only the
L2 lines of shared-written pages. Stores to shared-written pages are written
through, merged in a buffer of 24 lines and sent east as ACE5-Lite writes. The block
is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C) as one flat level of about
87,000 placed cells and 17 SRAM macros. The plan's 50,000 cells was an
estimate; the measured size is derived under Merge entries.

The ports, registers, handshakes, the rules that the L2 must keep, the resets
as seen from outside and the measured figures are specified in the interface
document (Punata-RCA interface). This document describes how the block meets
them, and where its sizes come from.

Units
=====

Every unit is one module in one file. SRAMs, clock gates and synchronizers sit
behind wrappers, and the kit's cells and macros appear only there.

=======================  ====================================================
Module                   Job
=======================  ====================================================
punata                   top, wiring only
punata_west              port registers and skid buffers of every west
                         interface, the classify response register
punata_classifier        region-table lookups for classify requests and
                         writebacks, table writes, parity, replacement,
                         clearing of the table
punata_tracker           dirty and shared-written bits of 2,048 sets by 16
                         ways in eight banks, update queues, read-modify-write
                         pipeline with forwarding, clearing of the banks
punata_walker            per-bank walk sequencers, candidate selection, the
                         eight-to-one arbiter and the command queue for line
                         and page commands
punata_write_path        writeback pipeline from the west register to east
                         arbitration, alongside its lookup
punata_merge_buffer      write-through CAM, allocation, byte merge by masked
                         writes, close policy and drain
punata_east              AW and W arbitration between writebacks and drains,
                         the 64-entry outstanding-write table, B responses
punata_fence             epochs and counts for releases and acquires, the
                         done pulses
punata_reclass           reclassification messages, evictions and parity
                         removals, the classify hold and the acknowledgement
punata_ring_node         ring node on ring_clk and its crossing into the clk
                         domain
punata_csr               CONTROL, STATUS, counters and error logs on clk
punata_sram_256x64       wrapper of fakeram_256x64
punata_sram_256x32       wrapper of fakeram7_256x32
punata_rf_64x64          wrapper of fakeregfile_64x64, with our own
                         simulation model of the macro
punata_clock_gate        wrapper of the kit's ICG cell
punata_sync              two-flop synchronizer
punata_reset_sync        two-flop reset synchronizer, bypassed by test_mode
=======================  ====================================================

Memories
========

=============  =================  =====  ====================================
Memory         Macro              Count  Organisation
=============  =================  =====  ====================================
region table   fakeram_256x64     4      macro w holds way w. The row is the
                                         region set's bits 8 to 1, and bit 0
                                         picks the 32-bit half
tracker        fakeram7_256x32    8      bank b holds the L2 sets whose bits
                                         2 to 0 equal b. The row is set bits
                                         10 to 3. 16 dirty and 16
                                         shared-written bits per row
merge data     fakeregfile_64x64  4      macro k holds bytes 8k to 8k+7 of a
                                         beat. The row is {entry, beat}, the
                                         write mask comes from the strobes
byte valid     fakeregfile_64x64  1      the row is the entry, one bit per
                                         byte of the line, masked writes
=============  =================  =====  ====================================

A region-table entry is 32 bits.

=============  ====  ==================================================
Field          Bits  Meaning
=============  ====  ==================================================
tag            23    page bits 31 to 9 (addr[43:21])
class          2     as on the ports, 3 never stored
valid          1     the way holds a page
replacement    2     age rank in the set, 0 for the page installed last
parity         1     even parity over the other 28 used bits
spare          3     zero
=============  ====  ==================================================

A page's 64 lines fall in 64 consecutive L2 sets, which are eight rows in every
tracker bank. The tracker has no tags, so only the L2 can find the lines of one
page. That is why page-wide work is a command to the L2 and never a sweep of the
tracker.

The fakeram macros are single-port and have no write mask. A partial update of
a region-table or tracker row is therefore a read-modify-write, with forwarding
between back-to-back updates of one row. The merge buffer is built the other way
round. It merges bytes with masked writes alone and never reads before it
writes. An allocation writes the whole byte-valid row, which clears the stale
bits of the entry's last use, and a merge writes only the bits of its strobes.
Stale data bytes need no clearing, since the byte-valid bits mask them.

Each merge entry keeps in flops its line, its state (free, open, closed or
draining), its epoch and two flags that say which beats a store carried. A
drain reads only the rows that these flags name. The entry is free once its
rows have been read. Lines on their way east are kept in the outstanding-write table, not
in the merge buffer.

The region table and the tracker power up random. After reset the classifier and
the tracker clear them in 256 cycles, one row of every macro per cycle, before
any port is ready. The merge macros need no clearing.

Each macro's clock-to-output is 218 ps with 50 ps setup and hold, and its
Liberty view is typical only. Timing derates the macros by 10% (240 ps
clock-to-output), and every figure here that rests on them is an estimate. The
kit's model of fakeregfile_64x64 has the wrong ports, and we simulate the macro
with a model of our own that has the LEF's pins.

Pipelines
=========

Stage n of a pipeline is the register loaded at edge n-1, counting the edge that
accepts the request as edge 0. The tables name the work done in the cycle
before each register.

Classify
--------

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      west register. The line probe starts over the west skid buffers, the
       write-path stages, the merge CAM and the outstanding-write table
2      table arbitration and read of the row in all four region-table macros,
       probe compares registered
3      read data register, probe result reduced to one bit
4      four 23-bit tag compares, hit, class select, parity of the four ways,
       miss or cfg_force_shared to shared-written, hold check
5      response queue head and response register. The response is seen at
       edge 5
=====  ==================================================================

The table has one read per cycle. When a classify request and a writeback lookup
both wait, they take it in turn. A table write takes the table for five cycles
from both. The row is read, passes the read data register and the operation
stage that checks age and parity, and is written in the fifth cycle. A probe hit on an open merge entry closes that entry, so
that the response does not wait for a release.

A held response stays at the head of the response queue, and later responses
wait behind it. The queue has eight places, and ``l2_cls_req_ready`` falls when
the requests in the pipeline could fill it. When the hold for a page change
ends, the held response takes the page's new class without a second lookup.
After a region-set removal the class from the lookup stands, since the bad way
was already treated as missing.

Writeback
---------

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      west register. Closes an open merge entry of the line, takes an
       outstanding-write slot and starts the same-line search
2      table arbitration and read, same-line search over the table, the merge
       buffer and the stages ahead
3      read data register. The 256-bit data is registered in the middle of
       the die
4      tag compares, class, domain, AW build
5      east arbitration and same-line check (the older write of the line has
       its B response)
6      AW and W registers. AW is seen at edge 6
=====  ==================================================================

A writeback is looked up once, on its first beat. The second beat follows one
stage behind, and the write path takes one beat per cycle. A writeback that
waits at the same-line check stops the stages behind it, and ``l2_wr_ready``
falls when the skid buffer is full.

Store-through
-------------

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      west register
2      CAM probe over the open entries of the merge buffer. A hit merges into
       the entry, a miss allocates a free entry as open
3      masked writes of the data row and of the byte-valid row
=====  ==================================================================

``l2_st_ready`` falls when no entry is free. Entries are freed by drains, which
the close policy below keeps going.

Merge close and drain
---------------------

An open entry is closed when

* more than MERGE_ENTRIES - 8 entries are open and it is the next open entry
  after the last one closed this way (a rotating pointer, which reaches every
  open entry in turn). Closed entries that wait for the drain are not counted,
  so fewer than eight entries can be free while no entry is closed for room,
* a writeback or a classify request of its line arrives,
* a release is accepted (every open entry of the closing epoch), or
* a reclassification snapshot covers its page.

A close takes the entry's slot in the outstanding-write table and appends it to
the close-order queue. The drain serves that queue in order.

=====  ==================================================================
Step   Work
=====  ==================================================================
close  the entry stops taking merges from the next cycle on, and takes its
       outstanding-write slot with the same-line search
read   at the earliest two cycles after the close, and only when the entry's
       older write of its line has its B response and east arbitration grants
       it, the rows named by its beat flags and its byte-valid row are read.
       The entry is free after its last row read
data   read data register, byte-valid bits turned into strobes
out    AW register, then W registers, one beat per cycle
=====  ==================================================================

A store that merged into the entry in the cycle of its close, or earlier, has
its masked write presented to the macros no later than the cycle after the
close. The drain's read is presented one cycle after that at the earliest and
always sees the write. We never rely on a read of a row that is written at the
same edge.

Tracker updates
---------------

Updates come from the line-state port and from fill installs at classify
responses. Each bank has a queue of four updates.

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      west register, bank and row decoded
2      bank queue
3      read of the row, when the bank is free
4      read data register, forwarding from the update ahead of it in the same
       row
5      the way's two bits changed as the op says, the row written back
=====  ==================================================================

The write of stage 5 occupies the bank for a cycle. An update takes two bank
cycles and a bank sustains one update every two cycles. An update of a row whose
previous update has read but not yet written takes that update's result instead
of the stale read data.

Line-state updates and fill installs reach the banks through one queue of four
places in the west, in the order in which they take effect. Each first waits a
cycle in a port register, and an update accepted at the edge that loads a
fill's response goes ahead of that install. The head of the queue moves to its
bank's queue only when that queue has a free place, so a full bank stops the
stream and nothing is dropped. ``l2_ls_ready`` falls when the west queue,
counting both port registers, holds more than two, and an install waits at its
classify response (which pushes back on ``l2_cls_req_ready``) under the same
limit.

Walk
----

The walker has one sequencer per bank, which reads the bank's rows 0 to 255 in
order and keeps a row's candidate ways (dirty and shared-written for a release,
shared-written for an acquire) in a register of 16 bits. Each cycle, a
priority encoder offers one candidate per bank to an eight-to-one round-robin
arbiter, whose winner enters a command queue of eight places that issues one
command per cycle. A sequencer reads its next row while at most one
candidate will be left in its register, counting the row whose data are still
on their way, so a walk of rows with one candidate or none reads a row every
cycle. A bank with many candidates pauses its walk.

During a walk, a bank's cycles alternate between the walker and the update
pipeline whenever an update waits in the bank's queue, and the walker takes
every cycle otherwise. The walker's read data pass the same forwarding as the
updates' reads. The walk ends when every sequencer has read row 255 and every
candidate register and the command queue are empty.

Before the walk starts, every update accepted before the acquire or release
(which the L2 has sent before it, by its own rule) is written to its bank.

Coherence operations
====================

Classify
--------

A table miss answers shared-written, which is always safe. A request with fill
also installs the filled way in the tracker (dirty clear, shared-written from
the class sent), so the class that the L2 was told and the tracker never
disagree. The install is queued at the response, in the bank's update queue.
The response is held while any write to the line that the agent accepted up to
the request lacks its B response. The probe that finds such writes starts in the
first cycle and covers the west skid buffers, the write-path stages, the merge
buffer and the outstanding-write table, because a write may still be between
the port and the table. While a response waits on a line, the merge buffer
closes any entry of that line as soon as it opens. A store that was still in a
skid buffer at the probe therefore goes east at once instead of waiting for a
release.

Line-state updates and commands
-------------------------------

The L2 reports DIRTY, CLEAN and INVAL whenever a line changes outside a fill,
and MARK while it carries out a page command. The walker sends DOWNGRADE and
INVALIDATE, and reclassification control sends PAGE and REGION_SET, through
the one command queue. The fence keeps a count of unanswered line commands,
which a command raises and an answer lowers. An answer is a writeback with
``l2_wr_answer`` set, or an update with ``l2_ls_answer`` set and
``l2_ls_page_answer`` clear. The page answer (``l2_ls_page_answer``) goes to
reclassification control alone and changes no tracker bit. A page command and
line commands can then be outstanding together without their answers being
mixed up.

Release
-------

Accepting a release closes the store-through epoch. Every open merge entry of
that epoch is closed, and new store-throughs go to the next epoch. The walker
then sends DOWNGRADE for every way that is dirty and shared-written. Every
writeback accepted before the walk has ended and every command is answered
counts toward the release, because an eviction during the walk can carry data
from before the release. We do this with a writeback epoch bit in every
outstanding-write slot, which flips when the walk has ended and every command
is answered. ``l2_rel_done`` is pulsed when, after that, no slot of the closed
store-through epoch or writeback epoch is left, no merge entry of the closed
epoch remains, and no store-through of the closed epoch still waits in a west
skid buffer, the west register or the CAM stage. A store can wait there for
many cycles when the merge buffer is full, and it has no entry or slot yet.

Acquire
-------

The walker sends INVALIDATE for every shared-written way. Writebacks accepted
with ``l2_wr_answer`` set during the acquire are flagged in their slots.
``l2_acq_done`` is pulsed when the walk has ended, every command is answered and
no flagged slot is left. One acquire or release runs at a time.

Reclassification
----------------

The fabric sends (page, class) messages, and the agent applies them one at a
time and acknowledges each once it has taken effect. The table holds only pages
that messages installed, and a miss reads as shared-written. Every change of a
page takes the same steps, whatever its old and new class.

1. Hold classify responses for the page. Writebacks are never held, because the
   answering writebacks that the change waits for travel on the same stream.
2. Send PAGE with the new shared-written bit. The L2 writes back the page's
   dirty lines, and then keeps and marks, or drops and reports, every line of
   the page, fills in flight included.
3. Wait for the final answer. At the edge that accepts it, take the snapshot.
   Every write of the page that has been accepted is tagged, in the west skid
   buffers, the write-path stages, the merge buffer and the outstanding-write
   table. Open merge entries of the page are closed.
4. Wait until no tagged write lacks its B response. Writes accepted after the
   snapshot are not waited for, so a page that keeps being stored to cannot hold
   the change for ever.
5. Write the table, release the hold with the new class, and acknowledge.

The snapshot is taken at the answer and not at the start, because the L2 may
evict a line of the page, and send its writeback, at any time until it answers.
The L2 answers only after such writebacks have been accepted, so a snapshot at
the answer covers them.

Eviction
--------

Installing a page into a full set evicts the oldest page of the set. The evicted
page goes through the same steps toward shared-written (PAGE with sw set) before
the new page is installed, and the message is acknowledged once, after the new
page is in. A page is installed in the lowest invalid way when there is one.

Parity
------

A parity error on any way of a lookup treats that way as missing for the lookup,
logs the set in the CSR error log, and starts a removal of the set. The removal
runs the same steps with REGION_SET (sw set), because a corrupt tag does not say
which page was lost, and then invalidates the entry. Marking every line of a
region set shared-written is conservative. It is the only place where the agent
marks lines that may not be shared-written. One removal is pending at a time. A
later error in another set is logged, and that set is removed when a later
lookup finds the error again, which every lookup of the set does.

One line
--------

Writes to one line leave east in the order the agent accepted them, whether they
come from the write path or the merge buffer. Every write takes a slot in the
outstanding-write table in acceptance order (a writeback when it is accepted, a
merge entry when it closes) and records the youngest older slot of the same
line. It is issued on AW only once that older write has its B response. Merge
entries drain in closing order. A writeback closes an open merge entry of its
line in its first cycle, and that close is placed before the writeback. No later
store-through merges into an entry that is older than the writeback.

The search for the youngest older write covers the west skid buffers, the
write-path stages, the merge buffer and the table, because a write that has not
been issued yet must still be ordered. Each slot carries a "youngest of its
line" bit, which a new slot of the line takes over, and no age comparison is
needed. When a B response frees a slot, the slot number is broadcast, and the
slots that wait on it are released.

The skid buffers make this harder than it looks, because a transfer may wait in
a skid buffer for many cycles while a transfer of the other stream, accepted
later, goes ahead. Both streams therefore stamp every transfer with its place in
one shared order of acceptance, a small wrapping count that is compared only
within the skid depth. A store-through takes its place before a writeback
accepted at the same edge. A merge entry keeps the place of its newest store. A
writeback, when it reaches its first stage, closes the open entries of its line
whose newest store is older than it. A store-through whose line has an older
writeback still in front of that writeback's first stage, or in it, waits at
the CAM until the writeback has closed its entries, and then opens a new entry.
The other way round, a writeback waits in its first stage while a store-through
of its line accepted before it (at the same edge included) is still in a skid
buffer, the west register or the CAM stage, so that the store's entry exists
and is closed before the writeback takes its slot. The same
stamps carry the store-through epoch (see Release) and the reclassification
snapshot. A store that was accepted before a release or a snapshot and reaches
the CAM later opens its entry already closed.

Clocking
========

==========  ==========  ==================  =================================
Clock       Port        Period              Covers
==========  ==========  ==================  =================================
clk         clk         1.0 ns in func,     everything but the ring node,
                        10 ns in shift      including the L2 and ACE5-Lite
                                            ports
ring_clk    ring_clk    10 ns               the ring node, asynchronous to clk
==========  ==========  ==================  =================================

The fabric clock is the LPDDR5X rate of 8,000 MT/s divided by eight, which is
1.0 GHz and is clk itself. The east ports are therefore on clk. The only
crossing is between the ring node and punata_csr. It is a four-phase handshake
of three levels, each through its own punata_sync. The ring side raises its
request level for an access once the previous acknowledge has fallen, and
lowers it when it takes the answer. The core side serves the access, raises its
acknowledge level with the answer, and lowers it when it sees the request fall.
The third level is the core's ready state, high while the core is neither in
reset nor clearing its memories. The request fields and the answer are held
stable while their level is up and cross without a synchronizer. The
constraints bound every crossing path, in both directions, to one core period
(1,000 ps) with ``set_max_delay -ignore_clock_latency``, and remove their hold
checks with ``set_false_path -hold``. The sign-off's crossing check covers
them.

Resets
======

ASAP7's scan flops have no asynchronous reset, so every flop resets
synchronously. ``rst_n`` and ``ring_rst_n`` are asynchronous at the pins, and
each goes through a two-flop punata_reset_sync in its own domain. The clocks
must run during reset. A register behind a clock gate holds data only and has no
reset. Every valid and state bit is on an ungated clock, because a gate whose
enable is low during reset would keep a valid bit at its power-up value.

A core reset drops all work in flight on both sides, since the L2 and the fabric
share ``rst_n``. After it the agent clears the region table and the tracker, and
no port is ready until that has ended. The ring node sees the core's reset and
clearing through its ready level, and refuses accesses meanwhile. A request that
the core has not finished when it resets is answered with an error by the node,
which watches the same state while it waits. One that it finished just before
is answered normally or with an error, depending on whether the ring side sees
the acknowledge or the fall of the ready level first. The answer has no reset,
so it stays stable through the core reset. A request that is still up when the
core leaves reset is never served, because the core side becomes ready only
after it has seen the request level low.

A ring reset alone resets the ring side of the node and nothing else. The core
side of the crossing keeps running on clk and learns of the reset when the
request level falls. A register access that has already reached punata_csr
completes, and its answer is discarded instead of acknowledged. The core side is
not left waiting, and it serves a new request only after that access has
finished, so the node does not take a stale answer for it. The held request
fields have no reset, so that a ring reset cannot change them while the core
side may be capturing them.

Modes
=====

======  ===========================  ==========================================
Mode    Case analysis                Clocks
======  ===========================  ==========================================
func    scan_en = 0, test_mode = 0   clk 1.0 ns, ring_clk 10 ns
shift   test_mode = 1, scan_en       clk and ring_clk 10 ns (100 MHz shift and
        timed from the tester        capture)
======  ===========================  ==========================================

Scan has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14
hold the clk flops, balanced within one flop, and chain 15 holds the ring_clk
flops, and no chain crosses a domain. Flops are swapped to SDFH after the
floorplan and stitched by location after global placement. A revision can
instead keep the flops behind each clock gate together within a chain's strip
(``SCAN_ORDER = gate``), so that fewer scan inputs see another gate's clock
arrival and need hold buffers. SDFH has only QN, so the chains invert, and the
scan-shift simulation expects that. ``test_mode``
bypasses the reset synchronizers. In the RTL ``scan_in`` is unread and
``scan_out`` is tied low until the layout stitches the chains.

Clock gates are the kit's ICG cells behind punata_clock_gate, with their test
enable on ``scan_en``. They gate the wide data registers: the 256-bit write-path
and store-through stages, the skid buffers, the CAM line fields, the line fields
of the outstanding-write table and the AW and W data registers.

Floorplan
=========

The outline is a rectangle twice as wide as it is tall, sized for 52%
utilization of the scan-swapped netlist at the floorplan (cells, taps and macros
over the core). It is 231 um by 115 um (see Sizes and margins), and the core
fills it, since the macros sit flush with the die edges.

Data flows west to east, and the zones follow it.

=============  ===============  ========================================
Zone           x                Contents
=============  ===============  ========================================
west ports     0 to 18.5 um     port registers, skid buffers, classify
                                response register
classifier     18.5 to 69.3 um  four region-table macros, compare and
                                class logic
tracker        69.3 to 127 um   eight tracker banks, update pipeline,
                                walker, command queue
merge buffer   127 to 196.4 um  five merge macros, CAM, allocation, drain
east ports     196.4 to 231 um  AW and W arbitration, outstanding-write
                                table, fence, reclassification, CSRs and
                                ring node
=============  ===============  ========================================

The zone widths are a start, to be corrected by the first placement.

Macros stand upright, flush with the north and south die edges, with their M4
pins on one vertical edge (the west edge in R0, the east edge in MY). Every
macro is paired with a neighbour of the same unit so that their pin edges face
each other across a channel of at least 10 um, where that unit's logic sits.

=============  ==============================  ===============================
Zone           North row                       South row
=============  ==============================  ===============================
classifier     region ways 0 (MY) and 1 (R0)   region ways 2 (MY) and 3 (R0)
tracker        banks 0 (MY), 1 (R0),           banks 4 (MY), 5 (R0),
               2 (MY), 3 (R0)                  6 (MY), 7 (R0)
merge buffer   data 0 (MY), data 1 (R0),       data 2 (MY), data 3 (R0)
               byte valid (MY)
=============  ==============================  ===============================

The band between the macro rows carries the 256-bit write-path and
store-through buses east, with M5 to M7 over the macros as further room. Pins
are on M4 and M6 on the west and east edges, with the data buses in the middle
of each edge, and on M5 and M7 on the south edge. The ring pins sit at the east
end of the south edge, next to the ring node, and the clock pins in its middle.

The power grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh. The
M9 straps are the block's supply pins. The macros' M4 supply stripes are joined
by M5 straps over them. Static drop is judged with feed points at bump sites,
16 um pads on a 40 um pitch for each rail. The block is one level and takes the
whole drop limit.

clk enters at the middle of the south edge and runs on a trunk with double
width and spacing to the middle band, then to a tree. The macros' clock pins
hang on a branch that arrives about 50 ps before the registers at the fast
corner (about 80 ps at SS), so that most of their 50 ps hold is met by skew. The
rest is met by hold buffers, and room is left beside the macro pins for the
second stepping's extra 5 ps of hold. Skew between registers on port paths stays
within 30 ps. ring_clk has a small local tree at the ring node.

Sizes and margins
=================

The outline and pins below were planned from the requirements, this plan and
the kit's LEF views, and then sized again from the synthesized netlist. Figures
marked estimate rest on the typical-only SRAM models.

Macro area
----------

==================  ==============  =============  =====  ============
Macro               Size (um)       Area (um2)     Count  Total (um2)
==================  ==============  =============  =====  ============
fakeram_256x64      16.72 x 42      702.24         4      2,808.96
fakeram7_256x32     8.36 x 42       351.12         8      2,808.96
fakeregfile_64x64   8.36 x 28       234.08         5      1,170.40
total                                              17     6,788.32
==================  ==============  =============  =====  ============

Outline
-------

The plan took about 7,000 um2 of cells (50,000 cells at about 0.14 um2 each)
and 6,788 um2 of macros, which at 52% utilization gave a core of 231 um by
115 um. The synthesized netlist at MERGE_ENTRIES = 24 is larger, so the
floorplan sizes the core from the netlist's own cell area at 52% utilization
and a 2:1 outline, rounded up to whole row pairs. That gives 260.60 um by
130.68 um (34,056 um2). Placement with scan, taps, port buffers and repair then
fills 58% of the core, which leaves room for the clock tree, hold buffers and
the second stepping's cells.

The region-table and tracker macros are 42 um tall, which leaves a band of
130.68 - 2 x 42 = 46.7 um between the north and south rows. The merge macros
are 28 um tall, and the band is 74.7 um in that zone.

The zones fit their macros with the channels. The classifier zone is 57.3 um
wide and needs 16.72 + 12 + 16.72 = 45.4 um. The tracker zone is 65.2 um wide
and needs 2 x (8.36 + 12 + 8.36) = 57.4 um. The merge zone is 78.2 um wide and
needs 3 x 8.36 + 2 x 12 = 49.1 um in its north row.

The band carries the two west-to-east buses (about 340 and 335 wires) across the
classifier and tracker zones. In 46.7 um it has 46.7 / 0.048 = 972 M4 tracks
and 46.7 / 0.064 = 729 M6 tracks, and the buses need about 40% of them. M6 over
the macro rows adds 2 x 42 / 0.064 = 1,312 tracks, so the buses may spread over
the macros.

Pins
----

=====  =========  ==========  ======  ==============================
Edge   Length     Layers      Pins    Pitch needed
=====  =========  ==========  ======  ==============================
west   130.68 um  M4, M6      811     0.32 um per layer
east   130.68 um  M4, M6      433     0.60 um per layer
south  260.60 um  M5, M7      134     3.9 um per layer
=====  =========  ==========  ======  ==============================

The west edge is the densest. Pins on every fourth M4 track (0.192 um) and every
fourth M6 track (0.256 um) give 680 + 510 = 1,190 places for 811 pins.

Rates and outstanding writes
----------------------------

The east W channel carries one beat per cycle. It drains one two-beat line
every two cycles, which is the required drain rate, and one one-beat line per
cycle. A slot of the outstanding-write table is held from the write's acceptance
to its B response, which is the B latency plus about 8 cycles (6 to the AW, 1
for the second beat, 1 to reuse the slot). A 6-bit ID gives 64 slots. Slots are
granted from a registered count, and up to six grants can be on their way when
the count is read, so a new write is accepted only while six slots are free.
A stream of writes therefore holds at most 58 slots. At one write per cycle they
cover 58 cycles, so the B latency may be 50 cycles, the figure that the
interface states. Two-beat writes at one per two cycles would allow 108.

An earlier version kept merge entries until their B response. At 0.5 lines per
cycle and 128 cycles of B latency that would take 67 entries. An entry is now
free once its rows are read, and the outstanding-write table holds the rest.

Merge entries
-------------

The data macros have 64 rows, two beats for each of 32 entries, and 32 is the
largest size. With entries closed for room when more than all but eight are
open, and store lines allocated at 0.5 per cycle, an entry stays open for about (32 - 8) / 0.5 =
48 cycles to gather stores to its line, or 32 cycles at 24 entries. The drain
holds an entry for about three cycles after its close.

MERGE_ENTRIES moves about 4% of the cells between 24 and 32. Synthesis at the
three settings gave 64,402, 65,629 and 66,993 cells (24, 28 and 32 entries),
and placement with scan, taps, port buffers and repair gave 86,708, 88,722 and
90,403. The setting is 24, the nearest to the planned 50,000, and the default
in the RTL. The gap is far larger than the setting can close. About 16,700
flops (the outstanding-write table, the merge entries' line and mask registers,
the skid buffers and the 256-bit pipeline stages) and some 14,000 buffers of
repair come from the function and the 1.0 GHz pipelining, so the planned size
is corrected to about 87,000 placed cells rather than cutting the function.

Walk
----

2,048 sets in eight banks are 256 rows per bank, and each bank reads one row per
cycle. A walk takes 256 cycles. When updates wait, the walker gets every other
cycle of the bank, and a walk takes at most 512 cycles under any load. An update
costs two bank cycles. A bank sustains one update every two cycles
outside a walk and one every four during a walk. A stream of updates with a
stride of 512 bytes stays in one bank and is slowed by ``l2_ls_ready``, while
the walk still ends within its bound.

Pipeline timing
---------------

Each stage holds about 12 to 15 gate levels of simple logic at SS. The region
read goes straight into the read data register, and the four-way 23-bit tag
compare, hit and class select take the whole next cycle. With the macro clock
80 ps early at SS (estimate), a path out of a macro has
1,000 + 80 - 240 - 30 = 810 ps less register setup, and a path into a macro
has 1,000 - 80 - 55 - 30 = 835 ps less clock-to-output, both with the 30 ps
setup uncertainty and 10% on the macro. The classify response register sits in
the west port zone, where the 450 ps output budget leaves 520 ps for its
clock-to-output and the wire to the pin.

Macro clock offset
------------------

The macros' hold time is 50 ps at every corner (estimate, typical-only model),
while the registers that drive their 1,342 input pins launch a short path.
Without an offset every such pin would need about 55 ps of added delay at the
fast corner, about four hold buffers (HB1xp67, 0.058 um2) each, or about 310 um2
crowded at the macro pin edges. With the macros' clock 50 ps early at the fast
corner, the need falls to about 5 ps with the base uncertainty, which the
launching flop's clock-to-output covers, and to about 10 ps for the second
stepping. The same shortened branch is about 80 ps early at SS, since insertion
delay grows by about 1.6 from FF to SS, and setup into the macros can spare it
(see Pipeline timing). The hold-buffer budget of 10% of cell area (about 700
um2) is therefore left almost whole for the rest of the design.

Power
-----

The macros draw 4 x 3 + 13 x 2 = 38 mW by the requirements' figures. The drop
limit is 2% per rail at the typical corner, or 14 mV at 0.7 V. The cells' power
comes from the workload's activity, and the drop is checked on the power grid
with the bump feed points above.

Budgets and the second stepping
===============================

==================  ==========================================================
Item                Budget
==================  ==========================================================
cells               about 87,000 placed at MERGE_ENTRIES = 24 (the plan's
                    50,000 corrected, see Merge entries)
timing              SS with 5% OCV, 30 ps setup and 5 ps hold uncertainty,
                    10% on the macros. Placed slack within 50 ps of the period
                    by the end of the trial netlist
Vt                  LVT throughout, SLVT at most 25% of cells and only where
                    repair needs it
hold buffers        under 10% of cell area
static drop         2% per rail at the typical corner
layers              M1 to M7 signal, M8 and M9 power
transition          100 ps on data nets, 60 ps on clock nets
outstanding writes  64, which sets the B latency under which the rates hold
==================  ==========================================================

The flow is one flat level named punata, with one script per stage and a
database after each (synthesis, floorplan, power grid, placement with scan,
clock tree, routing and finishing to GDS). A partition would add views, budgets
and flat timing for no gain at this size, and with one level the sign-off's
timing is already flat.

The second stepping is a timing ECO on the routed base, with 10 ps of hold
uncertainty and a 75 ps limit on data transitions. It keeps the clock tree,
macros, pins and power grid, adds or resizes cells, moves at most 3% of the
instances, adds no flop, and keeps setup at zero or better at SS with no new
violating endpoint. The base floorplan's 52% start and the room beside the macro
pins are kept for it.

The 1,066 MHz speed grade
=========================

An SoC whose LPDDR5X runs at 8,533 MT/s clocks its memory fabric at one
eighth of that rate, 1,066.7 MHz, and the speed grade is this block for it.
The RTL, the outline (260.39 um by 130.14 um), the pins and their order, the
macros' places and the power grid are those of the base. The netlist,
placement, scan chains, clock trees and routing are its own. The floorplan
reads the outline, pins and macro places from the base's routed DEF, and the
power grid follows from the same settings.

==================  ==========================================================
Item                Speed grade
==================  ==========================================================
clk, functional     0.9375 ns
ring_clk, shift     10 ns, as in the base
uncertainty         30 ps setup, 10 ps hold (the second stepping's)
transition          75 ps on data nets, 60 ps on clock nets
port budgets        400 ps west, 450 ps classify response, 500 ps east, 40%
                    of the ring period, all outside the block as in the base
crossings, resets   bounded to one core period, 937.5 ps, with no hold check
macros' power       3.2 mW per 256x64 and 2.2 mW per other macro for the drop
utilization         at most 54% at the floorplan in the base's outline
==================  ==========================================================

Inside the block this leaves 907.5 ps from register to register, 507.5 ps on
west inputs and outputs, 457.5 ps to the classify response, 407.5 ps on east
inputs and outputs and 107.5 ps from a west input to a west output, each
62.5 ps less than at 1 GHz. The rates and latencies in cycles are those of
the base.

The macros' clock lead is derived again for the speed grade. Hold into the
macros at FF needs their 50 ps hold time and 10 ps of uncertainty. On the
base, with a 50 ps lead and 5 ps of uncertainty, the shortest paths into the
macros kept +37.7 ps of hold (estimate, typical-only macro model), so those
paths take about 43 ps from the clock edge, and a lead of about 17 ps would
just meet hold at 10 ps. Setup into the macros at SS loses about 1.6 times the
lead. The worst such path of the base kept +124.4 ps at 1 GHz, or about
+62 ps at 0.9375 ns with the same lead. The speed grade takes a lead of 40 ps
at FF, which keeps about 23 ps of hold on the shortest path and gives about
16 ps back to setup into the macros at SS. Leads within 10 ps of it count as
met: at 30 ps hold keeps about 13 ps, and at 50 ps setup keeps the base's
margin.

Spare cells and metal-only changes
==================================

The speed grade tapes out after the base and the second stepping, and a
functional fix found after its tapeout must be made in the metal and via
layers alone. Its layout therefore holds clusters of unused cells, and its
flow has a metal-only ECO stage that wires them into a patch. The base and
the second stepping have no spares, so a fix to either needs new base layers.

Clusters
--------

Every cluster holds the same cells, all LVT so that spares add no SLVT. The
kit has no mux cell, so a mux is built from an AOI22 and inverters.

==============  =====  ====================================================
Cell            Count  Why
==============  =====  ====================================================
INVx1           2      inversions, and a mux's select and output
BUFx2           1      a buffer or a delay on a short net
INVx3           1      a strong inverter for a long or heavily loaded net
BUFx4f          1      a strong buffer, where an x1 gate would pass 75 ps
NAND2x1         1      two-input logic; with inverters AND and OR
NOR2x1          1      two-input logic
AOI22x1         1      a mux (with the inverters) or an and-or term
OAI22x1         1      an or-and term
XOR2x1          1      parity and compare bits; XNOR with an inverter
SDFHx1          1      one more register, on clk or on ring_clk
TIEHIx1         1      the inputs tied high, and a constant 1 for a patch
TIELOx1         1      the inputs tied low, and a constant 0 for a patch
==============  =====  ====================================================

Logic gates take the smallest drive that the flow allows. An x1 gate at SS
reaches the 75 ps transition limit at about 5.3 to 6.2 fF, which is one
15 um route and two pins, so every cluster also holds the strong buffer and
inverter. The inputs of NAND2 and AOI22 go to the tie-high cell and all other
inputs to the tie-low cell, and every output is left open. The flop's data,
scan input and scan enable are tied low, and it is on no scan chain. A cluster
is 1.44 um2 (99 sites).

Every standard cell must lie within 15 um of a spare of each kind, measured
as Manhattan distance between cell centres. Cells are placed after the
spares, so the whole standard-cell area is covered, in bins of 1 um. The
anchors of the clusters keep inside the reach the bin itself, a cluster's
half width and half height around its anchor (1.72 um, for two rows of at
most 2.9 um) and 0.5 um for a cell that takes a site further out, so every
bin must lie within 11.78 um of an anchor. A diamond lattice covers the area
with half the points of a square grid: its rows stand 11.78 um apart, its
points 23.56 um apart along a row, and every other row is shifted by half
that, so each point covers a diamond of 11.78 um radius (about 278 um2). A
lattice point on a macro or its halo is dropped, and one near a halo moves
out to 3 um from it, because clusters at a channel's mouth crowded the routes
that leave there. Every gap between two macros side by side (the eight pin
channels, the gaps between macro backs and those between units) gets its own
column of clusters in its free middle, spaced so that the gap's width fits in
the 11.78 um. The macro interface logic sits in the pin channels, whose free
column between the two keep-out strips is only 1.7 um wide, so a column's
clusters are packed in rows of 1.5 um. Anchors are then added at the farthest
bin until every bin is covered, and lattice points that no bin needs are
dropped again.

Clusters are inserted after global placement and before repair, at the free
sites nearest their anchors (by query of rows, macros, halos, keep-out strips
and fixed cells), and fixed there, since the legalizer otherwise spread a
cluster in a crowded channel over up to 88 um. Spare gates and tie cells are
dont_touch, so that repair neither removes nor sizes them. The flop is left
free, so that the tree builder reaches its clock pin; it is clocked by clk,
or by ring_clk in the clusters within 15 um of the ring node, so that a fix
in the ring domain needs no crossing and no change of the tree. The spare
flops count as clock sinks in the skew figures. Every spare instance, tie
cell and tie net is named under ``spare_cNNN_``, with NNN the cluster.

Metal-only ECO stage
--------------------

A patch is a committed file of edits in the netlist's terms. It names the new
gates by the kind of spare they take, with the net of each pin, and the pins
of existing cells that move to another net. The stage takes for each new gate
the nearest free spare of its kind, nearest to the centre of the pins that it
joins, and moves its pins from the tie nets to the patch's nets. It adds,
removes, moves or resizes no cell, and fill stays.

Before routing, the stage estimates the load of every new or changed net at
SS and refuses the patch if a driver cannot hold it within the 75 ps
transition limit, naming the net. The patch then splits the net over a strong
spare buffer, since the stage may not resize. The stage routes only the
patch's nets, on M2 to M5. The router moves neighbouring wires and clock
trunks on its own, so every other net, clock nets included, is held as
special wiring in a scratch session read from the routed DEF, and the patch
nets' new wiring is spliced into the patched DEF. A check compares every
untouched net's wiring with the input DEF, and every shape on the layers
that a patch may not use (M1 and M6 to M9, and the cuts other than V1 to V4),
and fails on any difference. Sign-off's frozen check holds M6 to M9 and V5
to V8, since it counts a new VIA12 on a pin as a change of M1.

The stage cannot add a gate of a kind that the clusters lack, and a net
longer than the reach needs a strong spare or a split. A fix in logic that
only the scan shift uses cannot be checked by the functional equivalence that
sign-off runs, and is left to the scan simulation. Every spare flop clocked
by clk joins the patch as is; one more ring_clk register must come from a
cluster near the ring node.

Compact derivative
==================

The compact derivative is this block in a smaller outline, for an SoC
floorplan with less room for each slice. It keeps the RTL, function, clocks,
pins and pin order of the base in about 12% less area. It is the fourth
layout revision, named compact, and is released as 1.3. It tapes out after
the second stepping, so it takes that revision's 10 ps of hold uncertainty
and 75 ps limit on data transitions, and it carries spare cells from the
start, as the speed grade does. The netlist is the base's synthesis, the
constraints are the second stepping's functional and shift files, and
nothing in the RTL, the testbench or the constraints changes for it. Every setting in which its
layout differs from the base's is its own. The base, the second stepping,
the speed grade with spares and the dry run stay as released.

==================  ==========================================================
Item                Compact
==================  ==========================================================
clk, functional     1.0 ns
ring_clk, shift     10 ns, as in the base
uncertainty         30 ps setup, 10 ps hold (the second stepping's)
transition          75 ps on data nets, 60 ps on clock nets
port budgets        the base's: 400 ps west, 450 ps classify response,
                    500 ps east, 40% of the ring period
static drop         2% per rail, with the base's 3 mW per 256x64 and 2 mW per
                    other macro
outline             die area at most 30,000 um2, whole row pairs (0.54 um),
                    width over height 1.9 to 2.0
utilization         at most 60% at the floorplan
==================  ==========================================================

The rates and latencies in cycles are those of the base.

The compact departs on purpose from the requirements' 52% starting
utilization. The base and the second stepping keep it, and they stay the
revisions that the requirements accept. At the base's floorplan the cells and
taps took about 10,830 um2 and the macros 6,788 um2, about 17,620 um2 in all.
In 29,788 um2 the same netlist starts at 17,620 / 29,788 = 59.2%. To start at
52% there, the cells and taps would have to be 2,128 um2 (20%) smaller than
the base's, far more than MERGE_ENTRIES can give (see Merge entries). The
compact's ceiling of 60% at the floorplan is the project's own. It leaves
less than a point over the base's netlist, so a netlist that had grown would
be caught at the floorplan rather than in routing.

Outline
-------

The floorplan finds the outline from the area limit, the ratio and the
row-pair step. For the ratio it is given, it takes the largest whole number
of row pairs whose outline keeps within 30,000 um2. The layout starts at 2.0.

=====  =========  ===========  ==========  ==========  ===============
Ratio  Row pairs  Height (um)  Width (um)  Area (um2)  Band (um)
=====  =========  ===========  ==========  ==========  ===============
2.0    226        122.04       244.08      29,788      38.0 (base 46.1)
1.9    232        125.28       238.03      29,821      41.3
=====  =========  ===========  ==========  ==========  ===============

One more row pair at 2.0 gives 245.16 um by 122.58 um (30,052 um2). An
outline picked by hand can miss the same way: 245 um by 122.5 um is
30,012.5 um2, over the limit.

The zones take the base's fractions of the width (west ports to 8%,
classifier to 30%, tracker to 55%, merge buffer to 85%). The macros keep the
base's rows, pairs, orientations and 12 um channels, flush with the north and
south edges, and are placed by the same rules in the new outline. At 2.0 the
classifier zone is 53.7 um wide for the 45.4 um that its macros and channel
need, the tracker zone 61.0 um for 57.4 um and the merge zone 73.2 um for
49.1 um. At 1.9 the three zones are 52.4, 59.5 and 71.4 um wide. That leaves
about 92 um at 2.0, and about 86 um at 1.9, for the port zones and the gaps
between units.

The band between the macro rows
-------------------------------

The band is where the compact is tight. The region-table and tracker macros
are 42 um tall, so at 2.0 the band is 122.04 - 2 x 42 = 38.0 um in the
classifier and tracker zones, against 46.1 um in the base's released outline
(130.14 um tall). In the merge zone, whose macros are 28 um tall, it is
66.0 um. Only M2, M4 and M6 run west to east, and the macros block M1 to M4,
so over the macros only M6 does.

In 38.0 um, M4 has 38.0 / 0.048 = 792 tracks and M6 has 38.0 / 0.064 = 594.
After the M6 straps and the global router's reserve about 1,000 of them are
usable. About 720 nets pass through the band: the write-path and
store-through buses of about 340 and 335 wires, the classify probe and the
acquire and release handshakes. That leaves about 285 tracks for the band's
own logic, where the base had about 500. The core's M6 straps stop at the
macros, so M6 over the two macro rows (2 x 42 / 0.064 = 1,312 tracks, about
1,200 usable) is free, and the store-through bus is routed there through the
classifier and tracker zones.

Overflow is judged per layer in the band at global route. If the band
overflows, the first change is a ratio of 1.9, which widens it to about
41 um. At 2.0 the global router left M6 4,959 tracks over its adjusted
capacity, so the compact takes 1.9, with the grid below and a global-route
reserve of 15% (10% on M6) instead of 25%. The run record of the compact
derivative gives each run and its overflow per layer.

Pins and power grid
-------------------

The pins keep the base's sides, layers and order. They are spread over the
west and east edges, now the shorter ones at 125.28 um, by the base's rules.
The south pins take the base's places along the free stretches of the south
edge, scaled to the compact's free length, and walking the edge in the
base's order each takes its layer's nearest track beyond the pin before, so
that two pins one track apart in the base cannot swap. The pin-order check
holds the order to the base's. The west edge is still the densest. Every
fourth M4 track and every fourth M6 track give 652 + 489 = 1,141 places
there for its 811 pins.

The power grid keeps the base's M8 and M9 mesh at 10.8 um and its supply
pins on M9, and differs below it in three ways, each for the band's tracks
or the pins:

* the M6 straps stand every 10.8 um instead of 5.4 um, which gives the core
  back about 7% of its M6 tracks;
* over the macros the M5 straps stand every 2.16 um instead of 1.08 um. Each
  meets the M8 mesh through a stack of vias whose M6 pads take tracks under
  the mesh, so this halves those stacks;
* the core's M5 pairs stand centred between the west and east edges (43
  pitches of 5.4 um from 2.76 um), at least the base's 0.3 um from each edge.
  At the base's offset the last pair ended 0.07 um from the east edge, and
  the M6 straps that reach it left nine east M6 pins no way out.

Over the ten region-table and tracker macros the stacks from M5 to M8 have
three cuts a side instead of eight, so that their M6 pads take fewer of the
M6 tracks that cross those macros. The merge buffer's five register files,
which draw the most current per area, keep eight cuts and M5 straps every
1.44 um. With 2.16 um there the static drop read 2.07% on VDD at
``u_merge_buffer.u_byte_valid``, over the 2% limit; at 1.44 um it read 1.72%
(run record of the compact derivative, runs L and O).

Macros' clock lead
------------------

The lead is derived again for 1.0 GHz with 10 ps of hold uncertainty, as for
the speed grade. On the base, with a 50 ps lead and 5 ps of uncertainty, the
shortest paths into the macros kept +37.7 ps of hold (estimate,
typical-only macro model), so they take about 43 ps from the clock edge. With
the macros' 50 ps hold time and 10 ps of uncertainty, a lead of at least
about 17 ps is needed. Setup into the macros at SS loses about 1.6 times the
lead, and the base's worst such path kept +124.4 ps at 1 GHz with 50 ps.

The compact keeps a lead of 50 ps at FF. This keeps about 33 ps of hold on
the shortest path at 10 ps of uncertainty, and the base's +124 ps of setup
into the macros. Leads within 10 ps of it count as met: at 40 ps hold keeps
about 23 ps, and at 60 ps setup keeps about 108 ps.

Each macro's clock pins hang on a buffer beside them, fed over a long wire by
a driver at a tap of the register tree. In the compact's full channels the
legalizer kept every cell out of the keep-out strips along the macros' pin
edges, whose partial blockages it takes for full ones, so the strips are
taken off once the cells are placed and the pin-side buffers stand in them.
The root is a BUFx24, the pin-side buffer keeps 45 ps of slew at the pins at
the placement estimate (the routes added about 14 ps), and the tapped tree
net 50 ps. Taps of the tree come in steps of about 25 ps, so each branch is
tried with three sizes of driver and with none, one or two BUFx2 in front of
it, and the macros that drift once all branches hang are retuned in up to
three rounds.

Spares and utilization
----------------------

The spares are the speed grade's (see Spare cells and metal-only changes):
the same clusters, every standard cell within 15 um of a spare of each kind
(Manhattan), and spare flops on clk, except in the clusters within 15 um of
the ring node, whose flops are on ring_clk. No metal-only dry run is made on
the compact in this release.

Utilization here is the cell area and the macros over the die, which gives
59.9% for the routed base. The compact starts at about 59% at the floorplan
and grows through repair, hold buffers and spares. The base's 13,529 um2 of
cells, about 175 um2 of spares and 285 to 356 um2 more of hold buffers for
10 ps give (13,529 + 175 + 285 + 6,788) / 29,788 = 69.7%. With the speed
grade's 14,975 um2 it would be 73.1%, so we expect 70 to 73% routed. Little
of this can be taken back in cells: all 2,019 clock buffers of the base are
about 295 um2, and going back to the base's 5,065 hold buffers saves at most
356 um2. The area is recovered in the die.

Protocol models
===============

Two Murphi models check the protocol before the RTL is written, at the smallest
size at which requests collide. The message model holds acquire, release, line
and page commands and their answers, writebacks, store-throughs, B responses,
reclassification, eviction and parity removal, and treats a message that a state
does not expect as an error. The pipeline model follows the tracker banks (the
walker sharing every other cycle, read-modify-write with forwarding, fill
installs, MARK and INVAL) and the merge buffer's close, merge and drain, cycle
by cycle, with only the stalls and bypasses stated above. Both check ownership,
data, order and deadlock.

They settle these questions.

==  ==========================================================  ==============
#   Question                                                    Model
==  ==========================================================  ==============
1   a walker read and an update of the same tracker row in      pipeline
    flight together, with the bank shared every other cycle
2   a fill install, a MARK from a page command and an INVAL of  pipeline and
    the same way                                                message
3   a release, an eviction during the walk, an answering        message
    writeback and its answer
4   a store-through and a writeback of one line, in both        pipeline and
    orders, against a drain closing the entry                   message
5   a classify request while its page's change is in progress,  message
    and an eviction chosen while the evicted page has writes
    in flight
==  ==========================================================  ==============

Their findings, what their writer had to decide, and what each model leaves out
are recorded in this section as the models are run. Each counterexample becomes
a testbench case and a row of the design review.
