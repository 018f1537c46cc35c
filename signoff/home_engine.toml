include = ["signoff/home_engine.limits.toml", "signoff/home_engine.common.toml"]
design = "design.json"

[files]
synth = "build/home_engine/synth.v"
def = "build/home_engine/final.def"
gds = "build/home_engine/final.gds"
