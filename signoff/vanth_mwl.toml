include = "signoff/vanth_mwl.limits.toml"
design = "design.json"

[files]
synth = "build/vanth_mwl/synth.v"
odb = "build/vanth_mwl/final.odb"
gds = "build/vanth_mwl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]
