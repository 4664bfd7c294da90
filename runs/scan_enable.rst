Scan enable and test mode in the layout
=======================================

Sign-off holds scan_en and test_mode by case analysis in each mode. In the
layout the two are treated apart, because repair ignores a held net.

With both held (commit 054c9ce and before), repair left 1,409 scan-enable pins
at about 316 ps of transition after placement. Freeing both (the next run)
timed test_mode's reset bypass into every flop at 1 GHz, 207 ps short, on
paths that no functional cycle uses. From 8d496a8 only scan_en is free and
test_mode stays held, so the enable gets a buffer tree and the shift paths
get hold repair.

Arriving with the clock edge, the enable's tree to about 17,000 scan pins
still left 20-buffer paths 40 ps short of a core cycle (ad854e0). The enable
switches only between shift bursts at 100 MHz, so from 7b682d9 the layout
bounds it by the shift period with a set_max_delay of 10 ns, which sign-off's
shift mode times in full. The setting lives in the flow's load script alone
(``::scan_controls_free``); sign-off's constraints keep the case analysis.
