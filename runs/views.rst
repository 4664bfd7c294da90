Hand-off views of the revisions
===============================

The views below were written from the layouts of the RTL of 0f4145b. Those of
the repaired RTL's layouts and their read-back are in ``rtl_repair.rst``.

The views of a revision are written from its final database by
``make views REVISION=base`` (or ``stepping``) into ``build/views/REVISION``,
and ``make views-check`` reads each of them back. The figures below are those
of the base revision (``6_1_eco``) at commit ed962d6, on one thread.

=========================  ===============================================
File                       Contents
=========================  ===============================================
punata.gds                 copy of the revision's GDS
punata.lef                 abstract, pins and one blockage per used layer
punata.v                   logical netlist, without taps and fillers
punata_lvs.v               netlist for LVS, every cell and the supplies
punata.spef                parasitics of the kit's one RC corner
punata_func.sdc,           constraints of each mode as the layout reads
punata_shift.sdc           them, with the port budgets resolved
punata_MODE_CORNER.lib     Liberty model of each mode at SS, TT and FF
=========================  ===============================================

The kit's extraction rules hold a single RC corner, so one SPEF serves the
three timing corners, as it does in sign-off. The kit ships TT libraries for
every cell group, so the typical corner is written too. The macros have a
typical view only, and every figure that rests on their arcs is an estimate.

Each Liberty model is written in a session of its own, from copies of the
constraints without the ``set_driving_cell`` lines (in
``build/views/REVISION/model_constraints``). With the drivers left in, the
clock port's driving cell is counted into every arc of the model, and the
integrator adds the real driver once more. The layout tool warns that a model
leaves out exceptions given with ``-through`` or ``-to``. Ours that have a
``-to`` are the bounds between clk and ring_clk, which lie inside the block and
touch no port.

A session with several corners loaded would give the fast model the slow
corner's clock-to-output and hide hold misses at the top. The speed grade's
models with spares (built at 7ad5fb4) show each corner's own delay: the
clock-to-output of ``ace_awvalid``, rising, at the smallest load is 350.3 ps
in ``punata_func_ss.lib``, 252.4 ps at TT and 196.1 ps at FF.

Building the views took about six minutes: 32 to 40 s for the layout session
(LEF, netlists, extraction), 10 to 12 s for each SDC, 38 to 52 s for each of
the six models.

Read-back
---------

The LEF is read into a fresh database. Its macro is 260.388 um by 130.140 um,
as the DEF's die, and its 1,380 pins have the DEF pins' direction, use, layer
and shapes. M1 to M9 and the Vt layers are blocked. The LVS netlist links with
517,302 instances and 1,380 ports, the DEF's components and pins.

The SPEF goes into the flow's own timing session (both corners, each reading
the SPEF on its own) and gives the flow's report to the tenth of a ps:

======  ===========  ===========  ===========  ===========
Corner  Setup WNS    Setup TNS    Hold WNS     Hold TNS
======  ===========  ===========  ===========  ===========
slow    +33.9 ps     0            +16.4 ps     0
fast    +96.5 ps     0            +7.6 ps      0
======  ===========  ===========  ===========  ===========

Each mode is also timed at SS from the logical netlist with the written SDC
and the SPEF, as an integrator would, and from the database with the
committed constraints. Both give func +34.1 ps setup and +16.4 ps hold, and
shift +698.7 ps and +16.4 ps. This single-corner run picks its own reference
register for the port budgets, hence the 0.2 ps against the flow's +33.9 ps.

The Liberty models are checked as a black box. A wrapper netlist holds one
instance of the block, timed with the model at its corner and with the mode's
own constraints (drivers, loads, port budgets, uncertainty). The flat block is
timed at the same corner with the SPEF, and the slack of every port is
compared, setup and hold. A black box has no registers to take a mean clock
arrival from, so both runs count the budgets from the clock edge at the
block's clock pin, with the clocks propagated inside the block. Inputs
therefore read the mean arrival worse than in sign-off (293.5 ps at SS,
217.8 ps at TT, 175.0 ps at FF for clk) and outputs the same amount better.
An input hold slack of -243.9 ps at SS is +49.6 ps in sign-off's count.

1,374 ports are compared, every port but the clocks and the two resets.
Their exceptions ignore the clock latency, which the model's arcs contain.
The 23 ports that no path constrains (scan_en, test_mode, the constant AWLEN
bits) are unconstrained in both. The margin is 5 ps.

=====  ======  ========  =================  ===============  =================  =============
Mode   Corner  Largest   Input setup        Input hold       Output setup       Output hold
               gap (ps)  flat / model       flat / model     flat / model       flat / model
