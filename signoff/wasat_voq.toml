include = "signoff/wasat_voq.limits.toml"
design = "designs/wasat_voq.json"

[files]
synth = "build/wasat_voq/synth.v"
def = "build/wasat_voq/final.def"
gds = "build/wasat_voq/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

