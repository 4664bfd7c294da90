include = ["signoff/punata_1066.limits.toml", "signoff/punata_1066_common.toml"]
design = "designs/punata_1066.json"

# The metal-only ECO stage's dry run on the speed grade with spares: the
# netlist from synthesis is unchanged, since the patch keeps the function.
[files]
synth = "build/synth_1066/punata.v"
def = "build/flow_1066_metal/6_2_metal.def"
gds = "build/flow_1066_metal/6_2_metal.gds"

# A patch rewires spare cells in the metal and via layers that it may use
# (M2 to M5 and V1 to V4); every cell, fill cell and the clock tree stay as
# they were, and so do the layers above. M1 is left out, because sign-off
# counts a new VIA12 on a pin as a change of M1.
[frozen]
start = "build/flow_1066/6_1_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a fix after the speed grade's tapeout may change only its lower metal and via masks, so the base layers, the ports, pins and outline, the clock tree and the upper layers are those of the signed-off speed grade"
