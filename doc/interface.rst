====================
Punata-RCA interface
====================

Punata-RCA is the coherence agent of one accelerator L2 slice. Its west side
faces the slice's L2, which sends writebacks, store-throughs, classify requests,
line-state updates and acquire and release requests, and which carries out the
agent's commands. Its east side faces the coherent fabric, which takes the
agent's ACE5-Lite writes and sends reclassification messages. A register ring
node on its own clock gives access to configuration, counters and error logs.

This document states what can be seen at the ports and registers, fully
enough to verify the block from. The specification describes how the block
does it.

Conventions
===========

Every port but the ring and the scan ports is on ``clk``. The fabric clock is
the LPDDR5X rate of 8,000 MT/s divided by eight, which is ``clk`` itself, so the
east ports need no crossing. The ring ports are on ``ring_clk``, which is
asynchronous to ``clk``.

A transfer on a valid/ready interface happens on a rising ``clk`` edge at which
valid and ready are both high. Once valid is raised it stays high, with a stable
payload, until the transfer. Ready may depend on valid, and either side may hold
its signal low for any number of cycles. When this document numbers cycles, the
edge of the transfer that starts the count is edge 0, and an output is "seen at
edge n" when the partner samples it high at edge n.

Addresses are byte addresses of 44 bits. The fields below are used throughout.

============  ===========  ============================================
Field         Bits         Use
============  ===========  ============================================
line          addr[43:6]   64-byte line, the unit of same-line order
half          addr[5]      which 32-byte beat of the line
page          addr[43:12]  4 KiB page, the unit of classification
region set    addr[20:12]  set of the region table (page[8:0])
L2 set        addr[16:6]   set of the L2 and of the tracker
============  ===========  ============================================

A line travels as one or two 256-bit beats. In a two-beat transfer the first
beat is the lower half (addr[5] = 0) and the second the upper half, and
``*_last`` is high on the second. A one-beat transfer carries either half, with
``*_last`` high. Address bits 4 to 0 are zero. Strobes may be partial on both
west streams, and a beat may have no strobe set.

Classes are encoded as follows on ``l2_cls_rsp_class`` and ``rcl_msg_class``.

=====  =================  =====================================
Code   Class              Meaning for the L2
=====  =================  =====================================
0      private            this slice alone uses the page
1      shared read-only   others read it, nobody else writes it
2      shared-written     others write it
3      reserved           treated as shared-written on input, never sent
=====  =================  =====================================

Ports
=====

The tables give the direction as seen from the agent.

Clocks, resets and test
-----------------------

==============  =====  ===  ==================================================
Port            Width  Dir  Meaning
==============  =====  ===  ==================================================
clk             1      in   core and fabric clock, 1.0 GHz
rst_n           1      in   core reset, active low, asynchronous at the pin
ring_clk        1      in   ring clock, 100 MHz, asynchronous to clk
ring_rst_n      1      in   ring reset, active low, asynchronous at the pin
scan_en         1      in   scan shift enable, 0 in functional mode
test_mode       1      in   scan test mode, 0 in functional mode. Bypasses the
                            reset synchronizers
scan_in         16     in   scan chain inputs
scan_out        16     out  scan chain outputs. Zero in the RTL, the chains are
                            stitched in the layout
==============  =====  ===  ==================================================

Write path (writebacks)
-----------------------

================  =====  ===  ================================================
Port              Width  Dir  Meaning
================  =====  ===  ================================================
l2_wr_valid       1      in   a writeback beat is offered
l2_wr_ready       1      out  the agent takes the beat
l2_wr_addr        44     in   byte address of the beat
l2_wr_data        256    in   beat data, byte i in bits 8i+7 to 8i
l2_wr_strb        32     in   byte strobes
l2_wr_last        1      in   last beat of the line transfer
l2_wr_answer      1      in   this writeback answers a line command. Same on
                              both beats
l2_wr_way         4      in   the line's way in the L2. Same on both beats
================  =====  ===  ================================================

Store-through
-------------

================  =====  ===  ================================================
Port              Width  Dir  Meaning
================  =====  ===  ================================================
l2_st_valid       1      in   a store-through beat is offered
l2_st_ready       1      out  the agent takes the beat
l2_st_addr        44     in   byte address of the beat
l2_st_data        256    in   beat data
l2_st_strb        32     in   byte strobes, the bytes stored
l2_st_last        1      in   last beat of the transfer
================  =====  ===  ================================================

Classify
--------

==================  =====  ===  ==============================================
Port                Width  Dir  Meaning
==================  =====  ===  ==============================================
l2_cls_req_valid    1      in   a classify request is offered
l2_cls_req_ready    1      out  the agent takes the request
l2_cls_req_addr     38     in   line address, addr[43:6]
l2_cls_req_id       4      in   tag, returned with the response
l2_cls_req_fill     1      in   the L2 will fill this line into
                                ``l2_cls_req_way``
