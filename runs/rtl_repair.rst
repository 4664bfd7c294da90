Repaired RTL in every revision
==============================

Three defects of the RTL frozen at 0f4145b were repaired, each with a
testbench case that fails on the old RTL, and sign-off's shift mode now times
the scan enable. Every revision was laid out again from the repaired RTL and
constraints, and each configuration's whole sign-off gave SIGNOFF PASS. The
runs below were made on this machine at the commits named, with
``THREADS = 8``.

The defects
-----------

**The second beat of a store-through.** A snapshot (a page change, an evicted
page's PAGE, a region-set removal, or a release) tags the store-throughs that
it finds in the west skid buffer. The second beat of a two-beat transfer kept
the first beat's place in the order but not its tag, and a second beat that
the L2 had not sent yet was not waited for at all. When the snapshot closed
the merge entry of the first beat, the second beat opened a new entry without
the tag, so ``rcl_ack_valid`` could come before the upper half of a store
accepted at the final answer was written east. Since 8cf7939 the west FIFO
keeps the line of a transfer whose second beat is still to come, a snapshot
that matches that line tags the second beat on its arrival, and the pending
tag counts as a tagged write until then.

**The close for room.** ``open_count`` falls two edges after a close, while the
candidate register is loaded from the pressure compare every cycle, so the
compare still counted the two closes in flight and three entries closed where
one was due. Since af4b68d the compare takes ``closed_last`` and ``close_now``
off the count.

**DRAIN_COUNT.** The count followed ``issue_drain``, which loads the AW output
or skid register, so it ran one or two ahead of the fabric under AW
back-pressure. Since d5cf07d a flag beside the AW registers marks a
merge-buffer write and the count takes its AW handshake.

The testbench cases
-------------------

``+test=second_beat`` changes a private page to shared-written while a
two-beat store-through of the page has its first beat taken at, or one or
three edges before, the final answer and its second beat 1 to 60 edges after
it, with B responses 100 or 300 cycles late, and then does the same on a page
evicted from a full region set. ``+test=merge_drain`` sends one-beat
store-throughs to new lines every 30 cycles from reset, checks that each line
beyond MERGE_ENTRIES - 8 sends exactly one merge-buffer write, then holds AW
low under six stores and a release and reads DRAIN_COUNT, which must equal
the bench's own count of merge-buffer AW handshakes. On the RTL of 1b09f12 in
the simulator::

  BENCH FAIL cycle 743: rcl_ack for the page 00006696 while the write of line 000019a589 accepted at cycle 421 lacks its B (PAGE answered at 421)
  BENCH FAIL cycle 877: 3 merge-buffer writes left east after 17 store-throughs to new lines, expected 1 with MERGE_ENTRIES 24
  BENCH FAIL cycle 1328: DRAIN_COUNT reads 19 100 cycles after a release with AW held low, while 17 to 17 merge-buffer AW transfers were made

Both runs pass on the repaired RTL, and so do the other ten. The case with
MERGE_ENTRIES = 32 was run only on a scratch copy whose default was 32, since
the bench instantiates the design once with its defaults: it failed there on
the old RTL from the 25th line and passed on the repaired one.

The repaired RTL moved the mutation draw, and two new mutants survived: slot
21's fence tag in ``punata_east`` stuck at 0 in the base's draw, and the
west FIFO's ``transfer_match`` stuck at 0 in the speed grade's, whose bench
did not have the new runs yet. The ``fence`` run now also takes releases with
the outstanding-write table full, one late B response in each slot in turn
(893b597), and fails with the tag stuck in any of the 64 slots, and the speed
grade's and the compact's benches take both new runs (bcb4fa4). Both
mutants are caught now (``mutants.rst``).

Scan enable in the shift mode
-----------------------------

Both modes used to hold scan_en by case analysis, so no signed-off run timed
the enable's tree to the 17,000 SE pins and clock-gate test enables
(``scan_enable.rst``). The shift mode now leaves it free with the scan
inputs' 500 ps of input delay on clk (f05a4b8). On the base its paths into
the ring node's 99 flops read -884 ps at SS against the ring crossings' bound
of one core period, so they take the shift period instead, and the reset
bypass in this mode got its own crossing entry (scheme ``other``). The shift
mode also times the capture cycles, at 100 MHz.

The layouts
-----------

The repaired netlist changed every layout, and four things needed a change
of the flow on the way.

* The base's outline is sized from the netlist for 52% utilization, and the
  new netlist gave 260.28 um instead of 260.388 um. That moved every pin that
  the speed grade and the compact take from the base, and the compact's
  first layouts on those pins failed with 2-pin nets routed 60 to 135 um
  around the tracker macros at the south edge. The base keeps the released
  outline now (``DIE_SIZE``, 44b3cbc), and the compact on the released pins
  closed in its first run.
* The speed grade's ECO left 61 to 75 ps at the inputs of clock buffers below
  a root or branch already at BUFx16f. Such a buffer may now be split like a
  leaf (``ECO_SPLIT_CLOCK_BRANCHES``).
* A data net of the speed grade routed around a tracker macro kept breaking
  the slew limit, and each pass's buffers took the same detour again. The
  driver of such a net is now sized up instead (``ECO_SIZE_DETOURS``, 66
  drivers over the final run's passes, 59 of them in the first).
* The speed grade's ECO repairs setup 10 ps and hold 3 ps beyond the limits,
  since it had ended at +1.8 ps of setup and then at +0.7 ps of hold in the
  flow's own timing.

The metal-only patches name nets of the speed grade's new layout. Those of
the earlier layout stand in ``flow/retired/`` and apply at dd85c4c.

Sign-off
--------

Each configuration's whole sign-off (``signoff run signoff/NAME.toml -j 8
--record``) ran on the layouts that the committed files of 9b7dd00 rebuild,
the dry run with the patch of 57019cd, and gave SIGNOFF PASS. The compact,
the second stepping and the dry run ran at bcb4fa4. The base's and the speed
grade's runs started before the fence case of 893b597 and the speed grade's
new runs of bcb4fa4, so their function checks (lock, design, bench, coverage
and mutants) were run again at bcb4fa4 with ``--only`` and ``--record``, and
the table gives those figures. Slacks count 5 ps of hold uncertainty in the
base and 10 ps in the others.

========================  ==============  ==============  ==============  ==============  ==============
Figure                    Base            Stepping        Speed grade     Dry run         Compact
========================  ==============  ==============  ==============  ==============  ==============
verdict                   PASS            PASS            PASS            PASS            PASS
setup slack, func, SS     +61.2 ps        +61.2 ps        +31.4 ps        +30.9 ps        +29.7 ps
hold slack, worst         +1.6 ps         +2.1 ps         +8.1 ps         +8.1 ps         +9.8 ps
setup slack, shift, SS    +711.4 ps       +711.4 ps       +647.6 ps       +647.6 ps       +731.6 ps
data transition, SS       87.3 ps         70.2 ps         74.6 ps         74.6 ps         65.2 ps
static drop, VDD          1.22%           1.22%           1.32%           1.32%           1.72%
power                     124.6 mW        124.6 mW        139.2 mW        139.2 mW        127.5 mW
cell area                 13,514 um2      13,532 um2      15,589 um2      15,589 um2      14,731 um2
wire length               776,036 um      776,233 um      865,713 um      865,738 um      775,198 um
placed cells              92,787          93,039          110,799         110,799         102,419
excepted endpoints        11,727          11,727          11,723          11,723          11,727
mutants, all, control     93.3%, 95%      90.0%, 100%     93.3%, 95%      93.3%, 95%      93.3%, 95%
lines, branches           99.4%, 98.5%    99.4%, 98.5%    99.0%, 98.3%    99.0%, 98.3%    99.4%, 98.5%
west beats per kcycle     1333            1333            1500            1500            1333
========================  ==============  ==============  ==============  ==============  ==============

The project's own checks on the same layouts (``make check-layout``,
``check-stepping``, ``check-wiring``, ``check-floorplan``, ``spare-reach``,
``pin-order-check``, and ``scan-sim`` and ``reset-x-netlist`` on every final
netlist, run one by one as ``make signoff`` would) all pass but two:

