RTL freeze
==========

The RTL was frozen at commit 0f4145b and is frozen now at d5cf07d, after three
repairs. From the freeze on, every change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, named in its commit message.

The first pass through the whole flow called for two RTL changes, both made
before the freeze:

=========  ====================================  ==============================
Commit     Change                                Reason
=========  ====================================  ==============================
07b3e7b    merge entries close once fewer than   the interface's one-beat phase
           eight are free, as specified          failed: 2,665 of 4,000 beats
0f4145b    the reset synchronizers' test bypass  sign-off's crossings check: the
           built from fixed cells                raw rst_n reached 5,130 flops
                                                 through a consensus term
=========  ====================================  ==============================

Coverage joined CI at 8e56997. On the frozen RTL it stands at 99.31% of lines
and 98.49% of branches (the whole sign-off at af79da1, limit 90% each). The
runs after the freeze changed the layout alone: the grid's via stacks and the
macros' feed from the mesh, the reset port buffers, test_mode's repair and
the ECO's clock slew step. The testbench gained cases after the freeze, and
none of them failed on the frozen RTL until the three below.

Repairs after the freeze
------------------------

Three defects were found in the RTL of 0f4145b after release 1.3, each
against a stated rule. Each repair came with a testbench case that fails on
0f4145b and passes after it (``rtl_repair.rst``).

=========  ====================================  ==============================
Commit     Change                                Reason
=========  ====================================  ==============================
8cf7939    the second beat of a store-through    ``second_beat``: a page change
           takes the snapshot tags of its first  was acknowledged before the
           beat, and a snapshot waits for a      second beat of a store
           second beat still to come             accepted at its final answer
                                                 reached memory
af4b68d    the close for room counts the closes  ``merge_drain``: three entries
           in flight                             closed where one was due
d5cf07d    DRAIN_COUNT counts at the AW          ``merge_drain``: the count ran
           handshake of a merge-buffer write     ahead of the fabric under AW
                                                 back-pressure
=========  ====================================  ==============================

On the repaired RTL coverage stands at 99.44% of lines and 98.50% of branches
(the base's whole sign-off in ``rtl_repair.rst``).