l2_cls_req_way      4      in   way of the fill
l2_cls_rsp_valid    1      out  a response is sent. There is no ready
l2_cls_rsp_id       4      out  tag of the request answered
l2_cls_rsp_class    2      out  class of the line's page
==================  =====  ===  ==============================================

Line state
----------

==================  =====  ===  ==============================================
Port                Width  Dir  Meaning
==================  =====  ===  ==============================================
l2_ls_valid         1      in   a line-state update is offered
l2_ls_ready         1      out  the agent takes the update
l2_ls_set           11     in   L2 set
l2_ls_way           4      in   way
l2_ls_op            2      in   0 DIRTY, 1 CLEAN, 2 INVAL, 3 MARK
l2_ls_sw            1      in   the new shared-written bit, used by MARK
l2_ls_answer        1      in   this update answers a command
l2_ls_page_answer   1      in   this update is the final answer to a page or
                                region-set command. Only with
                                ``l2_ls_answer``
==================  =====  ===  ==============================================

Commands
--------

==============  =====  ===  ==================================================
Port            Width  Dir  Meaning
==============  =====  ===  ==================================================
l2_cmd_valid    1      out  a command is offered
l2_cmd_ready    1      in   the L2 takes the command
l2_cmd_op       2      out  0 DOWNGRADE, 1 INVALIDATE, 2 PAGE, 3 REGION_SET
l2_cmd_set      11     out  L2 set of a line command, else zero
l2_cmd_way      4      out  way of a line command, else zero
l2_cmd_page     32     out  page of PAGE, or region set in bits 8 to 0 of
                            REGION_SET, else zero
l2_cmd_sw       1      out  new shared-written bit of PAGE and REGION_SET,
                            else zero
==============  =====  ===  ==================================================

Acquire and release
-------------------

==============  =====  ===  ==================================================
Port            Width  Dir  Meaning
==============  =====  ===  ==================================================
l2_acq_valid    1      in   the L2 requests an acquire
l2_acq_ready    1      out  the agent takes the acquire
l2_acq_done     1      out  one-cycle pulse, the acquire is complete
l2_rel_valid    1      in   the L2 requests a release
l2_rel_ready    1      out  the agent takes the release
l2_rel_done     1      out  one-cycle pulse, the release is complete
==============  =====  ===  ==================================================

ACE5-Lite write
---------------

==============  =====  ===  ==================================================
Port            Width  Dir  Meaning
==============  =====  ===  ==================================================
ace_awvalid     1      out  write address valid
ace_awready     1      in   write address ready
ace_awid        6      out  write ID, unique among outstanding writes
ace_awaddr      44     out  address of the first beat
ace_awlen       8      out  0 for one beat, 1 for two beats
ace_awdomain    2      out  00 non-shareable, 01 inner shareable
ace_wvalid      1      out  write data valid
ace_wready      1      in   write data ready
ace_wdata       256    out  write data
ace_wstrb       32     out  write strobes
ace_wlast       1      out  last beat of the write
ace_bvalid      1      in   write response valid
ace_bready      1      out  write response ready
ace_bid         6      in   ID of the write answered
ace_bresp       2      in   write response
==============  =====  ===  ==================================================

Reclassification
----------------

==============  =====  ===  ==================================================
Port            Width  Dir  Meaning
==============  =====  ===  ==================================================
rcl_msg_valid   1      in   a reclassification message is offered
rcl_msg_ready   1      out  the agent takes the message
rcl_msg_page    32     in   page, addr[43:12]
rcl_msg_class   2      in   new class of the page
rcl_ack_valid   1      out  the change has taken effect
rcl_ack_ready   1      in   the fabric takes the acknowledgement
rcl_ack_page    32     out  page of the message acknowledged
==============  =====  ===  ==================================================

Register ring
-------------

Every ring port is on ``ring_clk``. ``ring_out_*`` has the same fields as
``ring_in_*``.

===============  =====  ===  =================================================
Port             Width  Dir  Meaning
===============  =====  ===  =================================================
ring_in_valid    1      in   the slot holds a packet
ring_in_resp     1      in   0 request, 1 response
ring_in_write    1      in   1 write, 0 read
ring_in_err      1      in   error, meaningful in responses
ring_in_hop      4      in   hops left before the addressed node
ring_in_addr     8      in   register word address
ring_in_data     32     in   write data, or read data in a response
ring_out_*       48     out  the same fields toward the next node
===============  =====  ===  =================================================

Writebacks
==========

