# Punata-RCA sign-off limits of the second stepping (ASAP7, SS 0.63 V 100 C at 1.0 GHz).
#
# The requirements' late change raises the hold uncertainty to 10 ps on every
# clock and cuts the limit on data transitions to 75 ps. The file is a whole
# copy of the locked limits with those two changes, since the locked file can't
# be included and tightened here: sign-off refuses two included files that set
# max_slew_ns to different values. Every other value equals the locked file's.
kind = "block"
kit = "asap7"

# The requirements estimate about 50,000 placed cells. The trial synthesis
# corrected the plan to about 63,000 synthesized and 87,000 placed cells at the
# smallest merge-buffer setting, which this value still covers.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

[timing]
max_slew_ns = 0.075

# Clocks: core and fabric share clk (8,000 MT/s / 8 = 1.0 GHz).
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode. The classify response comes ahead of the
# other west ports, since the first entry that matches binds.
[[timing.port]]
name = "l2_cls_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ace_*", "rcl_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Throughput and latency targets, measured by the testbench (FIGURE lines).
[[goal]]
figure = "bench_west_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_drain_lines_per_kcycle"
min = 500

[[goal]]
figure = "bench_walk_cycles"
max = 256

[[goal]]
figure = "bench_classify_latency_cycles"
max = 5

[[goal]]
figure = "bench_writeback_latency_cycles"
max = 6

# Outline at RTL freeze: 2:1, sized for 52% utilization at the floorplan
# (260.39 um x 130.14 um).
[[goal]]
figure = "die_area_um2"
max = 33900
