Running the flow and sign-off
=============================

Make drives everything, from synthesis to the hand-off views and sign-off.
``build/`` holds every result and is never committed. Each flow stage runs
again only when the content of its inputs or its settings change. The
constraints source the sign-off's SDC procedures from ``SIGNOFF_SDC_DIR``,
set once in ``flow/settings.mk``, so the flow and sign-off runs are started
through make.

CI
--

The test command is ``make ci`` (``.ci/run`` installs what it needs and calls
it). It runs sign-off's lock, design, bench, coverage and mutants checks, the
testbench and the extra bench in the second simulator, the extra bench on a
spoiled copy of the RTL (which must fail), the four-state reset check and its
bad case, the flow through global placement with its checks, the floorplan
check on a spoiled database (which must fail), the scan shift through every
chain of the placed netlist and its bad case, equivalence of the placed
netlist with the RTL, and sign-off's early checks. It prints how many steps
passed and failed.

Sign-off
--------

``make signoff`` is the sign-off of the project. From a clean checkout it
rebuilds the four revisions and the dry run of the metal-only stage to GDS,
checks that the four released DEFs are unchanged, and
runs the whole sign-off of each configuration (``signoff/punata.toml`` for
the base, ``signoff/punata_eco.toml`` for the second stepping,
``signoff/punata_1066.toml`` for the speed grade,
``signoff/punata_1066_metal.toml`` for the dry run and
``signoff/punata_compact.toml`` for the compact). It also runs the
project's own checks on each final netlist and database (scan shift through
every chain, the four-state reset check, the layout or stepping targets, the
dry run's wiring check), the floorplan and scan targets of the base, the speed grade and the
compact, the spares' reach, the pin order of every revision, and each own
check's bad case. It prints one verdict line each, with the logs in
``build/signoff/logs``, and exits non-zero unless every line is PASS or N/A.
``RECORD=--record`` renews ``runs/signoff.csv``, and ``RELEASE=--release``
makes each whole sign-off a release run.

Revisions
---------

=====================  ==================  =====================================  ===============================
Revision               Name                Final database                         Build target
=====================  ==================  =====================================  ===============================
base                   ``base`` (default)  ``build/flow/6_1_eco``                 ``make eco``
second stepping        ``stepping``        ``build/flow/7_stepping``              ``make stepping``
speed grade, spares    ``1066``            ``build/flow_1066/6_1_eco``            ``make eco REVISION=1066``
metal-only dry run     ``1066_metal``      ``build/flow_1066_metal/6_2_metal``    ``make metal REVISION=1066_metal``
compact derivative     ``compact``         ``build/flow_compact/6_1_eco``         ``make eco REVISION=compact``
=====================  ==================  =====================================  ===============================

The name is what ``REVISION`` and ``SIGNOFF_REVISIONS`` take. The second
stepping is built from the base's targets (``make stepping``). The base is the routed layout after its closing ECO, and the second stepping
is a timing ECO on it. ``make signoff`` rebuilds both and checks that their
DEFs equal release 1.0's byte for byte. The metal-only stage turns a patch
into a new layout from the speed grade's spares.

``REVISION=1066`` selects the speed grade for the flow's targets and checks,
with its design description ``designs/punata_1066.json``, its settings
``flow/settings_1066.mk`` and its build folders ``build/synth_1066`` and
``build/flow_1066`` (``make eco REVISION=1066``). ``make metal
REVISION=1066_metal`` runs the metal-only stage on the speed grade's routed
database into ``build/flow_1066_metal``.

``REVISION=compact`` lays out the base's netlist in the compact outline,
with ``designs/punata_compact.json``, ``flow/settings_compact.mk`` and
``build/flow_compact``; its floorplan takes the pin order from the base's
routed DEF, which it builds first. ``make band-congestion REVISION=compact``
prints the global routes' capacity, usage and overflow per layer in the band
between the macro rows, by zone, and over the macro rows, and ``make
cell-classes`` prints the cell area by class and the utilization of the
base, the speed grade and the compact, placed and routed. ``make signoff``
builds the compact too and runs its whole sign-off
(``signoff/punata_compact.toml``), its own checks and their bad cases.
``make views REVISION=compact`` writes its hand-off views.

Other targets
-------------

=========================================  ==========================================
Target                                     What it does
=========================================  ==========================================
``make place``                             the base through detailed placement
``make eco``                               the base to GDS
``make stepping``                          the second stepping to GDS
``make check-layout``,                     the layout and stepping targets, and
``make check-stepping``                    their ``-bad`` cases
``make eco-headroom``                      the base's headroom under the second
                                           stepping's figures
``make views REVISION=base``               the hand-off views under
(or ``stepping`` or ``1066``)              ``build/views/REVISION``
``make views-check``,                      their read-back, and its bad case
``make views-check-bad``
``make pin-order``,                        writes ``doc/pin_order.rst``, then
``make pin-order-check``, ``-bad``         its check and the check's bad case
``make released-layouts``, ``-bad``        every revision against its signed-off DEF
``make exceptions``, ``make base-record``  the figures of the constraints' and the
                                           base's records
``make signoff-full``,                     one configuration's whole sign-off
``make signoff-stepping``
``make picture``, ``make runs-picture``,   the pictures of the layout
``make runs-picture-routed``,
``make runs-picture-units``
``make equivalence``, ``make sim``,        the equivalence, testbench, scan-shift
``make scan-sim``,                         and four-state reset runs
``make reset-x-netlist``
``make early``                             sign-off's early checks on the placed DEF
``make signoff-function``                  sign-off's lock, design, bench, coverage
                                           and mutants checks
``make model``                             the protocol models, outside CI
=========================================  ==========================================
