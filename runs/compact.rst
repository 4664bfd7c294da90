Compact derivative
==================

These runs were made on the RTL of 0f4145b. The layouts of the repaired RTL,
their settings and their sign-off are in ``rtl_repair.rst``.

The compact derivative lays out the base's netlist in an outline of at most
30,000 um2, with the second stepping's constraints and the speed grade's
spare cells. These are the runs that decided its settings
(``flow/settings_compact.mk``). All were made with ``make ... REVISION=compact``
at 8 threads on the RTL and netlist of release 1.2; the commit named is the
one whose flow scripts they ran, with the trial setting named in the table.
Overflow is the global router's own count of tracks over the adjusted
capacity, before repair on the routes (the final congestion report of the
first global route), per layer.

Runs
----

===  ======================================  ======  ======  ======  =====  ======  =======  =========  ========
Run  Change against the run above            M2      M4      M6      Sum    WNS     Buffers  Overflow   Stopped
                                                                            (ps)    by GR    after
                                                                                    repair   repair
===  ======================================  ======  ======  ======  =====  ======  =======  =========  ========
r1   ratio 2.0, base's grid and routing      491     975     4,959   6,454  -31.6   12,361   31,898     GR
r2   ratio 1.9, M6 straps every 10.8 um      227     534     3,240   4,036  -24.1   14,296   22,764     GR
A    M4 and M6 reserve 0.20 and 0.15         82      154     907     1,157  -15.3   13,555   (stopped)  GR
B    and the macros' M5 straps every 2.16    51      123     950     1,129  +0.9    8,576    2,308      GR
r4   and chains by clock gate                54      120     744     932    -80.7   9,531    3,998      ECO
C    reserve 0.15, M6 0.10                   7       25      229     262    -22.6   7,805    469        ECO
D    and no M6 straps                        3       20      157     180    -4.2    5,189    179        DR
E    C with the core's M5 pairs centred      (lost)  (lost)  (lost)  183    (lost)  1,869    58         (lost)
F    E with the south pins in base order     40      117     389     553    -96.0   10,382   537        ECO
G    F's routing, ECO routes again           (F)                                                        ECO
H    G, and stuck markers' nets anew         (F)                                                        ECO
I    G, then every net anew from its guides  (F)                                                        ECO
J    G, macros' stacks of 3 cuts             1       4       107     112    +10.3   4,154    82         ECO
K    J, ECO repair 10% inside the limit      (J)                                                        ECO
L    K, merge macros' stacks at 8 cuts       0       0       91      91     +10.8   1,776    80         sign-off
M    L, their M5 straps every 1.08 um        22      57      194     276    -87.2   7,583    164        ECO
N    L, keep-out strips off after placing    3       1       130     134    +10.0   423      27         DR
O    N, register files' M5 every 1.44 um     0       1       86      87     -12.0   172      11         ECO
P    O, branch drivers, 45 ps at macro pins  0       1       91      92     -32.9   174      10         ECO
Q    P, root BUFx24, three retuning rounds   (O)                                                        CTS
R    Q, BUFx2 delays in the branches         0       0       78      78     +20.7   188      22         sign-off
===  ======================================  ======  ======  ======  =====  ======  =======  =========  ========

WNS is the flow's setup slack at SS on the global routes before repair.
"Buffers by GR repair" is what repair on the global routes added for slew
(RSZ-0038), against 215 in the speed grade. Runs r1 to B were made at
759403d with the settings given on the command line or in a scratch copy of
the settings file; r4, C and D at 924736e and the settings file of the row.
E ran at cbf178d, F at efc7459, G to I at efc7459 with the ECO script of
the working tree of their time (H's marker-net retry was committed and then
taken out again), J, K and M on a copy
with the trial setting of their row in its settings file, and L at 9a2a570,
whose settings file was the compact's until N. N to R ran at the working
tree of e4f93e0 with the flow and settings changes of their rows, which were
committed as cba9f71 and 96b1805; R is the compact's present settings. Rows
G to I and K reuse the routed layout of the row named in brackets and change
only the ECO; rows P to R keep O's placement, which their changes (at the
clock tree) do not touch, and their figures are those of their own global
routes. WNS before repair on P's routes is -32.9 ps, where O's read -12.0 ps;
repair on the routes met setup in both.