A writeback carries a line, or half of one, from the L2 to memory. The agent
looks up the page's class on the first beat and sends the line east as one
ACE5-Lite write of the same shape, with the same data and strobes. The domain is
inner shareable for a shared-written page, for a page missing from the region
table and whenever ``cfg_force_shared`` is set, and non-shareable for a private
or shared read-only page. The agent never merges a writeback with another write.

A writeback with ``l2_wr_answer`` set answers a line command (see Commands). No
writeback changes the tracker by itself.

Store-throughs
==============

A store-through carries stored bytes of a line of a shared-written page. The
agent merges store-throughs of one line in its merge buffer and sends each
merged line east as one write, inner shareable, with one beat for each half that
a merged store carried and strobes that mark exactly the bytes stored, so a half
carried with no byte stored goes as a beat with no strobe set. Where two
merged stores wrote the same byte, the later one's value is sent. Whether two
store-throughs of one line are merged into one write or sent as two is free,
and the testbench must accept both. A store-through is never merged with a
writeback, nor into an entry that a later writeback or classify request of its
line has closed (see One line).

Store-throughs are held in the merge buffer until a release, a writeback or
classify request of the same line, a reclassification of their page, or lack
of room sends them east. Nothing else bounds the time a stored byte spends in
the buffer, and a test that checks memory must release first.

Classify
========

A classify request asks for the class of a line's page. The answer is the class
in the region table, or shared-written when the page is missing from the table
or ``cfg_force_shared`` is set. Responses return in request order, each with the
id of its request. Uncontended, the response is seen at edge 5 or earlier,
counting the edge that accepted the request as edge 0.

A response is held, and the later responses wait behind it, while

* a write to the same line that the agent accepted at or before the edge that
  accepted the request lacks its B response, or
* the request's page (or its region set, after a parity error) is being
  reclassified (see One page during a change).

Whether a response also waits for a write of its line accepted after the
request is free. While a response is held by a write of its line,
store-throughs of the line that keep one of its writes in flight can hold it,
and the responses behind it, until they stop. The L2 issues its fill
read only after the response, so a write that the fill must see has to be sent
before the request.

With ``l2_cls_req_fill`` set, the agent also installs the filled way in its
tracker. The way ``l2_cls_req_way`` of set addr[16:6] gets dirty 0, and
shared-written set when the class sent in the response is shared-written. The
install takes effect at the edge at which the response is seen.

Line-state updates
==================

The L2 reports each change of a line's state outside a fill, so that the
agent's tracker holds, for each of the 2,048 sets and 16 ways, whether the line
is dirty and whether it is shared-written. An update takes effect at the edge
that accepts it.

========  ========  =====================================================
Op        Code      Effect on the way's tracker bits
========  ========  =====================================================
DIRTY     0         dirty set, shared-written unchanged
CLEAN     1         dirty cleared, shared-written unchanged
INVAL     2         both cleared
MARK      3         dirty cleared, shared-written set to ``l2_ls_sw``
========  ========  =====================================================

An update with ``l2_ls_answer`` set and ``l2_ls_page_answer`` clear answers a
line command and is applied as the table says. An update with
``l2_ls_page_answer`` set is the final answer to a PAGE or REGION_SET command,
and changes no tracker bit. Its set, way, op and sw are ignored.

Commands and answers
====================

The agent sends four commands to the L2.

==========  ==============================================================
Command     What the L2 does
==========  ==============================================================
DOWNGRADE   writes the line back if it is dirty and keeps it, clean
INVALIDATE  writes the line back if it is dirty, then drops it
PAGE        for each line of the page, resident or with a fill in flight,
            writes back dirty data. With ``l2_cmd_sw`` set it keeps the
            line and reports it with MARK and sw 1. With ``l2_cmd_sw``
            clear it drops the line, discards fills in flight (refetching
            them through new classify requests) and reports each with INVAL
REGION_SET  the same as PAGE for each page whose page[8:0] equals
            ``l2_cmd_page[8:0]``. Sent with ``l2_cmd_sw`` set
==========  ==============================================================

The L2 answers each command exactly once.

* A line command (DOWNGRADE or INVALIDATE) for a dirty line is answered by the
  line's writeback with ``l2_wr_answer`` set and ``l2_wr_way`` equal to the
  command's way. After that writeback has been accepted, the L2 reports the
  line's new state as an ordinary update (CLEAN after DOWNGRADE, INVAL after
  INVALIDATE, with ``l2_ls_answer`` clear).
* A line command for a line that is not dirty is answered by a line-state update
  with ``l2_ls_answer`` set and ``l2_ls_page_answer`` clear, CLEAN for DOWNGRADE
  and INVAL for INVALIDATE. It is applied to the tracker.
* A PAGE or REGION_SET command is answered by one update with ``l2_ls_answer``
  and ``l2_ls_page_answer`` set, sent after the command's writebacks and
  reports. Its writebacks carry ``l2_wr_answer`` clear, and its reports are
  ordinary updates.

