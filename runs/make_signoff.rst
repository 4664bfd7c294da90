make signoff from a fresh clone, releases 1.0 to 1.4
====================================================

Release 1.4
-----------

``make signoff RELEASE=--release SIGNOFF_JOBS=8`` was run on a fresh clone of
commit 84198b6, with ``build/`` absent and an empty home folder. It rebuilt
every revision of the repaired RTL from the sources to GDS and ran each
configuration's whole sign-off as a release run. It took 163 minutes (07:08
to 09:55 UTC) and exited 1, with one own target missed::

  PASS  build                        limit violations: slew 0, capacitance 0, fanout 0
  PASS  build-1066                   limit violations: slew 0, capacitance 0, fanout 0
  PASS  build-1066-metal             6_2_metal_gds 72 s
  PASS  build-compact                rows       M7        167121     51511   30.8%         0         0
  PASS  released-layouts             signed-off layouts: all five rebuilt unchanged
  PASS  signoff-base                 SIGNOFF PASS punata: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  scan-sim-base                scan-sim: build/flow/6_1_eco.v, 3 s, pass
  PASS  reset-x-base                 reset-x-netlist: build/flow/6_1_eco.v, 1 s, pass
  PASS  layout-targets-base          layout targets: all checks pass
  PASS  signoff-stepping             SIGNOFF PASS punata_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-stepping            scan-sim: build/flow/7_stepping.v, 2 s, pass
  PASS  reset-x-stepping             reset-x-netlist: build/flow/7_stepping.v, 1 s, pass
  PASS  layout-targets-stepping      stepping targets: all checks pass
  PASS  signoff-1066                 SIGNOFF PASS punata_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-1066                scan-sim: build/flow_1066/6_1_eco.v, 3 s, pass
  PASS  reset-x-1066                 reset-x-netlist: build/flow_1066/6_1_eco.v, 1 s, pass
  FAIL  layout-targets-1066          see build/signoff/logs/layout-targets-1066.log: make[1]: *** [Makefile:243: check-layout] Error 1
  PASS  signoff-1066_metal           SIGNOFF PASS punata_1066_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-1066_metal          scan-sim: build/flow_1066_metal/6_2_metal.v, 3 s, pass
  PASS  reset-x-1066_metal           reset-x-netlist: build/flow_1066_metal/6_2_metal.v, 2 s, pass
  PASS  layout-targets-1066_metal    wiring check: pass, 110810 nets compared, 7 patch nets routed again, every other net's wiring and SPECIALNETS unchanged
  PASS  signoff-compact              SIGNOFF PASS punata_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-compact             scan-sim: build/flow_compact/6_1_eco.v, 3 s, pass
  PASS  reset-x-compact              reset-x-netlist: build/flow_compact/6_1_eco.v, 1 s, pass
  PASS  layout-targets-compact       layout targets: all checks pass
  PASS  floorplan-targets            placed: all 99 checks pass
  PASS  floorplan-targets-1066       placed: all 103 checks pass
  PASS  spare-reach-1066             final: reach 12.85 um (oai22 from rebuffer20277), limit 15 um: pass
  PASS  floorplan-targets-compact    placed: all 99 checks pass
  PASS  spare-reach-compact          final: reach 12.34 um (tielo from clkbuf_leaf_3__017589_), limit 15 um: pass
  PASS  pin-order                    pin order: all checks pass
  N/A   flat-timing                  the block is one flat level, so there is no hierarchy to time across
  PASS  check-floorplan-bad          check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad             check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  scan-sim-bad                 scan-sim-bad: the trace and the shift both fail on the crossed chains, as they must
  PASS  reset-x-bad                  reset-x-bad: the check fails on the spoiled RTL, as it must
  PASS  sim-closes-bad               sim-closes-bad: every run fails on the spoiled write path, as it must
  PASS  check-stepping-bad           check-stepping-bad: every target fails on the spoiled stepping, as it must
  PASS  pin-order-check-bad          pin-order-check-bad: the check fails on the compact's moved pin, as it must
  PASS  released-layouts-bad         released-layouts-bad: the check fails on the moved cell, as it must
  PASS  check-floorplan-bad-1066     check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad-1066        check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  spare-reach-bad-1066         spare-reach-bad: the check fails without the central cluster, as it must
  PASS  check-wiring-bad-1066-metal  check-wiring-bad: the check fails on the moved segment, as it must
  PASS  metal-refusal-1066-metal     metal-refusal: the stage refused the patch on metal_overload, as it must
  PASS  check-floorplan-bad-compact  check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad-compact     check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  spare-reach-bad-compact      spare-reach-bad: the check fails without the central cluster, as it must
  make signoff: 46 passed, 1 missed, at 84198b6, 163 min