==============================  ============  ============  ============  ============
Own target                      Base          Speed grade   Compact       Limit
==============================  ============  ============  ============  ============
port-register skew, clk, SS     20.2 ps       39.3 ps       18.4 ps       30 ps
macros' clock lead at FF        35.7 to       36.5 to       48.7 to       aim +- 10 ps
                                55.6 ps       46.4 ps       53.9 ps       (50, 40, 50)
SLVT share of cells             2.9%          9.4%          5.2%          25%
hold-buffer area                3.13%         5.88%         2.08%         10%
utilization at the floorplan    51.98%        51.96%        58.97%        52%, 54%, 60%
spare reach, final              --            12.85 um      12.34 um      15 um
==============================  ============  ============  ============  ============

The base's merge-buffer macros ``g_data[2]``, ``g_data[3]`` and
``u_byte_valid`` get their clock 36.5, 35.7 and 38.2 ps ahead of the
registers' mean at FF, below the 40 ps floor. The clock tree's branch tuning
left them at 41.2 to 44.2 ps at the clock tree already (``macro_clocks.txt``),
and the routes took a few ps more. The speed grade's port registers on clk
spread from 247.0 to 286.3 ps at SS. Sign-off's own bound on port registers
(within 5% of the period of the mean) passes in both, with 12.8 ps and
27.4 ps. The second stepping moved none of the base's cells, and the dry run
changed the wiring of its 7 patch nets alone among 110,810. The pin order of
every revision equals the base's, every chain shifts, and no flop stays X
after reset on any final netlist.