At most one PAGE or REGION_SET command is unanswered at any time. Line commands
come from acquires and releases and may be unanswered in any number together
with it. The agent sends at most one command for a given set and way in one
acquire or release. Commands leave in an order that is free.

Acquire and release
===================

Acquires and releases run one at a time. ``l2_acq_ready`` and ``l2_rel_ready``
are high whenever the agent is out of reset and clearing and no acquire or
release runs, except that ``l2_acq_ready`` is low in a cycle in which
``l2_rel_valid`` is high. A release offered together with an acquire is
taken first. Both readies are low from the edge that takes an acquire or release
through the cycle of its done pulse.

A walk reads the tracker's rows in each bank in ascending order, from row 0
(sets 0 to 7) to row 255 (sets 2,040 to 2,047). Every update and fill install
that took effect before the edge that accepted the acquire or release is seen
by the walk. Whether the walk sees one that takes effect later is free.

**Release.** The walk sends DOWNGRADE for every way that is dirty and
shared-written when the walk reads its row. The release closes the write-through
epoch. Every store-through accepted before the edge that accepted the release is
sent east and waited for, and later ones are not (for one accepted at that same
edge this is free). All writebacks accepted before the walk has ended and all
commands are answered count toward the release, including those accepted before
the release. ``l2_rel_done`` is pulsed when the walk has ended, every command is
answered, and each counted store-through and writeback has its B response.

The testbench can check the following. When ``l2_rel_done`` is seen, each
store-through accepted before the release's edge has its B response, and so does
each writeback accepted before the later of the last command answer's edge and
the 256th edge after the release's edge. A writeback accepted after that point
may or may not have been waited for. Every way that was dirty and shared-written
at the release's edge, and that no update or install touched afterwards, has
received DOWNGRADE. No way that stayed clean or not shared-written from the
release's edge to ``l2_rel_done`` has received one.

**Acquire.** The walk sends INVALIDATE for each way that is shared-written when
the walk reads its row. ``l2_acq_done`` is pulsed when the walk has ended, all
commands are answered, and each writeback with ``l2_wr_answer`` set that was
accepted during the acquire has its B response. The checks on the release's
commands apply to the acquire's, with shared-written in place of dirty and
shared-written.

Without competing updates and with ``l2_cmd_ready`` high, a walk takes 256
cycles when it finds no more than one command a cycle to send. Each command
beyond that rate can add a cycle. Under any load of updates and fill installs it
takes at most 512 cycles, plus the cycles in which a command waits for
``l2_cmd_ready`` or for the command queue.

Rules for the L2
================

The agent is correct only if the L2 obeys these rules. The testbench's L2 model
obeys them, and a test that breaks one is not a valid test.

1. The L2 reports DIRTY, CLEAN and INVAL for each change of a line's state
   outside a fill, and MARK only while it carries out a page or region-set
   command, for a line that is clean at that moment.
2. The L2 issues a fill read only after the classify response for it.
3. The L2 sends INVAL, CLEAN, a replacing fill request (a classify request with
   fill for that way) or a command's answer for a way only after that way's
   pending writeback has been accepted. An INVAL for a replaced line, if sent,
   is accepted before the fill request for its way.
4. Between a fill request and its response, the L2 sends no update for that way
   other than a MARK or INVAL that a page or region-set command calls for.
5. The L2 sends the final answer to PAGE or REGION_SET only after each
   writeback of a line of that page (or region set) that it has started,
   evictions included, and each store-through to that page that it has sent,
   has been accepted.
6. An INVALIDATE of a way whose fill is in flight is answered only after the
   fill's data has arrived and been dropped, with INVAL and ``l2_ls_answer``
   set. A DOWNGRADE of such a way is answered with CLEAN once the fill has
   arrived.
7. The L2 raises ``l2_rel_valid`` only after each store-through and line-state
   update sent before it has been accepted.
8. The L2 answers each command as Commands and answers says, exactly once, and
   writebacks caused by PAGE or REGION_SET carry ``l2_wr_answer`` clear.
9. The L2 accepts each command within a bounded time, whatever the agent's
   readies, and never needs a transfer on another port to do so.
10. The L2 takes each classify response in the cycle it is sent.
11. While ``rst_n`` is low the L2 and the fabric hold their valids low.
12. The L2 sends a classify request for a line only after each writeback and
    store-through of that line that it has sent has been accepted, whatever
    way it held the line in.
13. The L2 sends a writeback of a line only after each store-through of that
    line sent before it has been accepted.
14. The L2 sends a store-through of a line only after each writeback of that
    line that it started before it has been accepted. The agent writes a line's
    transfers in the order it accepts them, so a store-through taken ahead of
    an older writeback would leave the writeback's older bytes in memory.

