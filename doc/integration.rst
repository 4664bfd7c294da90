======================
Punata-RCA integration
======================

Punata-RCA is delivered as one flat hard block in ASAP7, 260.39 um wide
(east-west) and 130.14 um tall. The L2 slice connects to its west edge and the
coherent fabric to its east edge. Clocks, resets, the register ring and scan
come in on the south edge. The block has two clocks (``clk`` and ``ring_clk``),
two resets, 16 scan chains and 17 SRAM macros. Its ports and what is seen at
them are specified in the interface document (Punata-RCA interface). The
design, its floorplan and its margins are in the specification (Punata-RCA
specification).

Every revision was laid out again from the repaired RTL. Figures here come
from the whole sign-off of each revision on its new layout (run records
"Repaired RTL in every revision", section Sign-off, and "The base's macro
clock leads" for the base and the second stepping) and from the flow's own
reports of the layouts that commit 339da4c rebuilds (``make eco`` and ``make
stepping``). The base's layout is DEF b9e926e2. Every table names its run.

Outline and pins
================

=====  ========  ============  ======  =======================================
Edge   Length    Layers        Pins    Contents
=====  ========  ============  ======  =======================================
west   130.14    M4, M6        811     L2 streams, classify, line state,
                                       commands, acquire and release
east   130.14    M4, M6        433     ACE5-Lite writes, reclassification
south  260.39    M5, M7        134     clocks, resets, scan, register ring
top    area      M9            2       VDD and VSS, 24 straps each
=====  ========  ============  ======  =======================================

Pin counts and places are read from the DEF of ``make eco`` at 339da4c. The
data buses sit in the middle of the west and east edges. On the south edge
``clk`` is at x = 130.19 um, ``ring_clk`` and ``ring_rst_n`` are near
x = 222 um, the ring ports are at the east end, and the scan pins are spread
along the whole edge. The order and place of every pin, edge by edge, are
given in the pin-order table (the document Pin order). It is the same for both
revisions.

The block routes its signals on M2 to M7 and its supplies on M8 and M9 over
its whole area, so the SoC routes no wire across it.

Clocks
======

==========  ==============================  ==================================
Pin         Frequency                       Clocks
==========  ==============================  ==================================
clk         1.0 GHz, 100 MHz in scan shift  every register but the ring node
                                            (16,649 flops) and the 17 macros
ring_clk    100 MHz, asynchronous to clk    the ring node (99 flops)
==========  ==============================  ==================================

``clk`` is also the fabric clock, since the LPDDR5X rate of 8,000 MT/s divided
by eight is 1.0 GHz. The L2 and the fabric must therefore run their ports on
the same clock as the block, and no crossing is needed on either side. Each
clock pin is driven from a buffer of at least drive 8 (the constraints assume
BUFx8_ASAP7_75t_L), and each clock must run while its reset is low.

The budgets of the next sections count from the mean clock arrival at our
registers, not from the pin. The SoC's clock tree should therefore reach the
partner's port registers at about the time our tree reaches ours.

=========  ======  ===============  ===============================
Clock      Corner  Mean insertion   Registers on port paths, about
                                    their own mean
=========  ======  ===============  ===============================
clk        SS      256.6 ps         -9.7 to +13.1 ps (mean 256.7)
clk        FF      153.4 ps         -5.5 to +8.5 ps (mean 153.0)
ring_clk   SS      77.1 ps          -0.5 to +0.4 ps (all 99 flops)
ring_clk   FF      46.7 ps          -0.3 to +0.3 ps (all 99 flops)
=========  ======  ===============  ===============================

The table is the flow's latency report after its closing ECO stage (``make
eco`` at 339da4c). The specification keeps the registers on port paths within
30 ps of each other. Sign-off's ``clocks`` check on the same layout passed (16
of 16 items) with a mean arrival of 259.4 ps at SS and 155.7 ps at FF, a
port-register skew of 14.1 ps at SS and a clock-pin slew of 33.3 ps.

The macros' clock pins should lead the registers' mean by 50 ps, within
10 ps, at FF. In the base they lead by 45.6 to 52.5 ps (``make check-layout``
at 339da4c).

