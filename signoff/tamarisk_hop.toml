# Tamarisk-HOP A0: implementation side of the sign-off configuration
include = ["signoff/tamarisk_hop.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tamarisk_hop/synth.v"
odb = "build/tamarisk_hop/final.odb"
gds = "build/tamarisk_hop/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; in functional operation scan_en and test_mode are 0"
