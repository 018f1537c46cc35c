include = ["signoff/home_engine.limits.toml", "signoff/home_engine.common.toml"]
design = "build/home_engine_eco1/design.json"

# The patched RTL is synthesized anew, and its SEC-DED logic comes out in another structure than
# release 1.1's, which the ECO keeps. At the default time-outs the equivalence left 169 registers
# and 16 macro inputs of the directory's read and check logic undecided; at eight times it proves
# them all (run r18).
patience = 8

[files]
synth = "build/home_engine_eco1/synth.v"
def = "build/home_engine_eco1/final.def"
gds = "build/home_engine_eco1/final.gds"

# FROZEN RELEASE 1.1
# A metal-only change on release 1.1's final layout: every cell stays where it was, with the same
# size, and only the nets that the ECO rewires have new wires, on M1 to M4 and V1 to V3.
[frozen]
start = "build/home_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the ECO takes spare cells and routes only the nets that it rewires, on M1 to M4, with every other net held"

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

# The nets that the ECO touches: 12 new ones and 14 that gained or lost a pin. Every other net is
# held while the router runs, so no neighbour moves.
[[goal]]
figure = "nets_rerouted"
max = 26

# The report of corrections is the ECO's function: without it the bench must fail.
[[fault]]
patch = "eco/faults/corrected_never_set.patch"
fails = "bench"
