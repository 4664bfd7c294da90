The speed grade's port registers
================================

The speed grade laid out from the repaired RTL (DEF c03e4269, released in 1.4)
missed one own target: its registers on port paths spread over 39.3 ps of
clock insertion at SS (247.0 to 286.3 ps), against the 30 ps that the
specification keeps for the port budgets. This record gives where the spread
arose, the two changes to the speed grade's flow, and the layouts that they
give, each signed off.

Where the spread arose
----------------------

The layout of c03e4269 was rebuilt at d1a4519 to the same DEF, and the port
registers' arrivals at SS were read on the database of each stage (the
clock-tree stage on placement estimates, the routed stages on their own
SPEF):

===========================  ==================  ===========
Stage                        Insertion, SS       Spread
===========================  ==================  ===========
clock tree (estimate)        259.7 to 272.1 ps   12.4 ps
detailed route               247.3 to 305.4 ps   58.1 ps
timing ECO (final)           247.0 to 286.3 ps   39.3 ps
===========================  ==================  ===========

The late registers hung below one branch buffer, ``clkbuf_5_3__f_clk``, and
below leaves whose sinks lay far apart. Between the clock-tree stage and the
global-route stage the repair on the global routes added 8,272 cells and
resized 11,718, and the cells around them gave way: 35,144 of 108,934 cells
moved, among them 551 of the tree's 2,108 buffers and 4,817 registers.
``clkbuf_5_3__f_clk`` moved 32.9 um, and its net was routed over 164.7 um for
seven loads. Registers moved up to 43 um from their leaf buffer (27 of them
more than 20 um); ``clknet_leaf_195_clk`` was routed over 174 um for 17 sinks.
The ECO's sizing of that leaf brought the spread back to 39.3 ps.

Changes
-------

* ``ROUTE_KEEP_TREE = 1`` (e090c10) holds every placed cell with a pin on a
  clock net, the tree's buffers and gates and the registers they clock, FIRM
  through the repair on the global routes, and places them back as PLACED
  after it. The repair's own cells are placed around them. The base and the
  compact keep 0 and rebuild to their signed-off DEFs (b9e926e2, 5b2ba394).
* ``ECO_SLEW_MARGIN = 5`` (e217f19) makes the speed grade's ECO repair data
  transitions to 71.25 ps, 5% inside the 75 ps limit.

Runs
----

Each layout was built with ``make eco REVISION=1066`` at 8 threads and read
by ``make check-layout REVISION=1066``:

==================================  ============  ============  ============
Figure                              Tree buffers  Tree and      Tree and
                                    held          registers     registers,
                                                  held          ECO margin
==================================  ============  ============  ============
commit                              --            e090c10       e217f19
port registers after route, SS      43.5 ps       21.9 ps       21.9 ps
port-register spread, final, SS     35.7 ps       21.4 ps       21.4 ps
port-register spread, final, FF     18.5 ps       14.0 ps       14.0 ps
flow's setup at SS after the ECO    +18.3 ps      +17.6 ps      +17.3 ps
flow's worst data transition, SS    --            74.5 ps       71.8 ps
whole sign-off                      not run       FAIL          PASS
DEF                                 --            1da7b96b      53652306
==================================  ============  ============  ============

The first column held the tree's buffers alone, on an uncommitted copy of the
setting. Its registers still moved, and ``clknet_leaf_195_clk`` still ran
170 um for its 17 sinks. The whole sign-off of the layout of e090c10
(``signoff run signoff/punata_1066.toml -j 8 --record``) failed one item:
sign-off's extraction read ``rebuffer20972/A`` at 75.49 ps at SS against
75 ps, where the flow read 72.99 ps. Its other checks passed, and its
recorded figures were not kept. The layout of e217f19 was built once in a
folder of its own and once in place, to the same DEF.

Sign-off
--------

``signoff run signoff/punata_1066.toml -j 8 --record`` and
``signoff run signoff/punata_1066_metal.toml -j 8 --record`` on the layouts
that e217f19 rebuilds, the dry run with the patch of
``tests/cases/metal_dry_run.patch`` unchanged. Both record their figures in
``signoff.csv``. The "before" columns are the runs of ``rtl_repair.rst``.
Slacks count 10 ps of hold uncertainty.

===========================  ==============  ==============  ==============  ==============
Figure                       Speed grade,    Speed grade,    Dry run,        Dry run,
                             before          after           before          after
===========================  ==============  ==============  ==============  ==============
verdict                      PASS            PASS            PASS            PASS
DEF                          c03e4269        53652306        b366a7ec        d695f6fe
setup slack, func, SS        +31.4 ps        +14.6 ps        +30.9 ps        +15.3 ps
hold slack, worst (FF)       +8.1 ps         +8.5 ps         +8.1 ps         +8.5 ps
setup slack, shift, SS       +647.6 ps       +664.7 ps       +647.6 ps       +664.7 ps
data transition, SS          74.6 ps         73.7 ps         74.6 ps         73.7 ps
static drop, VDD             1.32%           1.32%           1.32%           1.32%
power                        139.2 mW        138.0 mW        139.2 mW        138.0 mW
cell area                    15,589 um2      15,398 um2      15,589 um2      15,398 um2
wire length                  865,713 um      806,119 um      865,738 um      806,144 um
sign-off's port skew, SS     27.4 ps         14.5 ps         --              14.5 ps
===========================  ==============  ==============  ==============  ==============

Sign-off's worst setup path at SS is now the input ``rcl_msg_valid`` into
``u_reclass.message_page[18]``; ``l2_rel_valid`` to ``l2_acq_ready`` has
+32.6 ps. Sign-off's port skew is its own bound on the port registers, the
largest distance from their mean, within 5% of the period.

Own checks
----------

On the same layouts, at e217f19: ``check-layout`` (port registers 246.0 to
267.3 ps at SS, a spread of 21.4 ps, and 14.0 ps at FF; the macros' clock
leads 36.2 to 45.6 ps at FF, aim 40 +- 10 ps; SLVT 8.5% of the cells; hold
buffers 5.68% of the cell area), ``check-floorplan``, ``spare-reach`` (12.72 um
on the final layout), ``scan-sim`` and ``reset-x-netlist`` on both final
netlists, ``check-wiring`` on the dry run (108,370 nets compared, 7 patch nets
routed again, every other net's wiring unchanged), ``metal-refusal``,
``released-layouts`` and ``pin-order-check`` all pass, and ``check-layout-bad``,
``spare-reach-bad`` and ``check-wiring-bad`` fail on their spoiled copies as
they must. ``make views-check REVISION=1066`` wrote the speed grade's views from
the new layout and read them back, and every check passed.
