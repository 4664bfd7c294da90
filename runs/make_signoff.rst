make signoff from a fresh clone, releases 1.0 to 1.2
====================================================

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