All five release runs report SIGNOFF PASS and ``release: true`` with nothing
left out, and each record check compared the run's figures with
``runs/signoff.csv`` and passed 20 items. The rebuilt DEFs are the five that
``released-layouts`` holds: base b9e926e2, second stepping e7ac56b3, speed
grade c03e4269, dry run b366a7ec, compact 5b2ba394. The missed step is the
speed grade's own port-register target: its registers on clk spread over
39.3 ps at SS, against 30 ps, while sign-off's bound on the same registers
passed with 27.4 ps (at most 46.9 ps).

======================  ==========  ==========  ==========  ==========  ==========
Figure                  Base        Stepping    Speed       Dry run     Compact
                                                grade
======================  ==========  ==========  ==========  ==========  ==========
setup slack, SS         +77.2 ps    +77.2 ps    +31.4 ps    +30.9 ps    +29.7 ps
hold slack, FF          +3.1 ps     +1.7 ps     +8.1 ps     +8.1 ps     +9.8 ps
hold uncertainty        5 ps        10 ps       10 ps       10 ps       10 ps
data transition, SS     80.6 ps     70.5 ps     74.7 ps     74.7 ps     65.2 ps
static drop, VDD        1.23%       1.23%       1.32%       1.32%       1.80%
power                   125.2 mW    125.2 mW    138.4 mW    138.4 mW    128.2 mW
cell area               13,431 um2  13,435 um2  15,589 um2  15,589 um2  14,731 um2
placed cells            93,121      93,183      110,799     110,799     102,419
mutants, all, control   93.3%, 90%  90%, 95%    93.3%, 90%  93.3%, 90%  93.3%, 90%
west beats per kcycle   1500        1500        1333        1333        1500
======================  ==========  ==========  ==========  ==========  ==========

