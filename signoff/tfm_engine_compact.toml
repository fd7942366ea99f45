include = ["signoff/tfm_engine_compact.limits.toml", "signoff/derivatives.toml"]
design = "design.json"

# The compact derivative: release 1.2's RTL in an outline of its own (make CONFIG=compact)
[vars]
flow = "build/compact"

[files]
synth = "$flow/synth/tfm_engine.v"
def = "$flow/final/tfm_engine.def"
gds = "$flow/final/tfm_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