The fabric must take each acknowledgement (``rcl_ack_ready``) and each write
within a bounded time, and return each B response once, with the ID of an
outstanding write.

ACE5-Lite use
=============

The agent issues only writes. Each write is one transfer of a line or half line.

================  ===================================================
Field             Value
================  ===================================================
ace_awid          a free ID. No two outstanding writes share one
ace_awaddr        line address, with bit 5 set for a one-beat write of
                  the upper half, bits 4 to 0 zero
ace_awlen         0 or 1
ace_awdomain      01 inner shareable for shared-written or missing
                  pages, for all store-throughs and under
                  ``cfg_force_shared``. 00 non-shareable for private and
                  shared read-only pages
ace_wstrb         the bytes to write. A beat may have no strobe set
================  ===================================================

The integrator ties the fields that the agent does not drive. AWSIZE is 32
bytes (101), AWBURST is INCR (01) and AWSNOOP is 0000, which the fabric reads as
WriteNoSnoop in the non-shareable domain and as WriteUniquePtl in the inner
shareable one. AWCACHE and AWPROT take the SoC's values for normal memory, and
the optional AXI5 and ACE5-Lite fields (lock, QoS, region, user, atomics,
stash, trace) are tied to their defaults.

AW and the first W beat of a write may be offered in the same cycle, and W beats
follow the AW order with no interleaving. ``ace_bready`` is high whenever the
agent is out of reset. B responses are not back-pressured. The fabric may
return B responses in any order. A ``bresp`` other than OKAY (00) is counted in
BRESP_LOG, and the write counts as complete.

Every write to one line waits for the B response of the previous write to that
line before its AW is offered. At most one write per line is outstanding on
the fabric.

Reclassification
================

The fabric sends a message (page, class) to change a page's class. The agent
takes one message at a time. ``rcl_msg_ready`` is low from the edge that takes a
message until its acknowledgement has been taken, and while a parity removal
runs. It is high again at the second edge after the edge that takes the
acknowledgement, unless a removal runs. A message with class 3 is treated as
shared-written.

A change of page P to class c runs these steps.

1. If P is not in the region table and all four ways of its region set are
   valid, the set's oldest page E is removed first. The agent sends PAGE for E
   with ``l2_cmd_sw`` set, waits as in steps 3 and 4, and removes E from the
   table. A page is installed in the lowest invalid way if there is one,
   otherwise in the way of the oldest page. Age is the order of installation,
   and a change of class keeps the page's age.
2. The agent sends PAGE for P with ``l2_cmd_sw`` set when c is shared-written,
   and clear otherwise.
3. It waits for the command's final answer. Call the edge that accepts it f.
4. It waits for the B response of each write to a line of P accepted at or
   before edge f, writebacks and store-throughs alike.
5. It writes the table and sends ``rcl_ack`` with page P.

All steps are taken for each change, including one that leaves the class as it
was. Writebacks are never held by a change. The removal after a parity error
runs the same steps with REGION_SET and no acknowledgement (see Parity errors).

Parity errors
=============

Each region-table entry holds a parity bit, and each lookup checks the four
ways of its set. A way with bad parity is treated as missing for that lookup,
its set is logged in PARITY_LOG, and a removal of the set runs. It sends
REGION_SET with ``l2_cmd_sw`` set, waits as in steps 3 and 4 for all pages of
the set, and invalidates the bad entry. Pages in the set's other ways keep their
entries. Only one removal is pending at a time. An error found while one is
pending is logged and counted, and an error of another set is removed when a
later lookup finds it again. A parity error can only be provoked in simulation,
through the memory model of the region table.

Register ring
=============

The ring carries one packet slot per ``ring_clk`` cycle. The node samples
``ring_in_*`` at each ``ring_clk`` edge and drives ``ring_out_*`` from a
register. A packet takes one cycle through the node. With
``ring_out_valid`` low the other fields carry no meaning.

* A response (``ring_in_resp`` = 1) is forwarded unchanged.
* A request with ``ring_in_hop`` other than zero is forwarded with the hop count
  decreased by one.
* A request with ``ring_in_hop`` = 0 is for this node and is consumed. Its slot
  leaves empty, or carries a response that waits for a slot.

The node answers each request that it consumes exactly once, with a response
packet (resp 1, hop 0, addr and write as in the request, err, and data). The
data is the register's value for a read and the written value for a write. An
error response (err 1) carries the request's data unchanged. A response leaves
in the next free slot (see A busy ring node).

Every access goes to the core's registers, across the clock boundary, unless
the node sees the core in reset or clearing its memories (see Resets). Then the
node refuses it at once, in its own slot, with err 1. The core refuses, with err
1, an access to an address that is not in the map and a write to a read-only
register. A refused access changes nothing.

