Second stepping: timing ECO on the base layout
==============================================

These runs were made on the RTL of 0f4145b. The layouts of the repaired RTL,
their settings and their sign-off are in ``rtl_repair.rst``.

The second stepping times the signed-off base layout with 10 ps of hold
uncertainty and a 75 ps limit on data transitions. It is built by
``make stepping`` as a scripted stage (``flow/stepping.tcl``) on the routed
base database ``6_1_eco.odb``, which make rebuilds unchanged. The stage writes
``7_stepping.odb``, its DEF, netlist and GDS, and ``reports/7_stepping.txt``.
Its constraints (``punata_stepping_func.sdc`` and ``punata_stepping_shift.sdc``)
read the base's mode files and then tighten the two figures. Its sign-off
configuration is ``signoff/punata_eco.toml``. No RTL or test change is needed,
so the stepping has no patch.

Cause
-----

The headroom study (``eco_headroom.rst``) found no hold end within 5 ps of
failing and six data nets between 75.2 and 79.2 ps at SS. Sign-off read the
same base under the stepping's limits with 7 pins over 75 ps at SS in each
mode and a worst hold slack of +2.2 ps at FF, on a scan shift path.

Fix
---

The stage keeps the clock network and the macros' clock branches out of every
repair, and the registers out of the repair of slew. Then it runs one pass:

- Slew is repaired with a 5% margin on the 75 ps limit (71.25 ps), because the
  new wires are extracted only after routing. Repair chose Vt swaps to LVT at
  the drivers of the slow nets (10 cells, same footprint), two upsized or
  faster inverters, smaller buffers and inverters that load their drivers
  less (7 cells), and 12 new buffers that split the longest nets.
- Every register or macro input whose hold slack is under 4 ps at either
  corner gets one BUFx2 in front of that pin alone, placed at the pin. Six
  scan-input ends qualified (2.6 to 3.9 ps at FF) and each buffer was
  legalized within 3 um of its pin. None was a macro input, so the keep-out
  strips along the macro pin edges were not needed. Each of the six ends
  had over 800 ps of setup slack at SS, against the 30 ps asked for.
- Unchanged cells are locked around detailed placement, so only the new and
  resized cells may move. The nets of every changed cell lose their wires and
  are routed again by an incremental global route and the detailed router.

One pass left no slew, capacitance or hold miss on the extracted wires, so the
second and third passes did not run. Sign-off's worst hold end on the
stepping is an input path (``l2_cls_req_addr[11]`` into a classify entry
register) at +3.4 ps at FF, which the flow read at over 4 ps.

Before and after
----------------

Flow figures are the stage's own reports (``7_stepping_before.txt`` and
``7_stepping.txt``) under the stepping's constraints, with the scan enable
free. Sign-off figures are from ``make signoff-stepping-base`` on the base and
``make signoff-stepping-quick`` on the stepping (slack, electrical, clocks and
frozen), taken as the worst over both modes. The stepping was built at commit
cf15b27 on the base database of 49fd4e8.

==================================  ===============  ===============
Figure                              Base             Stepping
==================================  ===============  ===============
hold misses at 10 ps, flow          0                0
worst hold at FF, flow              +2.6 ps          +4.2 ps
worst hold at FF, sign-off          +2.2 ps          +3.4 ps
slew misses at 75 ps, flow (SS)     10 pins          0
slew misses at 75 ps, sign-off      7 pins (SS)      0
worst data transition, sign-off     78.3 ps          73.4 ps
cells added                         --               18 (12 slew, 6 hold)
cells resized                       --               19
base cells moved                    --               1 (0.001%)
setup WNS at SS, flow               +33.9 ps         +33.9 ps
setup TNS at SS, flow               0                0
setup WNS at SS, sign-off           +76.7 ps         +76.7 ps
new setup failures at SS            --               0
hold-buffer area                    2.95%            2.95%
SLVT share                          4.1%             4.1%
clock slew at registers (TT)        33.1 ps          33.1 ps
port-register skew, sign-off        10.0 ps          10.0 ps
==================================  ===============  ===============

The one base cell that moved is an SLVT inverter that repair replaced by a
wider LVT one, which the legalizer shifted by one site. Sign-off's frozen check
counted the same changes (18 cells added, 19 resized, 1 moved, none removed,
132 nets routed again). The new setup failures, the hold-buffer area and the
SLVT share come from ``make check-stepping``, which compares the stepping with
the base DEF and passes on all eight of its checks. Its bad case
(``make check-stepping-bad``) spoils a copy of the stepping and fails every
check, as it must.

Sign-off's frozen check passed on the stepping: ports, logic, clock tree,
pins, pin order, outline, and the power grid's layers V7 to M9 are unchanged
from the base DEF. The grid below M8 and the macros' places are judged by
``make check-stepping``, since the frozen check has no kind for them.

Other checks
------------

A second subset of sign-off on the stepping passed on structure, placement,
grid, crossings, equiv, parasitics, corners, routing, macros, exceptions,
constrained and sdc (``--only`` with those checks, ``--out
build/signoff/stepping_layout``). Equivalence compares the stepping's netlist
with the synthesized one, so the added and resized cells changed no function.
A third subset (``--only drc,lvs``) passed on the stepping's GDS. The DRC deck
ran on 76 of the die's 378 windows, as sign-off draws them.

The scan shift through all 16 chains passed on the stepping's netlist
(``make scan-sim SCAN_NETLIST=build/flow/7_stepping.v``) with the scan trace
that counts CKINVDC cells as inverters (e57b61b). The trace of 49fd4e8 stops
at such a cell on chain 2 of the base's netlist as well.

Rebuilt at 757741f, the stage gave a DEF and a netlist equal byte for byte to
those judged above.

The whole sign-off
------------------

The whole sign-off of ``punata_eco.toml`` ran first at bed8b19, with
``make signoff RECORD=--record``, which wrote its rows of
``runs/signoff.csv``. It ran again as a release run in ``make signoff
RELEASE=--release`` on fresh clones of 883d27e (release 1.0) and of f1f3632
(release 1.1), on the same DEF (run record "make signoff from a fresh clone,
releases 1.0 and 1.1"). Each gave SIGNOFF PASS, with the testbench on the
netlist, power and drop, goals and the record check among the checks that
passed::

  PASS  signoff-stepping             SIGNOFF PASS punata_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs reported ``release: true`` with no check left out.
