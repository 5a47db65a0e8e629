# Sign-off of a metal-only ECO on spare cells, run with -D layout=build/eco/VARIANT
include = "signoff/gyantse_rcw.toml"
name = "gyantse_rcw-eco"

# Routed layout that the ECO starts from
[vars]
base = "build/pnr"

[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO rewires spare cells that stand in the base layout, so every cell, fill cell and pin keeps its place and only wires and vias may change"