The node is busy from the edge that consumes an access that it sends to the core
until the access's response is ready to leave. A request consumed while the node
is busy is answered at once, in its own slot, with err 1, and changes nothing.
So a request in the slot right after one that the node sent to the core always
gets err 1. With the core up and the ring otherwise empty, the response is
loaded into ``ring_out`` no later than the fifth ``ring_clk`` edge after the
edge that consumed the request, except for a request that takes the slot of a
waiting response.

Register map
------------

Addresses are word addresses on ``ring_in_addr``. Every register resets with
``rst_n`` to the value shown.

=======  ===============  ======  ==========  ================================
Address  Name             Access  Reset       Contents
=======  ===============  ======  ==========  ================================
0x00     ID               RO      0x00010000  version 1.0
0x01     CONTROL          RW      0           bit 0 ``cfg_force_shared``,
                                              other bits read 0
0x02     STATUS           RO      0           bit 0 memories being cleared,
                                              bit 1 acquire or release running,
                                              bit 2 reclassification or parity
                                              removal running
0x04     CLASSIFY_COUNT   RO      0           classify responses sent
0x05     WRITEBACK_COUNT  RO      0           writeback line transfers
                                              accepted
0x06     STORE_COUNT      RO      0           store-through line transfers
                                              accepted
0x07     DRAIN_COUNT      RO      0           merge-buffer writes sent (AW)
0x08     ACQUIRE_COUNT    RO      0           acquires completed
0x09     RELEASE_COUNT    RO      0           releases completed
0x0A     RECLASS_COUNT    RO      0           messages acknowledged
0x10     PARITY_LOG       RW      0           bits 8 to 0 set of the last parity
                                              error, bits 23 to 16 error count
                                              (saturates at 255), bit 31 valid.
                                              A write clears it
0x11     BRESP_LOG        RW      0           bits 7 to 0 count of B responses
                                              other than OKAY (saturates at
                                              255), bits 9 and 8 the last such
                                              bresp. A write clears it
=======  ===============  ======  ==========  ================================

The counters are 32 bits wide and wrap. A transfer counts at the edge of its
last beat. A read returns the value at some edge between the request and the
response. A counter read during traffic can be checked only against a range.
STATUS bit 0 is kept for completeness, since an access during clearing is
refused and a read that succeeds therefore sees it clear.

``cfg_force_shared`` acts on classify requests and writeback lookups from the
edge after it is written. Lines that the L2 already holds keep their tracker
bits.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and pass through a
two-flop synchronizer in their own domain, so assertion and release both act
two clock edges late. The clocks must run during reset, and each reset must stay
low for at least three cycles of its own clock. ``ring_clk`` may stop while
``ring_rst_n`` is high. An access in the node is then answered once the clock
runs again. Counting the first edge of a domain's clock that samples the reset
pin at its new level as edge 1, the domain's logic is in reset from edge 3
after assertion, and leaves it at edge 3 after release. With ``test_mode`` high
the synchronizers are bypassed, and the logic enters and leaves reset as soon
as its flops sample the pin, up to two edges sooner.

**Core reset alone** (``rst_n``). Every flop of the clk domain takes its reset
value, and all work in flight is dropped. The L2 and the fabric share ``rst_n``
and drop their own side's work with it. No transfer, answer or B response
crosses a core reset. From edge 3 after assertion, all valid and ready
outputs of the clk ports is low. After release the agent clears the region table
and the tracker, one row of each macro per cycle, in 256 cycles. The readies
stay low until the clearing has ended, and then ``l2_wr_ready``,
``l2_st_ready``, ``l2_cls_req_ready``, ``l2_ls_ready``, ``l2_acq_ready``,
``l2_rel_ready``, ``ace_bready`` and ``rcl_msg_ready`` rise together, no later
than edge 270 after release. ``l2_cmd_valid``, ``l2_cls_rsp_valid``, the done
pulses, ``ace_awvalid``, ``ace_wvalid`` and ``rcl_ack_valid`` stay low until
there is work. The ring node keeps running. Its accesses to registers are
refused with err 1 while the core is in reset or clearing, and an access that
the core has not finished when it resets is answered with err 1. One that the
core finished just before the reset is answered normally or with err 1, and the
answer can leave after the reset. No access takes effect after it.

**Ring reset alone** (``ring_rst_n``). The ring node alone is reset. From edge 3
after assertion ``ring_out_valid`` is low, and packets arriving on ``ring_in``
are lost, requests that pass by included. A request that the node consumed and
had not answered is never answered. If it had reached the core, the core
completes it (a write may take effect) and its response is dropped. The core is
not left waiting. The clk domain keeps running, and the registers keep
their values.