What each run showed
--------------------

**r1, ratio 2.0.** At 244.08 um by 122.04 um the netlist started at 59.0% and
placed with +57.3 ps, but global routing left M6 6,459 tracks over its
adjusted capacity, and the band report (``make band-congestion``) read M2, M4
and M6 at 100 to 107% of their tracks in the classifier and tracker zones,
over the macro rows as much as in the band. Repair on these routes took the
crowded gcells as a sign that routes would grow, buffered 11,311 nets
(RSZ-9914 named 12,075 nets as too near their slew limit), and the
incremental routes then overflowed by 31,898 tracks, for -150.9 ps.

**r2, ratio 1.9 and M6 straps every 10.8 um.** The plan's first change for an
overflowing band. At 238.03 um by 125.28 um the band is 3.2 um taller and
horizontal wires 2.5% shorter, and halving the M6 straps gave the core back
about 7% of its M6 tracks. Overflow fell to 4,036, M6 still 3,240, and repair
again blew up.

**A and B, the reserve on M4 and M6 and the macros' M5 straps.** The band's
long west-to-east wires run on M4 and M6 and need less of the detailed
router's reserve than the pin layers below, so A kept 20% on M4 and 15% on M6
instead of 25%. Over the macros each M5 strap meets the M8 mesh through a
stack of vias with M6 pads, and B set the macros' M5 straps 2.16 um apart
instead of 1.08, which halves those stacks. B brought overflow to 1,129,
about the speed grade's 1,264, and +0.9 ps before repair.

**r4, chains by clock gate.** ``SCAN_ORDER = gate`` stitches each chain's
strip by clock gate. On the speed grade at the clock tree it cut hold cells
from 7,134 (550.3 um2) to 2,000 (158.0 um2), and on the compact the hold cells
after the tree were 117.7 um2 against 515.2 in B. Detailed routing left 9
markers, all M6 spacing at east-edge pins (below), and the ECO then rerouted
2,875 nets in the crowded layout and left 1,210 markers.

**C, a smaller reserve.** All gcell edges still had free tracks, and detailed
routing of r4 had closed to 9 markers, so the reserve was cut to 15% on every
layer and 10% on M6. Overflow after repair fell to 469, and the routed layout
read +16.2 ps setup and +6.1 ps hold (FF, 10 ps) before its ECO, with 691 slew
violations that the ECO was taking down (272 after its first pass). The same
9 M6 markers stayed, and one short from the ECO's reroute stopped extraction.

**D, no M6 straps.** The 9 markers sat where an east-edge M6 pin's route
leaves along the track next to the end of an M6 strap (for example
rcl_ack_page[15] at y 21.904 um, 0.036 um from the strap at 22.1 um). The
straps were only a sideways path between the M5 straps, which meet the M8
mesh through stacks of their own, so D left them out. Global routing was the
least crowded so far, but with the M6 straps gone the router put more on M6
over the north merge macros, and detailed routing ended with 2 shorts there
("more nets than tracks", at 155.1, 109.9 um and 161.5, 120.8 um), which
stopped extraction. D is not taken.