Two earlier starts of this release were stopped. The first, at d31efda,
rebuilt the layouts of ``rtl_repair.rst`` on a fresh clone, and
``released-layouts`` found all five unchanged; it was stopped during the
base's sign-off to take the base's new macro branches (``base_leads.rst``).
The second, at 339da4c, rebuilt the new layouts unchanged as well, and the
base's sign-off failed its gate-level check in one run::

  FAIL  signoff-base                 SIGNOFF FAIL punata (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
        fail synth/test=random,seed=1: fails from ones: BENCH FAIL cycle 6463: l2_rel_done before line 000002e4c3 byte 0 reached memory (store 548, memory holds 271)

The testbench's L2 model had broken a rule that the interface did not yet
state, and rule 14 was added (``bench_order.rst``, design review TB-1). That
start was stopped after the base's own checks.

Release 1.4: closed and open
----------------------------

Closed in 1.4: the three RTL repairs in every revision, with the scan enable
timed in the shift mode; every revision laid out again, the base with its
macro leads met; the hand-off views of every revision read back; the
testbench's order at each edge, so that Verilator and the simulator run the
same traffic up to the first random draw; the L2's rule 14 and the L2
model's keeping of it; and release 1.4 of all five configurations.

Open: the speed grade's port-register spread above; the models' optimism on
scan_en's shift bound into ``ring_clk`` (``views.rst``); the message model
without rule 14; and the items that release 1.3 left open below.

Release 1.3
-----------

``make signoff RELEASE=--release SIGNOFF_JOBS=8`` was run on a fresh clone of
commit dd85c4c, with ``build/`` absent and an empty home folder. It rebuilt
the base, the second stepping, the speed grade with spares, the metal-only
dry run and the compact derivative from the sources to GDS, and ran each
configuration's whole sign-off as a release run: ``punata``, ``punata_eco``,
``punata_1066``, ``punata_1066_metal`` and ``punata_compact``. It took 189
minutes (07:28 to 10:37 UTC) and exited 0::

  PASS  build                        limit violations: slew 0, capacitance 0, fanout 0
  PASS  build-1066                   limit violations: slew 0, capacitance 0, fanout 0
  PASS  build-1066-metal             6_2_metal_gds 86 s
  PASS  build-compact                rows       M7        167121     53227   31.8%         0         0
  PASS  released-layouts             released layouts: all four equal the released ones
  PASS  signoff-base                 SIGNOFF PASS punata: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  scan-sim-base                scan-sim: build/flow/6_1_eco.v, 3 s, pass
  PASS  reset-x-base                 reset-x-netlist: build/flow/6_1_eco.v, 1 s, pass
  PASS  layout-targets-base          layout targets: all checks pass
  PASS  signoff-stepping             SIGNOFF PASS punata_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-stepping            scan-sim: build/flow/7_stepping.v, 3 s, pass
  PASS  reset-x-stepping             reset-x-netlist: build/flow/7_stepping.v, 1 s, pass
  PASS  layout-targets-stepping      stepping targets: all checks pass
  PASS  signoff-1066                 SIGNOFF PASS punata_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-1066                scan-sim: build/flow_1066/6_1_eco.v, 2 s, pass
  PASS  reset-x-1066                 reset-x-netlist: build/flow_1066/6_1_eco.v, 1 s, pass
  PASS  layout-targets-1066          layout targets: all checks pass
  PASS  signoff-1066_metal           SIGNOFF PASS punata_1066_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-1066_metal          scan-sim: build/flow_1066_metal/6_2_metal.v, 4 s, pass
  PASS  reset-x-1066_metal           reset-x-netlist: build/flow_1066_metal/6_2_metal.v, 1 s, pass
  PASS  layout-targets-1066_metal    wiring check: pass, 105021 nets compared, 7 patch nets routed again, every other net's wiring and SPECIALNETS unchanged
  PASS  signoff-compact              SIGNOFF PASS punata_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-compact             scan-sim: build/flow_compact/6_1_eco.v, 4 s, pass
  PASS  reset-x-compact              reset-x-netlist: build/flow_compact/6_1_eco.v, 2 s, pass
  PASS  layout-targets-compact       layout targets: all checks pass
  PASS  floorplan-targets            placed: all 99 checks pass
  PASS  floorplan-targets-1066       placed: all 103 checks pass
  PASS  spare-reach-1066             final: reach 12.74 um (oai22 from _065072_), limit 15 um: pass
  PASS  floorplan-targets-compact    placed: all 99 checks pass
  PASS  spare-reach-compact          final: reach 12.31 um (tielo from u_east.g_writeback_queue\[4\].entry_value\[134\]$_DFF_P_), limit 15 um: pass
  PASS  pin-order                    pin order: all checks pass
  N/A   flat-timing                  the block is one flat level, so there is no hierarchy to time across
  PASS  check-floorplan-bad          check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad             check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  scan-sim-bad                 scan-sim-bad: the trace and the shift both fail on the crossed chains, as they must
  PASS  reset-x-bad                  reset-x-bad: the check fails on the spoiled RTL, as it must
  PASS  sim-closes-bad               sim-closes-bad: every run fails on the spoiled write path, as it must
  PASS  check-stepping-bad           check-stepping-bad: every target fails on the spoiled stepping, as it must
  PASS  pin-order-check-bad          pin-order-check-bad: the check fails on the compact's moved pin, as it must
  PASS  released-layouts-bad         released-layouts-bad: the check fails on the moved cell, as it must
  PASS  check-floorplan-bad-1066     check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad-1066        check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  spare-reach-bad-1066         spare-reach-bad: the check fails without the central cluster, as it must
  PASS  check-wiring-bad-1066-metal  check-wiring-bad: the check fails on the moved segment, as it must
  PASS  metal-refusal-1066-metal     metal-refusal: the stage refused the patch on metal_overload, as it must
  PASS  check-floorplan-bad-compact  check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad-compact     check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  spare-reach-bad-compact      spare-reach-bad: the check fails without the central cluster, as it must

All five release runs report ``release: true`` with nothing left out, so this
run is release 1.3. Each record check compared the run's figures with
``runs/signoff.csv`` and passed 20 items. The rebuilt DEFs are the four
released ones (base 21ac15da, second stepping b3b90f9c, speed grade 966e6a31,
dry run dd42b92e, held by ``released-layouts``) and the compact's dbd1e349,
the same as run R of the working build (``compact.rst``). The four released
configurations gave the figures of release 1.2 below.

======================  ================
Figure                  Compact
======================  ================
clk period              1.0 ns
setup slack             +35.6 ps
hold slack              +7.6 ps (10 ps)
data transition, SS     66.3 ps
power                   127.3 mW
static drop             1.75% (VDD), 1.20% (VSS)
cell area               14,713 um2
wire length             784,269 um
die area                29,821 um2
excepted endpoints      11,426 of 70,668
mutants, all, control   93.3%, 90%
======================  ================

The compact's layout targets gave SLVT 7.6% of 100,714 cells, hold buffers
at 1.89% of the cell area, port-register skew of 17.6 ps on clk at SS and
macro clock leads of 49.1 to 55.2 ps at FF; its floorplan targets passed 99
checks (58.98% at the floorplan), and its spares reach every cell within
12.31 um on the final layout.

Release 1.3: closed and open
----------------------------

Closed in 1.3: the compact derivative of the same RTL in 29,820.6 um2 at a
ratio of 1.900, with its section of the specification and review rows CO-1 to
CO-4; its floorplan found by query from its settings, with the base's pin
sides, layers and order; 155 spare clusters within 12.31 um of every cell;
chains stitched by clock gate; its layout and closure to SIGNOFF PASS with
the second stepping's hold uncertainty and transition limit; its floorplan,
layout and spare-reach targets, each with a bad case; its hand-off views,
read back, and its pin positions; its integration notes; the check that the
four released layouts rebuild to their DEFs; and release 1.3 of all five
configurations.

Open: those of release 1.2 below, less the dry run's place in a release run,
which 1.2 and 1.3 both gave. A clock tree with fewer buffers under the same
skew bound was tried and not taken (``compact.rst``), so the compact keeps
the base's tree settings. The compact's spares are 1.5% of its cell area,
not about 1%, for the same reason as the speed grade's.

Release 1.2
-----------

``make signoff RELEASE=--release SIGNOFF_JOBS=5`` was run on a fresh clone of
commit cb7e73c, with ``build/`` absent and an empty home folder. It rebuilt
the base, the second stepping, the speed grade with its 170 spare clusters and
the metal-only dry run from the sources to GDS, and ran each configuration's
whole sign-off as a release run: ``punata``, ``punata_eco``, ``punata_1066``
and ``punata_1066_metal``. It took 160 minutes (15:32 to 18:13 UTC) and
exited 0::

  PASS  build                        limit violations: slew 0, capacitance 0, fanout 0
  PASS  build-1066                   limit violations: slew 0, capacitance 0, fanout 0
  PASS  build-1066-metal             6_2_metal_gds 68 s
  PASS  released-layouts             released layouts: both equal release 1.0
  PASS  signoff-base                 SIGNOFF PASS punata: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  scan-sim-base                scan-sim: build/flow/6_1_eco.v, 4 s, pass
  PASS  reset-x-base                 reset-x-netlist: build/flow/6_1_eco.v, 1 s, pass
  PASS  layout-targets-base          layout targets: all checks pass
  PASS  signoff-stepping             SIGNOFF PASS punata_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-stepping            scan-sim: build/flow/7_stepping.v, 3 s, pass
  PASS  reset-x-stepping             reset-x-netlist: build/flow/7_stepping.v, 2 s, pass
  PASS  layout-targets-stepping      stepping targets: all checks pass
  PASS  signoff-1066                 SIGNOFF PASS punata_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-1066                scan-sim: build/flow_1066/6_1_eco.v, 2 s, pass
  PASS  reset-x-1066                 reset-x-netlist: build/flow_1066/6_1_eco.v, 2 s, pass
  PASS  layout-targets-1066          layout targets: all checks pass
  PASS  signoff-1066_metal           SIGNOFF PASS punata_1066_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-1066_metal          scan-sim: build/flow_1066_metal/6_2_metal.v, 2 s, pass
  PASS  reset-x-1066_metal           reset-x-netlist: build/flow_1066_metal/6_2_metal.v, 1 s, pass
  PASS  layout-targets-1066_metal    wiring check: pass, 105021 nets compared, 7 patch nets routed again, every other net's wiring and SPECIALNETS unchanged
  PASS  floorplan-targets            placed: all 98 checks pass
  PASS  floorplan-targets-1066       placed: all 102 checks pass
  PASS  spare-reach-1066             final: reach 12.74 um (oai22 from _065072_), limit 15 um: pass
  PASS  pin-order                    pin order: all checks pass
  N/A   flat-timing                  the block is one flat level, so there is no hierarchy to time across
  PASS  check-floorplan-bad          check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad             check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  scan-sim-bad                 scan-sim-bad: the trace and the shift both fail on the crossed chains, as they must
  PASS  reset-x-bad                  reset-x-bad: the check fails on the spoiled RTL, as it must
  PASS  check-stepping-bad           check-stepping-bad: every target fails on the spoiled stepping, as it must
  PASS  pin-order-check-bad          pin-order-check-bad: the check fails on the moved pin, as it must
  PASS  released-layouts-bad         released-layouts-bad: the check fails on the moved cell, as it must
  PASS  check-floorplan-bad-1066     check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad-1066        check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  spare-reach-bad-1066         spare-reach-bad: the check fails without the central cluster, as it must
  PASS  check-wiring-bad-1066-metal  check-wiring-bad: the check fails on the moved segment, as it must
  PASS  metal-refusal-1066-metal     metal-refusal: the stage refused the patch on metal_overload, as it must
  make signoff: 36 passed, 0 missed, at cb7e73c, 160 min

All four release runs report ``release: true`` with nothing left out, so this
run is release 1.2. Each record check compared the run's figures with
``runs/signoff.csv`` and passed 20 items. The rebuilt DEFs are the base's
21ac15da and the second stepping's b3b90f9c (held to release 1.0 by
``released-layouts``), the speed grade's 966e6a31 and the dry run's dd42b92e,
the same as in the working build.

