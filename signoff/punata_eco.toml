include = "signoff/punata_eco.limits.toml"
design = "design.json"

# The layout judged: the second stepping, or with -D layout=6_1_eco the
# signed-off base under the second stepping's limits
[vars]
layout = "7_stepping"

[files]
synth = "build/synth/punata.v"
def = "build/flow/$layout.def"
gds = "build/flow/$layout.gds"

# macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# The second stepping is a timing ECO on the routed base. The requirements
# freeze its clock tree, macros, pins and power grid, and allow cells to be
# resized or added. No kind below covers the macros' places or the grid on the
# signal layers, so make check-stepping compares those with the base DEF.
[frozen]
start = "build/flow/6_1_eco.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the second stepping is a timing ECO on the signed-off base: clock tree, macros, pins and power grid stay frozen, and only resized or added cells may differ; M8 and M9 and the vias to them carry the power grid alone"

# modes
[[mode]]
name = "func"
sdc = ["constraints/punata_stepping_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/punata_stepping_shift.sdc"]

# port drivers and loads, every mode
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports in both modes. Chain 15 shifts on ring_clk.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# The shift mode times scan enable like a scan input of chains 0 to 14.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.500]

# Shift mode keeps the functional budgets.
[[timing.port]]
name = "l2_cls_rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ace_*", "rcl_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Crossings. The shift mode bypasses the reset synchronizers, and its SDC bounds the
# bypassed resets.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "each reset is asynchronous at its pin and passes a two-flop punata_reset_sync in its own domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "test_mode passes each reset around its punata_reset_sync to every flop of its domain, and the tester holds both resets steady through a scan test, changing them only between bursts"

[[crossing]]
scheme = "synchroniser"
from = ["*ring_node.ring_request", "*ring_node.core_acknowledge", "*ring_node.core_ready"]
reason = "request and acknowledge levels of the ring node's four-phase handshake, and the core's ready level, each through a two-flop punata_sync"

[[crossing]]
scheme = "qualified"
from = ["*ring_node.ring_held_*", "*ring_node.core_answer_*"]
reason = "the held request and the core's answer stay stable while their handshake level is up, and the other side captures them only on the synchronized level"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into 16 chains after global placement, so the netlist from synthesis has neither"

# unread inputs
[[allow]]
what = "unread_input"
names = ["l2_wr_addr[0]", "l2_wr_addr[1]", "l2_wr_addr[2]", "l2_wr_addr[3]", "l2_wr_addr[4]", "l2_st_addr[0]", "l2_st_addr[1]", "l2_st_addr[2]", "l2_st_addr[3]", "l2_st_addr[4]"]
reason = "a beat covers 32 bytes and its strobes pick the bytes, so the address bits below the beat are not used"

[[allow]]
what = "unread_input"
names = ["l2_wr_way[0]", "l2_wr_way[1]", "l2_wr_way[2]", "l2_wr_way[3]"]
reason = "a writeback changes no tracker bit by itself, since the L2 reports the line's new state afterwards as a line-state update that carries the way"

# constant outputs
[[allow]]
what = "constant_output"
names = ["ace_awlen[1]", "ace_awlen[2]", "ace_awlen[3]", "ace_awlen[4]", "ace_awlen[5]", "ace_awlen[6]", "ace_awlen[7]"]
reason = "a write carries one or two 256-bit beats, so AWLEN is 0 or 1 and its upper seven bits are always low"

# extra bench
# Open merge entries closed under a gapless stream of one-beat writebacks, a
# case that the locked testbench has no run for
[[extra_bench]]
top = "punata_closes_tb"
files = ["sim/fakeram_256x64.sv", "sim/fakeram7_256x32.sv", "sim/fakeregfile_64x64.sv", "sim/ICGx1_ASAP7_75t_L.sv",
         "sim/INVx1_ASAP7_75t_L.sv", "sim/OR2x2_ASAP7_75t_L.sv", "sim/OA21x2_ASAP7_75t_L.sv",
         "tests/punata_closes_tb.sv"]
inc = ["tb"]
plusargs = ["+phase=classify", "+phase=reclass", "+phase=release"]
timescale = "1ns/1ps"
