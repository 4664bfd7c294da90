Whole sign-off of the first routed layout
=========================================

The layout after the ECO stage at commit af79da1 (RTL of 0f4145b) went through
``make signoff-full RECORD=--record``, the whole sign-off with every check, in
26 minutes at six jobs. It wrote ``runs/signoff.csv``. The verdict::

  SIGNOFF FAIL punata (not signed off): 25 passed; failed: mutants, ir, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing, layout, function and equivalence check passed, among them::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  rtl          7 of 7 items passed
  PASS  crossings    5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  figures: synth_cells=63368 core_area_um2=33887 cell_area_um2=13446 power_mw=124.55
    setup_slack_ns=0.064286 hold_slack_ns=0.006928

The three failures::

  FAIL  electrical   8 of 13 items passed
    fail slew/func/SS: 7 pins over; worst load_slew41572/A 0.1961 ns (at most 0.1)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, rst_n
  FAIL  ir           0 of 2 items passed
    fail drop/VDD: 4.695 % (at most 2), 32.9 mV at u_merge_buffer.g_data[0].u_data.u_macro
    fail drop/VSS: 5.14 % (at most 2), 36 mV at u_merge_buffer.g_data[0].u_data.u_macro
  FAIL  mutants      1 of 2 items passed
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Causes, as read from the reports:

* The slew misses sit on the test_mode net, which the flow holds by case
  analysis and so left out of repair after placement. Sign-off measures it in
  every mode. The resets' ports had no port buffer because buffer_ports passes
  over nets that reach the fixed bypass cells.
* The drop lies in the macro rows. The middle band of the die stays within
  0.3%, while the macros and the cells in the channels beside them drop 3 to
  5%. The core straps stop at the macros, and the macros' M5 straps had no
  stacks to the M8 mesh, so their current ran sideways along M6.
* The new bypass module brought a mutant (test_mode stuck low at the bypass)
  that shows only in test mode, which no testbench run entered.

An earlier whole run, on the first routed layout of the RTL before 07b3e7b,
also failed DRC on the grid's via stacks (M6.W.2, V7.M7.EN.1), crossings on
the raw reset and structure on the constant AWLEN bits, and its bench on the
one-beat phase. The via stacks were fixed at af79da1, the reset and the AWLEN
entry at 0f4145b, and the one-beat rate at 07b3e7b.
