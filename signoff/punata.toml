include = "signoff/punata.limits.toml"
design = "design.json"

[files]
synth = "build/synth/punata.v"
def = "build/flow/3_place.def"
gds = "build/flow/6_final.gds"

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

# modes
[[mode]]
name = "func"
sdc = ["constraints/punata_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/punata_shift.sdc"]
