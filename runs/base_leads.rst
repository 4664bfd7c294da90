The base's macro clock leads
============================

The base laid out from the repaired RTL (``rtl_repair.rst``) missed one own
target and one read-back check. Three merge-buffer macros got their clock
35.7 to 38.2 ps ahead of the registers' mean at FF, against 50 +- 10 ps, and
the flow's report of the ECO stage read setup at SS 2.0 ps better than the
hand-off views' read-back of the same database. Both came from the flow, and
both were fixed there. The base and the second stepping were laid out again,
and the speed grade, its dry run and the compact rebuild unchanged.

Cause
-----

The clock-tree stage hangs each macro on its own branch: a driver on a tap net
of the register tree, and a buffer at the macro's pins (``macro_clock_lead.rst``).
With the new netlist's tree, the merge buffer's register files had no tap in
between. From the root the branch came 16 ps early with the base's one driver
size (BUFx8), and from the next leaves 11 ps late::

  macro clock try: u_merge_buffer.g_data\[2\].u_data.u_macro tap clknet_0_clk at 24.3 ps, 62 um, BUFx16f_ASAP7_75t_L: -16.1 ps, slew 44.6 ps
  macro clock try: u_merge_buffer.g_data\[2\].u_data.u_macro tap clknet_leaf_1_clk at 59.6 ps, 47 um, BUFx12f_ASAP7_75t_L: +11.1 ps, slew 52.6 ps
  macro clock: u_merge_buffer.g_data\[2\].u_data.u_macro tuned again, +11.4 ps from the aim

The stage took the late tap, and ``g_data[2]``, ``g_data[3]`` and
``u_byte_valid`` were routed with leads of 36.5, 35.7 and 38.2 ps.

The report's gap had another cause. The base's routed stages read the
constraints once, before their extraction and before the ECO's own changes to
the tree, so the port budgets counted from the registers' mean at the start of
the stage: 253.5 ps at SS in the ECO's first report, 255.3 ps on the final
tree. The speed grade and the compact read their constraints again behind each
SPEF, and their reports matched the read-back exactly.

Fixes
-----

* The base's macro branches may use a BUFx12f or a BUFx4f as the driver, one
  or two BUFx2 in front of it, and up to three rounds of retuning once every
  macro hangs (158b1d9), as the compact already did. The speed grade keeps its
  own settings, since it met every lead with one driver.
* Every revision reads its constraints again behind each SPEF (221ff6c).

At the tree stage every macro lands within 1.8 ps of its aim. The base's ECO
was run with the new branches both without and with the second reading of the
constraints, and ended with the same count and area (93,062 cells,
13,428.4 um2, 5,218 hold cells); the DEFs of the two runs were not compared.

Results
-------

The committed files of 339da4c rebuild these layouts. Each whole sign-off
(``signoff run signoff/NAME.toml -j 8 --record``) gave SIGNOFF PASS on them,
at 13545b1 with the testbench of d31efda. Slacks count 5 ps of hold
uncertainty in the base and 10 ps in the second stepping.

=============================  ==============  ==============  ==============  ==============
Figure                         Base, before    Base, after     Stepping,       Stepping,
                                                               before          after
=============================  ==============  ==============  ==============  ==============
DEF                            2485ce12        b9e926e2        892e9b39        e7ac56b3
setup slack, func, SS          +61.2 ps        +77.2 ps        +61.2 ps        +77.2 ps
hold slack, worst (FF)         +1.6 ps         +3.1 ps         +2.1 ps         +1.7 ps
setup slack, shift, SS         +711.4 ps       +715.0 ps       +711.4 ps       +715.0 ps
data transition, SS            87.3 ps         80.6 ps         70.2 ps         70.5 ps
static drop, VDD               1.22%           1.22%           1.22%           1.22%
power                          124.6 mW        124.5 mW        124.6 mW        124.5 mW
cell area                      13,514 um2      13,431 um2      13,532 um2      13,435 um2
wire length                    776,036 um      772,648 um      776,233 um      772,721 um
placed cells                   92,787          93,121          93,039          93,183
macros' clock lead at FF       35.7 to         45.6 to         --              --
                               55.6 ps         52.5 ps
port-register skew, clk, SS    20.2 ps         22.9 ps         --              --
flow report, setup SS / hold   +44.2 / +1.6    +38.2 / +4.6    --              --
FF (ps)
=============================  ==============  ==============  ==============  ==============

The "before" columns are the runs of ``rtl_repair.rst``. The flow's report
reads less setup than before because its port budgets are now current. The
project's own checks on the new layouts all pass: ``check-layout`` (every
macro within its aim, port-register skew 22.9 ps at SS and 14.0 ps at FF,
SLVT 5.4%, hold buffers 3.06% of the cell area), ``check-stepping``,
``check-floorplan``, ``pin-order-check``, and ``scan-sim`` and
``reset-x-netlist`` on both final netlists, and each check's spoiled copy
fails as it must. ``make released-layouts`` finds the speed grade, the dry run
and the compact rebuilt to their signed-off DEFs (c03e4269, b366a7ec,
5b2ba394).

Hand-off views
--------------

The views of the new base and stepping were written (``make views``) and read
back (``make views-read-back``) at 158b1d9, and every check passed. The views'
SPEF gives the flow's report exactly (setup +38.2 ps at SS, hold +4.6 ps at
FF in the base and +4.1 ps in the stepping), the LVS netlists link with
521,076 and 520,989 instances, the DEFs' components, and the models lie
within 4.6 ps of the flat block at SS, 3.7 ps at TT and 3.3 ps at FF. The
read-back of scan_en's shift bound into ``ring_clk`` is described in
``views.rst``.

Not run
-------

The second stepping's timing ECO was not tuned again for the new base. Its
hold of +1.7 ps at FF is now the smallest of the five configurations.