======================  ================  ================  ================  ================
Figure                  Base              Second stepping   Speed grade       Dry run
======================  ================  ================  ================  ================
clk period              1.0 ns            1.0 ns            0.9375 ns         0.9375 ns
setup slack             +76.7 ps          +76.7 ps          +39.7 ps          +39.7 ps
hold slack              +7.2 ps           +3.4 ps (10 ps)   +5.7 ps (10 ps)   +5.7 ps (10 ps)
data transition, SS     --                73.4 ps           70.0 ps           70.0 ps
power                   125.4 mW          125.4 mW          137.0 mW          137.0 mW
static drop             1.23%             1.23%             1.31%             1.31%
cell area               13,529 um2        13,530 um2        14,975 um2        14,975 um2
wire length             785,462 um        785,372 um        773,512 um        773,543 um
die area                33,887 um2        33,887 um2        33,887 um2        33,887 um2
excepted endpoints      11,426 of 70,668  11,426 of 70,668  11,422 of 70,666  11,422 of 70,666
mutants, all, control   93.3%, 90%        90%, 95%          93.3%, 90%        93.3%, 90%
======================  ================  ================  ================  ================

The speed grade's layout targets gave SLVT 7.1% of 104,612 cells, hold
buffers at 4.79% of the cell area, port-register skew of 19.9 ps on clk at SS
and macro clock leads of 38.4 to 45.3 ps at FF. Its spare reach was 12.74 um
on the final layout, and the dry run's wiring check compared 105,021 nets and
found only the 7 patch nets changed. The mutation figures are the locked
testbench's alone, since a release run does not count an extra bench; the
extra bench ``tests/punata_closes_tb.sv`` came after this commit
(``runs/mutants.rst``).