Resets
======

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins. Each
passes a two-flop reset synchronizer (punata_reset_sync) in its own clock
domain. Because the kit's scan flops have no asynchronous clear, every flop
resets synchronously, and the synchronizer delays assertion as well as
release. This has three consequences for the SoC.

* The clock of the domain must run while its reset is low.
* Each reset must stay low for at least three cycles of its own clock.
* The logic enters and leaves reset at about the third clock edge after the
  pin changes. The interface document (section Resets) counts the edges
  exactly.

Either reset may be asserted and released alone, at any time, and in either
order against the other. No sequence between them is needed.

=================  ===========================================================
Case               What happens
=================  ===========================================================
power-up           Both resets low with both clocks running, then released
                   in any order. After ``rst_n`` is released the block clears
                   its region table and tracker in 256 cycles. All west and
                   east readies stay low until then and rise together.
core reset alone   The clk domain is reset and all work in flight is dropped.
                   The L2 slice and the fabric port must take the same
                   ``rst_n``, since they drop their own side's work with it
                   and hold their valids low while it is low. The ring node
                   keeps running and refuses register accesses with an error
                   until the core is up.
ring reset alone   Only the ring node is reset. Packets that arrive meanwhile
                   are lost, and a request that the node had consumed is never
                   answered. The core keeps running and its registers keep
                   their values.
=================  ===========================================================

The only other crossings are in the ring node, which hands a register access
to the core by a four-phase handshake. Each of its three levels passes a
two-flop punata_sync, while the request and answer fields are held stable on
the sending side.

===========================================  =========  =======================
Synchronizer                                 Clock      Carries
===========================================  =========  =======================
u_core_reset                                 clk        ``rst_n``
u_ring_reset                                 ring_clk   ``ring_rst_n``
u_ring_node.u_request_sync                   clk        ring side's request
u_ring_node.u_acknowledge_sync               ring_clk   core side's acknowledge
u_ring_node.u_core_ready_sync                ring_clk   core side ready, out of
                                                        reset and clearing
===========================================  =========  =======================

``test_mode`` bypasses both reset synchronizers, so in test the resets act as
soon as the flops sample the pins. ``test_mode`` and ``scan_en`` are held low in
functional operation. Change ``test_mode`` only while both resets are released
and settled, or with the clocks stopped. With a reset pin low, the bypass can
pass a short pulse of the released level while it switches.

Port timing
===========

Each port's budget is the part of the cycle that the partner takes outside the
block, counted from the mean clock arrival at our registers. The block meets
its timing in the rest, less setup and uncertainty. Every minimum delay is
zero, so each side holds its outputs until the clock edge.

=========================================  ========  =========  ==========  =========
Ports                                      Clock     Input      Output      Left to
                                                     delay      delay       the block
=========================================  ========  =========  ==========  =========
``l2_*`` but the classify response         clk       400 ps     400 ps      60%
                                                     (40%)      (40%)
``l2_cls_rsp_*``                           clk       none       450 ps      55%
                                                                (45%)
``ace_*``, ``rcl_*``                       clk       500 ps     500 ps      50%
                                                     (50%)      (50%)
``scan_in``, ``scan_out`` [14:0]           clk       500 ps     500 ps      50%
                                                     (50%)      (50%)
``ring_in_*``, ``ring_out_*``,             ring_clk  4,000 ps   4,000 ps    60%
``scan_in``, ``scan_out`` [15]                       (40%)      (40%)
=========================================  ========  =========  ==========  =========

The shift mode keeps these delays in ps at its 10 ns period. The resets are
asynchronous and have no budget. The constraints bound each reset from its pin
to its synchronizer with one core cycle in the functional mode, and to every
flop through the bypass with one shift period in the shift mode.

The budgets assume this environment, which the SoC must match or better.

* Every input is launched from a register through BUFx4_ASAP7_75t_L.
* Both clock pins are driven by BUFx8_ASAP7_75t_L.
* Every output sees 5 fF, which is about 20 um of M4 or M6 (3.8 fF at
  0.19 fF/um) and 0.5 fF of input pin. A partner farther away takes the extra
  wire out of its own share.
