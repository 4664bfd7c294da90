Scan enable and test mode in the layout
=======================================

Sign-off holds test_mode by case analysis in each mode, and scan_en low in
the functional mode. In the layout the two are treated apart, because repair
ignores a held net.

With both held (commit 054c9ce and before), repair left 1,409 scan-enable pins
at about 316 ps of transition after placement. Freeing both (the next run)
timed test_mode's reset bypass into every flop at 1 GHz, 207 ps short, on
paths that no functional cycle uses. From 8d496a8 only scan_en is free and
test_mode stays held, so the enable gets a buffer tree and the shift paths
get hold repair.

Arriving with the clock edge, the enable's tree to about 17,000 scan pins
still left 20-buffer paths 40 ps short of a core cycle (ad854e0). The enable
switches only between shift bursts at 100 MHz, so from 7b682d9 the layout
bounds it by the shift period with a set_max_delay of 10 ns. The setting lives
in the flow's load script alone (``::scan_controls_free``).

Up to release 1.3 sign-off's shift mode also held scan_en, at 1, so no
signed-off run timed a path from the port to the SE pins. From f05a4b8 the
shift mode leaves it free with 500 ps of input delay on clk, like the scan
inputs, and times the shift bursts and the capture cycles between them at
100 MHz. Its paths into the ring node's 99 flops, which shift on ring_clk,
take the shift period instead of the ring crossings' core period: on the base
they read -884 ps at SS against that one. With the shift period every path
meets setup and hold at every corner in every revision's sign-off
(``runs/rtl_repair.rst``).
