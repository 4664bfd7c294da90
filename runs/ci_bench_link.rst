CI run with a bench that did not link
=====================================

The CI run on 3f8f850 failed in its first step (exit 2 after 432 s). Sign-off's
bench and mutants both stopped at the C++ link::

  /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz:
    file not recognized: file format not recognized
  collect2: error: ld returned 1 exit status

The flow's settings export the Liberty list as LIBS, and the testbench's
generated makefile links with ``$(LIBS)``, so under ``make ci`` the bench tried
to link the Liberty files. Run by hand, outside make, the bench passed, which
is why the fault first showed in CI. From 868ed8f the Makefile runs sign-off
with LIBS removed from its environment, and the bench passes under make
(14 of 14 items). The other four CI steps (flow through global placement,
the floorplan checks and their bad case, equivalence, early sign-off) passed
in that run.
