name = "svd_engine-base"
include = ["signoff/svd_engine.limits.toml", "signoff/power_sources.toml", "signoff/svd_engine_common.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/svd_engine/results/asap7/svd_engine/base/6_final"

[files]
synth = "build/svd_engine/synth/svd_engine.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/svd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svd_engine_shift.sdc"]

# Release 1.3 alone. The committed views are release 1.4's, so they are not
# compared with this layout's.
