include = ["signoff/svd_engine.limits.toml", "signoff/power_sources.toml", "signoff/svd_engine_common.toml"]
design = "eco/design.json"
patience = 3

[vars]
layout = "build/svd_engine/results/asap7/svd_engine/eco/6_final"

[files]
synth = "build/svd_engine/synth/eco/svd_engine.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/svd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svd_engine_shift.sdc"]

# Release 1.4 is a metal-only ECO on release 1.3's routed database: spare
# cells are joined to the design's nets on M1 to M7, and the supply layers
# above are left as they are.
[frozen]
start = "build/svd_engine/results/asap7/svd_engine/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

[[rebuilt]]
committed = "views/svd_engine.lef"
built = "build/svd_engine/views/svd_engine.lef"

[[rebuilt]]
committed = "views/svd_engine_slow.lib"
built = "build/svd_engine/views/svd_engine_slow.lib"

[[rebuilt]]
committed = "views/svd_engine_fast.lib"
built = "build/svd_engine/views/svd_engine_fast.lib"