**E, M5 straps centred.** The east-edge markers had a plainer cause. The
core's M5 pairs stand every 5.4 um from 0.3 um, and at 238.03 um the last
one ends 0.07 um from the east edge (in the base, 0.83 um). The M6 straps
reach to that pair's vias, so they stop 0.07 um short of the east pins, and
a pin on the track beside a strap has no way out. In the base, the same
rules leave 0.83 um, and the router passes. E keeps C's M6 straps and
centres the M5 pairs between the edges (``PDN_M5_OFFSET = centred``: 43
pitches from 2.76 um, at least the base's 0.3 um from each edge).

E's per-layer figures, its setup before repair and the end of its ECO were
lost with the machine that ran it. Its global routes read +17.9 ps of setup
at SS and +9.3 ps of hold at FF after repair, with 250 slew violations, and
its detailed routing closed with no marker.

**F, south pins in the base's order.** The pin-order check on F's floorplan
found two south pins swapped: ``ring_in_addr[7]`` and ``scan_out[12]`` stand
one M7 track (0.064 um) apart in the base, and scaling brought them closer
than a track, so that snapping each to its nearest track reversed them. E and
the runs before it had the same swap. The floorplan now walks the south
edge in the base's order and gives each pin its layer's nearest track beyond
the pin before (commit efc7459). The pins moved by at most a track, but
global placement came out otherwise: the first global routes left 553 tracks
of overflow, 389 of them on M6, setup read -96.0 ps at SS before repair, and
repair on the routes took 10,382 buffers in 9,060 nets where E took 1,869.
After repair the routes read -14.4 ps at SS and -18.4 ps of hold at FF, with
757 slew violations and 74.0% utilization. Detailed routing closed with no
marker, at +32.7 ps setup (SS) and +4.1 ps hold (FF) and 739 slew
violations. The ECO took these to 313, 145 and then 94 in its first three
passes, but the third pass's detailed routing stopped with 13 markers, 12 of
them M6 shorts within a micron of the west edge of the north-west table
macro (``u_classifier.g_way[0]``), and extraction refused the shorts.

**G, the ECO routes again.** Over the two table macros of the north row
only M6 runs west to east, and the nets that cross them change layer at the
macros' edges beside the macro grid's first M5 strap (x = 22.96 um). The
router's own note named the macro and said that a further call would go on
from the wires. With ``ECO_ROUTE_RETRIES`` the ECO calls it again while
markers remain: in the third pass the markers went from 13 to 12, 2 and 0,
but the fourth pass left 18, then 15, 15 and 14 at both edges of the same
macro, and the ECO stopped.

**H, stuck markers routed anew.** Where a further call left as many
markers as the one before, the ECO took the wires of the nets in the markers
away and routed them globally again before the next call. In the fourth
pass the markers went from 15 to 16 and then 20 with 29 and 37 nets routed
anew, so H was stopped.

**I, every net anew from its global routes.** F's first detailed routing
of the same layout had closed with no marker in a minute and a half, while
each further call of the ECO took four to five minutes on its crowded
wires. After one further call, the ECO took the wires of every signal net
and routed them all again from their global routes. That call ended with
1,356 markers, so the ECO keeps only further calls from the wires (G).
With G's calls and the ECO cut to three passes, F's layout closed its
routing at -15.4 ps of setup at SS, +7.4 ps of hold at FF and 94 slew
violations, at 74.3% utilization: not a layout to sign off.

**J, the macros' stacks with three cuts a side.** Over a macro only M6 runs
west to east, and F's overflow sat in the column of the two west table
macros (x 20 to 40 um, 362 of its 537 tracks after repair) and over the
macro rows (M6 there 237 tracks over its capacity after repair, by
``make band-congestion``). Every macro-grid M5 strap
meets each M8 strap through a stack whose M6 pad has eight cuts (0.58 um),
and a wire across the macro cannot pass a pad's track anywhere, so the pads
took about one M6 track in eight over every macro. J keeps three cuts a side
in the macros' stacks (``PDN_MACRO_STACK_CUTS = 3``; the core's stay at
eight). Overflow before repair fell from 553 to 112 tracks, setup before
repair from -96.0 to +10.3 ps, and repair on the routes took 4,154 buffers
instead of 10,382. Detailed routing closed with no marker at +14.4 ps of
setup and +6.6 ps of hold, with 487 slew violations. The ECO's first four
passes routed clean, but left 200, 105, 87 and 79 slew violations, and
the fifth pass's routing stopped with 77 markers at the south-east corner
of the south-west table macro. Sign-off's ``ir`` check alone, run on J's
detailed routes, read a static drop of 3.16% on VDD (22.1 mV at
``u_merge_buffer.u_byte_valid``) and 2.17% on VSS (15.2 mV at
``u_merge_buffer.g_data[1]``), over the 2% limit. The tracks came at the
cost of the drop.

