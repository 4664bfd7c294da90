make signoff from a fresh clone, and release 1.0
================================================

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
