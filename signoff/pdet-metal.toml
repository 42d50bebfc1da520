# edge-pair change as a metal-only revision: the patched copy of the RTL and its bench, made by make eco-rtl
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/pdet.v"
def = "build/metal/flow/final.def"
gds = "build/metal/flow/final.gds"

# The change takes spare cells of the routed base revision and rewires them in
# metal. Layers from V7 up carry none of its wires, old or new, as the stage's
# report shows.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a change after the base layers are made: every cell, fill included, stays in place, and the layers above the change's wiring stay as they are"

# no cell added, removed, moved or resized
[[goal]]
figure = "metal_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "metal_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "metal_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "metal_cells_resized"
value = "cells_resized"
max = 0
