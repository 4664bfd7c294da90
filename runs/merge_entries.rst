MERGE_ENTRIES and the size of the block
=======================================

The merge buffer's depth is the one setting that moves the size without
changing the function. We synthesized and placed the block at three settings,
at commit e2d3f11, with the same flow and constraints.

=============  ===========  =========  ==============  ================
MERGE_ENTRIES  Synth cells  Registers  Placed cells    Placed WNS (ps)
=============  ===========  =========  ==============  ================
24             64,402       16,650     86,708          -30.8
28             65,629       16,830     88,722          -520.3
32             66,993       17,010     90,403          -32.1
=============  ===========  =========  ==============  ================

Every setting is far above the planned 50,000 placed cells, so the smallest,
24, comes nearest and is the RTL's default from 3f8f850. The 28-entry run
had one outlier path, from the classifier's operation action into the table
write data, which was not chased further once 24 was chosen.

The gap is not one that the setting can close. The outstanding-write table,
the merge entries' line and mask registers, the skid buffers and the 256-bit
pipeline stages give about 16,700 flops, and placement adds about 14,000
buffers, taps and port buffers. The specification's planned size is therefore
corrected to about 87,000 placed cells (specification, section Merge entries)
and the function is kept whole.

At 24 entries the testbench's figures were unchanged: west_beats_per_kcycle
1437, drain_lines_per_kcycle 500, walk_cycles 256,
classify_latency_cycles 5, writeback_latency_cycles 6.