=====  ======  ========  =================  ===============  =================  =============
func   SS      3.7       +76.5 / +76.4      -243.9 / -247.0  -165.6 / -169.2    +71.9 / +71.9
func   TT      3.4       +104.8 / +104.7    -188.4 / -191.3  +8.4 / +5.1        +48.4 / +48.4
func   FF      2.7       +120.6 / +120.4    -154.2 / -156.5  +107.9 / +105.4    +35.4 / +35.4
shift  SS      3.7       +5328.7 / +5329.2  -243.9 / -247.0  +5672.2 / +5671.5  +71.9 / +71.9
shift  TT      3.4       +5545.6 / +5546.0  -188.4 / -191.3  +5762.3 / +5761.6  +48.4 / +48.4
shift  FF      2.7       +5664.8 / +5665.1  -154.2 / -156.5  +5813.0 / +5812.4  +35.4 / +35.4
=====  ======  ========  =================  ===============  =================  =============

The worst slack of each kind is in ps. The model is up to 3.7 ps pessimistic
on output setup, and up to 2.6 ps optimistic on input setup, input hold and
output hold. We have not traced the gap. An integrator timing the top with the
models should keep 3 ps of hold margin at the block's ports.

The read-back took 188 s. Each check is seen to fail once:
``make views-check-bad`` spoils copies of the views (a byte of the GDS,
l2_wr_valid's LEF pin moved 1.92 um, l2_wr_ready 50 ps later in the func SS
model, a filler missing from the LVS netlist, a 900 ps clock in the func SDC,
and every SPEF capacitance doubled), and each shows as a failure. The first
copy fails nowhere else. The doubled capacitance also fails the func SS port
comparison, whose flat run reads that SPEF (4 min 46 s)::

  FAIL: punata.gds is the revision's 6_1_eco.gds
  FAIL: every LEF pin has the DEF pin's direction, use, layer and shapes (1 differ, first ['l2_wr_valid'])
  FAIL: punata_lvs.v links with 517301 instances and 1380 ports, the DEF has 517302 components and 1380 pins
  FAIL: func slow setup WNS -65.9 ps from the netlist and punata_func.sdc, +34.1 ps from the database ...
  FAIL: func slow: 1374 ports' setup and hold slack in the model within 5.0 ps of the flat block (largest gap 56.1 ps), 2 apart ...
  FAIL: slow setup WNS -101.2 ps with the views' SPEF, +33.9 ps in the flow's report

Pin order
---------

``make pin-order`` writes the pin order (the document of that name) from the
base revision's final DEF. ``make pin-order-check`` holds a second DEF and the
committed document to that table, apart from the document's commit line. In
a checkout without the second stepping the base is checked against itself;
with both built, the stepping's DEF gives the base's table. ``make pin-order-check-bad`` moves
l2_wr_valid 1.92 um north in a copy of the DEF, and the check fails on it::

  l2_wr_valid: ('west', 414, 'M6', 65.296) in build/flow/6_1_eco.def, ('west', 432, 'M6', 67.216) in ... (edge, order, layer, offset)
  FAIL: build/views/pin_order_bad/6_1_eco.def and build/flow/6_1_eco.def differ in pin order (1 pins stand elsewhere)

The second stepping
-------------------

``make views views-check REVISION=stepping`` at bed8b19, on three threads,
wrote the same files from ``7_stepping`` and read each back, and every check
passed. The LEF matches the DEF's die and its 1,380 pins. The LVS netlist links
with 517,286 instances, the DEF's components (16 fewer than the base, where
fillers gave way to the ECO's cells). The views' SPEF gives the stage's report
exactly: setup +33.9 ps and hold +11.4 ps at SS, setup +96.5 ps and hold
+4.2 ps at FF, all with 10 ps of hold uncertainty. From the netlist and the
written SDC, func gives +34.1 ps setup and +11.4 ps hold at SS, and shift
+698.7 ps and +11.4 ps. The models lie within 3.8 ps of the flat block at SS,
3.4 ps at TT and 2.7 ps at FF, in both modes. ``make pin-order-check`` finds the
stepping's DEF in the base's pin order.

The 1,066 MHz speed grade
-------------------------