The 469 pins over the slew limit after J's detailed routing belong to 450
cells. Of these, 176 stand within 21 um of the south edge between x = 0 and
140 um, among the south row of macros, and 98 between x = 100 and 140 um
above y = 84 um; scan-enable and scan-input pins of the classifier's flops are among
the worst (154 ps at ``u_classifier.read_rows[3][40]`` SE against 75 ps).

**K, ECO repair 10% inside the limit.** In each of J's ECO passes repair
judged all but 1 to 25 drivers within the limit on its estimate, yet the
extracted routes then broke it at 200, 105, 87 and 79 pins: repair to the
limit itself leaves the next route to decide. K repairs to 10% inside it
(``ECO_SLEW_MARGIN = 10``) on J's routed layout. Its passes left 180, 122,
84 and 69 slew violations, routing clean, but the fifth left 153 and setup
at -118.2 ps at SS, so K is no closure either.

**L, the merge buffer's macros keep eight cuts.** The worst drops in J were
at two of the merge buffer's register files, while the crowded columns are
the table and tracker macros'. L keeps three cuts a side over the table and
tracker macros and eight over the register files
(``PDN_FULL_STACK_MACROS = fakeregfile_64x64``). This is the best run so
far. The first global routes overflowed by 91 tracks, all on M6, setup read
+10.8 ps before repair, and repair on the routes took 1,776 buffers. The
routes after repair read +44.7 ps of setup at SS and +5.7 ps of hold at FF
(10 ps of uncertainty) with 80 tracks of overflow, and detailed routing
closed with no marker at +57.3 ps and +9.3 ps, 72.2% utilization and 124
slew violations. The ECO's five passes all routed clean and left 47, 23, 14,
10 and then 5 slew violations, at +50.7 ps of setup at SS and +7.9 ps of
hold at FF. Three more passes, tried on a copy, stayed at 5. They are one
data net and one clock net:

* ``net53128`` joins two repair buffers 13 um apart in the bottom row
  (x = 120.6 and 133.9 um), but its route climbs to y = 49 um and back, so
  ``load_slew54569/A`` sees 87.9 ps against 75 ps;
* ``u_merge_buffer.u_held_gate.u_icg``, already the largest clock gate
  (ICGx8DC), drives eight BUFx6f leaves of the held-valid registers
  directly, and four of them see 61.2 to 62.0 ps against the 60 ps clock
  limit. The ECO sizes the tree's buffers, not the clock gates.

Sign-off's ``ir`` check alone on L's detailed routes read 2.07% on VDD
(14.5 mV at ``u_merge_buffer.u_byte_valid``), 0.07 points over the limit,
and passed VSS.