Not run here: the hand-off views and their read-back (``make views`` and
``make views-check``), which ``runs/views.rst`` records, and CI's equivalence
and early checks, which CI runs on the base.

Release 1.2 targets against measured results
--------------------------------------------

Each figure names the run and the commit that made it. "release run" is the
release run of 1.2 above, and "layout targets" and "stepping targets" are its
``make check-layout`` and ``make check-stepping`` lines. The README keeps the
main rows of these tables.

==============================  ===============  ===============  ==============================
Base                            Target           Measured         Run, commit
==============================  ===============  ===============  ==============================
whole sign-off                  SIGNOFF PASS     SIGNOFF PASS     release run, cb7e73c
setup slack, worst corner       >= 0             +76.7 ps         release run, cb7e73c
hold slack, worst corner        >= 0             +7.2 ps          release run, cb7e73c
static drop per rail            <= 2%            1.23%            release run, cb7e73c
die area                        <= 33,900 um2    33,887 um2       release run, cb7e73c
SRAM macros                     17               17               release run, cb7e73c
placed cells                    about 50,000     86,151           ``make place``, 3b2af5e
                                (plan)           (plan revised)
cells after the closing ECO     --               92,941           ``make eco``, 49fd4e8
utilization at the floorplan    52%              51.99%           release run, cb7e73c
outline width over height       2.0              2.001            release run, cb7e73c
SLVT share of cells             <= 25%           4.1%             layout targets, cb7e73c
hold-buffer area                < 10%            2.95%            layout targets, cb7e73c
port-register skew, clk         <= 30 ps         19.9 ps (SS)     layout targets, cb7e73c
macros' clock lead at FF        50 +- 10 ps      47.9 to 55.5 ps  layout targets, cb7e73c
west_beats_per_kcycle           >= 1000          1437             release run, cb7e73c
drain_lines_per_kcycle          >= 500           500              release run, cb7e73c
walk_cycles                     <= 256           256              release run, cb7e73c
classify_latency_cycles         <= 5             5                release run, cb7e73c
writeback_latency_cycles        <= 6             6                release run, cb7e73c
coverage, lines and branches    >= 90%           99.3%, 98.5%     release run, cb7e73c
mutants caught, all modules     >= 85%           93.3%            release run, cb7e73c
mutants caught, control         >= 70%           90%              release run, cb7e73c
==============================  ===============  ===============  ==============================

==============================  ===============  ===============  ==============================
Second stepping                 Target           Measured         Run, commit
==============================  ===============  ===============  ==============================
whole sign-off                  SIGNOFF PASS     SIGNOFF PASS     release run, cb7e73c
hold slack with 10 ps, worst    >= 0             +3.4 ps (FF)     release run, cb7e73c
setup slack, worst corner       >= 0             +76.7 ps         release run, cb7e73c
data transition, worst          <= 75 ps         73.4 ps (SS)     release run, cb7e73c
clock pins' slew                <= 60 ps         met              release run, cb7e73c
frozen parts (sign-off)         unchanged        0 changes        release run, cb7e73c
instances moved                 <= 3%            1 (0.001%)       stepping targets, cb7e73c
cells added, resized            --               18, 19           ``make stepping``, 757741f
flops                           unchanged        16,845           stepping targets, cb7e73c
new setup failures at SS        none             none             stepping targets, cb7e73c
hold-buffer area                < 10%            2.95%            stepping targets, cb7e73c
SLVT share of cells             <= 25%           4.1%             stepping targets, cb7e73c
static drop per rail            <= 2%            1.23%            release run, cb7e73c
mutants caught, all, control    >= 85%, >= 70%   90%, 95%         release run, cb7e73c
==============================  ===============  ===============  ==============================

