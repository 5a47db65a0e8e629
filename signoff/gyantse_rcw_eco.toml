# Sign-off of a metal-only ECO on the base layout: a change list (eco/NAME.txt) that rewires
# spare cells of build/pnr, applied by make metal-eco into build/eco/NAME. The design is the
# project's own; a functional ECO points design at its changed copy.
include = "signoff/gyantse_rcw_common.toml"
name = "gyantse_rcw-eco"
design = "design.json"

[vars]
base = "build/pnr"
layout = "build/eco/trial"

[files]
synth = "build/synth/gyantse_rcw.v"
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

# The functional peak, as in the base configuration
[power]
workload = "test=workload"
