# Sign-off of release 1.2: the DATA_LOST flag of STATUS, made in metal only on spare cells of the
# release 1.1 layout. The design is the patched copy that make writes from eco/patches.
include = "signoff/gyantse_rcw_common.toml"
name = "gyantse_rcw-eco"
design = "build/eco_design/design.json"

[vars]
base = "build/pnr"
layout = "build/eco/data_lost"

# The patched RTL synthesized with the frozen design's script
[files]
synth = "build/eco/synth/gyantse_rcw.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells that stand in the base layout, so every cell, fill cell and pin keeps its place and only wires and vias may change"

# Every cell of the base stays as it is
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