==============================  ===============  ===============  ==============================
Speed grade with spares         Target           Measured         Run, commit
==============================  ===============  ===============  ==============================
whole sign-off                  SIGNOFF PASS     SIGNOFF PASS     release run, cb7e73c
setup slack, worst corner       >= 0             +39.7 ps (SS)    release run, cb7e73c
hold slack with 10 ps, worst    >= 0             +5.7 ps (FF)     release run, cb7e73c
data transition, worst          <= 75 ps         70.0 ps (SS)     release run, cb7e73c
static drop per rail            <= 2%            1.31%            release run, cb7e73c
power at the workload           --               137.0 mW         release run, cb7e73c
ports, pins, pin order,         the base's       unchanged        release run, cb7e73c
outline (sign-off)
macro places, power grid,       the base's,      equal, 51.90%    floorplan targets, cb7e73c
utilization at the floorplan    <= 54% (own)
released DEFs                   release 1.0's    equal            release run, cb7e73c
SLVT share of cells             <= 25%           7.1%             layout targets, cb7e73c
hold-buffer area                < 10%            4.79%            layout targets, cb7e73c
port-register skew, clk         <= 30 ps         19.9 ps (SS)     layout targets, cb7e73c
macros' clock lead at FF        40 +- 10 ps      38.4 to 45.3 ps  layout targets, cb7e73c
scan shift, four-state reset    pass             pass             release run, cb7e73c
spare reach, placed and final   <= 15 um         12.64, 12.74 um  spare reach, cb7e73c
spare area                      about 1%         1.64% (245 um2)  spare reach, cb7e73c
spare clusters, flops           --               170; 164 clk,    ``make eco REVISION=1066``
                                                 6 ring_clk
spares' power                   --               0.22 mW (0.23%)  release run's power table
dry run, whole sign-off         SIGNOFF PASS     SIGNOFF PASS     release run, cb7e73c
dry run, wiring check and bad   pass, fail       pass, fail       release run, cb7e73c
dry run, refusal of an x1 net   refused          80.3 ps refused  release run, cb7e73c
dry run, WNS SS / FF            >= 0             +28.8 / +6.5 ps  flow report (runs/metal_eco.rst)
==============================  ===============  ===============  ==============================

The spares' power is their share of the speed grade's instance power table in
the release run (``scripts/spare_power.py``). The floorplan check's miss in
the earlier run at b001c79 (below, The speed grade with spares) did not recur
in the release run.

The speed grade's utilization ceiling is the project's own: the base grew
from 52% at the floorplan to 59.9% routed with no overflow, and 54% keeps a
revision that grows alike within 2 points of it. Its macros' clock lead of
40 ps is derived in the specification (section The 1,066 MHz speed grade)
for 10 ps of hold uncertainty. Sign-off holds its ports, pins, pin order and
outline to the base's DEF (``[frozen]`` in ``punata_1066.toml``), and the
floorplan targets compare the macros' places and the grid.

The frozen parts that sign-off compares with the base DEF are the ports,
logic, clock tree, pins, pin order, outline and the grid's layers V7 to M9;
the stepping targets compare the macros' places and the grid below M8. The
two configurations draw their mutants apart: the base's keeps the clock-gate
wrapper out of the draw (its one survivor is equivalent, as its reason says),
the stepping's does not.

Release 1.2: closed and open
----------------------------

Closed: the specification, interface and review table with the models'
findings; the protocol models; the RTL of every unit, frozen; the testbench
(10 runs, in Verilator under sign-off and in the four-state simulator), its
directed cases for every review row, coverage and mutation score;
constraints for the functional and shift modes and their exceptions' record;
synthesis, floorplan, power grid, scan with 16 chains, placement, clock trees,
routing on M2 to M7, fill, GDS, the closing ECO and the second stepping; the
hand-off views of every revision with their read-back (``runs/views.rst``);
the pin order; the integration notes; the scan-shift simulation, the
four-state reset checks, the floorplan, layout and stepping targets and the
pin-order check, each with a bad case that must fail. For the speed grade:
its constraints and configuration, its floorplan from the base's routed DEF,
the two faults of the flow's own timing found and fixed for it (output
budgets read 43 ps worse than sign-off, and a timing-driven placement that
drew anew on any change of the constraints), its layout and sign-off without
an RTL change, and the check that the released revisions rebuild to their
DEFs.

Closed for the spare cells: 170 clusters in the speed grade within 12.74 um
of every cell, its closure with them, the metal-only ECO stage with its load
refusal and held wiring, the wiring check, the dry run's sign-off, the views
of the speed grade with spares and the records, and release 1.2 of all four
configurations.

Open: the spares take 1.64% of the cell area, not about 1%, since every kind
is held within the reach. The trunk of the clock tree has double spacing but
not double width, since the kit has no legal double width
(``runs/base_record.rst``). The fence's settle count survives the mutation
check, since its three cycles are redundant and the done pulse two cycles
earlier breaks no stated rule (``runs/mutants.rst``). The write
path's close turn, which the locked testbench missed, is caught by the extra
bench ``tests/punata_closes_tb.sv``; sign-off counts an extra bench in its
coverage and mutation checks but not at a release, and its gate-level check
does not run it. Two more survivors, in the merge buffer, change nothing at
the ports, because ``open_any`` is implied by the close pressure and the held
byte-valid row's extra loads are never read (``runs/mutants.rst``). They stay
in the draw, since keeping them would keep a whole module out, and
``punata_eco.toml`` does not keep the clock-gate wrapper out of its draw as
``punata.toml`` does. The base keeps its functional reset bound over the two
test-mode bypass inputs, which case analysis holds, because its layout is
released; the speed grade names only the synchronizers' first stages
(``constraints/README.rst``). With the speed grade's output budgets counted
as sign-off counts them, the flow's fast-corner setup and slow-corner hold at
the output ports read too much slack, and neither binds.

