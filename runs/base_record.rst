The signed-off base
===================

These runs were made on the RTL of 0f4145b. The layouts of the repaired RTL,
their settings and their sign-off are in ``rtl_repair.rst``.

The base revision was signed off on the layout of commit 49fd4e8: the routed
database after its closing ECO (``build/flow/6_1_eco.def``, SHA-256 21ac15da),
judged by the whole sign-off (``make signoff-full RECORD=--record``) from
20:51 to 21:29 UTC, with SIGNOFF PASS. This record gives where that layout's
timing, clocks and power stand, so that the second stepping and any later
change start from known figures.

Sign-off's own figures for the run::

  figures: setup_slack_ns=0.076686 hold_slack_ns=0.007179 clock_skew_ns=0.025042
    port_skew_ns=0.009978 clock_latency_ns=0.29580 clock_slew_ps=33.128
    power_mw=125.36 macro_power_mw=99.68 clock_power_mw=7.600
    sequential_power_mw=11.09 combinational_power_mw=6.992 leakage_power_mw=2.280
    cell_area_um2=13528.6 placed_cells=93000 timed_endpoints=70668 exceptions=12
    excepted_endpoints=11426

``make signoff`` at bed8b19 found every stage's inputs unchanged and judged
the same layout again (the same DEF hash) from 21:57 to 22:26 UTC, into
``build/signoff/base``. It passed with the same timing, clock, power and
exception figures, and only the mutation score moved (90% to 93.3%, control
85% to 90%), since the testbench had changed.

Everything else below comes from ``make base-record`` (``scripts/base_record.tcl``
and ``scripts/base_record_signoff.py``, commit 3757b03), run on that database
with the parasitics that the sign-off extracted (``parasitics/SS.spef`` and
``FF.spef`` of the run; ASAP7 has one set of RC rules for both). It times each
mode as sign-off reads it, at SS for setup and FF for hold, and takes the three
worst endpoints of each group of paths.