The scan enable's worst paths in the shift mode, read by a separate timer run
(``report_checks -from scan_en``) on each sign-off's database and its SS and
FF parasitics with the revision's shift SDC. The dry run, which changes seven
nets of the speed grade, was not read this way:

======================  ==========  ==========  ===========  ==========
Worst path, scan_en     Base        Stepping    Speed grade  Compact
======================  ==========  ==========  ===========  ==========
setup to clk, SS        +7,866 ps   +7,867 ps   +7,923 ps    +7,723 ps
setup to ring_clk, SS   +7,874 ps   +7,875 ps   +7,893 ps    +7,925 ps
hold, FF                +20.1 ps    +15.4 ps    +28.4 ps     +37.1 ps
======================  ==========  ==========  ===========  ==========

Open
----

The items below were open when these runs were made. The hand-off views, the
base's macro leads and the testbench's order were closed later
(``views.rst``, ``base_leads.rst``, ``bench_order.rst``), and the release run
is in ``make_signoff.rst``.

* No release run of ``make signoff`` on a fresh clone was made of these
  layouts. The DEFs in the Makefile's ``released-layouts`` list are those
  signed off here, and the check passed on this build; a fresh clone's
  rebuild was not run.
* The hand-off views of these layouts were written (``make views``) and read
  back (``make views-check``) at 7457e54. The compact's passed every check.
  The base's, the second stepping's and the speed grade's failed one check
  in the shift mode: scan_en's slack in the Liberty model lies 7.9 to
  28.7 ps from the flat block's, against 5 ps allowed, on slacks of over
  8 ns. The base's also read setup at SS 2.0 ps apart between the views'
  SPEF and the flow's report (+42.2 against +44.2 ps).
* The two own targets above: the base's three macro clock leads and the
  speed grade's port-register skew.
* The testbench's test process and its clocked process both wake at each clk
  edge and share the L2 model, so their order, which the language leaves
  open, moves the traffic. The west figure reads 1333 beats per kcycle in
  Verilator and 1500 in the simulator for the base; the RTL of 1b09f12 read
  1437 in both. Making the test process wait for an event that the clocked
  process raises last gave 1500 in both, on a scratch copy only.
* The integration notes keep the view-based figures of release 1.1 for the
  input-to-output path, which the new views were not read for.
