RTL freeze
==========

The RTL is frozen at commit 0f4145b. From there on, every change to ``rtl/``
needs a reason from a report, a review finding or a failing test, named in
its commit message.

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
none of them failed on the frozen RTL.
