The 1,066 MHz speed grade
=========================

These runs were made on the RTL of 0f4145b. The layouts of the repaired RTL,
their settings and their sign-off are in ``rtl_repair.rst``.

The speed grade is a third revision of Punata with the RTL of release 1.0,
clocked at 937.5 ps for an SoC whose LPDDR5X runs at 8,533 MT/s. It keeps the
base's outline, pins, pin order, macro places and power grid, and has its own
netlist, placement, scan chains, clock trees and routing in
``build/synth_1066`` and ``build/flow_1066`` (``make eco REVISION=1066``). Its
settings are the base's with the changes in ``flow/settings_1066.mk``, and its
constraints are ``constraints/punata_1066_*``. Its layout was built by the
flow of 4b3aa5b, and ``signoff run signoff/punata_1066.toml --record`` on it
gave SIGNOFF PASS and wrote the rows of ``runs/signoff.csv`` committed at
f1f3632. No RTL change was needed.

Two faults of the flow's own timing were fixed first, each selected by a
setting of the speed grade alone. The base and the second stepping rebuilt
after every change of the shared scripts to their released DEFs (SHA-256
21ac15da and b3b90f9c), and ``make signoff`` checks this on every run.

* The layout tool times an output delay's reference pin like a capture clock,
  at its early, derated arrival for setup and its late one for hold, so the
  flow read output paths up to 43 ps worse than sign-off at SS and 24 ps worse
  in hold at FF. ``OUTPUT_DELAY_FROM_ARRIVAL=1`` counts each such delay from
  the pin's own arrival, late at SS for setup and early at FF for hold, as
  sign-off does, and chooses the reference register again on extracted wires.
  On the base's layout with sign-off's parasitics, every output then read
  within 0.7 ps of sign-off (``l2_rel_valid`` to ``l2_acq_ready``: +76.7 ps
  setup and +35.3 ps hold, as in sign-off, against +34.1 and +11.1 ps before).
* The timing-driven placer turned the two-endpoint narrowing of the
  functional reset bound into another placement (+12.8 to -226.6 ps with the
  same netlist). The runs were the same until the placer's first built-in
  repair, no reset path was ever critical, and seeds alone spread the base's
  placed slack from +12.8 to -110.8 ps (constraints record, section on the
  wider functional reset bound). ``PLACE_TIMING_DRIVEN=0`` places by wire
  length, zones and density and repairs setup on the legal placement, and
  then both bounds and a repeated bound gave the same placed DEF.

What limited each stage
-----------------------

Synthesis at 937.5 ps gave 62,753 cells (the base 63,385) with an estimated
worst slack of -27.8 ps on the CSR event counters' 32-bit increment and the
merge buffer's open count, before placement and with ideal clocks.

The floorplan took the base's outline, pins and macro places from its routed
DEF, and its grid came out equal to the base's (107,402 lines of special
wiring). Utilization at the floorplan is 51.90%, under the speed grade's own
ceiling of 54% (``make check-floorplan REVISION=1066``).

The first placement used the base's timing-driven placer and reached -85.8 ps
(TNS -677.7 ps) with 100,828 cells. Its worst paths were the east inputs
``rcl_ack_ready`` and ``rcl_msg_valid`` into ``u_reclass``, placed beside the
region table about 230 um from its pins, where 437.5 ps must cover the wire,
its repeaters and the state logic. The shorter cycle and the 75 ps limit on
data transitions left about 7,300 more buffers than the base's placement, a
BUFx2 of 53 ps at the pin among them::

  500.0  500.0 v input external delay
   53.2  561.6 v load_slew49556/Y (BUFx2_ASAP7_75t_R)
   ...
   27.2  975.3 v _108273_/Y (AO21x1_ASAP7_75t_L)
              -85.8   slack (VIOLATED)

With the placement by wire length and setup repaired after legalization, the
same netlist placed at +42.3 ps and 0 TNS with 89,260 cells.

The clock-tree stage hung each macro 40 ps ahead of the registers' mean at FF,
the lead derived for 10 ps of hold uncertainty (specification, The 1,066 MHz
speed grade). At that lead the nearest taps with the right arrival lay
further off, and one branch ran 166 um from its tap on a BUFx8, which left
106 ps of slew at the pin-side buffer of region-table way 1. The tap search
now also holds that wire's slew to 50 ps where a revision sets
``MACRO_CLOCK_WIRE_MAX_SLEW``, and the routed layout has no clock pin over
its limit.