Our timing run agrees with sign-off where both name the same path: the worst
setup into a register is +84.1 ps against sign-off's +83.9 ps
(``rcl_msg_valid`` to ``u_reclass.message_class[1]``), and the worst hold is
+7.2 ps on the same scan input as sign-off's +7.179 ps. Paths that end at an
output port do not agree. The layout tool times an output delay's reference
pin like a capture clock, at its early, derated arrival for setup and its late
one for hold, and credits no common path against the input delay on the same
pin. Sign-off takes that pin's own arrival, late for setup and early for hold.
Our output paths are therefore 43 ps short at SS (``l2_rel_valid`` to
``l2_acq_ready``: +33.7 ps here, +76.7 ps in sign-off) and 24 ps short in hold
at FF. Sign-off's figure rules for those paths, and ours are only used to rank
them. The speed grade's flow counts those delays from the pin's arrival as
sign-off does (``OUTPUT_DELAY_FROM_ARRIVAL``, run record "The 1,066 MHz speed
grade"), and the base keeps its released flow.

Functional setup at SS
----------------------

Slack in ps, worst first. "Cells" is the logic after the launching register's
output. Skew is the launch clock's arrival less the capture clock's, with the
5% derates in, so a positive skew costs setup and a negative one costs hold.

=======================  ==================================  ==========================================
Group                    Three worst endpoints               What limits the worst
=======================  ==================================  ==========================================
clk register to          +91.4 u_merge_buffer to u_east;     23 cells, 719 ps, in the outstanding-write
register                 +96.9 and +106.2 within             table's same-line search
                         u_classifier                        (``request_close_valid`` to
                                                             ``new_older_found``), over 45 um
ring_clk register to     +9,376.9, +9,379.9, +9,380.9        nothing: 10 cells in a 10 ns cycle
register                 within u_ring_node
input to register        +84.1, +96.0, +97.3, rcl_msg_valid  the fabric's 500 ps and 11 cells, 280 ps,
                         to u_reclass                        over 191 um from the east pins
register to output       +122.5, +123.0, +123.7,             the 500 ps output budget and 205 um from
                         u_reclass to rcl_ack_page           the register to its east pin
input to output          +33.7 (sign-off +76.7),             400 ps budgets on both sides leave 170 ps
                         l2_rel_valid to l2_acq_ready        for 4 cells and the port buffers
into macros              +124.4, +145.7, +150.2,             14 cells, 585 ps, over 105 um, and 151 ps
                         u_classifier to tracker bank 2      of skew, since the macros' clock leads
                         (``clear_count`` to ``addr_in``)    at SS
out of macros            +507.2, +529.0, +547.7, tracker     the macro's clock to output, 465 ps with
                         banks to u_tracker                  its 10% derate
clk to ring_clk          +756.9, +759.5, +763.9 within       the 1,000 ps bound on the crossing, 4 cells
                         u_ring_node
ring_clk to clk          +701.9, +709.2, +710.3 within       the same bound, 4 cells
                         u_ring_node
=======================  ==================================  ==========================================

Functional hold at FF
---------------------

=======================  ==================================  ==========================================
Group                    Three worst endpoints               What limits the worst
=======================  ==================================  ==========================================
clk register to          +7.2 u_merge_buffer to u_west;      a scan input fed straight from a
register                 +8.4, +8.6 within u_east            neighbouring flop whose clock arrives
                                                             18 to 24 ps earlier
ring_clk register to     +12.4, +12.6, +12.6 within          the same, on chain 15, 11 ps of skew
register                 u_ring_node
input to register        +8.4, +8.5 l2_cls_req_addr to       the L2's 0 ps minimum input delay and
                         u_west; +10.0 ring_in_data to       2 cells to the skid buffer
                         u_ring_node
register to output       +32.8 u_east to scan_out; +33.8     0 ps minimum output delay
                         u_east to ace_wdata; +34.8
                         u_reclass to scan_out
input to output          +11.0 (sign-off +35.3),             4 cells, 39 ps, between two 0 ps budgets
                         l2_rel_valid to l2_acq_ready
into macros              +37.7, +38.8, +39.6, u_classifier   the macros' 50 ps hold, met by the clock
                         to region-table way 2               lead of about 50 ps and 2 cells
out of macros            +114.1, +116.4 into u_classifier;   nothing: the macro's clock to output
                         +116.8 merge data 2 to u_east
crossings                no hold check                       ``set_false_path -hold`` between the
                                                             clocks
=======================  ==================================  ==========================================

Shift mode
----------

Both clocks run at 10 ns in shift, so every setup path but the crossings has
more than 5 ns of slack. The worst are the crossings, which keep their
1,000 ps bound (+701.9 ps ring_clk to clk, +756.9 ps clk to ring_clk), then
the ring ports with 40% of the period outside (+5,226.1 ps from
``ring_in_resp``, +5,776.7 ps to ``ring_out_addr[7]``), then the register
paths (+9,091.4 ps). Hold does not depend on the period, and the shift-mode
hold endpoints are those of the functional mode with the same slack (+7.2 ps
worst, on the scan input above). Sign-off gives +707.4 ps setup and +7.179 ps
hold in shift.

Clock trees
-----------

Insertion delay is the clock's arrival at the registers' clock pins, macros
left out, midway between early and late.

========  ======  =========  =========  =========  =========  ======================
Clock     Corner  Least      Most       Mean       Skew       Macro pins' lead
                  (ps)       (ps)       (ps)       (ps)       over the mean (ps)
========  ======  =========  =========  =========  =========  ======================
clk       SS      286.7      311.8      295.8      25.1       79.4 to 99.3
clk       FF      169.1      187.6      177.1      18.4       48.1 to 55.2
ring_clk  SS      102.0      103.3      102.6      1.3        --
ring_clk  FF      61.7       62.8       62.3       1.1        --
========  ======  =========  =========  =========  =========  ======================

clk reaches 16,607 registers and 22 macro clock pins through 2,019 buffers of
331.0 um2 (1,151 BUFx6f, 335 BUFx12, 289 BUFx8, 199 BUFx4, 38 BUFx16f, 6
BUFx12f and one BUFx24) and 122 clock gates of 85.4 um2. ring_clk reaches 99
registers through 33 buffers of 6.5 um2. Sign-off measures 10.0 ps of skew
among the 2,096 port registers of clk at SS (the plan allows 30 ps), and
33.1 ps of clock slew at TT (at most 60 ps).

The trunk is the first three levels of nets from the clk port, 15 nets under
the rule ``clock_trunk`` (``CTS_TRUNK_LEVELS`` and ``CTS_TRUNK_SPACING`` in
``flow/settings.mk``, applied in ``flow/cts.tcl``). It doubles the spacing on
M4 to M7 and keeps the least width:

=====  ==========  ==========  ============  ============
Layer  Width (um)  Least (um)  Spacing (um)  Least (um)
=====  ==========  ==========  ============  ============
M4     0.024       0.024       0.048         0.024
M5     0.024       0.024       0.048         0.024
M6     0.032       0.032       0.064         0.032
M7     0.032       0.032       0.064         0.032
=====  ==========  ==========  ============  ============

The plan asked for double width as well. The kit's width table has no double
width, and its next width (five times the least) left a spacing marker to the
grid's vias on M7, so the trunk stays at the least width.

Hold buffers and power
----------------------

Repair added 5,065 hold buffers of 398.8 um2, 2.95% of the 13,526.0 um2 of
cells, against a limit of 10%.

Sign-off's power check runs the testbench's workload (``+test=workload``,
24.6 us) on the final netlist at TT in the functional mode, 3,087 nJ in all:

=============================  ==========  =======
Part                           Power (mW)  Share
=============================  ==========  =======
macros (estimate)              99.7        79.5%
clock tree                     7.6         6.1%
registers                      11.1        8.8%
combinational logic            7.0         5.6%
total                          125.4
=============================  ==========  =======

The macros' figure rests on the typical-only Liberty of the fake SRAMs, and
leakage (2.3 mW) is inside the parts.

What to try next
----------------

Nothing here needs to change for the base, which passed. If a figure had to
improve, these are the first steps we would take:

* clk register to register: precompute the same-line match of the
  outstanding-write table one cycle ahead, or split the 64-entry search into
  two registered halves. The classifier's ``read_line`` to ``queue_class``
  path is the four-way tag compare of the classify pipeline, which the
  specification gives a whole cycle; taking parity out of that cycle is the
  next step there.
* input to register and register to output on the east side: u_reclass sits
  about 200 um from the east pins. A placement region for u_reclass in the
  east zone, or a register on ``rcl_msg_*`` and ``rcl_ack_*`` at the edge, buys
  back the wire.
* input to output: ``l2_acq_ready`` depends on ``l2_rel_valid`` in the same
  cycle. A registered ready removes the only combinational port path, but the
  L2's handshake would see it.
* into macros: a local copy of ``clear_count`` beside each tracker bank cuts
  the 105 um fan-out to the eight banks.
* hold on scan inputs: the worst hold endpoints are scan inputs fed from a
  neighbour on another gated branch of the tree. Stitching the chains within
  each clock gate's group of flops, or ordering them by clock arrival, should
  need fewer hold buffers and leave room for the second stepping's 5 ps more
  of hold uncertainty.
* clock tree: 1,151 of its 2,019 buffers are BUFx6f. A larger fan-out per
  buffer under the same 20 ps skew bound of the tree builder would cut their
  number and their part of the 7.6 mW.
* power: the macros' share is an estimate and would need a characterized
  SRAM view before it is worth working on.

Not covered
-----------

The typical corner is timed by sign-off only and is not tabulated here. Our
tables use the flow's Liberty files, while sign-off reads its own copies of
the sequential libraries, with the clock gates' conditions removed. The
output-port differences above come from the way the layout tool times the
reference pin, which the base's released flow keeps.
