Closing the routed layout
=========================

The first whole sign-off of the routed layout (``signoff_routed_first.rst``,
af79da1) failed on electrical, the static drop and the mutation score. Each was
traced to its cause and fixed, and the fixes were judged with sign-off's own
checks before the next whole run.

=========================  ==========================  ========================
Miss at af79da1            Fix                         After
=========================  ==========================  ========================
slew 196 ps on test_mode   repair lifts test_mode's    0 pins over (electrical
net (7 pins at SS)         case analysis (3b2af5e)     13 of 13, 3b2af5e)
reset ports unbuffered     port buffers by hand        port_buffers passes
                           (3b2af5e)
drop 4.7% VDD, 5.1% VSS    macro straps meet the M8    2.2% (3b2af5e), then
in the macro rows          mesh (3b2af5e); stacks of   1.23% VDD, 1.21% VSS
                           eight cuts, macro straps    (5dc7d4e)
                           every 1.08 um (5dc7d4e)
mutants 83.3% of 30        a case for writebacks in    86.7% (26 of 30),
                           the top slots (4bb48f4)     control 85%
=========================  ==========================  ========================

Judged on the layout of 5dc7d4e with ``--only electrical,slack,drc,ir``::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
    drop/VDD 1.2253 % (at most 2), 8.58 mV at u_merge_buffer.g_data[3].u_data.u_macro
    drop/VSS 1.2077 % (at most 2), 8.45 mV at u_merge_buffer.g_data[1].u_data.u_macro
  figures: setup_slack_ns=0.05092 hold_slack_ns=0.007524

Two attempts did not help and were taken back. A deeper drain queue did not
raise the one-beat rate (``one_beat_stores.rst``), and resizing the macros'
branch drivers in the ECO moved their clock leads the wrong way, since a
larger driver also loads its tap net more.

The layout-target check (``make check-layout``) passes on the SLVT share
(4.9%), the hold-buffer area (2.70% of cell area) and the port-register skew
(21.1 ps at SS, 13.6 ps at FF for clk), and fails on six macros whose clock
lead at the fast corner lies outside 50 +- 10 ps (32 to 61 ps). Sign-off's
hold check into the macros passes at every corner, so the miss is listed and
left for the second stepping.

The last whole run
------------------

The layout of 5dc7d4e went through the whole sign-off again with
``make signoff-full RECORD=--record``, in 27 minutes at six jobs, and passed.
``runs/signoff.csv`` holds its figures::

  PASS  lock         2 of 2 items passed
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  bench        14 of 14 items passed
  PASS  crossings    5 of 5 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  macros       15 of 15 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          23 of 23 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=63368 die_area_um2=33887 core_area_um2=33887 cell_area_um2=13422
    power_mw=125.23 setup_slack_ns=0.05092 hold_slack_ns=0.007524
  SIGNOFF PASS punata: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die is 260.39 um by 130.14 um (33,887 um2, core and die alike), which
gives 51.99% utilization at the floorplan and 59.6% with the routed cells.
