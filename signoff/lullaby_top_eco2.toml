include = ["signoff/lullaby_top.limits.toml", "signoff/lullaby_top_common.toml", "signoff/lullaby_top_supplies.toml"]
name = "lullaby_top_eco2"
design = "build/eco2/src/designs/lullaby_top.json"

[files]
synth = "build/eco2/synth/lullaby_top.v"
def = "build/eco2/lullaby_top/lullaby_top.def"
gds = "build/eco2/lullaby_top/lullaby_top.gds"

# A metal-only change on the signed-off base layout with spares
[frozen]
start = "build/top/lullaby_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "ECO 2 reconnects spare cells of the base layout in metal and via layers alone"

# Set before the ECO ran: no cell of the base layout is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the ECO planned after its incremental global route (6_0_eco2_plan.txt): its own nets, the
# nets that gain or lose a pin and the tie nets of the spares it took
[[goal]]
figure = "nets_rerouted"
max = 42
