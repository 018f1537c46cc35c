include = ["signoff/home_engine.limits.toml", "signoff/home_engine.common.toml"]
design = "build/home_engine_eco2/design.json"

# The patched RTL is synthesized anew, as for ECO 1, and parts of its logic come out in another
# structure than the layout keeps. The equivalence runs with 64 times the default time-outs. A
# first form of the change, which gated the slots with the empty multicast itself, left seven
# write-back registers of the execute stage undecided (runs r22 and r23); this form, gated by
# registers alone, is proved (r23).
patience = 64

[files]
synth = "build/home_engine_eco2/synth.v"
def = "build/home_engine_eco2/final.def"
gds = "build/home_engine_eco2/final.gds"

# FROZEN RELEASE 1.2
# A metal-only change on ECO 1's final layout: every cell stays where it was, with the same size,
# and only the nets that ECO 2 rewires have new wires, on M1 to M4 and V1 to V3.
[frozen]
start = "build/home_engine_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 2 takes three spare cells and routes only the nets that it rewires, on M1 to M4, with every other net held"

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

# The nets that ECO 2 touches: the three new ones, the slot write net that loses the enable pins,
# the two register signals that gain a pin, and the spare cluster's tie net.
[[goal]]
figure = "nets_rerouted"
max = 7

# A multicast with an empty mask must write no request slot: without the fix the bench must fail.
[[fault]]
patch = "eco/faults/empty_multicast_writes_slot.patch"
fails = "bench"