**The first cycle after a reset.** An access in the first cycle after a reset
ends is handled as follows.

* Core ports. A valid raised in the cycle after release, or at any time during
  the clearing, waits with ready low and is taken at the first edge at which the
  readies are high. It is then handled like any other transfer.
* Ring after a ring reset. A request sampled at edge 3 after ``ring_rst_n``
  rises, the node's first working edge, is consumed and answered normally.
* Ring after a core reset. The node learns that the core is up through a
  synchronizer. A request consumed before the readies rise is refused with err
  1. One consumed in the next three ``ring_clk`` cycles is either refused or
  served, and one consumed later is served.

Where requests meet
===================

This section gives, for each place where requests can meet on one address or
resource, the outcome, or states that the order is free.

One line
--------

Writes to one line leave east in the order in which the agent accepted them,
and each one's AW waits for the previous one's B response. The order is defined
as follows.

* Each writeback and each store-through takes its place at the edge that
  accepted its first beat. The two beats of one store-through can leave in two
  writes when its merge entry closes between them, and both keep that place.
* A store-through and a writeback of one line accepted at the same edge are
  placed store-through first.
* Store-throughs merged into one write were accepted with no writeback of their
  line between them, so the merged write has a single place in the order. A
  writeback of the line closes the merge, and a store-through accepted after it
  starts a new write.
* Two store-throughs of one line accepted at the same edge cannot occur, as they
  share one port.

The testbench checks this as a memory image. Applying the writes that the
fabric receives, in AW order, with their strobes, gives the same bytes as
applying the accepted writeback and store-through in acceptance order, with the
store-through placed before a writeback accepted at the same edge. A drain that
closes an entry in the same cycle in which a store-through of that line arrives
either carries the store or leaves it to a later write of the line. The store is
never lost.

A classify fill meets the writes of its line as Classify says.

One tracker way and row
-----------------------

Updates and fill installs of one way take effect in the order of their edges
(an update at its acceptance, a fill install when its response is seen). An
update accepted at the same edge as a fill install's response takes effect after
the install. Updates of different ways of one set never disturb each other,
however close together they arrive, and none is lost.

* A walk's read of a row against an update of that row. The walk sees each
  update that took effect before the acquire or release was accepted. For a
  later update, whether the walk sees it is free, and the update still takes
  effect.
* A fill install against MARK against INVAL of one way. They take effect in the
  order above. Rules 3 and 4 for the L2 keep the order from mattering, since a
  MARK or INVAL that a page command sends for a way with a fill in flight agrees
  with the fill's install, which carries the page's new class.

One page during a change
------------------------

While page P changes class (or a region set is removed after a parity error),
the page's requests meet the change as follows.

* Classify. Every response for P seen after the edge that hands over the page
  command for P carries the class that P has after the change (for an evicted
  page, and for the page lost to a parity error, shared-written). Responses seen
  earlier may carry the old class, since the page command covers the lines they
  fill. Responses for P are held until the table is written, and the responses
  behind them wait.
* Writebacks of P are taken as usual. One accepted from the edge that takes the
  message until the acknowledgement is taken carries the old class's domain,
  the new class's domain or inner shareable, which is free. Outside that time
  the domain follows the table.
* Store-throughs of P are taken as usual. Those accepted at or before edge f
  are drained and waited for before the acknowledgement. Later ones are not
  waited for, and stores to P cannot hold the change up.
* At ``rcl_ack_valid`` each write of P accepted at or before edge f has its B
  response.
* An acquire or release may run during a change. Their line commands and the
  page command are answered independently, as Commands and answers says.
* A classify request for a page whose change is waiting to start (a message not
  yet taken) is answered with the current class.

A busy ring node
----------------

A request for this node that arrives while it is busy gets err 1 in its own slot
and changes nothing (see Register ring). A request for another node is forwarded
whatever this node is doing. A response that waits for a slot leaves in the
first empty slot or in the slot of a request for this node. In the second case
that request is taken as the next access, and it is not refused as busy. While
the node sees the core in reset or clearing, it refuses each request for it in
its own slot, so a waiting response leaves only in an empty slot.

Shared resources
----------------

* Region table. A classify request and a writeback lookup that wait together
  take the table in turn, and neither starves. A table write, for a change or a
  removal, takes the table for five cycles.
* Tracker bank. During a walk the walker takes every other cycle of each bank
  when updates wait, and all cycles when none wait. Updates and fill installs
  queue per bank and push back on ``l2_ls_ready`` and ``l2_cls_req_ready``
  when the queue is full.
* East channels. Writebacks and merge-buffer writes share AW and W. Between
  writes of different lines the order is free.
* Command queue. Walk commands and page commands share it, in an order that is
  free.