**M, the register files' M5 straps every 1.08 um.** L's drop of 2.07%
was at ``u_merge_buffer.u_byte_valid``. M gives the register files' macro
grid M5 straps every 1.08 um, as the base has, with L's settings otherwise
(``PDN_FULL_STACK_M5_PITCH = 1.08``, tried on a copy at 40375af's scripts).
Sign-off's ``ir`` check on M's detailed routes passed at 1.28% on VDD and
0.94% on VSS. But global placement came out otherwise again: the first
routes overflowed by 276 tracks (M6 194), setup read -87.2 ps before repair,
repair on the routes took 7,583 buffers, detailed routing closed with no
marker but 574 slew violations, and the ECO's second pass left 130 markers.
L and M differ only in the grid over five macros in the merge zone, and F
and E only in two pins' tracks, yet their global routes differ four- and
three-fold. At this utilization the outcome of a change is read from one run
of it; the compact's settings stay at L's.

**N, the keep-out strips taken off behind placement.** In L three macros'
pin-side clock buffers stood far from their pins: ``g_bank[3]``'s 37 um west
of its clock pin, ``g_bank[2]``'s 27 um, and ``g_data[1]``'s on the far side
of its macro, 12.5 um off. The rows of the 12 um channel between
``g_bank[2]`` and ``g_bank[3]`` held cells only in the 1.7 um between the two
keep-out strips, which were empty: the legalizer takes the strips' partial
blockages (40% density for the global placement) for full ones, and its own
check names a cell placed in one. So each buffer went to the nearest gap
wide enough for it, and no branch of those macros met the slew limit. With
``PIN_KEEPOUT_RELEASE`` the clock tree stage takes the 17 strips off once the
cells are placed, so that the buffers meant for them, the tree's and the
repair's, may use that room. N is L's placement with that change: every
branch met its slew limit at the clock tree, and repair on the global routes
took 423 buffers instead of 1,776. After its retuning round its leads still
missed the aim by up to 9.5 ps at the clock tree, and N was stopped in
detailed routing for O.

**O, the register files' M5 straps every 1.44 um.** Between L's 2.16 um
(2.07%) and M's 1.08 um (1.28%, congested). The first global routes
overflowed by 87 tracks (M6 86), repair on them took 172 buffers, and
detailed routing closed with no marker. Sign-off's ``ir`` check alone on O's
layout after its ECO passed at 1.72% on VDD (12.0 mV) and 1.18% on VSS. The
ECO ended at +44.7 ps of setup at SS and +8.0 ps of hold at FF, port-register
skew at SS fell to 20.8 ps, but 8 clock pins stayed over the 60 ps clock
limit through all five passes, where the ECO may not touch the macros'
branches: the root net ``clknet_0_clk`` at 61.2 to 61.3 ps at six of its loads,
five of them the drivers of macro branches, and the pin-side buffers of
``g_data[1]`` and ``g_data[3]`` at 62.0 and 63.4 ps, 14 ps over their
placement estimates. Four macros' leads missed their aim of 50 +- 10 ps at
FF (35.8 to 62.7 ps).

**P, the branches' drivers and slews.** The tap-side driver is tried in
three sizes (``MACRO_CLOCK_DRIVER_SIZES``), the macro pins keep 45 ps
instead of 50 at the placement estimate, and the tapped tree net's slew at
the driver's input counts against 50 ps (``MACRO_CLOCK_TAP_MAX_SLEW``). The
ECO ended with no slew violation, at +40.6 ps and +6.8 ps, and port-register
skew was 15.5 ps at SS, but five leads missed (34.5 to 62.7 ps). With its
loads the root net read 62 ps at the estimate, so the root, the only tap
early enough for most macros, was given up, and the next taps were late.

**Q, a stronger root and more rounds.** The root buffer is a BUFx24 instead
of a BUFx16f, and macros that drift once all branches hang are retuned in up
to three rounds (``MACRO_CLOCK_ROUNDS``). The table and tracker macros then
settled within 1.5 ps, but the register files swung between rounds: from the
root their branches came 10 to 16 ps early, from the next taps 8 to 20 ps
late. Q was stopped at the clock tree.

**R, delays in the branches.** One or two BUFx2 may stand in front of the
branch's driver (``MACRO_CLOCK_DELAYS``), so that a branch from the root can
land between the two. At the clock tree every lead came within 4 ps of the
aim. The first global routes overflowed by 78 tracks, all on M6, with
+20.7 ps of setup at SS before repair and 188 repair buffers; detailed
routing closed with no marker, and the ECO's second pass left no slew
violation, at +35.5 ps of setup at SS and +7.7 ps of hold at FF with 10 ps
of uncertainty. On the final layout the project's layout targets (``make
check-layout REVISION=compact``) all pass: the 17 leads are 49.1 to 55.2 ps
at FF, port-register skew on clk is 17.6 ps at SS and 12.6 ps at FF, and
the spares reach every cell within 12.31 um.

