# Sign-off configuration of gyantse_rcw at 120 MHz
include = "signoff/gyantse_rcw_common.toml"
design = "design.json"

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/gyantse_rcw.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