* Input transitions stay within the data limit of the revision (100 ps base,
  75 ps second stepping) and clock transitions within 60 ps.

In both revisions' sign-off every port path met its budget at every corner
(slack, 36 of 36 items). The base's worst setup is +77.2 ps at SS and its
worst hold +3.1 ps at FF. The second stepping keeps the setup (+77.2 ps) and
holds +1.7 ps at FF with 10 ps of hold uncertainty. The flow's own report of
the base gives setup WNS +38.2 ps at SS and +98.1 ps at FF, hold WNS +9.9 ps
at SS and +4.6 ps at FF, and no slew, capacitance or fanout violation (``make
eco`` at 339da4c).

Power and static drop
=====================

The block's supply pins are the M9 straps, 24 for each net, 1.6 um wide and
running the whole height of the block on a pitch of 10.8 um. The VSS straps
are centred at x = 2.5 + 10.8 k um and the VDD straps at x = 7.9 + 10.8 k um
(k = 0 to 23). Below them the block has an M8 mesh of the same width and pitch
running east-west, M5 and M6 straps, and M1 and M2 rails. Every M9 strap must
be connected by the SoC.

The requirements limit the static drop to 2% of each rail, and in a hierarchy
the drops of the levels add, so the limit is shared out. Sign-off's ``ir``
check feeds each net over its M9 pins along their whole length, at the power of
the testbench's workload at the typical corner (0.7 V), with 3 mW for each
256x64 macro and 2 mW for each other macro. Its figure is therefore the block's
own drop from its M9 straps to the cells.

======  ===========================  ===================================  ==========================
Net     Block's drop                 Worst place                          Run
======  ===========================  ===================================  ==========================
VDD     1.22% (8.57 mV)              u_merge_buffer.g_data[3] macro       whole sign-off, base
VSS     1.21% (8.45 mV)              u_merge_buffer.g_data[1] macro       whole sign-off, base
======  ===========================  ===================================  ==========================

The SoC's share is what is left of the 2%, 0.78% on VDD and 0.79% on VSS, the
same for both revisions. It covers the package, the bumps and the current's
path along our M9 straps to the nearest bump, which sign-off left out by
feeding the straps everywhere. The block drew 124.5 mW in the same sign-off,
in both revisions (``power``, at the workload, typical corner).

Scan
====

Scan has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14
hold the clk flops, balanced within one flop, and chain 15 holds the ring node's
flops on ``ring_clk``, so no chain crosses a clock domain. The chains are
stitched by placement after the floorplan, so the order of the flops comes
from the netlist of each revision and not from the RTL.

=======  =========  =========  ================
Chains   Clock      Flops      Polarity
=======  =========  =========  ================
0 to 13  clk        1,110      not inverting
14       clk        1,109      inverting
15       ring_clk   99         inverting
=======  =========  =========  ================

Lengths are the flow's stitching report, and the polarity is traced from
``scan_out`` back to ``scan_in`` through the final netlist (``make eco`` and
``make scan-sim`` at 339da4c). The scan flops have only an inverted output, so
each chain inverts whenever its flops and the inverters on its path add up to
an odd number.

Shift runs with ``scan_en`` and ``test_mode`` high and both clocks at 100 MHz,
since chain 15 shifts on ``ring_clk``. A full load takes 1,110 shift cycles,
11.10 us. The clock gates take ``scan_en`` as their test enable, so every
gated register shifts. ``scan_en`` changes only between shift bursts, 500 ps
after the clk edge at the latest, and sign-off's shift mode times its paths at
the shift period. The macros are in no chain and have no test access of their
own.

The constraints have two modes, functional and shift. The shift mode leaves
``scan_en`` free, so it times the capture cycles (``scan_en`` low,
``test_mode`` high) at 100 MHz as well as the shift. Their data paths are the
functional ones, which are also timed at 1.0 GHz, but the reset paths through
the bypass are timed only at the shift period, so a capture in which a reset
pin moves must run at 100 MHz.

The two revisions
=================

