include = "signoff/svd_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/svd_engine/synth/svd_engine.v"
def = "build/svd_engine/results/asap7/svd_engine/base/6_final.def"
gds = "build/svd_engine/results/asap7/svd_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svd_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
