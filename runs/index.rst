Runs
====

Each row is a run that decided something. Commits are those of the
repository. Placed rows are read from the flow's reports at SS (0.63 V,
100 C) with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps setup
uncertainty in. Placed runs before the trial netlist were made on an earlier
machine, and only the figures quoted in their commit messages and records
were kept.

=================  =========  =================  ========  ==========  ========  ========  =====  ==========  ======
Run                Commit     Stage reached      WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Cell area   Cells
                                                                       (ps)                       (um2)
=================  =========  =================  ========  ==========  ========  ========  =====  ==========  ======
first placement    feef99e    detailed place     -273      n/k         n/k       --        --     n/k         n/k
test_mode free     054c9ce+   detailed place     -207      n/k         n/k       --        --     n/k         n/k
long paths         ad854e0    detailed place     -81.2     -532.5      n/k       --        --     n/k         n/k
entries 24         e2d3f11    detailed place     -30.8     n/k         n/k       --        --     n/k         86,708
entries 28         e2d3f11    detailed place     -520.3    n/k         n/k       --        --     n/k         88,722
entries 32         e2d3f11    detailed place     -32.1     n/k         n/k       --        --     n/k         90,403
trial netlist      4e9c5d0    detailed place     +21.1     0           +20.0     --        --     12,745      87,317
first routed       a4127a7+   whole sign-off     +44.7     0           +7.8      0 short   fail   13,615      94,055
routed, ECO        af79da1    whole sign-off     +64.3     0           +6.9      0 short   pass   13,446      93,282
signed off         5dc7d4e    whole sign-off     +50.9     0           +7.5      0 short   pass   13,422      92,813
macro clock lead   49fd4e8    whole sign-off     +76.7     0           +7.2      0 short   pass   13,529      92,941
both revisions     bed8b19    make signoff       +76.7     0           +7.2      0 short   pass   13,529      92,941
second stepping    bed8b19    make signoff       +76.7     0           +3.4      0 short   pass   13,530      92,959
1066, first        bdb5059    whole sign-off     +51.0     0           +7.0      0 short   pass   15,085      112,609
1066               4b3aa5b    whole sign-off     +41.1     0           +6.6      0 short   pass   14,795      103,240
1066, spares       cb7e73c    make signoff       +39.7     0           +5.7      n/k       pass   14,975      105,011
metal dry run      cb7e73c    make signoff       +39.7     0           +5.7      n/k       pass   14,975      105,011
compact, run L     9a2a570    whole sign-off     +52.4     0           +8.0      0 short   pass   14,777      102,875
compact, run R     96b1805    whole sign-off     +35.6     0           +7.6      0 short   pass   14,713      100,714
compact, release   dd85c4c    make signoff       +35.6     0           +7.6      0 short   pass   14,713      100,714
repaired base      9b7dd00    whole sign-off     +61.2     0           +1.6      0 short   pass   13,514      92,787
repaired stepping  9b7dd00    whole sign-off     +61.2     0           +2.1      0 short   pass   13,532      93,039
repaired 1066      9b7dd00    whole sign-off     +31.4     0           +8.1      0 short   pass   15,589      110,799
repaired dry run   57019cd    whole sign-off     +30.9     0           +8.1      0 short   pass   15,589      110,799
repaired compact   9b7dd00    whole sign-off     +29.7     0           +9.8      0 short   pass   14,731      102,419
base, macro leads  158b1d9    whole sign-off     +77.2     0           +3.1      0 short   pass   13,431      93,121
stepping, leads    158b1d9    whole sign-off     +77.2     0           +1.7      0 short   pass   13,435      93,183
release 1.4        84198b6    make signoff       +77.2     0           +3.1      0 short   pass   13,431      93,121
1066, tree held    e090c10    whole sign-off     +15.0     0           +8.5      0 short   pass   15,397      n/k
1066, ECO margin   e217f19    whole sign-off     +14.6     0           +8.5      0 short   pass   15,398      108,356
dry run, tree      e217f19    whole sign-off     +15.3     0           +8.5      0 short   pass   15,398      108,356
release 1.5        9442b24    make signoff       +77.2     0           +3.1      0 short   pass   13,431      93,121
=================  =========  =================  ========  ==========  ========  ========  =====  ==========  ======

