include = ["signoff/home_engine.limits.toml", "signoff/home_engine.common.toml"]
design = "build/home_engine_eco1/design.json"

[files]
synth = "build/home_engine_eco1/synth.v"
def = "build/home_engine_eco1/final.def"
gds = "build/home_engine_eco1/final.gds"

# FROZEN RELEASE 1.1
# A metal-only change on release 1.1's final layout: every cell stays where it was, with the same
# size, and only the nets that the ECO rewires, and the neighbours that the router moved for them,
# have new wires.
[frozen]
start = "build/home_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the ECO takes spare cells and rewires them on M1 to M7; M8 and M9 carry the power grid only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# The report of corrections is the ECO's function: without it the bench must fail.
[[fault]]
patch = "eco/faults/corrected_never_set.patch"
fails = "bench"