``make views-check REVISION=1066`` at fccc51f, on four threads, wrote the
speed grade's views from its own ``6_1_eco`` and read each back in 52 s, and
all 49 checks passed. The LEF matches the base's die (260.388 um by
130.140 um) and its 1,380 pins, and the LVS netlist links with 481,744
instances, the DEF's components. The views' SPEF gives the stage's report
exactly: setup +38.5 ps and hold +14.4 ps at SS, setup +187.6 ps and hold
+5.5 ps at FF, with 10 ps of hold uncertainty. The speed grade's flow counts
output budgets from the reference register's arrival as sign-off does, which
a plain session of the layout tool does not: from the netlist and the written
SDC, func gives +1.2 ps setup and +6.2 ps hold at SS, the input-to-output
path read as the layout tool reads it (run record "The 1,066 MHz speed
grade"), and shift +660.2 ps and +6.2 ps. The models lie within 2.0 ps of the
flat block at SS and 1.5 ps at TT and FF, in both modes. The functional
reset bound of the speed grade has a ``-to``, so the models leave it out, as
they do the crossings; the two reset ports are not compared.
``make pin-order-check`` finds the speed grade's DEF in the base's pin order.

The speed grade with spares
---------------------------

``make views-check REVISION=1066`` at 7ad5fb4, on four threads, wrote the
views of the speed grade with 170 spare clusters (DEF 966e6a31) and read each
back in 55 s, and every check passed. The LEF matches the base's die and its
1,380 pins, and the LVS netlist links with 478,082 instances, the DEF's
components. The views' SPEF gives the stage's report exactly: setup +28.8 ps
and hold +22.5 ps at SS, setup +184.0 ps and hold +6.5 ps at FF. From the
netlist and the written SDC, func gives +9.2 ps setup and +0.4 ps hold at SS,
the input-to-output path read as the layout tool reads it (integration notes,
The input-to-output path), and shift +644.4 ps and +0.4 ps. The models lie
within 2.7 ps of the flat block at SS and TT and 2.1 ps at FF. These views
supersede those of release 1.1 above, whose figures stay as that release's
record.

The repaired layouts
--------------------

The views of the repaired layouts were read back at 7457e54, and the base's,
the second stepping's and the speed grade's failed one check in the shift
mode. The worst setup slack of ``scan_en`` in the model lay 7.9 to 28.7 ps
from the flat block's, on slacks of over 8 ns. A report from each side at FF
in the base (DEF 2485ce12) showed why::

  flat   scan_en to clk       8829.2 ps   (input delay, data path, setup; latency counted)
  flat   scan_en to ring_clk  8820.6 ps   (max_delay 10000, -ignore_clock_latency)
  model  scan_en to clk       8828.4 ps
  model  scan_en to ring_clk  8861.6 ps

The shift mode bounds ``scan_en``'s paths into the ring flops with a
``set_max_delay -ignore_clock_latency``. A model's setup arc to ``ring_clk``
already contains that clock's insertion delay inside the block, and the
wrapper's bound cannot take it out again, so the model reads the bound 41.0 ps
better. The two resets are left out of the comparison for the same reason.
Since b08adb2 the read-back takes such a port's setup slack over its other
clocks and writes the bound's own slack on each side as a figure
(``VIEW_LATENCY_FREE`` in ``flow/views.mk``). The paths of ``scan_en`` into
clk then agree within 3.3 ps in every revision. The figures of the bound,
flat and model, in ps:

==============  ===================  ===================  ===================
Revision        SS                   TT                   FF
==============  ===================  ===================  ===================
base            8243.4 / 8311.8      8650.2 / 8701.4      8872.6 / 8914.3
stepping        8243.4 / 8311.8      8650.2 / 8701.4      8872.6 / 8914.3
speed grade     8146.1 / 8197.0      8591.4 / 8629.8      8833.8 / 8865.1
compact         8185.4 / 8240.2      8610.2 / 8651.7      8847.7 / 8881.8
==============  ===================  ===================  ===================

The base and the stepping are the layouts of ``base_leads.rst``, read back
at 158b1d9. The speed grade and the compact were read back at b08adb2 on the
layouts of ``rtl_repair.rst``, which they still have. With this, every check
of all four passed. The models lie within 4.6 ps of the flat block at SS
(base and stepping), 2.4 ps (speed grade) and 2.5 ps (compact). The
integration notes give the SoC the bound's 31 to 68 ps of optimism.

On the base's layout of ``rtl_repair.rst`` the new check passed every port
comparison and still failed on the flow's report (+44.2 ps against +42.2 ps at
SS), which ``base_leads.rst`` explains and fixes. ``make views-check-bad
REVISION=base`` on the new base (at 339da4c with the spoiled copy of 51f9e2e)
also moves scan_en's setup arc to clk in the shift FF model by 50 ps. The
shift FF comparison fails on it with a gap of 50.0 ps, and every other spoiled
view fails as before.

Not checked
-----------

The GDS is only compared with the revision's own, byte for byte. Sign-off's
DRC and LVS judge that file. The LVS netlist is linked and counted, but not
compared with the layout. The TT corner's figures have no flow report to be held
to, since the flow times SS and FF only.