Scan order and clock tree
-------------------------

Chains stitched by clock gate were measured on the speed grade at the clock
tree (run at b5b2d42 with ``SCAN_ORDER = gate`` in a scratch copy of its
settings). Hold cells fell from 7,134 (550.3 um2, 3.7% of cell area) to 2,000
(158.0 um2, 1.1%), those in front of scan inputs from 5,794 (442.7 um2) to 387
(29.2 um2), cell area from 14,782.3 to 14,474.8 um2, and setup at SS rose from
+6.6 to +37.0 ps. Chain lengths were unchanged. The clock gate changes along
the chains fell from 9,120 to 397, for about 6% more scan wire. The compact
takes it; the released revisions keep ``SCAN_ORDER = location``.

A clock tree with fewer buffers was tried on the speed grade at the clock
tree and global route, and is not taken:

===========================================  ===============  ===============  ===============
Speed grade, 4_1_cts (5_1 where noted)       As built         Clusters of 16   Slew aim 40 ps
===========================================  ===============  ===============  ===============
clock buffers                                2,096, 337.7     1,936, 304.9     1,991, 300.8
                                             um2              um2              um2
port-register skew, SS / FF                  13.3 / 13.1 ps   20.9 / 17.0 ps   14.8 / 15.0 ps
hold cells                                   550.3 um2        561.6 um2        600.3 um2
total cell area                              14,782.3 um2     14,770.6 um2     14,911.9 um2
5_1: setup WNS / slew violations             +22.1 / 52       -115.0 / 769     +2.1 / 218
5_1: worst clock slew at registers           55.3 ps          205.9 ps         67.5 ps
===========================================  ===============  ===============  ===============

Clusters of 16 sinks (``-sink_clustering_size 16``) saved 160 buffers, but
hold cells grew by as much, and at global route one gated leaf spread over
57 um by 18 um on a BUFx4 with 206 ps of clock slew. A slew aim of 40 ps
saved 36.9 um2 of tree and cost 130 um2 of repair and 67.5 ps of clock slew
at the registers, over the 60 ps limit. The compact keeps the base's tree
settings.

Cell area by class
------------------

Standard-cell area in um2 by class, and its share of the cells without
taps, from ``make cell-classes`` (``scripts/cell_classes.py``) on the DEFs
named below: the base (DEF 21ac15da) and the speed grade with spares (DEF
966e6a31) as released, and of the compact, L's and R's layouts after their
ECO. Classes go by the instance names that each step gives; the logic class
holds synthesis's gates and flops with their resizing.

==============================  ================  ================  ================  ================
Class (um2, share)              Base              Speed grade       Compact, L        Compact, R
==============================  ================  ================  ================  ================
taps                            211.1 (7,241)     211.1 (7,241)     182.0 (6,241)     182.0 (6,241)
port buffers                    83.6 (0.6%)       111.0 (0.7%)      110.1 (0.7%)      111.2 (0.8%)
repair buffers                  1,869.9 (13.8%)   2,348.4 (15.7%)   2,677.5 (18.1%)   2,537.1 (17.2%)
hold buffers                    398.8 (2.9%)      715.8 (4.8%)      235.0 (1.6%)      278.4 (1.9%)
clock buffers                   337.5 (2.5%)      337.7 (2.3%)      298.8 (2.0%)      265.9 (1.8%)
spares                          0                 245.4 (1.6%)      223.7 (1.5%)      223.7 (1.5%)
logic                           10,838.8 (80.1%)  11,217.1 (74.9%)  11,232.0 (76.0%)  11,296.8 (76.8%)
cells without taps              13,528.6          14,975.3          14,777.0          14,713.2
macros                          6,788.3           6,788.3           6,788.3           6,788.3
die                             33,886.9          33,886.9          29,820.6          29,820.6
utilization at the floorplan    51.99%            51.90%            58.98%            58.98%
utilization placed              57.3%             61.0%             69.5%             70.0%
utilization routed              60.0%             64.2%             72.3%             72.1%
==============================  ================  ================  ================  ================

