include = ["signoff/home_engine_1g.limits.toml", "signoff/home_engine_1g.common.toml"]
design = "design.json"

[files]
synth = "build/home_engine_1g/synth.v"
def = "build/home_engine_1g/final.def"
gds = "build/home_engine_1g/final.gds"