n/k: not kept. 054c9ce+ is that commit with both scan controls free in the
layout, a change that was not committed; a4127a7+ is the RTL of that commit
with the first version of the routing stages, before they were committed.
Routed rows give sign-off's setup and hold slack over all corners and modes,
"0 short" for a global route with no gcell edge short of tracks (some edges
exceed the adjusted capacity), sign-off's DRC verdict (the router itself left
no marker in any routed run) and the cells after the last stage. The last
rows from 5dc7d4e on ended with SIGNOFF PASS, and the second stepping's hold
counts 10 ps of uncertainty, as do the speed grade's rows (1066, at 937.5 ps).
The two rows at cb7e73c are the release run of 1.2 (``make signoff
--release``, ``make_signoff.rst``), in which the speed grade with spares gave
DEF 966e6a31 and the metal-only dry run on it DEF dd42b92e. The dry run adds
no cell, so its cells are the speed grade's 105,011 after the closing ECO
(``speed_grade_1066.rst``). Neither record gives a global-route figure for
these layouts.
The compact's rows count 10 ps of hold uncertainty. Its run L ended with
SIGNOFF FAIL (static drop, one data transition and the record check;
``compact.rst``), and its runs before L did not reach a routed ECO clean
enough to sign off. Run R (DEF dbd1e349) gave SIGNOFF PASS and wrote the
compact's rows of ``signoff.csv``; its cell area is the cells without taps of
``make cell-classes``, as is L's. The row at dd85c4c is the release run of 1.3, which
rebuilt R from a fresh clone to the same DEF dbd1e349 and signed it off as a
release run, with the four released DEFs unchanged (``make_signoff.rst``).
The rows named "repaired" are the layouts of the repaired RTL, each judged by
its configuration's whole sign-off with SIGNOFF PASS (``rtl_repair.rst``);
they name the commit whose files rebuild the layout, and the global routes
left no gcell edge short of tracks. The rows "base, macro leads" and
"stepping, leads" replace the repaired base and stepping (``base_leads.rst``),
and the row of release 1.4 gives the base's figures in that release run.
The rows "1066, tree held" and "1066, ECO margin" are the speed grade with its
clock tree held through the repair on the global routes (``speed_grade_tree.rst``).
The first ended with SIGNOFF FAIL on one data transition (75.5 ps at SS
against 75 ps), with every other check passed; its DRC column gives the drc
check's verdict. The second and the dry run on it gave SIGNOFF PASS and
replace the repaired speed grade and dry run. The row of release 1.5 gives
the base's figures in that release run, in which the speed grade and the
dry run gave the figures of their rows above.
The first layout of the speed grade failed only its record check, which had
no row of it yet; its slack is that of ``signoff run --only
slack,electrical,clocks`` on the same layout. The trial netlist run is ``make place`` at 8
threads (the RTL, constraints and flow are those of 3f8f850).

``punata_placed.png`` is the layout of 5dc7d4e after detailed placement
(``make runs-picture``) and ``punata_routed.png`` the routed base of 49fd4e8
(``make runs-picture-routed``), both the flow's pictures shrunk by
``scripts/shrink_png.py``. The unit pictures are drawn from the repaired
layouts (``make runs-picture-units``): ``punata_units.png`` the base at
158b1d9 (DEF b9e926e2), ``punata_1066_units.png`` the speed grade with
spares at e217f19 (``REVISION=1066``, DEF 53652306) and, at 57019cd,
``punata_compact_units.png`` the compact derivative (``REVISION=compact``,
DEF 5b2ba394).
In the unit pictures each unit's standard cells have their own colour (legend
below the layout), and so do the spare cells. Each macro is tinted with its
unit's colour: the region-table macros on the left, the tracker banks in the
middle and the merge buffer's register files on the right. The thin red and
blue lines are the VDD and VSS straps on M8 and M9. The west ports are on the
left edge and the fabric ports on the right.

Records
-------

* ``compact.rst``: the compact derivative's runs, their overflow per layer,
  cell area by class, and what is open
* ``merge_entries.rst``: the MERGE_ENTRIES setting and the corrected size
* ``placement_timing.rst``: the long paths fixed in the RTL, from -273 ps to +21.1 ps
* ``scan_enable.rst``: how the layout treats scan_en and test_mode
* ``ci_bench_link.rst``: a CI run whose bench did not build
* ``one_beat_stores.rst``: the one-beat phase that failed, and the close rule that fixed it
* ``signoff_routed_first.rst``: the first whole sign-off of the routed layout
* ``rtl_freeze.rst``: the RTL freeze and the changes that the first pass called for
* ``routed_closure.rst``: the fixes after the first whole sign-off, and the last run
* ``signoff.csv``: the figures of the last whole sign-off, written by its ``--record``
* ``macro_clock_lead.rst``: the cause of the macros' clock-lead miss and its three fixes
* ``base_record.rst``: the signed-off base's worst paths, clock trees, hold buffers and power
* ``eco_headroom.rst``: the base's hold and slew headroom under the second stepping's figures
* ``timing_eco.rst``: the second stepping as a timing ECO, before and after
* ``views.rst``: the hand-off views of every revision and their read-back
* ``make_signoff.rst``: ``make signoff`` from a fresh clone, releases 1.0 to 1.5, and the targets of releases 1.2 and 1.3 and what each closed and left open
* ``speed_grade_1066.rst``: the 1,066 MHz speed grade, what limited each stage, before and after
* ``metal_eco.rst``: the metal-only stage's dry run on the speed grade with spares
* ``rtl_repair.rst``: the three RTL repairs, their testbench cases, the scan enable's timing, and every revision laid out again and signed off
* ``base_leads.rst``: the base's macro clock leads and stale port budgets, fixed in the flow, and the base and stepping signed off again
* ``bench_order.rst``: the testbench's order at each clock edge, and the bench figures of both simulators before and after
* ``speed_grade_tree.rst``: where the speed grade's port-register spread arose, the clock tree held through repair on the global routes, and the speed grade and dry run signed off again
* ``mutants.rst``: the close-turn survivor caught by an extra bench, why the fence's settle-count survivor stays, and why the merge buffer's two survivors change nothing at the ports