Global routing left no gcell edge short of tracks (637 edges over the
adjusted capacity, against 721 for the base) and detailed routing left no
violation. With the base's flow timing, the first routed layout read the
input-to-output path at -12.2 ps of hold, a reading of the layout tool alone.
With the output budgets counted as sign-off counts them, the final one read
+38.5 ps setup at SS and +5.5 ps hold at FF, and the closing ECO changed
0.1 um2 of cells.

Sign-off's worst setup path is ``l2_rel_valid`` to ``l2_acq_ready`` (+41.1 ps
at SS), three cells between two 400 ps budgets in a 107.5 ps window. The worst
register path is the region table's class queue in ``u_classifier`` (+47.7
ps), and the worst hold a merge buffer's row register at +6.6 ps at FF with
10 ps of uncertainty.

========================  ==============  ==============  ==============  ==============
Stage (flow's reports)    First layout,   First layout,   Final layout,   Final layout,
                          setup at SS     hold at FF      setup at SS     hold at FF
========================  ==============  ==============  ==============  ==============
placement                 -85.8 ps        +14.8 ps        +42.3 ps        +11.1 ps
clock tree                +20.5 ps        -10.3 ps        +14.5 ps        +10.0 ps
global route              +5.5 ps         -11.4 ps        +12.2 ps        +7.9 ps
routed, after the ECO     +19.2 ps        -10.4 ps        +38.5 ps        +5.5 ps
sign-off                  +51.0 ps        +7.0 ps         +41.1 ps        +6.6 ps
========================  ==============  ==============  ==============  ==============

The first layout is the flow of bdb5059 (the base's placement and timing with
the speed grade's constraints, floorplan and clock lead), the final one that
of 4b3aa5b and on. Placement is timed with ideal clocks. The first layout's
hold figures at FF are the input-to-output path as the layout tool reads it,
and its sign-off figures come from ``signoff run --only
slack,electrical,clocks``, whose worst setup path was a register path in
``u_east`` (+51.0 ps) and worst hold an east input (+7.0 ps). Its sign-off
setup was 10 ps better than the final layout's, whose worst is the
input-to-output path, and both pass.

Before and after
----------------

The base is release 1.0 at 1.0 GHz (its whole sign-off in ``make signoff`` at
bed8b19, equal to the release run at 883d27e). The speed grade is its whole
sign-off at f1f3632, with the flow's reports of the same layout where sign-off
gives no figure. Slack by group comes from ``make base-record``, which times
the routed database with sign-off's parasitics. That session reads paths to
an output port as the layout tool does, so sign-off's figure is given for the
input-to-output path.

=================================  ==========================  ==========================
Figure                             Base, 1.0 GHz               Speed grade, 937.5 ps
=================================  ==========================  ==========================
setup WNS at SS, all groups        +76.7 ps                    +41.1 ps
setup TNS at SS                    0                           0
clk register to register           +91.4 ps                    +47.1 ps
input to register                  +84.1 ps                    +56.8 ps
register to output                 +122.5 ps                   +52.7 ps (layout tool)
input to output (sign-off)         +76.7 ps                    +41.1 ps
into macros                        +124.4 ps                   +120.4 ps
out of macros                      +507.2 ps                   +432.9 ps
clk to ring_clk, ring_clk to clk   +756.9 ps, +701.9 ps        +680.4 ps, +662.1 ps
hold WNS at FF                     +7.2 ps (5 ps uncertainty)  +6.6 ps (10 ps)
worst data transition at SS        78.3 ps (limit 100)         69.5 ps (limit 75)
cells after the closing ECO        92,941                      103,240
hold buffers                       5,065, 2.95% of cell area   9,943, 5.40%
SLVT share of cells                4.1%                        7.5%
utilization at the floorplan       51.99%                      51.90%
utilization, routed (sign-off)     60.6%                       64.3%
clk insertion, mean, SS / FF       295.8 / 177.1 ps            272.3 / 162.9 ps
clk port-register skew, SS         10.0 ps                     14.4 ps
clk skew over all registers        25.0 ps                     32.3 ps
ring_clk insertion, mean, SS       102.6 ps                    78.3 ps
macros' clock lead at FF           47.9 to 55.5 ps (aim 50)    37.1 to 46.2 ps (aim 40)
power at the workload (TT)         125.4 mW                    136.8 mW
static drop, VDD / VSS             1.23% / 1.21%               1.31% / 1.30%
=================================  ==========================  ==========================

The speed grade's power rose by 9.2%, of which 7.3 mW is the macros' scaled
figures (3.2 and 2.2 mW in place of 3 and 2 mW). Its drop of 1.31% on VDD is
where the plan put it (about 1.32%). The clk skews are sign-off's ``clocks``
figures, the port-register skew measured against the mean. The layout-target
check, which takes the whole spread of the port registers, read 28.6 ps at SS
against its 30 ps target (19.9 ps on the base).

Worst endpoints
---------------

Functional setup at SS, slack in ps, from ``make base-record REVISION=1066``
with sign-off's parasitics; the input-to-output row is sign-off's own.

=======================  ==================================  ==========================================
Group                    Three worst endpoints               What limits the worst
=======================  ==================================  ==========================================
clk register to          +47.1 within u_classifier           20 cells, 761 ps, the class queue fed from
register                 (``read_line`` to                   the region row read, and 43 ps of skew
                         ``queue_class``); +48.3, +52.1
                         within u_merge_buffer
ring_clk register to     +9,163.4, +9,165.1, +9,165.2        nothing: a 10 ns cycle
register                 within u_ring_node
input to register        +56.8, +67.6, +69.6,                the fabric's 500 ps and 10 cells, 244 ps
                         ``rcl_msg_valid`` to u_reclass      from the east pins
register to output       +52.7, +86.5, +101.0, u_reclass     172 um from the register to its east pin;
                         to ``rcl_ack_page``                 the layout tool's reading, up to 24 ps
                                                             short of sign-off's
input to output          +41.1 (sign-off),                   400 ps budgets on both sides leave
                         ``l2_rel_valid`` to                 107.5 ps for 3 cells and the port buffers
                         ``l2_acq_ready``
into macros              +120.4, +122.1 u_tracker to its     20 cells, 543 ps, and 135 ps of skew from
                         bank 3; +124.2 u_walker to          the macros' clock lead at SS
                         bank 7
out of macros            +432.9 tracker bank 6 to            the macro's clock to output
                         u_tracker; +456.3, +456.4 merge
                         byte valids to u_east
clk to ring_clk          +680.4, +682.8, +684.6 within       the 937.5 ps bound on the crossing
                         u_ring_node
ring_clk to clk          +662.1, +662.5, +662.7 within       the same bound
                         u_ring_node
=======================  ==================================  ==========================================

Functional hold at FF, with 10 ps of uncertainty:

=======================  ==================================  ==========================================
Group                    Three worst endpoints               What limits the worst
=======================  ==================================  ==========================================
clk register to          +6.6 within u_merge_buffer          one cell from the landing data to the row
register                 (``landing_data`` to                register, whose clock arrives 31 ps later
                         ``row_data``); +7.1 u_west to
                         u_merge_buffer; +7.5
ring_clk register to     +9.9, +10.0, +10.1 within           a scan input fed from its neighbour
register                 u_ring_node
input to register        +9.7, +10.3, +10.4,                 the ring's 0 ps minimum input delay
                         ``ring_in_data`` to u_ring_node
register to output       +19.0, +19.3, +21.3 to              0 ps minimum output delay
                         ``scan_out``
into macros              +23.6, +24.5, +24.6 u_merge_buffer  the macros' 50 ps hold against a 40 ps
                         to its register files               lead and 2 cells
out of macros            +117.6, +117.8, +117.9 byte         nothing: the macro's clock to output
                         valids to u_east
=======================  ==================================  ==========================================

Hold into the macros kept +23.6 ps, as the specification's derivation of the
40 ps lead expected (about 23 ps on the shortest path). The shift mode's
worst setup is +667.6 ps and its worst hold the functional figure.

Spare cells (release 1.2)
-------------------------

The layout above is release 1.1's (DEF 1fadaf62). The speed grade now tapes
out with 170 spare clusters (specification, Spare cells and metal-only
changes), inserted after the second global placement by ``flow/spares.tcl``
and fixed at free sites, and it is built with ``make eco REVISION=1066`` at
2b7bdbc to DEF 966e6a31. Global placement is the same as release 1.1's, so
the change starts at repair.

The first layout with clusters left the clusters to the legalizer, which
spread a cluster in a crowded channel over up to 88 um. With clusters fixed,
repair took another course and wire length after placement rose from 677 to
719 um per 1,000 (HPWL 676,717 to 719,025 um). Clusters at the channels'
mouths and the macros' corners sat in the corridor along the north macros'
south edge, and global routing left 1,395 tracks of overflow (637 before), a
60 ps clock detour on the merge buffer's landing registers and 605 slew
violations. A run without the spare flops was worse (-70.3 ps at global
route), so the tree's 164 extra sinks were not the cause. Anchors off the
gaps now keep 3 um from the halos, and every gap between macros (back to
back and between units too, not only the pin channels) gets its own column,
so the greedy step no longer drops clusters at the mouths. The last anchors
also keep a 1 um bin and the cluster's own 1.72 um inside the reach, after
a run at 2 um bins read 15.01 um on an output buffer at the die's edge.

Two last faults were left to the ECO stage. One net kept a detour of the
first routes around the classifier's south macro (98 ps of slew from a
BUFx12f over 21 um), and one clock leaf of 17 sinks in the gap beside it kept
71 ps at its far sinks with the tree's largest buffer. The speed grade's ECO
now routes such a net again and splits such a leaf (``ECO_REROUTE_SLEW``,
``ECO_SPLIT_CLOCK_LEAVES``, off for the released revisions, whose DEFs stayed
21ac15da and b3b90f9c). A trial with 2 ps of hold margin in the ECO cost
27 ps of setup and was dropped. The final layout needed neither fix and ended
with no slew violation in the flow, setup +28.8 ps at SS and hold +6.5 ps at
FF.

``signoff run signoff/punata_1066.toml`` on it gave SIGNOFF PASS (30 passed,
record 20 of 20 within 2% of release 1.1's rows). The table compares it with
release 1.1's sign-off, with ``make base-record REVISION=1066`` for the
groups.

=================================  ==========================  ==========================
Figure                             Release 1.1 (1fadaf62)      With spares (966e6a31)
=================================  ==========================  ==========================
setup WNS at SS, all groups        +41.1 ps                    +39.7 ps
clk register to register           +47.1 ps                    +39.3 ps
input to register                  +56.8 ps                    +49.4 ps
input to output (sign-off)         +41.1 ps                    +46.4 ps
into macros                        +120.4 ps                   +105.3 ps
out of macros                      +432.9 ps                   +443.2 ps
hold WNS at FF (10 ps)             +6.6 ps                     +5.7 ps
worst data transition at SS        69.5 ps (limit 75)          70.0 ps
cells after the closing ECO        103,240                     105,011 (2,210 spares)
hold buffers                       9,943, 5.40%                9,199, 4.79%
SLVT share of cells                7.5%                        7.1%
utilization at the floorplan       51.90%                      51.90%
utilization, routed (sign-off)     64.3%                       64.8%
clk insertion, mean, SS / FF       272.3 / 162.9 ps            255.9 / 151.8 ps
clk port-register skew, SS         14.4 ps (sign-off)          12.2 ps (sign-off)
port registers' spread, SS         28.6 ps (target 30)         19.9 ps
clk skew over all registers        32.3 ps                     34.0 ps
macros' clock lead at FF           37.1 to 46.2 ps (aim 40)    38.4 to 45.0 ps
power at the workload (TT)         136.8 mW                    137.0 mW
static drop, VDD / VSS             1.31% / 1.30%               1.31% / 1.30%
spare clusters                     none                        170
spare area                         none                        245.4 um2, 1.64% of cells
reach, placed / final (limit 15)   none                        12.64 / 12.74 um
spare flops on clk / ring_clk      none                        164 / 6
spares' power, internal            none                        0.220 mW (0.27%)
spares' leakage                    none                        0.0024 mW (0.10%)
=================================  ==========================  ==========================

The spares' power comes from sign-off's table of instances
(``scripts/spare_power.py build/signoff/1066/power/instances.tsv``), and is
almost all the spare flops' clock pins. Their area is 1.64% of the cell area
where the plan expected about 1%, because the reach holds every kind within
15 um (a cluster per 278 um2 of standard-cell area plus 42 in the gaps and
52 where the lattice left a bin out of reach), and the distance wins over the
area. The ring_clk clusters are the six within 15 um of the ring node, and
``crossings`` passed with 111 crossings. Sign-off's
structure check passed with no allowance for the spares: their open outputs
and tied inputs are not ports, so the configuration lists none.

Not covered
-----------

The typical corner is timed by sign-off only. The macros have a typical view
only, so every figure through them is an estimate. The first layout's whole
sign-off failed only its record check, since no row of ``punata_1066``
existed then; the final layout's run wrote those rows and passed every other
check. The speed grade has no ECO revision of its own.