Release 1.1
-----------

``make signoff`` was run on a fresh clone of commit f1f3632, with ``build/``
absent and an empty home folder, as
``make signoff RELEASE=--release SIGNOFF_JOBS=5``. Every level was rebuilt
from the sources to GDS: the base, the second stepping on it, and the
1,066 MHz speed grade in the base's outline. Each configuration's whole
sign-off ran as a release run. It took 114 minutes (04:43 to 06:37 UTC) and
exited 0::

  PASS  build                        limit violations: slew 0, capacitance 0, fanout 0
  PASS  build-1066                   limit violations: slew 0, capacitance 0, fanout 0
  PASS  released-layouts             released layouts: both equal release 1.0
  PASS  signoff-base                 SIGNOFF PASS punata: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  scan-sim-base                scan-sim: build/flow/6_1_eco.v, 2 s, pass
  PASS  reset-x-base                 reset-x-netlist: build/flow/6_1_eco.v, 1 s, pass
  PASS  layout-targets-base          layout targets: all checks pass
  PASS  signoff-stepping             SIGNOFF PASS punata_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-stepping            scan-sim: build/flow/7_stepping.v, 2 s, pass
  PASS  reset-x-stepping             reset-x-netlist: build/flow/7_stepping.v, 1 s, pass
  PASS  layout-targets-stepping      stepping targets: all checks pass
  PASS  signoff-1066                 SIGNOFF PASS punata_1066: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-1066                scan-sim: build/flow_1066/6_1_eco.v, 4 s, pass
  PASS  reset-x-1066                 reset-x-netlist: build/flow_1066/6_1_eco.v, 2 s, pass
  PASS  layout-targets-1066          layout targets: all checks pass
  PASS  floorplan-targets            placed: all 98 checks pass
  PASS  floorplan-targets-1066       placed: all 102 checks pass
  PASS  pin-order                    pin order: all checks pass
  N/A   flat-timing                  the block is one flat level, so there is no hierarchy to time across
  PASS  check-floorplan-bad          check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad             check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  scan-sim-bad                 scan-sim-bad: the trace and the shift both fail on the crossed chains, as they must
  PASS  reset-x-bad                  reset-x-bad: the check fails on the spoiled RTL, as it must
  PASS  check-stepping-bad           check-stepping-bad: every target fails on the spoiled stepping, as it must
  PASS  pin-order-check-bad          pin-order-check-bad: the check fails on the moved pin, as it must
  PASS  released-layouts-bad         released-layouts-bad: the check fails on the moved cell, as it must
  PASS  check-floorplan-bad-1066     check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad-1066        check-layout-bad: every target fails on the spoiled layout, as it must
  make signoff: 27 passed, 0 missed, at f1f3632, 114 min

All three release runs report ``release: true`` with no check left out, so
this run is release 1.1 of the three revisions. Their record checks compared
the run's figures with ``runs/signoff.csv`` and passed, 20 items each. The
base's and the second stepping's rows are those of release 1.0, and the
speed grade's were written by its first whole sign-off with ``--record`` on
the same layout. The rebuilt DEFs are the base's 21ac15da and the second
stepping's b3b90f9c, which ``released-layouts`` holds to release 1.0, and the
speed grade's 1fadaf62, the same as in the working build it was recorded
from.

======================  =================  =================  =================
Figure                  Base               Second stepping    Speed grade
======================  =================  =================  =================
clk period              1.0 ns             1.0 ns             0.9375 ns
setup slack             +76.7 ps           +76.7 ps           +41.1 ps
hold slack              +7.2 ps            +3.4 ps (10 ps)    +6.6 ps (10 ps)
power                   125.4 mW           125.4 mW           136.8 mW
static drop             1.23%              1.23%              1.31%
cell area               13,529 um2         13,530 um2         14,795 um2
wire length             785,460 um         785,370 um         770,640 um
die area                33,887 um2         33,887 um2         33,887 um2
excepted endpoints      11,426 of 70,668   11,426 of 70,668   11,422 of 70,666
mutants, all, control   93.3%, 90%         90%, 95%           93.3%, 90%
======================  =================  =================  =================

The speed grade's floorplan targets (``floorplan-targets-1066``) held its
outline, macro places, pin shapes and grid to the base's routed DEF and its
utilization under the 54% ceiling, and ``pin-order`` found all three DEFs in
the committed pin order. Not run here: the hand-off views and their
read-back, which ``runs/views.rst`` records, and CI's equivalence and early
checks, which CI runs on the base.

Release 1.0
-----------

