include = ["signoff/rtt_engine.limits.toml", "signoff/rtt_engine.common.toml"]
design = "eco/eco1/design.json"

[files]
synth = "build/rtt_engine_eco1/synth.v"
odb = "build/rtt_engine_eco1/final.odb"
gds = "build/rtt_engine_eco1/final.gds"

# ECO 1 is made in the metal above the base's final database
[frozen]
start = "build/rtt_engine/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "ECO 1 rewires spare cells of the base in metal only, so every cell, pin, the outline, the clock tree and the power grid's top layer stay as the base's final database has them"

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

# the 75 nets that eco/eco1/patch.tcl changes, and at most 25 neighbours that the routing frees
[[goal]]
figure = "nets_rerouted"
max = 100
