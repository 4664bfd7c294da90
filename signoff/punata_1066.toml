include = ["signoff/punata_1066.limits.toml", "signoff/punata_1066_common.toml"]
design = "designs/punata_1066.json"

[files]
synth = "build/synth_1066/punata.v"
def = "build/flow_1066/6_1_eco.def"
gds = "build/flow_1066/6_1_eco.gds"

# The speed grade has its own netlist, placement, clock trees and routing in
# the released base's outline, pins and pin order, which are held here
# against the base's routed DEF. make check-floorplan compares the macros'
# places and the power grid.
[frozen]
start = "build/flow/6_1_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade drops into the SoC floorplan of release 1.0, so its ports, pin shapes, pin order and outline are the base's"