The base tapes out on the requirements' present figures. The second
stepping is a timing ECO on the routed base for the SoC's second stepping,
after fast-corner hold escapes on a sister SoC's silicon. Both are delivered.

===========================  =========================  ===========================
Item                         Base                       Second stepping
===========================  =========================  ===========================
hold uncertainty             5 ps                       10 ps
data transition limit        100 ps                     75 ps
clock transition limit       60 ps                      60 ps
setup uncertainty            30 ps                      30 ps
outline, pins, LEF abstract  as built                   the same
clock tree, macros, grid     as built                   the same (frozen)
cells                        as placed and repaired     resized or added, at most
                                                        3% of the instances moved,
                                                        no new flop
setup slack at SS            at least zero              at least zero, with no new
                                                        violating endpoint
sign-off                     SIGNOFF PASS (b9e926e2)    SIGNOFF PASS (e7ac56b3)
===========================  =========================  ===========================

For the SoC the two revisions differ only inside the block. The LEF abstract,
the pin order, the supply pins and the clock pins are the same, and the
clock's insertion moves only as far as resized cells load it (the mean at SS
is 259.4 ps in both, by their whole sign-off). The GDS, both netlists, the
SPEF and the Liberty models differ. The SDC of the second stepping differs
from the base's in the hold uncertainty and the data transition limit alone.
The scan chains keep their flops and order, and their polarity must be read
from each revision's netlist, because added buffers may be inverting.

The 1,066 MHz speed grade
=========================

The speed grade is the same block for an SoC whose LPDDR5X runs at
8,533 MT/s, where ``clk``, one eighth of that rate, runs at 1,066.7 MHz
(0.9375 ns). It is built from the base's RTL in the base's outline,
with the same pins, pin order, supply pins and macro places, so its LEF
abstract drops into the base's place in the SoC floorplan. Inside, its
netlist, placement, scan chains, clock trees and routing are its own, and
every view differs from the base's. It takes the second stepping's 10 ps of
hold uncertainty and 75 ps limit on data transitions, since it tapes out
after them.

==========  ===============================  ============================
Pin         Frequency                        Clocks
==========  ===============================  ============================
clk         1,066.7 MHz, 100 MHz in shift    as in the base
ring_clk    100 MHz, asynchronous to clk     the ring node (99 flops)
==========  ===============================  ============================

The partners keep the port budgets of the base in ps (400 ps on the west
ports, 450 ps after the classify response, 500 ps on the fabric and
reclassification ports and the scan ports of chains 0 to 14, 40% of the ring
period), so the block's share of the cycle shrinks instead: 507.5 ps on the
west ports, 457.5 ps to the classify response, 407.5 ps on the east ports and
107.5 ps from a west input to a west output, each 62.5 ps less than at
1.0 GHz. The environment of the previous section holds, with the 75 ps limit
on input transitions.

=========  ======  ===============  ==========================
Clock      Corner  Mean insertion   Port registers about the
                                    mean (sign-off)
=========  ======  ===============  ==========================
clk        SS      257.5 ps         14.5 ps at most
clk        TT      190.7 ps         11.8 ps at most
clk        FF      153.1 ps         10.8 ps at most
ring_clk   SS      58.4 ps          0.9 ps at most
ring_clk   FF      35.5 ps          0.6 ps at most
=========  ======  ===============  ==========================

Sign-off's ``clocks`` check passed on these figures. The specification also
keeps the port registers within 30 ps of each other: the project's own layout
check reads them at 246.0 to 267.3 ps at SS, a spread of 21.4 ps, and over
14.0 ps at FF (``make check-layout REVISION=1066`` at e217f19).

Sign-off of the speed grade gave setup +14.6 ps at SS (from the input
``rcl_msg_valid``; ``l2_rel_valid`` to ``l2_acq_ready`` has +32.6 ps) and
hold +8.5 ps at FF with 10 ps of uncertainty, and every port met its budget at
every corner. The block drew 138.0 mW at the workload at 0.9375 ns, with the
macros counted at 3.2 mW per 256x64 and 2.2 mW per other macro.