Utilization placed and routed is the cells without taps and the macros over
the die; at the floorplan it is the floorplan check's figure (``make
check-floorplan``), on the netlist with scan flops before placement. From
placement to the routed layout after its ECO, R's cells grow by 627 um2
(4.4%), against 903 um2 in the base, 1,103 um2 in the speed grade and
828 um2 in L. R has 1,185 um2 more cells than the base, of which 667 um2 are
repair buffers for the 75 ps limit and 224 um2 spares, and fewer hold
buffers than the base or the speed grade, from the chains stitched by clock
gate. Its clock buffers, the macros' branches with their delays included,
take 72 um2 less than the base's in its smaller die. An earlier layout, F after G's ECO cut to three
passes, had 15,375.4 um2 of cells, 3,101.7 um2 of them repair buffers, and
74.3% routed.

Sign-off of L
-------------

``signoff run signoff/punata_compact.toml`` on L's layout (commit 9a2a570,
``-j 8``, not a release run), every check, the verdict lines and their
failing items::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 63 s
  PASS  placement    4 of 4 items passed, 65 s
  PASS  structure    7 of 7 items passed, 96 s
  PASS  grid         7 of 7 items passed, 100 s
  PASS  design       14 of 14 items passed, 102 s
  PASS  coverage     3 of 3 items passed, 121 s
  PASS  equiv        6 of 6 items passed, 217 s
  PASS  frozen       2 of 2 items passed, 297 s
  PASS  parasitics   3 of 3 items passed, 358 s
  FAIL  electrical   7 of 13 items passed, 361 s
          fail slew/func/SS: 1 pins over; worst load_slew54569/A 0.08539 ns (at most 0.075)
          fail slew/func/TT: 1 pins over; worst load_slew54569/A 0.08287 ns (at most 0.075)
          fail slew/func/FF: 1 pins over; worst load_slew54569/A 0.08153 ns (at most 0.075)
          fail slew/shift/SS: 1 pins over; worst load_slew54569/A 0.08539 ns (at most 0.075)
          fail slew/shift/TT: 1 pins over; worst load_slew54569/A 0.08287 ns (at most 0.075)
          fail slew/shift/FF: 1 pins over; worst load_slew54569/A 0.08153 ns (at most 0.075)
  PASS  crossings    5 of 5 items passed, 388 s
  PASS  slack        36 of 36 items passed, 392 s
  PASS  corners      11 of 11 items passed, 403 s
  PASS  bench        14 of 14 items passed, 451 s
  PASS  lvs          7 of 7 items passed, 515 s
  PASS  macros       15 of 15 items passed, 1028 s
  PASS  routing      6 of 6 items passed, 1109 s
  PASS  rtl          7 of 7 items passed, 1402 s
  PASS  power        4 of 4 items passed, 1424 s
  PASS  gatesim      20 of 20 items passed, 1462 s
  PASS  drc          3 of 3 items passed, 1544 s
  FAIL  ir           1 of 2 items passed, 1610 s
          fail drop/VDD: 2.0721 % (at most 2), 14.5 mV at u_merge_buffer.u_byte_valid.u_macro (176.764, 13.92)
  PASS  mutants      3 of 3 items passed, 1698 s
  PASS  exceptions   3 of 3 items passed, 1766 s
  PASS  clocks       16 of 16 items passed, 1766 s
  PASS  constrained  19 of 19 items passed, 1767 s
  PASS  sdc          23 of 23 items passed, 1768 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for punata_compact: run once with --record, and commit it
  SIGNOFF FAIL punata_compact (not signed off): 27 passed; failed: ir, electrical, record; not applicable: antenna, rebuilt, levels, faults

