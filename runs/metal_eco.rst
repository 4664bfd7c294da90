Metal-only ECO stage: dry run on the speed grade with spares
============================================================

These runs were made on the RTL of 0f4145b. The layouts of the repaired RTL,
their settings and their sign-off are in ``rtl_repair.rst``.

A fix found after the speed grade's tapeout must be made in the metal and via
layers alone, from the spare cells that its layout carries. The stage
``make metal REVISION=1066_metal`` takes a patch (a text file of edits in the
routed DEF's names, described at the head of
``tests/cases/metal_dry_run.patch``) onto the routed database
``build/flow_1066/6_1_eco.odb`` and writes ``6_2_metal.odb``, ``.def``,
``.v``, ``.sdc``, ``.spef`` and ``.gds`` into ``build/flow_1066_metal``. Each
new gate takes the nearest free spare of its kind to the pins that it joins.
Before routing, every new or changed net's transition is estimated at SS
from the placement, and a net over 75 ps refuses the whole patch. The nets
whose pins changed are then routed alone on M2 to M5 in a scratch session
read from the patched DEF, in which every other net, clock nets included, is
held as special wiring, and their wiring is spliced back into the patched
DEF. No cell is added, moved or resized, and fill stays.

These figures come from the run at dc585e4 on the speed grade's layout with
spares (170 clusters, 104,612 cells).

The patch
---------

The dry run leaves the function unchanged. Both nets run from a register to
one load, with well over 100 ps of setup slack at SS and 20 ps of hold slack
at FF before the patch.

==========  ==================  ==============  ===================  =================
Edit        Net                 Unit            Spare                Distance (um)
==========  ==================  ==============  ===================  =================
pair_in     ``_010973_``        u_tracker       spare_c100_inv_1     6.17 to driver
pair_out    ``metal_pair_out``  u_tracker       spare_c100_inv_0     6.41 to load
buffer      ``_003494_``        u_merge_buffer  spare_c028_buf       8.56 and 8.66
==========  ==================  ==============  ===================  =================

The tracker net is ``write_value[2]`` of bank 1 and feeds ``_072397_/A``,
and the merge-buffer net is ``out_line[3]`` and feeds ``_070102_/A``. The
inverters are INVx1 and the buffer BUFx2.
Distances are Manhattan, from the spare's centre to the pins of other cells
than spares. The two inverters stand side by side in one cluster, so the net
between them is 0.27 um long.

Before and after
----------------

Seven nets were routed again: the two original nets, the three new ones and
the tie-low nets of the two clusters, which lost the spares' inputs.

=====================  ==============  =============  =============  ============  ===========
Net                    Wire before     Wire after     Transition     Setup slack   Hold slack
                       (um)            (um)           est. SS (ps)   (ps)          (ps)
=====================  ==============  =============  =============  ============  ===========
``_010973_``           0.34            7.00           39.7           +524 / +483   +40.5 / +59.1
``metal_pair_mid``     new             0.27           19.5           +483          +59.1
``metal_pair_out``     new             8.29           43.0           +483          +59.1
``_003494_``           0.05            8.99           47.6           +661 / +620   +30.3 / +49.5
``metal_buffer_out``   new             8.59           21.8           +620          +49.5
``spare_c100_low``     4.07            2.80           (tie)          --            --
``spare_c028_low``     4.66            4.38           (tie)          --            --
=====================  ==============  =============  =============  ============  ===========

Slack is the worst through the net's pins over both corners, on the routed
layout's parasitics before the patch and on the stage's own extraction
after it. The whole layout did not move:

=======  ==================  ==================
Corner   Before (6_1_eco)    After (6_2_metal)
=======  ==================  ==================
SS       setup +28.8 ps,     setup +28.8 ps,
         hold +22.5 ps       hold +22.5 ps
FF       setup +184.0 ps,    setup +184.0 ps,
         hold +6.5 ps        hold +6.5 ps
=======  ==================  ==================

The report also reads no slew, capacitance or fanout violation, no router
violation on the whole spliced layout and no antenna violation. The stage
took 38 s (the scratch routing 6 s of it) and the GDS another 59 s, on four
cores.

Checks
------

``make check-wiring`` passed: of 105,021 nets, every net whose pins did not
change kept each segment, via and patch, SPECIALNETS, PINS and COMPONENTS
are unchanged, and the seven patch nets reach each of their pins. The router
drew only VIA12 cuts for pin access and no M1 wire, so M1 is held with V0,
V5 to V9, M6 to M9 and Pad, patch nets included::

    layer M2: 63 shapes differ on patch nets, 0 on untouched nets
    layer M5: 10 shapes differ on patch nets, 0 on untouched nets
    wiring check: pass, 105021 nets compared, 7 patch nets routed again, every other net's wiring and SPECIALNETS unchanged

``make check-wiring-bad`` moves the longest M4 segment of an untouched clock
net up one track, and the check fails on it::

    FAIL: net clknet_2_2__f__017552_, layer M4: 1 shapes added, 1 removed, first added segment (172449 39660) (197109 39660), first removed segment (172449 39612) (197109 39612)

``make metal-refusal`` runs the stage on ``tests/cases/metal_overload.patch``,
in which one INVx1 spare drives the nine loads of a merge-buffer net. The
stage refused it before routing::

    metal: refused: net metal_overload, driven by spare_c049_inv_1/Y (INVx1_ASAP7_75t_L): 10 pins, 6.30 fF, transition 80.3 ps, over the 75 ps limit

Sign-off
--------

``make signoff SIGNOFF_REVISIONS="1066 1066_metal" RECORD=--record`` on a
fresh clone of b001c79 rebuilt the speed grade to the same DEF (966e6a31)
and the dry run to DEF dd42b92e, equal to the run above, and gave SIGNOFF
PASS for ``signoff/punata_1066_metal.toml``: equivalence with the
synthesized netlist, DRC, LVS, slack and the frozen table (base layers,
ports, pins, pin order, outline, clock tree, M6 to M9 and V5 to V8 against
the speed grade's DEF). The wiring check, its bad case and the refusal passed
in the same run, and so did the scan shift and the four-state reset check on
the dry run's netlist. M1 is not in sign-off's frozen layers, because it
counts the new VIA12 cuts on the spares' pins as M1 changes.

The release run of 1.2 (``make signoff RELEASE=--release`` on a fresh clone
of cb7e73c, recorded in ``runs/make_signoff.rst``) signed the dry run off
again, this time as a release run. It rebuilt the DEF to dd42b92e once more,
and its sign-off reported ``release: true`` with nothing left out::

  PASS  signoff-1066_metal           SIGNOFF PASS punata_1066_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The wiring check, its bad case, the refusal, the scan shift and the
four-state reset check passed again in that run. Since cb7e73c the stage's
edit step lists the dont_touch marks and its save step sets them again,
because the database is read from the spliced DEF, which carries none
(6,824 marks, 2,040 of them on spare instances and 340 on their tie nets, at
that commit). The DEF stayed dd42b92e.

What was not run
----------------

The hand-off views (``make views``) take the base, the second stepping and
the speed grade, not the dry run. The stage writes its own GDS, netlist, SDC
and SPEF, but no LEF or Liberty model of the dry run was written or read
back. The global router of the scratch session does not count the held
wiring against its capacity, which for a few short nets only moves work to
the detailed router.
