Runs
====

Each row is a run that decided something. Commits are those of the
repository; figures are read from the run's reports at SS (0.63 V, 100 C)
with ideal clocks, scan flops, clock gates, 5% OCV and 30 ps setup
uncertainty in. Overflow and DRC count stay empty until a run is routed.
Runs before the last were made on an earlier machine, and only the figures
quoted in their commit messages and records were kept.

=================  =========  =================  ========  ==========  ========  ========  =====  ==========  ======
Run                Commit     Stage reached      WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Cell area   Cells
                                                                       (ps)                       (um2)
=================  =========  =================  ========  ==========  ========  ========  =====  ==========  ======
first placement    feef99e    detailed place     -273      n/k         n/k       --        --     n/k         n/k
test_mode free     054c9ce+   detailed place     -207      n/k         n/k       --        --     n/k         n/k
long paths         ad854e0    detailed place     -81.2     -532.5      n/k       --        --     n/k         n/k
entries 24         e2d3f11    detailed place     -30.8     n/k         n/k       --        --     n/k         86,708
entries 28         e2d3f11    detailed place     -520.3    n/k         n/k       --        --     n/k         88,722
entries 32         e2d3f11    detailed place     -32.1     n/k         n/k       --        --     n/k         90,403
trial netlist      4e9c5d0    detailed place     +21.1     0           +20.0     --        --     12,745      87,317
=================  =========  =================  ========  ==========  ========  ========  =====  ==========  ======

n/k: not kept. 054c9ce+ is that commit with both scan controls free in the
layout, a change that was not committed. The trial netlist run is `make place` at 8 threads (the RTL,
constraints and flow are those of 3f8f850). Its picture is
``punata_placed.png`` in this folder, made by ``make runs-picture`` (the
placed picture shrunk by ``scripts/shrink_png.py``).

Records
-------

* ``merge_entries.rst``: the MERGE_ENTRIES setting and the corrected size
* ``placement_timing.rst``: the long paths fixed in the RTL, from -273 ps to +21.1 ps
* ``scan_enable.rst``: how the layout treats scan_en and test_mode
* ``ci_bench_link.rst``: a CI run whose bench did not build