Setup slack was +52.4 ps at SS and hold slack +8.0 ps at FF with 10 ps of
uncertainty; the block drew 127.1 mW, and DRC and LVS passed. The record
check fails because ``runs/signoff.csv`` has no row of the compact yet: a
row is recorded only from a layout that is to be released.

Sign-off of R
-------------

``signoff run signoff/punata_compact.toml --record`` on R's layout (DEF
dbd1e349, at 96b1805, ``-j 8``, not a release run), the verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 58 s
  PASS  size         2 of 2 items passed, 64 s
  PASS  structure    7 of 7 items passed, 90 s
  PASS  grid         7 of 7 items passed, 90 s
  PASS  design       14 of 14 items passed, 94 s
  PASS  coverage     3 of 3 items passed, 155 s
  PASS  crossings    5 of 5 items passed, 271 s
  PASS  frozen       2 of 2 items passed, 274 s
  PASS  equiv        6 of 6 items passed, 282 s
  PASS  bench        14 of 14 items passed, 304 s
  PASS  parasitics   3 of 3 items passed, 355 s
  PASS  electrical   13 of 13 items passed, 355 s
  PASS  slack        36 of 36 items passed, 363 s
  PASS  corners      11 of 11 items passed, 368 s
  PASS  lvs          7 of 7 items passed, 446 s
  PASS  macros       15 of 15 items passed, 735 s
  PASS  routing      6 of 6 items passed, 813 s
  PASS  power        4 of 4 items passed, 1133 s
  PASS  rtl          7 of 7 items passed, 1169 s
  PASS  ir           2 of 2 items passed, 1345 s
  PASS  gatesim      20 of 20 items passed, 1357 s
  PASS  drc          3 of 3 items passed, 1388 s
  PASS  mutants      3 of 3 items passed, 1498 s
  PASS  exceptions   3 of 3 items passed, 1561 s
  PASS  clocks       16 of 16 items passed, 1562 s
  PASS  constrained  19 of 19 items passed, 1562 s
  PASS  sdc          23 of 23 items passed, 1564 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS punata_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup slack was +35.6 ps at SS (from the input ``rcl_msg_page[15]``) and
hold slack +7.6 ps at FF with 10 ps of uncertainty; the worst data transition
was 66.3 ps at SS against 75 ps. The static drop was 1.75% on VDD (12.2 mV)
and 1.20% on VSS (8.4 mV), both worst at ``macro_clock_buffer38502``, the
pin-side clock buffer of ``u_merge_buffer.g_data[1]``, which now stands in
the former keep-out strip beside the macro. The block drew 127.3 mW at the
workload. The run wrote the compact's rows of ``runs/signoff.csv``, against
which the record check of later runs compares.

Status
------

R is the compact's layout. It gave SIGNOFF PASS, and the project's own
checks pass on it: the floorplan targets (``make check-floorplan
REVISION=compact``: die 29,820.6 um2, 1.900, 58.98% at the floorplan, the
base's pin order), the layout targets (``make check-layout
REVISION=compact``: 17 macro leads at 49.1 to 55.2 ps against 50 +- 10 ps
at FF, port-register skew 17.6 ps at SS, SLVT 7.6% of cells, hold buffers
1.9% of cell area), the spares' reach (12.31 um on the final layout, against
15 um), and the hand-off views read back (``make views views-check
REVISION=compact``). Release 1.3 builds it again from a fresh clone
(``runs/make_signoff.rst``).