======  ===========================  ===================================  ===============
Net     Block's drop                 Worst place                          Left to the SoC
======  ===========================  ===================================  ===============
VDD     1.32% (9.22 mV)              u_merge_buffer.g_data[3] macro       0.68%
VSS     1.30% (9.07 mV)              u_merge_buffer.g_data[1] macro       0.70%
======  ===========================  ===================================  ===============

The SoC's share of the 2% is therefore about 0.09% to 0.10% smaller on each
rail than with the base (0.78% and 0.79%).

The scan chains have the base's lengths (1,110 flops in chains 0 to 13, 1,109
in chain 14, 99 in chain 15), but the order of the flops and the
buffers on the chains are the speed grade's own. Chains 0 to 13 do not invert
and chains 14 and 15 do, as traced from the speed grade's netlist (``make
scan-sim`` at e217f19). ``make views
REVISION=1066`` writes its views under ``build/views/1066`` with the file
names of the next section, and its SDC gives ``clk`` at 937.5 ps.

The figures are those of the speed grade's whole sign-off on its layout from
the repaired RTL, with spare cells and its clock tree held through the repair
on the global routes (DEF 53652306, run record "The speed grade's port
registers", section Sign-off). It supersedes the layout of release 1.4
(DEF c03e4269), buildable from commit 84198b6, the layout with spares of
releases 1.2 and 1.3 (DEF 966e6a31), buildable from dd85c4c, and that of
release 1.1 (DEF 1fadaf62), buildable from f1f3632.

The input-to-output path
------------------------

``l2_acq_ready`` follows ``l2_rel_valid`` through the input buffer, one NOR
gate and the output buffer, so the L2 both launches and captures this path.
Between its two 400 ps budgets it leaves us 107.5 ps (937.5 ps less 30 ps of
setup uncertainty and 800 ps). In release 1.1 it was the speed grade's worst
setup path, and the figures of this section are that release's, read from its
views. On the current layout (DEF 53652306) sign-off reads the path at +32.6,
+53.6 and +65.4 ps of setup and +50.3, +33.5 and +23.9 ps of hold at SS, TT
and FF (the speed grade's whole sign-off), and the section's analysis was not
repeated on its views. In
release 1.1 sign-off read it at +41.1 ps at SS. A plain session of the layout
tool on the views' netlist, SPEF and functional SDC reads +1.2 ps, the figure
that ``make views-check REVISION=1066`` reports for its functional SDC. Both
delays of the path count from one reference register's clock pin, which is
``u_east.g_writeback_queue[2].entry_value[303]`` in the views' SDC and
``u_merge_buffer.landing_data[210]`` in sign-off at SS. The two readings part
only at the capture side.

==============================  ====================  ====================
Setup at SS, ps                 Layout tool, views    Sign-off
==============================  ====================  ====================
reference arrival at launch     285.8 (late)          291.3 (late)
input delay                     400.0                 400.0
data path, three cells          67.3                  66.4
data arrival                    753.1                 757.7
capture edge                    937.5                 937.5
reference arrival at capture    246.8 (early)         291.3 (late)
setup uncertainty               -30.0                 -30.0
common-path credit              0                     0
output delay                    -400.0                -400.0
required time                   754.3                 798.8
slack                           +1.2                  +41.1
==============================  ====================  ====================

Both readings derate cells and nets by 5% each way and take the launch and the
data path late. The layout tool times the output delay's reference pin like a
capture clock, at its early arrival, and credits no common path, although the
input delay launched from the same pin on the same edge. That puts the
reference 39.0 ps earlier at capture than at launch, which is the whole gap.
Of it, 26.6 ps is the derate on the 266 ps of clock path to the register (the
same session reads +27.8 ps with the clock network underated) and 12.4 ps is
the early delay calculation itself, which loads the clock nets with the lower
pin capacitances (8.1 against 8.7 fF at the clk pin). Sign-off's timer,
OpenROAD, takes the output delay's reference at the same late arrival as the
input delay's, so the reference cancels and the path is its data delay in the
107.5 ps. OpenROAD on the views' own files reads +40.2 ps, and the remaining
0.9 ps is sign-off's own extraction, on which the three cells take 66.4 ps
instead of 67.3 ps. Which register is the reference does not matter to
sign-off's reading for the same reason. Hold goes the other way, with the
reference early at launch and late at capture. The layout tool then reads
+6.2 ps at SS and -2.1 ps at FF, where sign-off reads +44.3 and +20.6 ps.

The SoC should take sign-off's figure, +32.6 ps at SS on the current layout
(+41.1 ps in release 1.1, with 66.4 ps of the 107.5 ps used by the block). The
SoC's own timing never has our reference register on this path. From the
Liberty views the path is one combinational arc between the L2's own launch
and capture registers. Timed flat, it runs from those registers through our
three cells, and our clock tree is off the path. The clock arrival that the
SoC puts at our clk pin, and through our tree at the reference register,
therefore drops out, and what the SoC adds is the variation between the L2's
launch and capture clocks, which is its own tree. The +1.2 ps of setup and the
-2.1 ps of hold at FF are readings of the layout tool's session on our SDC
alone. They are not a margin of the block and must not be repaired.

In the timing models, ``l2_acq_ready`` has a combinational arc from
``l2_rel_valid`` (negative unate, with an early and a late table at each
corner) besides its clock-to-output arcs from ``clk``, and ``l2_rel_valid``
has setup and hold checks against ``clk`` for the registers that it also
reaches. The table gives the arc with the L2's BUFx4_ASAP7_75t_L driver
and 5 fF, and the path as a top-level session on the views reads it. That
session reads the LEF, the corner's model and the kit's cells with a
wrapper of the block's ports, and takes the committed constraints, which with no
registers to take a mean from count the budgets from the clock at the block's
clk pin. Both delays count from that clock, so its arrival cancels, and the
slack was the same with the clock reaching the pin at 0 and at 300 ps.

======  =========  =========  =========  =========  =========  =========
Corner  Arc,       Arc,       Setup,     Setup,     Hold,      Hold,
        early      late       models     sign-off   models     sign-off
======  =========  =========  =========  =========  =========  =========
SS      54.3 ps    66.2 ps    +40.1 ps   +41.1 ps   +45.2 ps   +44.3 ps
TT      39.2 ps    47.5 ps    +59.0 ps   +59.8 ps   +29.9 ps   +29.2 ps
FF      30.3 ps    37.0 ps    +69.7 ps   +70.3 ps   +20.8 ps   +20.6 ps
======  =========  =========  =========  =========  =========  =========

The models read the path within 1 ps of sign-off at every corner. No macro
lies on it, so none of these figures is an estimate. They come from the views
of release 1.1 (commit f1f3632) and the speed grade's whole sign-off of the
same release, whose timing reports give the sign-off columns. The layout
tool's and OpenROAD's readings beyond ``make views-check`` are sessions on
those views outside the flow.

Spare cells and fixes after tapeout
-----------------------------------

The speed grade holds 170 clusters of spare cells, 2,210 instances named
``spare_cNNN_KIND`` (NNN the cluster), so that a functional fix found after
its tapeout changes only metal and via masks. The base and the second stepping
have none, and a fix to them needs new base layers. Each cluster has two
INVx1, a BUFx2, an INVx3, a BUFx4f, a NAND2x1, a NOR2x1, an AOI22x1, an
OAI22x1, an XOR2x1, an SDFHx1 and a tie-high and a tie-low cell, all LVT. The
clusters lie on a lattice over the standard-cell area, with a column in every
gap between macros, and every standard cell is within 12.72 um (Manhattan) of
a spare of each kind (``make spare-reach REVISION=1066`` at e217f19). The
spare flops are clocked by ``clk`` through its tree, except the six clusters
within 15 um of the ring node, whose flops are on ``ring_clk``; none is on a
scan chain. Inputs are tied (NAND2 and AOI22 high, the rest low) and outputs
are open, so the spares draw only leakage and their flops' clock power,
0.22 mW in all (the speed grade's whole sign-off).

A fix is written as a patch in the netlist's names (``tests/cases/
metal_dry_run.patch`` shows the format) and applied by ``make metal
REVISION=1066_metal METAL_PATCH=FILE``. The stage takes the nearest free spare
of each kind that the patch names, rewires it and routes the patch's nets on
M2 to M5 with every other wire held, and refuses a net that its spare cannot
drive within 75 ps at SS. The new database, GDS, netlist and SDC are in
``build/flow_1066_metal/6_2_metal.*``, and ``signoff/punata_1066_metal.toml``
signs them off with the base layers, ports, pins, clock tree and M6 to M9
frozen against the speed grade. A dry run that keeps the function shows the
stage working (run record "Metal-only ECO dry run"). On the current layout
the dry run (DEF d695f6fe, ``make metal`` at e217f19) routes its patch nets
with no router violation and leaves 482.7 and 632.2 ps of setup and 18.5 and
32.0 ps of hold on the patched nets. Its whole sign-off on that layout gave
SIGNOFF PASS with +15.3 ps of setup at SS and +8.5 ps of hold at FF with
10 ps of uncertainty, and 138.0 mW. The views of such a revision are written
as for the speed grade, and only its GDS, SPEF, netlist and Liberty change.

The compact derivative
======================

The compact is the same block in a smaller outline, for an SoC floorplan
with less room for each slice. It keeps the RTL, the function, the clocks and
their frequencies, the ports, the port budgets and the order of the pins
along each edge, and it carries the speed grade's spare cells. It takes the
second stepping's constraints (10 ps of hold uncertainty, 75 ps on data
transitions), since it tapes out after them. Its layout, netlist, scan order
and every view are its own.

=====  ========  ============  ======  =======================================
Edge   Length    Layers        Pins    Contents
=====  ========  ============  ======  =======================================
west   125.28    M4, M6        811     as in the base
east   125.28    M4, M6        433     as in the base
south  238.03    M5, M7        134     as in the base
top    area      M9            2       VDD and VSS, 22 straps each
=====  ========  ============  ======  =======================================

The outline is 238.032 um by 125.280 um (29,820.6 um2, 12.0% less than the
base's 33,886.9 um2), read from the compact's DEF (5b2ba394, ``make eco
REVISION=compact`` at 57019cd). Every pin keeps its edge, layer and place in
the order; the offsets differ, and the column Compact of the pin-order table
(the document Pin order) gives each one. On the south edge ``clk`` is at
x = 121.40 um, ``ring_clk`` and ``ring_rst_n`` near x = 204.2 um and ``rst_n``
at x = 4.72 um. The M9 straps keep the base's width and pitch, 22 per net in the
narrower block.

The SoC takes the compact for a slot of 238.03 um by 125.28 um at 1.0 GHz,
the base or the second stepping for the base's slot of 260.39 um by
130.14 um, and the speed grade for the base's slot at 1,066.7 MHz. The
compact's LEF abstract does not fit the base's slot as the base's does,
since its pins stand at other offsets, nor the base's the compact's.

=========  ======  ===============  ==========================
Clock      Corner  Mean insertion   Port registers about the
                                    mean (flow's report)
=========  ======  ===============  ==========================
clk        SS      255.9 ps         -9.0 to +9.4 ps
clk        TT      192.6 ps         not reported
clk        FF      153.8 ps         -9.0 to +8.6 ps
ring_clk   SS      63.1 ps          -0.8 to +0.6 ps (all flops)
ring_clk   FF      39.1 ps          -0.5 to +0.5 ps (all flops)
=========  ======  ===============  ==========================

The means at SS and FF and the spreads are the flow's clock report after the
ECO (``make eco REVISION=compact`` at 57019cd). The mean at TT is sign-off's
mean clock arrival on the same layout. The macros' clock pins lead the
registers' mean by 48.7 to 53.9 ps at FF (``make check-layout
REVISION=compact`` at 57019cd), against 50 ps aimed.

Sign-off of the compact (its whole sign-off on DEF 5b2ba394, run record
"Repaired RTL in every revision", section Sign-off) gave setup +29.7 ps at SS
(a register-to-register path in ``u_east``) and hold +9.8 ps at FF with 10 ps
of uncertainty, every port met its budget at every corner, and the worst data
transition was 65.2 ps against 75 ps. The block drew 127.5 mW at the
workload.

======  ===========================  ===================================  ===============
Net     Block's drop                 Worst place                          Left to the SoC
======  ===========================  ===================================  ===============
VDD     1.72% (12.0 mV)              clock buffer beside the              0.28%
                                     u_merge_buffer.g_data[1] macro
VSS     1.20% (8.4 mV)               the same buffer                      0.80%
======  ===========================  ===================================  ===============

On VDD the SoC is left 0.28% of the 2%, about a third of what the base leaves
it (0.78%), for the package, the bumps and the path along the M9 straps to the
nearest bump. A floorplan that cannot hold its share within 0.28% on VDD
takes the base's outline instead.

The scan chains have the base's lengths and polarity (chains 0 to 13 not
inverting, 14 and 15 inverting, traced from the compact's netlist by ``make
scan-sim`` at 57019cd), but their flops are stitched by clock gate, so their
order differs from every other revision's. ``make views REVISION=compact``
writes the compact's views under ``build/views/compact`` with the file names
of the next section.

Hand-off views
==============

``make views`` builds a revision's views under ``build/views/REVISION/``,
with REVISION ``base``, ``stepping``, ``1066`` or ``compact``, and ``make
views-check`` reads each of them back.

========================  ==============================  ==========================
View                      File                            Corner or contents
========================  ==============================  ==========================
layout                    ``punata.gds``                  every layer
abstract                  ``punata.lef``                  pins, obstructions
timing models             ``punata_MODE_ss.lib``,         SS 0.63 V 100 C,
                          ``punata_MODE_tt.lib``,         TT 0.7 V 25 C,
                          ``punata_MODE_ff.lib``          FF 0.77 V 0 C,
                                                          MODE func or shift
logical netlist           ``punata.v``                    cells only
physical netlist for LVS  ``punata_lvs.v``                with taps, fill and
                                                          supplies
parasitics                ``punata.spef``                 the kit's one RC set,
                                                          which serves every corner
constraints               ``punata_func.sdc``,            functional and shift modes
                          ``punata_shift.sdc``
========================  ==============================  ==========================

The timing models are written from the constraints without their port drivers,
so that they carry the block's own arcs. The SoC's own drivers and loads then
apply.

In the shift mode, the bound on ``scan_en``'s paths into the ring flops
ignores clock latency, while a model's arcs to ``ring_clk`` contain that
clock's insertion delay inside the block. The models therefore read this
bound 31 to 68 ps better than the block itself, on slacks of over 8 ns. The
SoC's own shift timing of ``scan_en`` into ``ring_clk`` should use the
flat block or keep that margin.

Estimates
=========

The SRAM macros have a Liberty view at the typical corner only. Timing at SS
and FF uses that view with a 10% derate each way, and the macros' power comes
from the requirements' figures. These figures are therefore estimates:

* setup and hold slack on paths into and out of the macros, and every worst
  slack above where such a path is the worst
* the macros' clock lead over the registers
* the timing models at SS and FF, as far as their arcs pass a macro
* the power (124.5 mW in the base) and the static drop, which rest on the
  macros' 38 mW

Every revision was timed alone, in the environment above, and none was timed
flat inside an SoC. A top's flat timing sees its own clock arrival at ``clk``
and its own wires over the block, and can read hold on the block's internal
paths a few picoseconds worse than the block alone. The hold slack that each
revision keeps at FF beyond its hold uncertainty is +3.1 ps in the base
(5 ps), +1.7 ps in the second stepping, +8.5 ps in the speed grade and
+9.8 ps in the compact (10 ps each). The SoC's flat timing should check hold
inside the block too, first for the second stepping and the base, whose
margins are the smallest.

Rules for the partners
======================

The block is correct only if the L2 keeps the rules in the interface document's
section Rules for the L2, and the fabric returns each B response once and takes
each write and acknowledgement within a bounded time, as the same section says.
The fields of AW that the block does not drive are tied by the SoC as its
section ACE5-Lite use states. The stated rates hold for a fabric B latency of
at most 50 cycles (section Rates and the fabric B latency), and the register
ring behaves as its section Register ring says.
