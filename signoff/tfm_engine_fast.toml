include = ["signoff/tfm_engine_fast.limits.toml", "signoff/derivatives.toml"]
design = "designs/tfm_engine_fast.json"

# The speed grade: release 1.2's block at 800 ps in the block's outline (make CONFIG=fast)
[vars]
flow = "build/fast"

[files]
synth = "$flow/synth/tfm_engine.v"
def = "$flow/final/tfm_engine.def"
gds = "$flow/final/tfm_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
