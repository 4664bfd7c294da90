Headroom of the base for the second stepping
============================================

The second stepping raises the hold uncertainty from 5 to 10 ps and cuts the
limit on data transitions from 100 to 75 ps. Before writing the ECO we measured
how far the signed-off base layout (``6_1_eco``) lies from those figures, and
how many cells a repair would touch against the 3% of instances that the ECO
may move.

``make eco-headroom`` (``scripts/eco_headroom.tcl``, commit 57402a8, on the
database that the flow builds at 49fd4e8) reads the base database with its
extracted wires and its own constraints at SS and FF. A hold end whose slack is
under +5 ps fails at 10 ps of uncertainty. Data pins are judged against 75 ps,
and pins of the clock network keep their own 60 ps::

  base: 92941 standard cells, 3% of them is 2788
  hold slow: 0 endpoints under +5 ps (none)
  hold fast: 0 endpoints under +5 ps (none)
  slew slow: 10 data pins over 75 ps
  slew fast: 0 data pins over 75 ps
    net _050571_, 79.2 ps at rebuffer15344/A (slow)
    net _043815_, 77.8 ps at _090450_/A (slow)
    net net21313, 77.7 ps at rebuffer7198/A (slow)
    net net41058, 76.1 ps at _101929_/A2 (slow)
    net net29920, 75.8 ps at u_west.g_st_entry[1].st_data_entry[132]$_DFF_P_/D (slow)
    net net22259, 75.8 ps at hold43748/A (slow)
  repair: 0 hold buffers and 6 drivers to resize, 6 cells (0.01% of the cells, limit 3%)

The worst hold end at FF had +7.6 ps at 5 ps of uncertainty, so it keeps
+2.6 ps at 10 ps. That end, like the next few, is a scan shift path from a
flop's QN straight into the next flop's SI. The slew misses are six nets at SS
only, none more than 4.2 ps over.

Sign-off's own view
-------------------

Sign-off extracts the wires afresh and times each mode and corner on its own,
so the same base was judged under the stepping's configuration with
``make signoff-stepping-base`` (slack, electrical and clocks on
``6_1_eco.def``, configuration of 3b0b269):

==============================  ===========  ===========  ===========
Figure, both modes              SS           TT           FF
==============================  ===========  ===========  ===========
hold slack at 10 ps             +10.3 ps     +7.7 ps      +2.2 ps
data pins over 75 ps            7            0            0
worst data transition           78.3 ps      62.8 ps      59.7 ps
setup slack                     +83.9 ps     +190.0 ps    +247.5 ps
==============================  ===========  ===========  ===========

Sign-off read the worst hold end (``u_west.ls_stage_set[10]``, the same as in
the flow) 0.4 ps worse than the flow did, and found the same slow nets. Hold
therefore needs no repair, only a small margin for the new wires, and the slew
repair reaches six drivers. Both are far inside the 3% of instances, which
left room to keep every unchanged cell where it is.