* Outstanding writes. When all 64 IDs are in use, new writebacks and merge
  closes wait for a B response to free one, and the west readies fall as the
  buffers in front fill.

Rates and the fabric B latency
==============================

The B latency of a write is the number of ``clk`` cycles from the edge of its
last W beat to the edge of its B response. **The stated rates hold for a B
latency of at most 50 cycles.**

The figure comes from the 64 outstanding writes (6-bit IDs). An ID is held from
the write's acceptance (a writeback's first beat, or a merge entry's close)
until its B response. Uncontended, a writeback's AW and first W beat leave at
edge 6, its last W beat at edge 7, and the ID can be taken again one cycle
after the B response, so an ID is held for the B latency plus 8 cycles. A merge
entry's write needs fewer. A new write is accepted only while six IDs are free,
because the free count is registered and up to six grants can be in flight, so
a stream holds at most 58 IDs. The fastest stream of writes that the agent
claims is one per cycle, which one-beat lines give, so 58 IDs cover 58 cycles
and the B latency may be 50. Two-beat writes come at most one every two cycles
and would allow 108.

With that latency the agent sustains one west beat per cycle across both
streams, drains one merged line every two cycles (one per cycle for one-beat
lines) and walks in 256 cycles, provided that

* the fabric holds ``ace_awready`` and ``ace_wready`` high,
* writeback lines and classify requests together need at most one table read a
  cycle (a writeback needs one, on its first beat),
* no change, removal or eviction writes the table,
* no write waits for an older write of its line and no classify response waits,
* updates and fill installs to any one tracker bank come at most once every two
  cycles, and
* the L2 takes commands at once.

Measured figures
================

The testbench run ``test=workload`` prints five FIGURE lines. It measures them
in separate phases after 24 pages, eight of each class, have been installed
through reclassification messages. Latencies are counted in edges, with the edge
that accepted the request as edge 0.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Figure
     - Limit
     - How it is measured
   * - classify_latency_cycles
     - at most 5
     - 16 classify requests, with and without fill, hits and misses, one at
       a time with the agent otherwise idle, each to a line with no write in
       flight and to a page that is not being changed. For each request, the
       edge at which its ``l2_cls_rsp_valid`` is seen. The figure is the
       largest.
   * - writeback_latency_cycles
     - at most 6
     - 16 two-beat writebacks, one at a time with the agent otherwise idle,
       each to a line with no older write in flight, with ``ace_awready``
       high. For each, the edge of its AW transfer, counted from the edge of
       its first beat. The figure is the largest.
   * - west_beats_per_kcycle
     - at least 1000
     - Both west streams offered without a gap, as described below. The beats
       accepted on ``l2_wr`` and ``l2_st`` together in a window of 8,000
       edges that starts 1,000 edges into the phase, times 1,000, divided by
       8,000 and rounded down.
   * - drain_lines_per_kcycle
     - at least 500
     - Store-throughs alone, two-beat transfers with full strobes, each to a
       new line of a shared-written page, offered without a gap. The AW
       transfers in a window of 4,000 edges that starts 1,000 edges into the
       phase, times 1,000, divided by 4,000 and rounded down.
   * - walk_cycles
     - at most 256
     - A release with exactly two dirty shared-written ways in the tracker,
       in sets 0 and 2,047, ``l2_cmd_ready`` held high, and no update or
       classify request until the command for set 2,047 has been taken (the
       L2 model holds its answers until then). The edge of the command for
       set 2,047 minus the edge of the command for set 0, plus one.

In each phase the testbench's fabric model holds ``ace_awready`` and
``ace_wready`` high and returns each B response 48 cycles after the write's last
W beat, below the 50 cycles stated above.

The throughput phase offers this traffic.

* Writebacks (``l2_wr``), two-beat with full strobes, each to a new line, to
  pages of the three classes in turn, with ``l2_wr_valid`` never low between
  transfers.
* Store-throughs (``l2_st``), one-beat, to shared-written pages, with
  ``l2_st_valid`` never low between transfers. They come in pairs to the same
  half of one new line, the first with the lower 16 strobes and the second with
  the upper 16.
* Classify requests (``l2_cls_req``), one with fill every fourth cycle, to lines
  with no write in flight and to ways spread over the tracker banks.
* Line-state updates (``l2_ls``), a DIRTY update every eighth cycle, to the
  banks in turn.
* No acquire, release or reclassification message.

The run also has a one-beat phase for the case of one-beat lines, which prints
no figure. Store-throughs alone, one-beat with full strobes, each to a new line
of a shared-written page, are offered without a gap. The run fails when fewer
than 4,000 beats are accepted in a window of 4,000 edges that starts 1,000
edges into the phase.

The activity of the whole run gives the power estimate.
