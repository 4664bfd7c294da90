Placed setup timing
===================

The trial netlist had to reach placed setup WNS at SS within 50 ps of the
1.0 ns period, with scan flops, clock gates, OCV and uncertainty in. Four
rounds of RTL and constraint changes took it there.

==========  =========  =================================================  ========
Commit      WNS (ps)   Worst paths and change                             After
==========  =========  =================================================  ========
feef99e     -273       skid-buffer heads and the close probe made          ad854e0
                       one-cycle round trips across the die; registered
                       them, and the fabric inputs
054c9ce+    -207       test_mode free in the layout timed the reset       8d496a8
                       bypass into every flop; test_mode now held
ad854e0     -81.2      scan_en tree (17,000 pins) arriving with the       7b682d9
                       edge; bounded by the shift period
e2d3f11     -30.8      release command count and west store count-down    3433d51
                       adders; split and delayed by a cycle
4e9c5d0     +21.1      inputs into the west skid buffers and the
                       reclassification message register
==========  =========  =================================================  ========

054c9ce+ is that commit with test_mode and scan_en both free in the layout,
a change that was not committed.

The last run (``make place`` at 8 threads) reports::

  placed cells         87317 (flops 16706, buffers 14038)
  Vt shares            LVT 13.1%, RVT 81.7%, SLVT 5.2%
  cell area            12745.4 um2, taps 211.6 um2, macros 6788.3 um2
  utilization          58.0% (cells, taps and macros over the core)
  setup all clocks     WNS 21.1 ps, TNS 0.0 ps
  hold                 worst 20.0 ps, TNS 0.0 ps

and its worst paths, by family::

  slack_ps cells buffers  start -> end
      21.1    12    12  l2_wr_data[3] -> u_west.g_wr_entry[1].wr_data_entry[3]$_DFF_P_/D
      22.3    13    11  rcl_msg_valid -> u_reclass.message_held$_DFFE_PP_/D
      50.2    14    11  rcl_ack_ready -> u_reclass.state[0]$_DFFE_PP_/D
      62.1    30    26  u_core_reset.stable$_DFF_P_/QN -> u_reclass.message_page[6]$_DFFE_PP_/D

The worst paths start at input ports whose budgets leave them 500 to 600 ps,
and most of their cells are buffers of the port nets' fan-out. Clocks are
ideal here, so the figure moves once the tree is built.

Not yet clean: 475 pins exceed the 100 ps transition limit after placement
(worst 191 ps, mostly the classifier's read-row registers and their scan
pins), left for repair after the clock tree. Hold at SS is not the binding
corner; the fast corner is judged after the tree.