``make signoff`` was run once on a fresh clone of commit 883d27e, with
``build/`` absent and an empty home folder, as
``make signoff RELEASE=--release SIGNOFF_JOBS=5``. Every level was rebuilt
from the sources, the base and the second stepping to GDS, and each
configuration's whole sign-off ran as a release run. It took 68.8 minutes
(4,129 s of wall time, 23:13 to 00:22 UTC) and exited 0::

  PASS  build                        limit violations: slew 0, capacitance 0, fanout 0
  PASS  signoff-base                 SIGNOFF PASS punata: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  scan-sim-base                scan-sim: build/flow/6_1_eco.v, 4 s, pass
  PASS  reset-x-base                 reset-x-netlist: build/flow/6_1_eco.v, 1 s, pass
  PASS  layout-targets-base          layout targets: all checks pass
  PASS  signoff-stepping             SIGNOFF PASS punata_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  scan-sim-stepping            scan-sim: build/flow/7_stepping.v, 2 s, pass
  PASS  reset-x-stepping             reset-x-netlist: build/flow/7_stepping.v, 0 s, pass
  PASS  layout-targets-stepping      stepping targets: all checks pass
  PASS  floorplan-targets            placed: all 98 checks pass
  PASS  pin-order                    pin order: all checks pass
  N/A   flat-timing                  the block is one flat level, so there is no hierarchy to time across
  PASS  check-floorplan-bad          check-floorplan-bad: the check fails on the spoiled databases, as it must
  PASS  check-layout-bad             check-layout-bad: every target fails on the spoiled layout, as it must
  PASS  scan-sim-bad                 scan-sim-bad: the trace and the shift both fail on the crossed chains, as they must
  PASS  reset-x-bad                  reset-x-bad: the check fails on the spoiled RTL, as it must
  PASS  check-stepping-bad           check-stepping-bad: every target fails on the spoiled stepping, as it must
  PASS  pin-order-check-bad          pin-order-check-bad: the check fails on the moved pin, as it must
  make signoff: 17 passed, 0 missed, at 883d27e, 68 min

Both release runs report ``release: true`` with no check left out, so this
run is release 1.0 of both revisions. Their record checks compared the run's
figures with ``runs/signoff.csv`` (written by ``make signoff RECORD=--record``
at bed8b19) and passed, 20 items for the base and 20 for the second stepping:
every figure was recorded and measured, and each lay within its tolerance.
The rebuilt DEFs equal those of bed8b19 byte for byte (SHA-256 21ac15da for
the base, b3b90f9c for the second stepping).

======================  =================  =================
Figure                  Base               Second stepping
======================  =================  =================
setup slack             +76.7 ps           +76.7 ps
hold slack              +7.2 ps            +3.4 ps (10 ps)
power                   125.4 mW           125.4 mW
cell area               13,529 um2         13,530 um2
wire length             785,460 um         785,370 um
die area                33,887 um2         33,887 um2
excepted endpoints      11,426 of 70,668   11,426 of 70,668
mutants, all, control   93.3%, 90%         90%, 95%
======================  =================  =================

The first run of the target, at bed8b19 in the working checkout, passed every
line but ``check-layout-bad``. Its spoiling script stopped when it rewired
the clock port's net and a macro's branch, which the clock-tree and closing
stages now keep from repair, and it had also left a port register alone in
silence since that register's name changed. 0022161 releases the nets and
stops when the register is missing. The bad case was rerun then, and again
here, and fails every target.

Not run here: the hand-off views and their read-back (``make views`` and
``make views-check``), which ``runs/views.rst`` records, and CI's equivalence
and early checks, which CI runs.

The speed grade with spares
---------------------------

``make signoff SIGNOFF_REVISIONS="1066 1066_metal" RECORD=--record`` on a
fresh clone of b001c79, with ``build/`` empty and an empty home folder, took
67 minutes and wrote the rows of ``runs/signoff.csv`` for ``punata_1066``
and ``punata_1066_metal``. It was not a release run::

  PASS  released-layouts             released layouts: both equal release 1.0
  PASS  signoff-1066                 SIGNOFF PASS punata_1066: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  signoff-1066_metal           SIGNOFF PASS punata_1066_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  layout-targets-1066_metal    wiring check: pass, 105021 nets compared, 7 patch nets routed again, every other net's wiring and SPECIALNETS unchanged
  FAIL  floorplan-targets-1066       see build/signoff/logs/floorplan-targets-1066.log: make[1]: *** [Makefile:202: check-floorplan] Error 1
  PASS  spare-reach-1066             final: reach 12.74 um (oai22 from _065072_), limit 15 um: pass
  PASS  metal-refusal-1066-metal     metal-refusal: the stage refused the patch on metal_overload, as it must
  make signoff: 27 passed, 1 missed, at b001c79, 67 min

The miss read ``FAIL: 16706 of 16876 scan flops on a chain``: the check
counted the 170 spare flops, which stay off the chains by design. At 7132b20
it counts them apart, and ``make check-floorplan REVISION=1066`` passes on
the same database (``16706 of 16706 scan flops on a chain, 170 spare flops
off them``), with its bad case still failing. The base and the second
stepping were rebuilt to their released DEFs but not signed off again in
that run. Release 1.2 above covers all four.
